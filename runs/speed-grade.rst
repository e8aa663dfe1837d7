=======================
Speed grade at 7.0 ns
=======================

Trial and closure runs of release 3.0, the 7.0 ns grade of release 2.2. Each
run synthesised and laid out the RTL at 7.0 ns (``clk`` at 7.0 ns, 0.21 ns
setup uncertainty, crossings and reset release bounded by 7.0 ns), with 8
threads, and was judged on the flow's own timing in ``func`` at slow, with
scan flops, clock gates, 5% OCV and uncertainty in. Slack by class comes
from ``make slack-classes-placed`` and ``make slack-classes-routed``
(``scripts/slack_classes.py``); a class's ``near`` counts its endpoints under
0.1 ns, the 7.0 ns counterpart of the plan's 1.1 ns at 8.0 ns. Every figure
is in ns.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - source
     - what changed
     - decided
   * - grade-01
     - ``72c4277`` with a 7.0 ns copy of the functional constraints
     - synthesis and placement only
     - the 512-word memory reads (-1.012 correlator, -0.812 capture) and
       one frequency-loop product (-0.556) fail at placement; every other
       class is within 0.02 ns of meeting
   * - grade-02
     - ``72c4277`` with the constraints by grade
     - the whole flow to GDS
     - routed, the memory reads stay 0.56 to 0.65 ns short, since the
       macros give their data 6.7 ns after the clock, and the ECO stage
       mends nothing (-0.540 before and after); two-cycle reads are needed
   * - grade-03
     - ``3527072``
     - two-cycle reads of the 512-word memories with their multicycle
       paths, and a capture read that keeps its length
     - routed, every class meets (+0.268); placed, the capture read enable
       sits behind a chain of size-1 buffers (-3.975), which only the clock
       stage's repair mends
   * - grade-04
     - ``3527072`` with setup repair before detailed placement
     - ``place_repair_timing`` 1
     - placed +0.227 and routed +0.267, every class positive; adopted
   * - grade-05
     - grade-04 with no timed keep-out in the fill
     - ``fill_slack_guard`` 0, then the fill drawn as grounded metal
     - the guard of the fill's keep-out at 7.0 ns, see Fill

Grade-01 used the layout scripts of ``72c4277``, whose placement report had
no endpoint listing; its placed table comes from the current placement
report run by hand on grade-01's placed database.

Placed slack by class
=====================

.. list-table::
   :header-rows: 1

   * - class
     - grade-01 worst, failing
     - grade-03 worst, failing
     - grade-04 worst, failing
   * - correlator SRAM read
     - -1.012, 64
     - +1.461, 0
     - +0.256, 0
   * - capture SRAM read
     - -0.812, 128
     - -3.974, 40
     - +0.227, 0
   * - de-rotator products
     - +0.183, 0
     - +0.316, 0
     - +0.603, 0
   * - lane products
     - -0.013, 2
     - -0.388, 17
     - +0.509, 0
   * - frequency-loop products and CORDIC
     - -0.556, 9
     - +0.207, 0
     - +0.569, 0
   * - tap update
     - +0.016, 0
     - +0.595, 0
     - +0.705, 0
   * - gain product
     - +0.082, 0
     - +0.303, 0
     - +0.653, 0
   * - lane terms and partial sums
     - +0.190, 0
     - +0.378, 0
     - +0.537, 0
   * - register bank read data
     - +0.331, 0
     - -0.157, 2
     - +1.109, 0
   * - NCO table and phase
     - +0.093, 0
     - +0.331, 0
     - +0.814, 0
   * - other
     - +0.274, 0
     - -1.466, 2
     - +0.775, 0
   * - all
     - -1.012, 203
     - -3.974, 61
     - +0.227, 0

Grade-03's "other" misses are ``u_capture.read_branch`` and
``u_capture.read_ack``, behind the same enable as the capture class, and its
register bank misses are two tap read gates of lanes 6 and 7. Placed cells:
111,252 (grade-01), 111,916 (grade-03), 111,837 (grade-04).

Routed slack by class
=====================

.. list-table::
   :header-rows: 1

   * - class
     - grade-02 worst, failing
     - grade-03 worst, failing
     - grade-04 worst, failing
   * - correlator SRAM read
     - -0.645, 64
     - +1.784, 0
     - +0.780, 0
   * - capture SRAM read
     - -0.556, 128
     - +1.585, 0
     - +1.360, 0
   * - de-rotator products
     - -0.043, 5
     - +0.541, 0
     - +0.347, 0
   * - lane products
     - +0.216, 0
     - +0.482, 0
     - +0.272, 0
   * - frequency-loop products and CORDIC
     - -0.157, 7
     - +0.484, 0
     - +0.359, 0
   * - tap update
     - -0.265, 47
     - +0.498, 0
     - +0.267, 0
   * - gain product
     - +0.185, 0
     - +0.579, 0
     - +0.396, 0
   * - lane terms and partial sums
     - +0.030, 0
     - +0.567, 0
     - +0.323, 0
   * - register bank read data
     - -0.004, 1
     - +0.442, 0
     - +0.287, 0
   * - NCO table and phase
     - +0.079, 0
     - +0.703, 0
     - +0.567, 0
   * - other
     - +0.384, 0
     - +0.268, 0
     - +0.368, 0
   * - all
     - -0.645, 252
     - +0.268, 0
     - +0.267, 0

Routed, after the ECO stage, on the flow's extraction: grade-03 has 115,082
cells, hold +0.081 at fast and +0.268 in ``shift``; grade-04 has 117,358
cells, hold +0.091 at fast and +0.540 in ``shift``.

Means of the plan
=================

The plan's first means, multicycle paths where the schedule allows them, was
enough: with the two-cycle reads every class met at the routed layout, and
with setup repair before detailed placement every class met at placement as
well. The plan's second means, an early tap select, was built and
tried on grade-03's RTL: each lane copies the tap of its next slot into a
register, forwarding a host write to that tap, so that both the product
path and the updater start from a register. It passed the lint, the checks
inside the design (the tap write one slot before its update among them),
their mutants and the bench at 8.0 and 7.0 ns, and moved the tap update
class from +0.595 to +1.114 placed and from +0.498 to +0.809 routed, and the
worst routed endpoint from +0.268 to +0.505. It was not adopted: every class
met without it, and it costs 384 flops and their clock load. Faster arithmetic and new
register stages were not needed.

Starting utilisation: 61.3% by the floorplan check on grade-03's layout,
against 63% (release 2.2: 60.9%).

Fill
====

``make fill-ground`` draws the fill as grounded metal, extracts it and times
both modes against the same layout before fill. Grade-05 rebuilt grade-04
with ``fill_slack_guard`` 0, so that only clock nets had a keep-out; the
flow's layout of ``1f9b96d`` (same cells as grade-04) then filled with the
derived guard of 0.35 ns, which gave 464 nets of ``func`` and none of
``shift`` the keep-out.

.. list-table::
   :header-rows: 1

   * - worst setup, ns
     - before fill
     - grade-05, no timed keep-out
     - ``1f9b96d``, guard 0.35 ns
   * - ``func``
     - +0.267
     - +0.104
     - +0.140
   * - ``shift``
     - +0.540
     - +0.325
     - +0.325

The largest losses were 0.296 ns in ``func`` (``u_freq_loop.term_real``,
+0.691 to +0.395 ns) and 0.283 ns in ``shift`` (``u_regs.register_data``
through the APB crossing bound), the same endpoints in both fills, since
both start above the guard. Hold does not fall in either mode.
