=============================
Layout of the trial outline
=============================

Runs place-09, cts-01 and route-01, 2026-12-23, on the netlist of commit
abcfb47 (124,385 cells, 14,406 registers, ``LANES`` = 10), with the flow as it
now stands: capture channels open, no lane guides, no timing repair before the
clock tree. Placement is timed at the slow corner with 5% derates and the
SDC's uncertainty, ideal clocks, scan flops, port buffers and clock gates in.
The tree and route stages repair and report both corners. The whole flow,
from the netlist to the filled GDS, took 6.5 minutes on 8 threads.

Floorplan
=========

The floorplan script sizes the core from the netlist, with every flop counted
as the scan flop that replaces it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells and macros
     - 1.944 mm2 and 0.559 mm2
   * - core
     - 2521.44 x 1576.26 um (1.6:1)
   * - die
     - 2541.60 x 1598.94 um
   * - utilisation at the start of placement
     - 63.0%
   * - north pins
     - 149 at 4.8 um, within the 952 um between the capture macros
   * - south pins
     - 108 at 4.8 um, centred on ``clk`` and ``rst_n``

By their registers and the gates that feed them, the canceller, receive path
and NCO hold 89% of the cell area, more than the 70% that the plan expects.
The south band is therefore held to its upper limit of 70% of the core height,
and placement lets the lanes spill north around the reference macros.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - routed, extracted
   * - cells
     - 136,304
     - 139,737
     - 139,874
   * - worst setup slack, ``clk``
     - -0.321 ns
     - +0.02 ns
     - +0.12 ns
   * - worst setup slack, ``apb_clk``
     - +8.32 ns
     - +8.5 ns
     - +8.5 ns
   * - worst hold slack
     - -0.376 ns (ideal clocks)
     - +0.100 ns
     - +0.073 ns
   * - global-route overflow
     - 113 tracks
     -
     - 185 tracks
   * - router violations, antenna violations
     -
     -
     - 0, 0

The overflow is against the adjusted capacity only, with tracks still free.
The densest 50 um bin holds 86% of its free area, in the rows of a capture
channel. The floorplan and scan check (``make layout-check``) passes on the
placed and on the routed DEF. A static drop of 1.85% on VDD and 1.81% on VSS
was read at 0.47 W, which is the default activity and well above the planned
power.

Worst paths at placement
========================

One endpoint family a row, on ``clk``:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_regs.gain[9]``
     - ``u_rx_path.g_part[0].gain_product[30]``
     - -0.32 ns
   * - ``u_capture.u_cap_sram0.u_macro`` (read)
     - ``u_capture.captured0[39]``
     - -0.03 ns
   * - ``u_freq_loop.u_cor_sram1.u_macro`` (read)
     - ``u_freq_loop.delayed1[26]``
     - +0.07 ns
   * - de-rotator operands
     - ``u_rx_path.g_branch[*].i_cos[*]``
     - +0.26 ns
   * - lane operands
     - ``u_canceller.g_lane[*].u_lane.product_re_re[*]``
     - +0.32 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[6].u_lane.term_re[20]``
     - +0.56 ns

Two of them start at a register of the bank that changes only by a host
write. ``GAIN`` drives the gain multipliers of the receive path and ``STEP``
the shifters of every lane, from the north centre of the die. A copy of each
registered beside its users would take both off the critical list, and the
interface already lets a register change take effect within a few cycles. The
SRAM reads have 6.4 to 6.7 ns of access time, so their registers must stay at
the macro, which the open capture channel allows.

The failing path
================

``apb_rst_n`` reaches ``apb_pready`` and ``apb_pslverr`` through gates alone,
because the slave answers at once while the APB side is in reset. The path is
bounded by the reset's ``set_max_delay`` of 8 ns, and the output delay of 9 ns
on the APB outputs leaves it -1 ns before any gate, so no layout can meet it
(-1.93 ns placed, -1.66 ns routed). The constraints need to state what this
path must meet, or the RTL needs to take the answer from a register.

Hand-off files
==============

The route stage writes ``9_route.def``. Metal fill on Metal1 to TopMetal1
follows (158,323 shapes, the kit's TopMetal2 fill taken out again), and
``final.def`` and ``final.gds`` come from the filled database. Sign-off's
placement, macros, grid, antenna and routing checks passed on the routed
layout before fill.

Unchecked
=========

Timing was not repeated with the fill in. Sign-off's macros and routing checks
passed later on the filled layout of the 8-lane netlist, not on this one. The
kit's DRC and LVS decks have not been run, and neither has sign-off's drop
check on a simulated workload.
