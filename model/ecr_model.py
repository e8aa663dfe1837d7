"""Bit-exact sample-level model of tarawera-ecr."""

import math

import numpy as np

MASK32 = (1 << 32) - 1
TAP_LIMIT = (1 << 23) - 1

ID_VALUE = 0x45435202

# register addresses
ID = 0x000
CONFIG = 0x004
CTRL = 0x008
STEP = 0x00C
DELAY = 0x010
GAIN = 0x014
SYMLEN = 0x018
LOOP = 0x01C
THRESH = 0x020
STATUS = 0x024
FREQ = 0x028
INTEG = 0x02C
TAP_INDEX = 0x030
TAP_WI = 0x034
TAP_WQ = 0x038
TAP_CMD = 0x03C
TAP_RI = 0x040
TAP_RQ = 0x044
CAP_CTRL = 0x048
CAP_ADDR = 0x04C
CAP_LO = 0x050
CAP_HI = 0x054
TX_CLIP = 0x058

# CTRL and STATUS bits
ADAPT = 1 << 0
FREEZE = 1 << 1
LOOP_SRC = 1 << 2
OVERRUN = 1 << 0
TAP_SAT = 1 << 1
CAP_BUSY = 1 << 2
CAP_DONE = 1 << 3
LOOP_HOLD = 1 << 4
SRC = 1 << 5
HOLD_SEEN = 1 << 6

CLIP_LIMIT = 0xFFFF

SAMPLE_RATE = 15.36e6
MINIMUM_SPACING = 8
REFERENCE_WORDS = 256
CORRELATOR_LAG = 512
CAPTURE_WORDS = 512

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

QUARTER_TABLE = tuple(
    math.floor(8191 * math.sin(math.pi * (2 * t + 1) / 1024) + 0.5) for t in range(256)
)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def rnd_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def sat_array(values, width):
    top = (1 << (width - 1)) - 1
    return np.clip(values, -top - 1, top)


def hertz_to_word(hertz):
    return wrap(round(hertz * 2**32 / SAMPLE_RATE), 32) & MASK32


def word_to_hertz(word):
    return wrap(word, 32) * SAMPLE_RATE / 2**32


def unpack_samples(data, count, width):
    mask = (1 << width) - 1
    fields = [wrap((data >> (width * k)) & mask, width) for k in range(2 * count)]
    return [(fields[2 * k], fields[2 * k + 1]) for k in range(count)]


def pack_samples(samples, width):
    mask = (1 << width) - 1
    data = 0
    for index, (real, imag) in enumerate(samples):
        data |= (real & mask) << (width * 2 * index)
        data |= (imag & mask) << (width * (2 * index + 1))
    return data


def nco_lookup(phase):
    """Return (cos, sin) for a 32-bit phase."""
    step = phase >> 22
    quadrant = step >> 8
    index = step & 255
    low = QUARTER_TABLE[index]
    high = QUARTER_TABLE[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def cordic(real, imag):
    """Vectoring CORDIC on a 32-bit correlation; returns (magnitude, angle)."""
    x = rnd(real, 8)
    y = rnd(imag, 8)
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    else:
        angle = 0
    for shift, step in enumerate(CORDIC_ANGLES):
        dx = rnd(y, shift)
        dy = rnd(x, shift)
        if y >= 0:
            x, y, angle = x + dx, y - dy, angle + step
        else:
            x, y, angle = x - dx, y + dy, angle - step
        assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)
    return x, wrap(angle, 16)


def loop_filter(integ, angle, kp, ki):
    """One PI step; returns the new integrator and the 32-bit word."""
    error = angle << 7
    integ = wrap(integ + rnd(error, ki), 23)
    word = wrap(integ + rnd(error, kp), 23) & MASK32
    return integ, word


class EcrModel:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.lags = 2 * lanes
        self.reset()

    def reset(self):
        lags = self.lags

        # registers
        self.ctrl = ADAPT
        self.step = 8
        self.delay = 0
        self.gain = 4096
        self.symlen = 548
        self.loop = 0x203
        self.thresh = 1
        self.tap_index = 0
        self.tap_write_i = 0
        self.tap_write_q = 0
        self.cap_addr = 0
        self.overrun = False
        self.tap_sat = False
        self.tap_snapshot = (0, 0)
        self.cap_snapshot = 0
        self.tx_clip = [0, 0]

        # sample stream
        self.sample = 0
        self.last_cycle = None

        # canceller, arrays indexed [rx branch i][tx branch j][lag d]
        self.taps_re = np.zeros((2, 2, lags), dtype=np.int64)
        self.taps_im = np.zeros((2, 2, lags), dtype=np.int64)
        self.sums_re = np.zeros((2, lags), dtype=np.int64)
        self.sums_im = np.zeros((2, lags), dtype=np.int64)
        self.lag0_history = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.broadcast_next = np.zeros((2, 2), dtype=np.int64)
        self.broadcast_re = np.zeros((2, lags + 2), dtype=np.int64)
        self.broadcast_im = np.zeros((2, lags + 2), dtype=np.int64)
        self.pending_update = None

        # reference delay memory, one per tx branch
        self.reference = [[(0, 0)] * REFERENCE_WORDS for _ in range(2)]
        self.reference_written = 0

        # NCO and frequency loop
        self.phase = 0
        self.word = 0
        self.integ = 0
        self.source = 0
        self.loop_hold = False
        self.hold_seen = False
        self.last_fw_in = 0
        self.correlator = [[(0, 0)] * CORRELATOR_LAG for _ in range(2)]
        self.correlator_written = 0
        self.symbol_count = 0
        self.symbol_first = 0
        self.correlation = (0, 0)
        self.discriminator = None
        self.update_sample = None
        self.fw_out = []

        # capture memory, None where never written
        self.capture = [[None] * CAPTURE_WORDS for _ in range(2)]
        self.capture_busy = False
        self.capture_done = False
        self.capture_word = 0

        # last sample, for the case generator
        self.last_residual = None
        self.last_echo = None
        self.last_clip = (False, False)

    # ------------------------------------------------------------------
    # sample stream

    def receive(self, cycle, rx_data, clip_clear=False, hold_clear=False):
        """Accept or drop one receive beat; return tx_data or None.

        clip_clear is a TX_CLIP write that the core performs in the cycle in
        which this sample's transmit beat leaves. The clear comes first and the
        sample's clip is counted after it.

        hold_clear is a STATUS write with bit 6 set that the core performs in
        the cycle of the update point that this sample starts. A held symbol
        there wins, so HOLD_SEEN stays set.
        """
        if self.last_cycle is not None and cycle - self.last_cycle < MINIMUM_SPACING:
            if clip_clear or hold_clear:
                raise ValueError("a dropped beat has no transmit beat or update point for a clear to meet")
            self.overrun = True
            return None
        self.last_cycle = cycle
        n = self.sample
        received = unpack_samples(rx_data, 2, 12)

        if hold_clear and self.update_sample != n:
            raise ValueError(f"sample {n} starts no update point for a HOLD_SEEN clear to meet")
        if self.update_sample == n:
            if hold_clear:
                self.hold_seen = False
            self._update_point()

        # echo and residual
        echo = [
            (sat(rnd(self.lag0_history[0][2 * i], 3), 16), sat(rnd(self.lag0_history[0][2 * i + 1], 3), 16))
            for i in range(2)
        ]
        residual = [
            (sat((received[i][0] << 4) - echo[i][0], 16), sat((received[i][1] << 4) - echo[i][1], 16))
            for i in range(2)
        ]

        # de-rotator, NCO advance and gain
        cos, sin = nco_lookup(self.phase)
        derotated = []
        for real, imag in residual:
            derotated.append((
                sat(rnd(real * cos + imag * sin, 13), 16),
                sat(rnd(imag * cos - real * sin, 13), 16),
            ))
        self.phase = (self.phase + self.word) & MASK32
        rounded = [(rnd(real * self.gain, 14), rnd(imag * self.gain, 14)) for real, imag in derotated]
        transmit = [(sat(real, 14), sat(imag, 14)) for real, imag in rounded]

        # clip counters, one count per branch for I, Q or both
        clipped = tuple(rounded[j] != transmit[j] for j in range(2))
        if clip_clear:
            self.tx_clip = [0, 0]
        for j in range(2):
            if clipped[j]:
                self.tx_clip[j] = min(self.tx_clip[j] + 1, CLIP_LIMIT)

        self._correlate(n, derotated)
        self._cancel(n, residual)
        self._reference(n, transmit)

        if self.capture_busy:
            for i in range(2):
                self.capture[i][self.capture_word] = (
                    (residual[i][0] & 0xFFFF)
                    | (residual[i][1] & 0xFFFF) << 16
                    | (echo[i][0] & 0xFFFF) << 32
                    | (echo[i][1] & 0xFFFF) << 48
                )
            self.capture_word += 1
            if self.capture_word == CAPTURE_WORDS:
                self.capture_busy = False
                self.capture_done = True

        self.last_residual = residual
        self.last_echo = echo
        self.last_clip = clipped
        self.sample = n + 1
        return pack_samples(transmit, 14)

    def receive_fw_in(self, word):
        """fw_in beat in slot 3 of the current period."""
        word &= MASK32
        self.last_fw_in = word
        if self.source:
            self.word = word
            self.integ = wrap(word, 23)
            self.fw_out.append(word)

    # ------------------------------------------------------------------
    # canceller

    def _cancel(self, n, residual):
        lags = self.lags

        # job n with the broadcast read in period n-1
        broadcast = self.broadcast_next
        self.broadcast_re[:, 1:] = self.broadcast_re[:, :-1].copy()
        self.broadcast_im[:, 1:] = self.broadcast_im[:, :-1].copy()
        self.broadcast_re[:, 0] = broadcast[:, 0]
        self.broadcast_im[:, 0] = broadcast[:, 1]

        taps_re = sat_array(rnd_array(self.taps_re, 10), 14)
        taps_im = sat_array(rnd_array(self.taps_im, 10), 14)
        b_re = broadcast[:, 0].reshape(1, 2, 1)
        b_im = broadcast[:, 1].reshape(1, 2, 1)
        products_re = rnd_array(taps_re * b_re - taps_im * b_im, 8).sum(axis=1)
        products_im = rnd_array(taps_re * b_im + taps_im * b_re, 8).sum(axis=1)
        carry_re = np.zeros((2, lags), dtype=np.int64)
        carry_im = np.zeros((2, lags), dtype=np.int64)
        carry_re[:, :-1] = self.sums_re[:, 1:]
        carry_im[:, :-1] = self.sums_im[:, 1:]
        self.sums_re = products_re + carry_re
        self.sums_im = products_im + carry_im
        assert np.abs(self.sums_re).max() < (1 << 25) and np.abs(self.sums_im).max() < (1 << 25)
        self.lag0_history = [
            self.lag0_history[1],
            (int(self.sums_re[0, 0]), int(self.sums_im[0, 0]), int(self.sums_re[1, 0]), int(self.sums_im[1, 0])),
        ]

        # update of sample n-1, after job n
        if self.pending_update is not None:
            update_re, update_im = self.pending_update
            self.taps_re = self._clamp(self.taps_re + update_re)
            self.taps_im = self._clamp(self.taps_im + update_im)
            self.pending_update = None

        # update of sample n, applied after job n+1
        enabled = (
            self.ctrl & ADAPT
            and not self.ctrl & FREEZE
            and min(n, 511) >= self.delay + lags + 4
        )
        if enabled:
            sign_re = np.array([-1 if residual[i][0] < 0 else 1 for i in range(2)], dtype=np.int64).reshape(2, 1, 1)
            sign_im = np.array([-1 if residual[i][1] < 0 else 1 for i in range(2)], dtype=np.int64).reshape(2, 1, 1)
            regressor_re = self.broadcast_re[:, 2:lags + 2].reshape(1, 2, lags)
            regressor_im = self.broadcast_im[:, 2:lags + 2].reshape(1, 2, lags)
            gradient_re = sign_re * regressor_re + sign_im * regressor_im
            gradient_im = sign_im * regressor_re - sign_re * regressor_im
            self.pending_update = (
                rnd_array(gradient_re << 10, self.step),
                rnd_array(gradient_im << 10, self.step),
            )

    def _clamp(self, taps):
        clamped = np.clip(taps, -TAP_LIMIT, TAP_LIMIT)
        if (clamped != taps).any():
            self.tap_sat = True
        return clamped

    def _reference(self, n, transmit):
        read_address = (n - 1 - self.delay) % REFERENCE_WORDS
        if self.delay + 1 > self.reference_written:
            self.broadcast_next = np.zeros((2, 2), dtype=np.int64)
        else:
            self.broadcast_next = np.array([self.reference[j][read_address] for j in range(2)], dtype=np.int64)
        for j in range(2):
            self.reference[j][n % REFERENCE_WORDS] = transmit[j]
        self.reference_written = min(self.reference_written + 1, REFERENCE_WORDS)

    def tap_location(self, index):
        lane, k = divmod(index, 8)
        return (k >> 1) & 1, k & 1, 2 * lane + (k >> 2)

    def tap(self, index):
        i, j, d = self.tap_location(index)
        return int(self.taps_re[i, j, d]), int(self.taps_im[i, j, d])

    # ------------------------------------------------------------------
    # frequency loop

    def _correlate(self, n, derotated):
        total_re, total_im = self.correlation
        if self.symbol_count == 0:
            self.symbol_first = n
            total_re, total_im = 0, 0
        address = n % CORRELATOR_LAG
        for i in range(2):
            if self.correlator_written >= CORRELATOR_LAG:
                old_re, old_im = self.correlator[i][address]
            else:
                old_re, old_im = 0, 0
            real, imag = derotated[i]
            total_re += rnd(real * old_re + imag * old_im, 12)
            total_im += rnd(imag * old_re - real * old_im, 12)
            self.correlator[i][address] = derotated[i]
        self.correlator_written = min(self.correlator_written + 1, CORRELATOR_LAG)
        self.correlation = (wrap(total_re, 32), wrap(total_im, 32))

        if self.symbol_count >= self.symlen - 1:
            magnitude, angle = cordic(*self.correlation)
            clean = self.symbol_first >= CORRELATOR_LAG
            self.discriminator = (magnitude, angle, clean)
            self.update_sample = n + 4
            self.symbol_count = 0
        else:
            self.symbol_count += 1

    def _update_point(self):
        magnitude, angle, clean = self.discriminator
        self.update_sample = None
        self.source = 1 if self.ctrl & LOOP_SRC else 0
        held = not clean or magnitude < self.thresh
        self.loop_hold = held
        self.hold_seen = self.hold_seen or held
        if self.source == 0:
            if not held:
                self.integ, self.word = loop_filter(self.integ, angle, self.loop & 0xF, (self.loop >> 8) & 0xF)
        else:
            self.word = self.last_fw_in
            self.integ = wrap(self.last_fw_in, 23)
        self.fw_out.append(self.word)

    # ------------------------------------------------------------------
    # register bank

    def status(self):
        return (
            (OVERRUN if self.overrun else 0)
            | (TAP_SAT if self.tap_sat else 0)
            | (CAP_BUSY if self.capture_busy else 0)
            | (CAP_DONE if self.capture_done else 0)
            | (LOOP_HOLD if self.loop_hold else 0)
            | (SRC if self.source else 0)
            | (HOLD_SEEN if self.hold_seen else 0)
        )

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address == CTRL:
            self.ctrl = data & 0x7
        elif address == STEP:
            self.step = data & 0xF
        elif address == DELAY:
            self.delay = data & 0xFF
        elif address == GAIN:
            self.gain = data & 0xFFFF
        elif address == SYMLEN:
            self.symlen = max(data & 0x3FF, 64)
        elif address == LOOP:
            self.loop = data & 0xF0F
        elif address == THRESH:
            self.thresh = data & 0xFFFFFF
        elif address == STATUS:
            if data & OVERRUN:
                self.overrun = False
            if data & TAP_SAT:
                self.tap_sat = False
            if data & HOLD_SEEN:
                self.hold_seen = False
        elif address == TAP_INDEX:
            self.tap_index = data & 0xFF
        elif address == TAP_WI:
            self.tap_write_i = data & 0xFFFFFF
        elif address == TAP_WQ:
            self.tap_write_q = data & 0xFFFFFF
        elif address == TAP_CMD:
            if self.tap_index < 8 * self.lanes:
                i, j, d = self.tap_location(self.tap_index)
                self.taps_re[i, j, d] = wrap(self.tap_write_i, 24)
                self.taps_im[i, j, d] = wrap(self.tap_write_q, 24)
        elif address == CAP_CTRL:
            if data & 1:
                self.capture_busy = True
                self.capture_done = False
                self.capture_word = 0
        elif address == CAP_ADDR:
            self.cap_addr = data & 0x3FF
        elif address == TX_CLIP:
            self.tx_clip = [0, 0]

    def read(self, address):
        """APB read; None where the RTL returns a never-written memory word."""
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.lanes & 0xFF
        if address == CTRL:
            return self.ctrl
        if address == STEP:
            return self.step
        if address == DELAY:
            return self.delay
        if address == GAIN:
            return self.gain
        if address == SYMLEN:
            return self.symlen
        if address == LOOP:
            return self.loop
        if address == THRESH:
            return self.thresh
        if address == STATUS:
            return self.status()
        if address == FREQ:
            return self.word
        if address == INTEG:
            return self.integ & MASK32
        if address == TAP_INDEX:
            return self.tap_index
        if address == TAP_WI:
            return self.tap_write_i
        if address == TAP_WQ:
            return self.tap_write_q
        if address == TAP_RI:
            if self.tap_index < 8 * self.lanes:
                self.tap_snapshot = self.tap(self.tap_index)
            else:
                self.tap_snapshot = (0, 0)
            return self.tap_snapshot[0] & MASK32
        if address == TAP_RQ:
            return self.tap_snapshot[1] & MASK32
        if address == CAP_ADDR:
            return self.cap_addr
        if address == CAP_LO:
            branch, word = self.cap_addr >> 9, self.cap_addr & 0x1FF
            self.cap_snapshot = self.capture[branch][word]
            if self.cap_snapshot is None:
                return None
            return self.cap_snapshot & MASK32
        if address == CAP_HI:
            self.cap_addr = (self.cap_addr + 1) & 0x3FF
            if self.cap_snapshot is None:
                return None
            return self.cap_snapshot >> 32
        if address == TX_CLIP:
            return self.tx_clip[0] | self.tx_clip[1] << 16
        return 0
