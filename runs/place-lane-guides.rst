======================
Placement: lane guides
======================

Run place-07, 2026-12-23, on the first full netlist (124,359 cells,
``LANES`` = 10), with the capture channel blocked as in place-01.

Trial
=====

The plan draws the lanes in two rows in chain order. The flat netlist keeps the
names of registers only, so each lane's cells were found from its registers
(``*g_lane[l].u_lane.*``) and the gates that feed them, about 9,000 to 9,500
cells a lane. Each lane got an inclusive placement region for its slot, with a
30 um margin: three slots in the south row west of the spine, five across the
north row of the band and two east of the spine, in chain order. Other cells
were free to go anywhere.

.. list-table::
   :header-rows: 1

   * - figure
     - free placement (place-01)
     - lane regions (place-07)
   * - global placement HPWL
     - 6.01 m
     - 11.78 m
   * - detailed placement
     - legal
     - failed, 9,540 sites short (DPL-0036)

Diagnosis
=========

The regions split the band into slots whose own utilisation runs from 40% to
74%, while the broadcast, the error sign and the register bank still reach
every lane. Global placement doubled the wire to keep cells inside their
slots, and the legaliser then came 9,540 sites short in the fullest of them. Without regions the placer already keeps each lane together,
because a lane's nets are mostly its own, as the density picture
(``doc/layout.png``) shows.

Decision
========

Lane guides stay off (``place_lane_guides 0`` in ``flow/settings.tcl``). The
option is kept for a later netlist whose lanes share less.

Unchecked
=========

Softer guides, such as larger slots or only the lanes' registers in regions,
were not tried.
