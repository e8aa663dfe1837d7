==============
Sign-off runs
==============

Each run is ``signoff run signoff/tarawera_ecr.toml -j 8`` on the layout of
the flow at the commit named, with both modes (``func``, ``shift``) and the
slow, typical and fast corners.

signoff-01: first full pass, route-02
=====================================

Layout of commit ``4011fab`` (8 lanes, before the tap read fix). Every check up
to and including the gate-level simulations passed. The run was stopped while
the kit's extra DRC rules were running, which take over an hour on one core at
this size, so drc, lvs, ir, mutants, rtl and goals did not report.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 412 s
   PASS  electrical   19 of 19 items passed, 459 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 985 s
   PASS  routing      6 of 6 items passed, 1487 s
   PASS  gatesim      16 of 16 items passed, 1565 s

The gate-level runs (synthesised and routed netlists, three random starts and
all ones each) printed the bench's figures unchanged: ``latency_cycles 6``,
``cycles_per_sample 8.000``, ``ref_to_cancel_cycles 22``, so both latencies
hold on the netlists with the clone registers in place.

The configuration now sets ``[decks] extra_rules = false``, which is what a
release run of a block over 10,000 cells does.

signoff-02: RTL freeze, route-03
================================

Layout of commit ``15d2149``, with the tap read, ``GAIN`` and ``STEP``
registers. One item failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 454 s
         fail setup/func/slow_1p08V_125C: -0.24237 ns (at least 0),
         u_canceller.g_lane[3].u_lane.combined_tag[1]$_DFF_PP0_/Q to
         u_canceller.g_lane[3].u_lane.sum_re[1][1][25]$_DFFE_PP0P_/D;
         13 of 25110 endpoints miss, by 1.676 ns in all

The path is the lane's accumulate stage: the accumulate tag, the 26-bit add
and, at its end, an ``xor2_1`` driving 84 fF with a 1.1 ns slew. The flow's own
routed report had shown 0.000 ns on the same layout. The flow extracts with the
kit's nominal rules, while sign-off takes the slow corner at 1.12 times that
capacitance, so the repair stopped short. The repair after the clock tree and
after global routing now aims 0.3 ns past zero (``setup_margin``). On the
resulting layout, route-04, sign-off's slack, electrical and clocks checks
passed in both modes at every corner. The run was stopped after the routing,
macros and power checks to repeat it on route-04.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup slack
     - sign-off setup slack, func, slow
     - flow hold slack
   * - route-03
     - 0.000 ns
     - -0.242 ns (13 endpoints)
     - +0.064 ns
   * - route-04
     - 0.000 ns
     - met (36 of 36 items)
     - +0.006 ns

signoff-03: route-04
====================

Layout of commit ``551e2f2`` (RTL of the freeze, setup repair margin). Every
check passed but two:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 506 s
   PASS  ir           2 of 2 items passed, 2055 s
   PASS  lvs          12 of 12 items passed, 2123 s
   FAIL  rtl          5 of 6 items passed, 2222 s
         fail registers: 7983 of 12466 registers' next states differ from the RTL
         note: 1656 registers of the RTL have no partner:
               u_canceller.g_lane[0].u_lane.carry_in[23], ...
   PASS  mutants      2 of 2 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2298 s
   SIGNOFF FAIL tarawera_ecr (not signed off): 28 passed; failed: rtl, record

The registers without a partner are named in the RTL after the nets they drive
across a module port: lane ``l``'s ``carry_in`` is lane ``l+1``'s sum register,
and the receive path's ``echo_value`` is its echo register. Once the pairing
fails, the next states of everything they feed differ too. The project's own
equivalence check of the same routed netlist against the RTL (``make
equivalence``) reports them equivalent, so the configuration now lists the
canceller, receive path, frequency loop and NCO under ``[[retimed]]``. The rtl
check alone then passed (7 of 7 items; 1,187 of 40,262 compare points rest on
20,000 random cycles). The record check failed because ``runs/signoff.csv``
did not exist yet; the next run records it.

.. list-table:: Main figures of signoff-03
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow
     - +0.134 ns
   * - hold slack, fast
     - +0.036 ns
   * - clock insertion, ``clk``, slow
     - 1.855 ns
   * - clock skew
     - 0.304 ns
   * - power (workload)
     - 120.5 mW
   * - static IR drop
     - 0.10% (1.18 mV)
   * - core and die
     - 2370.24 x 1481.76 um, 2390.40 x 1504.44 um
   * - utilisation at the end
     - 66.1%
   * - placed cells, cell area
     - 119,062, 1.762 mm2
   * - router and DRC markers
     - 0, 0

signoff-04: route-04, recorded
==============================

The same layout with the ``[[retimed]]`` entry, run with ``--record`` at
commit ``ac530d3``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  gatesim      16 of 16 items passed, 2043 s
   PASS  lvs          12 of 12 items passed, 2315 s
   PASS  ir           2 of 2 items passed, 2336 s
   PASS  rtl          7 of 7 items passed, 2656 s
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``.

signoff-05: route-05 from a fresh clone, recorded
=================================================

A fresh clone of commit ``80a405f`` with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, the layout flow with
its ECO stage, the project's own checks and the whole sign-off, in 55 minutes.
The layout, route-05, is the first on the frozen outline, the flow's
extraction and the packed lane sums. Its DEF is identical to the one that the
same commit built in the working build folder before (run int2). The clone lay
outside the project's usual place, so the lock check had no locked copy to
compare and was not applicable; ``signoff lock`` passes in the project.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 532 s
   PASS  clocks       16 of 16 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1548 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 2035 s
   PASS  gatesim      16 of 16 items passed, 2130 s
   OPEN  rtl          5 of 6 items passed, 2202 s
         fail registers: 9575 of 12466 registers' next states differ from the RTL
   PASS  mutants      2 of 2 items passed, 2344 s
   PASS  lvs          12 of 12 items passed, 2363 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN tarawera_ecr (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

The rtl check pairs every register now, and its open item is the one that
``signoff/pending`` lists (``runs/rtl-check.rst``). The recorded figures moved
against signoff-04 as the closure work intended: setup slack from +0.134 to
+0.339 ns, hold slack from +0.036 to +0.061 ns, cell area 0.2% down, wire
length 2.2% up.

.. list-table:: Main figures of signoff-05
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow
     - +0.339 ns
   * - hold slack, fast
     - +0.061 ns
   * - clock insertion, ``clk``, slow (mean)
     - 1.871 ns
   * - clock skew
     - 0.180 ns
   * - power (workload)
     - 120.5 mW
   * - static IR drop
     - 0.13% (1.61 mV)
   * - core and die
     - 2370.24 x 1481.76 um, 2390.40 x 1504.44 um (3,596,213 um2)
   * - utilisation at the end
     - 66.0%
   * - placed cells, cell area
     - 118,271, 1.759 mm2
   * - router and DRC markers
     - 0, 0
   * - coverage, mutants
     - lines 100%, branches 99.7%; 90% over all modules, 85% in control logic

release-01: release 1.0 on route-05
===================================

In the same clone, after ``make handoff handoff-check handoff-doc`` and the
commit of the record and the generated figures (``2a64958``), ``signoff run
signoff/tarawera_ecr.toml -j 8 --release --out build/signoff-release`` judged
route-05 again with the release bars, in 47 minutes. The clone now lay beside
the project, so the lock check compared the locked copy and passed, and the
record check found every figure within its bound of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 653 s
   PASS  gatesim      16 of 16 items passed, 2201 s
   PASS  lvs          12 of 12 items passed, 2674 s
   PASS  mutants      2 of 2 items passed, 2686 s
   FAIL  rtl          5 of 6 items passed, 2696 s
         fail registers: 9575 of 12466 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 2786 s
   PASS  ir           2 of 2 items passed, 2787 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tarawera_ecr (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so the rtl item that ``signoff/pending`` lists
as a limit of the check counts as a failure here. It is the only one, with
the same figure as in signoff-05 (9,575 of 12,466 registers, all behind the
lanes' clock gates), and the project's equivalence check proves the same
routed netlist equal to the RTL (``runs/rtl-check.rst``). Every other check
passed, the extra DRC rules and the density check being left out of a release
of this size by sign-off itself.

signoff-06: release 1.0.1 on route-06
=====================================

A fresh clone of commit ``b120ecc`` beside the project, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` in 62 minutes. The
layout is route-06, the flow's result for the netlist whose per-pair clones
and tap read registers are registers of generate blocks; it is the same
``final.def``, byte for byte, as the one the rtl check of
``runs/rtl-check.rst`` passed on. The project's own checks passed in the same
run (floorplan and scan check, four-state reset check, checks inside the
design, scan shift simulation of all 16 chains, latency table).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  slack        36 of 36 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  routing      6 of 6 items passed, 2260 s
   PASS  gatesim      16 of 16 items passed, 2275 s
   PASS  lvs          12 of 12 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2562 s
   PASS  drc          3 of 3 items passed, 2757 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05 (route-05)
     - signoff-06 (route-06)
   * - setup at slow, hold at fast
     - +0.339 ns, +0.061 ns
     - +0.309 ns, +0.100 ns
   * - workload power, IR drop
     - 120.5 mW, 0.13%
     - 122.8 mW, 0.10% (1.24 mV)
   * - clock insertion and skew at slow
     - 1.87 ns, 0.18 ns
     - 1.88 ns, 0.17 ns
   * - utilisation at the end
     - 66.0%
     - 66.2%
   * - placed cells, cell area
     - 118,271, 1.759 mm2
     - 118,547, 1.765 mm2
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - rtl check
     - 9,575 registers differ
     - pass
   * - coverage, mutants
     - lines 100%, branches 99.7%; 90% and 85%
     - lines 100%, branches 99.7%; 90% and 90%

The netlist is the same as route-05's but for register names, yet the layout
differs a little, so the names alone moved the placement and routing. The
mutant check keeps five survivors (1, 5, 25, 92 and 110 in this run's
numbering); 25 and 92 are new names for mutants of the drain term of a lane's
clock enable.

release-02: release 1.0.1 on route-06
=====================================

In the same clone, after ``make handoff handoff-check handoff-doc`` and the
commit of the record and the generated figures (``f7975cb``), ``signoff run
signoff/tarawera_ecr.toml -j 8 --release --out build/signoff-release`` judged
route-06 with the release bars, in 51 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 1490 s
   PASS  gatesim      16 of 16 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 2304 s
   PASS  ir           2 of 2 items passed, 2431 s
   PASS  routing      6 of 6 items passed, 2580 s
   PASS  mutants      2 of 2 items passed, 2685 s
   SIGNOFF PASS tarawera_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the record check among them, so release 1.0.1 is signed
off. The extra DRC rules and the density check are left out of a release of
this size by sign-off itself.

signoff-07 and signoff-08: release 1.1
======================================

A fresh clone of commit ``fe5d0a2`` beside the project, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It built release 1.0.1's
layout from the RTL, ran the project's checks on it and signed it off
(signoff-07), then built the ECO 1 layout on that database (layout run
eco1-04), ran the project's checks on it (list of removed cells, floorplan
and pin check, four-state reset check of the patched RTL, scan shift
simulation of all 16 chains, equivalence with the patched RTL, latency table)
and signed it off with ``signoff/tarawera_ecr_eco1.toml`` (signoff-08).

signoff-07 gave the figures of signoff-06 to the last digit: its layout is the
same, rebuilt from the same RTL and scripts.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  slack        36 of 36 items passed, 1126 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  routing      6 of 6 items passed, 2057 s
   PASS  gatesim      16 of 16 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  lvs          12 of 12 items passed, 2639 s
   PASS  ir           2 of 2 items passed, 2744 s
   PASS  drc          3 of 3 items passed, 3037 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff-08, the ECO configuration on the ECO layout of the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  frozen       6 of 6 items passed, 885 s
   PASS  slack        36 of 36 items passed, 1257 s
   PASS  rtl          7 of 7 items passed, 1949 s
   PASS  lvs          12 of 12 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 2839 s
   PASS  ir           2 of 2 items passed, 2898 s
   PASS  routing      6 of 6 items passed, 3064 s
   PASS  mutants      2 of 2 items passed, 3430 s
   PASS  gatesim      22 of 22 items passed, 3452 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The whole ``make signoff`` took 142 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07 (release 1.0.1 layout)
     - signoff-08 (ECO 1 layout)
   * - setup at slow (``func``, ``shift``), hold at fast
     - +0.309 ns, +1.433 ns, +0.100 ns
     - +0.059 ns, +0.214 ns, +0.100 ns
   * - workload power, IR drop
     - 122.8 mW, 0.10% (1.24 mV)
     - 123.2 mW, 0.10% (1.24 mV)
   * - clock insertion and skew at slow
     - 1.88 ns, 0.17 ns
     - 1.88 ns, 0.17 ns
   * - utilisation at the end
     - 66.2%
     - 66.4%
   * - placed cells, cell area
     - 118,547, 1.765 mm2
     - 119,423, 1.775 mm2
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - frozen: moved, resized, added, removed, nets rerouted
     - not applicable
     - 0, 0, 1,469, 593, 3,246
   * - coverage, mutants
     - lines 100%, branches 99.7%; 90% and 90%
     - lines 100%, branches 99.7%; 86.7% and 90%

The ECO configuration's mutant check draws from the patched RTL and keeps six
survivors: 1, 5, 25, 93 and 111, which are the five of signoff-07 (93 and 111
there are 92 and 110), and 31, a decode of ``INTEG`` at the wrong address
(``doc/verification.rst``).

release-03: release 1.1 on eco1-04
==================================

In the same clone, after ``make eco1-handoff eco1-handoff-check
eco1-handoff-doc HANDOFF_RUN=signoff-08 HANDOFF_COMMIT=fe5d0a2`` and the
commit of the record, the generated figures and the integration notes
(``ad37979``), ``signoff run signoff/tarawera_ecr_eco1.toml -j 8 --release
--out build/signoff-release-eco1`` judged the ECO layout with the release
bars, in 51 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 753 s
   PASS  frozen       6 of 6 items passed, 1021 s
   PASS  rtl          7 of 7 items passed, 1652 s
   PASS  lvs          12 of 12 items passed, 2577 s
   PASS  routing      6 of 6 items passed, 2587 s
   PASS  gatesim      22 of 22 items passed, 2723 s
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  mutants      2 of 2 items passed, 3040 s
   PASS  ir           2 of 2 items passed, 3041 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check passed, so release 1.1 is signed off. The block's release run
was not repeated for release 1.1: signoff-07 judged the same release 1.0.1
layout as release-02, with the same figures.

signoff-09: release 2.0's gating, route-08
==========================================

``make signoff`` in the working build, on layout route-08 (RTL of
``fd83df2``, the registers that load once a sample behind their own gates).
Every check passed but record, whose figures were still those of release
1.0.1:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 3225 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       15 of 20 items passed, 0 s
         fail power_mw: 92.298, recorded as 122.82 (within 2.46)
         fail synth_cells: 96539, recorded as 1.0521e+05 (within 2.1e+03)
   SIGNOFF FAIL tarawera_ecr (not signed off): 29 passed; failed: record

The mutant check drew from release 2.0's RTL for the first time: 28 of 30
caught over all modules and 19 of 20 in control logic, with survivors 1, 17
and 93 (``doc/verification.rst``). The layout was then changed once more,
with each clock root at its pin (route-09), for the hand-off views.

signoff-10: release 2.0 on route-09, recorded
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``8ce3311``
under /work with an empty build folder, 60 minutes. The flow wrote the same
DEF as route-09 in the working build. The project's own checks passed in the
same run (floorplan and pin check, four-state reset check, the five inside
runs, scan shift of 16 chains, latency 6 cycles and 22, 19 at 8-cycle
spacing).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 498 s
   PASS  slack        36 of 36 items passed, 1130 s
   PASS  power        4 of 4 items passed, 1177 s
   PASS  lvs          12 of 12 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  rtl          7 of 7 items passed, 2158 s
   PASS  ir           2 of 2 items passed, 2608 s
   PASS  gatesim      22 of 22 items passed, 2612 s
   PASS  mutants      2 of 2 items passed, 2754 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-08 (release 1.1)
     - signoff-10 (release 2.0)
   * - setup at slow (``func``, ``shift``), hold at fast
     - +0.059 ns, +0.214 ns, +0.100 ns
     - +0.252 ns, +0.813 ns, +0.092 ns
   * - clock gate enables, worst setup at slow and hold at fast
     - not read
     - +0.328 ns, +0.362 ns
   * - workload power (goal at most 105 mW), IR drop
     - 123.2 mW, 0.10% (1.24 mV)
     - 92.97 mW, 0.11% (1.32 mV)
   * - ``clk`` insertion at slow
     - 1.88 ns
     - 1.78 ns
   * - utilisation at the end
     - 66.4%
     - 64.1%
   * - synthesised cells, placed cells, cell area
     - 105,501, 119,423, 1.775 mm2
     - 96,539, 111,082, 1.692 mm2
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - lines 100%, branches 99.7%; 86.7% and 90%
     - lines 100%, branches 99.7%; 93.3% and 95%

release-04: release 2.0 on route-09
===================================

In the same clone, after ``make handoff handoff-check handoff-doc
HANDOFF_RUN=signoff-10``, the views check (``runs/handoff-views.rst``), the
pictures and the commit of the record (``7a01fac``), ``signoff run
signoff/tarawera_ecr.toml -j 8 --release --out build/signoff-release`` judged
the layout with the release bars, in 39 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1113 s
   PASS  power        4 of 4 items passed, 1390 s
   PASS  lvs          12 of 12 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  gatesim      22 of 22 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is signed off. Its figures equal signoff-10's.

signoff-int-21: release 2.1's layout in the working build
=========================================================

``make signoff`` in the working build on route-10 (commit ``06bdfb2``, spare
cells and the new fill), 58 minutes. Every check passed but record, whose
figures were still release 2.0's. The project's own checks passed in the
same run, the spare groups' kinds, ties and reach among them, and the reach
check failed as it should on the copy with a group moved away.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  gatesim      22 of 22 items passed, 3036 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
         fail cell_area_um2: 1.7265e+06, recorded as 1.6916e+06 (within 3.38e+04)
   SIGNOFF FAIL tarawera_ecr (not signed off): 29 passed; failed: record

signoff-11: release 2.1 on route-10, recorded
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``cefa75b``
under /work with an empty build folder. The flow wrote the same DEF as
route-10 in the working build, byte for byte, and the project's own checks
passed (floorplan and pin check with the spare groups, four-state reset
check, the five inside runs, scan shift of 16 chains, latency 6 cycles and
22, 19 at 8-cycle spacing, the spare list of 1,920 cells). The sign-off
step of that run was killed by the kernel's out-of-memory killer after 23
minutes (its rtl check had passed), while a density run of another layout
shared the machine. That run was stopped, and the sign-off command of
``make signoff`` was run again alone in the same clone, with the same
arguments and ``--record``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 256 s
   PASS  slack        36 of 36 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 1496 s
   PASS  power        4 of 4 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 2338 s
   PASS  lvs          12 of 12 items passed, 2361 s
   PASS  gatesim      22 of 22 items passed, 2819 s
   PASS  ir           2 of 2 items passed, 2819 s
   PASS  mutants      2 of 2 items passed, 2956 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of signoff-int-21 on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (release 2.0)
     - signoff-11 (release 2.1)
   * - setup at slow (``func``, ``shift``), hold at fast
     - +0.252 ns, +0.813 ns, +0.092 ns
     - +0.302 ns, +0.968 ns, +0.089 ns
   * - workload power (goal at most 105 mW), IR drop
     - 92.97 mW, 0.11% (1.32 mV)
     - 93.49 mW, 0.12% (1.39 mV)
   * - ``clk`` insertion at slow
     - 1.78 ns
     - 1.91 ns
   * - utilisation at the end
     - 64.1%
     - 65.1%
   * - synthesised cells, placed cells, cell area
     - 96,539, 111,082, 1.692 mm2
     - 96,539, 112,479, 1.726 mm2
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - coverage, mutants
     - lines 100%, branches 99.7%; 93.3% and 95%
     - the same

release-05: release 2.1 on route-10
===================================

In the same clone, after ``make handoff handoff-check handoff-doc
HANDOFF_RUN=signoff-11``, the density run drc-extra-r21, the views check of
both modes (views-21, ``runs/handoff-views.rst``) and the commit of the
record (``edfd61a``), ``signoff run signoff/tarawera_ecr.toml -j 8 --release
--out build/signoff-release`` judged the layout with the release bars, in 45
minutes, beside a dry run of CI.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1088 s
   PASS  power        4 of 4 items passed, 1314 s
   PASS  lvs          12 of 12 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2275 s
   PASS  gatesim      22 of 22 items passed, 2546 s
   PASS  mutants      2 of 2 items passed, 2692 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1 is signed off. Its figures equal signoff-11's.

signoff-eco2-timing-start: ECO 2's constraints on release 2.1's layout
======================================================================

Before the patch, ``signoff run signoff/tarawera_ecr_eco2.toml --only
timing`` timed release 2.1's layout with ECO 2's modes and port entries,
with ``clk`` and ``apb_clk`` driven by a 0.15 ns transition and no driver
entry, as ECO 2's plan asked. Every timing check passed but one item of the
constraint check, in both modes:

.. code-block:: text

   driver/func: apb_clk, clk: no set_driving_cell for both edges, min and max

Sign-off takes a driving cell on every switching input, so ECO 2's
constraints keep ``sg13g2_buf_2`` on the clock ports for sign-off and drive
them by the transition in the hand-off sessions only. Two more ``--only
timing`` runs with those constraints (signoff-eco2-timing-start2 and
-start3) passed every timing check with release 2.1's figures to the
femtosecond.

signoff-eco2-int1: ECO 2 in the working build
=============================================

``signoff run signoff/tarawera_ecr_eco2.toml`` on the working build of
commit ``152aacb`` (layout eco2-01), without ``--record``, beside the density
run of ECO 2's GDS, took 78 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 2091 s
   PASS  bench        16 of 16 items passed, 2361 s
   PASS  electrical   19 of 19 items passed, 2831 s
   PASS  slack        36 of 36 items passed, 2841 s
   PASS  rtl          7 of 7 items passed, 3346 s
   PASS  power        4 of 4 items passed, 3454 s
   PASS  equiv        6 of 6 items passed, 3596 s
   PASS  lvs          12 of 12 items passed, 3981 s
   PASS  gatesim      24 of 24 items passed, 4358 s
   PASS  mutants      2 of 2 items passed, 4666 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tarawera_ecr_eco2: run once with --record, and commit it
   SIGNOFF FAIL tarawera_ecr_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed, the metal-only goals among them
(``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` all
0, 30 nets rerouted). The record needs a first run with ``--record``, which
the fresh clone below made.

signoff-12: release 2.1's layout rebuilt in a fresh clone for release 2.2
=========================================================================

In a fresh clone of ``cd25e3e`` under /work with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 2.1's layout, ran the
project's checks and the whole sign-off in 58 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``final.def`` has release 2.1's checksum (``make eco2-start-check``, run
by the mask check of ``make signoff-eco2`` in the same clone), and the
recorded figures left ``runs/signoff.csv`` unchanged: setup +0.302 ns at
slow, hold +0.089 ns at fast, 93.49 mW, as signoff-11. Main still builds
release 2.1.

signoff-eco2-01: release 2.2 (ECO 2) in the fresh clone
=======================================================

In the same clone of ``cd25e3e``, after signoff-12, ``make signoff-eco2
SIGNOFF_FLAGS=--record`` ran the project's checks on ECO 2's layout and
``signoff run signoff/tarawera_ecr_eco2.toml --record``: **SIGNOFF PASS**,
30 checks passed, the metal-only goals among them, in 79 minutes. It added
ECO 2's 18 figures to ``runs/signoff.csv``. The checks and figures are in
``runs/eco2.rst`` under "Sign-off".

release-06: release 2.2 on eco2-01
==================================

In the same clone, after the hand-off of ECO 2's views and the commit of the
records (``03c4d59``), ``signoff run signoff/tarawera_ecr_eco2.toml -j 8
--release --out build/signoff-release-eco2`` judged ECO 2's layout with the
release bars, in 57 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 2265 s
   PASS  lvs          12 of 12 items passed, 2383 s
   PASS  slack        36 of 36 items passed, 2506 s
   PASS  gatesim      24 of 24 items passed, 3177 s
   PASS  mutants      2 of 2 items passed, 3332 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_eco2: 31 passed; not applicable: rebuilt, levels, faults

Release 2.2 is signed off. Its figures equal signoff-eco2-01's.

signoff-143-int1: the 7.0 ns configuration on grade-03
======================================================

In a working tree of ``28db2db`` (grade-03's layout, before setup repair at
placement), ``make signoff-143`` ran ``signoff run
signoff/tarawera_ecr_143.toml`` without ``--record``, in 55 minutes:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 2278 s
   PASS  exceptions   3 of 3 items passed, 2276 s
   PASS  slack        36 of 36 items passed, 1631 s
   PASS  power        4 of 4 items passed, 2714 s
   PASS  mutants      2 of 2 items passed, 3160 s
   PASS  ir           2 of 2 items passed, 3281 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL tarawera_ecr_143 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed, and ``record`` failed only because no
figures of the configuration had been recorded yet. The constraints by grade
and the multicycle paths passed the sdc, constrained and exceptions checks,
and the workload drew 108.8 mW at 7.0 ns against the goal of 120 mW
(``scripts/power_table.py`` on the run). The project's checks passed on the
same layout in the same tree.

signoff-143-tool-retry: clock ports driven by a ramp
====================================================

Sign-off 1.6d was asked again whether clock ports driven by a transition
pass its constraint check. In a working tree of ``1f9b96d`` with
``constraints/func.sdc`` changed to ``set_input_transition 0.15`` on ``clk``
and ``apb_clk`` and ``sg13g2_buf_2`` on the other inputs only, ``signoff run
signoff/tarawera_ecr_143.toml --only sdc`` failed on that item alone:

.. code-block:: text

   fail driver/func: apb_clk, clk: no set_driving_cell for both edges, min and max

The change was not kept. Sign-off still times both clock ports behind
``sg13g2_buf_2``, and only the hand-off sessions drive them by the ramp.

signoff-143-01: release 3.0 at 7.0 ns, recorded
===============================================

In a fresh clone of ``b007927`` under ``/work`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` built the layout at 7.0 ns, ran the
project's checks (floorplan and pin check with the spare groups and its
failing case, spare list, four-state reset check, checks inside the design
with the APB sweeps at 7.0 ns, scan check and shift simulation, latency
table, equivalence of the routed netlist), all passing, and then ``signoff
run signoff/tarawera_ecr_143.toml --record``, in 53 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2632 s
   PASS  power        4 of 4 items passed, 2680 s
   PASS  sdc          23 of 23 items passed, 2990 s
   PASS  mutants      2 of 2 items passed, 3061 s
   PASS  ir           2 of 2 items passed, 3165 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.266 ns in ``func`` and +0.542 ns in ``shift`` at slow, hold +0.053
ns at fast (``scan_in[9]`` into its chain's first flop), 110.8 mW on the
workload at typical against the goal of 120 mW, IR drop 0.11% (1.37 mV),
117,358 placed cells. An earlier start of the same command in a clone of
``e72eb1f`` stopped at the equivalence check when the disk filled, before
sign-off began.

signoff-13: release 3.0 at 8.0 ns, recorded
===========================================

In the same clone and the same make call, after signoff-143-01, ``signoff
run signoff/tarawera_ecr.toml --record`` judged the same layout at 8.0 ns
against the statement of work's limits, in 50 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2253 s
   PASS  power        4 of 4 items passed, 2464 s
   PASS  sdc          23 of 23 items passed, 2621 s
   PASS  mutants      2 of 2 items passed, 2804 s
   PASS  ir           2 of 2 items passed, 2964 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.236 ns in ``func`` and +1.542 ns in ``shift`` at slow, hold +0.053
ns at fast, 97.06 mW against the goal of 105 mW, IR drop 0.10% (1.20 mV).
Both runs replaced the figures in ``runs/signoff.csv``: those of
``tarawera_ecr`` were release 2.1's. The whole make call took 118 minutes.
In the same clone, ``make handoff handoff-views-check
handoff-views-check-test`` and ``make handoff-check handoff-doc
HANDOFF_RUN=signoff-143-01 HANDOFF_COMMIT=b007927`` wrote and checked the
hand-off at 7.0 ns, after pulling the hand-off scripts' fixes of ``5a3a721``
and ``d02fa8f``, which no sign-off input reads.

release-07 and release-08: release 3.0 at both clocks
=====================================================

In the same clone, after pulling the release commit ``19a949b`` with the
records of signoff-143-01 and signoff-13, ``signoff run
signoff/tarawera_ecr_143.toml -j 7 --release --out
build/signoff-release-143`` (release-07) and ``signoff run
signoff/tarawera_ecr.toml -j 7 --release --out build/signoff-release-125``
(release-08) judged the layout with the release bars, side by side and
beside the density run, in 53 minutes each:

.. code-block:: text

   release-07
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 3158 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release-08
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1422 s
   PASS  mutants      2 of 2 items passed, 3138 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.0 is signed off at 7.0 ns and at 8.0 ns. Its figures equal those
of signoff-143-01 and signoff-13.

signoff-143-tool-retry2: clock ports driven by a ramp, again
============================================================

Sign-off 1.6d was asked once more whether clock ports driven by a transition
pass its constraint check, on the layout of ``fd4542d``, the first build
of the mended bridge. In a working tree of that commit whose ``constraints/func.sdc`` drives ``clk`` and ``apb_clk`` by
``set_input_transition 0.15`` and puts ``sg13g2_buf_2`` on the other inputs
only, ``signoff run signoff/tarawera_ecr_143.toml --only sdc`` failed on that
item alone, in 8 minutes:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 474 s
           fail driver/func: apb_clk, clk: no set_driving_cell for both edges, min and max

The change was not kept, and the item stays open with a reason that begins
"tool:".

signoff-143-02: release 3.1 at 7.0 ns, recorded
===============================================

Release 3.1 mends the APB bridge's copy of the core's reset
(``runs/bridge-reset.rst``), so the layout was built anew rather than patched.
In a fresh clone of ``da977a7`` under ``/work`` with an empty build folder,
``make synth layout-final`` and then ``make -j3 signoff SIGNOFF_FLAGS=--record``
built the layout at 7.0 ns and ran the project's checks (floorplan and pin
check with the spare groups and its failing case, spare list, four-state reset
check, checks inside the design with the APB sweeps at 7.0 ns, the reset
order run, scan check and shift simulation, latency table, equivalence of the
routed netlist), all passing. Then ``signoff run
signoff/tarawera_ecr_143.toml --record`` took 33 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 847 s
   PASS  power        4 of 4 items passed, 1391 s
   PASS  sdc          23 of 23 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 1962 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarawera_ecr_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.495 ns in ``func`` and +1.049 ns in ``shift`` at slow, hold +0.065
ns at fast (``u_freq_loop.delay_address[1]`` into ``u_cor_sram0``), 109.05 mW
on the workload at typical against the goal of 120 mW, IR drop 0.11%
(1.29 mV), 98,073 synthesised and 113,756 placed cells, 61.4% utilisation at
the start of placement and 65.7% at the end. The layout's ECO stage found
nothing to mend (setup +0.492 ns, hold +0.065 ns on the flow's extraction).
The crossings check counts the copy as a second crossing of the core's
reset synchroniser. Mutant survivors are 1, 17 and 93, as in release 3.0.

signoff-14: release 3.1 at 8.0 ns, recorded
===========================================

In the same clone and the same make call, after signoff-143-02, ``signoff
run signoff/tarawera_ecr.toml --record`` judged the same layout at 8.0 ns
against the statement of work's limits, in 31 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 780 s
   PASS  power        4 of 4 items passed, 1506 s
   PASS  sdc          23 of 23 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 1868 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.465 ns in ``func`` and +2.049 ns in ``shift`` at slow, hold +0.065
ns at fast, 95.55 mW against the goal of 105 mW, IR drop 0.09% (1.13 mV).
Both runs replaced release 3.0's figures in ``runs/signoff.csv``. The make
call with the layout took 71 minutes.

release-09 and release-10: release 3.1 at both clocks
=====================================================

In the same clone, after pulling the release commit ``fcfecf0`` with the
records of signoff-143-02 and signoff-14, ``signoff run
signoff/tarawera_ecr.toml -j 7 --release --out build/signoff-release-125``
(release-10) and ``signoff run signoff/tarawera_ecr_143.toml -j 7 --release
--out build/signoff-release-143`` (release-09) judged the layout with the
release bars. The first start of release-09 ran beside release-10 and the
density run, and the kernel's out-of-memory killer stopped it after 21
minutes, at the antenna check, with no verdict. It was started again once
release-10 had ended, beside the density run's last minutes:

.. code-block:: text

   release-10, 41 minutes
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tarawera_ecr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release-09, started again, 40 minutes
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.1 is signed off at 7.0 ns and at 8.0 ns. Its figures equal those
of signoff-143-02 and signoff-14.
