#!/usr/bin/env python3
"""Checks of the reference model against floating point and the specification's examples."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import borax_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

# At these levels (a 300-LSB finest tone) one unit of the 16-bit phasors moves the
# phase by about 4 LSB, which sets the spread; 8 LSB is 0.012 % of a turn.
DISTANCE_TOLERANCE = 8

# The estimate's own rounding adds a few LSB after cancellation
LEAK_TOLERANCE = 16


def run_scene(delay, meas_amp=(520, 470, 330, 300), leak=0.0, dark=(), lms_mu=1,
              noise=0.0, dc=(0.0, 0.0), windows=6, tables=None, leak_clear=False, seed=7,
              ref_phase=(0.13, 0.71, 0.32, 0.58), tones=4, resid_thresh=0x2000):
    ftws, ratios = cases.tone_words(tones=tones)
    starts = [cases.FIRST_START + 1024 * i for i in range(windows)]
    num_samples = starts[-1] + 1024 + cases.TAIL
    ctrl = [cases.RUN_SYNC | (model.CTRL_DARK if i in dark else 0)
            | (model.CTRL_LEAK_CLEAR if leak_clear else 0) for i in range(windows)]
    writes = cases.config_writes(ftws, ratios, lms_mu=lms_mu, resid_thresh=resid_thresh, ctrl=ctrl[0])
    writes += cases.timeline(ctrl, starts)
    plan, _ = model.plan_windows(starts, writes, num_samples, tones)
    scene = cases.Scene(num_samples, ftws)
    scene.ref_amp = [420, 400, 380, 360, 340][:tones]
    scene.meas_amp = list(meas_amp)
    scene.leak_amp = [leak * a for a in meas_amp]
    scene.ref_phase = list(ref_phase)
    scene.leak_phase = [0.21, 0.93, 0.44, 0.05, 0.67][:tones]
    scene.delay[:] = delay
    scene.dc = dc
    scene.noise = noise
    cases.blank(scene, plan)
    meas, ref = scene.render(np.random.default_rng(seed))
    result, _ = model.run(meas, ref, starts, writes, tables or cases.zero_tables(tones), tones)
    kept = [w for w in result if w.get("record") is not None]
    return kept, cases.ideal_distance(ftws, delay)


def delay_for(turns_of_tone0):
    ftws, _ = cases.tone_words()
    return turns_of_tone0 * 2.0 ** 32 / ftws[0]


# Five tones: the derivative's finest tone, one more unwrap step and table
FIVE = 5
FIVE_AMP = (520, 470, 330, 300, 280)
FIVE_PHASE = (0.13, 0.71, 0.32, 0.58, 0.86)


def run_five(delay, **options):
    options.setdefault("meas_amp", FIVE_AMP)
    options.setdefault("ref_phase", FIVE_PHASE)
    return run_scene(delay, tones=FIVE, **options)


def distance_ok(value, ideal, tolerance=DISTANCE_TOLERANCE):
    return abs(cases.distance_error(value, ideal)) <= tolerance


def lowest_bit_toggles(words):
    ones = sum(word & 1 for word in words)
    return 0 < ones < len(words)


def mean_within(errors, limit):
    return len(errors) > 0 and abs(float(np.mean(errors))) <= limit


def cordic_gain():
    return math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(model.CORDIC_STEPS))


# Tables and CORDIC
def test_oscillator_table():
    assert model.EIGHTH_SIN[0] == 13 and model.EIGHTH_COS[0] == 8191
    for j in range(256):
        angle = (2 * j + 1) * math.pi / 2048
        assert abs(model.EIGHTH_SIN[j] - 8191 * math.sin(angle)) <= 0.5
        assert abs(model.EIGHTH_COS[j] - 8191 * math.cos(angle)) <= 0.5
    for address in range(2048):
        angle = (2 * address + 1) * math.pi / 2048
        assert abs(model.SIN_LUT[address] - 8191 * math.sin(angle)) <= 0.5
        assert abs(model.COS_LUT[address] - 8191 * math.cos(angle)) <= 0.5


def test_cordic_against_float():
    rng = np.random.default_rng(3)
    gain = cordic_gain()
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-23000, 23001, 2))
        if math.hypot(x, y) < 4000:
            continue
        mag, phase = model.vector(x, y)
        ideal_phase = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(((phase - ideal_phase + 32768) % 65536) - 32768) <= 1
        assert abs(mag - gain * math.hypot(x, y)) <= 1
        angle = int(rng.integers(0, 65536))
        rx, ry = model.rotate(x, y, angle)
        turn = angle / 65536 * 2 * math.pi
        ix = gain * (x * math.cos(turn) - y * math.sin(turn))
        iy = gain * (x * math.sin(turn) + y * math.cos(turn))
        if max(abs(ix), abs(iy)) < 32000:
            assert abs(rx - ix) <= 2 and abs(ry - iy) <= 2, (x, y, angle, rx - ix, ry - iy)


# Every bit of the phase word is used: vectoring gives odd phases as often as even
# ones, close to atan2, and rotation by one unit more moves the result. Below a
# magnitude of about 1,000 the truncated shifts of the iterations add a fraction of
# a unit, so these samples at 800 are held to 1.5 units.
def test_phase_resolution():
    rng = np.random.default_rng(11)
    for magnitude, bound in ((800, 1.5), (3000, 1.0), (20000, 1.0)):
        phases = []
        for turn in rng.uniform(0, 2 * math.pi, 4096):
            x, y = round(magnitude * math.cos(turn)), round(magnitude * math.sin(turn))
            phase = model.vector(x, y)[1]
            ideal = math.atan2(y, x) / (2 * math.pi) * 65536
            assert abs(((phase - ideal + 32768) % 65536) - 32768) <= bound, (magnitude, turn, phase, ideal)
            phases.append(phase)
        odd = sum(phase & 1 for phase in phases)
        assert lowest_bit_toggles(phases) and 1800 < odd < 2300, (magnitude, odd)
    for angle in range(1, 65536, 257):
        assert model.rotate(16000, 0, angle) != model.rotate(16000, 0, angle - 1), angle
    distances = [run_scene(delay_for((k + 0.5) / 64), windows=1)[0][0]["distance"] for k in range(64)]
    assert lowest_bit_toggles(distances)


# Rounding leaves no mean error: over a sweep of target positions and reference
# phases the distance error averages to a small fraction of an LSB, where the
# earlier flooring gave about +1 LSB. The sweep's own spread (about 2 LSB a window)
# leaves a standard error of 0.09 LSB on the mean of 512 windows.
BIAS_LIMIT = 0.3


def test_rounding_bias():
    rng = np.random.default_rng(23)
    errors = []
    for k in range(512):
        kept, ideal = run_scene(delay_for((k + 0.5) / 512), windows=1, ref_phase=rng.uniform(0, 1, 4))
        errors.append(cases.distance_error(kept[0]["distance"], ideal) + round(ideal) - ideal)
    assert mean_within(errors, BIAS_LIMIT), float(np.mean(errors))

    # normalization, against the exact quotient
    sums = rng.integers(-(1 << 39), 1 << 39, 4000) >> rng.integers(8, 20, 4000)
    recip = (1 << 30) // 1500
    quotients = [int(acc) * recip / 2.0 ** 39 for acc in sums]
    assert mean_within([model.normalize(int(acc), recip) - q for acc, q in zip(sums, quotients)], 0.02)

    # table interpolation, against the exact straight line
    table = [0] * 512
    for k in range(256):
        table[k] = int(rng.integers(-3000, 3001)) & 0xFFFF
    pc_errors = []
    for phi in range(0, 65536, 7):
        p0 = model.signed(table[phi >> 8], 16)
        p1 = model.signed(table[((phi >> 8) + 1) & 0xFF], 16)
        exact = p0 + (p1 - p0) * (phi & 0xFF) / 256
        pc_errors.append(model.correct(table, 0, phi, 1)[2]["pc"] - exact)
    assert mean_within(pc_errors, 0.02)


def test_sums_match_plain_integers():
    rng = np.random.default_rng(5)
    y_meas = rng.integers(-2048, 2048, 1500)
    y_ref = rng.integers(-2048, 2048, 1500)
    ftws = [0x04C00F3B, 0x9E3779B9, 0xFFFFFFFF, 0x00200001]
    sums = model.window_sums(y_meas, y_ref, 200, 1200, ftws)
    for tone, ftw in enumerate(ftws):
        plain = [0, 0, 0, 0]
        for k in range(1200):
            address = ((k * ftw) % (1 << 32)) >> 21
            octant, index = address >> 8, address & 0xFF
            j = 255 - index if octant % 2 else index
            s, c = model.EIGHTH_SIN[j], model.EIGHTH_COS[j]
            sine, cosine = [(s, c), (c, s), (c, -s), (s, -c), (-s, -c), (-c, -s), (-c, s), (-s, c)][octant]
            ym, yr = int(y_meas[200 + k]), int(y_ref[200 + k])
            plain = [plain[0] + ym * cosine, plain[1] + ym * sine, plain[2] + yr * cosine, plain[3] + yr * sine]
        assert list(sums[tone]) == plain


def test_unwrap_example():
    assert model.unwrap_step(0x4CCD, 0x0A00, 0xFF00) == (0x0002FF00, 0x102)


def test_correction_interpolates_and_wraps():
    table = [0] * 512
    table[256 + 255] = (100 << 16) | (0x10000 - 200)
    table[256 + 0] = (300 << 16) | 600
    mag_c, phi_c, lookup = model.correct(table, 20000, 0xFF40, range_thresh=0x4000)
    assert lookup["range"] == 1 and lookup["bin"] == 255
    assert lookup["pc"] == -200 + ((800 * 0x40) >> 8) and lookup["gc"] == 100 + ((200 * 0x40) >> 8)
    assert phi_c == (0xFF40 - lookup["pc"]) & 0xFFFF
    assert mag_c == 20000 + ((20000 * lookup["gc"]) >> 15)
    assert model.correct(table, 0x3FFF, 0xFF40, range_thresh=0x4000)[2]["pc"] == 0
    assert model.correct([0] * 512, 1234, 4321, 0)[:2] == (1234, 4321)


def test_dc_loop():
    samples = np.full(20000, 100, dtype=np.int64)
    conditioned, before = model.condition(samples, 10, False)
    assert conditioned[0] == 100 and before[0] == 0
    assert before[1] == (100 << 16) >> 10
    assert abs(int(conditioned[-1])) <= 1
    frozen, _ = model.condition(samples, 10, True)
    assert np.all(frozen == 100)
    clipped, _ = model.condition(np.array([-2048, 2047] * 5000, dtype=np.int64) - 50, 8, False)
    assert clipped.min() >= -2048 and clipped.max() <= 2047


# End-to-end against floating point
def test_clean_distance():
    for turns in np.linspace(0.02, 0.98, 25):
        kept, ideal = run_scene(delay_for(turns), windows=2)
        for window in kept:
            assert distance_ok(window["distance"], ideal), (turns, window["distance"], ideal)
            assert window["flags"] & 0x0FF0 == 0
    for turns in (0.11, 0.52, 0.87):
        kept, ideal = run_scene(delay_for(turns), meas_amp=(300, 300, 300, 900), windows=1)
        assert distance_ok(kept[0]["distance"], ideal, 6), (turns, kept[0]["distance"], ideal)


def test_clean_distance_five_tones():
    for turns in np.linspace(0.02, 0.98, 25):
        kept, ideal = run_five(delay_for(turns), windows=2)
        for window in kept:
            assert distance_ok(window["distance"], ideal), (turns, window["distance"], ideal)
            assert window["flags"] & 0x0FF0 == 0
            assert len(window["trace"]) == FIVE and window["level"] == window["trace"][4]["mag_c"]

    # DISTANCE counts turns of tone 4, RATIO[4] times those of tone 3
    kept, _ = run_five(delay_for(0.41), windows=1)
    trace = kept[0]["trace"]
    ratios = cases.tone_words(tones=FIVE)[1]
    assert trace[4]["D"] == kept[0]["distance"]
    assert model.unwrap_step(trace[3]["D"], ratios[4], trace[4]["phi_c"]) == (trace[4]["D"], trace[4]["residual"])
    four, _ = run_scene(delay_for(0.41), windows=1)
    assert four[0]["distance"] == trace[3]["D"] or abs(cases.distance_error(four[0]["distance"], trace[3]["D"])) < 16


def test_fourth_unwrap_step():
    # tone 3 at 2.25 turns (0x00024000) and RATIO[4] = 2 predict 4.5 turns of
    # tone 4; a tone-4 phase of 0x7000 takes order 4, r = +0x1000
    assert model.unwrap_step(0x00024000, 0x0200, 0x7000) == (0x00047000, 0x1000)
    assert model.unwrap_step(0x00024000, 0x0200, 0x9000) == (0x00049000, -0x1000)

    # the step's flag is bit 8, and only step 4 sets it when only tone 4 disagrees
    ftws, ratios = cases.tone_words(tones=FIVE)
    leak = [[0, 0] for _ in range(FIVE)]
    tables = cases.zero_tables(FIVE)
    context = {"leak_clear": False, "dark": False, "lms_mu": 0, "range_thresh": 0x2000,
               "resid_thresh": 0x0800, "ratio": ratios}
    count = 1024
    sums = []
    distance = 0
    phases = []
    for tone in range(FIVE):
        turn = 0.3 if tone == 0 else (distance * ratios[tone] / 256.0 / 65536.0) % 1.0
        if tone == 4:
            turn = (turn + 0.1) % 1.0
        angle = 2 * math.pi * turn
        amp = count * 1500 * 8191 / 2
        sums.append((round(amp * math.cos(angle)), round(amp * math.sin(angle)), round(amp), 0))
        phases.append(turn)
        distance = round(turn * 65536) if tone == 0 else (distance * ratios[tone] >> 8)
    _, _, errors, trace = model.postprocess(sums, count, context, leak, tables, FIVE)
    assert errors == 1 << 4, (hex(errors), [t["residual"] for t in trace])
    assert abs(abs(trace[4]["residual"]) - 0x1999) < 64
    assert all(abs(trace[t]["residual"]) < 0x0800 for t in range(1, 4))
    record = model.pack_record(trace[4]["D"], trace[4]["mag_c"], errors << 4)
    assert (record >> 48) & 0xFFFF == 0x0100


def test_fifth_table():
    # a table of tone 4 alone moves the distance by its phase correction, in
    # turns of tone 4, and leaves the other tones' phases as they were
    delay = delay_for(0.37)
    plain, _ = run_five(delay, windows=1)
    tables = cases.zero_tables(FIVE)
    tables[4] = [(0x0100 << 16) | 0x0123] * 512
    corrected, _ = run_five(delay, windows=1, tables=tables)
    before, after = plain[0]["trace"], corrected[0]["trace"]
    assert [t["phi_c"] for t in before[:4]] == [t["phi_c"] for t in after[:4]]
    assert after[4]["pc"] == 0x0123 and after[4]["gc"] == 0x0100
    assert cases.distance_error(corrected[0]["distance"], plain[0]["distance"]) == -0x0123
    assert corrected[0]["level"] == before[4]["mag"] + ((before[4]["mag"] * 0x0100) >> 15)

    # bin 255 of tone 4 pairs with bin 0 on port 1
    table = [0] * 512
    table[255] = 0x0200
    table[0] = 0x0600
    assert model.correct(table, 100, 0xFF80, 0x4000)[2]["pc"] == 0x0200 + ((0x0400 * 0x80) >> 8)


def test_flags_five_tones():
    # a tight threshold makes each step's flag follow the phases; bit 8 is
    # step 4's, and bits 9 to 11 stay 0
    rng = np.random.default_rng(17)
    seen = set()
    for k in range(24):
        tables = cases.rough_tables(rng, tones=FIVE)
        kept, _ = run_five(delay_for((k + 0.5) / 24), windows=1, tables=tables, resid_thresh=0x0600)
        flags = kept[0]["flags"]
        assert flags & 0x0E00 == 0
        seen.add(flags & 0x01E0)
    assert {f & 0x0100 for f in seen} == {0, 0x0100} and len({f & 0x00E0 for f in seen}) > 1, sorted(seen)
    for k in range(12):
        tables = cases.rough_tables(rng)
        kept, _ = run_scene(delay_for((k + 0.5) / 12), windows=1, tables=tables, resid_thresh=0x0600)
        assert kept[0]["flags"] & 0x0F00 == 0


def test_registers_five_tones():
    four = model.Registers()
    five = model.Registers(FIVE)
    five.write(0x030, 0x12345678)
    five.write(0x050, 0x1FFFF)
    assert five.ftw[4] == 0x12345678 and five.ratio[4] == 0xFFFF and five.ratio[1:4] == [0x0100] * 3
    for registers, address in ((four, 0x030), (four, 0x050), (five, 0x034), (five, 0x054), (five, 0x040)):
        try:
            registers.write(address, 1)
        except ValueError:
            continue
        raise AssertionError("a write to 0x%03x was taken with %d tones" % (address, registers.num_tones))


def test_capture_of_the_fifth_tone():
    ftws, ratios = cases.tone_words(tones=FIVE)
    rng = np.random.default_rng(4)
    meas = rng.integers(-600, 600, 4000)
    ref = rng.integers(-600, 600, 4000)
    for tones, tone, entries in ((FIVE, 4, 2), (FIVE, 5, 0), (4, 4, 0)):
        writes = cases.config_writes(ftws[:tones], ratios[:tones], ctrl=0)
        writes += [(500, model.REG_CAPTURE, 0x001 | (tone << 8)), (1000, model.REG_CTRL, RUN),
                   (2900, model.REG_CTRL, 0)]
        windows, signals = model.run(meas, ref, [], writes, cases.zero_tables(tones), tones)
        capture = signals["capture"]
        assert len(capture["entries"]) == entries and capture["armed"] and capture["tone"] == tone
        if entries:
            step = windows[1]["trace"][4]
            assert capture["entries"][1] == (model.pack_phasor(step["Mc"]), model.pack_phasor(step["R"]))


def test_level_scales_with_amplitude():
    levels = []
    for scale in (0.5, 1.0, 1.5):
        amps = [a * scale for a in (400, 350, 300, 250)]
        kept, _ = run_scene(delay_for(0.37), meas_amp=amps, windows=2)
        levels.append(kept[-1]["level"])
    gain = cordic_gain()
    assert abs(levels[1] - 250 * 8 * gain ** 2) / levels[1] < 0.01
    assert abs(levels[0] / levels[1] - 0.5) < 0.005
    assert abs(levels[2] / levels[1] - 1.5) < 0.005


def test_leak_cancellation():
    delay = delay_for(0.37)
    _, ideal = run_scene(delay, windows=1)
    untrained, _ = run_scene(delay, leak=0.1, windows=4)
    assert min(abs(cases.distance_error(w["distance"], ideal)) for w in untrained) > 200
    trained, _ = run_scene(delay, leak=0.1, dark=range(10), lms_mu=1, windows=13)
    for window in trained[10:]:
        assert not window["flags"] & model.FLAG_DARK
        assert distance_ok(window["distance"], ideal, LEAK_TOLERANCE), (window["distance"], ideal)
    cleared, _ = run_scene(delay, leak=0.1, dark=range(10), lms_mu=1, windows=13, leak_clear=True)
    assert all(abs(cases.distance_error(w["distance"], ideal)) > 200 for w in cleared[10:])


def test_dark_record_uses_old_estimate():
    kept, _ = run_scene(delay_for(0.37), leak=0.1, dark=(1, 2), lms_mu=0, windows=4)
    first_dark, second_dark = kept[1], kept[2]
    assert first_dark["leak_before"] == [[0, 0]] * model.NUM_TONES
    for tone in range(model.NUM_TONES):
        trace = first_dark["trace"][tone]
        assert trace["Mc"] == trace["Mr"]
        assert first_dark["leak_after"][tone] == [trace["Mr"][0] << 8, trace["Mr"][1] << 8]
    assert second_dark["leak_before"] == first_dark["leak_after"]


# Windows and flags
def test_window_rules():
    ftws, ratios = cases.tone_words()
    gaps = [1024, 1023, 24, 1024, 300, 1500, 1024]
    starts = [cases.FIRST_START]
    for gap in gaps:
        starts.append(starts[-1] + gap)
    writes = cases.config_writes(ftws, ratios, win_len=1200)
    num_samples = starts[-1] + 1200 + cases.TAIL
    rng = np.random.default_rng(11)
    meas = rng.integers(-500, 500, num_samples)
    ref = rng.integers(-500, 500, num_samples)
    result, _ = model.run(meas, ref, starts, writes, cases.zero_tables())
    assert [w["count"] for w in result] == [1024, 1023, 24, 1024, 300, 1200, 1024, 1200]
    assert [w["record"] is not None for w in result] == [True, False, False, True, False, True, True, True]
    flags = [w["flags"] for w in result if w["record"] is not None]
    assert [(f >> 3) & 1 for f in flags] == [0, 1, 1, 0, 0]
    assert [f >> 12 for f in flags] == [0, 1, 2, 3, 4]


def test_register_clamps():
    registers = model.Registers()
    for written, win_len in ((0, 1024), (1023, 1024), (1024, 1024), (8192, 8192), (8193, 8192),
                             (0x3FFF, 8192), (0xFFFFFFFF, 8192), (0x00004000, 1024), (0x00015000, 4096)):
        registers.write(model.REG_WIN_LEN, written)
        assert registers.win_len == win_len, (hex(written), registers.win_len)
    for written, dc_shift in ((0, 8), (7, 8), (8, 8), (16, 16), (17, 16), (0x1F, 16), (0x25, 8),
                              (0xFFFFFFFF, 16), (0x2C, 12)):
        registers.write(model.REG_DC_SHIFT, written)
        assert registers.dc_shift == dc_shift, (hex(written), registers.dc_shift)


# A free-running run gives the records of a sync-mode run whose syncs fall on
# the same starts
def test_free_running_matches_sync():
    ftws, ratios = cases.tone_words()
    lengths = [1024, 2000, 1100, 8192, 1024]
    free_ctrl = model.CTRL_RUN
    writes = cases.config_writes(ftws, ratios, win_len=lengths[0], ctrl=0)
    writes.append((cases.FIRST_START, model.REG_CTRL, free_ctrl))
    starts = [cases.FIRST_START]
    for length in lengths[:-1]:
        starts.append(starts[-1] + length)
    settings = [{model.REG_WIN_LEN: length} for length in lengths]
    timed = cases.schedule_writes(settings, starts)
    writes += timed + [(starts[-1] + 100, model.REG_CTRL, 0)]
    num_samples = starts[-1] + lengths[-1] + cases.TAIL
    assert model.window_starts(model.plan_windows([], writes, num_samples)[0]) == starts
    rng = np.random.default_rng(12)
    meas = rng.integers(-600, 600, num_samples)
    ref = rng.integers(-600, 600, num_samples)
    free, _ = model.run(meas, ref, [], writes, cases.zero_tables())
    synced = cases.config_writes(ftws, ratios, win_len=lengths[0]) + timed
    sync, _ = model.run(meas, ref, starts, synced, cases.zero_tables())
    assert [w["count"] for w in free] == lengths
    assert all(w["sync"] is None for w in free) and [w["sync"] for w in sync] == list(range(len(starts)))
    assert model.records(free) == model.records(sync)

    # Syncs in free-running mode change nothing; without the stop, windows
    # go on past the end of the stream
    ignored, _ = model.run(meas, ref, [s + 500 for s in starts], writes, cases.zero_tables())
    assert model.records(ignored) == model.records(free)
    endless = [w for w in writes if w[0] != starts[-1] + 100]
    beyond = model.plan_windows([], endless, num_samples)[0]
    assert len(beyond) > len(starts) and not beyond[-1]["complete"]


# Mode changes, with the boundaries worked by hand from the interface
# specification, section Changes of mode. A write at index i decides a
# boundary whose next first sample is i or later.
RUN = model.CTRL_RUN
SYNC = model.CTRL_RUN | model.CTRL_SYNC_MODE


def outline(syncs, writes, num_samples=20000):
    windows, _ = model.plan_windows(syncs, [(0, model.REG_WIN_LEN, 1024)] + writes, num_samples)
    return [(w["start"], w["count"], w["sync"]) for w in windows]


def test_sync_mode_changes():
    # set while free-running: just in time, too late, and in mid-window with a sync
    assert outline([4000], [(1000, model.REG_CTRL, RUN), (3048, model.REG_CTRL, SYNC)]) == [
        (1000, 1024, None), (2024, 1024, None), (4000, 1024, 0)]
    assert outline([3500], [(1000, model.REG_CTRL, RUN), (3050, model.REG_CTRL, SYNC)]) == [
        (1000, 1024, None), (2024, 1024, None), (3048, 452, None), (3500, 1024, 0)]
    assert outline([2600], [(1000, model.REG_CTRL, RUN), (2500, model.REG_CTRL, SYNC)]) == [
        (1000, 1024, None), (2024, 576, None), (2600, 1024, 0)]

    # cleared while a sync-started window runs: free windows follow at once,
    # or two samples late when the write misses the boundary, or mid-window
    base = [(0, model.REG_CTRL, SYNC)]
    assert outline([500], base + [(1524, model.REG_CTRL, RUN), (3000, model.REG_CTRL, 0)]) == [
        (500, 1024, 0), (1524, 1024, None), (2548, 1024, None)]
    assert outline([500], base + [(1526, model.REG_CTRL, RUN), (3000, model.REG_CTRL, 0)]) == [
        (500, 1024, 0), (1526, 1024, None), (2550, 1024, None)]
    assert outline([500, 1000], base + [(800, model.REG_CTRL, RUN), (1800, model.REG_CTRL, 0)]) == [
        (500, 1024, 0), (1524, 1024, None)]

    # a sync counts only when RUN and SYNC_MODE are set at its own decision
    assert outline([600, 1400], [(0, model.REG_CTRL, model.CTRL_SYNC_MODE), (1400, model.REG_CTRL, SYNC)]) == [
        (1400, 1024, 1)]
    assert outline([600, 1400], [(0, model.REG_CTRL, model.CTRL_SYNC_MODE), (1402, model.REG_CTRL, SYNC)]) == []
    assert outline([1300], [(1000, model.REG_CTRL, RUN), (1300, model.REG_CTRL, SYNC),
                            (1900, model.REG_CTRL, 0)]) == [(1000, 300, None), (1300, 1024, 0)]


def test_run_changes():
    # cleared mid-window, the window runs on; cleared and set within a window
    assert outline([], [(1000, model.REG_CTRL, RUN), (1500, model.REG_CTRL, 0)]) == [(1000, 1024, None)]
    assert outline([], [(1000, model.REG_CTRL, RUN), (1500, model.REG_CTRL, 0), (1700, model.REG_CTRL, RUN),
                        (3500, model.REG_CTRL, 0)]) == [(1000, 1024, None), (2024, 1024, None), (3048, 1024, None)]

    # cleared in the last cycles: just in time and one sample late
    assert outline([], [(1000, model.REG_CTRL, RUN), (2024, model.REG_CTRL, 0)]) == [(1000, 1024, None)]
    assert outline([], [(0, model.REG_WIN_LEN, 1025), (1000, model.REG_CTRL, RUN),
                        (2026, model.REG_CTRL, 0)]) == [(1000, 1025, None), (2025, 1025, None)]

    # a second run from a write during post-processing, in sync mode a sync while RUN is clear
    windows, _ = model.plan_windows([], [(1000, model.REG_CTRL, RUN), (1500, model.REG_CTRL, 0),
                                         (2124, model.REG_CTRL, RUN), (2500, model.REG_CTRL, 0)], 8000)
    assert [(w["start"], w["run"]) for w in windows] == [(1000, 1), (2124, 2)]
    assert outline([500, 1000, 3000], [(0, model.REG_CTRL, SYNC), (800, model.REG_CTRL, model.CTRL_SYNC_MODE),
                                       (1700, model.REG_CTRL, SYNC)]) == [(500, 1024, 0), (3000, 1024, 2)]


def test_dc_settings_act_at_once():
    writes = [(0, model.REG_DC_SHIFT, 10), (1000, model.REG_DC_SHIFT, 0x11),
              (2000, model.REG_CTRL, model.CTRL_DC_FREEZE), (2400, model.REG_DC_SHIFT, 0x25),
              (3000, model.REG_CTRL, 0)]
    dc = model.dc_schedule(writes, 4000)
    assert list(dc["shift"][[0, 997, 998, 2397, 2398]]) == [10, 10, 16, 16, 8]
    assert list(dc["freeze"][[1997, 1998, 2997, 2998]]) == [False, True, True, False]

    # a per-sample setting equals the stream run in pieces
    rng = np.random.default_rng(9)
    samples = rng.integers(-1500, 1500, 4000) + 400
    conditioned, before = model.condition(samples, dc["shift"], dc["freeze"])
    first, first_before = model.condition(samples[:998], 10, False)
    assert np.array_equal(conditioned[:998], first) and np.array_equal(before[:998], first_before)
    assert before[1999] == before[2998] and before[2998] != before[2999]


def test_capture_across_windows():
    ftws, ratios = cases.tone_words()
    writes = cases.config_writes(ftws, ratios, ctrl=0) + [(500, model.REG_CAPTURE, 0x201),
                                                          (1000, model.REG_CTRL, RUN), (3000, model.REG_CTRL, SYNC),
                                                          (5500, model.REG_CTRL, 0)]
    syncs = [3600, 4300]
    rng = np.random.default_rng(4)
    meas = rng.integers(-600, 600, 7000)
    ref = rng.integers(-600, 600, 7000)
    windows, signals = model.run(meas, ref, syncs, writes, cases.zero_tables())
    assert [(w["start"], w["count"], w["record"] is not None) for w in windows] == [
        (1000, 1024, True), (2024, 1024, True), (3600, 700, False), (4300, 1024, True)]
    kept = [w for w in windows if w["record"] is not None]
    capture = signals["capture"]
    assert capture["tone"] == 2 and capture["armed"] and len(capture["entries"]) == 3
    assert capture["entries"][2] == (model.pack_phasor(kept[2]["trace"][2]["Mc"]),
                                     model.pack_phasor(kept[2]["trace"][2]["R"]))
    _, stopped = model.run(meas, ref, syncs, writes + [(3100, model.REG_CAPTURE, 0)], cases.zero_tables())
    assert len(stopped["capture"]["entries"]) == 2 and not stopped["capture"]["armed"]


def test_sequence_wraps_and_overrange():
    ftws, ratios = cases.tone_words()
    starts = [cases.FIRST_START + 1024 * i for i in range(17)]
    num_samples = starts[-1] + 1024 + cases.TAIL
    writes = cases.config_writes(ftws, ratios, ovr_thresh=1000)
    meas = np.zeros(num_samples, dtype=np.int64)
    ref = np.zeros(num_samples, dtype=np.int64)
    meas[starts[2] + 5] = 1001
    meas[starts[3] + 5] = 1000
    ref[starts[4] - 1] = -1001
    ref[starts[5] + 1023] = -1001
    result, _ = model.run(meas, ref, starts, writes, cases.zero_tables())
    flags = [w["flags"] for w in result]
    assert [f >> 12 for f in flags] == [n % 16 for n in range(17)]
    assert [(f >> 1) & 3 for f in flags[:7]] == [0, 0, 1, 2, 0, 2, 0]


def test_checks_reject_bad_input():
    assert distance_ok(1000, 1000.4)
    assert not distance_ok(1000 + 50, 1000.0)
    assert not distance_ok(0xFFFFFFF0, 40.0)
    assert lowest_bit_toggles([4, 7, 8]) and not lowest_bit_toggles([2, 4, 0x8000])
    assert not lowest_bit_toggles([1, 3]) and not lowest_bit_toggles([])
    assert mean_within([0.5, -0.4], BIAS_LIMIT) and not mean_within([1.0, 0.2, 0.1], BIAS_LIMIT)
    assert not mean_within([], BIAS_LIMIT)
    def rejected(syncs, writes, num_samples=4000):
        windows, _ = model.plan_windows(syncs, writes, num_samples)
        try:
            cases.check_case("bad", [0] * num_samples, [0] * num_samples, syncs, writes, windows)
        except ValueError:
            return True
        return False

    sync_mode = [(0, model.REG_CTRL, SYNC)]
    assert not rejected([300, 1500], sync_mode)
    assert rejected([300, 310], sync_mode)
    assert rejected([300], [(0, model.REG_CTRL, model.CTRL_SYNC_MODE), (101, model.REG_CTRL, SYNC)])
    assert rejected([300], [(0, model.REG_CTRL, model.CTRL_SYNC_MODE), (40, model.REG_CTRL, SYNC)])
    assert rejected([300, 1800], sync_mode + [(1000, model.REG_WIN_LEN, 1100), (1020, model.REG_LMS_MU, 2)])
    assert not rejected([300, 1800], sync_mode + [(1000, model.REG_WIN_LEN, 1100), (1100, model.REG_LMS_MU, 2)])

    # a write that follows another at its index must not matter
    free = [(0, model.REG_CTRL, 0), (300, model.REG_CTRL, RUN)]
    assert rejected([], free + [(1200, model.REG_LMS_MU, 2), (1200, model.REG_CTRL, 0)])
    assert not rejected([], free + [(1400, model.REG_LMS_MU, 2), (1400, model.REG_CTRL, 0)])
    assert not rejected([], free + [(1000, model.REG_DC_SHIFT, 9), (1400, model.REG_CTRL, 0)])
    assert rejected([], free + [(1000, model.REG_LMS_MU, 2), (1000, model.REG_DC_SHIFT, 9),
                                (1400, model.REG_CTRL, 0)])

    # CAPTURE while a window is post-processed, a write while RECORD_COUNT is
    # read between runs, a run that never ends
    assert rejected([300], sync_mode + [(1500, model.REG_CAPTURE, 1)])
    assert not rejected([300], sync_mode + [(2200, model.REG_CAPTURE, 1)])
    run_twice = free + [(600, model.REG_CTRL, 0), (1440, model.REG_CTRL, RUN), (1800, model.REG_CTRL, 0)]
    assert not rejected([], run_twice, 4200)
    assert rejected([], run_twice + [(1930, model.REG_LMS_MU, 2)], 4200)
    assert rejected([], run_twice[:-1], 4200)

    # a free-running window whose timestamp cannot tell the sampling edge, and
    # records that do not follow the alignment of the stream
    def stamp_rejected(syncs):
        windows, _ = model.plan_windows(syncs, free + [(1400, model.REG_CTRL, 0)], 4000)
        try:
            cases.check_stamp_phases("bad", syncs, windows)
        except AssertionError:
            return True
        return False

    assert not stamp_rejected([270]) and not stamp_rejected([269])
    assert stamp_rejected([272]) and stamp_rejected([]) and stamp_rejected([270, 1320])
    ftws, ratios = cases.tone_words()
    writes = cases.config_writes(ftws, ratios)
    quiet = np.zeros(3000, dtype=np.int64)
    expected = model.records(model.run(quiet, quiet, [300], writes, cases.zero_tables())[0])
    try:
        cases.check_alignment("bad", quiet, quiet, [300], writes, cases.zero_tables(), expected)
    except AssertionError:
        pass
    else:
        raise AssertionError("records of a silent stream were taken to follow its alignment")


# Case folders as the testbench reads them
def test_case_files_reproduce():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = [(cases.case_folder(name, tones), tones) for tones in cases.TONE_COUNTS for name in sorted(cases.CASES)]
    missing = [name for name, _ in names if not os.path.isdir(os.path.join(root, name))]
    assert not missing, "case folders missing: %s" % missing
    for name, tones in names:
        case = model.load_case(os.path.join(root, name))
        assert case["num_tones"] == tones, name
        windows, signals = model.run(case["meas"], case["ref"], case["syncs"], case["writes"], case["tables"],
                                     tones)
        assert model.records(windows) == case["expect"], name
        assert model.window_words(windows) == case["windows"], name
        assert signals["capture"]["entries"] == case["capture"], name
        assert all(r >> 64 == 0 for r in case["expect"])


def main():
    failed = 0
    tests = [(name, func) for name, func in sorted(globals().items()) if name.startswith("test_")]
    for name, func in tests:
        try:
            func()
            print("PASS %s" % name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
