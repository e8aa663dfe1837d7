===================================================
Sign-off survivors and the checks inside the design
===================================================

Runs inside-01 (``make sim-inside sim-inside-mutants
SIM_DIR=build/verif/sim``), mutants-01 (``signoff run
signoff/tarawera_ecr.toml --only mutants -j 2 --out build/verif/so-mut``) and
proof-01 (``make proofs PROOF_DIR=build/verif/proofs-make``), on the RTL of
commit ``dcfdead``.

Sign-off's mutant check in signoff-04 met its bars, 27 of 30 over all modules
and 17 of 20 in control logic, and left six survivors:

.. code-block:: text

   1,all,survived,,rtl/ecr_sync.sv:14: u_apb_bridge.u_ack_sync.meta is never reset
   5,all,survived,,rtl/ecr_lane.sv:144: u_canceller.g_lane[3].u_lane.product_tag is never reset
   30,all,survived,,"rtl/ecr_canceller.sv:82: 'pair_active[p] && (pair_phase[p] == 3'd7)' inverted, ..."
   94,control,survived,,"rtl/ecr_canceller.sv:83: bit 0 of the value after 'pair_drain[p] <= pair_drain[p] - 2'd1;' inverted ..."
   102,control,survived,,"rtl/ecr_canceller.sv:83: bit 1 of the value after 'pair_drain[p] <= 2'd3;' stuck at 0, ..."
   109,control,survived,,"rtl/ecr_ref_delay.sv:103: u_ref_delay.broadcast_slot inverted as the condition of 'bcast <= {delayed1, delayed0};', ..."

None of them changes an output port under the interface specification. Two
lose a reset that the clocks running through a reset of the specified length
make up for, three change only when the lane clock runs, and one loads the
broadcast register one slot late with the same word. The verification document
gives the reasoning for each. Sign-off's proof that a mutant changes no output
gave no answer within its minute on a design of this size, and its bench
runs see only the ports, so no better test at the ports can catch them.

Each of them breaks a rule that the specification does state: the lanes are
clock-gated to the lane schedule, the broadcast register is loaded at the end
of slot 2, and a register reads its reset value while its reset is asserted.
``tb/inside/inside_tb.sv`` checks these rules inside the design and runs the
top-level testbench as an instance, so the sign-off bench keeps to the ports.
The schedule checks use only the enables of the clock-gate instances and the
ports of ``u_ref_delay``. The reset checks have to name registers: the three
tag registers of each lane and the first stage of each bridge synchroniser.

The checks passed on the RTL in all five runs. In ``workload`` each lane clock
was open in 25,230 cycles of its periods and stopped in 430, the broadcast
register was loaded 3,051 times, and 216 lane clock edges fell in a reset:

.. code-block:: text

   lane 0 gate: 25230 cycles open in periods, 430 stopped, 2 open for host writes
   broadcast register: 25663 edges checked, 3051 loads at slot 2
   reset values: 216 lane edges in reset, 12 12 27 27 edges of the synchronisers
   BENCH PASS

``tests/mutants/mutate.py`` writes each survivor into a copy of the current
RTL, and every copy failed ``resets``:

.. code-block:: text

   mutant 1:   BENCH FAIL resets: u_ack_sync not at its reset value in reset at 6.7 ns
   mutant 5:   BENCH FAIL resets: lane 0 tag registers not clear in reset at 4.0 ns
   mutant 30:  BENCH FAIL resets: lane 0 clock running at cycle 28, outside every period
   mutant 94:  BENCH FAIL resets: lane 0 clock running at cycle 28, outside every period
   mutant 102: BENCH FAIL resets: lane 0 clock stopped at cycle 847, inside a period
   mutant 109: BENCH FAIL resets: broadcast register changed at cycle 40, the end of slot 3

.. list-table::
   :header-rows: 1

   * - mutant
     - signoff-04
     - mutants-01
     - inside-01, failures in ``resets``
   * - 1
     - survived
     - survived
     - caught, 15
   * - 5
     - survived
     - survived
     - caught, 648
   * - 30
     - survived
     - survived, as 31
     - caught, 6,590
   * - 94
     - survived
     - survived
     - caught, 6,590
   * - 102
     - survived
     - survived, as 103
     - caught, 24
   * - 109
     - survived
     - survived, as 110
     - caught, 447

Run mutants-01 took 1,184 s with 2 threads and met both bars, 27 of 30 over
all modules and 17 of 20 in control logic (two more proved equivalent). It
numbers mutants 30, 102 and 109 as 31, 103 and 110, because the lane's source
changed since signoff-04, but the changes are the same. The bench check of the same
sources (run bench-01, ``signoff run signoff/tarawera_ecr.toml --only
lock,design,bench,coverage -j 2 --out build/verif/so-bench``) passed, with
``0 places where the bench reaches inside the design`` and 100% of lines and
99.7% of branches covered.

Mutant 1 is also proved to change no port of the bridge (run proof-01, the
target is in ``tests/proofs.mk``). The bridge and its mutant copy sit
behind the two reset synchronisers, with ``clk`` at 8 ns, ``apb_clk`` at
20 ns or slower at any phase, every reset held for 200 ns and a register bank
that answers each request within 8 core cycles. PDR proved all five
assertions in 1,349 s, and the cover run, beside it, reached a transfer that
ends without error at step 315 in 428 s. The target took 22.5 minutes with
two threads. The same proof with resets of 8 ns allowed failed in 34 s:

.. code-block:: text

   Assert failed in bridge_reset_check: bridge_reset_check.v:128.5-128.44
   summary: engine_0 (abc pdr) returned FAIL
   DONE (FAIL, rc=2)

Line 128 compares ``apb_pready``. In the trace the acknowledge level of a
transfer is still high when the synchroniser releases the APB reset, the
mutant's first stage holds it, its ``ack_seen`` rises for one cycle, and from
step 143 the two copies answer the next transfer in different cycles.

A proof of mutant 5 in the same way, two lanes behind the core reset
synchroniser, was tried and did not finish: PDR ran for three minutes, and
ABC's ``dprove`` on the same model ended ``UNDECIDED`` after 275 s, since
every step carries the four multipliers of both lanes. Mutant 5 therefore
rests on the reset check above, and no proof of it is kept.

Open: sign-off's check will go on listing these six, because only the
project's own runs look inside the design. The mutant copies of mutants 30, 94
and 102 change pair 0, since the sign-off list does not name the pair. The
inside bench is written for 8 lanes and names the tag registers of the lane,
so a rename of those registers must be carried into it.

inside-02: survivors 25 and 92 of signoff-06
============================================

Run inside-02 (``make sim-inside-mutant-25 sim-inside-mutant-92``, on the RTL
of commit ``29c3d73``, logs in ``build/sim/inside/``) writes the two survivors
of signoff-06 that change the drain term of the lane clock enable into copies
of the RTL, on lanes 0 and 1 as for the other drain mutants, and runs
``resets`` with the checks inside the design:

.. code-block:: text

   mutant 25: BENCH FAIL resets: lane 0 clock running at cycle 27, outside every period
   mutant 92: BENCH FAIL resets: lane 0 clock running at cycle 27, outside every period

Both are caught, with 6,626 and 7,168 failures. Sign-off's mutant check still
lists them, since its runs see only the ports.

inside-03: the load gates of release 2.0
========================================

Run inside-03 (``make sim-inside sim-inside-mutants`` on the RTL of commit
``c15b1d1``, logs in ``build/sim/inside/``) runs the five inside runs with the
gate checks, the register decode check and the priority lane, and all 19
copies of ``INSIDE_MUTANTS``. The five runs pass, and every copy fails. The
first failure of each new copy:

.. code-block:: text

   gate_carry_slot2: BENCH FAIL resets: lane 0 carry gate open outside its schedule at cycle 31
   gate_operand_no_reset: BENCH FAIL resets: lane 0 operand gate closed in reset at cycle 0
   gate_head_slot5: BENCH FAIL resets: regressor head gate open outside its schedule at cycle 34
   gate_sum_branch: BENCH FAIL resets: lane 0 sum slice 2 gate closed where its schedule opens it at cycle 37
   gate_clone_slot2: BENCH FAIL resets: pair 0 clone gate open outside its schedule at cycle 30
   gate_read_inverted: BENCH FAIL resets: lane 0 tap read gate open outside its schedule at cycle 27
   gate_read_low_half: BENCH FAIL taps: lane 0 tap read gate closed where its schedule opens it at cycle 3675
   gate_tap_slot_only: BENCH FAIL resets: lane 0 tap gate enables 00000001, selects 00000000 and 00000000 at cycle 29
   gate_lane_drain2: BENCH FAIL resets: lane 0 clock stopped at cycle 848, inside a period
   gate_tap_priority: BENCH FAIL resets: priority lane tap 0 is ff37cafa32fc at 24.0 ns, expected 7f17ca80327c
   eco1-31: BENCH FAIL resets: register 02f read 00266136, expected 0026613e, in decode pattern 0

Before the priority lane was added, ``gate_tap_priority`` passed every run,
since the bench never writes a tap in the slot of its update while the taps
adapt. The older copies are still caught first by their own checks, and
none of them trips the new ones.
