==========================
tarawera-ecr verification
==========================

Reference model and cases
=========================

The reference model is ``model/ecr_model.py``. It computes, bit for bit and
sample by sample, what the block shows at its ports and registers, following
the specification and the interface specification. The RTL is compared
against it through the case files that ``tests/gen_cases.py`` writes, so the
testbench never runs Python.

Model
-----

``EcrModel(lanes=8)`` holds one instance of the block after a core reset.
Its methods are the events that the testbench drives:

.. list-table::
   :header-rows: 1

   * - method
     - event
   * - ``reset()``
     - core reset; every register, tap, sum and counter to its reset value
   * - ``write(address, data)``
     - APB write, with its side effects (tap write, capture arm, W1C)
   * - ``read(address)``
     - APB read as the RTL returns it, with the ``TAP_RI`` and ``CAP_LO``
       snapshots and the ``CAP_ADDR`` increment after ``CAP_HI``
   * - ``receive(cycle, rx_data, clip_clear=False, hold_clear=False)``
     - receive beat in the given core cycle; returns ``tx_data``, or ``None``
       for a beat that comes less than 8 cycles after the last accepted one
   * - ``receive_fw_in(word)``
     - ``fw_in`` beat in slot 3 of the current sample's period
   * - ``fw_out``
     - list of every word sent on ``fw_out`` so far

The model keeps the two clip counters of ``TX_CLIP``, which ``reset()`` and
any write to 0x058 clear. The optional ``clip_clear`` argument of ``receive``
stands for a ``TX_CLIP`` write that the core performs in the cycle in which
this sample's transmit beat leaves. The clear is then made first and the
sample's clip is counted after it.

The model also keeps ``HOLD_SEEN``, which every held update point sets and
which ``reset()`` and a ``STATUS`` write with bit 6 set clear. The optional
``hold_clear`` argument of ``receive`` stands for such a write that the core
performs in the cycle of the update point at slot 0 of this sample's period.
The held symbol wins there, so the flag stays set. A ``hold_clear`` on a
sample that starts no update point, or on a dropped beat, raises
``ValueError``, because the write would have nothing to meet.

The cycle of a beat only decides whether it is accepted. Everything else is
scheduled by sample number, as the specification's "Samples and periods"
section requires, so the model holds no pipeline. It keeps the memories as
the RTL does: the reference and correlator memories with their written-word
counters, so unwritten words read zero, and the capture memories, whose
unwritten words are unknown (a read of one returns ``None``). All arithmetic
is exact. Scalars are Python integers, and the lanes use 64-bit NumPy arrays,
where no value needs more than 26 bits.

Two timing rules are easy to get wrong and are worth stating. The LMS update
for the error of sample ``p`` is enabled by ``ADAPT``, ``FREEZE`` and
``DELAY`` as they stand when ``p`` is accepted, and lands on the taps after
job ``p+1``. A host read after the stream has stopped at sample ``p``
therefore shows the updates up to ``p-1``, and the update of ``p`` lands on
top of any host write made in the pause, even if ``FREEZE`` was set in the
pause. The frequency loop reads ``LOOP_SRC``, ``KP``, ``KI`` and ``THRESH`` at
the update point ``U`` itself, when sample ``nL+4`` is accepted.

The model forms the update of ``p`` with ``STEP`` as it stands when ``p`` is
accepted. The specification's "Tap update" section has each tap read
``STEP`` when its term is formed, in the slot before that tap is written, so
a ``STEP`` write while an update is pending can reach some taps of a lane and
not others. Written while the stream stands after sample ``p``, it reaches
taps 1 to 7 of the update of ``p`` and not tap 0. The model does not follow
that, and the cases never write ``STEP`` while an update is pending: they
freeze the taps for one sample first.

``model/channel.py`` makes the receive signal. The donor looks like a 10 MHz
NR carrier: OFDM with a 512-point FFT and a 36-sample cyclic prefix, random
QPSK on 288 subcarriers, independent on the two branches. A frequency offset,
white noise and the echo are added, and the sum is rounded to 12 bits with
saturation. The echo couples the model's own transmit samples back through a
known channel ``h[i][j][d]``, so that receive sample ``n`` contains
``h[i][j][d] * x[j](n-4-D-d) / 4``. A tap of ``h * 2**23`` cancels it. Every
case keeps the summed magnitude of ``h`` on each receive branch, times the
gain, below 0.5, so the loop is stable before the taps have converged.

Case files
----------

Each case ``NAME`` has three files in ``tests/cases/``, all read with
``$readmemh``. The first line of ``NAME.tx.hex`` and ``NAME.fw.hex`` is the
number of entries that follow, padded to the entry width, so an empty list is
a single line of zeros. No file is longer than 65,536 lines.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - content
   * - ``NAME.stim.hex``
     - 32 hex digits
     - one operation: ``op`` in bits 127:120, ``arg0`` in 119:96, ``arg1`` in
       95:64, ``data`` in 63:0
   * - ``NAME.tx.hex``
     - 14 hex digits
     - expected ``tx_data`` of each ``tx_valid`` beat, in order
   * - ``NAME.fw.hex``
     - 8 hex digits
     - expected ``fw_out`` of each ``fw_out_valid`` pulse, in order

.. list-table:: Operations
   :header-rows: 1

   * - op
     - operation
     - fields
   * - 0x01
     - APB write
     - ``arg0[11:0]`` address, ``data[31:0]`` write data
   * - 0x02
     - APB read and compare
     - ``arg0[11:0]`` address, ``arg1`` mask, ``data[31:0]`` expected
   * - 0x03
     - receive beat
     - ``arg1`` spacing in cycles from the previous beat, ``data[47:0]``
       ``rx_data``
   * - 0x04
     - ``fw_in`` beat, 4 cycles after the last beat
     - ``arg1`` word
   * - 0x05
     - idle
     - ``arg1`` cycles without ``rx_valid``
   * - 0x06
     - mark
     - ``arg1``: 1 starts an impulse-timing section, 2 starts the sustained
       full-rate section, 3 ends either
   * - 0x07
     - reset
     - ``arg1``: 1 core reset, 2 APB reset, 3 both
   * - 0xFF
     - end of case
     -

The testbench runs APB operations with the stream stopped, at least 48 core
cycles after the last beat. The first beat after any operation other than a
beat or ``fw_in`` comes at least 8 cycles after that operation, so it is
accepted. A ``fw_in`` beat always follows an accepted beat, and the beat after
it has a spacing of 8 or more. A spacing below 8 after an accepted beat is a
deliberate overrun, and the model drops that beat as the RTL must. The
generator checks these rules as it writes each case.

A reset operation also waits until 48 core cycles after the last beat. The
bench then holds the reset for 200 ns and starts the next operation in the
first ``apb_clk`` cycle after the synchronisers. After a core reset the
samples are numbered from 0 again, and the expected ``tx_data`` and ``fw_out``
entries go on from where they stood before it.

Cases
-----

Every case starts from a core reset. The figures are those the generator
prints for ``LANES = 8``.

.. list-table::
   :header-rows: 1

   * - case
     - beats
     - content
     - figures
   * - ``workload``
     - 3,144
     - Impulse timing at 8-cycle and 9-cycle spacing (frozen taps, one tap of
       0.5 at lag 0, receive input zero but one impulse), then 3,000 samples
       at 8-cycle spacing with adaptation from zero taps, a donor at 1.5 kHz
       offset and a known echo channel.
     - residual echo falls by 5.4 dB
   * - ``impulse_lags``
     - 2,112
     - One nonzero tap at each lag in turn, every path used, an impulse and
       its response. Three passes: 8-cycle spacing, alternating 8 and 9, and
       random gaps of up to 61 cycles with ``DELAY`` 7.
     -
   * - ``converge``
     - 65,000
     - Known echo channel at bulk delay 128, converter spacing (8 or 9
       cycles, 8.14 on average). The taps are held at zero over the first 500
       samples, then adapt with ``STEP`` falling from 7 to 13. Capture,
       restarted once, and read back with the taps by APB.
     - residual echo falls by 21.0 dB (at least 20 dB required)
   * - ``delay255``
     - 3,000
     - ``DELAY`` 255 and the echo at a bulk delay of 255 samples, from reset.
     - residual echo falls by 5.9 dB
   * - ``loop``
     - 18,092
     - Pull-in at +14 kHz from reset and at -14 kHz from 0, source switch
       own, ``fw_in``, own under an offset, recovery from starting words of
       -14.5 kHz (offset +1 kHz) and +13 kHz (offset -6 kHz), then sparse
       traffic with one data symbol in four and ``THRESH`` holding the rest.
     - within 100 Hz one data symbol after each start; sparse traffic moves
       the word by at most 6 Hz (200 Hz allowed)
   * - ``taps``
     - 438
     - Reset values and write and read of every register, host tap writes
       and reads with adaptation on and frozen, clipped bursts at ``STEP`` 0
       driving taps to plus and minus ``2**23-1``, ``TAP_SAT`` and its clear,
       overrun by beats 5 and 7 cycles after an accepted one and its clear.
       Then ``TAP_WI`` and ``TAP_WQ`` in eight patterns that set and clear
       every bit, and the clamp of one tap half at a time in every lane.
     - 62 of 64 taps at a rail
   * - ``clip_count``
     - 2,511
     - Taps frozen at zero and every symbol held, so the NCO stays at phase
       zero. A donor at ``GAIN`` 4.0, then at unity gain, where the counts must
       hold. Clears with data 0 and 0xFFFFFFFF. Single samples that clip I
       only, Q only or both of one branch or of both, each counted once per
       branch, and samples whose rounded part is 8191, -8192 (not counted),
       8192 and -8193 (counted). An APB reset alone must keep the counts, and
       a core reset and both resets must clear them. The first access after
       each reset is a read of ``TX_CLIP``.
     - 131 and 132 of 800 donor samples clipped at gain 4

The end of ``taps`` checks two things that the rest of the case hides. Each
half of the tap write data is read back after a write of the other half, and
the tap is written and read back, so a bit that changes on an unrelated write
is seen. Then ``GAIN`` is set to zero, so the regressors fall to zero and every
update term is zero. A tap half written as ``-2**23`` is then the only one that
can clamp, and its next update must set ``TAP_SAT`` and leave ``-(2**23-1)``.
This is done for the I and the Q half of one tap in each lane, with ``TAP_SAT``
cleared before each, because during the clipped bursts every lane clamps at
once and a lane that failed to report its own clamp would go unnoticed.

The residual echo is the residual ``e`` less the donor and noise that went
into the receive sample, summed over both branches, and each fall compares the
first 500 samples against the last 500 (from sample 255 in ``delay255``).

The ``converge`` case is long because sign-error LMS converges slowly when the
donor is stronger than the echo, as it must be with a loop gain below 0.5.
The echo starts about 6.5 dB below the donor, and each of the 64 taps moves
at every sample by a step that does not shrink with the error, so even with a
falling step the excess error only falls roughly as the inverse of the number
of samples. With this channel the fall first reaches 20 dB after about 50,000
samples and stays above it from about 60,000. The bulk delay of 128 samples
is there for a second reason. The donor fills only 288 of the 512 bins, so it
can be partly predicted from samples 4 to 23 back. Without the delay the
taps would take that prediction as echo, at about 8 dB below the donor, and
no fall of 20 dB could be measured.

The ``loop`` case sends data in every second symbol (every fourth in the
sparse part). A symbol whose neighbours carry data correlates its data with
theirs as well as its cyclic prefix with itself, which gives a phase error of
about 30 degrees rms per symbol. With idle neighbours the estimate is exact
to within the noise, so pull-in can be shown in one or two symbols with
``KP`` 8 and ``KI`` 0. The full-traffic behaviour of the loop, with the reset
gains, runs in ``workload``, ``converge`` and ``delay255``.

Running
-------

``python3 tests/gen_cases.py`` writes all cases in about 35 seconds, most of
it for ``converge``. Names select cases, ``--lanes N`` writes them for another
lane count, and ``--out DIR`` writes them elsewhere. The output is the same
on every run. ``python3 -m pytest tests/test_model.py`` checks the model
against the specification's formulas in about a second: the rounding helper,
the NCO table in all four quadrants, the CORDIC angle and magnitude, the wrap
of the integrator, lag 0 four samples back at several lags and bulk delays,
unwritten reference words, the timing and value of one LMS update, the
overrun rule, the clip counters (the count rule at the rounding edges, the
stop at 0xFFFF, the clear, a clear that meets a clipped sample, and the bench's
clip stream), the revision in ``ID``, and ``HOLD_SEEN`` (set by held symbols
with either source, kept through clean ones, cleared by bit 6 alone and by
reset, and kept when a clear meets a held update point). The CORDIC angle is
within 4 LSB of ``atan2`` for large correlations, since the rounding of its
angle table leaves errors of up to about 3.6 LSB.

Testbench
=========

``tb/tarawera_ecr_tb.sv`` is the self-checking top-level testbench. It is
written from the specification and the interface specification, and places the
block once, as ``dut``, with its default parameters. ``clk`` runs at the
period given by ``+period_ns`` (8 ns by default, 7 ns in the 7.0 ns
configuration) and ``apb_clk`` at 20 ns with its first rising edge at 6.7 ns,
so that no edge of one clock meets an edge of the other. ``test_mode`` and
``scan_en`` are held low. Every run begins with both resets asserted together
for 200 ns, and ``+test=NAME`` selects the run. A run ends with ``BENCH
PASS``, or with one ``BENCH FAIL`` line for each failure (the run, the entry
or sample number, the expected and the received value) and a count.

The bench changes its inputs on falling clock edges and samples the outputs on
rising edges, which keeps it free of races with the design in any simulator.
Cycles are numbered by the rising edge of ``clk`` that samples them. A receive
beat sampled at edge ``T`` whose ``tx_valid`` is sampled at edge ``T+6`` has a
latency of 6.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - compared
     - seconds
   * - ``workload``
     - case ``workload``
     - every beat, ``fw_out`` word and read; the three figures
     - 0.5
   * - ``impulse_lags``
     - case ``impulse_lags``
     - every beat, ``fw_out`` word and read
     - 1.1
   * - ``converge``
     - case ``converge``
     - every beat, ``fw_out`` word and read
     - 8.4
   * - ``delay255``
     - case ``delay255``
     - every beat, ``fw_out`` word and read
     - 0.6
   * - ``loop``
     - case ``loop``
     - every beat, ``fw_out`` word and read
     - 2.6
   * - ``taps``
     - case ``taps``
     - every beat, ``fw_out`` word and read
     - 0.3
   * - ``resets``
     - the bench's own stream and transfers
     - the reset rules of the interface specification
     - 0.1
   * - ``host_slots``
     - the bench's own stream and transfers
     - host tap writes, tap snapshots and capture reads against the stream
     - 0.3
   * - ``clip_count``
     - case ``clip_count``
     - every beat, ``fw_out`` word and read
     - 0.2
   * - ``clip_meet``
     - the bench's own clip stream and transfers
     - ``TX_CLIP`` after reads and clears at every phase, a clear with the
       stream stopped, and each reset in mid-traffic
     - 0.04
   * - ``clip_stop``
     - the bench's own clip stream
     - ``TX_CLIP`` at the stop of each counter and after a clear
     - 5.0
   * - ``hold_seen``
     - the bench's own clip stream and transfers
     - ``ID``, and ``HOLD_SEEN`` after held and clean symbols with either
       source, after clears at and beside an update point, and after each
       reset
     - 0.4

``make bench`` runs all twelve in sign-off's bench check, with coverage, and
writes the logs to ``build/signoff-bench``. The times of the first eight are
those of that check (Verilator) on this machine with 10 lanes, 14 seconds
for the eight together, most of it for ``converge``. At 8 lanes the same check took 58 s of
wall time including the build (sign-off run of commit 9af688b). The times of
the clip runs come from the bench check of the ECO configuration of release
1.1, described under "Transmit clip counters" below, and that of ``hold_seen``
from the bench check of release 2.2's ECO configuration.

The bench keeps its own account of the receive port. A beat is accepted when it
comes 8 or more cycles after the last accepted beat, or when it is the first
after a core reset has passed its synchroniser. The synchroniser holds the core
for the first two rising edges of ``clk`` after ``rst_n`` rises, so the first
beat that can be accepted is sampled at the third. Every accepted beat must
leave exactly 6 cycles later. A ``tx_valid`` with no accepted sample waiting
fails, and so does a sample that has not left 16 cycles after it arrived.
``tx_valid`` and ``fw_out_valid`` must be low at every edge at which ``rst_n``
is low. They, ``apb_pready`` and ``apb_pslverr`` must never be unknown once
the reset has acted (from the second edge of each clock in reset).

In the case runs, each ``tx_valid`` beat is compared with the next entry of
``NAME.tx.hex``, each ``fw_out_valid`` pulse with ``NAME.fw.hex``, and each
read with its expected value under its mask. An entry still waiting 64 cycles
after the last operation fails. An APB transfer without ``apb_pready`` after
64 wait states fails as hung. A watchdog ends a case run after the time its
stimulus needs plus 20,000 cycles, and the bench's own runs after 200 us.

Figures
-------

``workload`` prints the figures that sign-off compares with the targets.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - RTL
   * - ``latency_cycles``
     - cycles from the edge that accepts a receive beat to the edge that
       samples its ``tx_valid``, the same for every beat
     - 6
   * - ``cycles_per_sample``
     - mean spacing of the ``tx_valid`` beats over the section marked 2 (the
       3,000 samples at 8-cycle spacing)
     - 8.000
   * - ``ref_to_cancel_cycles``
     - the larger of the two impulse-timing sections, described below
     - 22
   * - ``sustained_start_ns``, ``sustained_end_ns``
     - arrival of the first and departure of the last sample of the section
       marked 2, the window for the power activity
     - 12532.0, 204516.0

In each section marked 1 the taps are frozen with one tap at lag 0, and the
receive input is zero except for one impulse. The impulse is the first sample
with nonzero data, and its transmit beat leaves in cycle ``t``. The first later
sample with a nonzero transmit output is the first that carries the
cancellation of that beat, since its own input is zero. The sample before it,
which arrived in cycle ``a``, is the last that does not. So every receive
sample arriving ``a - t + 1`` or more cycles after ``t`` is cancelled with it,
and ``N = a - t + 1``. At 8-cycle spacing the impulse is sample 8 and leaves in
cycle 261, sample 12 is the first cancelled and sample 11 arrived in cycle 279,
so ``N`` is 19. At 9-cycle spacing ``N`` is 22, which is the figure.

The run also prints the latency of the samples that came 8, 9, and 10 or
more cycles after the sample before them (``latency at spacing 8: 6 to 6
cycles over 3070 samples``). The bench already fails any beat that does not
leave exactly 6 cycles after it arrived, so these lines only show which
spacings the run reached.

Latency measurements
--------------------

Both latencies are measured on the RTL and on the two netlists, with the
clone registers of the broadcast, error sign and slot counter in place. ``make
latency`` runs two streams on each of them in the four-state simulator and
writes the table below into ``build/latency/latency.txt``:

* ``workload`` at 8.0 ns, for 8-cycle and 9-cycle spacing;
* the 15.36 MSps stream at 7.0 ns (``+period_ns=7``), for the converter's
  gaps of 9 and 10 cycles at that clock, which no bench run uses.

The bench prints its timing figures for the ``workload`` case alone, so the
stream is a case named ``workload`` in a folder of its own,
``tests/cases/converter_143``, which ``tests/gen_cases.py`` writes and
``+cases`` selects. It has ten impulse-timing sections of 80 samples with the
converter's gaps, the impulse one sample later in each so that the three
gaps after it meet every part of the 9/10 pattern, and then 1,500 samples of
adaptation from zero taps at the same rate (the residual echo falls by
6.0 dB). The receive to transmit figures come from the lines by spacing, and
the reference to cancellation figures from the impulse-timing sections, the
worst of the ten for the stream.

The table fails when a figure is above its limit (8 and 24), when a figure
is missing or cannot be read, when a run failed, and when the stream's log is
not that of the 15.36 MSps stream at 7.0 ns: it must have no sample at
8-cycle spacing, 9.30 cycles a sample and a ``clk`` period of 7.0 ns from its
sustained section. It was seen failing on a stream log edited to give 25
cycles, and on a steady 10-cycle stream, which gives 25.

.. list-table:: Latency in core cycles (limits 8 and 24)
   :header-rows: 1

   * - design
     - receive to transmit, 8, 9 and 15.36 MSps
     - reference to cancellation, 8-cycle spacing
     - reference to cancellation, 9-cycle spacing
     - reference to cancellation, 15.36 MSps at 7.0 ns
   * - RTL of release 3.0
     - 6, 6, 6
     - 19
     - 22
     - 23 (22 in 1 of the 10 sections)
   * - synthesised and routed netlists of release 3.0
     - 6, 6, 6
     - 19
     - 22
     - 23 (22 in 1 of the 10 sections)

The netlists of the 7.0 ns layout gave the RTL's figures in the ``make
latency`` step of ``make signoff`` in the fresh clone of ``b007927`` that
built release 3.0's layout (runs signoff-143-01 and signoff-13). On
release 2.2's layout the workload gave the same figures as the RTL, 6, 19 and
22 cycles on both netlists (run latency-02, the ``make latency`` step of
``make signoff`` in the fresh clone of commit ``80a405f`` that built route-05,
recorded in the run record "Latency on the RTL and both netlists"). The
netlists run with the kit's cell models and no delays, from unknown values.
The routed netlist is written from the layout's DEF by OpenROAD (``read_def``,
``write_verilog``) without fill, decap and antenna cells. It has scan flops,
and the bench holds ``scan_en`` and ``test_mode`` at 0. ``LATENCY_SYNTH`` and
``LATENCY_LAYOUT`` name the folders of the synthesised netlist
(``tarawera_ecr.v``) and of the layout (``final.def``), by default
``build/tarawera_ecr/synth`` and ``build/tarawera_ecr/layout``, so the same
targets measure a release layout.

Resets
------

The ``resets`` run first records a reference stream of 96 samples from
power-on, with pseudo-random data at a mix of 8-cycle and 9-cycle spacing.
While ``rst_n`` is low and while its release is in the synchroniser, the bench
drives ``rx_valid`` and ``fw_in_valid`` in every cycle with junk data. The
first beat after each core reset is driven in the first cycle in which it can
be accepted, and the 96 transmit samples that follow must equal the reference.
After them the bench selects ``fw_in`` as the source with ``SYMLEN`` at 64. The
one ``fw_out`` pulse of the next update point must carry zero, which shows that
no ``fw_in`` word from before or during the reset was kept.

The core reset, and then both resets together, are asserted for exactly 200 ns
in mid-traffic, during a read, with the stream running and ``fw_in`` words
arriving. In the stream that follows each of them the APB reset is asserted
alone during a write to ``THRESH``, and the stream must go on unchanged. A
transfer that a reset meets must end as the table says.

.. list-table::
   :header-rows: 1

   * - reset
     - the transfer ends
     - response
   * - any
     - before the assertion
     - OKAY, with the right read data
   * - APB or both
     - at the first or second ``apb_clk`` edge after the assertion
     - error
   * - core
     - at the first or second ``apb_clk`` edge after the assertion
     - error, or OKAY with the data read before the reset
   * - core
     - at the third or fourth edge
     - error
   * - any
     - later
     - failure

The core reset reaches the APB side through two flops, so a transfer that
completes at one of the next two edges may still end OKAY. From 80 ns after
each assertion a read and a write must end at once, with no wait state and
with ``apb_pslverr``. After the release the bench starts an access in the first
``apb_clk`` cycle after the synchronisers, which is after two rising edges of
``clk`` and then two of ``apb_clk`` for a core reset, or two of ``apb_clk``
for the APB reset alone. It must end OKAY. After a core reset, taps 0 and
``8*LANES-1``, the eleven writable registers, ``STATUS``, ``FREQ`` and
``INTEG`` must read their reset values. After the APB reset alone the registers
keep the values written before it, and the write in flight leaves either the
old or the new value.

Last, the core reset and the APB reset are each asserted in every ``apb_clk``
cycle of a write and of a read of ``GAIN``, 15 ns into the cycle. The bridge
takes 8 cycles to write and 7 to read, as the run measures before the sweep.
Every point checks the response by the table, the accesses during the reset,
the first access after it, and ``GAIN`` afterwards.

Host access against the stream
------------------------------

The ``host_slots`` run freezes adaptation and streams samples at 8-cycle
spacing. It writes sixteen different taps. The ``TAP_CMD`` write of each
starts at an ``apb_clk`` edge of its own phase against the sample period. At
8.0 ns the two periods repeat together every 320 ns, so sixteen consecutive
edges fall 4 ns apart in the period, and the write reaches the core in each of
the eight slots twice. At 7.0 ns this no longer holds, which the section
"Bench at 7.0 ns" deals with. Each tap must read back exactly as written, all
sixteen again at the end, and a ``TAP_INDEX`` of ``8*LANES`` must read zero.

For the snapshot, a core reset clears the taps, ``STEP`` is set to 15 and the
receive input is held at 1000 + j500 on both branches, so every tap moves in
one direction for the few hundred samples that the test takes. Four rounds
each read a tap twice while frozen, let it adapt for three snapshots
(``TAP_RI`` then ``TAP_RQ``), take a fourth snapshot whose ``TAP_RQ`` is read
only after the freeze, 10 samples later, and read the tap twice frozen again.
The frozen reads must agree, and each half of every snapshot must lie between
the values before and after. The fourth snapshot's I may equal the frozen I
only when its Q equals the frozen Q, which catches halves taken in different
cycles.

For the capture, the bench arms capture on the running stream and reads up to
32 words while it runs, alternating between the branches and 8 samples behind
the word being written. Each ``CAP_LO`` read starts at one of the sixteen
phases, so some of them meet a capture write. ``CAP_BUSY`` must be set during
the capture and ``CAP_DONE`` after it, and every word must then read back as
it did during the capture.

Last, the run sets ``LOOP_SRC`` to 1, feeds ``fw_in`` words for 40 samples and
stops them. ``FREQ`` must then read the last word, ``INTEG`` its low 23 bits
sign-extended, and 0x06C, which differs from ``INTEG``'s address in bit 6
alone, zero. Before this check the bench read ``FREQ`` and ``INTEG`` only at
their reset value of zero, and a decode of ``INTEG`` at the wrong address
went unseen: the draw of sign-off's mutant check in the ECO configuration of
release 1.1 kept such a mutant (number 31 there, bit 6 of the address stuck at
1 in the ``INTEG`` decode). A copy of the RTL with that decode fails the run
on both the ``INTEG`` and the 0x06C read. Sign-off's own mutant 31 still
survived the new run (folder ``build/so-eco1-mutants-integ``, commit
``14ae5ef``).

That mutant turned out narrower than its note. Synthesis gives each bit group
of the read multiplexer its own address compares, and the mutant sits in the
``INTEG`` compare of bit 3 alone. Bit 6 of 0x02C is 0, so with that address
bit stuck at 1 the compare never matches. No other address decodes as
``INTEG``, and bit 3 of an ``INTEG`` read falls to the default of zero. The
bench reads ``INTEG`` at a non-zero value once, in ``host_slots``, when the
integrator holds 0x7577C1, whose bit 3 is 0, so every run passes with the
mutant in place. A proof on the mutant's netlist (a SAT query on a scratch
copy, with the mutant switched on and off) confirmed that the compare is
constant 0 and that only bit 3 of ``INTEG`` changes. Since the bench is
locked, the checks inside the design now include a second register bank on a
clock of its own, read at every word address with its fields at four
patterns (see the register decode check below). The copy ``eco1-31`` fails it
in ``resets``. ``FREQ`` is likewise read at a non-zero value only once, so a
one-bit decode mutant of ``FREQ`` would also pass the bench and is left to the
register decode check.

Transmit clip counters
----------------------

The ``clip_count`` case checks the counting rule against the model. The
``clip_meet`` and ``clip_stop`` runs check the timing of reads and clears and
the stop at 0xFFFF on the bench's own clip stream.

In the clip stream the taps are frozen at zero and ``GAIN`` is 0xFFFF. Branch
0 receives 1500 - j1200 on every sample, which clips at any NCO phase. Branch
1 receives the same value on some samples and zero on the others, which gives
a zero output. The bench counts the clips itself from the samples it sent and
the edges at which their ``tx_valid`` was sampled.

The ``clip_meet`` run streams at 8-cycle spacing, with branch 1 clipping on two
samples in three. It first reads ``TX_CLIP`` with the setup phase at each of
the sixteen ``apb_clk`` phases against the sample period, as ``host_slots``
does. For each half of the ``clk`` period in which a setup phase can fall,
exactly one access delay from 0 to 63 edges must agree with every read made
there, and the run found 7 and 6 edges. It then clears ``TX_CLIP`` at each of the sixteen
phases, with different write data each time, and reads it back from the
opposite phase. Every read must hold the clips from the clear up to the read,
and exactly one clear in each half of the ``clk`` period must fall in the
cycle of a clipped sample. Last, it clears with the stream stopped, asserts
the APB reset alone in mid-traffic, and then the core reset and both resets
in mid-traffic. The first access after each reset is a read of ``TX_CLIP``,
which must show the counts going on after the APB reset and 0 after the
others.

The ``clip_stop`` run sends 65,542 clipped samples at 8-cycle spacing. Branch 0
clips on every sample and branch 1 from sample 4, so branch 0 stops at 0xFFFF
four samples before branch 1. The stream pauses after 65,533, 65,535, 65,538
and 65,542 samples, and ``TX_CLIP`` must read 0xFFF9FFFD, 0xFFFBFFFF,
0xFFFEFFFF and 0xFFFFFFFF. A write of 0xFFFFFFFF then clears both counters, and
a read one sample later must give 0x00010001.

All eleven runs passed in the sign-off bench check of the ECO configuration
of release 1.1 (lock, design and bench checks only), with logs in
``build/signoff-eco1-bench``. That check took 145 s, and the times of the clip
runs in the table above are from it. Its ``clip_meet`` log shows both meets:

.. code-block:: text

   TX_CLIP access 7 edges after a setup phase in half 0 of the clk period
   TX_CLIP access 6 edges after a setup phase in half 1 of the clk period
   clear at phase 3 met the clipped sample 144 at edge 1271, TX_CLIP then read 00050008
   clear at phase 6 met the clipped sample 190 at edge 1639, TX_CLIP then read 00060008
   1 of the clears met a clipped sample of both branches

The same run was made outside sign-off on a scratch copy of release 1.1's RTL
in which the clear loads ``count <= '0``, so a clip in the cycle of the clear
is lost. It failed at both meets and nowhere else, and each of the two reads
was one short on every branch whose clipped sample met the clear:

.. code-block:: text

   BENCH FAIL clip_meet: clear at phase 3, edge 1271: TX_CLIP read 00050007 at edge 1331, expected 00050008
   BENCH FAIL clip_meet: clear at phase 6, edge 1639: TX_CLIP read 00050007 at edge 1699, expected 00060008
   BENCH FAIL clip_meet: 2 failures

That bench check left out coverage, mutants, gate simulation and
equivalence. The full sign-off of the ECO configuration (run signoff-08)
later passed all of them.

Held-symbol flag
----------------

The ``hold_seen`` run checks ``HOLD_SEEN`` on the bench's own clip stream with
``SYMLEN`` at 64, so an update point comes every 512 cycles. After power-on it
reads ``ID`` and the flag's reset value, and then the flag while it is still
clear before the first update point. With ``THRESH`` at 0, only the symbols
that start before the correlator's delay line is full are held. The flag must
be set after the first update point and stay set through later ones whose
symbols are clean. A write of 1 to every other bit of ``STATUS`` leaves it set,
and a write of 1 to bit 6 clears it for the two clean symbols that follow.

With ``THRESH`` at 0xFFFFFF every symbol is held. The run measures the
bridge's access delay as ``clip_meet`` does, and then writes the clear one
edge before, at, and one edge after the update point of a held symbol. The
flag must read set after the first two, since a set wins over a clear in the
same cycle, and clear after the third. With ``fw_in`` selected, clean symbols
must leave the flag clear and held ones must set it. Last, the APB reset alone
leaves the flag set and the core reset clears it.

The case files carry the model's ``STATUS`` with the flag, but every case read
of ``STATUS`` masks bit 6 except the two in ``taps`` that expect the reset
value. The bench is locked, and its comments still call the change ECO 2.

The twelve runs first passed in the bench check of release 2.2's ECO
configuration, on the patched RTL, with lines 100% and branches 99.7%
covered. Its ``hold_seen`` log:

.. code-block:: text

   access 7 edges after a setup phase in half 0 of the clk period
   access 6 edges after a setup phase in half 1 of the clk period
   clear of HOLD_SEEN at edge 8921, -1 after the update point: STATUS read 00000050
   clear of HOLD_SEEN at edge 11994, 0 after the update point: STATUS read 00000050
   clear of HOLD_SEEN at edge 13531, 1 after the update point: STATUS read 00000010
   BENCH PASS

With the new bench, model and cases on release 2.1's RTL, six runs failed
(``taps``, ``resets``, ``host_slots``, ``clip_meet``, ``clip_stop`` and
``hold_seen``), for example ``read of 000 expected 45435202 ... got
45435201`` and ``clear 0 edges after the update point of a held symbol:
HOLD_SEEN 0, expected 1``. Two copies of the RTL with a deliberate fault, one
where the clear wins and one that sets the flag a cycle late, each failed
``hold_seen``.

Bench at 7.0 ns
---------------

The bench is the locked bench of release 2.2 and runs unchanged at both
grades. Sign-off adds the design file's period, ``+period_ns=7`` in
``tarawera_ecr_143``, after each run's own plusargs, and the bench takes the
first ``+period_ns`` it finds. The runs ``host_slots``, ``clip_meet`` and
``hold_seen`` sweep their APB accesses over 16 ``apb_clk`` phases, which reach
every half-slot of the sample period only when 16 APB cycles of 20 ns equal
five sample periods, as they do at 8.0 ns. In ``design_143.json`` these three
runs therefore carry ``+period_ns=8.0``, which binds, as the command line of
the run shows (``+test=host_slots +period_ns=8.0 +period_ns=7``). The other
nine runs, ``workload`` among them, run at 7.0 ns, where ``workload`` gives
the same figures as at 8.0 ns (6, 8.000 and 22). The checks inside the design
add the three sweeps at 7.0 ns with an APB period that reaches every
half-slot (section "APB sweep reach" below).

In the 7.0 ns configuration, ``signoff run --only lock,design,bench`` passed
the lock, the design and the bench, with 16 of 16 bench items (logs in
``build/signoff-143-bench``). Coverage, mutants, gate simulation and every
layout check were not part of that run.

Four-state runs
---------------

``tools/sim.mk`` runs the same bench in the four-state simulator, with logs in
``build/sim/``. ``make sim`` runs the twelve runs above, ``make sim-random``
runs ``resets`` from three random start states of the design, and ``make
sim-xcheck`` runs ``+test=xcheck``. That mode leaves every input but the
clocks, resets, ``test_mode`` and ``scan_en`` unknown during a 200 ns reset,
drives the valid and select inputs low from the release, and fails if
``tx_valid``, ``fw_out_valid``, ``apb_pready`` or ``apb_pslverr`` is unknown
at any edge after the release, over 40 samples and four transfers.

``make sim-inside`` runs the checks inside the design that the next section
describes.

Not checked here
----------------

The bench does not make a host tap write meet an LMS update in the same cycle,
because with adaptation on the value read back depends on updates that only
the model can predict, and the cases write taps only with the stream stopped.
Arming capture while it runs, ``fw_in_valid`` at the update point and changes
of ``LOOP_SRC`` are covered only as far as the cases reach them.

Checks inside the design
========================

Some behaviour that the specification requires cannot be seen at the ports.
The lanes must be clock-gated, and a gate that stays open changes no data. The
central broadcast register is loaded at the end of slot 2, and a load one slot
later reaches the lanes with the same word. A register with a reset reads its
reset value while the reset is asserted, and for a few registers nothing at
the ports depends on it. ``tb/inside/inside_tb.sv`` checks these. It places
the top-level testbench as ``bench`` and watches the design through
hierarchical names, so it is not one of the sign-off bench's files, which must
stay at the ports and also run on flat netlists. ``make sim-inside`` runs it
in the four-state simulator for ``workload``, ``impulse_lags``, ``taps``,
``resets`` and ``host_slots`` at 8.0 ns, and for the three APB sweeps at 7.0
ns, with logs in ``build/sim/inside/``. A failure is counted as a bench
failure, so the run ends with ``BENCH FAIL``. The bench is written for 8
lanes.

.. list-table::
   :header-rows: 1

   * - check
     - signals
     - rule
   * - lane clock gates
     - ``u_canceller.g_lane[l].u_lane.u_lane_gate.enable`` and the lane's
       eight ``g_tap[k].u_tap_gate.enable``
     - For a sample accepted at edge ``T``, the enable must be high in the
       cycles sampled by edges ``T+2`` to ``T+12`` (lane slots 0 to 10 of the
       lane schedule). In every other cycle it must be low, unless one of the
       lane's tap gates is open for a host tap write, and then it must be high.
   * - broadcast register
     - ``u_ref_delay.slot`` and ``u_ref_delay.bcast``, ports of the reference
       unit
     - ``bcast`` may change only at an edge that ends slot 2.
   * - lane tag pipeline in reset
     - ``rst_n``, ``select_tag``, ``product_tag`` and ``combined_tag`` of each
       lane
     - At every ``clk`` edge at which the lane's reset is asserted, all three
       tags read zero.
   * - bridge synchronisers in reset
     - ``clk``, ``rst_n``, ``q`` and the first stage ``meta`` of
       ``u_apb_bridge.u_ack_sync``, ``u_request_sync`` and
       ``u_apb_alive_sync`` (``u_core_alive_sync`` is never reset)
     - At every edge of its clock at which its reset is asserted, both stages
       read the instance's ``RESET_VALUE``.
   * - register decode
     - ports of a second ``ecr_regs`` instance (``decode_regs``) on a 2 ns
       clock of its own
     - With the writable registers written, the sticky bits (``HOLD_SEEN``
       among them), snapshots and clip counters set and the status inputs
       held, a read of every word address returns its field as the register
       table gives it, and zero elsewhere, for four patterns that pair as
       complements.
   * - APB sweep reach
     - ``apb_psel``, ``apb_penable``, ``apb_paddr`` and ``apb_pwrite`` at the
       ports, against the accepted samples
     - The first 16 accesses of each swept kind made while the stream runs
       reach all 16 half-slots of the sample period.
   * - tap write ahead of update
     - ports and taps of a third ``ecr_lane`` instance (``ahead_lane``) on a
       2 ns clock of its own
     - A tap written one slot before its update holds ``clamp(written +
       term)`` after the update, and ``tap_sat`` follows that clamp.
   * - two-cycle read schedule
     - ``enable`` and ``write`` of the four 512-word memories, the load
       enables of ``delayed0``, ``delayed1``, ``captured0`` and ``captured1``
     - Each read is followed two edges later by a load of its register, the
       register loads at no other edge, and no access to the macro comes at
       the edge between.
   * - two-cycle read data
     - the same registers and the macros' read data
     - At each falling edge each register holds the word that the read two
       edges before gave.

Acceptance is tracked at the ports by the bench's own rule, so the schedule is
not read from the design. The gate window was seen to be exact: with the
window starting one edge earlier or later, or ending one edge earlier or later,
the ``taps`` run fails. Each run prints how many cycles it saw each lane gate
open in a period, stopped and open for a host write, how many loads of the
broadcast register it saw and how many edges in reset. It fails when a lane
gate was never seen both open and stopped, when the broadcast register never
changed or when no edge fell in a reset, since it would then have checked
nothing.

Run signoff-06 and the sign-off of the ECO configuration of release 1.1 list
two more survivors, 25 and 92, in the drain term of the lane clock enable.
They are written into the copies in the same way and caught by the same checks
(run inside-02), and are in the table below with their signoff-06 numbers.

Sign-off's mutant check (run signoff-04) left six survivors, each of which
changes no output port under the interface specification. Since the lanes'
sums became packed words, the check numbers the same six 1, 5, 31, 94, 103 and
110 (run signoff-05); the table keeps the numbers of signoff-04, which the
make targets use. Its runs see only
the ports, so it still lists them. ``make sim-inside-mutants`` writes each of
them into a copy of the current RTL in the build folder
(``tests/mutants/mutate.py``) and runs ``resets`` with the checks above. Each
was caught (run inside-01):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
     - caught by, failures in ``resets``
   * - 1
     - first stage of ``u_ack_sync`` without reset
     - During an APB reset of 200 ns the stage follows the acknowledge level,
       which falls within a few ``clk`` cycles of the request, so it is low at
       the release as it would be after a reset.
     - synchroniser reset, 15
   * - 5
     - ``product_tag`` of lane 3 without reset (the copy leaves it unreset in
       every lane)
     - The lane clock runs during a core reset, so the register takes the
       cleared select stage at the first edge.
     - lane tag reset, 648
   * - 25 (signoff-06)
     - bit 1 of the drain count stuck at 1 in the lane clock enable (pair 3 in
       sign-off's list, lanes 0 and 1 in the copy)
     - The enable stays on, so the lane gate is open in every cycle, which
       changes no register.
     - lane clock gates, 6,626
   * - 30
     - ``pair_drain`` loaded with 3 in every cycle but the last slot of a
       period (lanes 0 and 1)
     - The lane gate is open in every cycle, which changes no register.
     - lane clock gates, 6,590
   * - 94
     - bit 0 of the next ``pair_drain`` inverted outside the last slot
       (lanes 0 and 1)
     - The count never reaches zero, so the gate is open in every cycle.
     - lane clock gates, 6,590
   * - 92 (signoff-06)
     - the drain term of the lane clock enable inverted (lanes 0 and 1)
     - The gate is open while the pair is idle and closed in the three drain
       cycles after the last slot. The sums and tag left in the lane registers
       are completed at the next edge of the lane clock, which comes at once
       since the idle pair's gate is open, before anything reads them.
     - lane clock gates, 7,168
   * - 102
     - bit 1 of the next ``pair_drain`` stuck at 0 (lanes 0 and 1)
     - The gate closes two cycles early. Only the last sum and tag of a period
       are then left in the lane registers, and the next edge of the lane
       clock (the next period or a host tap write) completes them with the
       same values before anything reads them.
     - lane clock gates, 24
   * - 109
     - broadcast register loaded in every cycle but slot 2
     - Its source changes only at slot 1, so it holds the new word from slot 3,
       long before the lanes load it at the end of the period.
     - broadcast register, 447
   * - eco1-31 (ECO configuration of release 1.1)
     - bit 6 of the held address stuck at 1 in the ``INTEG`` compare of
       ``read_value`` bit 3, so ``INTEG`` reads bit 3 as 0
     - A port shows it on any ``INTEG`` read with bit 3 set, but the bench
       reads ``INTEG`` at a non-zero value only once, at 0x7577C1.
     - register decode, 2

The reasons in the third column come from reading the RTL, and only that of
mutant 1 is proved, as described below. The sign-off list names the pair of
the three ``pair_drain`` mutants only by the register, so the copies change
pair 0. Mutants 1 and 5 fail at power-on and again at resets in mid-traffic,
the last at 59.9 us and 26.8 us. Sign-off's check still reports the six as
survivors (run mutants-01), and its bars are met without them.

Sign-off's draw on release 2.0's RTL (run signoff-09, commit ``c15b1d1``)
caught 28 of 30 mutants over all modules and 19 of 20 in control logic, and
kept three survivors, each one of the changes above under another number:

.. list-table::
   :header-rows: 1

   * - survivor (signoff-09)
     - change
     - copy that is caught
   * - 1
     - first stage of ``u_ack_sync`` without reset
     - 1, synchroniser reset
   * - 17
     - ``product_tag`` of lane 3 never reset
     - 5, lane tag reset
   * - 93
     - the drain term of the lane clock enable inverted
     - 92, lane clock gates

Each survives for the reason given in the table above, and the copies were
caught in run inside-03 on the same RTL. No survivor of this draw lies in the
new load gates.

Mutant 1 is also proved to change no port of the bridge. ``make proofs``
(``tests/proofs.mk``) places the bridge and its mutant copy side by side
behind the two reset synchronisers, with ``test_mode`` low and one step of the
proof a nanosecond: ``clk`` runs at 8 ns and ``apb_clk`` at 20 ns or slower,
at any phase, both resets start asserted and every reset is held for at least
200 ns, and a model of the register bank answers each request once, within 8
core cycles. By the RTL the bank answers one cycle after a request, or four
cycles after it for a ``CAP_LO`` read, which waits for the capture memory, and
five or six when that read waits for slot 2 of a running capture. PDR proves
that the APB outputs and the request to the register bank agree in every step,
and the held address, data and direction whenever a request is out. A cover
run reaches a transfer that ends without error after both resets, so the
assumptions leave room for traffic. With resets as short as 8 ns allowed, the
same proof fails within a minute: the acknowledge level is still high when the
APB reset is released, and ``apb_pready`` of the two copies then differs.

Load gates
----------

The load gates of the clock gating (specification, "Clock gating") are
checked in ``tb/inside/gate_checks.sv``, which ``inside_tb`` places beside the
bench. In every cycle of the five inside runs each new gate's enable is
compared with its schedule or ``!rst_n``. The schedule comes from the samples
that the bench sees accepted at the ports, so the check does not repeat the
design's slot decode. The carry, regressor and operand gates must open exactly
at local slots 3, 6 and 7. Sum slice ``s`` must open at the end of local slot
``2s+4``, three stages after tap ``2s+1`` is selected. The clone gates must
open at central slot 3 and the head gate at pair 0's local slot 6. The tap
read gate must open exactly when its input differs from the register. Every
load gate in a lane must open only while the lane gate is open, and with the
core out of reset each tap gate's enable must equal the OR of the two terms of
the tap's AND-OR input, because a tap gate that opened without one would clear
its tap.

For the values, the checker keeps a shadow of every gated register, clocked in
every cycle and loaded under release 1.1's condition from the design's own
inputs. The taps' shadows use the old multiplexer with host priority. Every
register is compared with its shadow at each falling edge of ``clk`` after
reset. Each check counts its openings, or for the shadows the loads that
changed a value, and a run with a zero count fails. The ``loop`` run, which
has no adaptation, was seen to fail these guards.

The bench never writes a tap in the slot of its update while the taps adapt,
so the host's priority over the update is checked on a second lane,
``priority_lane``, on a clock of its own. Its updater fires in every slot,
every tap is written in the cycle of its update over updates that clamp and
updates that do not, and all eight taps, ``tap_rdata`` and ``tap_sat`` are
compared in every cycle with a reference in which the host write wins and
``tap_sat`` follows only an update that landed. The update term is read from
the lane, so this check does not test its arithmetic.

.. list-table:: Figures of the workload run, and of the priority lane in every
   run (run inside-03)
   :header-rows: 1

   * - check
     - compares
     - openings or cycles
     - mutants that fail it
   * - load gate schedule
     - each new enable against its slot or ``!rst_n``, and the tap read
       enable against its input differing
     - carry 25,152, regressor 25,152, operand 25,152, sum slices 100,608,
       clones 12,576, head 3,144, tap reads 23,908
     - ``gate_carry_slot2``, ``gate_operand_no_reset``, ``gate_head_slot5``,
       ``gate_sum_branch``, ``gate_clone_slot2``, ``gate_read_inverted``,
       ``gate_read_low_half`` (in ``taps``), ``gate_lane_drain2``
   * - load gates inside lane gates
     - every carry, regressor, operand and sum slice opening against the
       lane gate's enable
     - 176,064
     - ``gate_lane_drain2``
   * - tap gate selects
     - each tap gate enable against the two selects of its input
     - 191,938 (2 host writes, 191,936 updates)
     - ``gate_tap_slot_only``
   * - release 1.1 registers
     - every gated register against its shadow, at each falling edge
     - 25,662 cycles; carry changed 20,895 times, sum slices 95,620, taps
       191,210
     - ``gate_carry_slot2``, ``gate_head_slot5``, ``gate_sum_branch``,
       ``gate_clone_slot2``, ``gate_read_inverted``, ``gate_read_low_half``,
       ``gate_tap_slot_only``
   * - tap write priority
     - the taps, ``tap_rdata`` and ``tap_sat`` of ``priority_lane`` against
       its reference
     - 512 writes in the slot of their update (204 over a clamp), 257 beside
       an update, 211 clamps, 1,033 cycles
     - ``gate_tap_priority``

The gate mutants are written by ``tests/mutants/mutate.py`` under names, since
sign-off does not draw them, and run in ``resets`` except
``gate_read_low_half``, which only ``taps`` shows. A missing ``!rst_n`` term
changes no value, because the registers reset asynchronously, so only the
enable check shows ``gate_operand_no_reset``. All 19 copies of
``INSIDE_MUTANTS`` were caught, and the real RTL passed the five runs (run
inside-03, commit ``c15b1d1``).

Checks of the 7.0 ns grade
--------------------------

Three more checks cover what the 7.0 ns grade changes and the bench cannot
show.

APB sweep reach
~~~~~~~~~~~~~~~

For the runs ``host_slots``, ``clip_meet`` and ``hold_seen``, ``inside_tb``
places the first 16 accesses of each swept kind (``TAP_CMD`` writes,
``CAP_LO`` reads, ``TX_CLIP`` reads and writes) by the ``apb_clk`` edge that
samples their setup phase. It counts in ``clk`` half-periods from the edge
that accepted the last sample, so each access falls in one of the 16
half-slots of the sample period, and a kind whose 16 accesses leave a
half-slot out fails. The three runs stream at 8-cycle spacing, so sixteen
consecutive ``apb_clk`` edges reach every half-slot when the ``apb_clk``
period is an odd number of ``clk`` half-periods, which is 5 at 8.0 ns with 20
ns and 7 at 7.0 ns with 24.5 ns. With ``+apb_period_ns`` the inside bench
drives ``apb_clk`` itself, through a force on the bench's clock, with the
first edge still at 6.7 ns.

``make sim-inside-sweep7`` runs the three at ``+period_ns=7`` with ``apb_clk``
at 24.5 ns. Every swept kind reached all 16 half-slots, and ``clip_meet`` and
``hold_seen`` passed. ``host_slots`` fails two of the bench's own checks
there, "FREQ from fw_in" and "INTEG from fw_in". At 7.0 ns the stream runs
ahead of the APB transfers, and the ``CTRL`` write that selects ``fw_in``
lands at sample 1261, after the update point at sample 1100, so ``LOOP_SRC``
takes effect only at the next update point, after the bench has read ``FREQ``
and ``INTEG``. At 8.0 ns the write lands at sample 1087, just ahead of that
update point. The target allows exactly these two failures in that run and no
other, and both reads are checked by the run at 8.0 ns.

``make sim-inside-sweep7-apb20`` runs the same three at 7.0 ns with the
bench's own 20 ns ``apb_clk`` and passes only if each fails the reach check.
Each did:

.. list-table::
   :header-rows: 1

   * - run
     - kind
     - half-slots reached, ``apb_clk`` 20 ns
     - half-slots reached, ``apb_clk`` 24.5 ns
   * - ``host_slots``
     - ``TAP_CMD`` writes
     - 2 of 16
     - 16 of 16
   * - ``host_slots``
     - ``CAP_LO`` reads
     - 14 of 16
     - 16 of 16
   * - ``clip_meet``
     - ``TX_CLIP`` reads
     - 14 of 16
     - 16 of 16
   * - ``clip_meet``
     - ``TX_CLIP`` writes
     - 2 of 16
     - 16 of 16
   * - ``hold_seen``
     - ``TX_CLIP`` reads
     - 14 of 16
     - 16 of 16

Tap write ahead of update
~~~~~~~~~~~~~~~~~~~~~~~~~

A host write that lands at the edge ending the slot before its tap's update
must be kept, and the update must add its term to the written value, as the
specification's "Tap update" section requires. A lane that takes its tap
operand one slot ahead and feeds it to the updater without forwarding the
write adds the term to the old value instead. The bench never writes a tap
while the taps adapt, so a third lane, ``ahead_lane``, runs on a 2 ns clock of
its own with its updater firing in every slot. In each of 64 passes one period
writes every tap one slot before its update (slot ``s`` writes tap ``s+1``,
and the last slot writes tap 0) and the next period writes nothing. All eight
taps, ``tap_rdata`` and ``tap_sat`` are compared in every cycle with a
reference in which a tap written one slot ahead becomes ``clamp(written +
term)`` and ``tap_sat`` follows that clamp. The term is read from the lane.
Each tap must meet both an update that clamps and one that does not, or the
run fails. Every run prints 512 writes one slot before their update, 210 of
them under a clamping update, and 1,033 cycles compared in 64 of 64 passes.

Two-cycle reads
~~~~~~~~~~~~~~~

``tb/inside/multicycle_checks.sv`` watches the four 512-word memories at every
``clk`` edge. A read must be followed two edges later by a load of its
register (``delayed0``, ``delayed1``, ``captured0`` or ``captured1``), the
register may load at no other edge, and no access to the macro may come at the
edge between. Its values are checked against a shadow that takes the macro's
output one edge after each read and holds it until the load, compared at every
falling edge. Zero-delay simulation reads the right word even when the
schedule is broken, so only these checks show such a fault. The runs that fill
the correlator's delay line (``workload``, ``impulse_lags`` and
``host_slots``) must have read both correlator memories, and ``host_slots``
must also have read both capture memories while capture ran and held a read
back from slot 0, or the check fails as having shown nothing. In ``workload``
each correlator memory was read 2,632 times, all in slot 1. In ``host_slots``
32 host reads came while capture ran and 4 requests met slot 0, and all five
runs passed both checks.

.. list-table:: Mutants of the 7.0 ns grade
   :header-rows: 1

   * - mutant
     - change
     - run
     - caught by, failures
   * - ``mcp_cor_read_slot2``
     - correlator memories read in slot 2, one edge before the write that
       takes the data
     - ``workload``
     - two-cycle read schedule, 15,792, and two-cycle read data, 5,032
   * - ``mcp_cap_read_before_write``
     - host capture reads allowed in slot 0, before a capture write
     - ``host_slots``
     - two-cycle read schedule, 4
   * - ``mcp_cap_take_early``
     - ``captured0`` takes the read data one edge after the access
     - ``host_slots``
     - two-cycle read data, 32
   * - ``tap_ahead_no_forward``
     - the updater adds its term to a copy of the tap taken one slot ahead,
       which misses a host write at that edge
     - ``resets``
     - tap write ahead of update, 8,997, and tap write priority, 132

No other check and no port failed with the three ``mcp_`` copies. The four
are in ``INSIDE_MUTANTS`` with the earlier 19, and ``make sim-inside-mutants``
also runs ``sim-inside-sweep7-apb20``.

Scan shift simulation
=====================

``make scan-check`` flushes every scan chain of the routed layout. It writes
the routed netlist, without supplies, from
``build/tarawera_ecr/layout/final.def`` into ``build/scan/`` and traces the
chains in that netlist. Each chain is followed from its ``scan_in`` pin
through buffers to a flop's ``SCD``, and on from that flop's ``Q``, until it
reaches a ``scan_out`` pin. The trace fails when a chain breaks, forks, ends
on another chain's ``scan_out`` or passes an odd number of inverters, and when
a chain holds flops of more than one clock. The clock of each flop is traced
back through the tree and the clock gates to its pin. It also fails when a flop
has no scan input or lies on no chain. The unused spare flops, whose clocks
are tied, are the one exception, so ``HOLD_SEEN`` must lie on a chain like
every other register of the bank. The chain list,
``build/scan/chains.txt``, gives each chain's number, length, clock and first
and last flop.

The testbench ``tests/scan/scan_shift_tb.sv`` runs the netlist in Verilator
with cell models that Yosys makes from the kit's Liberty at run time. Yosys
skips the clock gate, whose Liberty is a statetable, so
``tests/scan/sg13g2_slgcp_1.sv`` models it. The SRAMs are empty shells,
because shift never reads them. ``test_mode`` and ``scan_en`` are held at 1 and
both resets high, and both clocks run at 40 ns, in phase. The chain lengths
come from the chain list as plusargs. The bench shifts ``2L + 64`` bits of a
pseudo-random pattern into all chains at once (``L`` is the longest chain),
with a different bit stream on each chain, and checks that every ``scan_out``
returns its chain's stream delayed by exactly that chain's length. The flops
start from random values, so only the bits after the first flush are
compared. A failing chain's line gives the number of mismatches and the length
at which the chain does shift, if there is one. The run ends with ``N passed,
N failed`` and exits non-zero on any failure. The simulation has no delays, so
it shows the order of the chains and not their timing, which the sign-off
timing of the ``shift`` mode covers.

.. list-table:: Chains of the routed layout
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - bits compared
   * - 0 to 2, 4 to 6, 8 to 10, 12 and 13
     - ``clk``
     - 791
     - 858
   * - 3, 7, 11 and 14
     - ``clk``
     - 792
     - 857
   * - 15
     - ``apb_clk``
     - 76
     - 1,573

All 11,945 flops lie on a chain, and all 16 chains passed. From an empty
``build/scan/`` the check took 174 s of wall time on 8 threads, of which the
Verilator build took 165 s, the trace about 13 s, the netlist 2 s and the
1,648 shift cycles (66 us simulated) well under a second. Given a chain list
in which chain 3 was one flop short, the bench failed that chain with 448
mismatches and reported that it shifts as 792 flops. In a copy of the netlist
where one flop of chain 7 took its scan input from the flop two places before
it, the trace stopped at the fork, and the bench, run on that copy with the
true chain list, failed chain 7 as shifting 791 flops.

Four-state reset check
======================

``make sim-xcheck`` runs the bench's ``xcheck`` mode in the four-state
simulator: after reset no control output (``tx_valid``, ``fw_out_valid``,
``apb_pready``, ``apb_pslverr``) may be unknown. It passes on the frozen RTL.
It was seen failing on a copy of the RTL whose ``tx_valid`` register resets to
an unknown value: three failures, the first ``tx_valid x ... unknown at cycle
25``, and the closing line ``BENCH FAIL xcheck: 3 failures``.

Reset order run
===============

The locked bench releases both resets together, so the order of their
releases has a bench of its own, ``tb/reset_order/reset_order_tb.sv``, run by
``make sim-reset-order`` at 8.0 ns, at 7.0 ns and with 4 lanes at 8.0 ns.
Each point asserts ``rst_n`` and, 4.6 ns later, ``apb_rst_n``, holds both for
250 ns and releases ``apb_rst_n`` at T. Twelve accesses follow back to back
from T plus 3, 7, 13 or 17 ns, and ``rst_n`` rises at T plus 0 to 6
``apb_clk`` cycles in fifths. The accesses come in four orders, in which
reads of ``ID`` and ``GAIN`` alternate with ``CAP_HI`` reads and ``GAIN``
writes, so that a read with known data follows each access with an effect.
That makes 496 points a run.

Every OKAY read of ``ID`` or ``GAIN`` must return the register. Once the
bridge is idle, ``CAP_ADDR`` must count exactly the ``CAP_HI`` reads that
ended OKAY, and ``GAIN`` must hold the last write that ended OKAY, or its
reset value. An access that ends with the error must end at once, and every
point must see both outcomes, or it does not test the release.

The bridge whose copy of the core's reset was reset to "alive" by the APB
reset is kept as mutant ``bridge_alive_preset``, and ``make
sim-reset-order-mutant`` passes only when it fails the run on a wrong read or
an effect. At 8.0 ns it fails 84 of the 496 points that way, for example
``access 2, an OKAY read of ID, returned 00000000`` and ``CAP_ADDR reads 3
after 2 OKAY reads of CAP_HI``, and 336 points with an error that waited.
