======================================
ECO 1: transmit clip counters (eco1-04)
======================================

ECO 1 adds the ``TX_CLIP`` register (two 16-bit counters of clipped transmit
samples) to the routed layout of release 1.0.1. The release's RTL, bench and
scripts are unchanged, and make rebuilds its database from them. The RTL,
model and bench changes are the patches in ``eco/eco1``, which ``make
eco1-source`` applies to a copy in ``build/eco1/source``.

Every figure below comes from run eco1-04: ``make eco1-layout`` and the checks
named with it, on the scripts of commit ``fe5d0a2``. Its start,
``build/tarawera_ecr/layout``, has a ``final.def`` identical to the one of the
release 1.0.1 runs (same checksum). The layout was built three times, in two
build folders here and in the release 1.1 clone, and the three ``final.def``
files are identical. Earlier runs are
described under "What failed on the way".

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
receive path and has fewer than 8 loads, and enters a scan chain (see Scan
chains). Repair then runs with every cell of the release marked
do-not-touch, followed by incremental global and detailed routing and antenna
repair.

``flow/eco1_repair.tcl`` then runs twice, as stages ``2_repair`` and
``3_repair``. Each round repairs on the extraction of the layout before it,
with the release's cells locked and do-not-touch, aims 0.05 ns past zero
setup slack (``flow/eco1_settings.tcl``), and routes the changed nets again.
Stage ``4_fill`` is the release's metal fill.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ``2_repair`` in
     - ``3_repair`` in
     - after ``3_repair``
   * - setup at slow, ``func`` (ns)
     - +0.309
     - -0.682
     - -0.092
     - +0.058
   * - hold at fast (ns)
     - +0.100
     - +0.100
     - +0.100
     - +0.100
   * - setup at slow, ``shift`` (ns)
     - +1.434
     -
     -
     - +0.214
   * - placed cells
     - 118,547
     -
     -
     - 119,423

Each column is the flow's own report on the extraction of the layout at that
point (``eco1_repair.txt``, ``eco1_repair2.txt`` and ``final_summary_*.txt``),
which agreed with sign-off within 1 ps on the release. Each round's repair
read +0.068 and +0.077 ns on the parasitics that it started from.

Cells against the release's ``final.def``, by stage, without fill:

.. list-table::
   :header-rows: 1

   * - stage
     - cells added
     - removed
     - nets rerouted
   * - ``1_eco``
     - 1,034 of the patch (1,000 gates, 34 flops), 325 repair buffers, 37
       slew and 2 capacitance buffers, 12 fanout buffers, 28 hold buffers
     - 593 (the old read multiplexer and its buffers)
     - 2,288
   * - ``2_repair``
     - 12 hold buffers, 6 capacitance and 5 slew buffers; 4 new cells resized
     - 0
     - 57
   * - ``3_repair``
     - 8 hold buffers; 1 new cell resized
     - 0
     - 19

No cell of the release was resized or moved. The router ended with no
violation in each stage (502 after the first pass of ``1_eco``), and the
antenna check with none after one round of jumpers (20 nets in ``1_eco``, 1 in
``2_repair``). In all, 1,469 cells were added and 593 removed.

One hold buffer of ``1_eco`` sits on a port net: ``fw_in_valid`` now drives
``hold36265`` and no longer the release's input buffer directly. No other port
net changed. The hand-off abstract of the ECO layout keeps its size,
obstructions and every pin shape of release 1.0.1; only that pin's antenna
figures change.

The worst setup path in ``func`` is now the bound from the bridge's held
address to a read data register through the copied read multiplexer
(+0.058 ns, ``u_regs.read_data[3]``).

.. image:: eco1_area.png
   :width: 600

The picture (``make eco1-picture``) shows the added cells in red and the
removed ones in blue over the release's cells in grey. The register bank at
the north centre has no free rows, so the legaliser placed many of the new
cells in the rows around it.

What failed on the way
======================

- eco1-01 (the run recorded at commit ``9540619``) traced only part of 11 of the 15 core chains,
  because the trace stopped at inverter pairs that synthesis and repair had
  put on the scan path, and it read +0.030 ns of setup. The trace now follows
  inverter pairs and fails unless it reaches the chain's ``scan_out`` port.
  A version that missed the delay cells stopped at once with "scan chain 0:
  the trace ends after 0 flops on scan_in[0], short of scan_out[0]".
- eco1-02, with the whole chains and one repair round at zero margin, read
  -0.092 ns after extraction on ``u_regs.g_clip_count[0].count[14]``: a gate
  between two new cells was placed 230 um away, at the release cell that
  drives its third input, and repair had read +0.068 ns on its estimates for
  the rerouted nets.
- eco1-03 moved every new cell to the centre of all its neighbours in 20
  passes before legalisation and repaired with a 0.2 ns margin. The cells
  bunched, legalisation spread them further, the first repair started from
  -0.836 ns and put in 439 buffers, and the added count (1,698) broke the goal
  of 1,551. Those passes were taken out again.
- eco1-04, the run of this record, adds the second repair round on extraction
  instead.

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
traces each chain of the release from its ``scan_in`` port to its
``scan_out`` port through scan inputs, buffers, delay cells and inverter
pairs, and stops with an error if a trace ends anywhere else. In eco1-04 all
15 core chains were traced through their 819 flops. Chains 0 to 9 and 14 now
hold 821 flops and chains 10 to 13 hold 822.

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
   * - list of removed cells against the layout (``make eco1-removed-check``)
     - pass, 593 cells; seen failing on a copy with one line taken out
   * - equivalence of the ECO layout's netlist with the patched RTL
       (``make eco1-equivalence``)
     - EQUIVALENT, with ``scan_en`` held at 0
   * - scan shift simulation of every chain (``make eco1-scan-check``)
     - 16 passed, 0 failed
   * - floorplan and pin check (``make eco1-layout-check``)
     - pass; core chains of 821 to 822 flops
   * - four-state reset check of the patched RTL (``make eco1-xcheck``)
     - pass
   * - latency table of the patched RTL and both ECO netlists
       (``make eco1-latency``)
     - as below

.. code-block:: text

   design  rx to tx, 8  rx to tx, 9  ref to cancel, 8  ref to cancel, 9
   rtl     6            6            19                22
   synth   6            6            19                22
   routed  6            6            19                22

The figures equal release 1.0.1's.

Sign-off
========

Run signoff-08, in a fresh clone of commit ``fe5d0a2`` with an empty build
folder (``make signoff SIGNOFF_FLAGS=--record``, ``runs/signoff.rst``), ended
in **SIGNOFF PASS** with 30 checks passed, on the layout of this record (the
clone's ``final.def`` is the same as eco1-04's). Sign-off's frozen check
found 0 cells moved, 0 resized, 1,469 added, 593 removed and 3,246 nets
rerouted against release 1.0.1's ``final.def``, and the goals check passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 885 s
   PASS  slack        36 of 36 items passed, 1257 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tarawera_ecr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off reads +0.059 ns of setup at slow and +0.100 ns of hold at fast, as
the flow did (+0.058 and +0.100). The hand-off views of the ECO layout
(``make eco1-handoff eco1-handoff-check``) were timed within 5 ps of
signoff-08 in all six sessions; the frequency word's setup window at slow is
3.89 ns, against 4.12 ns in release 1.0.1. The release run of the ECO
configuration in the same clone, after the release commit ``ad37979``
(release-03, ``signoff run signoff/tarawera_ecr_eco1.toml --release``), also
ended in **SIGNOFF PASS**, with 31 checks passed, record included.
