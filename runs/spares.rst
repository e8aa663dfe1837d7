===========
Spare cells
===========

Release 2.1 carries 96 groups of spare cells for metal-only ECOs
(specification, "Spare cells"). The stage ``6_spares`` adds them after scan
stitching and ahead of detailed placement, and the floorplan check holds
their kinds, ties, open outputs and reach. ``make layout-spare-list`` writes
the hand-off list ``spare_cells.csv`` from the routed DEF (group, kind, name,
cell, place and orientation of every spare and tie cell).

.. image:: ../doc/spares.png
   :width: 600

Trial on a routed database
==========================

Before the layout changed, we added two groups (one lane group, one north
group, every kind, ties included) to a copy of release 2.0's routed database
as a metal-only ECO would: incremental global routing, detailed routing,
fill and the GDS merge. Sign-off's checks that read the netlist then ran on
that copy alone (``--only structure,equiv,rtl,gatesim,lvs``, run
spares-trial).

.. list-table::
   :header-rows: 1

   * - check
     - items
     - verdict
   * - structure
     - 7 of 7
     - pass
   * - equiv
     - 6 of 6
     - pass
   * - rtl
     - 7 of 7
     - pass
   * - gatesim
     - 22 of 22
     - pass
   * - lvs
     - 12 of 12
     - pass

None of the five objects to spare cells with tied inputs and open outputs,
so the configuration has no ``[[allow]]`` entry for them and no open item.
A first attempt tied only the inputs of signal use and left the flops'
``CLK`` pins open. We saw that in the DEF, stopped the run and tied every
input that is not a supply.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at slow
     - hold at fast
     - cells
   * - route-09 (release 2.0)
     - none
     - +0.251 ns
     - +0.094 ns
     - 111,082
   * - spares-01
     - spare groups with one tie-low each, ECO stage aims at 0 ns of setup
       slack
     - +0.072 ns
     - +0.093 ns
     - 111,990
   * - route-10
     - a tie-low for every eight inputs, ECO stage aims at 0.25 ns
     - +0.303 ns
     - +0.089 ns
     - 112,479

Figures are the flow's final timing on sign-off's extraction. In spares-01
the worst path was the read gate enable of lane 0's tap read register
(``u_canceller.g_tap_read[0].u_read_gate``), whose ``nand4_1`` drove 98 fF
with a 1.76 ns slew. The ECO stage aimed at zero setup slack, so it left the
path alone. It now aims at 0.25 ns, release 2.0's margin, and on route-10 it
added 792 cells and resized 12 on extracted parasitics (setup 0.101 to 0.298
ns, hold 0.032 to 0.089 ns). Hold ends 3 ps below release 2.0's, since the
stage aims at 0.05 ns and pads above that only where it repairs.

In spares-01 each group's one tie-low cell drove 37 inputs (19 in a north
group), which the router reported on every tie cell (RSZ-9918) and left, as
the cells are held. Sign-off's electrical check passed it, but the kit's
fanout limit is 8, so each group now has a tie-low cell for every eight
inputs: five in a lane group and three in a north group.

The tree builder left the small ``apb_clk`` tree of spares-01 without a root
buffer, with the pin driving two first-level buffers, and the clock stage
stopped on its root check. It now puts one buffer ahead of such a first
level.

Groups that moved
=================

Twelve grid points fall on a memory or its halo. The four on the capture
memories' row (r7 c00 to c03 and c08 to c11) move 122.5 um south into the
capture memories' pin channels. The four on the correlator memories (r6 c00,
c01, c10 and c11) move 50.3 um north into the rows between the correlator
and capture halos, and the r5 groups below serve the correlator pins. Four
more (r5 c00, c01, c10 and c11) stand just clear of a halo at their grid
points but would reach into it, so they move 7.2 um south. On route-10 the
farthest register is 134.6 um from a group (``capture_address[4]``) and the
farthest SRAM pin 108.0 um (``u_ref_sram0`` ``A_BM[16]``), against the
150 um reach.

The reach check fails on a copy of the placed DEF with group r2 c05 moved to
the south-west corner (``make layout-check-test``: 22 registers beyond
150 um, the farthest at 184.8 um). The scan check fails on a netlist copy in
which a spare flop's clock is joined to ``clk``.

Not run
=======

Spare cells were not tried in an ECO. The hand-off list gives each cell's
place, not the free routing tracks around it.
