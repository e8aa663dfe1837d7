=================
Integration notes
=================

tarawera-ecr is delivered as one hard block, ``tarawera_ecr``, for the
baseband chip, which carries two instances, one for each link direction. This
note is for the chip integrator. The ports and registers are specified in
``doc/interface.rst``.

Views
=====

``make handoff`` builds the views from the routed layout into
``build/handoff/``. The layout folder and the sign-off run that the figures
are checked against are make variables, so the release takes its own::

   make handoff handoff-check HANDOFF_LAYOUT=LAYOUT_FOLDER HANDOFF_SIGNOFF=SIGNOFF_FOLDER

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tarawera_ecr.gds``
   * - abstract, with antenna figures on every signal pin
     - ``tarawera_ecr.lef``
   * - timing, one per corner
     - ``tarawera_ecr_slow.lib``, ``tarawera_ecr_typ.lib``, ``tarawera_ecr_fast.lib``
   * - netlist
     - ``tarawera_ecr.v``
   * - parasitics, one per corner
     - ``tarawera_ecr_slow.spef``, ``tarawera_ecr_typ.spef``, ``tarawera_ecr_fast.spef``
   * - constraints, one per mode
     - ``tarawera_ecr.func.sdc``, ``tarawera_ecr.shift.sdc``

The netlist contains neither supply connections nor fill and decap cells.

Constraints
===========

The hand-off SDC files are plain SDC, which any timer reads as they are. They
hold the clocks, the case analysis of the mode, the 5% derates with on-chip
variation analysis, the port drivers and loads, the port delays and the
exceptions, each with the reason from the project's constraints.

The port budgets count from the mean clock arrival at the block's registers.
The project's own constraints find that arrival with a procedure of the
sign-off installation, so the hand-off files are written by
``scripts/handoff_sdc.tcl`` with the reference resolved. Every port delay
names one register clock pin as its ``-reference_pin``, the register whose
arrival lies nearest the mean at all three corners at once. On route-04 these
are the following pins, within 1.4 ps of the mean at every corner.

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - slow
     - typical
     - fast
   * - ``clk``
     - ``u_canceller.g_lane[5].u_lane.g_tap[7].value[11]$_DFF_PP0_/CLK``
     - 1.855 ns
     - 1.180 ns
     - 0.797 ns
   * - ``apb_clk``
     - ``u_apb_bridge.write_data[22]$_DFFE_PP_/CLK``
     - 0.453 ns
     - 0.286 ns
     - 0.193 ns

The clocks are propagated, so the reference pin takes its arrival from the
block's own tree and the SPEF. A timer that keeps the block's clocks ideal
must add these latencies to the port delays by hand. Each file's header lists
the pins and latencies of the layout that it was written from.

A fresh OpenSTA session that reads only the netlist, one SPEF, one SDC and the
kit's Liberty gives the sign-off run's worst setup and hold slack within 1.5 ps
in both modes at every corner (``runs/handoff-sta.rst``). The kit's Liberty
here is the platform's standard-cell library and the SRAM libraries of the
kit's ``sg13g2_sram/lib`` folder. The platform folder's copy of the 512x64
SRAM library gives one ``max_capacitance`` as a quoted string and should not
be used.

Parasitics
==========

The SPEF files are extracted from the final DEF with the kit's nominal rules
and the technology LEF's via resistances, exactly as sign-off extracts them.
Sign-off times the slow corner at 1.12 and the fast one at 0.88 times the
nominal capacitance, and each SPEF carries its factor in the capacitance unit
(for example ``*C_UNIT 1.12 PF``). The typical SPEF carries the nominal
extraction (``*C_UNIT 1 PF``), and every typical figure below was timed on it
with the kit's typical Liberty of the cells and SRAMs.

The timing views are written one corner per session from that corner's SPEF,
with constraints without the driving-cell lines, so that the fast view carries
the fast clock-to-output. The views are for the functional mode, with
``test_mode`` and ``scan_en`` held at 0. The model leaves out the 8 ns bounds
that the constraints put on the resets, so ``rst_n`` and ``apb_rst_n`` appear
with plain setup and hold checks against ``clk`` and ``apb_clk``.

Antenna figures
===============

The abstract gives every signal pin the antenna figures of the net behind it,
computed by ``scripts/lef_antenna.py`` from the routed DEF and the cells' LEF.

.. list-table::
   :header-rows: 1

   * - statement
     - content
   * - ``ANTENNAGATEAREA``
     - gate area of the cell inputs on the net inside the block
   * - ``ANTENNADIFFAREA``
     - diffusion area of the driver, and of a diode if there is one
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``
     - the block's wires, vias and pin shape on the net, on each layer

The metal area counts each wire with its end extensions and each via with its
enclosures, so overlaps are counted twice and the figure errs high.

On route-04 the chip's router may assume the following. Every connected input
pin reaches exactly one gate inside, a buffer or a hold delay cell of 0.109 to
1.451 um2, and no input has a diode inside. Every output pin is driven by an
``sg13g2_buf_1`` with 0.7086 um2 of diffusion, which is above the 0.16 um2
step of the kit's rule, so an output protects the chip net that it drives. The
metal inside is 2.7 to 31.6 um2 a pin (the most on ``rst_n``), on Metal1 to
Metal3 for all but ``apb_clk`` and ``rst_n``. The ten inputs that the block does
not read (``apb_paddr[1:0]``, ``apb_pwdata[31:24]``) connect to nothing inside
and carry only their pin shape.

The kit allows 200 times the gate area in metal on a net without diffusion.
An input with the smallest gate, such as ``scan_in[0]`` (0.109 um2 of gate and
4.2 um2 of metal inside), therefore takes only about 17 um2 of chip metal
below the layer that first joins a driver, about 85 um of Metal2. The chip's
router must place a diode (``sg13g2_antennanp``, 2.0 um2) beside such inputs or
jump to an upper layer close to the pin.

Clock and port figures
======================

The figures below come from ``make handoff-check`` on layout route-04 (run
handoff-01), whose sessions read the hand-off views alone. Insertion delay is the arrival of the
rising edge at the clock pins of every flop and SRAM, from the clock port,
without derates. Skew is the spread of those arrivals over the whole block.
Shift mode gives the same figures, since its clocks run through the same tree.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow min
     - slow max
     - slow skew
     - typical min
     - typical max
     - typical skew
     - fast min
     - fast max
     - fast skew
   * - ``clk``
     - 12,291
     - 1.759
     - 2.062
     - 0.304
     - 1.119
     - 1.320
     - 0.202
     - 0.754
     - 0.895
     - 0.141
   * - ``apb_clk``
     - 76
     - 0.450
     - 0.454
     - 0.005
     - 0.284
     - 0.289
     - 0.004
     - 0.191
     - 0.196
     - 0.005

Worst slack of each interface, in ns, with the derates. Inputs are timed from
the port to the register and outputs from the register to the port.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - ``rx``
     - setup
     - 0.980
     - 2.407
     - 3.190
     - 19.220
     - 20.647
     - 21.430
   * - ``rx``
     - hold
     - 0.570
     - 0.320
     - 0.179
     - 0.570
     - 0.320
     - 0.179
   * - ``tx``
     - setup
     - 1.303
     - 2.664
     - 3.419
     - 19.543
     - 20.904
     - 21.659
   * - ``tx``
     - hold
     - 0.793
     - 0.439
     - 0.260
     - 0.793
     - 0.439
     - 0.260
   * - ``fw_in``
     - setup
     - 1.216
     - 2.235
     - 2.797
     - 20.256
     - 21.275
     - 21.837
   * - ``fw_in``
     - hold
     - 0.223
     - 0.099
     - 0.041
     - 0.223
     - 0.099
     - 0.041
   * - ``fw_out``
     - setup
     - 2.544
     - 3.008
     - 3.271
     - 21.584
     - 22.048
     - 22.311
   * - ``fw_out``
     - hold
     - 0.594
     - 0.366
     - 0.238
     - 0.594
     - 0.366
     - 0.238
   * - APB inputs
     - setup
     - 8.796
     - 9.407
     - 9.764
     - 21.196
     - 21.807
     - 22.164
   * - APB inputs
     - hold
     - 0.372
     - 0.207
     - 0.124
     - 0.372
     - 0.207
     - 0.124
   * - APB outputs
     - setup
     - 9.110
     - 9.603
     - 9.878
     - 21.694
     - 22.126
     - 22.369
   * - APB outputs
     - hold
     - 0.419
     - 0.241
     - 0.142
     - 0.419
     - 0.241
     - 0.142

Frequency word between the instances
====================================

The two instances exchange the frequency word across the die. Each side's
constraints give the chip 4.0 ns, counted from the block's reference arrival
(the mean insertion delay). The insertion delay up to the reference therefore
lies outside both budgets, and it cancels between two instances whose ``clk``
pins are clocked together. Any skew between the two ``clk`` pins comes out of
the budget.

What the insertion delay does take is the offset of the frequency word's own
registers from the reference. The driving instance loses the time by which its
``fw_out`` registers are clocked after the reference, and the receiving
instance gains the time by which its ``fw_in`` registers are.

.. list-table::
   :header-rows: 1

   * - corner
     - reference
     - ``fw_out`` registers
     - ``fw_in`` registers
     - driving side loses
     - receiving side gains
     - setup window for the wire
   * - slow
     - 1.855
     - 1.960 to 1.976
     - 1.958 to 1.976
     - 0.121
     - 0.103
     - 4.00
   * - typical
     - 1.180
     - 1.267 to 1.276
     - 1.250 to 1.277
     - 0.096
     - 0.070
     - 5.48
   * - fast
     - 0.797
     - 0.870 to 0.877
     - 0.847 to 0.877
     - 0.080
     - 0.050
     - 6.31

All times are in ns. Both offsets are already inside the slacks above. The
setup window is the time that the word may take from the ``fw_out`` pin of one
instance to the ``fw_in`` pin of the other, with both ``clk`` pins clocked at
once. It is the ``fw_out`` setup slack plus the ``fw_in`` setup slack plus the
0.24 ns setup uncertainty, which each block counts once and the chip once. At
the slow corner that is 4.00 ns. For hold, the receiving ``clk`` pin may be
clocked up to 0.33 ns after the driving one at the fast corner (the two hold
slacks plus the 0.05 ns hold uncertainty) with no delay on the wire.

Placement in the chip
=====================

The sample streams leave the south edge in the converter block's pin order,
so the converter block abuts the south edge. The frequency word and APB pins
are on the north edge. Connect ``fw_out`` of each instance to ``fw_in`` of the
other within the window above.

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
