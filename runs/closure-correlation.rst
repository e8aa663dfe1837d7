=========================================
Flow timing against sign-off, and the ECO
=========================================

Runs closure-01 and closure-02, netlist of the RTL freeze, 8 threads,
compared with sign-off runs signoff-rec (route-04) and so-02 (closure-02).

Until route-04 the route stage timed its layout on the router's own
extraction at nominal capacitance, for both corners at once, with the test
inputs free. It read +0.14 ns of setup and +0.006 ns of hold, where sign-off
read +0.134 ns and +0.036 ns on the same layout. The setup figures agreed by
chance. Sign-off extracts the DEF with OpenROAD's extractor and the kit's
rules, with the technology LEF's cut resistances, then times the slow corner
at 1.12 and the fast one at 0.88 times that capacitance, resistance
unchanged. We compared both extractions of route-04 net by net:

.. list-table::
   :header-rows: 1

   * - extraction of route-04
     - total capacitance
     - total resistance
   * - sign-off, typical
     - 897.9 pF
     - 20.95 Mohm
   * - router, filled layout, the flow's RC settings loaded
     - 948.4 pF (+5.6%)
     - 2.52 Mohm
   * - router, filled layout, the LEF's cut resistances set again
     - 948.4 pF (+5.6%)
     - 20.86 Mohm
   * - router, routed stage, the LEF's cut resistances
     - 925.3 pF (+3.0%)
     - 20.86 Mohm
   * - OpenROAD, routed or filled DEF
     - 897.9 pF
     - 20.95 Mohm

The RC settings that the flow reads for placement estimates set each via
cut to 0.002 ohm in the database, against 20 ohm for Via1 in the LEF, and the
route stage extracted after reading them, so its wires had almost no via
resistance. With the LEF values set again the
router's resistance came within 0.4% of sign-off's, but its capacitance
stayed 3 to 6% high. OpenROAD's extractor ignores metal fill: the routed and
the filled DEF of route-04 gave the same SPEF.

The flow now extracts each routed stage's DEF with OpenROAD
(``flow/extract.tcl``), writes one copy of the SPEF for each corner with the
corner's factor in its capacitance unit, and times on those. Given sign-off's
own SPEF files of route-04, the router's timer read +0.1338 ns of setup at
slow and +0.0351 ns of hold at fast, within 1 ps of sign-off, so only the
extraction had to change. The timing stage reads each mode's SDC as sign-off
does, with the test inputs held in ``func``, one session a mode.

On closure-02 and closure-04 (so-04), the last report of the flow and
sign-off agree to 1 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - figure
     - flow
     - sign-off
   * - route-04
     - setup at slow, ``func`` and ``shift`` (one report)
     - +0.14 ns
     - +0.134 ns, +1.834 ns
   * - route-04
     - hold at fast, ``func`` and ``shift`` (one report)
     - +0.006 ns
     - +0.036 ns, +0.036 ns
   * - closure-02
     - setup at slow, ``func``
     - +0.1138 ns
     - +0.1145 ns
   * - closure-02
     - hold at fast, ``func``
     - +0.1016 ns
     - +0.1014 ns
   * - closure-02
     - setup at slow, ``shift``
     - +1.7663 ns
     - +1.7669 ns
   * - closure-02
     - hold at fast, ``shift``
     - +0.1016 ns
     - +0.1014 ns
   * - closure-04
     - setup at slow, ``func``
     - +0.3064 ns
     - +0.3074 ns
   * - closure-04
     - hold at fast, ``func``
     - +0.0529 ns
     - +0.0527 ns
   * - closure-04
     - setup at slow, ``shift``
     - +0.9367 ns
     - +0.9358 ns
   * - closure-04
     - hold at fast, ``shift``
     - +0.0529 ns
     - +0.0527 ns

ECO stage
=========

The ECO stage (``flow/eco.tcl``) takes the routed database and the corner
SPEF files of its extraction, and repairs setup at slow and hold at fast
with the flow's constraints, in which the test inputs are free, so shift
paths are repaired as well. Global routing is made incremental before the
repair, the fill cells are taken out, and only new and resized cells are
legalised while every other cell is locked. Nets whose pins changed or moved
lose their wires and are routed again, then fill cells go back and antenna
rounds follow. ``reports/eco.txt`` gives slack before and after and the
counts, and ``reports/eco_cells.txt`` each changed cell. When nothing is below
its aim it says so and leaves the layout as it is.

On closure-02 the stage found hold of +0.035 ns at fast against its aim of
0.05 ns:

.. code-block:: text

   before: setup 0.124 ns (TNS 0.000), hold 0.035 ns (TNS 0.000)
   after repair, on the same parasitics: setup 0.124 ns (TNS 0.000), hold 0.102 ns (TNS 0.000)
   cells: 519 added, 17 resized, 0 moved, 1 removed
   nets rerouted: 946

The router ended with no violation and no antenna fault, and the whole flow
from netlist to GDS took 9.5 minutes. The repair pads ends that meet the aim
narrowly too, so hold landed at +0.10 ns rather than at 0.05 ns.

The figures of closure-01 are those of route-04: with the outline now fixed
in the settings, the flow gave a byte-identical ``final.def``. The outline
rule of the floorplan check failed on three bad inputs (a die 9.6 um wider,
a core one site narrower, a settings file without ``core_size``) and on a
supply feed point moved 20 um off its strap. Not checked here: the
electrical, clock and power checks of closure-02.
