=============================
Register pairing in rtl check
=============================

Sign-off's rtl check compares the final netlist with the RTL register by
register, and pairs the registers of both sides by name before it compares
their next states. In signoff-03 it found no partner for 1,656 registers of
the RTL, so signoff-04 listed the canceller, receive path, frequency loop and
NCO under ``[[retimed]]``. Nothing retimes these units, and the entry moved
most of the design's registers from proof to the random runs. It is now
removed.

Cause
=====

The 1,656 registers are exactly the lanes' partial sums (``sum_re`` and
``sum_im``, 208 bits in each of eight lanes, less the 8 bits of lane 0 that
nothing reads and synthesis removes). Both were declared as two-dimensional
unpacked arrays, ``logic signed [25:0] sum_re [2][2]``. The check reads the
RTL with Yosys and slang (``read.ys`` in the ``rtl`` folder of a run), which
turns such an array into one 104-bit vector counted over the whole array, with
element ``[0][0]`` in the top bits. Synthesis names every bit by element and
bit, as in ``sum_re[1][0][25]``, so no name matched.

The check prints each unpaired bit under the first of its names in the
alphabet. The half of the sums that drives ``head_sum`` is copied by lane
``l-1``'s ``carry_in`` port, and lane 0's by the top's ``echo_sum``, so the
misses showed up as ``carry_in`` and ``echo_sum`` and looked like registers
named after port nets. The reader's output also holds the register's own name
for each of these bits, and once synthesis spells that name the same way, all
of them pair, ``carry_in`` aliases included. The receive path's 64
``echo_value`` bits, which load lane 0's sums, were unmatched for the same
reason and pair as well.

Fix
===

In ``rtl/ecr_lane.sv`` the partial sums are packed words,
``logic [3:0][25:0] sum_re``, indexed ``{lag, branch}``, so both tools name
bit ``b`` of word ``s`` ``sum_re[26*s + b]``. Only the declaration, the
indexing and the reset changed. The synthesis script needed no change.

A first try with a one-dimensional unpacked array (``sum_re [4]``) changed
nothing: synthesis then wrote ``sum_re[2][25]`` and the reader still counted
over the whole array.

The netlist of the packed form is the reference netlist with 1,656 register
names changed and nothing else: replacing ``sum_re[a][i][b]`` with
``sum_re[(2a+i)*26+b]`` in the reference gives the new file byte for byte.
The equivalence check of the new netlist with the new RTL
(the script behind ``make equivalence``, with the synthesis stages) ended EQUIVALENT, and the
lock, design and bench checks passed with the bench's figures unchanged
(``latency_cycles 6``, ``cycles_per_sample 8``, ``ref_to_cancel_cycles 22``).

Results
=======

Each run is the rtl check alone (``signoff run signoff/tarawera_ecr.toml
--only rtl -j 4``) with the configuration as it now stands, without
``[[retimed]]``. The trial runs judge a fresh synthesis and the DEF after the
floorplan and scan swap of the layout flow (``make layout-scan-swap``) rather
than a routed layout. The before column is signoff-03 on route-04.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03
     - trial 1, ``sum_re [4]``
     - trial 2, packed
   * - RTL registers without a partner
     - 1,656
     - 1,656
     - 0
   * - netlist registers unmatched
     - 64
     - 64
     - 0
   * - registers whose next state differs
     - 7,983 of 12,466
     - 7,984 of 12,466
     - 9,575 of 12,466
   * - registers undecided (random runs)
     - 402
     - 401
     - 402
   * - clocks and resets proved
     - 10,810
     - 10,810
     - 12,466
   * - synthesised cells
     - 105,212
     - 105,212
     - 105,212
   * - registers
     - 12,361
     - 12,361
     - 12,361
   * - area (um2, with SRAMs)
     - 2,032,373.6
     - 2,032,373.6
     - 2,032,373.6

The undecided registers are the multipliers of the frequency loop and the
de-rotator and the receive path's gain products, which the check leaves to its
random runs, as a note says.

Still open
==========

The rtl check still fails:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 488 s
         fail registers: 9575 of 12466 registers' next states differ from
         the RTL: u_canceller.g_lane[0].u_lane.carry[0], ...

Every one of these registers is clocked through one of the kit's gating cells
(``sg13g2_slgcp_1``, placed by ``ecr_clock_gate``), except the canceller's
``regressor_1`` and ``regressor_2``, which load lane 0's ``operand``. Among
the 9,568 flip-flops behind the gates, only the lanes' ``combined_tag`` and
lane 5's ``product_tag`` are missing from the list. The same registers were on
the list in signoff-03, where they looked like the readers of the unpaired
sums. The netlist logic of such a register is a plain enable, for example
``lane_error_sign`` loads ``pair_error`` through one ``a22oi`` and an inverter,
and the equivalence check proves the same netlist equal to the RTL. The check's
RTL reader declares the gating cell as a black box in its cell list.

A third trial (build folder ``gate-trial/so-rtl-gate``, 536 s) gave the clock gate
wrapper, for every reader but synthesis, the cell's function written out as a
latch open while the clock is low and an AND, so that the reader would see the
gate as an enable. The figures were the same as trial 2, 9,575 registers
differing, so the wrapper went back to the plain cell instance. The
failure is listed in ``signoff/pending`` with a reason starting ``tool:``, and
the equivalence check (``make equivalence``) stands in for these registers.

On the routed layout
====================

The full sign-off of route-05 (run signoff-05, a fresh clone of commit
``80a405f``) gave the same figures as trial 2 on the routed netlist: every
register paired, 9,575 next states differing and 402 registers undecided, so
the check ended OPEN on the row in ``signoff/pending``. The equivalence check
of the same routed netlist with the RTL (``make equivalence``) ended
EQUIVALENT, with ``scan_en`` held at 0.

Mirrored elements of one-dimensional arrays
===========================================

The ``tool:`` row above was wrong. The registers that differed all read the
canceller's per-pair clones (``pair_active``, ``pair_phase``, ``pair_drain``,
``pair_broadcast``, ``pair_error``, ``pair_update`` and ``pair_step``), and the
lanes' clock enables are built from ``pair_active`` as well. The clones were
one-dimensional unpacked arrays (``logic pair_active [PAIRS]``) written in a
generate loop under an asynchronous reset, and so were the tap read registers
``lane_rdata_q``.

The check's RTL reader (the commands of ``read.ys`` in the check's
``rtl/read_slang-written`` folder) turns such an array into one vector with
element 0 in the top bit. A four-element copy of the pattern (``logic r [4]``,
``r[p] <= d[p]`` in ``g[p]``, asynchronous reset) came out of those commands
as:

.. code-block:: text

   always @(posedge clk, negedge rst_n)
     if (!rst_n) r[2] <= 1'h0;
     else r[2] <= d[1];
   always @(posedge clk, negedge rst_n)
     if (!rst_n) r[3] <= 1'h0;
     else r[3] <= d[0];

Synthesis names element ``p`` ``r[p]``. For one-bit elements the names are
the same, so the check paired pair 0 with pair 3 and pair 1 with pair 2, and
everything that reads them differed. The multi-bit arrays got names that
matched nothing and were paired by behaviour instead.

Fix
---

In ``rtl/ecr_canceller.sv`` each pair's clones are registers of the generate
block ``g_pair`` (``g_pair[p].active`` and so on, ``g_pair[p].step_copy`` for
STEP), and each lane's tap read register is ``g_tap_read[l].rdata``. No other
register of ``rtl/`` is declared as an unpacked array.

Packed words were tried first (``logic [PAIRS-1:0][2:0] pair_phase``). They
name the bits alike in both tools as well, but synthesis then mapped the tap
read differently: 105,317 cells against 105,212, and 586 more netlist lines.
The generate blocks give the reference netlist with register names changed
and nothing else. Replacing, in the netlist of the arrays,

.. code-block:: text

   u_canceller.pair_step[p]      -> u_canceller.g_pair[p].step_copy
   u_canceller.pair_NAME[p]      -> u_canceller.g_pair[p].NAME
   u_canceller.lane_rdata_q[l]   -> u_canceller.g_tap_read[l].rdata

(``sed``, 2,806 changed lines) gives the new netlist byte for byte (``cmp``).
The same substitution on the packed trial's netlist does not, which shows
that the comparison can fail. The lock, design and bench checks passed with
the bench's figures unchanged (``make bench``, in ``build/signoff-bench``).
The three inside-bench mutants of the drain counter (``tests/mutants/mutate.py``)
follow the new names.

Result
------

The rtl check alone (``signoff run signoff/tarawera_ecr.toml -j 8 --only rtl
--out build/so-rtl-11``, 702 s) on layout route-06, the layout flow's result
for the new netlist, passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 702 s
         note: not a full proof: 1176 of 38395 compare points rest on 20000
         random cycles (u_canceller.g_lane[0].u_lane.product_im_im[10], ...)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05 (route-05)
     - route-06
   * - registers whose next state differs
     - 9,575 of 12,466
     - 0
   * - registers undecided, resting on the random runs
     - 402
     - 1,176
   * - verdict of the rtl check
     - FAIL, listed as ``tool:`` in ``signoff/pending``
     - PASS

The undecided registers are all multiplier products: the lanes' four
products (768 bits), the receive path's gain products (76), the de-rotator's
(208) and the frequency loop's (112), and 12 bits beside them. More of them
are undecided now because the lanes' products were counted as differing
before. The row is removed from ``signoff/pending``.
