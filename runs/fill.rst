================================
Metal and front-end fill
================================

Release 2.1 must meet the kit's density rules, which release 2.0 missed on
Activ and Metal1 to Metal5 (run record "Extra DRC rules and density rules").
The fill is the layout stage ``10_fill``, which reads the routed database
``9_eco.odb`` and writes ``10_fill.odb``, and the GDS merge, which adds the
front-end fill. Both run again from the routed database, so a metal-only ECO
on ``9_eco.odb`` gets its fill back by rerunning them. The stage also takes
out any fill that its input already holds.

The main layout was being rebuilt while this work was done, so most runs
below use release 2.0's routed database (layout route-09) and netlist, read
from the release build folder, with the new fill stage run by hand into a
folder of its own. We call that layout fill-r20. The timed keep-out was then
tried on a copy of release 2.1's first layout with spare cells (route-10).

Metal fill
==========

``flow/fill.tcl`` runs the router's ``density_fill`` with the rules in
``flow/fill_rules.json``. Each layer gets 18 shape sizes, with the long side
along the layer's routing direction: 5 um long by 5 to 1 um wide (in 0.5 um
steps, and 1.25 um), then 4.5 um down to 1 um long by 1 um wide. The
router places the largest first and fills what is left with the smaller ones.
Fill shapes are 0.42 um apart and stay 1 um inside the die edge, so that the
chip's own shapes beyond the edge need no care. TopMetal1 keeps the kit
platform's rule, which release 2.0 used, and TopMetal2 gets no fill.

.. list-table::
   :header-rows: 1

   * - layer
     - space to other metal (um)
     - space to clock wires (um)
     - fill on fill-r20 (mm2)
   * - Metal1
     - 1.0
     - 1.5
     - 0.315
   * - Metal2
     - 0.42
     - 0.92
     - 0.864
   * - Metal3
     - 0.42
     - 0.92
     - 0.709
   * - Metal4
     - 0.8
     - 1.3
     - 0.858
   * - Metal5
     - 1.0
     - 1.5
     - 0.933
   * - TopMetal1
     - 4.9 (10 x 5 um shapes, 3 um apart)
     - 4.9
     - 1.243

The kit allows fill from 1 um to 5 um wide, 0.42 um from other fill and from
drawn metal (rules MFil.a1, MFil.a2, MFil.b and MFil.c). Metal2 and Metal3
need that minimum spacing to reach 35%, because their routing leaves many
narrow gaps. Metal1, Metal4 and Metal5 reach it with more room, and the wider
space keeps their coupling lower. Metal1 also keeps 1 um because some of the
kit's cells have no obstruction in their LEF, so their abstract may not show
all of their Metal1.

Clock nets keep 0.5 um more than other wires on every layer. The clock nets
are the nets that the clock tree marks as clock (4,738 nets, 402 mm of wire
on release 2.0, gated branches included). ``density_fill`` keeps its spacing
from special wires but ignores obstructions (a test put 26 fill shapes inside
an obstruction, and none inside a special wire of the same size), so the
stage draws every clock wire and via, widened by the margin, into a temporary
special net and removes that net after the fill. The same net covers each
SRAM's outline on the layers that the SRAM obstructs (Metal1 to Metal4),
because the SRAMs' obstructions on Metal2 to Metal4 leave gaps that the fill
would otherwise enter. Metal5 over the SRAMs is filled, as before. The nets
of paths close to failing get the clock nets' spacing as well, on their own
layer and on the layers next to it (see Timed keep-out).

A margin of 0.5 um was chosen on Metal2, where the clock keep-out costs the
most. On fill-r20 the global Metal2 density was 37.21% at 0.5 um, 35.76% at
1.0 um and 34.26% at 1.5 um.

Front-end fill
==============

``flow/merge_gds.py`` adds Activ fill (layer 1/22) when it merges the GDS.
The squares are 5, 3, 2 and 1 um, 0.42 um apart, placed largest first on a
grid from the die origin, so that every edge stays on the 5 nm grid. They go
only where no cell or macro is. Every instance with front-end layers
(standard cells, fill cells and SRAMs) is taken out with its whole bounding
box, which leaves the band between the core and the die edge and the macro
halos and channels, where there are no rows. The squares keep the kit's
spacings to the layers around them: 0.42 um to Activ (AFil.c1), 1.1 um to
GatPoly and Cont (AFil.c), 1.0 um to NWell, nBuLay and TRANS (AFil.d,
AFil.e) and 1.5 um to PWell:block (AFil.i), and none enters Activ:nofill.

On fill-r20, 188,265 um2 of the die lie outside every instance and 1 um
inside the edge. The merge placed 14,097 squares, 124,577 um2, which lifts
Activ from 34.41% to 37.87%. The kit's fill cells carry Activ and GatPoly of
their own, so the rows already gave 34.41% before. Activ therefore meets its
rules without decap cells in place of fill cells, and no change before
detailed routing is needed. GatPoly is at 21.09% against 15% and gets no
fill.

On fill-r20 the stage took 10 s on 4 threads, and the merge took 57 s, 8 s
more than without the Activ fill.

Densities
=========

The sign-off run drc-extra-fill1 checked fill-r20 with the kit's extra and
density rules (``make drc-extra``, see Rerunning). Global densities are the
deck's. The worst 800 um window of each layer comes from
``scripts/fill_density.py``, our own quick check, which places the 15
windows as the deck does and gave the deck's global figures to the
hundredth on both layouts. The first column is release 2.0 (run
drc-extra-r20, and the script on release 2.0's GDS).

.. list-table::
   :header-rows: 1

   * - layer
     - rule, global and window
     - release 2.0, global / worst window
     - fill-r20, global / worst window
   * - Activ
     - 35 to 55%, 25 to 65%
     - 34.41 / 32.73
     - 37.87 / 36.69
   * - GatPoly
     - 15% at least
     - 21.09
     - 21.09
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 30.81 / 27.77
     - 37.84 / 35.82
   * - Metal2
     - 35 to 60%, 25 to 75%
     - 18.51 / 13.09
     - 37.21 / 34.31
   * - Metal3
     - 35 to 60%, 25 to 75%
     - 23.37 / 18.23
     - 37.23 / 32.99
   * - Metal4
     - 35 to 60%, 25 to 75%
     - 24.05 / 18.08
     - 39.04 / 30.49
   * - Metal5
     - 35 to 60%, 25 to 75%
     - 29.56 / 23.91
     - 41.55 / 31.67
   * - TopMetal1
     - 25 to 70%
     - 44.94
     - 44.94
   * - TopMetal2
     - 25 to 70%
     - 0
     - 0, left to the chip

The densest windows reach 39.06% on Activ and 46.80% on Metal5, well under
the upper limits. The markers by rule are in the run record "Extra DRC rules
and density rules".

Extraction and the fill
=======================

Neither the flow's extraction (``flow/extract.tcl``) nor sign-off's reads
fill shapes. Both leave the fill out of the parasitics, and so out of every
slack that they report.

.. list-table::
   :header-rows: 1

   * - run
     - what was extracted
     - result
   * - so-r20-nofill, so-r20-fill
     - sign-off's ``--only slack`` on release 2.0's ``9_eco.def`` (no fill)
       and on its ``final.def`` (153,205 fill shapes)
     - the slow, typical and fast SPEF files are identical but for the date
       line, and equal to the flow's SPEF of ``9_eco.def``
   * - ext-r20-fill
     - ``flow/extract.tcl`` on release 2.0's ``final.def``
     - identical to the flow's SPEF of ``9_eco.def``
   * - ext-fill-r20
     - ``flow/extract.tcl`` on fill-r20 (429,662 fill shapes, 0.42 um from
       Metal2 and Metal3 wires)
     - identical to the flow's SPEF of ``9_eco.def``; 872,371 wires extracted,
       as without fill
   * - so-fill1
     - sign-off's ``--only slack`` on fill-r20
     - identical SPEF files to so-r20-nofill's; 36 of 36 items passed at the
       same slack (setup +0.25169 ns, hold +0.091979 ns)

In so-fill1 sign-off's own copy of the DEF still held all 429,662 fill
shapes, so the fill reached its extractor, which counted the same 872,371
wires as without fill. Timing is therefore closed without the fill, and the
fill stays after the last timing stage. Sign-off's timing leaves the fill
out.

Coupling
========

To bound what the fill costs, ``scripts/fill_ground.tcl`` writes fill-r20's
DEF with every fill shape drawn as VSS wiring, which both extractors read.
Grounded fill takes the whole coupling to the fill as load, whereas real
fill floats and puts that coupling in series with the fill's own coupling to
its neighbours, so the grounded figures are an upper bound on the loss. On
that DEF, ``flow/extract.tcl`` counted 1,302,033 wires, and the capacitance of
a net rose by 8.8% on average (median 6.0%, clock nets 10.8%).

We timed both sides twice: with sign-off itself (runs so-r20-nofill and
so-ground1, ``--only slack`` on the DEF without fill and on the grounded DEF)
and with ``scripts/fill_slack.tcl`` (the flow's final timing with every
endpoint and the worst path of every port, runs slack-base and
slack-ground). The two agree within 2 ps on the worst slacks. Slack in ns:

.. list-table::
   :header-rows: 1

   * - path, mode and corner
     - without fill
     - grounded fill
     - change
   * - worst setup, func slow (sign-off)
     - +0.2517
     - +0.1691
     - -0.083
   * - ``u_capture.u_cap_sram1`` to ``u_capture.captured1[31]``, func slow
     - +0.2514
     - +0.2170
     - -0.034
   * - ``u_rx_path.slot[0]`` to ``u_freq_loop.delayed0[18]``, func slow
     - +0.5507
     - +0.1687
     - -0.382
   * - worst hold, func fast (sign-off)
     - +0.0920
     - +0.0964
     - +0.004
   * - largest hold loss, ``u_rx_path.g_branch[0].i_cos[4]`` (SCD), fast
     - +0.1442
     - +0.1265
     - -0.018
   * - worst setup, shift slow (sign-off, APB address to ``u_regs.read_data``)
     - +0.8129
     - +0.4334
     - -0.380
   * - worst output setup, func slow (sign-off, ``tx_data[40]``)
     - +1.4904
     - +1.2636
     - -0.227

Port arcs, worst slack of each interface in func (setup at slow, hold at
fast), from slack-base and slack-ground:

.. list-table::
   :header-rows: 1

   * - ports
     - setup without
     - setup grounded
     - hold without
     - hold grounded
   * - ``rx_valid``, ``rx_data``
     - +0.8638
     - +0.6968
     - +0.2142
     - +0.2197
   * - ``tx_valid``, ``tx_data``
     - +1.3957
     - +1.1556
     - +0.2107
     - +0.2274
   * - ``fw_in_valid``, ``fw_in``
     - +0.9220
     - +0.7991
     - +0.1896
     - +0.2037
   * - ``fw_out_valid``, ``fw_out``
     - +2.8969
     - +2.8683
     - +0.1245
     - +0.1287
   * - APB inputs
     - +8.5703
     - +8.4948
     - +0.1366
     - +0.1378
   * - APB outputs
     - +8.8270
     - +8.7713
     - +0.1326
     - +0.1335
   * - ``scan_in``
     - +3.4446
     - +3.4232
     - +0.1061
     - +0.1083
   * - ``scan_out``
     - +3.3066
     - +3.2140
     - +0.1268
     - +0.1397

The largest losses fall on long nets with weak drivers, such as the path from
the receive spine to the correlator registers, where an ``sg13g2_inv_1``
drives 0.19 pF. Hold barely moves, because the data paths slow down along
with the clock. The clock latency rose by up to 0.1 ns at slow.

No slack goes below zero for setup or below the ECO's 0.05 ns for hold on
fill-r20, even with grounded fill. The margin left is thin on some paths,
though, and on route-10 it was thinner still.

Timed keep-out
==============

On route-10, grounded fill took the worst setup path (again
``u_rx_path.slot[0]`` to ``u_freq_loop.delayed0[18]``) from +0.3027 to
+0.0560 ns. A keep-out on a net's own layer does little against that. On
fill-r20 we gave the 169 signal nets of the 16 paths under 0.3 ns the clock
nets' spacing (run slack-ground-listed), and those paths gained only 1 to
30 ps, because most of the load comes from fill on the layers above and
below. The same spacing on the net's own layer and on the routing layers next
to it, for the 38 nets of the 6 paths under 0.2 ns on route-10, raised the
worst path to +0.1825 ns. A margin of 2 um instead of 0.5 um gave +0.2066 ns.

We tried a version of the stage that times the layout before it fills it,
with the parasitics of ``9_eco``. It reads the func constraints, finds every
setup path at slow with less than 0.6 ns of slack, and gives each net on
those paths the clock nets' keep-out on its own layer and the routing layers
next to it. The largest loss that grounded fill caused on a path under 1 ns
was 0.42 ns (fill-r20, APB address to ``u_regs.read_data[12]``), so with a
guard of 0.6 ns a path just above it would still keep about 0.2 ns.

This timed keep-out is not in release 2.1. It was ready only after the
release layout had been built and its sign-off run had started, and the
kit's deck has not seen it (below). Release 2.1 fills with the stage as
committed, which keeps the clock nets' margin only, so under the grounded
bound its worst setup path keeps +0.056 ns. The keep-out is listed open for
the next layout.

On route-10 the trial took in 579 nets, and the stage ran in about a
minute on 4 threads. It cost 0.1 to 0.35 points of density (Metal2 36.82%,
Metal3 36.81%, Metal4 38.41% with its worst window at 30.33%, by our
script). Sign-off's slack on route-10 without fill (run so-route10-nofill)
and with the guarded fill drawn as ground (so-route10-ground-guard), both 36
of 36 items passed:

.. list-table::
   :header-rows: 1

   * - item
     - without fill
     - grounded fill, timed keep-out
   * - setup, func slow (``u_freq_loop.delayed0[18]``)
     - +0.3023
     - +0.1818
   * - hold, func fast
     - +0.0889
     - +0.0934
   * - output setup, func slow (``tx_data[38]``)
     - +1.5120
     - +1.3211
   * - setup, shift slow (APB address to ``u_regs.read_data[7]``)
     - +0.9678
     - +0.6056

The flow's timing of the same three cases (runs slack-base, slack-ground and
guard in the route-10 folder) gave the worst setup path +0.3027, +0.0560 and
+0.1825 ns and the worst hold +0.0890, +0.0933 and +0.0933 ns. The port arcs
of route-10 lose about as much as on fill-r20: 0.167 ns on ``rx_data``, 0.185 ns
on ``fw_in``, 0.268 ns on ``tx_data`` and at most 0.018 ns of hold, with
the worst port setup at +0.7662 ns (``fw_in_valid``) and the worst port
hold at +0.0982 ns (``scan_in[14]``).

What was not checked
====================

- Of sign-off, only the drc (drc-extra-fill1), lvs (so-lvs-fill1, 12 of 12
  items passed) and slack checks ran on fill-r20. Release 2.1's own fill is
  judged by its sign-off runs (record "Sign-off runs") and by drc-extra-r21.
  The drc run on route-10 with the timed keep-out (drc-extra-fill2) was
  stopped after 36 minutes, when the machine ran out of memory beside the
  release's runs, and was not repeated, so the kit's deck has not seen the
  timed keep-out.
- The real load of floating fill lies between the two sides of the tables.
  No extractor here models floating metal, and the hand-off SPEF leaves the
  fill out as well.
- The timed keep-out was tried on route-10 only, outside the flow, and is
  not part of release 2.1's fill.
- Only the func constraints are timed for the keep-out. Shift kept 0.6 ns of
  setup slack with grounded fill on route-10.
- TopMetal2 stays at 0%. Rule TM2.c is the chip's to meet with its grid and
  fill.

Rerunning
=========

In the flow, ``make layout-final`` runs the fill stage and the merge. On a
copy of a routed database, as here, the stage runs by hand. ``ROUTER`` stands
for the router's command line as ``tools/tools.mk`` gives it (``PNR`` and
``PNR_ARGS``), ``L`` for the layout folder that holds ``9_eco.odb`` and ``S``
for its netlist folder:

.. code-block:: sh

   LAYOUT_THREADS=4 LAYOUT_REPORTS=L/reports LAYOUT_IN=L/9_eco.odb \
     LAYOUT_OUT=L/10_fill.odb ROUTER flow/fill.tcl
   cp L/10_fill.def L/final.def
   klayout -zz -r flow/merge_gds.py -rd def_file=L/final.def -rd gds_file=L/final.gds
   python3 scripts/fill_density.py L/final.gds --exempt TopMetal2
   make drc-extra THREADS=4 LAYOUT_DIR=L SYNTH_DIR=S DRC_EXTRA_OUT=build/drc-extra-NAME

   # grounded fill, extraction and timing
   LAYOUT_THREADS=4 LAYOUT_IN=L/final.def LAYOUT_OUT=G/final.def ROUTER scripts/fill_ground.tcl
   LAYOUT_THREADS=4 LAYOUT_IN=G/final.def LAYOUT_OUT=E/final.parasitics \
     openroad -exit -no_init -no_splash flow/extract.tcl
   LAYOUT_THREADS=4 LAYOUT_MODE=func LAYOUT_IN=L/9_eco.odb LAYOUT_PARASITICS=E/final.parasitics \
     LAYOUT_REPORTS=T ROUTER scripts/fill_slack.tcl
