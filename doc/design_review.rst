=============
Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each fault found is listed with its failing
case, the fix now in the specification, and the test or run that covers it.
Rows R1 to R11 come from the first review of the plan, S1 to S3 from a second
reading of the plan. Later rows come from the project's own work.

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
