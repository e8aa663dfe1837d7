================================================
Hand-off constraints read by a fresh timer
================================================

Run handoff-01, layout route-04 (the layout of sign-off run signoff-04, whose
folder is ``build/signoff-rec``), two sessions of one thread side by side,
12.5 minutes from an empty folder::

   make -j2 handoff handoff-check handoff-picture HANDOFF_DIR=build/handoff-dev/final \
     HANDOFF_SIGNOFF=build/signoff-rec HANDOFF_THREADS=1

Cause
=====

The hand-off SDC files were copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``. Both source ``/opt/signoff/sdc.tcl`` and count the
port delays from ``at_mean_arrival``, a procedure of the sign-off
installation, so a chip team without that installation could not read them.
The SPEF files came from the place-and-route tool's own extraction, and no
session had checked that the views reproduce sign-off's timing.

What sign-off reads
===================

We read sign-off's timing and extraction scripts and logs of signoff-04 to
find what a session must load to see the same slack:

- one session for each mode and corner, on the layout read from the final DEF;
- the platform's standard-cell Liberty of the corner, the kit's SRAM Liberty,
  and a repaired copy of the platform's 512x64 SRAM Liberty, which is
  byte for byte the kit's own ``sg13g2_sram/lib`` file;
- one extraction of the DEF with the kit's nominal rules and the technology
  LEF's cut resistances, written as three SPEF files that differ only in
  ``*C_UNIT`` (1.12 at slow, 1 at typical, 0.88 at fast);
- the mode's SDC sourced with ``::clock_tree_built`` set, every clock
  propagated, on-chip variation analysis, and recovery, removal and clock
  gating checks on;
- clock latencies on pins are dropped, and the constraints set none.

Fix
===

``scripts/handoff_sdc.tcl`` loads the hand-off netlist with all three corners
and their SPEF files in OpenSTA, sources the mode's constraints as sign-off
does, and then runs the same file again in a second interpreter that records
each timing command with its variables and loops expanded. Each
``at_mean_arrival`` becomes ``-clock CLOCK -reference_pin PIN``, with the pin
that is nearest the mean arrival at all three corners at once. The file keeps
the constraints' comments, so every exception keeps its reason, and adds
``set_operating_conditions -analysis_type on_chip_variation``.

Sign-off picks its reference pin in each corner's own session, so it names a
different pin at each corner. From its arrivals at the 12,285 ``clk``
registers, the one pin for all three corners lies 1.4 ps from the mean at
most, which is the largest error that the shared pin can add to a port path.

The SPEF files now come from ``scripts/handoff_spef.tcl``, which extracts the
final DEF with OpenROAD as sign-off does. Its nominal SPEF equals sign-off's
typical one byte for byte apart from the date line. The place-and-route tool's
extraction, which the views used before, was checked first with the same
timer and constraints at slow in ``func``:

.. list-table::
   :header-rows: 1

   * - SPEF
     - setup
     - hold
   * - sign-off
     - 0.1342
     - 0.2214
   * - place-and-route tool's extraction (earlier hand-off)
     - 0.0074
     - 0.1454
   * - ``scripts/handoff_spef.tcl``
     - 0.1342
     - 0.2227

The timing views (``flow/handoff.tcl``) now read the hand-off SPEF of their
corner instead of extracting again.

Result
======

``scripts/clock_report.tcl`` runs one ``sta`` session for each mode and
corner, reading only ``tarawera_ecr.v``, one SPEF, one hand-off SDC and the
kit's Liberty. None of the six logs holds a warning or an error, which make
checks, since a timer exits 0 after a warning. Slack in ns, difference in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - sign-off
     - ps
     - hold
     - sign-off
     - ps
   * - func
     - slow
     - 0.134
     - 0.134
     - +0.0
     - 0.223
     - 0.221
     - +1.3
   * - func
     - typical
     - 2.235
     - 2.236
     - -0.8
     - 0.099
     - 0.099
     - +0.7
   * - func
     - fast
     - 2.797
     - 2.795
     - +1.5
     - 0.036
     - 0.036
     - +0.0
   * - shift
     - slow
     - 1.834
     - 1.834
     - +0.0
     - 0.223
     - 0.221
     - +1.3
   * - shift
     - typical
     - 4.394
     - 4.394
     - +0.0
     - 0.099
     - 0.099
     - +0.7
   * - shift
     - fast
     - 5.750
     - 5.750
     - +0.0
     - 0.036
     - 0.036
     - +0.0

The worst hold path at slow and typical starts at ``fw_in``, so the shared
reference pin shows there. ``scripts/handoff_figures.py`` fails when any of the
twelve figures is more than 5 ps from sign-off's ``report.json``.

Seen failing
============

With the ``-reference_pin`` words taken out of the ``func`` file, the slow
session read -0.646 ns of setup and -1.541 ns of hold, and the check stopped:

.. code-block:: text

   handoff_figures: more than 5 ps off: setup in func at slow: -0.6458 ns against sign-off's 0.1342 ns
   handoff_figures: more than 5 ps off: hold in func at slow: -1.5405 ns against sign-off's 0.2214 ns

With a ``set_load`` on a port that does not exist added to the file, the timer
printed ``Warning 366: warn.func.sdc line 87, port 'tx_dat[0]' not found.``
and exited 0, and the log check failed the session.

Antenna figures
===============

``scripts/lef_antenna.py`` wrote figures for all 291 signal pins of the
abstract. Its gate and diffusion areas equal those that the place-and-route
tool's abstract writer gave for every one of the 281 connected pins. Its metal
areas are higher by 0.33 um2 at the median (3.8 um2 at most), because it also
counts the pin shape, the via enclosures and the wire end extensions. The
ten unread inputs had no antenna statement at all before and now carry their
pin shape. Given the technology LEF and one SRAM LEF but not the cell LEF, the
script stopped with exit 1 and wrote no abstract:

.. code-block:: text

   lef_antenna: InputError: cell sg13g2_buf_8 on apb_clk is not in the LEF files

Not checked
===========

Only OpenSTA read the hand-off SDC files. The Liberty timing views were
written but not compared with the flat timing. The antenna figures were not
checked by an antenna run at chip level, since there is no chip here.

handoff-02: the release layout
==============================

In the fresh clone of commit ``80a405f`` that built route-05 (run
signoff-05), ``make handoff handoff-check handoff-doc handoff-picture
HANDOFF_RUN=signoff-05 HANDOFF_COMMIT=80a405f HANDOFF_THREADS=4`` wrote the
views, timed them in fresh sessions and wrote the integration figures in 18
minutes. Every session ran without a warning or an error, and every worst
slack came within 1.1 ps of sign-off:

.. code-block:: text

   mode   corner   setup  sign-off  ps     hold   sign-off  ps
   func   slow     0.339  0.339     0.0    0.194  0.194     0.0
   func   typical  2.224  2.223    +1.1    0.112  0.112     0.0
   func   fast     2.765  2.766    -1.0    0.061  0.061     0.0
   shift  slow     1.177  1.177     0.0    0.194  0.194     0.0
   shift  typical  4.045  4.045     0.0    0.112  0.112     0.0
   shift  fast     5.558  5.558     0.0    0.061  0.061     0.0

The figures of the integration notes are those of this run. The frequency
word has a setup window of 4.12 ns at the slow corner, and the receiving
instance may be clocked up to 0.35 ns after the driving one at the fast
corner.
