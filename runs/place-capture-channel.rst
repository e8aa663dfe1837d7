==========================================
Placement: the channel under the capture SRAMs
==========================================

Runs place-01 to place-06 and place-08, 2026-12-23, on the first full
netlist (124,359 cells, 14,406 registers, ``LANES`` = 10), at the slow corner
with 5% derates and the SDC's uncertainty, ideal clocks, scan flops and clock
gates in.

Failing paths
=============

The first placement missed by 1.11 ns. Every failing register started at the
``STEP`` register of the bank and ended in the update term of a lane:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[0].u_lane.term_im[9]``
     - -1.108 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[0].u_lane.term_re[11]``
     - -0.804 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[1].u_lane.term_im[20]``
     - -0.778 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[2].u_lane.term_re[15]``
     - -0.773 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[3].u_lane.term_im[19]``
     - -0.572 ns
   * - ``u_regs.step[3]``
     - ``u_canceller.g_lane[4].u_lane.term_re[7]``
     - -0.111 ns

The worst of them runs through 28 gates and 3 buffers, and 2.6 ns of its 8 ns
is wire: the two registers are 470 um apart, but the net of ``STEP`` fans out
to the shifter of every lane, so the route is 2.8 mm long. Seven registers
failed in all, for -77 ns of TNS, and nothing else missed.

Diagnosis
=========

In that floorplan a soft placement blockage kept global placement out of the
60 um channel between each capture SRAM and the correlator SRAM under it. The
capture macro has its data, mask and output pins along its whole south edge,
so about half of them lie over the correlator macro and reach their cells only
through that channel. We repeated the run with the channel open, and over
three seeds of the placer each way:

.. list-table::
   :header-rows: 1

   * - channel
     - seed
     - WNS
     - TNS
     - overflow (tracks)
   * - blocked
     - 1
     - -1.11 ns
     - -77.25 ns
     - 565
   * - blocked
     - 2
     - -0.24 ns
     - -0.76 ns
     - 871
   * - blocked
     - 3
     - -0.48 ns
     - -4.05 ns
     - 175
   * - open
     - 1
     - -0.045 ns
     - -0.10 ns
     - 465
   * - open
     - 2
     - -0.03 ns
     - -0.07 ns
     - 561
   * - open
     - 3
     - -0.02 ns
     - -0.02 ns
     - 302

With the channel open the capture registers stand under their pins, and the
spread between seeds falls from 0.87 ns to 0.03 ns. Global-route overflow is
no worse, and every overflow is against the adjusted capacity, with tracks
still free. We did not trace why the blockage moves the ``STEP`` paths so far.

A third trial (place-08) kept the blockage and ran ``repair_timing`` before
detailed placement. It met timing, but it rebuilt 678 cones of logic, which
lengthens the equivalence check, and the tree stage repairs timing anyway.

Fix
===

The blockage is gone from ``flow/macros.tcl``, and the channels keep their
rows. Placement does not repair timing.

The ``STEP`` paths still carry a die-wide net with about ten buffer levels in
front of the shifters, and their slack moves with the placement. A copy of
``STEP`` registered in each lane, like the broadcast clones, would take them
off the critical list; a change of ``STEP`` already takes effect only within a
few cycles.

Unchecked
=========

Hold at placement is measured with ideal clocks (-0.34 to -0.48 ns) and is
repaired after the clock tree. Seeds were compared for the channel alone.
