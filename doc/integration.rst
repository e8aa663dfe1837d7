=================
Integration notes
=================

tarawera-ecr is delivered as one hard block, ``tarawera_ecr``, for the
baseband chip, which carries two instances, one for each link direction. This
note is for the chip integrator. The ports and registers are specified in
the interface specification (tarawera-ecr interface).

Release 3.1
===========

Release 3.1 is release 3.0 with the APB bridge mended for resets released
APB first. With both resets asserted and ``apb_rst_n`` released first, every
access now ends at once with ``apb_pslverr`` until the core's release has
crossed, and an access that ends with the error has no effect (interface
specification, "APB bridge"). Software that retried such an access needs no
change. Function, registers (``ID`` 0x45435202), ports, pins, pin order,
outline, clocks, constraints, multicycle paths and every latency in cycles
are release 3.0's, and so is everything in the Release 3.0 section below but
the layout and the figures.

- The layout is new, built at 7.0 ns and signed off at both clocks (sign-off
  runs signoff-143-02 and signoff-14, release runs release-09 and
  release-10). Take every hand-off file, the spare list among them, from
  release 3.1. Its 96 spare groups hold the same cells at new places, and
  none is used.
- The hand-off's six timing sessions are within 5 ps of signoff-143-02, and
  the generated figures in the sections below come from that run.
- The views check (views-31) found 15 of 6,600 port arcs optimistic by more
  than 2 ps. Time with the views and add this margin, or time the block flat
  with its SPEF:

  .. list-table::
     :header-rows: 1

     * - mode
       - arcs
       - margin
     * - ``func``
       - ``tx_data[18]`` and ``tx_data[22]`` minimum clock to output at slow
       - 2.2 ps
     * - ``shift``
       - ``apb_psel`` and ``apb_penable`` setup (fall), at slow, typical and
         fast
       - 11.2 ps at slow, 5.2 ps at typical, 4.9 ps at fast
     * - ``shift``
       - ``apb_pready`` and ``apb_pslverr`` minimum clock to output (rise)
       - 8.0 ps at slow, 3.9 ps at typical
     * - ``shift``
       - ``apb_pwdata[1]`` setup (fall), ``tx_data[18]`` and ``tx_data[22]``
         minimum clock to output, at slow
       - 2.3 ps

- The workload draws 109.0 mW at 142.9 MHz (goal 120 mW) and 95.6 mW at
  125 MHz (goal 105 mW).

Release 3.0
===========

Release 3.0 is a speed grade of release 2.2. The chip may clock the block at
125 MHz or at 142.9 MHz (``clk`` at 8.0 or 7.0 ns), and nothing else changes
at the ports. Function and registers are release 2.2's, ``ID`` 0x45435202 and
``HOLD_SEEN`` included, and so are the ports, pins, pin order, outline,
``apb_clk`` (50 MHz), the shift clocks (25 MHz) and every latency in cycles.
One layout, built at 7.0 ns, is signed off at both clocks (specification,
"Speed grades"): release runs release-07 (142.9 MHz) and release-08
(125 MHz) each ended in SIGNOFF PASS, so release 3.0 replaces release 2.2 as
the signed-off release, and the README's Status section lists what is
still open. What changes for the chip:

- The layout is new, built from RTL that contains ``HOLD_SEEN`` and the
  two-cycle memory reads. Pins, pin order, outline, macro places, supply pins
  and grid are release 2.2's, and TopMetal2 is still left to the chip. The
  abstract keeps its size, its obstructions and every pin's shape and place.
  Only the antenna figures of the signal pins change, since every port net is
  routed again. Every other view is written again from the new layout.
- Latencies in cycles do not change, so they are shorter in time at
  142.9 MHz. At that clock the converter's 15.36 MSps beats come 9 or 10
  cycles apart, and the figure from reference to cancellation is 23 cycles,
  against the limit of 24. It stays within the limit for any stream whose
  three consecutive gaps add up to 29 cycles or less (specification,
  "Latency").
- ``make handoff`` writes the SDC files and the timing views from the flow's
  constraints, which are those of the 7.0 ns grade. In
  ``tarawera_ecr.func.sdc`` ``clk`` therefore runs at 7.0 ns with 0.21 ns of
  setup uncertainty. The crossings between the clocks are bounded by 7.0 ns
  in both SDC files, and so is the reset release in ``func``. At 142.9 MHz,
  use the files as they are. The views carry only port arcs, which do not
  depend on the period, so the same views serve both clocks. At 125 MHz the
  7.0 ns files can also be used as they are, because none of their checks
  is looser than at 8.0 ns. To time
  the block at 8.0 ns instead, put the three values of the repository's
  8.0 ns grade file (``constraints/grade_125.sdc``) into a copy of the SDC
  files: a ``clk`` period of 8.0 ns, 0.24 ns of setup uncertainty and 8.0 ns
  in the ``set_max_delay`` bounds (three commands in ``func``, two in
  ``shift``). Sign-off times the same layout at 125 MHz with these values.
- The reads of the four 512-word memories are two-cycle paths, because the
  macros give their read data 6.4 to 6.7 ns after the clock at slow. The
  exceptions are given through the macros' ``A_DOUT`` pins, since every bit
  of ``A_DOUT`` ends at its unit's read data registers and nowhere else. Both
  grades use them.

  .. list-table::
     :header-rows: 1

     * - memories
       - pins
       - setup
       - hold
       - reason
     * - correlator delay memories
       - ``u_freq_loop.u_cor_sram0.u_macro/A_DOUT*``,
         ``u_freq_loop.u_cor_sram1.u_macro/A_DOUT*``
       - 2
       - 1
       - Read at the end of slot 1 and taken into ``delayed0`` and
         ``delayed1`` at the end of slot 3, with the write. Slot 2 makes no
         access.
     * - capture memories
       - ``u_capture.u_cap_sram0.u_macro/A_DOUT*``,
         ``u_capture.u_cap_sram1.u_macro/A_DOUT*``
       - 2
       - 1
       - A host read is taken into ``captured0`` or ``captured1`` at the
         second edge after its access. While capture is armed or running,
         host reads keep out of slots 0 and 1, so no capture write falls
         between the two edges.

  Setup is checked at the second edge after the read (``set_multicycle_path
  2 -setup``). Hold stays at the read edge itself, as for a one-cycle path
  (``set_multicycle_path 1 -hold``), because the read data registers must
  not take data that the read launches at that edge. The hand-off ``func``
  SDC carries these exceptions with their reasons, and the views need
  none, since these paths lie inside the block. The chip's flat timing of the
  netlist and SPEF must carry the same exceptions through the same pins below
  the block's instance, for example ``set_multicycle_path 2 -setup -through
  [get_pins INSTANCE/u_freq_loop.u_cor_sram0.u_macro/A_DOUT*]`` with its
  ``-hold 1`` partner. Without them it reports the memory reads as failing
  by about 0.6 ns at 7.0 ns, and without the hold partner it moves the hold
  check to the edge after the read and fails every bit. Do not widen them.
  An exception given to the read data registers, or from the whole unit,
  would also cover paths that must close in one cycle. The two cycles are
  sound only while the schedule keeps the edge between a read and its
  capture free of any access to that macro, and the checks inside the design
  hold it to that (verification document, "Two-cycle reads").
- The scan chains are new. All 12,398 flops of the block are on the 16
  chains, ``HOLD_SEEN`` among them, and only the unused spare flops are off
  them (see Test). Release 2.2's test patterns do not apply, because the
  cells, their places and the chains are new, ``HOLD_SEEN`` now shifts, and
  the capture unit has two more registers for its read timing. Generate the
  patterns again from release 3.0's netlist. A capture at the functional
  clock rate must also give the four memory reads their two cycles.
- The spare list is new. The layout carries release 2.1's 96 groups of
  spare cells (1,392 spare cells, 168 of them scan flops, and 528 tie cells)
  at new places, and none is used, since ``HOLD_SEEN`` now comes from the
  RTL. Take the new ``tarawera_ecr_spares.csv`` for later ECOs. Release
  2.2's list, with its ``used`` column, does not apply. Exclude ``spare_*``
  from any frozen-cell comparison.
- The fill follows release 2.1's rules and keeps ECO 2's timed keep-out,
  with its guard derived again at 7.0 ns. The nets of every setup path with
  less than 0.35 ns of slack at slow, in either mode, keep the clock nets'
  spacing from the fill on their own routing layer and on the layers next to
  it. Neither the extraction nor sign-off reads fill, so the SPEF files leave
  it out. The README gives the setup slack at 7.0 ns with the fill drawn as
  grounded metal. Extract the block with its fill if the chip's timing reads
  fill.
- As in release 2.2, the hand-off SDC files drive ``clk`` and ``apb_clk``
  by a 0.15 ns transition, the kit's clock slew bar at typical, which the
  chip's tree must meet at every clock pin it reaches, and every other input
  by ``sg13g2_buf_2``. The timing views are written without a driving cell.
  Sign-off times the clock ports behind ``sg13g2_buf_2``, because its
  constraint check takes a driving cell on every switching input.
- Release 3.0's views and figures were written from its layout with
  ``clk`` at 7.0 ns, against sign-off run signoff-143-01. Its hand-off's six
  timing sessions were within 5 ps of sign-off, and the views check found
  every port arc of both modes within 2 ps of flat timing at every corner
  (views-30). The workload draws
  110.8 mW at 142.9 MHz (goal 120 mW) and 97.1 mW at 125 MHz (goal 105 mW).

Release 2.2
===========

Release 2.2 is release 2.1 with ECO 2, made in metal only on release 2.1's
layout with its own spare cells. This section describes release 2.2 as it is
built at release 2.2's commit ``ebeba87`` (see Views), and the make targets
that it names are there, not on main. What changes for the chip:

- Two register changes. ``ID`` reads 0x45435202, and bit 6 of ``STATUS`` is
  the new flag ``HOLD_SEEN`` (W1C), set at every update point whose symbol is
  held (interface specification, "Held-symbol flag"). Software tells release
  2.2 from 2.1 by the low byte of ``ID``.
- Only metal and via masks change: Metal1 to Metal5 and Via1 to Via4, with
  their fill. No layer below Metal1 changes, Activ fill and ``Cont``
  included, and TopVia1, TopMetal1 and their fill are unchanged
  (``make mask-check``). Every cell stays in its place at its size, and no
  cell is added or removed. Ports, pins, outline, supply pins and clocks are
  release 2.1's, and the abstract keeps its size, obstructions and pin
  shapes.
- Eleven spare cells are used (2 NAND2, 1 NOR2, 1 AND-OR, 1 AND-OR-invert, 1
  inverter, 2 multiplexers, 2 XOR and 1 scan flop). The hand-off spare list
  marks them in its ``used`` column, and 1,381 spares are left for later
  ECOs. Exclude ``spare_*`` from any frozen-cell comparison.
- The scan chains are release 2.1's, flop for flop. The ``HOLD_SEEN``
  register (``spare_r6_c06_sdfrbpq_1``) is on no chain, and the capture logic
  of ``read_data`` bits 0, 1 and 6 changed, so the test patterns must be
  simulated again on release 2.2's netlist and generated again where their
  expected values change.
- To take the change, the chip's flow replaces the block's GDS, netlist,
  SPEF and timing views with release 2.2's, runs its LVS and DRC on the new
  GDS, and times the top with the new views. None of the 30 nets that the
  patch routes again is a port net, so the abstract's pins and their antenna
  figures stay as release 2.1's. Nothing in the chip's floorplan, grid or
  pins changes.
- The fill now keeps the clock nets' spacing around the nets of the setup
  paths with less than 0.66 ns of slack, in both modes, so with the fill drawn
  as grounded metal the worst setup path at slow keeps +0.185 ns (release
  2.1: +0.056 ns) (run record "ECO 2").
- The hand-off sessions drive ``clk`` and ``apb_clk`` by a 0.15 ns input
  transition, which stands for the chip's clock tree: it is the kit's clock
  slew bar at typical, which the chip's tree must meet at every clock pin
  that it drives. Every other input keeps the ``sg13g2_buf_2`` driver.
  Sign-off's constraint check takes a driving cell on every switching input,
  so sign-off times the block with ``sg13g2_buf_2`` on the clock ports as in
  release 2.1. Against flat timing of the routed netlist
  (``make eco2-handoff-views-check``), all 6,600 arcs of both modes but three
  are within 2 ps. The three are the maximum clock to output of
  ``apb_pready`` and ``apb_pslverr`` (2.7 ps at typical in ``func``, 2.4 ps
  at slow in ``shift``), where flat timing takes the slower slew of the reset
  side input of a reset bypass gate and the views the path's own. The 3 ps of
  extra margin of release 2.1 is dropped, except on the maximum clock to
  output of these two ports.
- ECO 2's hand-off figures (reference pins, sign-off against the
  hand-off sessions, word window) were written by ``make eco2-handoff-doc``
  from sign-off run signoff-eco2-01 and belong to release 2.2's commit. The
  ``clk`` tree reaches its reference pin at 1.938 ns at slow with the
  0.15 ns transition (1.91 ns with the driving cell), and the word setup
  window at slow stays 4.13 ns.

Release 2.1
===========

Release 2.1 has release 2.0's RTL, function and register map, with spare
cells, fill that meets the kit's density rules, and timing views of both
modes. What changes for the chip:

- No port, pin, outline, supply pin or clock changes. The abstract keeps its
  size, its obstructions and every pin's shape and place. Only the antenna
  figures of the signal pins change, since every port net is routed again.
- The layout is new. It carries 96 groups of spare cells for metal-only ECOs
  (1,392 spare cells, 168 of them scan flops, and 528 tie cells), named
  ``spare_*`` (specification, "Spare cells"). Every spare input is tied low,
  every output is open, and the spare flops take no clock and are held in
  reset. The new hand-off file ``tarawera_ecr_spares.csv`` gives each spare
  cell's group, kind, name, cell, place and orientation. Exclude ``spare_*``
  from any frozen-cell comparison of a later metal-only ECO.
- The fill is new: metal fill of several sizes down to 1 um, 0.42 um from
  signal wires on Metal2 and Metal3 and 0.5 um further from clock wires, and
  Activ fill between the core and the die edge and in the macro halos. Every
  density rule of the kit's deck is met on the block's GDS except TopMetal2's,
  which is left to the chip's grid and fill. Neither the block's extraction
  nor sign-off reads fill, so the SPEF files and the views leave it out. With
  the fill drawn as grounded metal, an upper bound, release 2.0's setup slack
  at slow fell by 83 ps and no hold slack fell below 0.05 ns (run record
  "Metal and front-end fill"). Extract the block with its fill if the chip's
  timing reads fill.
- Timing views of ``shift`` are new hand-off files beside those of ``func``
  (``tarawera_ecr_shift_slow.lib``, ``_typ``, ``_fast``). Time each mode with
  its own views. The hold arcs of ``rx_valid``, ``fw_in_valid``, ``apb_psel``
  and ``apb_penable`` no longer carry up to 41 ps of pessimism. Against flat
  timing of the routed netlist (``make handoff-views-check``), 43 of the
  3,300 arcs of ``func`` and 46 of ``shift`` are optimistic by 2.1 to 2.8 ps
  at slow and typical, past the check's 2 ps tolerance, and none at fast.
  All are clock-to-output arcs but the setup of ``apb_psel`` and
  ``apb_penable`` in ``shift``. The cause is the clock port's drive into the
  view's lumped clock load (record "Hand-off timing views against flat
  timing"). Keep 3 ps of extra
  margin at slow and typical on input setup and on the minimum clock to
  output when timing the top with the views.
- The scan chains hold the same 12,395 flops in chains of the same lengths
  as in release 2.0, with the same first and last flop on every chain. The
  spare flops are on no chain. Test patterns must be generated again for the
  new netlist.
- Workload power is 93.5 mW at the typical corner (release 2.0: 93.0 mW),
  with 0.12% of static IR drop.
- The ``clk`` tree is 0.12 ns deeper at slow (1.91 ns), and the word setup
  window at slow is 4.13 ns (release 2.0: 4.18 ns), see "Frequency word
  between the instances".

Release 2.0
===========

Release 2.0 has release 1.1's function and register map, with a new layout
of lower workload power. What changes for the chip:

- No port, pin, outline, supply pin or clock changes. The abstract keeps its
  size, its obstructions and every pin's shape and place. Only the antenna
  figures of the signal pins change, since every port net is routed again.
- The layout is new. Registers that load once a sample are clocked only when
  they load, through 69 new clock gates (specification, "Clock gating"), the
  hold multiplexers are gone, and the root buffer of each clock tree sits at
  its pin. Every view is written again from this layout, and the figures in
  this note come from it.
- Workload power is 93.0 mW at the typical corner (release 1.1: 123.2 mW),
  with 0.11% of static IR drop.
- The word setup window at slow is 4.18 ns (release 1.1: 3.89 ns), see
  "Frequency word between the instances".
- The scan chains hold the same 12,395 flops in a new order: chains 3, 7, 11
  and 14 hold 822 flops, the other chains on ``clk`` 821, and chain 15 holds
  76. Test patterns must be generated again.
- The timing views change. Each port arc of the views was compared with flat
  timing of the routed netlist under the hand-off SDC (``make
  handoff-views-check``, record "Hand-off timing views against flat timing").
  In ``func``, 15 of the 3,300 arcs at the three corners are optimistic by
  more than the check's 2 ps tolerance, by 2.1 to 2.4 ps at slow and typical,
  against 952 arcs by up to 4.9 ps in release 1.1's views. Keep 2.5 ps of
  extra margin at slow on input setup and on the minimum clock to output when
  timing the top with the views. The views no longer carry recovery arcs on
  ``rst_n`` and ``apb_rst_n``. Both resets are asynchronous and pass reset
  synchronisers inside the block, so the chip need not time them.
- The views describe ``func`` only, as before. Time ``shift`` with the
  netlist, SPEF and ``tarawera_ecr.shift.sdc``.

Release 1.1
===========

Release 1.1 is release 1.0.1 with ECO 1, made on release 1.0.1's routed
layout. What changes for the chip:

- A new read-only register, ``TX_CLIP`` at 0x058: two 16-bit counters of
  transmit samples whose narrowing to 14 bits clipped, cleared by any write
  (interface specification, section "Transmit clip counters"). In release
  1.0.1 the address read zero, as every unused address does.
- No port, pin, outline, supply pin or clock changes. Every cell of release
  1.0.1 stays where it was; the ECO adds cells in free rows and removes the
  old read multiplexer of the register bank.
- The scan chains on ``clk`` grow by the 34 new flops, from 819 flops each to
  821 or 822 (see Test). Test patterns must be generated again.
- Every view is written again from the ECO layout, and the figures in this
  note come from it: the timing, parasitics and netlist change with the
  added and removed cells. The abstract keeps its size, its obstructions and
  every pin's shape and place. One pin's antenna figures change: the ECO's
  hold repair put a buffer on the ``fw_in_valid`` net, which now drives that
  buffer's gate (0.1807 um2 of gate area on Metal2, against 0.3146 in release
  1.0.1) over a longer route (Metal3 added). No other port net changed.

Views
=====

``make handoff`` builds the views from the routed layout into
``build/handoff/``, with the flow's constraints of the 7.0 ns grade.
``make handoff-check`` times the views and holds them against a sign-off run
at the same grade, and ``make handoff-doc`` writes the figure tables of
this note from those sessions once the check passes. The layout folder, the
sign-off run and the names that the tables give are make variables, so the
release takes its own::

   make handoff handoff-check handoff-doc HANDOFF_LAYOUT=LAYOUT_FOLDER \
     HANDOFF_SIGNOFF=SIGNOFF_FOLDER HANDOFF_RUN=RUN_NAME HANDOFF_COMMIT=COMMIT

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tarawera_ecr.gds``
   * - abstract, with antenna figures on every signal pin
     - ``tarawera_ecr.lef``
   * - timing of ``func``, one per corner
     - ``tarawera_ecr_slow.lib``, ``tarawera_ecr_typ.lib``, ``tarawera_ecr_fast.lib``
   * - timing of ``shift``, one per corner
     - ``tarawera_ecr_shift_slow.lib``, ``tarawera_ecr_shift_typ.lib``, ``tarawera_ecr_shift_fast.lib``
   * - netlist
     - ``tarawera_ecr.v``
   * - parasitics, one per corner
     - ``tarawera_ecr_slow.spef``, ``tarawera_ecr_typ.spef``, ``tarawera_ecr_fast.spef``
   * - constraints, one per mode
     - ``tarawera_ecr.func.sdc``, ``tarawera_ecr.shift.sdc``
   * - spare cells, for metal-only ECOs (group, kind, name, cell, place and
       orientation)
     - ``tarawera_ecr_spares.csv``

The netlist contains neither supply connections nor fill and decap cells. It
contains the spare cells and their tie cells.

The main branch builds release 3.0. Releases 2.1 and 2.2 are built from
release 2.2's commit ``ebeba87``. After ``git checkout ebeba87``, ``make
signoff`` builds and signs off release 2.1's layout, which ``make handoff
handoff-check handoff-doc`` then hands off, and ``make signoff-eco2`` builds
and signs off the ECO layout on it, whose views ``make eco2-handoff
eco2-handoff-check eco2-handoff-doc`` writes into ``build/eco2/handoff/``.
Release 1.1 is built from its commit ``ad37979`` in the same way. After
``git checkout ad37979``, ``make signoff`` builds and signs off release
1.0.1's layout and the ECO layout on it, and ``make eco1-handoff
eco1-handoff-check eco1-handoff-doc`` then writes the views of the ECO layout
into ``build/eco1/handoff/``, against the sign-off run of the ECO
configuration.

Constraints
===========

The hand-off SDC files are plain SDC, which any timer reads as they are. They
hold the clocks, the case analysis of the mode, the 5% derates with on-chip
variation analysis, the port drivers and loads, the port delays and the
exceptions, each with the reason from the project's constraints. In ``func``
the exceptions include the multicycle paths of the memory reads (see Release
3.0).

The port budgets count from the mean clock arrival at the block's registers.
The project's own constraints find that arrival with a procedure of the
sign-off installation, so the hand-off files are written by
``scripts/handoff_sdc.tcl`` with the reference resolved. Every port delay
names one register clock pin as its ``-reference_pin``, the register whose
arrival lies nearest the mean at all three corners at once. The generated
figures below give each clock's pin, the mean arrival of the clock at each
corner, and the largest distance of the pin from that mean.

.. include:: handoff_figures.rst
   :end-before: .. part: sign-off

The clocks are propagated, so the reference pin takes its arrival from the
block's own tree and the SPEF. A timer that keeps the block's clocks ideal
must add these latencies to the port delays by hand. Each file's header lists
the pins and latencies of the layout that it was written from.

A fresh OpenSTA session that reads only the netlist, one SPEF, one SDC and the
kit's Liberty must give the sign-off run's worst setup and hold slack within
5 ps in both modes at every corner, or ``make handoff-check`` fails. The
kit's Liberty here is the platform's standard-cell library and the SRAM
libraries of the kit's ``sg13g2_sram/lib`` folder. The platform folder's copy
of the 512x64 SRAM library gives one ``max_capacitance`` as a quoted string
and should not be used. The run record Hand-off constraints read by a fresh
timer explains how the sessions are set up. Worst slack in ns against
sign-off:

.. include:: handoff_figures.rst
   :start-after: .. part: sign-off
   :end-before: .. part: antenna

Parasitics
==========

The SPEF files are extracted from the final DEF with the kit's nominal rules
and the technology LEF's via resistances, exactly as sign-off extracts them.
Sign-off times the slow corner at 1.12 and the fast one at 0.88 times the
nominal capacitance, and each SPEF carries its factor in the capacitance unit
(for example ``*C_UNIT 1.12 PF``). The typical SPEF carries the nominal
extraction (``*C_UNIT 1 PF``), and every typical figure below was timed on it
with the kit's typical Liberty of the cells and SRAMs.

The timing views are written one mode and corner per session, from that
corner's SPEF and the mode's constraints without the driving-cell lines, so
that the fast view carries the fast clock-to-output. The ``func`` views hold
``test_mode`` and ``scan_en`` at 0, and the ``shift`` views hold them and both
resets at 1. A view carries no mode or condition, so a top times each mode
with that mode's views. Neither mode's views carry arcs on ``rst_n`` and
``apb_rst_n``, which are asynchronous and pass reset synchronisers inside the
block. ``make handoff-views-check`` compares every port arc of the views with
flat timing of the netlist under the hand-off SDC of the same mode (record
"Hand-off timing views against flat timing").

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

The generated table below sums up the figures by kind of pin. Cell pins are
the cell inputs or the driver that the pin reaches inside, and the metal
layer is the highest that the block's wiring of the pin uses. An input whose
diffusion area is 0 has no diode inside. An output protects the chip net that
it drives where its driver's diffusion is above the 0.16 um2 step of the
kit's rule. The inputs that the block does not read (``apb_paddr[1:0]``,
``apb_pwdata[31:24]``) connect to nothing inside and carry only their pin
shape.

.. include:: handoff_figures.rst
   :start-after: .. part: antenna
   :end-before: .. part: clocks

The kit allows 200 times the gate area in metal on a net without diffusion,
counted up to the layer that first joins a driver, and the metal inside the
block is part of it. The chip's router must place a diode
(``sg13g2_antennanp``, 2.0 um2) beside an input with little room, such as
the one named above, or jump to an upper layer close to the pin.

Clock and port figures
======================

The figures below come from the same sessions of ``make handoff-check``,
which read the hand-off views alone. Insertion delay is the arrival of the
rising edge at the clock pins of every flop and SRAM, from the clock port,
without derates. Skew is the spread of those arrivals over the whole block.
Shift mode gives the same figures, since its clocks run through the same tree.
All times are in ns.

.. include:: handoff_figures.rst
   :start-after: .. part: clocks
   :end-before: .. part: interfaces

Worst slack of each interface, in ns, with the derates. Inputs are timed from
the port to the register and outputs from the register to the port.

.. include:: handoff_figures.rst
   :start-after: .. part: interfaces
   :end-before: .. part: frequency word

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
instance gains the time by which its ``fw_in`` registers are. The table
takes the latest ``fw_out`` and the earliest ``fw_in`` register, each against
the reference of the same corner. A negative figure means that the registers
are clocked before the reference, so the sign of the gain or loss turns.

The setup window is the time that the word may take from the ``fw_out`` pin of
one instance to the ``fw_in`` pin of the other, with both ``clk`` pins clocked
at once. It is the ``fw_out`` setup slack plus the ``fw_in`` setup slack plus
the setup uncertainty of ``clk``, which each block counts once and the chip
once, plus the time by which the two 4.0 ns budgets together exceed the
``clk`` period (1.0 ns at 7.0 ns, none at 8.0 ns). At 125 MHz the window is
0.97 ns wider than at 142.9 MHz, the extra 1.0 ns of period less 0.03 ns of
larger uncertainty. The hold skew allowance is how much later the receiving
``clk`` pin may be clocked than the driving one with no delay on the wire. It
is the two hold slacks plus the hold uncertainty, at either clock. All times
are in ns, and both offsets are already inside the slacks above.

.. include:: handoff_figures.rst
   :start-after: .. part: frequency word

Placement in the chip
=====================

The sample streams leave the south edge in the converter block's pin order,
so the converter block abuts the south edge. The frequency word and APB pins
are on the north edge. Connect ``fw_out`` of each instance to ``fw_in`` of the
other within the window above.

Clocks and resets
=================

``clk`` (125 MHz or 142.9 MHz) and ``apb_clk`` (50 MHz) are asynchronous.
Both resets are active low, asynchronous to assert, and are synchronised
inside the block. Each must be held low for at least 200 ns. ``test_mode``
and ``scan_en`` must be tied low in functional use.

Power
=====

The block's supply pins are the vertical TopMetal1 straps of ``VDD`` and
``VSS``. Connect them from TopMetal2, which the block leaves free. The static
IR-drop limit of 3% per rail covers the chip grid and the block together,
and the block's own drop is reported in the sign-off results.

Test
====

Sixteen scan chains run from ``scan_in[c]`` on the west edge to
``scan_out[c]`` on the east edge, chains 0 to 14 on ``clk`` and chain 15 on
``apb_clk``. In release 3.0 they hold 12,398 flops. Chains 2, 4, 6, 8, 10, 12
and 14 hold 822 flops, the other chains on ``clk`` 821, and chain 15 holds 76.
Every register is on a chain, ``HOLD_SEEN`` included, and only the spare
flops are on none. Releases 2.0 to 2.2 had 12,395 flops on the chains, with
822 on chains 3, 7, 11 and 14, 821 on the other ``clk`` chains and 76 on
chain 15 (release 1.1: 822 on chains 10 to 13; release 1.0.1: 819 on each
``clk`` chain). In shift mode, ``test_mode`` and ``scan_en`` are 1 and both
clocks run at up to 25 MHz.
