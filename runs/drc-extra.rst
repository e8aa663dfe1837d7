==================================
Extra DRC rules and density rules
==================================

The block's sign-off configuration runs the kit's main DRC rules only, as a
release of a block over 10,000 cells does, and no density check. The
configuration ``signoff/tarawera_ecr_drc.toml`` includes the same limits and
checks with ``decks.extra_rules`` and ``decks.density`` on. We ran its drc
check alone, each time with a folder of its own:

.. code-block:: sh

   signoff run signoff/tarawera_ecr_drc.toml --only drc -j 4 \
     -D synth=SYNTH_FOLDER -D layout=LAYOUT_FOLDER --out build/drc-extra-NAME

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - time
     - verdict
   * - drc-extra-r11
     - release 1.1, ECO layout eco1-04 (build of ``fe5d0a2``)
     - 103 minutes
     - FAIL, 3 of 14 items passed
   * - drc-extra-r20
     - release 2.0, layout route-09 (``f83526f``; the fresh clone of
       ``8ce3311`` wrote the same DEF)
     - 88 minutes
     - FAIL, 3 of 14 items passed
   * - drc-extra-fill1
     - release 2.0's routed database ``9_eco.odb`` with the release 2.1 fill
       stage and GDS merge (layout fill-r20)
     - 106 minutes
     - FAIL, 3 of 4 items passed, on ``TM2.c`` alone

Both GDS files matched their databases (no shape or cell missing), and each
run's deck ran 862 rules and the density table.

Markers by rule
===============

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - release 1.1
     - release 2.0
   * - extra rules (all but density)
     - no marker
     - none
     - none
   * - ``AFil.g`` global Activ density
     - 35% at least
     - 1 (34.79%)
     - 1 (34.41%)
   * - ``M1.j`` global Metal1 density
     - 35% at least
     - 1 (31.51%)
     - 1 (30.81%)
   * - ``M2.j``, ``M2Fil.h`` Metal2 global, and in 800 um windows
     - 35%, 25% at least
     - 1 (17.95%), 15 windows
     - 1 (18.51%), 15 windows
   * - ``M3.j``, ``M3Fil.h``
     - 35%, 25% at least
     - 1 (22.51%), 12 windows
     - 1 (23.37%), 12 windows
   * - ``M4.j``, ``M4Fil.h``
     - 35%, 25% at least
     - 1 (23.84%), 11 windows
     - 1 (24.05%), 12 windows
   * - ``M5.j``, ``M5Fil.h``
     - 35%, 25% at least
     - 1 (29.01%), 3 windows
     - 1 (29.56%), 2 windows
   * - ``TM2.c`` global TopMetal2 density
     - 25% at least
     - 1 (0%)
     - 1 (0%)

GatPoly (20.6% and 21.1% against 15%) and TopMetal1 (44.9% against 25 to
70%) pass.

Causes
======

The extra rules find nothing. Every marker is a density rule, and each has
one of three causes.

TopMetal2 is left to the chip by design: the block's supply pins are
TopMetal1 straps that the chip's grid meets on TopMetal2, so the block draws
nothing there. Its density is the chip's to meet, with its grid and fill.

Metal1 to Metal5 are filled, but thinly. The fill stage runs the router's
``density_fill`` with the kit platform's fill rules, which place one shape
size (2 x 5 um) with 1.2 um between fill shapes and 1.0 um to other metal.
In the release 2.0 GDS the fill adds 0.19 mm2 on Metal2 (19,090 shapes) to
0.48 mm2 of drawn metal over a die of 3.60 mm2, so the dense routing channels
and the SRAMs, which the fill does not enter, leave the average below 35%.
The kit allows fill shapes from 1 um wide at 0.42 um from other metal, so a
fill with several shape sizes and smaller spacing would reach further. It
also adds coupling capacitance to the signal nets, which the flow and sign-off
would then have to extract, so it was not tried for this release.

A trial measured how far a denser metal fill reaches, without a DRC run. On
route-09's database before fill (``9_eco.odb``), the router's
``density_fill`` with shapes of 5, 3, 2 and 1 um, 0.6 um between fill shapes
and still 1.0 um to other metal added these areas, against a die of 3.60
mm2 (drawn metal read from the release 2.0 GDS):

.. list-table::
   :header-rows: 1

   * - layer
     - drawn (mm2)
     - fill now (mm2)
     - fill of the trial (mm2)
     - density of the trial
   * - Metal1
     - 1.05
     - 0.06
     - 0.23
     - about 35%
   * - Metal2
     - 0.48
     - 0.19
     - 0.45
     - about 26%
   * - Metal3
     - 0.63
     - 0.21
     - 0.38
     - about 28%
   * - Metal4
     - 0.55
     - 0.32
     - 0.67
     - about 34%
   * - Metal5
     - 0.56
     - 0.50
     - 0.83
     - about 39%

Metal2 and Metal3 stay short even so, because their routing leaves gaps that
a 1.0 um keep-out fills poorly. Meeting 35% there needs fill closer to the
signal wires, towards the kit's 0.42 um, which adds coupling capacitance that
the flow and sign-off would have to extract.

Activ misses by 0.2 and 0.6 points because the block has no front-end fill: the
filler cells carry no Activ, and the fill stage fills metal only. The kit's
own fill generator can add Activ and GatPoly fill.

These are listed as open in the README. The chip's own fill over the whole
die, which the chip needs anyway for TopMetal2, can meet the global rules,
but the window rules inside the block's outline can only be met by the block.

Release 2.1 fill
================

The fill of release 2.1 puts shapes of several sizes closer to the signal
wires, 0.42 um on Metal2 and Metal3, and adds Activ fill outside the cells
and macros at the GDS merge. It keeps 0.5 um more from clock wires than from
other wires. Its rules, densities and coupling are in the run record "Metal
and front-end fill". ``make drc-extra`` now runs the drc check alone on the
layout folder's GDS, into ``DRC_EXTRA_OUT``, and then prints the densities by
layer and worst window with ``scripts/fill_density.py``. Run drc-extra-fill1
was

.. code-block:: sh

   make drc-extra THREADS=4 LAYOUT_DIR=build/fill-dev/fill-r20 \
     SYNTH_DIR=RELEASE_20_SYNTH_FOLDER DRC_EXTRA_OUT=build/fill-dev/drc-extra-fill1

on release 2.0's routed database with the new fill, because the main layout
was being rebuilt at the time. The GDS matched its database, and the deck
ran the same 862 rules and the density table.

.. list-table::
   :header-rows: 1

   * - rule
     - release 2.0 (drc-extra-r20)
     - release 2.1 fill (drc-extra-fill1)
   * - extra rules (all but density)
     - none
     - none
   * - ``AFil.g`` global Activ
     - 1 (34.41%)
     - none (37.87%, worst window 36.69%)
   * - ``M1.j`` global Metal1
     - 1 (30.81%)
     - none (37.84%, worst window 35.82%)
   * - ``M2.j``, ``M2Fil.h``
     - 1 (18.51%), 15 windows
     - none (37.21%, worst window 34.31%)
   * - ``M3.j``, ``M3Fil.h``
     - 1 (23.37%), 12 windows
     - none (37.23%, worst window 32.99%)
   * - ``M4.j``, ``M4Fil.h``
     - 1 (24.05%), 12 windows
     - none (39.04%, worst window 30.49%)
   * - ``M5.j``, ``M5Fil.h``
     - 1 (29.56%), 2 windows
     - none (41.55%, worst window 31.67%)
   * - ``TM2.c`` global TopMetal2
     - 1 (0%)
     - 1 (0%)

The global figures are the deck's and the worst windows our script's, which
gave the deck's global figures exactly. GatPoly (21.09%) and TopMetal1
(44.94%) pass as before. No upper limit comes near, and the densest window is
46.80% on Metal5, against 75%.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6354 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1195.20, 752.22) in tarawera_ecr

``TM2.c`` is the one marker left, and it stays because TopMetal2 is left to
the chip, as above. The pending list now carries it with that reason. The run
drc-extra-fill1 was made before that row was added, so it ended in FAIL.
Sign-off's LVS also passed on the same GDS (12 of 12 items, run
so-lvs-fill1, ``--only lvs``).

The main layout, route-10 with the spare cells, went through the same fill
stage. Our script gives it 36.93% on Metal2 and 36.92% on Metal3, the lowest
global figures, and 30.58% in the worst Metal4 window. It meets every density
rule but ``TM2.c``. A sign-off run on route-10 with the fill stage's timed
keep-out (drc-extra-fill2) was stopped after 36 minutes, before its density
table, and was not repeated. That keep-out only takes fill away near a few
hundred nets, and our script's figures for it are in the run record "Metal
and front-end fill".

Release 2.1
===========

Run drc-extra-r21 is ``make drc-extra THREADS=4
DRC_EXTRA_OUT=build/drc-extra-r21`` in the fresh clone of ``cefa75b`` that
built release 2.1 (layout route-10, spare cells and the new fill), 106
minutes. The deck ran the same 862 rules and the density table. Every rule
passed but ``TM2.c``, which the pending list carries, so the drc check ended
open:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 6050 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 is left to the chip by design ...]
   SIGNOFF PARTIAL tarawera_ecr_drc (not signed off): 0 passed; open: drc

.. list-table::
   :header-rows: 1

   * - layer
     - release 2.0 (drc-extra-r20), global / worst window (%)
     - release 2.1 (drc-extra-r21), global / worst window (%)
   * - Activ
     - 34.41 / 32.73
     - 38.07 / 36.87
   * - GatPoly
     - 21.09
     - 20.92
   * - Metal1
     - 30.81 / 27.77
     - 37.92 / 35.88
   * - Metal2
     - 18.51 / 13.09
     - 36.93 / 34.16
   * - Metal3
     - 23.37 / 18.23
     - 36.92 / 32.52
   * - Metal4
     - 24.05 / 18.08
     - 38.76 / 30.58
   * - Metal5
     - 29.56 / 23.91
     - 40.99 / 31.41
   * - TopMetal1
     - 44.94
     - 44.94
   * - TopMetal2
     - 0
     - 0, left to the chip

The worst windows come from ``scripts/fill_density.py``, which ``make
drc-extra`` runs after the deck. The emptiest window is Metal4's at
(1200, 400), pictured in ``doc/fill_density.png``.

drc-extra-r30: release 3.0
==========================

``make drc-extra`` in the release clone of ``b007927``, on the GDS that
signoff-143-01 and signoff-13 judged, beside signoff-13 and the release
runs, in 81 minutes. Only ``TM2.c`` fails, and it is on the pending list, so
the check ends OPEN:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4592 s
   layer        global    worst     best  worst window (um)      verdict
   Activ         38.26    36.94    39.46  (1590, 0)              pass
   GatPoly       20.67        -        -                         pass
   Metal1        38.01    35.51    39.89  (1590, 0)              pass
   Metal2        36.09    30.45    38.34  (1200, 400)            pass
   Metal3        36.31    30.77    39.12  (1200, 400)            pass
   Metal4        36.46    27.40    39.27  (1200, 400)            pass
   Metal5        39.55    26.86    45.87  (800, 0)               pass
   TopMetal1     44.94        -        -                         pass
   TopMetal2      0.00        -        -                         exempt, misses global
   density: 0 layers miss

With the keep-out guard at 0.35 ns, 464 nets of ``func`` keep the clock
spacing from the fill. Against release 2.2 (drc-extra-e2) Metal2 to Metal5
lose 0.4 to 1.8 points of global density (Metal4 the most) and Metal1 gains
0.3; the worst windows of Metal4 and Metal5 fall from 30.3% and 31.4% to
27.4% and 26.9%. Every layer keeps the deck's global and window limits.

drc-extra-r31: release 3.1
==========================

``make drc-extra`` in the release clone of ``da977a7``, on the GDS that
signoff-143-02 and signoff-14 judged, in 62 minutes. It shared the machine
with the release runs and the end of the views check's own test. Only
``TM2.c`` fails, and it is on the pending list, so the check ends OPEN:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3553 s
   layer        global    worst     best  worst window (um)      verdict
   Activ         38.24    36.76    39.30  (0, 0)                 pass
   GatPoly       20.83        -        -                         pass
   Metal1        38.00    36.04    39.91  (0, 0)                 pass
   Metal2        36.50    31.50    39.17  (1200, 400)            pass
   Metal3        36.21    30.51    38.72  (1200, 400)            pass
   Metal4        37.73    28.06    42.38  (1200, 400)            pass
   Metal5        38.72    29.08    44.61  (1200, 0)              pass
   TopMetal1     44.94        -        -                         pass
   TopMetal2      0.00        -        -                         exempt, misses global
   density: 0 layers miss

The fill stage found no net of either mode under the 0.35 ns guard on this
layout, so only the clock nets keep their spacing from the fill. Against
release 3.0 the worst windows of Metal4 and Metal5 rise from 27.4% and 26.9%
to 28.1% and 29.1%. Every layer keeps the deck's global and window limits.
