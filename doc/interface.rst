==========================
tarawera-ecr interface
==========================

This is everything the block shows at its ports and registers. The data path
behind it is described in the specification (``doc/specification.rst``).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 142.9 MHz (7.0 ns) or 125 MHz (8.0 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - receive beat
   * - ``rx_data``
     - in
     - 48
     - ``clk``
     - branch 0 I, branch 0 Q, branch 1 I, branch 1 Q from bit 0, 12 bits each
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - transmit beat, one cycle
   * - ``tx_data``
     - out
     - 56
     - ``clk``
     - same order, 14 bits each, held between beats
   * - ``fw_in_valid``, ``fw_in``
     - in
     - 1, 32
     - ``clk``
     - frequency word from the other instance
   * - ``fw_out_valid``, ``fw_out``
     - out
     - 1, 32
     - ``clk``
     - applied frequency word, ``fw_out`` held between pulses
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``apb_clk``
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - APB3 response
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 bypasses both reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``, ``apb_clk``
     - scan chains 0 to 14 on ``clk``, chain 15 on ``apb_clk``

In functional mode ``test_mode`` and ``scan_en`` are 0. The RTL drives
``scan_out`` low; the chains are stitched in the layout.

Pin order
=========

The sample streams sit on the south edge in the converter block's pin order,
which the table below gives from west to east. The pin placement script reads
this table: each row is one port, and a bus is placed in the bit order given.

.. list-table:: Pin order
   :header-rows: 1

   * - edge
     - port
     - bits west to east (south, north) or south to north (west, east)
   * - south
     - ``rx_data``
     - 47 to 0
   * - south
     - ``rx_valid``
     -
   * - south
     - ``clk``
     -
   * - south
     - ``rst_n``
     -
   * - south
     - ``tx_valid``
     -
   * - south
     - ``tx_data``
     - 0 to 55
   * - north
     - ``fw_in``
     - 31 to 0
   * - north
     - ``fw_in_valid``
     -
   * - north
     - ``apb_paddr``
     - 11 to 0
   * - north
     - ``apb_pwdata``
     - 31 to 0
   * - north
     - ``apb_psel``
     -
   * - north
     - ``apb_penable``
     -
   * - north
     - ``apb_pwrite``
     -
   * - north
     - ``apb_clk``
     -
   * - north
     - ``apb_rst_n``
     -
   * - north
     - ``apb_prdata``
     - 0 to 31
   * - north
     - ``apb_pready``
     -
   * - north
     - ``apb_pslverr``
     -
   * - north
     - ``fw_out_valid``
     -
   * - north
     - ``fw_out``
     - 0 to 31
   * - west
     - ``test_mode``
     -
   * - west
     - ``scan_en``
     -
   * - west
     - ``scan_in``
     - 0 to 15
   * - east
     - ``scan_out``
     - 0 to 15

That is 108 pins on the south edge, 149 on the north, 18 on the west and 16 on
the east.

Sample streams
==============

Both streams are valid-only and carry both branches in one beat. A receive
beat is accepted when ``rx_valid`` is high and eight or more cycles have passed
since the last accepted beat (any beat is accepted first after reset). A beat
that comes sooner is dropped and sets ``OVERRUN``. Holding ``rx_valid`` high
gives one accepted beat every eight cycles.

The transmit beat of receive sample ``n`` leaves exactly 6 cycles after it was
accepted, with ``tx_valid`` high for one cycle. The converter may therefore send
beats 8 or more cycles apart, and the output follows with the same spacing.
At 15.36 MSps its beats come 8 or 9 cycles apart on a 125 MHz ``clk`` and 9 or
10 cycles apart on a 142.9 MHz ``clk``. Every latency is fixed in ``clk``
cycles and is the same at both clocks.

Frequency word
==============

``fw_out`` carries the frequency word that the NCO applies. ``fw_out_valid``
pulses in the cycle after each update point ``U`` (specification, "PI filter
and word"), which comes once per symbol, and in the cycle after each
``fw_in_valid`` that loads the applied word. Each ``fw_in_valid`` beat is
stored as the last received word, whichever source is selected. The last
``fw_in`` word is zero after a core reset.

Registers
=========

The register bank sits in the ``clk`` domain behind the APB bridge, so a core
reset returns every register to its reset value and an APB reset does not.
Addresses are byte addresses of 32-bit registers; other addresses read zero and
ignore writes, with an OKAY response. Bits not listed, and the write-only
``TAP_CMD`` and ``CAP_CTRL``, read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45435202
     - 31:8 ``ECR`` in ASCII, 7:0 the function revision
   * - 0x004
     - ``CONFIG``
     - RO
     - ``LANES``
     - 7:0 lane count
   * - 0x008
     - ``CTRL``
     - RW
     - 0x1
     - 0 ``ADAPT``, 1 ``FREEZE``, 2 ``LOOP_SRC`` (0 own loop, 1 ``fw_in``)
   * - 0x00C
     - ``STEP``
     - RW
     - 8
     - 3:0 tap step, ``2**-STEP``
   * - 0x010
     - ``DELAY``
     - RW
     - 0
     - 7:0 bulk delay ``D`` in samples
   * - 0x014
     - ``GAIN``
     - RW
     - 4096
     - 15:0 unsigned gain, 4096 is 1.0
   * - 0x018
     - ``SYMLEN``
     - RW
     - 548
     - 9:0 symbol length; a value below 64 is stored as 64
   * - 0x01C
     - ``LOOP``
     - RW
     - 0x203
     - 3:0 ``KP``, 11:8 ``KI``, the PI shifts
   * - 0x020
     - ``THRESH``
     - RW
     - 1
     - 23:0 CORDIC magnitude ``M`` below which a symbol is held; the reset
       value holds every symbol whose sum is zero
   * - 0x024
     - ``STATUS``
     - mixed
     - 0
     - 0 ``OVERRUN`` (W1C), 1 ``TAP_SAT`` (W1C), 2 ``CAP_BUSY``, 3 ``CAP_DONE``,
       4 ``LOOP_HOLD`` (last symbol held), 5 ``SRC`` (effective source),
       6 ``HOLD_SEEN`` (W1C, a symbol held since the last clear)
   * - 0x028
     - ``FREQ``
     - RO
     - 0
     - applied frequency word
   * - 0x02C
     - ``INTEG``
     - RO
     - 0
     - integrator, sign-extended from 23 bits
   * - 0x030
     - ``TAP_INDEX``
     - RW
     - 0
     - 7:0 tap ``8l + k``
   * - 0x034
     - ``TAP_WI``
     - RW
     - 0
     - 23:0 I value for the next tap write
   * - 0x038
     - ``TAP_WQ``
     - RW
     - 0
     - 23:0 Q value for the next tap write
   * - 0x03C
     - ``TAP_CMD``
     - WO
     -
     - any write writes ``TAP_WI`` and ``TAP_WQ`` into tap ``TAP_INDEX``
   * - 0x040
     - ``TAP_RI``
     - RO
     -
     - takes a snapshot of both halves of tap ``TAP_INDEX`` and returns I,
       sign-extended
   * - 0x044
     - ``TAP_RQ``
     - RO
     -
     - returns Q of the last snapshot, sign-extended
   * - 0x048
     - ``CAP_CTRL``
     - WO
     -
     - writing 1 to bit 0 arms capture
   * - 0x04C
     - ``CAP_ADDR``
     - RW
     - 0
     - 9 branch, 8:0 word
   * - 0x050
     - ``CAP_LO``
     - RO
     -
     - reads word ``CAP_ADDR`` into a snapshot and returns bits 31:0
   * - 0x054
     - ``CAP_HI``
     - RO
     -
     - returns bits 63:32 of the snapshot, then ``CAP_ADDR`` increments by 1
       (modulo 1024)
   * - 0x058
     - ``TX_CLIP``
     - RO
     - 0
     - clipped transmit samples, 15:0 branch 0 and 31:16 branch 1, cleared
       by any write

The low byte of ``ID`` is the revision of the function that the ports and
registers show, and a release that changes only the layout or the timing keeps
it. Release 2.2 brought revision 0x02 and ``HOLD_SEEN`` as a metal-only change
on release 2.1's layout. Earlier releases read 0x45435201 and bit 6 of
``STATUS`` as zero, so software can tell from ``ID`` whether the flag is there.

A ``TAP_INDEX`` of ``8*LANES`` or more is kept. A snapshot of it reads zero
in ``TAP_RI`` and ``TAP_RQ``, and ``TAP_CMD`` writes nothing. Tap values are
stored with I in bits 23:0 and Q in bits 47:24 of a 48-bit word.

A capture word holds ``e.re`` in bits 15:0, ``e.im`` in 31:16, ``echo.re`` in
47:32 and ``echo.im`` in 63:48.

Register changes take effect in the core within a few cycles of the access,
which is not aligned to the sample stream. A change that must apply from a
known sample is made while the stream is stopped.

Transmit clip counters
----------------------

The register bank counts, for each transmit branch, the output samples in
which the narrowing to 14 bits saturated I, Q or both. The specification gives
the rule in its section "Receive and transmit path".

.. list-table:: ``TX_CLIP`` fields
   :header-rows: 1

   * - bits
     - reset
     - content
   * - 15:0
     - 0
     - clipped samples of transmit branch 0
   * - 31:16
     - 0
     - clipped samples of transmit branch 1

Each counter stops at 0xFFFF and holds there until it is cleared. A write to
0x058 clears both counters, whatever the data, and the clear is the only
effect of the write. The counters are core registers, so the core reset clears
them and the APB reset alone leaves them counting.

The counters follow the sample stream cycle by cycle. A sample's clip is
counted at the edge that ends the cycle in which its ``tx_valid`` is on the
port. A read returns the clips counted before the core cycle in which the
register bank performs it, and a write clears the counters in that same cycle.

Held-symbol flag
----------------

``HOLD_SEEN`` is set at every update point ``U`` whose symbol is held, which
is the decision that ``LOOP_HOLD`` shows, whether the own loop or ``fw_in`` is
selected (specification, "PI filter and word"). It stays set through later
update points, held or not, until the host writes 1 to bit 6 of ``STATUS``. A
write of 0 to bit 6 leaves it as it is, whatever the other bits of the write.
For example, a host that reads ``STATUS`` once a second and then writes
0x00000040 learns each time whether the loop held any symbol in that second,
while ``LOOP_HOLD`` tells it only about the last one.

The flag is set at the edge that ends the cycle of ``U``, the edge that also
loads ``LOOP_HOLD``. A read returns the flag as it stood before the core
cycle in which the register bank performs the read, and a write clears it in
that same cycle. It is a core register with a reset value of 0, so the core
reset clears it and the APB reset alone leaves it set. Like every other
register of the bank it is a scan flop on one of the ``clk`` chains.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write and LMS update of one tap in one cycle
     - the host value is kept; the next update adds to it
   * - tap snapshot during adaptation
     - I and Q come from the same cycle
   * - ``CAP_LO`` read that reaches the capture unit in slot 0 or 1 of a
       period (specification, "Samples and periods") while capture is armed
       or running
     - the capture write of slot 1 goes first; the read is made in slot 2,
       and the APB transfer waits one or two core cycles longer for it
   * - ``CAP_CTRL`` arm while capture runs
     - capture restarts at word 0 with the next sample
   * - ``fw_in_valid`` at the update point ``U``
     - the ``fw_in`` word is applied last, when ``fw_in`` is selected before
       or after ``U``
   * - ``OVERRUN`` or ``TAP_SAT`` set in the cycle of a W1C write
     - the bit stays set
   * - held symbol at an update point ``U`` in the cycle of a ``STATUS`` write
       of 1 to bit 6
     - ``HOLD_SEEN`` stays set, as ``OVERRUN`` and ``TAP_SAT`` do, so no held
       symbol is lost between the host's read and its clear
   * - ``STATUS`` read in the cycle of an update point ``U``
     - the read returns ``HOLD_SEEN`` and ``LOOP_HOLD`` as they were before
       ``U``, and the next read shows the decision of ``U``
   * - clipped transmit sample in the cycle of a ``TX_CLIP`` write
     - the clear goes first and the sample is counted after it, so the
       counter of that branch reads 1 and no clip is lost
   * - change of ``LOOP_SRC``
     - effective at the next update point

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own clock domain. ``test_mode`` bypasses both
synchronisers. Each reset must be held low for at least 200 ns. The longest
path it must clear is the four-phase handshake of the APB bridge: two
synchroniser stages each way plus the request and acknowledge registers, four
``apb_clk`` cycles or 80 ns, and 200 ns leaves margin for a slow ``apb_clk``.

No port accepts a transfer while the logic behind it is in reset: while the
core reset is asserted or its release is in the synchroniser, receive beats and
``fw_in_valid`` are ignored, ``tx_valid`` and ``fw_out_valid`` stay low, and the
first beat after release is sample 0.

Core reset alone
   Every core register, tap, sum, counter and configuration register returns
   to its reset value. This includes the clip counters of ``TX_CLIP``,
   which read 0 at the first access after the reset. The reference and
   correlator memories keep their contents but read as unwritten (zero),
   because their written-word counters are cleared. Capture words are kept
   (specification, "Capture"). An APB transfer in flight ends with
   ``apb_pslverr``; a write in flight may or may not have taken effect, and a
   read in flight returns an error. From the time the APB side sees the reset
   until it sees the release (section "APB bridge"), every APB access is
   answered at once with ``apb_pready`` and ``apb_pslverr`` high.

APB reset alone
   The APB side of the bridge returns to idle. The core keeps running, and its
   registers keep their values. The clip counters of ``TX_CLIP`` go on
   counting through the reset. An access in flight is abandoned and may or
   may not have taken effect, a read's snapshot or ``CAP_ADDR`` increment
   included. While the APB reset is asserted, and until its release has
   passed the synchroniser, every access is answered at once with
   ``apb_pready`` and ``apb_pslverr`` high.

Both together
   As for the core reset, and the bridge is idle afterwards.

An APB access is OKAY only when the core's acknowledge arrives while the
APB side sees the core out of reset. Because the APB side sees a core reset
two or three ``apb_clk`` cycles late, a read that the core acknowledged just
before its reset can still end OKAY, with the data read before the reset. The
first access after a reset completes normally once the release has reached
the APB side, through its synchroniser for the APB reset, and through the
core's synchroniser and the APB side's copy for the core reset.

APB bridge
==========

The bridge is an APB3 slave with wait states. In the access phase the APB side
registers address, write data and direction (these registers have no reset)
and raises a request level. The core side sees it through two flops, performs
the access, holds the read data and raises an acknowledge level, which returns
through two flops. The APB side then completes the transfer with
``apb_pready``, drops the request, and waits for the acknowledge to drop before
it accepts the next transfer.

The handshake crosses between the clocks four times, so the length of a
transfer depends on the phase of ``apb_clk`` against ``clk``. The table gives
the length in ``apb_clk`` cycles from the setup phase of a transfer to that of
the next, for a transfer that follows another back to back and for one that
finds the bridge idle. The second kind is shorter because it does not wait for
the previous acknowledge to drop.

.. list-table:: Transfer length in ``apb_clk`` cycles
   :header-rows: 1

   * - access
     - ``clk`` 8.0 ns, back to back
     - ``clk`` 8.0 ns, from idle
     - ``clk`` 7.0 ns, back to back
     - ``clk`` 7.0 ns, from idle
   * - any register but ``CAP_LO``
     - 8 to 10
     - 7 or 8
     - 8 or 9
     - 7
   * - ``CAP_LO``, capture idle
     - 9 to 11
     - 8 or 9
     - 9 or 10
     - 8
   * - ``CAP_LO``, capture armed or running
     - 9 to 12
     - 8 to 10
     - 9 to 11
     - 8 or 9

At 8.0 ns five ``clk`` cycles last exactly two ``apb_clk`` cycles, so a level
can change just as the other side samples it, and the synchroniser can then
take one cycle more. The ranges include that cycle.

The APB side keeps a two-flop copy of the core's reset state. The copy has no
reset of its own and ``apb_clk`` runs through an APB reset, so it follows the
core throughout. After an APB reset alone it shows the core out of reset at
once. A core reset reaches it two or three ``apb_clk`` cycles after the reset
asserts. An access that starts in that window waits and then ends with
``apb_pslverr``, and it is never performed, because its request is dropped
while the core is still held in reset. When both resets are asserted and the
APB reset is released first, every access ends at once with the error, and
has no effect, until the core's release has passed the two stages of the copy.
