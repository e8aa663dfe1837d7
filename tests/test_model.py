"""Direct checks of the reference model against the specification's formulas."""

import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from ecr_model import (  # noqa: E402
    ADAPT, CLIP_LIMIT, CTRL, DELAY, FREEZE, GAIN, HOLD_SEEN, ID, LOOP_HOLD, LOOP_SRC, OVERRUN,
    QUARTER_TABLE, SRC, STATUS, STEP, SYMLEN, TAP_CMD, TAP_INDEX, TAP_WI, TAP_WQ, THRESH,
    TX_CLIP, EcrModel, cordic, loop_filter, nco_lookup, pack_samples, rnd, sat, unpack_samples, wrap,
)


def test_rounding_is_half_up():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(7, 0) == 7
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(rnd(2**23 - 1, 10), 14) == 8191


def test_quarter_table():
    assert len(QUARTER_TABLE) == 256
    assert QUARTER_TABLE[0] == 25
    assert QUARTER_TABLE[255] == 8191
    assert all(a <= b for a, b in zip(QUARTER_TABLE, QUARTER_TABLE[1:]))

    # every quadrant within half a step of the centred angle
    for step in range(1024):
        cos, sin = nco_lookup(step << 22)
        angle = 2 * math.pi * (step + 0.5) / 1024
        assert abs(cos - 8191 * math.cos(angle)) <= 0.5
        assert abs(sin - 8191 * math.sin(angle)) <= 0.5


def test_cordic_angle_and_magnitude():
    generator = random.Random(7)

    # Rounding of the angle table leaves a few LSB, so the bound is 4, not 1.
    for _ in range(2000):
        radius = generator.uniform(2**24, 2**31 - 1)
        angle = generator.uniform(-math.pi, math.pi)
        real, imag = int(radius * math.cos(angle)), int(radius * math.sin(angle))
        magnitude, z = cordic(real, imag)
        reference = math.atan2(rnd(imag, 8), rnd(real, 8)) * 65536 / (2 * math.pi)
        assert abs((z - reference + 32768) % 65536 - 32768) <= 4
        assert magnitude == pytest.approx(1.6468 * math.hypot(rnd(real, 8), rnd(imag, 8)), rel=1e-3)

    for real, imag, expected in ((2**30, 0, 0), (0, 2**30, 16384), (0, -2**30, -16384), (-2**30, 0, -32768)):
        assert abs((cordic(real, imag)[1] - expected + 32768) % 65536 - 32768) <= 4


def test_integrator_wraps():
    integ, word = loop_filter(2**22 - 10, 100, 15, 0)
    assert integ == 2**22 - 10 + (100 << 7) - 2**23
    assert word == integ & 0xFFFFFFFF

    integ, word = loop_filter(-(2**22), -1, 15, 0)
    assert integ == 2**22 - 128
    assert wrap(word, 32) == integ


def frozen_model(delay, lag, tap=(1 << 22, 0)):
    model = EcrModel(10)
    model.write(CTRL, ADAPT | FREEZE)
    model.write(DELAY, delay)
    model.write(TAP_INDEX, 8 * (lag // 2) + 4 * (lag % 2))
    model.write(TAP_WI, tap[0] & 0xFFFFFF)
    model.write(TAP_WQ, tap[1] & 0xFFFFFF)
    model.write(TAP_CMD, 1)
    return model


@pytest.mark.parametrize("delay, lag", [(0, 0), (0, 1), (0, 19), (3, 0), (9, 7)])
def test_lag_zero_is_four_samples_back(delay, lag):
    model = frozen_model(delay, lag)
    start = 300
    echoes = []
    for n in range(start + 40):
        rx = pack_samples([(500, 0), (0, 0)], 12) if n == start else 0
        model.receive(8 * n, rx)
        if n > start and model.last_residual[0] != (0, 0):
            echoes.append(n)
    assert echoes and echoes[0] == start + 4 + delay + lag


def test_unwritten_reference_reads_zero():
    model = frozen_model(255, 0)
    for n in range(300):
        model.receive(8 * n, pack_samples([(700, -300), (0, 0)], 12))
        if n < 259:
            assert model.last_echo[0] == (0, 0)
    assert model.last_echo[0] != (0, 0)


def test_update_lands_one_period_late():
    model = EcrModel(10)
    model.write(STEP, 4)
    transmit = []
    residuals = []
    generator = random.Random(3)
    for n in range(60):
        rx = pack_samples([(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(2)], 12)
        transmit.append(unpack_samples(model.receive(8 * n, rx), 2, 14))
        residuals.append(model.last_residual)

    # stopped after sample p: the update of p is still pending
    p = len(transmit) - 1
    before = model.taps_re.copy(), model.taps_im.copy()
    model.receive(8 * (p + 1), 0)
    after = model.taps_re, model.taps_im
    for i in range(2):
        sign_re = -1 if residuals[p][i][0] < 0 else 1
        sign_im = -1 if residuals[p][i][1] < 0 else 1
        for j in range(2):
            for d in range(20):
                v_re, v_im = transmit[p - 4 - d][j]
                g_re = sign_re * v_re + sign_im * v_im
                g_im = sign_im * v_re - sign_re * v_im
                assert after[0][i, j, d] - before[0][i, j, d] == rnd(g_re << 10, 4)
                assert after[1][i, j, d] - before[1][i, j, d] == rnd(g_im << 10, 4)


def test_overrun_drops_short_beats():
    model = EcrModel(10)
    assert model.receive(100, 0) is not None
    assert model.receive(105, 0) is None
    assert model.receive(108, 0) is not None
    assert model.read(STATUS) & OVERRUN
    model.write(STATUS, OVERRUN)
    assert not model.read(STATUS) & OVERRUN
    assert model.sample == 2


def clipping_model(gain):
    model = EcrModel(10)
    model.write(CTRL, ADAPT | FREEZE)
    model.write(THRESH, 0xFFFFFF)
    model.write(GAIN, gain)
    return model


def test_clip_counts_follow_the_narrowing():
    model = clipping_model(4 * 4096)
    cos, sin = nco_lookup(0)
    generator = random.Random(5)
    expected = [0, 0]
    for n in range(400):
        samples = [(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(2)]
        model.receive(8 * n, pack_samples(samples, 12))
        for branch, (real, imag) in enumerate(samples):
            derotated = (sat(rnd((real * cos + imag * sin) << 4, 13), 16), sat(rnd((imag * cos - real * sin) << 4, 13), 16))
            rounded = [rnd(part * 4 * 4096, 14) for part in derotated]
            expected[branch] += any(part > 8191 or part < -8192 for part in rounded)
        assert model.read(TX_CLIP) == expected[0] | expected[1] << 16
    assert 0 < expected[0] < 400 and 0 < expected[1] < 400


def test_clip_edges():
    # 500 reaches the gain stage as 7999 and -500 as -7999, at phase zero
    for gain, rounded, expected in ((16777, (8191, -8191), 0), (16779, (8192, -8192), 0x1), (16781, (8193, -8193), 0x10001)):
        model = clipping_model(gain)
        model.receive(0, pack_samples([(500, 0), (-500, 0)], 12))
        assert (rnd(7999 * gain, 14), rnd(-7999 * gain, 14)) == rounded
        assert model.read(TX_CLIP) == expected


def test_clip_counter_stops_and_clears():
    model = clipping_model(4 * 4096)
    model.tx_clip = [CLIP_LIMIT - 2, 0]
    for n in range(5):
        model.receive(8 * n, pack_samples([(1000, 0), (1000, 0) if n % 2 else (0, 0)], 12))
    assert model.read(TX_CLIP) == CLIP_LIMIT | 2 << 16

    # any write clears both; a reset as well
    model.write(TX_CLIP, 0)
    assert model.read(TX_CLIP) == 0
    model.receive(100, pack_samples([(1000, 0), (0, 0)], 12))
    assert model.read(TX_CLIP) == 1
    model.reset()
    assert model.read(TX_CLIP) == 0


def test_clip_clear_meeting_a_clipped_sample():
    model = clipping_model(4 * 4096)
    clipping = pack_samples([(1000, 0), (0, 0)], 12)
    for n in range(3):
        model.receive(8 * n, clipping)
    assert model.read(TX_CLIP) == 3

    # the clear in the cycle of the sample's beat comes first
    model.receive(24, clipping, clip_clear=True)
    assert model.read(TX_CLIP) == 1

    # one cycle later it comes after
    model.receive(32, clipping)
    model.write(TX_CLIP, 0)
    assert model.read(TX_CLIP) == 0
    model.receive(40, 0, clip_clear=True)
    assert model.read(TX_CLIP) == 0


def test_bench_clip_stream():
    # the testbench's clip runs count on 1500 - j1200 clipping at any phase
    generator = random.Random(9)
    model = clipping_model(0xFFFF)
    for n in range(200):
        model.phase = generator.getrandbits(32)
        model.receive(8 * n, pack_samples([(1500, -1200), (0, 0)], 12))
        assert model.last_clip == (True, False)


def test_revision_in_id():
    assert EcrModel(10).read(ID) == 0x45435202


def hold_model(thresh):
    model = EcrModel(10)
    model.write(CTRL, ADAPT | FREEZE)
    model.write(SYMLEN, 64)
    model.write(THRESH, thresh)
    return model


def run_to_update(model, generator, count=1):
    """Stream random samples up to and including the count-th next update point."""
    for _ in range(count):
        while True:
            update = model.update_sample == model.sample
            rx = pack_samples([(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(2)], 12)
            model.receive(8 * model.sample, rx)
            if update:
                break


def test_hold_seen_follows_held_symbols():
    generator = random.Random(11)
    model = hold_model(0)
    assert model.read(STATUS) == 0

    # the first symbols are not clean, so they are held
    run_to_update(model, generator)
    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == HOLD_SEEN | LOOP_HOLD

    # clean symbols with THRESH at zero are not held, and the flag stays
    while model.sample < 640:
        run_to_update(model, generator)
    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD) == HOLD_SEEN

    # only bit 6 clears it
    model.write(STATUS, 0xFFFFFFBF)
    assert model.read(STATUS) & HOLD_SEEN
    model.write(STATUS, HOLD_SEEN)
    assert not model.read(STATUS) & HOLD_SEEN
    run_to_update(model, generator, 2)
    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD) == 0

    # a held symbol with fw_in selected sets it too
    model.write(CTRL, ADAPT | FREEZE | LOOP_SRC)
    run_to_update(model, generator)
    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == SRC
    model.write(THRESH, 0xFFFFFF)
    run_to_update(model, generator)
    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == HOLD_SEEN | LOOP_HOLD | SRC

    # a core reset clears it
    model.reset()
    assert model.read(STATUS) == 0


def test_hold_seen_set_wins_over_clear():
    generator = random.Random(12)
    model = hold_model(0xFFFFFF)
    run_to_update(model, generator)
    assert model.read(STATUS) & HOLD_SEEN

    # the clear in the cycle of a held update point leaves the flag set
    while model.update_sample != model.sample:
        model.receive(8 * model.sample, 0)
    model.receive(8 * model.sample, 0, hold_clear=True)
    assert model.read(STATUS) & HOLD_SEEN

    # a clear one sample later takes effect
    model.receive(8 * model.sample, 0)
    model.write(STATUS, HOLD_SEEN)
    assert not model.read(STATUS) & HOLD_SEEN

    with pytest.raises(ValueError):
        model.receive(8 * model.sample, 0, hold_clear=True)
