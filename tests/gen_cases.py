#!/usr/bin/env python3
"""Writes the testbench cases; every file in tests/cases/ is generated here, so edit this script instead."""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from channel import SYMBOL_LENGTH, Donor, EchoPath, noise, quantize  # noqa: E402
from ecr_model import (  # noqa: E402
    ADAPT, CAP_ADDR, CAP_BUSY, CAP_CTRL, CAP_DONE, CAP_HI, CAP_LO, CONFIG, CTRL, DELAY,
    FREEZE, FREQ, GAIN, ID, ID_VALUE, INTEG, LOOP, LOOP_HOLD, LOOP_SRC, MASK32, OVERRUN,
    SRC, STATUS, STEP, SYMLEN, TAP_CMD, TAP_INDEX, TAP_LIMIT, TAP_RI, TAP_RQ, TAP_SAT,
    TAP_WI, TAP_WQ, THRESH, TX_CLIP, EcrModel, hertz_to_word, nco_lookup, pack_samples, rnd,
    sat, word_to_hertz, wrap,
)

OP_WRITE = 0x01
OP_READ = 0x02
OP_SAMPLE = 0x03
OP_FW_IN = 0x04
OP_IDLE = 0x05
OP_MARK = 0x06
OP_RESET = 0x07
OP_END = 0xFF

MARK_IMPULSE = 1
MARK_SUSTAINED = 2
MARK_END = 3

RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3

# 15.36 MSps on a 125 MHz clock, and on the 7.0 ns clock of the faster grade
CONVERTER_SPACING = 125.0 / 15.36
CONVERTER_SPACING_143 = 1000.0 / 7.0 / 15.36


class Case:
    def __init__(self, name, lanes, folder=""):
        self.name = name
        self.folder = folder
        self.model = EcrModel(lanes)
        self.stimulus = []
        self.transmit = []
        self.cycle = 0
        self.streaming = False
        self.fw_in_allowed = False
        self.after_fw_in = False
        self.samples = 0
        self.fw_out = []

    def _op(self, op, arg0=0, arg1=0, data=0):
        self.stimulus.append(op << 120 | (arg0 & 0xFFFFFF) << 96 | (arg1 & MASK32) << 64 | (data & ((1 << 64) - 1)))

    def write(self, address, data):
        self._op(OP_WRITE, arg0=address, data=data)
        self.model.write(address, data)
        self.streaming = False

    def read(self, address, mask=MASK32, expected=None):
        value = self.model.read(address)
        if value is None:
            if mask:
                raise ValueError(f"{self.name}: read of 0x{address:03x} returns a never-written word")
            value = 0
        if expected is not None and (value & mask) != (expected & mask):
            raise AssertionError(f"{self.name}: 0x{address:03x} reads 0x{value:08x}, expected 0x{expected:08x}")
        self._op(OP_READ, arg0=address, arg1=mask, data=value)
        self.streaming = False
        return value

    def sample(self, rx_data, spacing=8):
        if (not self.streaming or self.after_fw_in) and spacing < 8:
            raise ValueError(f"{self.name}: short spacing after a non-sample op")
        self.after_fw_in = False
        if not self.streaming:
            self.cycle += 1 << 16
        else:
            self.cycle += spacing
        self._op(OP_SAMPLE, arg1=spacing, data=rx_data)
        self.streaming = True
        tx_data = self.model.receive(self.cycle, rx_data)
        self.fw_in_allowed = tx_data is not None
        if tx_data is not None:
            self.transmit.append(tx_data)
            self.samples += 1
        return tx_data

    def fw_in(self, word):
        if not self.fw_in_allowed:
            raise ValueError(f"{self.name}: fw_in must follow an accepted sample")
        self._op(OP_FW_IN, arg1=word)
        self.model.receive_fw_in(word)
        self.fw_in_allowed = False
        self.after_fw_in = True

    def idle(self, cycles):
        self._op(OP_IDLE, arg1=cycles)
        self.streaming = False

    def mark(self, number):
        self._op(OP_MARK, arg1=number)
        self.streaming = False

    def reset(self, which):
        self._op(OP_RESET, arg1=which)
        if which & RESET_CORE:
            self.fw_out += self.model.fw_out
            self.model.reset()
        self.streaming = False
        self.fw_in_allowed = False

    def tap_write(self, index, real, imag):
        self.write(TAP_INDEX, index)
        self.write(TAP_WI, real & 0xFFFFFF)
        self.write(TAP_WQ, imag & 0xFFFFFF)
        self.write(TAP_CMD, 1)

    def tap_read(self, index):
        self.write(TAP_INDEX, index)
        real = wrap(self.read(TAP_RI), 32)
        imag = wrap(self.read(TAP_RQ), 32)
        return real, imag

    def tap_number(self, i, j, lag):
        return 8 * (lag // 2) + 4 * (lag % 2) + 2 * i + j

    def save(self, directory):
        self._op(OP_END)
        directory = directory / self.folder
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / f"{self.name}.stim.hex", "w") as stream:
            for word in self.stimulus:
                stream.write(f"{word:032x}\n")
        with open(directory / f"{self.name}.tx.hex", "w") as stream:
            stream.write(f"{len(self.transmit):014x}\n")
            for word in self.transmit:
                stream.write(f"{word:014x}\n")
        fw_out = self.fw_out + self.model.fw_out
        with open(directory / f"{self.name}.fw.hex", "w") as stream:
            stream.write(f"{len(fw_out):08x}\n")
            for word in fw_out:
                stream.write(f"{word:08x}\n")
        sizes = sum((directory / f"{self.name}.{kind}.hex").stat().st_size for kind in ("stim", "tx", "fw"))
        print(f"{pathlib.Path(self.folder, self.name)}: {self.samples} samples, {len(self.transmit)} tx, {len(fw_out)} fw_out, {sizes / 1e6:.2f} MB")


class Converter:
    """Beat spacing of the converter: 8 or 9 cycles at 125 MHz, 8.14 on average."""

    def __init__(self, spacing=CONVERTER_SPACING):
        self.spacing = spacing
        self.phase = 0.0

    def __call__(self):
        self.phase += self.spacing
        spacing = int(self.phase)
        self.phase -= spacing
        return spacing


class Link:
    """Donor, echo and noise around the model's own transmit output."""

    def __init__(self, case, donor, path, noise_rms, rng):
        self.case = case
        self.donor = donor
        self.path = path
        self.noise_rms = noise_rms
        self.rng = rng
        self.residual_echo = []

    def run(self, count, spacing=lambda: 8):
        for _ in range(count):
            clean = self.donor.next() + noise(self.rng, self.noise_rms)
            echo = self.path.echo() if self.path is not None else 0
            tx_data = self.case.sample(quantize(clean + echo), spacing())
            if self.path is not None:
                self.path.transmitted(tx_data)
            residual = np.array([complex(*value) for value in self.case.model.last_residual]) / 16
            self.residual_echo.append(float(np.sum(np.abs(residual - clean) ** 2)))

    def run_until(self, sample, spacing=lambda: 8):
        self.run(sample - self.case.model.sample, spacing)


def impulse(branch, real, imag=0):
    samples = [(0, 0), (0, 0)]
    samples[branch] = (real, imag)
    return pack_samples(samples, 12)


def decibels(value):
    return 10 * math.log10(value)


def known_channel(lags):
    """One strong coupling on each branch and two weak cross couplings."""
    coupling = np.zeros((2, 2, lags), dtype=complex)
    coupling[0, 0, 1] = 0.4 * np.exp(1.0j)
    coupling[1, 1, 3] = 0.35 * np.exp(-2.0j)
    coupling[0, 1, 4] = 0.05
    coupling[1, 0, 6] = 0.05j
    return coupling


# ----------------------------------------------------------------------
# cases


def case_workload(lanes):
    case = Case("workload", lanes)
    rng = np.random.default_rng(11)

    # impulse timing, lag 0 of path 0 to 0 at one half
    case.write(CTRL, ADAPT | FREEZE)
    case.tap_write(case.tap_number(0, 0, 0), 1 << 22, 0)
    for spacing in (8, 9):
        case.mark(MARK_IMPULSE)
        for index in range(72):
            case.sample(impulse(0, 1000) if index == 8 else 0, spacing)
        case.mark(MARK_END)

    # sustained full rate with adaptation from zero taps
    case.tap_write(case.tap_number(0, 0, 0), 0, 0)
    case.write(CTRL, ADAPT)
    donor = Donor(rng, 200, 1500.0)
    path = EchoPath(known_channel(2 * lanes))
    assert path.loop_gain() < 0.5
    link = Link(case, donor, path, 1.0, rng)
    case.mark(MARK_SUSTAINED)
    link.run(3000)
    case.mark(MARK_END)
    case.read(STATUS, mask=OVERRUN)

    first = np.mean(link.residual_echo[:500])
    last = np.mean(link.residual_echo[-500:])
    print(f"workload: residual echo falls by {decibels(first / last):.1f} dB over the sustained section")
    return case


def case_converter_143(lanes):
    # The bench prints its timing figures for the workload case alone, so this
    # stream is a workload case in a folder of its own, which +cases selects.
    case = Case("workload", lanes, folder="converter_143")
    rng = np.random.default_rng(18)
    spacing = Converter(CONVERTER_SPACING_143)

    # Impulse timing at gaps of 9 and 10 cycles. The figure is the sum of the
    # three gaps after the impulse less 5, so the impulse moves one sample
    # later in each section to meet every part of the pattern. The echo of
    # each impulse goes round the loop every four samples at half the size,
    # and a section is long enough for it to die out before the next.
    case.write(CTRL, ADAPT | FREEZE)
    case.tap_write(case.tap_number(0, 0, 0), 1 << 22, 0)
    windows = []
    for section in range(10):
        case.mark(MARK_IMPULSE)
        start = 8 + section
        gaps = [spacing() for _ in range(80)]
        outputs = [case.sample(impulse(0, 1000) if index == start else 0, gap) for index, gap in enumerate(gaps)]
        case.mark(MARK_END)
        if any(outputs[:start] + outputs[start + 1:start + 4]) or not outputs[start + 4]:
            raise AssertionError(f"converter_143: section {section} does not show one impulse and its cancellation")
        windows.append(sum(gaps[start + 1:start + 4]))
    if set(windows) != {27, 28}:
        raise AssertionError(f"converter_143: impulse windows {windows}, expected both 27 and 28 cycles")
    print(f"converter_143: reference to cancellation {max(windows) - 5} cycles expected, "
          f"{windows.count(27)} of {len(windows)} impulses at {min(windows) - 5}")

    # adaptation from zero taps at the same rate
    case.tap_write(case.tap_number(0, 0, 0), 0, 0)
    case.write(CTRL, ADAPT)
    donor = Donor(rng, 200, 1500.0)
    path = EchoPath(known_channel(2 * lanes))
    assert path.loop_gain() < 0.5
    link = Link(case, donor, path, 1.0, rng)
    case.mark(MARK_SUSTAINED)
    link.run(1500, spacing)
    case.mark(MARK_END)
    case.read(STATUS, mask=OVERRUN)

    first = np.mean(link.residual_echo[:300])
    last = np.mean(link.residual_echo[-300:])
    print(f"converter_143: residual echo falls by {decibels(first / last):.1f} dB over the sustained section")
    return case


def case_impulse_lags(lanes):
    case = Case("impulse_lags", lanes)
    rng = np.random.default_rng(12)
    lags = 2 * lanes
    case.write(CTRL, ADAPT | FREEZE)

    # hold the frequency loop so that the de-rotator stays at phase zero
    case.write(THRESH, 0xFFFFFF)

    # 8-cycle, alternating 8 and 9, and random gaps with a bulk delay
    patterns = (
        (0, lambda index: 8),
        (0, lambda index: 8 + index % 2),
        (7, lambda index: int(rng.choice([8, 8, 9, 9, 10, 13, 24, 61]))),
    )
    previous = None
    for delay, spacing in patterns:
        case.write(DELAY, delay)
        for lag in range(lags):
            i, j = (lag >> 1) & 1, lag & 1
            if previous is not None:
                case.tap_write(previous, 0, 0)
            previous = case.tap_number(i, j, lag)
            real = int(rng.integers(-(1 << 22), 1 << 22))
            imag = int(rng.integers(-(1 << 22), 1 << 22))
            case.tap_write(previous, real, imag)
            for index in range(2 * lags + 12):
                rx = impulse(j, int(rng.integers(300, 1200)), int(rng.integers(-800, 800))) if index == 0 else 0
                case.sample(rx, spacing(index))
    return case


def case_converge(lanes):
    case = Case("converge", lanes)
    rng = np.random.default_rng(13)
    lags = 2 * lanes

    # The bulk delay keeps the donor's own correlation (it is oversampled)
    # out of the span, where the taps would otherwise try to predict it.
    delay = 128
    coupling = np.zeros((2, 2, lags), dtype=complex)
    coupling[0, 0, 2] = 0.44 * np.exp(0.3j)
    coupling[0, 1, 5] = 0.03
    coupling[0, 0, 6] = 0.02j
    coupling[1, 1, 2] = 0.44 * np.exp(-1.0j)
    coupling[1, 0, 4] = 0.03
    coupling[1, 1, 7] = -0.02
    path = EchoPath(coupling, delay)
    assert path.loop_gain() < 0.5

    case.write(DELAY, delay)
    case.write(CTRL, ADAPT | FREEZE)
    donor = Donor(rng, 150, 1500.0)
    link = Link(case, donor, path, 1.0, rng)
    spacing = Converter()

    # The taps stay at zero for the first 500 samples, which are the
    # reference for the fall, and the step then falls as the taps settle.
    link.run_until(500, spacing)
    case.write(STEP, 7)
    case.write(CTRL, ADAPT)

    # Each step change follows one frozen sample, so that no update formed
    # with the old step is still pending when the new one is written.
    schedule = ((2000, 8), (4000, 9), (8000, 10), (14000, 11), (24000, 12), (36000, 13))
    total = 65000
    for start, step in schedule:
        link.run_until(start - 1, spacing)
        case.write(CTRL, ADAPT | FREEZE)
        link.run(1, spacing)
        case.write(STEP, step)
        case.write(CTRL, ADAPT)
    link.run_until(total - 700, spacing)

    # capture, restarted once while it runs
    case.write(CAP_CTRL, 1)
    link.run(100, spacing)
    case.read(STATUS, mask=CAP_BUSY | CAP_DONE, expected=CAP_BUSY)
    case.write(CAP_CTRL, 1)
    link.run(511, spacing)
    case.read(STATUS, mask=CAP_BUSY | CAP_DONE, expected=CAP_BUSY)
    link.run(1, spacing)
    case.read(STATUS, mask=CAP_BUSY | CAP_DONE, expected=CAP_DONE)
    link.run_until(total, spacing)

    first = np.mean(link.residual_echo[:500])
    last = np.mean(link.residual_echo[-500:])
    drop = decibels(first / last)
    print(f"converge: residual echo {decibels(first):.1f} dB over the first 500 samples, "
          f"{decibels(last):.1f} dB over the last 500, a fall of {drop:.1f} dB")
    if drop < 20:
        raise AssertionError(f"converge: residual echo falls by {drop:.1f} dB, less than 20 dB")

    # capture words by APB
    for address in (0x000, 0x1FF, 0x200, 0x3FF):
        case.write(CAP_ADDR, address)
        case.read(CAP_LO)
        case.read(CAP_HI)
    case.read(CAP_ADDR, expected=0)
    case.write(CAP_ADDR, 0x100)
    for _ in range(3):
        case.read(CAP_LO)
        case.read(CAP_HI)
    case.read(CAP_ADDR, expected=0x103)

    # strong, weak and empty taps
    for i, j, lag in ((0, 0, 2), (1, 1, 2), (0, 1, 5), (1, 0, lags - 1)):
        case.tap_read(case.tap_number(i, j, lag))
    return case


def case_delay255(lanes):
    case = Case("delay255", lanes)
    rng = np.random.default_rng(14)
    case.write(DELAY, 255)
    donor = Donor(rng, 200, -2500.0)
    path = EchoPath(known_channel(2 * lanes), 255)
    assert path.loop_gain() < 0.5
    link = Link(case, donor, path, 1.0, rng)
    link.run(3000, Converter())
    case.read(DELAY, expected=255)
    for lag in (0, 1, 2 * lanes - 1):
        case.tap_read(case.tap_number(0, 0, lag))

    first = np.mean(link.residual_echo[255:755])
    last = np.mean(link.residual_echo[-500:])
    print(f"delay255: residual echo falls by {decibels(first / last):.1f} dB")
    return case


def case_loop(lanes):
    case = Case("loop", lanes)
    rng = np.random.default_rng(15)
    case.write(CTRL, 0)
    case.write(THRESH, 1000)

    # Integral gain 1 and a small proportional gain settle within one or two
    # data symbols, because the estimates below are clean.
    case.write(LOOP, 8)

    # Every second symbol carries data, so that each estimate is free of the
    # correlation noise of the data in the neighbouring symbols.
    traffic = {"period": 2}
    donor = Donor(rng, 300, 14000.0)
    donor.active = lambda index: index % traffic["period"] == 0
    link = Link(case, donor, None, 1.0, rng)
    figures = []

    def boundary(symbol, offset=8):
        return symbol * SYMBOL_LENGTH + offset

    def settle(label, first, offset_hz):
        errors = [word_to_hertz(word) - offset_hz for word in case.model.fw_out[first:]]
        within = next((count for count, error in enumerate(errors) if abs(error) < 100), None)
        if within is None or abs(errors[-1]) >= 100:
            raise AssertionError(f"loop: {label} does not settle within 100 Hz")
        figures.append(f"{label}: within 100 Hz at symbol update {within + 1}, final error {errors[-1]:+.0f} Hz")

    def switch(symbol, start_hz, offset_hz, second_hz=None):
        """Load a starting word through fw_in and hand back to the own loop."""
        link.run_until(boundary(symbol))
        case.write(CTRL, LOOP_SRC)
        link.run(1)
        case.fw_in(hertz_to_word(start_hz))
        link.run_until(boundary(symbol + 1, 0))
        donor.offset_hz = offset_hz
        link.run_until(boundary(symbol + 1))
        case.read(STATUS, mask=SRC, expected=SRC)
        case.read(FREQ, expected=hertz_to_word(start_hz))
        case.read(INTEG, expected=wrap(hertz_to_word(start_hz), 23) & MASK32)
        if second_hz is not None:
            link.run(1)
            case.fw_in(hertz_to_word(second_hz))
            link.run(1)
            case.read(FREQ, expected=hertz_to_word(second_hz))
        case.write(CTRL, 0)
        return len(case.model.fw_out)

    # pull-in at +14 kHz from reset
    link.run_until(boundary(5))
    settle("pull-in +14 kHz from 0", 0, 14000.0)
    case.read(STATUS, mask=LOOP_HOLD | SRC, expected=0)

    # own, fw_in and own again at -14 kHz, the first word stored, the second applied at once
    first = switch(5, 5000.0, -14000.0, second_hz=0.0)
    link.run_until(boundary(11))
    case.read(STATUS, mask=SRC, expected=0)
    settle("pull-in -14 kHz from 0", first, -14000.0)

    # recovery from starting words at both ends of the range
    first = switch(11, -14500.0, 1000.0)
    link.run_until(boundary(17))
    settle("start -14.5 kHz, offset +1 kHz", first, 1000.0)
    first = switch(17, 13000.0, -6000.0)
    link.run_until(boundary(23))
    settle("start +13 kHz, offset -6 kHz", first, -6000.0)

    # sparse traffic with the reset gains, one data symbol in four, noise symbols held
    case.write(LOOP, 0x203)
    traffic["period"] = 4
    first = len(case.model.fw_out)
    link.run_until(boundary(26))
    case.read(STATUS, mask=LOOP_HOLD, expected=LOOP_HOLD)
    link.run_until(boundary(33))
    errors = [abs(word_to_hertz(word) - donor.offset_hz) for word in case.model.fw_out[first:]]
    if max(errors) > 200:
        raise AssertionError(f"loop: sparse traffic moves the word {max(errors):.0f} Hz from the offset")
    figures.append(f"sparse traffic: largest error {max(errors):.0f} Hz over {len(errors)} updates")
    case.read(FREQ)
    case.read(INTEG)
    for figure in figures:
        print(f"loop: {figure}")
    return case


def case_taps(lanes):
    case = Case("taps", lanes)
    rng = np.random.default_rng(16)
    taps = 8 * lanes

    # reset values
    resets = {
        ID: ID_VALUE, CONFIG: lanes, CTRL: 1, STEP: 8, DELAY: 0, GAIN: 4096, SYMLEN: 548,
        LOOP: 0x203, THRESH: 1, STATUS: 0, FREQ: 0, INTEG: 0, TAP_INDEX: 0, TAP_WI: 0,
        TAP_WQ: 0, CAP_ADDR: 0, TAP_CMD: 0, CAP_CTRL: 0, 0x058: 0, 0x800: 0, 0xFFC: 0,
    }
    for address, value in resets.items():
        case.read(address, expected=value)
    case.read(TAP_RI, expected=0)
    case.read(TAP_RQ, expected=0)

    # every writable field, then the read-only ones left as they were
    fields = {
        CTRL: 0x7, STEP: 0xF, DELAY: 0xFF, GAIN: 0xFFFF, LOOP: 0xF0F, THRESH: 0xFFFFFF,
        TAP_INDEX: 0xFF, TAP_WI: 0xFFFFFF, TAP_WQ: 0xFFFFFF, CAP_ADDR: 0x3FF,
    }
    for pattern in (MASK32, 0x5A5A5A5A, 0xA5A5A5A5, 0):
        for address, mask in fields.items():
            case.write(address, pattern)
            case.read(address, expected=pattern & mask)
    for value, stored in ((0, 64), (63, 64), (64, 64), (0x3FF, 0x3FF), (0xFFFF0224, 548)):
        case.write(SYMLEN, value)
        case.read(SYMLEN, expected=stored)
    for address in (ID, CONFIG, STATUS, FREQ, INTEG, TAP_RI, TAP_RQ, CAP_LO, CAP_HI, 0x058, 0xFFC):
        case.write(address, MASK32)
    for address, value in resets.items():
        if address not in fields and address != SYMLEN:
            case.read(address, expected=value)

    case.write(GAIN, 4096)
    case.write(LOOP, 0x203)

    # taps beyond the last lane read zero and ignore writes
    case.write(TAP_INDEX, taps)
    case.write(TAP_WI, 0x123456)
    case.write(TAP_WQ, 0x654321)
    case.write(TAP_CMD, 1)
    case.read(TAP_RI, expected=0)
    case.read(TAP_RQ, expected=0)
    for index in range(taps):
        assert case.model.tap(index) == (0, 0)

    # host writes and reads, frozen, with extreme values
    case.write(CTRL, ADAPT | FREEZE)
    values = ((TAP_LIMIT, -TAP_LIMIT), (-(1 << 23), (1 << 23) - 1), (0x12345, -0x54321))
    indices = (0, taps - 1, taps // 2 + 5)
    for index, (real, imag) in zip(indices, values):
        case.tap_write(index, real, imag)
    for index, (real, imag) in zip(indices, values):
        assert case.tap_read(index) == (real, imag)
    case.write(TAP_INDEX, indices[2])
    case.read(TAP_RI, expected=0x12345)
    case.read(TAP_RQ, expected=-0x54321 & MASK32)
    case.read(TAP_RQ, expected=-0x54321 & MASK32)

    # clipped bursts at the largest step drive taps to the rails
    case.write(STEP, 0)
    case.write(CTRL, ADAPT)
    donor = Donor(rng, 2500, 0.0)
    link = Link(case, donor, None, 4.0, rng)
    for _ in range(4):
        link.run(60)
        case.idle(400)
        for _ in range(20):
            case.sample(0)
    case.read(STATUS, mask=TAP_SAT, expected=TAP_SAT)
    railed = [index for index in range(taps) if TAP_LIMIT in map(abs, case.model.tap(index))]
    if not railed:
        raise AssertionError("taps: no tap reached the rail")
    print(f"taps: {len(railed)} of {taps} taps at a rail after the clipped bursts")
    for index in railed[:4] + [index for index in range(taps) if index not in railed][:2]:
        case.tap_read(index)
    case.write(STATUS, TAP_SAT)
    case.read(STATUS, mask=TAP_SAT, expected=0)

    # host write with adaptation on: the pending update lands on the written value
    case.write(CTRL, ADAPT | FREEZE)
    link.run(1)
    case.write(STEP, 6)
    case.write(CTRL, ADAPT)
    link.run(40)
    case.tap_write(9, 0x100000, -0x100000)
    assert case.tap_read(9) == (0x100000, -0x100000)
    link.run(1)
    case.tap_read(9)
    link.run(5)
    case.tap_read(9)

    # freeze with an update pending: it still lands once
    case.write(CTRL, ADAPT | FREEZE)
    case.tap_write(9, -0x200000, 0x200000)
    link.run(1)
    after = case.tap_read(9)
    link.run(6)
    assert case.tap_read(9) == after

    # the most negative value is clamped by the next enabled update
    case.tap_write(10, -(1 << 23), -(1 << 23))
    case.write(STATUS, TAP_SAT)
    case.write(CTRL, ADAPT)
    link.run(2)
    case.tap_read(10)
    case.read(STATUS, mask=TAP_SAT)

    # overrun: beats 5 and 7 cycles after an accepted one are dropped
    case.write(STATUS, OVERRUN | TAP_SAT)
    case.read(STATUS, mask=OVERRUN | TAP_SAT, expected=0)
    for _ in range(4):
        case.sample(impulse(0, 100), 8)
    assert case.sample(impulse(1, 50), 5) is None
    assert case.sample(impulse(0, -70), 3) is not None
    assert case.sample(impulse(0, 90), 7) is None
    assert case.sample(impulse(0, -20), 1) is not None
    case.read(STATUS, mask=OVERRUN, expected=OVERRUN)
    case.write(STATUS, OVERRUN)
    case.read(STATUS, mask=OVERRUN, expected=0)

    # every bit of TAP_WI and TAP_WQ, each half read back after a write of the other
    case.write(CTRL, ADAPT | FREEZE)
    patterns = (0x555555, 0xAAAAAA, 0x333333, 0xCCCCCC, 0x0F0F0F, 0xF0F0F0, 0x00FF00, 0xFF00FF)
    for number, real in enumerate(patterns):
        imag = real ^ 0xFFFFFF
        index = (9 * number + 2) % taps
        case.write(TAP_INDEX, index)
        if number % 2:
            case.write(TAP_WQ, imag)
            case.write(TAP_WI, real)
        else:
            case.write(TAP_WI, real)
            case.write(TAP_WQ, imag)
        case.write(TAP_CMD, 1)
        case.read(TAP_WI, expected=real)
        case.read(TAP_WQ, expected=imag)
        assert case.tap_read(index) == (wrap(real, 24), wrap(imag, 24))

    # With no gain the regressors fall to zero, so every update term is zero and
    # a written -2**23 is the only tap that can clamp. Each half of one tap in
    # every lane is clamped alone, so that TAP_SAT shows that lane's own report.
    case.write(GAIN, 0)
    for _ in range(2 * lanes + 8):
        case.sample(0)
    for lane in range(lanes):
        for half in range(2):
            index = 8 * lane + (3 * lane + half) % 8
            other = int(rng.integers(-(1 << 22), 1 << 22))
            real, imag = (-(1 << 23), other) if half == 0 else (other, -(1 << 23))
            case.tap_write(index, real, imag)
            case.write(STATUS, TAP_SAT)
            case.read(STATUS, mask=TAP_SAT, expected=0)
            case.write(CTRL, ADAPT)
            case.sample(0)
            case.write(CTRL, ADAPT | FREEZE)
            case.sample(0)
            case.read(STATUS, mask=TAP_SAT, expected=TAP_SAT)
            clamped = (-TAP_LIMIT, other) if half == 0 else (other, -TAP_LIMIT)
            assert case.tap_read(index) == clamped
    case.write(STATUS, TAP_SAT)
    case.write(GAIN, 4096)
    return case


def case_clip_count(lanes):
    case = Case("clip_count", lanes)
    rng = np.random.default_rng(17)
    case.read(TX_CLIP, expected=0)

    # Taps frozen at zero and every symbol held, so the NCO stays at phase zero
    # and the hand-made samples below reach the gain stage as they were sent.
    case.write(CTRL, ADAPT | FREEZE)
    case.write(THRESH, 0xFFFFFF)

    # a donor at gain 4 clips some samples of each branch
    donor = Donor(rng, 300, 2000.0)
    link = Link(case, donor, None, 1.0, rng)
    spacing = Converter()
    case.write(GAIN, 4 * 4096)
    link.run(800, spacing)
    counts = case.read(TX_CLIP)
    figures = [f"{counts & 0xFFFF} and {counts >> 16} of 800 donor samples clipped at gain 4"]
    if not all(0 < value < 800 for value in (counts & 0xFFFF, counts >> 16)):
        raise AssertionError(f"clip_count: counts {counts:08x} do not show some clipped samples and some not")

    # at unity gain the donor never clips, and the counts hold
    case.write(GAIN, 4096)
    link.run(300, spacing)
    case.read(TX_CLIP, expected=counts)

    # any write clears both counters
    case.write(TX_CLIP, 0)
    case.read(TX_CLIP, expected=0)

    # I, Q or both of a branch clipped count once; the other branch is not touched
    case.write(GAIN, 4 * 4096)
    patterns = (
        (((1000, 0), (0, 0)), (True, False)),
        (((0, -1000), (0, 0)), (True, False)),
        (((0, 0), (-1000, 0)), (False, True)),
        (((0, 0), (0, 1000)), (False, True)),
        (((1000, -1000), (-1000, 1000)), (True, True)),
        (((100, -100), (-100, 100)), (False, False)),
        (((2047, 2047), (-2048, -2048)), (True, True)),
    )
    expected = [0, 0]
    for samples, clipped in patterns:
        case.sample(pack_samples(samples, 12))
        assert case.model.last_clip == clipped
        expected = [value + flag for value, flag in zip(expected, clipped)]
        case.read(TX_CLIP, expected=expected[0] | expected[1] << 16)

    # Edges of the narrowing: rounded values of 8191 and -8192 fit, 8192 and
    # -8193 clip. A gain is found for each, with the part of branch 0 I and
    # branch 1 Q alone at 500 or -500.
    assert case.model.word == 0 and nco_lookup(case.model.phase) == nco_lookup(0)
    cos = nco_lookup(0)[0]
    for part in (500, -500):
        derotated = sat(rnd((part << 4) * cos, 13), 16)
        for target in ((8191, 8192) if part > 0 else (-8192, -8193)):
            gain = next(gain for gain in range(1 << 16) if rnd(derotated * gain, 14) == target)
            case.write(GAIN, gain)
            case.sample(pack_samples(((part, 0), (0, part)), 12))
            clipped = target in (8192, -8193)
            assert case.model.last_clip == (clipped, clipped)
            expected = [value + clipped for value in expected]
            case.read(TX_CLIP, expected=expected[0] | expected[1] << 16)

    # cleared again by a write of all ones, then the donor once more
    case.write(TX_CLIP, MASK32)
    case.read(TX_CLIP, expected=0)
    case.write(GAIN, 4 * 4096)
    link.run(400, spacing)
    counts = case.read(TX_CLIP)

    # an APB reset alone keeps the counts, and they go on counting
    case.reset(RESET_APB)
    case.read(TX_CLIP, expected=counts)
    link.run(200, spacing)
    counts = case.read(TX_CLIP)

    # A core reset clears them, and the first access after it reads zero. The
    # gain returns to 1, so they stay at zero until it is raised again.
    for which in (RESET_CORE, RESET_BOTH):
        case.reset(which)
        case.read(TX_CLIP, expected=0)
        link.run(100, spacing)
        case.read(TX_CLIP, expected=0)
        case.write(CTRL, ADAPT | FREEZE)
        case.write(THRESH, 0xFFFFFF)
        case.write(GAIN, 4 * 4096)
        link.run(300, spacing)
        counts = case.read(TX_CLIP)
        if not counts & 0xFFFF or not counts >> 16:
            raise AssertionError("clip_count: no clip counted after a reset")
        figures.append(f"after reset {which}: {counts & 0xFFFF} and {counts >> 16} of 300 clipped")

    for figure in figures:
        print(f"clip_count: {figure}")
    return case


CASES = {
    "workload": case_workload,
    "impulse_lags": case_impulse_lags,
    "converge": case_converge,
    "delay255": case_delay255,
    "loop": case_loop,
    "taps": case_taps,
    "clip_count": case_clip_count,
    "converter_143": case_converter_143,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (all by default)")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    options = parser.parse_args()
    for name in options.names:
        CASES[name](options.lanes).save(options.out)


if __name__ == "__main__":
    main()
