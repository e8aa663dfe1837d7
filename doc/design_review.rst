=============
Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each fault found is listed with its failing
case, the fix now in the specification, and the test or run that covers it.
Rows R1 to R11 come from the first review of the plan, S1 to S3 from a second
reading of the plan. Rows P1 to P3 come from the project's own work. Rows G1
to G20 come from a review of the release 2.0 plan for clock gating, made
against the specification and that plan alone. Rows E1 to E5 come from a
review of the plan of ECO 2, the metal-only change of release 2.2. The review
of the 7.0 ns speed grade of release 3.0 has a table of its own at the end,
whose rows S1 to S5 are not those of the second reading above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One partial sum per lane per period merges lags ``2l`` and ``2l+1``:
       with one lane ``y(n) = (h0 + h1) x(n)``, so 10 lanes give 10 lags, not
       20.
     - high
     - Every lag has its own partial-sum register per receive branch,
       ``s[d](q) = w[d] b(q) + s[d+1](q-1)``.
     - Bench run ``impulse_lags``: one tap at each lag in turn, frozen taps,
       every lag distinct and bit-exact against the model.
   * - R2
     - The echo chain was timed in cycles from the transmit port; at 17 of 27
       phases lag 0 is three samples back, and it moves with the 8/9 cadence.
     - high
     - The canceller is scheduled by accepted-sample count (specification,
       "Samples and periods" and "Memories and schedule").
     - Bench runs ``impulse_lags`` (8-cycle, 8/9 and gapped spacing) and
       ``workload`` (``ref_to_cancel_cycles`` from impulse timing).
   * - R3
     - The tap update paired the error of sample ``m`` with the broadcast of
       the moment, three samples off, so sign-error LMS did not converge.
     - high
     - The regressor is the broadcast history; the error of sample ``p`` meets
       ``x(p-4-D-d)`` for lag ``d`` in period ``p+1``. The model holds the same
       offsets.
     - Bench run ``converge``: residual power falls by at least 20 dB,
       bit-exact at mixed 8/9 spacing.
   * - R4
     - A reset of one domain tears an APB transfer; the first access after the
       APB reset release meets an undefined slave.
     - high
     - Held address, data, direction and read data have no reset; each side
       sees the other's reset; during either reset every access ends at once
       with an error; OKAY only when the acknowledge rises with the core out of
       reset.
     - Bench run ``resets``: each reset alone and both, 200 ns, in every cycle
       of a transfer, and an access in the first cycle after each reset.
   * - R5
     - Delay lines are read before they are written after reset and return X
       into the integrator and every tap.
     - high
     - Written-word counters; unwritten words read zero in RTL and model; tap
       update and discriminator idle until their windows are full.
     - Bench run ``delay255`` from reset; four-state run ``xcheck``.
   * - R6
     - ``fw_in`` had no function, and the integrator wound up while another
       word steered the NCO.
     - high
     - Source register switched at the symbol update point; integrator loaded
       with the applied word on each ``fw_in_valid``; ``fw_out`` carries the
       applied word.
     - Bench run ``loop``: own, external, own under an offset; pull-in at plus
       and minus 14 kHz.
   * - R7
     - The 24-bit tap accumulate wraps at full scale; host tap writes in gated
       cycles are lost.
     - medium
     - Saturating taps with a sticky flag; a host write opens the tap's clock
       gate and wins; freeze bit; I and Q read as one snapshot.
     - Bench runs ``taps`` (clipped bursts, saturation, host access) and
       ``host_slots`` (write in each slot, snapshot during adaptation).
   * - R8
     - The north row of four SRAMs (2,562 um with halos) does not fit the
       outline the cell count gives.
     - high
     - Capture macros in the north corners, correlator macros under them on
       the west and east edges, the north pins between.
     - Floorplan check script (``make layout-check``) in CI on the placed
       design and after routing: macro corners, edges, orientation, halos,
       pin sides and order; layout pictures of the placed and routed design.
   * - R9
     - The lanes and spine are about 70% of the cell area, so a 50/50 band split
       runs the south band at 76% local utilisation.
     - high
     - Band heights from the trial synthesis area split.
     - Trial placement density map and global-route overflow in the run
       records ("Layout of the trial outline"): the south band at its 70%
       limit, the densest 50 um bin at 86%, and detailed routing with no
       violations at every layout since.
   * - R10
     - The kit's Liberty fanout limit is 8, so one broadcast register cannot
       drive 10 to 12 lanes, and the operand buffering was not in the estimate.
     - medium
     - One central broadcast register, a clone per pair of lanes, an operand
       register per lane, buffering below the clones.
     - Sign-off electrical check (fanout, slew and capacitance at every pin,
       19 items passing on the routed layout); placed timing of the lane
       operands and products in the run records.
   * - R11
     - One enable for all 384 tap flops needs 16 three-operand adders a lane.
     - medium
     - One shared updater per lane, one tap a slot, each tap behind its own
       clock gate.
     - Trial synthesis cell count per unit in the run records; bench update
       timing bit-exact against the model.
   * - S1
     - The clamped integrator can lock at the wrong end of its range: after a
       carrier loss it sits at -14.5 kHz, the carrier returns at +1 kHz, the
       15.5 kHz residual reads as -14.5 kHz and holds the loop at the -15 kHz
       clamp, 16 kHz off, until a reset.
     - high
     - The integrator and the word wrap by 30 kHz at plus and minus 15 kHz
       instead of clamping.
     - Bench run ``loop``: start words across the range, offsets of both signs,
       including -14.5 kHz against +1 kHz.
   * - S2
     - Symbols without signal steer the loop as strongly as full ones: on an
       idle cell 556 noise symbols in 20 ms move the word by about 800 Hz rms.
       An uplink instance that was reset waits for the next change of word.
     - high
     - A symbol whose correlation magnitude is below ``THRESH`` is held;
       ``fw_out`` is sent once per symbol, changed or not.
     - Bench run ``loop``: sparse traffic keeps the word near the offset.
   * - S3
     - The lane schedule does not fit between the reference broadcast and the
       echo register: the broadcast in period ``p`` needs 12 cycles and the echo
       register loads 8 cycles after ``T(p)``, so lag 0 slips to five samples
       and ``ref_to_cancel_cycles`` becomes 27.
     - high
     - The reference word is read at slot 0 of period ``q-1`` and broadcast in
       the same period, and job ``q`` forms the echo of sample ``q+2``, so the
       lanes have a full period plus two cycles of slack and lag 0 stays four
       samples back. The slot table is in the specification.
     - Bench run ``workload``: ``ref_to_cancel_cycles`` measured by impulse
       timing at 8 and 9-cycle spacing; ``impulse_lags`` bit-exact.
   * - P1
     - The tap read path runs from the register bank at the north centre to
       the farthest lane and back in one cycle: -0.94 ns at placement at 8
       lanes. ``GAIN`` and ``STEP`` reach across the die the same way.
     - medium
     - The selected tap of each lane is registered beside it; ``GAIN`` has a
       copy in the receive path and ``STEP`` a clone per lane pair.
     - Run records, "Placed timing at 8 lanes": -0.094 ns after the change.
   * - P2
     - A zero symbol sum gives a CORDIC angle of 18182, so with ``THRESH`` at 0
       a silent input moved the frequency word by kilohertz.
     - medium
     - ``THRESH`` resets to 1, which holds a zero sum.
     - Bench runs ``impulse_lags`` and ``taps``, whose input is silent
       between impulses, with ``fw_out`` compared against the model, which
       holds a zero sum.
   * - P3
     - The lane and tap clock gates were closed during reset, so a simulation
       that began with the reset already low never reset the taps.
     - low
     - The gates are open while the reset is asserted.
     - Four-state random-start reset runs of the bench; sign-off gate-level
       runs from random starts.
   * - G1
     - ``TAP_CMD`` is performed while the stream is stopped (central ``slot``
       8). The lane gate opens for the write, and every new gate in the lane
       stays closed. The host writes none of the new groups, and the pipeline
       on the lane clock only moves idle tags, so the plan holds.
     - none
     - None.
     - taps and host_slots runs, with a check inside the design that the
       carry, regressor, operand and sum gates stay closed outside an active
       period
   * - G2
     - A write reaches tap 3 of lane 2 in local slot 3 of an adapting period,
       which is the same cycle as that tap's update. The AND-OR passes the host
       data because the write to that tap masks the update term. The update in
       slot 3 of the next period adds to the written value. ``tap_sat`` still
       comes from the updater, which is unchanged, so ``TAP_SAT`` behaves as in
       1.1 and the plan holds.
     - none
     - None.
     - Check "tap write priority" inside the design: a second lane with
       every tap written in the slot of its update, 512 meetings (the bench
       never writes a tap in its update slot while adapting)
   * - G3
     - The AND-OR gives zero when neither select is asserted, so a tap gate
       that opens without one of them clears the tap. In core reset this is
       harmless because the taps reset to zero asynchronously. In function it
       would corrupt taps if the gate's update term were the tap's slot alone
       while the AND-OR term also needs an enabled update (``ADAPT`` clear or
       ``FREEZE`` set).
     - low
     - Derive the tap gate's enable from exactly the two AND-OR selects and
       ``!rst_n``. Assert that, with ``rst_n`` high, no tap gate opens unless
       one select is asserted.
     - Check "tap gate selects" inside the design in five runs, which the
       mutant ``gate_tap_slot_only`` fails
   * - G4
     - A ``TAP_CMD`` in core cycle ``c``, or a change of ``TAP_INDEX``, makes
       ``lane_rdata[l]`` differ from ``rdata`` in cycle ``c+1``. The gate then
       opens and ``rdata`` follows one cycle late, as the ungated register did.
       The ``TAP_RI`` read comes at least one APB transfer (about 20 core
       cycles) later. A snapshot taken while the tap updates still gets all 48
       bits from one cycle, so the plan holds.
     - none
     - None.
     - taps and host_slots runs, and the ``rdata`` assertion inside the design
   * - G5
     - The tap snapshot, the ``CAP_LO`` and ``CAP_HI`` reads, the capture
       memories and the held read data of the bridge are not behind a new gate.
       A host capture read that meets the capture write at slot 1 still waits
       for the next free cycle. Reads from the ``apb_clk`` side are therefore
       unchanged.
     - none
     - None.
     - host_slots run with capture armed, and the clock domain crossing check
       in sign-off
   * - G6
     - A core reset is asserted in central slot 3 of period ``q``. At that
       point ``bcast`` has taken ``b(q+1)`` and the clone has not yet copied
       it. Both registers clear asynchronously, the counter restarts from 8,
       and in period 0 the clone takes the unwritten word (zero) at slot 3.
       The clone therefore still equals ``bcast`` one cycle later.
     - none
     - None.
     - resets run (reset in each central slot, then a beat in the first cycle
       after release) and the clone assertion inside the design
   * - G7
     - A core reset comes at local slot 3, 6 or 7, which is when the carry,
       regressor or operand loads. It can also come at local slots 8 to 10,
       while the drain still writes ``s[2l+1]``. Every gated register and
       ``combined_tag`` clear asynchronously, so no sum gate is left open.
       Sample 0 then sees zero carry, sums, operand and regressor, as in 1.1.
     - none
     - None.
     - resets run and the four-state reset check
   * - G8
     - During core reset, ``!rst_n`` opens every new gate. The plan's checks
       allow the carry, regressor and operand gates to open only at local 3, 6
       and 7, the clone gates only at central slot 3, and the tap read gate
       only when its input differs. As written, these checks fail in the
       resets run. The stated reason for the term is also wrong, because the
       registers take their reset value without a clock edge.
     - low
     - Each enable is checked against its schedule term or ``!rst_n``. The
       specification gives the reason for the term: a simulation that starts
       in reset sees no reset edge.
     - resets run with the checks inside the design
   * - G9
     - At time zero each gate's latch is unknown, so its gated clock is
       unknown until ``clk`` first goes low. With ``rst_n`` low from the start,
       the enable is 1 through ``!rst_n``, and the asynchronous reset holds the
       flops in the meantime. The tap read compare sees two reset registers.
       No gated clock or control output is unknown after reset.
     - none
     - None.
     - Four-state reset check (``make sim-xcheck``) and sign-off's gate-level
       runs of the routed netlist
   * - G10
     - At 9-cycle spacing the idle cycle falls in local slot 8, and the pair's
       ``active`` is low there. That slot's tag reaches the combine stage at
       local 11 and makes no write. The lag ``2l+1`` writes at local 8 and 10
       (local 1 of period ``q+1``) still come before the reads at local 3 and
       5, the carry copy at local 3 and the echo load at central slot 4.
     - none
     - None.
     - workload, impulse_lags and delay255 runs at 8-cycle and 9-cycle spacing
       and with random gaps, and the latency measurements at both spacings
   * - G11
     - After the last sample before a gap, the lane gate opens for local 8 to
       10. ``combined_tag`` then holds the idle tag and the sum gates close,
       so the plan holds. These gates now sit beside the lane gate. A
       ``combined_tag`` left active with an odd phase would keep a sum gate
       open and add the frozen product on every cycle of the gap. In 1.1 the
       lane gate prevented that.
     - low
     - Assert that each new enable inside a lane implies the lane gate's
       enable. The plan relies on that property when it places these gates
       beside the lane gate.
     - check inside the design in the workload, host_slots and resets runs,
       with gaps
   * - G12
     - ``bcast`` changes only at the end of central slot 2, and slot 3 always
       follows. The clone loaded at slot 3 therefore equals the 1.1 copy in
       every cycle, including after a ``DELAY`` change in mid-stream. The
       operand (local 7) and the regressor head (local 6) read it after
       slot 3.
     - none
     - None.
     - delay255 run and the clone assertion inside the design
   * - G13
     - Several readers use gated registers outside their load slot:

       - the echo register takes lane 0's lag-0 slices at central slot 4
       - the carry reads lane ``l+1``'s slices at local 3
       - the accumulator reads its own ``s[2l+1]`` at local 3 and 5
       - the updater reads the regressor and error sign up to local 6 of the
         next period

       Each group now holds through a closed gate, as it held through its
       multiplexer before.
     - none
     - None.
     - workload, impulse_lags, converge and loop runs, bit-exact against the
       model
   * - G14
     - When ``scan_en`` rises, the latch passes it while ``clk`` is low, so
       every gate is open from the next edge without a runt pulse. When
       ``scan_en`` falls for capture, the closed latch holds it through the
       high phase. Capture uses the functional enables, and the tap read gate
       captures what an ungated flop would. As with the 1.1 gates, neither
       mode times the ``scan_en`` transition.
     - low
     - None.
     - Scan shift simulation through all 16 chains of the routed netlist
   * - G15
     - The new gates are at the same tree level as the lane gate, so their
       clock pins are early by the insertion delay of the subtree below them.
       The longest enable path is the tap read compare: taps behind two gates,
       then an 8-to-1 mux, a 48-bit compare and the OR with ``!rst_n``. The
       reset term also puts the reset tree into every enable path. Hold at the
       fast corner is eased, because every launching flop is clocked later
       than the gate.
     - low
     - No exception may cover the path from the reset synchroniser to a gate
       enable.
     - Sign-off's slack check, which times every gate's enable pin as a setup
       and hold endpoint in both modes at every corner: worst +0.328 ns setup
       at slow (a tap read gate, from ``TAP_INDEX``) and +0.362 ns hold at
       fast (a sum slice gate) in signoff-10
   * - G16
     - The compare and the slot decodes glitch while they settle. The latch
       is transparent only while ``clk`` is low, and the AND output is low
       then too, so the glitches do not reach the gated clock. If ``!rst_n``
       asserts inside the latch setup window, one gated pulse can be cut
       short. Every flop behind that gate is being reset at the same moment.
     - none
     - None.
     - Sign-off's slack check of the gate enables (signoff-10) and the
       resets run
   * - G17
     - Without the hold multiplexers, some paths run directly from Q to D
       between different gated subtrees. Examples are ``regressor_lag_odd`` of
       lane ``l`` to ``regressor_lag_even`` of lane ``l+1``, ``regressor_2``
       to lane 0, and the clone to the operand. Skew between sibling gates at
       the fast corner can break hold on these paths.
     - low
     - Either expect hold buffers on these shift paths and count them in area
       and power, or have the tree builder balance these gates as one group.
     - sign-off hold check at the fast corner (0.05 ns kept after the ECO
       stage)
   * - G18
     - The gated groups hold 4,600 flops (485 in each lane and 720 in the
       canceller). If they are clocked one cycle in eight at the workload, the
       saving is at most 4,600 x 4.6 uW x 7/8 = 18.5 mW. The goal needs
       17.8 mW. If lane 7's constant carry is not built, the saving is
       18.1 mW. The margin of 0.3 to 0.7 mW must pay for 69 gates clocked in
       every cycle and eight 48-bit comparators. The plan counts neither of
       these, nor the clock buffers below the gates.
     - medium
     - The saving was measured rather than estimated: it includes the gates,
       the tree below them and the taps' AND-OR input.
     - Sign-off's power check, runs power-01 (120.4 mW) and power-02
       (92.3 mW), in the power record
   * - G19
     - The plan shows unchanged function only with enable checks against the
       schedule in four runs. Those checks repeat the decode that they check.
       The plan names no bench figures, spacing, latency, scan, four-state,
       equivalence or timing run. A wrong load condition in the carry,
       regressor, operand or sums has no value check, so it would show only in
       a bench run that the plan does not require.
     - medium
     - Require every bench run to be bit-exact at 8-cycle and 9-cycle spacing
       and with gaps. Require both latencies on RTL and netlists. Require an
       equivalence of the 2.0 RTL against 1.1, with each gate mapped onto the
       hold condition that it replaces. The clone and tap read gates differ
       from 1.1, so they keep their value assertions.
     - Every bench run in sign-off, the latency table, equivalence of the
       routed netlist with the RTL, scan shift simulation, the four-state
       reset check, and the check "release 1.1 registers" inside the design,
       which compares every gated register with a shadow clocked in every
       cycle under the old load condition. No RTL-to-RTL equivalence with
       release 1.1 was run.
   * - G20
     - The plan says that 1.1 has three kinds of clock gate but describes
       only two. The specification's clock tree reaches only lane gates and
       tap gates. The plan also says that every group loading once a period
       goes behind a gate, but the tables list only canceller groups.
     - low
     - The count was corrected, and the specification's table lists every
       new gate.
     - count of clock gate instances in the synthesised netlist (8 lane, 64
       tap and 69 new)
   * - E1
     - A timed keep-out written into the shared fill stage changes main's
       fill, so main no longer rebuilds release 2.1's layout, which is the
       start of ECO 2 and the reference of the mask check.
     - high
     - The keep-out enters through ECO 2's own fill stage and settings
       (``flow/eco2_fill.tcl``, ``flow/eco2_settings.tcl``). Main's fill
       stage, settings and fill rules stay as released.
     - ``make eco2-start-check``: main's rebuilt ``final.def`` has release
       2.1's checksum. ``make mask-check`` compares ECO 2's GDS with that
       build.
   * - E2
     - The new terms join the APB address to ``read_data`` path, and only
       drive-1 spares 100 to 150 um away can serve, with no resizing.
     - high
     - The patch reuses the netlist's own ID and STATUS decode and request
       nets, puts one gate ahead of each ``read_data`` pin, and is timed on
       placement estimates before routing.
     - ``make eco2-paths``: slack of every net that the patch taps, leaves
       or creates, before and after, in both modes, without fill and under
       the grounded fill bound (``make eco2-fill-ground``).
   * - E3
     - The clock ports' drive is bound to ``sg13g2_buf_2`` in the
       configuration shared by the release and its ECOs, whose modes name the
       released constraints, so a new drive would never be timed.
     - high
     - ECO 2 has its own modes, port entries and constraints. Sign-off's
       constraint check takes a driving cell on every input, so sign-off keeps
       ``sg13g2_buf_2`` on the clock ports, and the hand-off sessions drive
       them by a 0.15 ns transition.
     - Early ``--only timing`` runs of ECO 2's configuration on release
       2.1's layout, and ECO 2's views check in both modes.
   * - E4
     - The kit's fanout limit of 8 holds on clock nets, whose leaves have 8
       sinks, and the raw reset port would fail the crossings check.
     - medium
     - The spare flop takes ``clknet_leaf_341_clk`` (5 sinks) and a branch of
       the synchronised core reset with 6 loads.
     - Sign-off's electrical, clocks and crossings checks, and the table of
       tapped nets in the ECO stage's report.
   * - E5
     - A GDS written again carries a new date in its header, so a byte
       comparison with the release build cannot pass.
     - low
     - The DEF is compared by checksum and the GDS layer by layer.
     - ``make mask-check`` with ``--identical`` on the rebuilt start against
       the release build, and ``make mask-check-test``.

Review of the speed-grade plan (release 3.0)
============================================

The plan of the 7.0 ns grade was read against the released RTL, the locked
bench and the endpoint slacks of route-10, looking for faults in normal
operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ``host_slots``, ``clip_meet`` and ``hold_seen`` runs start
       transfers at 16 consecutive ``apb_clk`` edges. These fall in all 16
       half-slots of the sample period only because 16 APB cycles of 20 ns
       span exactly five periods of eight 8.0 ns cycles. At 7.0 ns the phases
       repeat after 14 edges, so two half-slots are missed and two are hit
       twice. ``clip_meet`` expects one matching access delay and one meeting
       clear in each half of the ``clk`` period and can fail for that alone,
       and ``host_slots`` loses coverage of its tap writes and capture reads
       (measured later at 7.0 ns: 2 and 14 of 16 half-slots).
     - high
     - In the 7.0 ns configuration (``tarawera_ecr_143``) the three runs carry
       ``+period_ns=8.0`` ahead of the period that sign-off adds, and the
       first match binds. Every other run, the workload among them, runs at
       7.0 ns. The checks inside the design add the sweep at 7.0 ns with a
       24.5 ns APB period, at which 16 edges span seven sample periods.
     - Sign-off's bench check of ``tarawera_ecr_143`` passed 16 of 16 items
       with the three runs at 8.0 ns. ``make sim-inside-sweep7`` reached all
       16 half-slots in each sweep at 7.0 ns with a 24.5 ns ``apb_clk``, and
       its twin ``make sim-inside-sweep7-apb20`` with the bench's 20 ns
       fails the reach check as it must (14 or 2 of 16). The two ``fw_in``
       reads of ``host_slots`` are checked at 8.0 ns only (verification,
       "Checks of the 7.0 ns grade").
   * - S2
     - A two-cycle read of a 512-word SRAM whose data is taken two cycles
       later collides with the macro's next access. The correlator writes the
       same macro one slot after its read, and a host read of a capture
       memory can come one slot before a capture write. The macro's
       clock-to-``A_DOUT`` arc is unconditional, so the second access
       launches new data that the multicycle exception hides.
     - high
     - The data is taken no later than the edge of the macro's next access.
       The correlator reads in slot 1 and takes the data with its write at
       the slot 3 edge. Host reads of a capture memory keep out of the slots
       just before a capture write. Each multicycle path has its reason in the
       constraints.
     - The checks "two-cycle read schedule" and "two-cycle read data" in
       ``make sim-inside``, passed in all five runs. Mutants
       ``mcp_cor_read_slot2`` (slot 2 read), ``mcp_cap_read_before_write``
       (host read in slot 0) and ``mcp_cap_take_early`` (data taken one edge
       after the read) are each caught, and no port shows them.
   * - S3
     - Rounding each tap to 14 bits at its update needs a second register per
       tap, about 1,800 scan flops or 114,000 um2. The frozen outline leaves
       about 74,000 um2 below 63% starting utilisation (60.9% now), and the
       rounding would sit behind the update adder, in the class with the most
       endpoints under 1.1 ns of slack.
     - high
     - No rounded copy is stored. The narrowing stays in the product path,
       behind a tap operand selected one slot ahead (about 384 flops).
     - Starting utilisation in the floorplan check (``make layout-check``)
       at 63% or less: 61.3% on release 3.0's layout. Placed setup slack of
       the tap update class at 7.0 ns: +0.705 ns without the early select
       (run grade-04), so release 3.0 stores no copy and selects no tap
       ahead. A trial of the early select on grade-03's RTL took the class
       from +0.595 to +1.114 ns placed and was not adopted.
   * - S4
     - A tap register selected one slot ahead that also feeds the updater
       loses a host write made one slot before that tap's update. The update
       writes the old value plus its term over the host's value, where the
       update must apply on top of the written value (specification, "Tap
       update"). The bench never makes that case, and the check "tap write
       priority" inside the design aims at writes in the slot of the update.
     - medium
     - The early select feeds the product path only, and the updater keeps
       reading the tap itself. Otherwise a host write to the selected tap is
       forwarded.
     - The check "tap write ahead of update" in ``make sim-inside``: a third
       lane adapting in every slot, each tap written one slot before its
       update over 64 passes. Mutant ``tap_ahead_no_forward``, whose updater
       reads an early select without the write, fails it 8,997 times, and the
       check "tap write priority" 132 times.
   * - S5
     - At 142.9 MHz the converter's 15.36 MSps arrives every 9.3 cycles, in
       gaps of 9 and 10, which no bench stream uses. The reference to
       cancellation figure rises with the gap, to 22 at a steady 9, 23 at the
       converter's rate and 25 at a steady 10.
     - medium
     - The latency table adds a 15.36 MSps stream on the 7.0 ns clock and
       holds the figure there to the limit of 24.
     - ``make latency`` with the 15.36 MSps stream at 7.0 ns (case
       ``converter_143``). The RTL gives 23 cycles, as expected. The table
       fails above 24, as seen on a steady 10-cycle stream (25). The
       synthesised and routed netlists of release 3.0's layout give 23 as
       well, in the release clone's ``make signoff``.
