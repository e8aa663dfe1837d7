=============================
tarawera-ecr specification
=============================

tarawera-ecr is the donor-side echo canceller of the train relay radio. Every
eight core cycles it takes one complex sample of each of two receive branches
from the converter interface block, subtracts the estimated echo of its own
transmit signal, removes the Doppler offset of the donor link, applies gain and
returns one complex sample of each of two transmit branches to the same block.
A cyclic-prefix frequency loop steers the de-rotator and sends its frequency
word to the uplink instance. The block is hardened flat in IHP SG13G2 as one
level, ``tarawera_ecr``. Release 3.0 is a speed grade of release 2.2 with the
same function, registers, ports, pins, outline and cycle latencies. Its layout
is built for the core clock ``clk`` at 7.0 ns (142.9 MHz), and the chip may
run it at that clock or at 8.0 ns (125 MHz).

What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``). This document describes the data path, its number
formats and its schedule, exactly enough for the Python reference model
(``model/ecr_model.py``) and the RTL to agree bit for bit.

Overview
========

.. code-block:: text

   rx_data ──► input ──► residual ──► de-rotator ──► gain ──► output ──► tx_data
                 ▲          │  ▲          ▲                      │
                 │      sign│  │echo      │ cos, sin             │ x(n)
                 │          ▼  │          │                      ▼
                 │       ┌─────────┐   ┌─────┐             ┌───────────┐
                 │       │ lanes   │◄──┤     │◄── word ────┤ reference │
                 │       │ 0..L-1  │   │ NCO │             │ delay     │
                 │       └─────────┘   └─────┘             └───────────┘
                 │            ▲  broadcast b(q)                  │
                 │            └──────────────────────────────────┘
                 │       de-rotator output ──► frequency loop ──► word, fw_out

The canceller works in the local frequency frame, ahead of the de-rotator, so
the echo channel seen by the taps does not rotate.

Samples and periods
===================

Samples are numbered by acceptance. Sample ``n`` is the ``n``-th receive sample
accepted since the core reset was released (the first is sample 0). A receive
beat is accepted when ``rx_valid`` is high and at least eight cycles have passed
since the previous accepted beat, otherwise it is dropped and the sticky
``OVERRUN`` status bit is set. Period ``n`` is the run of eight cycles that
follows the acceptance of sample ``n``.

The slot counter holds the position in the period. If sample ``n`` is accepted
in cycle ``T`` (its beat is on the port in that cycle), the input register holds
it from cycle ``T+1``, and slot ``k`` of period ``n`` is cycle ``T+1+k`` for
``k`` from 0 to 7. After slot 7 the counter idles until the next acceptance. A
beat is accepted in slot 7 or while idle, so the spacing is 8 cycles at full
rate (15.625 MSps). The converter's 15.36 MSps comes every 8.14 cycles on
average at 8.0 ns, in gaps of 8 and 9 cycles, and every 9.3 cycles at 7.0 ns,
in gaps of 9 and 10.

Everything in the data path is scheduled by slot and sample number, never by a
free-running cycle count. The results are therefore the same for any spacing of
8 cycles or more, and the model needs no notion of time beyond sample numbers.

Number formats
==============

All values are two's complement. ``rnd(v, s)`` is ``v`` shifted right by ``s``
bits with rounding half up, ``(v + 2**(s-1)) >> s`` with an arithmetic shift,
and ``rnd(v, 0) = v``. ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1)-1]``.
Every narrowing of a sample, tap or product uses ``sat(rnd(...))``; where the
range makes overflow impossible, the table says so and no saturation is built.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - receive sample ``r``
     - 12-bit I and Q
     - full scale ``2**11``
   * - residual ``e``, de-rotator output ``y``
     - 16-bit I and Q
     - receive sample shifted left by 4
   * - transmit sample ``x``
     - 14-bit I and Q
     - unity gain gives ``x = y >> 2``
   * - tap ``w``
     - 24-bit I and Q
     - ``2**23`` is a coupling of 1.0
   * - multiplied tap ``w14``
     - 14-bit I and Q
     - ``sat(rnd(w, 10), 14)``
   * - lane product ``c``
     - 21-bit I and Q
     - ``rnd(w14 * x, 8)``; cannot overflow
   * - partial sum ``s``
     - 26-bit I and Q
     - sum of at most 48 products; cannot overflow
   * - echo estimate ``echo``
     - 16-bit I and Q
     - ``sat(rnd(s, 3), 16)``
   * - NCO phase, frequency word
     - 32 bits
     - ``2**32`` is one turn per sample, 15.36 MHz nominal
   * - table value
     - 14 bits
     - 8191 is 1.0

Complex products are ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, formed at
full width before rounding.

Canceller
=========

Taps and lags
-------------

The canceller has ``L = LANES`` lanes (8, from the trial synthesis) and ``2L``
lags, 16 taps for each path, a span of 1.0 us. Lag ``d``
holds one complex tap ``w[i][j][d]`` for every path from transmit branch ``j``
to receive branch ``i``. Lane ``l`` holds lags ``2l`` and ``2l+1``, eight taps
in all, numbered ``k = 4a + 2i + j`` for lag ``2l + a``. The host addresses a
tap by the global index ``8l + k``.

Broadcast
---------

The reference unit writes every transmit sample ``x(n)`` into the 256-word
delay memory of its branch and reads one word per period. In period ``q`` it
reads ``x(q-1-D)``, with ``D`` the ``DELAY`` register, before writing ``x(q)``.
A word that has not been written since the core reset reads as zero: this is
the case when ``D + 1`` exceeds the number of samples written so far. The read
word is broadcast to every lane and becomes the operand of the next period, so
the broadcast of job ``q`` is

``b(q) = x(q-2-D)``, or zero where the word is unwritten, with ``b(0) = 0``.

Partial sums
------------

In period ``q`` every lane performs job ``q``. For each lag and receive branch
it forms

``s[i][d](q) = c(w[i][0][d], b0(q)) + c(w[i][1][d], b1(q)) + s[i][d+1](q-1)``

with ``s[i][2L](q) = 0`` and every sum zero before job 0. Job ``q`` gives the echo
estimate of sample ``q+2``:

``echo[i](n) = sat(rnd(s[i][0](n-2), 3), 16)``, zero for ``n < 2``.

Unrolled, lag ``d`` pairs its tap with ``x(n-4-D-d)``, so lag 0 is four samples
back. Note that each lag's term uses the tap value of its own job, ``n-2-d``.

Residual and error sign
-----------------------

``e[i](n) = sat((r[i](n) << 4) - echo[i](n), 16)``. The error sign of sample
``n`` is the sign of each of the four values ``e[0].re, e[0].im, e[1].re,
e[1].im`` (negative or not).

Tap update
----------

Taps adapt by sign-error LMS with a power-of-two step. The update for the
error of sample ``p`` is applied in period ``p+1``: job ``p+1`` still uses the
old taps and job ``p+2`` uses the new ones. For every tap

.. code-block:: text

   sr = -1 if e[i](p).re < 0 else +1
   si = -1 if e[i](p).im < 0 else +1
   v  = x[j](p-4-D-d)              (the regressor, b[j](p-2-d))
   g.re = sr*v.re + si*v.im
   g.im = si*v.re - sr*v.im        (sign(e) times the conjugate of v)
   u  = rnd(g * 2**10, STEP)       (STEP from 0 to 15)
   w  = w + u, clamped to [-(2**23-1), 2**23-1]

A clamp sets the sticky ``TAP_SAT`` status bit. The clamp applies to every
enabled update, so a host-written ``-2**23`` becomes ``-(2**23-1)`` at its next
update. ``STEP`` is read when each tap's term is formed, which for tap 0 of a
lane is the last slot of the previous period, and for tap ``k > 0`` slot
``k - 1`` of the update's own period (lane time); a change of ``STEP`` that must
apply from a known sample is made with adaptation frozen for one sample. The update for sample ``p`` is
enabled when ``ADAPT`` is set, ``FREEZE`` is clear and
``min(p, 511) >= D + 2L + 4``, all as they stand when sample ``p`` is in its
residual stage. The last condition keeps the update idle until the regressor
holds written samples only. The regressor is taken from the broadcast history,
so it is exact for any ``D``, including a change of ``D`` in mid-stream.

The host can write a tap at any time. A host write and an update of the same
tap in the same cycle leave the host's value. An update that follows a host
write is applied on top of the written value.

Receive and transmit path
=========================

The receive-to-transmit path has six register stages, so a sample accepted in
cycle ``T`` leaves in cycle ``T+6`` with ``tx_valid`` high for that one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at the end of
     - content
   * - input
     - cycle ``T``
     - ``r(n)``
   * - residual
     - slot 0
     - ``e(n)``, and the echo estimate it used
   * - de-rotator products
     - slot 1
     - ``e.re*cos``, ``e.im*sin``, ``e.im*cos``, ``e.re*sin``
   * - de-rotator sum
     - slot 2
     - ``y = sat(rnd(e * (cos - j sin), 13), 16)``
   * - gain product
     - slot 3
     - ``y * GAIN``, 32 bits, ``GAIN`` unsigned
   * - output
     - slot 4
     - ``x = sat(rnd(y * GAIN, 14), 14)``

``GAIN`` is unsigned with 4096 as 1.0. Receive branch ``i`` is transmitted on
transmit branch ``i``.

The block also counts the transmit samples that the output stage clipped,
one 16-bit counter per branch, read in ``TX_CLIP``. A part is
clipped when ``sat`` changes it, that is when ``rnd(y * GAIN, 14)`` is above
8191 or below -8192, and a sample counts once on its branch whether I, Q or
both were clipped. For example, a receive value of 500 reaches the gain stage
as ``y = 7999`` at NCO phase zero. A ``GAIN`` of 16777 rounds it to 8191, which
is not counted, and 16779 rounds it to 8192, which is. The receive path
registers one clip flag per branch (``tx_clip``) with the output register, so
the flag is high in the cycle of ``tx_valid``, and the register bank counts the
flags in the ``clk`` domain. The interface specification gives the register,
its clear, its stop at 0xFFFF, its reset and the case of a clear that meets a
clipped sample.

NCO
===

The NCO holds a 32-bit phase ``phi``, zero after reset. Sample ``n`` is
de-rotated by ``phi(n)``, and ``phi(n+1) = phi(n) + W(n)``, where ``W(n)`` is the
applied frequency word when sample ``n`` is in slot 1 (the cycle in which the
phase advances).

The top 10 bits of the phase, ``m = phi[31:22]``, select the angle
``2*pi*(m + 0.5)/1024``. The half-step offset makes truncation of the phase the
centred choice, so the phase is not rounded. The quarter-wave table has 256
entries ``T[t] = floor(8191 * sin(pi * (2t+1)/1024) + 0.5)``. With the quadrant
``Q = m >> 8`` and ``t = m & 255``:

.. list-table::
   :header-rows: 1

   * - ``Q``
     - sin
     - cos
   * - 0
     - ``T[t]``
     - ``T[255-t]``
   * - 1
     - ``T[255-t]``
     - ``-T[t]``
   * - 2
     - ``-T[t]``
     - ``-T[255-t]``
   * - 3
     - ``-T[255-t]``
     - ``T[t]``

Frequency loop
==============

Correlator
----------

Each branch keeps its last 512 de-rotator outputs in a 512-word delay memory.
For sample ``n`` the correlator reads ``o[i] = y[i](n-512)`` (zero while fewer
than 512 samples have been written since reset) and then writes ``y[i](n)`` in
its place. The symbol sum is

``C = sum over the samples of the symbol of rnd(y[0] * conj(o[0]), 12) + rnd(y[1] * conj(o[1]), 12)``

in 32 bits (the rounded terms are 21 bits and cannot overflow). A symbol is
``SYMLEN`` consecutive samples (548 after reset, 512 plus the 36-sample cyclic
prefix). The symbol counter restarts at 0 at reset and after a sample whose
count is at least ``SYMLEN - 1``. That sample is the last of its symbol; call it
``nL``. A symbol is clean when its first sample is sample 512 or later.

Discriminator
-------------

The phase of ``C`` is found by a vectoring CORDIC in 27-bit arithmetic on
``X = rnd(C.re, 8)`` and ``Y = rnd(C.im, 8)``, with a 16-bit angle ``z`` in which
``2**16`` is one turn:

.. code-block:: text

   if X < 0:  X, Y, z = -X, -Y, 0x8000   else z = 0
   for s in 0..15:
       dx = rnd(Y, s)
       dy = rnd(X, s)
       if Y >= 0:  X, Y, z = X + dx, Y - dy, z + A[s]
       else:       X, Y, z = X - dx, Y + dy, z - A[s]
   z is taken modulo 2**16 as a signed 16-bit value

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``,
which is ``round(atan(2**-s) * 2**16 / (2*pi))``. The final ``X``, called
``M`` below, is the magnitude of the symbol sum (after the shift by 8) times the
CORDIC gain of about 1.647. Rounding in the angle table limits the angle to
about 4 steps of ``z``.

A 512-sample lag turns a residual offset ``f`` into a phase of
``2*pi*f*512/15.36 MHz``, so one step of ``z`` is about 0.46 Hz and the range is
plus and minus 15 kHz. In frequency-word units the error is ``ew = z << 7``
(23 bits).

PI filter and word
------------------

.. code-block:: text

   integ = wrap23(integ + rnd(ew, KI))
   word  = sext32(wrap23(integ + rnd(ew, KP)))

``wrap23`` keeps the low 23 bits as a signed value. The integrator and the word
wrap by 30 kHz at plus and minus 15 kHz instead of clamping, because the
discriminator itself repeats every 30 kHz. With a clamp, a loop that had
drifted to one end of its range could lock 16 kHz away from the signal and stay
there; with the wrap it passes through the end and settles on the signal.

The update of symbol ``nL`` takes effect at update point ``U``, when sample
``nL + 4`` is in slot 0, so ``W(nL+4)`` is the new word. At ``U``:

1. the effective source takes the value of ``LOOP_SRC``;
2. with the own loop selected (``KP``, ``KI`` and ``THRESH`` are read between the
   end of the symbol and ``U``), the filter is updated unless the symbol is held,
   and the applied word becomes ``word``. A symbol is held when it is not clean
   or when ``M < THRESH``, so that symbols without signal, such as the idle
   symbols of a lightly loaded cell, do not steer the loop. A held symbol
   changes neither ``integ`` nor the applied word. A zero sum gives an angle
   of 18182 (every table step in one direction), so the reset value of
   ``THRESH`` is 1, which holds it. ``LOOP_HOLD`` shows the
   hold decision of the last update point in either mode;
3. with ``fw_in`` selected, the applied word and the integrator take the last
   word received on ``fw_in`` (``integ`` takes its low 23 bits);
4. ``fw_out`` carries the applied word and ``fw_out_valid`` pulses once, in both
   modes and whether or not the word changed. An uplink instance that was reset
   therefore receives the word within one symbol.

While ``fw_in`` is selected, every ``fw_in_valid`` also loads the applied word
and the integrator at once and sends the word on ``fw_out``, so a later switch
back to the own loop starts from the word in use. The last ``fw_in`` word is kept
in either mode.

The register bank also keeps a sticky record of the hold decisions,
``HOLD_SEEN`` in bit 6 of ``STATUS``. It is set at every update point whose
symbol is held, with either source selected, and it stays set until the host
clears it. The host reads ``STATUS`` far less often than once a symbol (548
samples take about 36 us), and ``LOOP_HOLD`` shows only the last update point,
so without the flag the host cannot tell whether the loop held any symbol since
its last look. The frequency loop gives the register bank a pulse in the cycle
of every update point whose symbol is held (``hold_point``), and the flag is
loaded at the edge that ends that cycle, the same edge that loads
``LOOP_HOLD``. The flag is an ordinary register of the bank, cleared by the
core reset and stitched into a ``clk`` scan chain like the others. Release 2.2
added it, with the revision 0x02 in ``ID``, as a metal-only change on release
2.1's layout. The interface specification gives the register bit, its clear,
and the outcome of a clear that meets a held symbol.

Capture
=======

When armed, capture writes the residual and echo estimate of each branch of
the next 512 accepted samples into word 0 to 511 of that branch's 512x64
memory, then stops and sets ``CAP_DONE``, which the next arm clears. The host
reads the memories through the capture window. A capture word reads what was
last written into it, which is unknown after power-up. Neither the core reset
nor an arm clears it.

Memories and schedule
=====================

Every memory is single-port and does at most one access per cycle. The
accesses of a period are at fixed slots. An access in slot ``k`` is clocked
into the macro at the edge that ends slot ``k``.

.. list-table::
   :header-rows: 1

   * - memory
     - slot
     - access
     - read data taken
   * - reference (256x32, one per transmit branch)
     - 0
     - read ``x(q-1-D)``
     - end of slot 1
   * - reference
     - 5
     - write ``x(q)``
     -
   * - correlator (512x32, one per receive branch)
     - 1
     - read ``y(n-512)``
     - end of slot 3, into ``delayed0`` and ``delayed1``
   * - correlator
     - 2
     - none
     -
   * - correlator
     - 3
     - write ``y(n)``
     -
   * - capture (512x64, one per receive branch)
     - 1
     - write residual and echo, while armed
     -
   * - capture
     - 2 to 7 and idle cycles while armed or running, any cycle otherwise
     - host read
     - two edges after the read, into ``captured0`` or ``captured1``

The 512-word memories give their read data 6.4 to 6.8 ns after the clock at
the slow corner, which leaves too little of a 7.0 ns cycle for setup,
uncertainty and OCV. Their reads are therefore
two-cycle reads: the word is taken at the second edge after the access, and
the constraints time it as a two-cycle path. A macro launches new data on
``A_DOUT`` at every access, read or write, so the schedule must keep the edge
between the read and the capture free of any access to that macro. The
exception would otherwise hide the second access.

The correlator reads in slot 1, makes no access in slot 2 and takes the word
with its write at the end of slot 3. The data that the write launches at that
edge must then arrive after the registers' hold time, which is an ordinary
hold check and is timed as one (section "Speed grades").

The capture memories are written in slot 1 while capture runs. A host read in
slot 0 would have that write between its access and its data, and a read in
slot 1 would meet it, so while capture is armed or running a host read that
comes in slot 0 or 1 waits and is made in slot 2. The arm pulse counts as
running, because it makes slot 1 of the same period a capture write. With
capture idle a host read is made in the cycle it arrives. The core answers a
``CAP_LO`` read three cycles after other reads (the capture request, the
two-cycle read and the load into ``captured0`` or ``captured1``), and one or
two cycles later still when it waits for slot 2. The register bank passes the
capture word to the bridge in the cycle of that answer, without a register of
its own.

The reference memories keep one-cycle reads.

The lane schedule runs one register stage behind the central slot counter.
In lane time, tap ``k`` is selected in slot ``k`` and its product passes the
operand, multiplier, combine and accumulate stages, so the sums of job ``q`` are
complete four slots after the last selection. The broadcast is read at slot 0
of period ``q-1``, registered at the memory at slot 1, in the central broadcast
register at slot 2 and in the lane clones at slot 3, and it is loaded into each
lane's operand register at the end of the period, ready for job ``q``. The echo
register in the receive path takes lane 0's lag-0 sums at slot 4, between the
last write of job ``q`` and the first of job ``q+1``.

.. list-table:: Lane schedule, period ``q``, lane time
   :header-rows: 1

   * - slot
     - select and multiply
     - accumulate
     - other
   * - 0
     - tap 0, lag ``2l``, rx 0, tx 0
     - lag ``2l+1`` rx 0 of job ``q-1`` (at minimum spacing)
     - tap 0 updated
   * - 1
     - tap 1
     - lag ``2l+1`` rx 1 of job ``q-1``, first term
     - tap 1 updated
   * - 2
     - tap 2
     - lag ``2l+1`` rx 1 of job ``q-1`` complete
     - tap 2 updated
   * - 3
     - tap 3
     - lag ``2l`` rx 0, first term, with own ``s[2l+1]``
     - carry-in of ``s[2l+2]`` from lane ``l+1``
   * - 4
     - tap 4, lag ``2l+1``
     - lag ``2l`` rx 0 complete
     -
   * - 5
     - tap 5
     - lag ``2l`` rx 1, first term
     -
   * - 6
     - tap 6
     - lag ``2l`` rx 1 complete
     - error sign and regressor shift
   * - 7
     - tap 7
     - lag ``2l+1`` rx 0, first term, with the carry-in
     - operand loaded for job ``q+1``; update term of tap 0
   * - 8 to 10
     -
     - lag ``2l+1`` finishes
     -

Each sum reads its neighbour before the neighbour overwrites it: the own
``s[2l+1]`` is read at slots 3 and 5 and written at slots 8 and 10, and lane
``l+1``'s ``s[2l+2]``, written at slots 4 and 6, is copied into the carry-in
register at slot 3. The schedule fits a spacing of 8 cycles with two cycles to
spare before the echo register takes the result, and a longer spacing only adds
idle cycles.

Latency
=======

A receive sample accepted in cycle ``T`` leaves in cycle ``T+6``, against the
limit of 8. The echo of transmit sample ``m`` is first cancelled in receive
sample ``m+4``. At 8-cycle spacing that sample arrives 26 cycles after
``x(m)`` left and sample ``m+3``, which does not use it, arrives 18 cycles after,
so the smallest ``N`` for which every receive sample arriving ``N`` or more cycles
after a transmit sample left is cancelled with it is 19. The testbench reports
this figure as ``ref_to_cancel_cycles``.

In general ``N`` is the sum of the three gaps that follow sample ``m``, less 5,
because sample ``m`` leaves 6 cycles after it arrived. The schedule is the same
at both clocks, so the figure depends only on the gaps in cycles:

.. list-table::
   :header-rows: 1

   * - stream
     - gaps in cycles
     - ``N``
   * - full rate
     - 8
     - 19
   * - 9-cycle spacing, the bench's slowest stream
     - 9
     - 22
   * - 15.36 MSps at 7.0 ns
     - 9 and 10, at most one 10 in any three
     - 23

All are within the limit of 24, which holds for any stream whose three
consecutive gaps add up to 29 cycles or less. A steady 10-cycle stream
(14.3 MSps at 7.0 ns), slower than the converter, would give 25.

Both latencies are measured on the RTL and on the synthesised and routed
netlists, at 8-cycle and 9-cycle spacing at 8.0 ns and with the 15.36 MSps
stream at 7.0 ns. The table is in the verification document, section
"Latency measurements".

Size
====

The lane count ``LANES`` is the sizing parameter (4 to 12). The trial
synthesis (run records, "Trial synthesis") counted 105,300 cells at 8 lanes,
124,359 at 10 and 144,551 at 12, so a lane costs about 9,800 cells and the rest
of the block about 26,500. ``LANES`` is 8, the count nearest the planned
105,000 cells. The plan's estimate was 7,200 cells a lane; the count of each
unit is in the run record.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - domain
   * - ``clk``
     - 7.0 ns or 8.0 ns
     - 40 ns
     - 0.21 ns or 0.24 ns, 1.2 ns in shift
     - everything but the APB side of the bridge
   * - ``apb_clk``
     - 20 ns
     - 40 ns
     - 0.6 ns, 1.2 ns in shift
     - APB side of the bridge

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner (1.32 V, -40 C). The two clocks are asynchronous. The only signals
that cross are the bridge's request and acknowledge levels, the two reset-state
copies, which each pass a two-flop synchroniser, and the held address, data,
direction and read data, which are stable while the level that qualifies them
is high. The constraints bound each crossing path, and the release of each
reset, by one functional ``clk`` period of the grade (7.0 or 8.0 ns) in both
modes, with the clock latencies ignored, and do not check hold on them.

Port budgets leave the following for the logic inside the block, after the
setup uncertainty:

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside at 7.0 ns
     - inside at 8.0 ns
     - first or last register
   * - receive samples
     - 3.2 ns
     - 3.59 ns
     - 4.56 ns
     - input register, acceptance logic on ``rx_valid``
   * - transmit samples
     - 3.2 ns
     - 3.59 ns
     - 4.56 ns
     - output register
   * - frequency word
     - 4.0 ns
     - 2.79 ns
     - 3.76 ns
     - ``fw_in`` capture, ``fw_out`` register
   * - APB
     - 9.0 ns
     - 10.4 ns at 20 ns
     - 10.4 ns at 20 ns
     - held APB registers, ``apb_prdata`` register

``rx_valid`` drives the acceptance decision, which enables the 48 input
flops; it is the one input path with logic in front of its registers.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, both clocks run at 25 MHz, every clock gate is open and the
reset synchronisers are bypassed. Sixteen scan chains run from ``scan_in`` to
``scan_out``: chains 0 to 14 on ``clk`` and chain 15 on ``apb_clk``, so no chain
mixes clocks.

Speed grades
------------

One layout, built with the 7.0 ns constraints, is signed off at both clocks.
The constraints of each mode are read after a small file of the grade
(``constraints/grade_143.sdc`` or ``constraints/grade_125.sdc``), which sets
the core period, its setup uncertainty and the bound on crossings. In ``func``
the two-cycle reads (``constraints/multicycle.sdc``) are read last.

.. list-table::
   :header-rows: 1

   * - sign-off configuration
     - ``clk`` period
     - setup uncertainty
     - crossings and reset release
     - limits
   * - ``tarawera_ecr_143``
     - 7.0 ns (142.9 MHz)
     - 0.21 ns
     - 7.0 ns
     - the grade's own targets
   * - ``tarawera_ecr``
     - 8.0 ns (125 MHz)
     - 0.24 ns
     - 8.0 ns
     - the statement of work's targets

Both grades have the same latencies in cycles, 6 from receive to transmit and
at most 24 from reference to cancellation, and both take one sample every 8
cycles at full rate. ``apb_clk`` stays at 20 ns and the shift clocks
at 40 ns. Slack and power at each grade come from the sign-off runs and are
given in the README.

The 512-word memories' reads are the only multicycle paths. Their exceptions
are given through the ``A_DOUT`` pins of the four macros, since every bit of
``A_DOUT`` ends at its unit's read data registers and nowhere else. Setup is
checked at the second edge after the access (``set_multicycle_path 2
-setup``). Hold is moved back to the access edge itself (``set_multicycle_path
1 -hold``), as for a one-cycle path, because the registers must not take data
that the access launches at that same edge. The exceptions are sound only
while the schedule of the section "Memories and schedule" keeps the edge
between each read and its capture free of any access to that macro. The checks
inside the design hold the schedule to that (verification document, "Checks
inside the design").

Clock gating
------------

Every clock gate is an ``ecr_clock_gate`` around the kit's latch-based gating
cell ``sg13g2_slgcp_1``. The latch takes the enable while the clock is low, so
a glitch on the enable never reaches the gated clock, and ``test_enable``,
tied to ``scan_en``, holds the gate open in ``shift``. Each enable also has
the term ``!rst_n``. The registers reset asynchronously, but a simulation that
starts with the reset already low sees no reset edge and sets a register only
at a clock edge, which the gate must then pass.

Each lane's gate on ``clk`` is open while its pair of lanes is active, for
three cycles after local slot 7 so that the last sums complete, and for a
host write to one of its taps. Behind it, each tap has a gate that opens for
a host write to that tap or for the update in its slot.

Registers that load once a period have a gate of their own on ``clk``, beside
the lane gate, with the load condition as enable, and no hold multiplexer. A
flop clocked in every cycle draws about 4.6 uW at the workload even when its
data holds, and about 1.1 uW behind such a gate. The table lists every one of
these gates. ``active`` and ``phase`` are the pair's clones, one register
behind the central slot counter.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - enable (with ``!rst_n``)
   * - each lane's ``carry``
     - 104
     - ``active && phase == 3``
   * - each lane's ``regressor_lag_even``, ``regressor_lag_odd``,
       ``lane_error_sign``, ``lane_update_enable``
     - 117
     - ``active && phase == 6``
   * - each lane's ``operand``
     - 56
     - ``active && phase == 7``
   * - each lane's sum slice ``s = {lag, branch}``, four gates
     - 52 each
     - ``combined_tag[3] && combined_tag[0] && combined_tag[2:1] == s``
   * - each pair's clone of the broadcast
     - 56
     - central ``slot == 3``
   * - regressor head stages ``regressor_1``, ``regressor_2``
     - 112
     - pair 0 ``active && phase == 6``
   * - each lane's tap read register
     - 48
     - its input differs from it

``combined_tag`` is ``{active, phase}`` of the product in the combine stage,
so the slices load exactly at their writes. The broadcast register changes
only at the end of central slot 2, which slot 3 always follows, so the clone
loaded at slot 3 equals a copy taken in every cycle. The tap read register
loads only when its input differs, so it also equals a copy taken in every
cycle. Every enable inside a lane implies the lane gate's enable, so the new
gates sit beside the lane gate on ``clk`` rather than behind it.

Each tap's data input is an AND-OR rather than a multiplexer: the host's data
when the host writes the tap, the updater's result when the update fires in
the tap's slot and the host is not writing it, and zero otherwise. The tap
gate opens only for one of these two terms, so the loaded value is unchanged.
The updater serves a different tap in every slot and its result changes in
every cycle, and this keeps that change off the other seven taps' inputs.

Spare cells
===========

From release 2.1 the layout carries spare cells, so that a late fix to the
block changes only metal. The spare set is part of the layout, not of the
RTL: the flow adds it after global placement, and the netlist that synthesis
writes has none of it.

Every spare cell, its tie cells and its tie nets are named ``spare_*``, so one
pattern finds them all, and a later metal-only ECO's frozen check excludes
them by that name. A group is named by its row and column in the group grid,
``spare_rR_cCC``, and each cell by the group, its kind and a count, for
example ``spare_r3_c07_nand2_1``.

Every input of a spare cell is tied low through one of its group's
``sg13g2_tielo`` cells, each of which drives at most eight inputs, the kit's
fanout limit, and every output is left open. A lane group has 37 inputs and
five tie-low cells, a north group 24 inputs and three. Each group also has one
``sg13g2_tiehi``. A spare flop takes no clock from the tree: its ``CLK``,
``D``, ``SCD`` and ``SCE`` are tied low, and its ``RESET_B`` too, so it is held
in reset, reads 0 in simulation and in test, and never toggles. The
``sg13g2_tiehi`` serves a fix that needs a constant 1. Spare flops are not on
the scan chains; the scan check names them as its one exception, since a flop
without a clock cannot shift. A fix that uses a spare flop connects its reset
to the synchronised core reset, never to the ``rst_n`` port, because a flop
reset straight from the port would leave reset without the synchroniser's
release. It takes its clock from a leaf of the ungated ``clk`` tree. The
kit's fanout limit of 8 holds on clock nets too, and the tree builder gives
its leaves 8 sinks, so the flop needs a leaf with at most 7, or a spare buffer
between the leaf and its clock pin. A fix that
stitches the flop into a chain regenerates the scan patterns.

Spare cells are kept out of timing repair and resizing. Their dynamic power
is nil, and their leakage is a fraction of a milliwatt.

The cell kinds cover the fixes that a metal-only ECO of this design has most
often to make: a changed condition (two-input NAND and NOR, AND-OR and
AND-OR-invert), a polarity or drive fix (inverter and buffer at drive 4), a
changed select (multiplexer), a parity or compare bit (XOR) and a new register
stage (the scan flop that the design's flops already use).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a lane group
     - in a north group
   * - two-input NAND
     - ``sg13g2_nand2_2``
     - 3
     - 2
   * - two-input NOR
     - ``sg13g2_nor2_2``
     - 3
     - 1
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 1
     - 1
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - 1
   * - inverter
     - ``sg13g2_inv_4``
     - 2
     - 1
   * - buffer
     - ``sg13g2_buf_4``
     - 2
     - 1
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - 1
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
   * - spare cells in a group
     -
     - 16
     - 10

The groups stand on a grid of 12 columns by 8 rows over the core, at a pitch
of 197.5 um by 185.2 um, each at the centre of its grid cell. Every point of
the core then has a group within 135 um, and every register and every SRAM
pin within the 150 um that a fix can reach without a long new wire. The six
south rows lie in the lane band, which holds the lanes, the spine and the
receive path, where most fixes fall; their 72 groups are lane groups. The two
north rows hold the SRAMs, their channels, the capture unit, the loop and the
host; their 24 groups are north groups. A group whose grid point falls on a
memory or its halo moves to the nearest place where the whole group clears
every halo. Under the capture memories that is their pin channel to the
south. On the correlator memories it is the strip of rows between their halo
and the capture memories' halo to the north, and the groups of the row below
serve the correlator memories' pins.

That gives 1,392 spare cells (1,152 in lane groups and 240 in north groups),
of them 168 flops, and 528 tie cells: 1,920 cells, 1.7% of the 111,082 cells
that release 2.0 placed. The flow's spare script writes the list of every
spare cell with its kind, name and place, which is a hand-off file, and the
layout check holds every register and SRAM pin within 150 um of a group.

Floorplan
=========

The outline is a rectangle of 1.6:1 sized for 63% starting utilisation
(standard cells and macros over the core). At 8 lanes the netlist holds
1.654 mm2 of cells, every flop counted as the scan flop that replaces it, and
0.559 mm2 of SRAM, so the core is 3.51 mm2, 2370.24 by 1481.76 um, inside a die
of 2390.40 by 1504.44 um. These figures were fixed at RTL freeze. The flow's
settings hold the core size, and the floorplan check holds the die and core to
them exactly, so the outline no longer follows each synthesis. Release 2.0's
netlist, without the hold multiplexers, starts placement at 60.9% in the same
outline.

The data flow runs from the south pins through the lanes and back out, so the
lanes, the receive path and the NCO, which hold 87% of the cell area, take the
south band. The band is 70% of the core height, the upper limit of its
setting, and placement lets the lanes spread north around the reference
memories. The memories are placed by query:

.. list-table::
   :header-rows: 1

   * - memories
     - place
     - reason
   * - ``u_ref_sram0``, ``u_ref_sram1``
     - side by side astride the centre line, just north of the lane band
     - the broadcast starts at their read registers in the spine
   * - ``u_cap_sram0``, ``u_cap_sram1``
     - north-west and north-east corners, against the north edge
     - leaves the north edge between them for the 149 north pins
   * - ``u_cor_sram0``, ``u_cor_sram1``
     - under the capture memories, against the west and east edges, with a
       channel of 60 um under each capture memory for its pins
     - the correlators sit beside them

Every memory is in R0, so its pins face south towards the logic, with a halo
of 20 um and channels of at least 40 um. The 108 south pins are centred on
``clk`` and ``rst_n`` at a pitch of 4.8 um, ``rx_*`` to the west and ``tx_*`` to
the east, in the order of the interface table. Signals route on Metal1 to
Metal5. The grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins; Metal5 straps cross each
memory's Metal4 supply pins. TopMetal2 is left to the chip.

Registers that take SRAM read data are placed at the SRAM's pins after global
placement, and each lane's lag-0 partial-sum registers beside their adder. The
long wire to the next lane is then on the carry side, which has the whole
period, rather than behind the adder.

The ``clk`` tree starts at the south-centre pin and reaches about 12,400
flops, the 141 clock gates and the six memories. The root buffer of each tree
is placed in the row next to its pin, so the wire from the pin is short and a
timer of the hand-off views, which drives the pin with a ramp, sees the same
clock as flat timing. The kit's fanout limit of 8 binds the tree too. Each
SRAM's clock pin is driven from two buffer levels higher in the tree than the
tree builder put it, so the SRAMs are clocked about 0.4 ns ahead of the
registers that take their read data. On the 8.0 ns layouts of the earlier
releases the paths into the SRAMs kept more than 0.8 ns. The ``apb_clk`` tree
is small and stays in the north centre.

The flow extracts each routed stage as sign-off does (the kit's nominal rules,
the slow corner at 1.12 and the fast corner at 0.88 times the nominal
capacitance) and times each mode on its own. Its last report agreed with
sign-off within 1 ps on closure-02 and closure-04. Repair on estimates aims
0.1 ns past zero setup slack and 0.07 ns past zero hold slack. An ECO stage
repairs what is left on the extracted parasitics and keeps 0.05 ns of hold
slack at the fast corner for the chip's clock tree.

RTL structure
=============

The RTL is in ``rtl/``, one module per file. Every module in the ``clk``
domain takes ``clk`` and ``rst_n``, the synchronised core reset (active low,
asserted asynchronously). Two-branch buses pack branch 0 I, branch 0 Q,
branch 1 I, branch 1 Q from bit 0 upwards. ``slot`` is the central slot
counter: 0 to 7 in a period, 8 while idle.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - ports besides ``clk`` and ``rst_n``
   * - ``tarawera_ecr``
     - top
     - the ports of the interface specification; parameter ``LANES``
   * - ``ecr_rx_path``
     - ``u_rx_path``
     - in ``rx_valid``, ``rx_data[47:0]``, ``echo_sum[103:0]``,
       ``nco_cos[13:0]``, ``nco_sin[13:0]``, ``gain[15:0]``; out ``slot[3:0]``,
       ``sample_index[9:0]`` (``min(n, 1023)`` during period ``n``),
       ``overrun`` (pulse), ``residual[63:0]``, ``echo[63:0]``,
       ``derot[63:0]``, ``tx_valid``, ``tx_data[55:0]``, ``tx_clip[1:0]``
       (clip flag of each branch, with ``tx_valid``)
   * - ``ecr_nco``
     - ``u_nco``
     - in ``slot``, ``word[31:0]``; out ``cos[13:0]``, ``sin[13:0]``, registered
       at the end of slot 0 for the sample in its residual stage
   * - ``ecr_ref_delay``
     - ``u_ref_delay``
     - in ``slot``, ``tx_data[55:0]``, ``delay[7:0]``; out ``bcast[55:0]``, the
       central broadcast register, loaded at the end of slot 2; holds
       ``u_ref_sram0`` and ``u_ref_sram1``
   * - ``ecr_canceller``
     - ``u_canceller``
     - in ``slot``, ``bcast[55:0]``, ``error_sign[3:0]`` (the residual's sign
       bits, branch 0 I at bit 0), ``adapt``, ``freeze``, ``step[3:0]``,
       ``delay[7:0]``, ``sample_index[9:0]``, ``tap_index[7:0]``,
       ``tap_wdata[47:0]``, ``tap_write``, ``scan_en``; out ``echo_sum[103:0]``
       (lane 0's lag-0 sums, 26 bits each), ``tap_rdata[47:0]`` (tap
       ``tap_index``), ``tap_sat`` (pulse); holds the clones and the lanes
   * - ``ecr_lane``
     - ``g_lane[l].u_lane``
     - one lane: taps, multiplier, updater, sums, regressor stages
   * - ``ecr_freq_loop``
     - ``u_freq_loop``
     - in ``slot``, ``derot[63:0]``, ``sample_index[9:0]``, ``symlen[9:0]``,
       ``kp[3:0]``, ``ki[3:0]``, ``thresh[23:0]``, ``loop_src``,
       ``fw_in_valid``, ``fw_in[31:0]``; out ``word[31:0]`` (applied),
       ``fw_out_valid``, ``fw_out[31:0]``, ``integ[22:0]``, ``loop_hold``,
       ``hold_point`` (pulse at an update point whose symbol is held),
       ``src_eff``; holds ``u_cor_sram0`` and ``u_cor_sram1``
   * - ``ecr_capture``
     - ``u_capture``
     - in ``slot``, ``residual[63:0]``, ``echo[63:0]``, ``arm`` (pulse),
       ``read_request`` (pulse), ``read_address[9:0]``; out ``read_ack``
       (pulse, with ``read_data[63:0]`` valid), ``busy``, ``done``; holds
       ``u_cap_sram0`` and ``u_cap_sram1``
   * - ``ecr_regs``
     - ``u_regs``
     - in ``request`` (pulse), ``address[11:0]``, ``write_data[31:0]``,
       ``write``; out ``ack`` (pulse, with ``read_data[31:0]``); the register
       fields as outputs and the status, tap and capture signals above
   * - ``ecr_apb_bridge``
     - ``u_apb_bridge``
     - ``apb_clk``, ``apb_rst_n`` (synchronised), the APB ports,
       ``core_rst_n`` (synchronised); core side ``request``, ``address``,
       ``write_data``, ``write``, ``ack``, ``read_data`` as ``ecr_regs``
   * - ``ecr_sram_256x32``, ``ecr_sram_512x32``, ``ecr_sram_512x64``
     - ``u_*_sram0``, ``u_*_sram1``
     - ``enable``, ``write``, ``address``, ``write_data``, ``read_data``; the
       macro inside is ``u_macro``, with BIST off, full bit masks and
       ``A_DLY`` high
   * - ``ecr_clock_gate``
     - ``u_*_gate``
     - ``enable``, ``test_enable``, ``gated_clk``; wraps ``sg13g2_slgcp_1``
   * - ``ecr_sync``
     - ``u_*_sync``
     - ``d``, ``q``; two flops, parameter ``RESET_VALUE``
   * - ``ecr_reset_sync``
     - ``u_*_reset_sync``
     - ``reset_n_in``, ``test_mode``, ``reset_n_out``
