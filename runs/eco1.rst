======================================
ECO 1: transmit clip counters (eco1-01)
======================================

ECO 1 adds the ``TX_CLIP`` register (two 16-bit counters of clipped transmit
samples) to the routed layout of release 1.0.1. The release's RTL, bench and
scripts are unchanged, and make rebuilds its database from them. The RTL,
model and bench changes are the patches in ``eco/eco1``, which ``make
eco1-source`` applies to a copy in ``build/eco1/source``.

Every figure below comes from run eco1-01: ``make eco1-layout`` and the checks
named with it, on the scripts as committed with this record. Its start,
``build/tarawera_ecr/layout``, has a ``final.def`` identical to the one of the
release 1.0.1 runs (same checksum).

Patch
=====

``scripts/eco_patch.py`` compares the release's synthesised netlist with the
netlist of the patched RTL (``make eco1-synth``, same script and constraints).
Synthesis maps the patched design afresh, so gate names and most structures
differ, and the registers that the RTL change alters are named in
``flow/eco1.mk``: the 32 read data registers of the register bank, whose
multiplexer gains ``TX_CLIP``. The data cones of those registers and of the 34
new registers are copied whole from the patched netlist, down to registers,
memories and ports, which keep their names in the layout.

.. code-block:: text

   new registers 34
   changed register pins 32 on 32 registers
   gates to add 1000 (169 sg13g2_a22oi_1, 128 sg13g2_nand2_1, 104 sg13g2_inv_1,
     82 sg13g2_buf_2, 77 sg13g2_o21ai_1, 75 sg13g2_a221oi_1)
   release gates swept 578

The last figure counts the gates of the release netlist that drive only the
old cones; the layout's sweep finds its own count, since repair had buffered
those cones.

Layout stages
=============

``flow/eco1.tcl`` (stage ``1_eco``) starts from the release's routed database
before metal fill. It removes the filler cells, creates the new registers as
scan flops and the copied gates, connects them, moves the data pins of the
read data registers to their new cones and sweeps the gates that then drive
nothing. Each new cell starts at the centre of the pins that it connects to,
and detailed placement legalises the new cells alone, with every cell of the
release locked. Each new flop takes its clock, reset and scan enable from the
nearest net that feeds the same pin of a scan flop in the register bank or
receive path and has fewer than 8 loads, and enters the scan chain ahead of
the nearest such flop. Repair then runs with every cell of the release marked
do-not-touch, followed by incremental global and detailed routing and antenna
repair.

``flow/eco1_repair.tcl`` (stage ``2_repair``) repairs once more on the
extraction of the routed ECO layout, with the release's cells held, and
routes the changed nets again. Stage ``3_fill`` is the release's metal fill.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - after ``1_eco``
     - after ``2_repair``
   * - setup at slow, ``func`` (ns)
     - +0.309
     - -0.915
     - +0.030
   * - hold at fast (ns)
     - +0.100
     - +0.100
     - +0.100
   * - setup at slow, ``shift`` (ns)
     - +1.434
     -
     - +0.030
   * - placed cells
     - 118,547
     -
     - 119,417

Timing is the flow's own report on its extraction (``final_summary_*.txt``),
which agreed with sign-off within 1 ps on the release.

.. list-table::
   :header-rows: 1

   * - stage
     - cells added
     - removed
     - nets rerouted
   * - ``1_eco``
     - 1,034 of the patch, 371 repair buffers, 28 hold buffers
     - 593 (the old read multiplexer and its buffers)
     - 2,279
   * - ``2_repair``
     - 5 repair buffers, 25 hold buffers
     - 0
     - 75

Repair resized 52 of the new cells in ``1_eco`` and 4 in ``2_repair``; no
cell of the release was resized. The router ended with no violation in both
stages (504 after the first pass of ``1_eco``), and the antenna check with
none after one round of jumpers (22 nets in ``1_eco``, 2 in ``2_repair``).
Sign-off's frozen check counts 1,463 cells added, 593 removed, none moved or
resized and 3,259 nets rerouted against the release's ``final.def``.

The worst setup path in both modes is the 8 ns bound from the bridge's held
address to the read data registers, through the copied read multiplexer
(+0.030 ns). The scan paths from the new flops to chains further away added
none worse than that.

.. image:: eco1_area.png
   :width: 600

The picture (``make eco1-picture``) shows the added cells in red and the
removed ones in blue over the release's cells in grey. The register bank at
the north centre has no free rows, so the legaliser placed 156 of the new
cells up to 174 um from their start.

What failed on the way
======================

- The first routed trial, without repair, missed setup by 3.25 ns: the copied
  read multiplexer lay up to 200 um from its loads and drove 0.14 pF with
  1.8 ns slews. Repair on the placement's estimates in ``1_eco`` then left
  -0.857 ns after extraction (a 0.22 pF net), which the stage ``2_repair`` on
  the extracted parasitics closed.
- Sign-off's frozen check found three cells of the release moved by one site,
  first after ``2_repair`` and then, once that stage held them, after
  ``1_eco``: repair legalises around a resized cell, and the neighbours were
  marked do-not-touch but not locked. The release's cells now stay locked
  through both stages, and the check finds none moved. The first
  ``2_repair`` also set the release's macros from FIXED to PLACED when it
  unlocked them, which the floorplan check caught.
- With each new flop ahead of the nearest scan flop, the 34 flops went to a
  few chains near the register bank (819 to 832 flops), and the floorplan
  check failed on chain balance. The flops are now spread by chain.
- The first patch took a gate of the release wherever its cone had the same
  structure as in the patched netlist. The equivalence check of that ECO
  layout with the patched RTL failed on ``apb_prdata[0]``: the layout's repair
  rebuilds logic and can leave a gate's old name on other logic, so only
  registers, memories and ports are reliable anchors. The patch now copies the
  cones whole (1,000 gates against 886).

Scan chains
===========

Each new flop enters a chain ahead of the nearest flop of a chain that still
has room, so that the core chains stay within one flop of each other: 34
flops over 15 chains give 11 chains two flops and 4 chains three. The stage
traces each chain of the release from its ``scan_in`` port through scan
inputs, buffers and delay cells. On 11 of the 15 core chains the trace stops
early (from 100 to 718 of 819 flops) at a cell that it does not follow, so
only the traced part of those chains offers places. Every place taken is on
its chain, and the scan shift simulation of the ECO layout checks that.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off lock, design and bench of the ECO configuration
       (``make eco1-bench``)
     - pass, 15 of 15 bench items, figures unchanged
       (latency 6, 8.000 cycles a sample, reference to cancellation 22)
   * - equivalence of the ECO layout's netlist with the patched RTL
       (``make eco1-equivalence``)
     - EQUIVALENT, with ``scan_en`` held at 0
   * - scan shift simulation of every chain (``make eco1-scan-check``)
     - 16 passed, 0 failed; core chains of 821 to 822 flops
   * - floorplan and pin check (``make eco1-layout-check``)
     - pass; core chains of 821 to 822 flops
   * - sign-off frozen and placement checks (``--only frozen,placement``,
       folder ``build/signoff-eco1-frozen4``)
     - pass; no cell of the release moved or resized, 1,463 cells added
       (goal at most 1,551) and 593 removed (goal at most 600)
   * - sign-off routing check (``build/signoff-eco1-frozen2``, on an earlier
       layout of this ECO)
     - pass, no open, short or rule violation

Not run yet: the whole sign-off of the ECO configuration (its goals check
included), the four-state reset check and the latency table on the ECO
layout, the hand-off views of the ECO layout, and release 1.1. ``make
signoff`` does not yet build and sign off the ECO.
