=====================
Power under workload
=====================

Sign-off's power check times the routed netlist with its parasitics at the
typical corner and annotates every pin with the activity of the ``workload``
run (205.5 us, ``clk`` at 8 ns). We ran it alone on two layouts of the same
function, release 1.1's RTL with its clip counters:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - RTL
     - power
   * - power-01
     - route-07, before clock gating (``build/power-merged``)
     - ``760946f``
     - 120.4 mW
   * - power-02
     - route-08, registers clocked only when they load (``build/power-g1``)
     - ``fd83df2``
     - 92.3 mW

The goal is at most 105 mW. Release 1.0.1's layout read 122.8 mW in
signoff-06; power-01 is 2.4 mW lower only because its layout differs. The
tables below come from ``scripts/power_table.py``, which reads the check's
``power/instances.tsv``, the activity it annotated and the netlist it timed.
Logic cells are counted with the unit of the nearest register, gate or SRAM
that they feed, since the flat netlist names only registers by unit.

Before
======

.. list-table:: By part, power-01
   :header-rows: 1

   * - part
     - cells
     - mW
   * - flops (``sg13g2_sdfrbpq_1``)
     - 12,395
     - 62.7
   * - logic
     - 86,226
     - 24.1
   * - clock tree buffers
     - 3,963
     - 22.6
   * - repair buffers and inverters
     - 15,748
     - 7.0
   * - SRAMs
     - 6
     - 3.8
   * - clock gates
     - 72
     - 0.3

The lanes take 77.8 mW of the 120.4, and 49.0 mW of that is their flops. A
flop clocked in every cycle draws about 4.6 uW even when its data holds,
almost all of it internal power of the clock pin. The lane gates are open in
98.3% of cycles under the workload, as the lanes are busy, so every lane
register is clocked in nearly every cycle. Many of those registers load once
a period and hold through a multiplexer in the other seven cycles:

.. list-table:: Register groups that load once a sample, power-01
   :header-rows: 1

   * - group
     - flops
     - mW
     - uW per flop
     - clocked in
   * - lane carry-in (``carry``)
     - 832
     - 3.88
     - 4.67
     - 98.3%
   * - lane sums (``sum_re``, ``sum_im``)
     - 1,656
     - 7.77
     - 4.69
     - 98.3%
   * - lane regressor (``regressor_lag_even``, ``_odd``)
     - 896
     - 4.14
     - 4.62
     - 98.3%
   * - lane operand (``operand``)
     - 448
     - 2.09
     - 4.67
     - 98.3%
   * - tap read registers (``g_tap_read[*].rdata``)
     - 384
     - 1.77
     - 4.62
     - 100%
   * - pair clones of the broadcast
     - 224
     - 1.05
     - 4.67
     - 100%
   * - regressor head stages
     - 112
     - 0.51
     - 4.56
     - 100%

That is 4,552 flops and 21.2 mW. The taps (3,072 flops) already sit behind
their own gates, open in 11.8% of cycles, and still drew 2.83 uW each, 8.69 mW
in all. The updater's result changes in every cycle, because it serves a
different tap in each slot, and it reached the data input of all eight taps
of the lane, so most of the taps' power was on the data side.

The clock tree is 22.6 mW. Of its 3,963 buffers, 3,165 sit below the lane and
tap gates, where they switch whenever the lane runs, and 60 of those are of
drive 16 and 543 of drive 8. The repair buffers are mostly of drive 1
(9,851 buffers and 4,926 inverters) and draw 6.2 mW together. The rest of the
lane power is the multiplier pipeline (select, product, combine, work and
term registers, 2,512 flops at 6.5 to 9.9 uW each, 21.4 mW with their data)
and its logic (22.6 mW), which change in every cycle and are left as they are.

Change
======

Release 2.0 gives each group of the table above a clock gate of its own with
the load condition as enable (specification, "Clock gating"), and the taps an
AND-OR input that passes the updater's result only in the tap's own slot.
Synthesis drops the hold multiplexers: 96,545 cells against 105,507.

After
=====

.. list-table:: By part
   :header-rows: 1

   * - part
     - power-01 (mW)
     - power-02 (mW)
   * - flops
     - 62.7
     - 44.2
   * - logic
     - 24.1
     - 23.1
   * - clock tree buffers
     - 22.6
     - 14.6
   * - repair buffers and inverters
     - 7.0
     - 6.1
   * - SRAMs
     - 3.8
     - 3.8
   * - clock gates
     - 0.3
     - 0.5
   * - total
     - 120.4
     - 92.3

.. list-table:: By unit, mW
   :header-rows: 1

   * - unit
     - power-01
     - power-02
   * - lanes
     - 77.8
     - 60.1
   * - frequency loop
     - 6.3
     - 6.3
   * - receive path
     - 4.0
     - 4.0
   * - canceller outside the lanes
     - 4.0
     - 1.4
   * - reference delay
     - 2.4
     - 2.4
   * - register bank
     - 1.4
     - 1.4
   * - capture
     - 1.1
     - 1.1
   * - APB bridge
     - 0.4
     - 0.4
   * - NCO
     - 0.3
     - 0.3

The clock tree has 4,595 buffers and inverters in power-02, more than before
because each new gate has a subtree of its own. 3,859 of them sit below a
gate, and those below the new gates switch in about one cycle in eight, so
the tree's power fell by 8.0 mW.

.. list-table:: Register groups, power-02
   :header-rows: 1

   * - group
     - mW (power-01)
     - mW (power-02)
     - uW per flop
     - clocked in
   * - taps
     - 8.69
     - 3.78
     - 1.23
     - 11.8%
   * - lane sums
     - 7.77
     - 4.43
     - 2.68
     - 12.3%
   * - lane carry-in
     - 3.88
     - 0.90
     - 1.08
     - 12.3%
   * - lane regressor
     - 4.14
     - 1.03
     - 1.15
     - 12.3%
   * - lane operand
     - 2.09
     - 0.49
     - 1.10
     - 12.3%
   * - tap read registers
     - 1.77
     - 0.35
     - 0.91
     - 11.7%
   * - pair clones
     - 1.05
     - 0.27
     - 1.19
     - 12.3%

The sums still draw more per flop than the other gated groups, because their
data input is the accumulator's output, which changes in every cycle. The
tap read registers open in 11.7% of cycles, when the selected tap updates.

.. list-table:: Clock gates under the workload, power-02 (open cycles, the
   same to within 0.001 for every gate of a kind)
   :header-rows: 1

   * - gate
     - count
     - open
   * - lane (``u_lane_gate``)
     - 8
     - 98.3%
   * - tap (``g_tap[*].u_tap_gate``)
     - 64
     - 11.8%
   * - carry, regressor, operand (per lane)
     - 24
     - 12.3%
   * - sum slice (``g_sum[*].u_sum_gate``)
     - 32
     - 12.3%
   * - pair clone (``u_broadcast_gate``)
     - 4
     - 12.3%
   * - regressor head (``u_head_gate``)
     - 1
     - 12.3%
   * - tap read (``u_read_gate``)
     - 8
     - 11.7%

The gates open in 12.3% rather than 12.5% of cycles because the workload has
gaps between samples.

Release 2.0
===========

The release layout differs from route-08 only in the clock tree stage, which
now places each root buffer at its clock pin (layout route-09). Sign-off's
power check in the release's own run, signoff-10 (fresh clone of
``8ce3311``), read 93.0 mW:

.. list-table:: By part, mW
   :header-rows: 1

   * - part
     - power-01
     - power-02
     - signoff-10
   * - flops
     - 62.7
     - 44.2
     - 44.2
   * - logic
     - 24.1
     - 23.1
     - 23.1
   * - clock tree buffers
     - 22.6
     - 14.6
     - 14.7
   * - repair buffers and inverters
     - 7.0
     - 6.1
     - 6.6
   * - SRAMs
     - 3.8
     - 3.8
     - 3.8
   * - clock gates
     - 0.3
     - 0.5
     - 0.5
   * - total
     - 120.4
     - 92.3
     - 93.0

Of the tree's 14.7 mW, the 736 free-running buffers and inverters draw 6.1
mW and the 3,859 below a gate 8.6 mW. The goal of 105 mW is met with 12 mW to
spare, so the release is signed off on power.

Not done
========

The repair buffers (6.1 mW) and the drive of the tree's buffers were not
changed, since the goal is met with 12 mW to spare. The power check leaves
out glitch power, because its activity comes from a run without cell delays.

Release 3.0
===========

Release 3.0 is one layout built at 7.0 ns and signed off at both clocks. Its
power check ran in each sign-off run of the fresh clone of ``b007927``:
signoff-13 at 8.0 ns (``signoff/tarawera_ecr.toml``, goal 105 mW) and
signoff-143-01 at 7.0 ns (``signoff/tarawera_ecr_143.toml``, goal 120 mW),
each with the activity of its own ``workload`` run. Release 2.1's figures
come from signoff-12, the run that rebuilt release 2.1's layout for release
2.2 (release 2.2 changes no cell). The tables are ``scripts/power_table.py``
on the three runs; its clocked share counts a register's clock edges against
the run's own ``clk``.

.. list-table:: By part, mW
   :header-rows: 1

   * - part
     - release 2.1, 8.0 ns (signoff-12)
     - release 3.0, 8.0 ns (signoff-13)
     - release 3.0, 7.0 ns (signoff-143-01)
   * - sequential
     - 44.2
     - 44.5
     - 50.8
   * - combinational
     - 23.2
     - 23.1
     - 26.4
   * - clock tree buffers
     - 15.5
     - 17.0
     - 19.4
   * - repair buffers
     - 6.3
     - 8.1
     - 9.3
   * - SRAMs
     - 3.8
     - 3.8
     - 4.4
   * - clock gates
     - 0.5
     - 0.5
     - 0.6
   * - total
     - 93.5
     - 97.1
     - 110.8

.. list-table:: By unit, mW
   :header-rows: 1

   * - unit
     - release 2.1, 8.0 ns (signoff-12)
     - release 3.0, 8.0 ns (signoff-13)
     - release 3.0, 7.0 ns (signoff-143-01)
   * - lanes
     - 60.3
     - 62.3
     - 71.2
   * - frequency loop
     - 6.3
     - 6.4
     - 7.3
   * - receive path
     - 4.1
     - 4.1
     - 4.6
   * - reference delay
     - 2.4
     - 2.4
     - 2.7
   * - canceller
     - 1.4
     - 1.4
     - 1.6
   * - register bank
     - 1.4
     - 1.4
     - 1.6
   * - capture
     - 1.1
     - 1.1
     - 1.2
   * - APB bridge
     - 0.4
     - 0.4
     - 0.4
   * - NCO
     - 0.3
     - 0.3
     - 0.4
   * - unplaced logic
     - 0.3
     - 0.3
     - 0.3
   * - top
     - 0.0
     - 0.0
     - 0.0

.. list-table:: By register group, mW (clocked share of cycles)
   :header-rows: 1

   * - register group
     - release 2.1, 8.0 ns (signoff-12)
     - release 3.0, 8.0 ns (signoff-13)
     - release 3.0, 7.0 ns (signoff-143-01)
   * - ``u_canceller.g_lane[*].u_lane.g_tap[*].value``
     - 3.78 (0.118)
     - 3.76 (0.118)
     - 4.30 (0.118)
   * - ``u_canceller.g_lane[*].u_lane.g_sum[*].value_im``
     - 2.21 (0.123)
     - 2.22 (0.123)
     - 2.53 (0.123)
   * - ``u_canceller.g_lane[*].u_lane.g_sum[*].value_re``
     - 2.22 (0.123)
     - 2.21 (0.123)
     - 2.52 (0.123)
   * - ``u_canceller.g_lane[*].u_lane.term_im``
     - 2.01 (0.983)
     - 2.06 (0.983)
     - 2.35 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.term_re``
     - 2.05 (0.983)
     - 2.05 (0.983)
     - 2.34 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.product_re_re``
     - 1.93 (0.983)
     - 1.97 (0.983)
     - 2.25 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.product_im_re``
     - 1.92 (0.983)
     - 1.96 (0.983)
     - 2.24 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.product_re_im``
     - 1.96 (0.983)
     - 1.96 (0.983)
     - 2.24 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.product_im_im``
     - 1.87 (0.983)
     - 1.93 (0.983)
     - 2.20 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.combined_re``
     - 1.50 (0.983)
     - 1.58 (0.983)
     - 1.80 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.combined_im``
     - 1.47 (0.983)
     - 1.54 (0.983)
     - 1.75 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.work_im``
     - 1.36 (0.983)
     - 1.36 (0.983)
     - 1.55 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.work_re``
     - 1.35 (0.983)
     - 1.35 (0.983)
     - 1.54 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.select_tap_im``
     - 1.07 (0.983)
     - 1.07 (0.983)
     - 1.23 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.select_tap_re``
     - 1.08 (0.983)
     - 1.04 (0.983)
     - 1.19 (0.982)
   * - ``u_canceller.g_lane[*].u_lane.select_x_re``
     - 1.00 (0.983)
     - 1.01 (0.983)
     - 1.15 (0.982)

At 8.0 ns release 3.0 draws 3.6 mW more than release 2.1, 97.1 against 93.5
mW: the layout built for 7.0 ns has 1.5 mW more clock tree and 1.8 mW more
repair buffers. The registers and their logic draw as before. At 7.0 ns every part scales with the clock
rate, 8/7, within 0.2 mW: 97.1 mW x 8/7 is 110.9 mW against the 110.8 mW
measured, so the energy a cycle is release 3.0's at both clocks, 4% above
release 2.1's. Both goals are met, with 7.9 mW to spare at 8.0 ns and 9.2 mW
at 7.0 ns.

Release 3.1
===========

Release 3.1 changes only the APB bridge, but its layout was built anew at
7.0 ns. ``scripts/power_table.py`` on signoff-14 (8.0 ns) and signoff-143-02
(7.0 ns), from the fresh clone of ``da977a7``:

.. list-table:: By part, mW
   :header-rows: 1

   * - part
     - release 3.0, 8.0 ns (signoff-13)
     - release 3.1, 8.0 ns (signoff-14)
     - release 3.1, 7.0 ns (signoff-143-02)
   * - sequential
     - 44.5
     - 44.4
     - 50.7
   * - combinational
     - 23.1
     - 23.8
     - 27.2
   * - clock tree buffers
     - 17.0
     - 16.5
     - 18.8
   * - repair buffers
     - 8.1
     - 6.5
     - 7.4
   * - SRAMs
     - 3.8
     - 3.8
     - 4.4
   * - clock gates
     - 0.5
     - 0.5
     - 0.6
   * - total
     - 97.1
     - 95.6
     - 109.0

The new layout has 1.6 mW fewer repair buffers and 0.5 mW less clock tree at
8.0 ns, and 0.7 mW more combinational logic. Both goals are met, with 9.4 mW
to spare at 8.0 ns and 11.0 mW at 7.0 ns.
