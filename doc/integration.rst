=================
Integration notes
=================

tarawera-ecr is delivered as one hard block, ``tarawera_ecr``, for the
baseband chip, which carries two instances, one for each link direction. This
note is for the chip integrator. The ports and registers are specified in
``doc/interface.rst``.

Views
=====

``make handoff`` builds the views from the routed database into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tarawera_ecr.gds``
   * - abstract
     - ``tarawera_ecr.lef``
   * - timing, one per corner
     - ``tarawera_ecr_slow.lib``, ``tarawera_ecr_typ.lib``, ``tarawera_ecr_fast.lib``
   * - netlist
     - ``tarawera_ecr.v``
   * - parasitics, one per corner
     - ``tarawera_ecr_slow.spef``, ``tarawera_ecr_fast.spef``
   * - constraints
     - ``tarawera_ecr.func.sdc``, ``tarawera_ecr.shift.sdc``

The timing views are written one corner per session, from constraints without
the driving-cell lines, so that the fast view carries the fast clock-to-output.
The views are for the functional mode, with ``test_mode`` and ``scan_en`` held
at 0. The model leaves out the 8 ns bounds that the constraints put on the
resets, so ``rst_n`` and ``apb_rst_n`` appear with plain setup and hold checks
against ``clk`` and ``apb_clk``.

The kit's extraction rules are nominal. We scale them as sign-off does, to 1.12
times the nominal capacitance at the slow corner and 0.88 times at the fast
one, and the SPEF files carry the factor in their capacitance unit (for example
``*C_UNIT 1.12 PF``). The typical view is timed on nominal parasitics, which
are not handed over. The netlist contains neither supply connections nor fill
and decap cells.

The constraints count the port budgets from the mean clock arrival at the
registers with a helper procedure of the sign-off installation
(``at_mean_arrival`` from its ``sdc.tcl``), so the SDC files read only where
that installation is present. An integrator without it replaces each
``{*}$core_clock`` or ``{*}$apb_clock`` by ``-clock clk`` or ``-clock apb_clk``
and adds the block's insertion delay, about 1.94 ns on ``clk`` at the slow
corner, as the reference.

Placement in the chip
=====================

The sample streams leave the south edge in the converter block's pin order,
so the converter block abuts the south edge. The frequency word and APB pins
are on the north edge. The two instances exchange the frequency word across
the die, which is why its budget is 4.0 ns each way: connect ``fw_out`` of each
instance to ``fw_in`` of the other, with at most 4.0 ns from the driving
register's clock to the receiving pin, clock skew included.

Clocks and resets
=================

``clk`` (125 MHz) and ``apb_clk`` (50 MHz) are asynchronous. Both resets are
active low, asynchronous to assert, and are synchronised inside the block.
Each must be held low for at least 200 ns. ``test_mode`` and ``scan_en`` must be
tied low in functional use.

Power
=====

The block's supply pins are the vertical TopMetal1 straps of ``VDD`` and
``VSS``. Connect them from TopMetal2, which the block leaves free. The static
IR-drop limit of 3% per rail is shared between the chip grid and the block;
the block's own drop is reported in the sign-off results.

Test
====

Sixteen scan chains run from ``scan_in[c]`` on the west edge to
``scan_out[c]`` on the east edge, chains 0 to 14 on ``clk`` and chain 15 on
``apb_clk``. In shift mode, ``test_mode`` and ``scan_en`` are 1 and both clocks
run at up to 25 MHz.
