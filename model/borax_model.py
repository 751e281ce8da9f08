"""Bit-exact reference model of Borax-ADM, sync-started and free-running windows."""

import math

import numpy as np

NUM_TONES = 4
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# Register map
REG_CTRL = 0x004
REG_WIN_LEN = 0x008
REG_DC_SHIFT = 0x00C
REG_OVR_THRESH = 0x010
REG_LMS_MU = 0x014
REG_RANGE_THRESH = 0x018
REG_RESID_THRESH = 0x01C
REG_FTW0 = 0x020
REG_RATIO0 = 0x040
REG_CAPTURE = 0x060

CTRL_RUN = 1 << 0
CTRL_SYNC_MODE = 1 << 1
CTRL_DARK = 1 << 2
CTRL_DC_FREEZE = 1 << 3
CTRL_LEAK_CLEAR = 1 << 4

FLAG_DARK = 1 << 0
FLAG_OVR_MEAS = 1 << 1
FLAG_OVR_REF = 1 << 2
FLAG_SHORT_BEFORE = 1 << 3
FLAG_LOST_BEFORE = 1 << 4

CAPTURE_ARM = 1 << 0
CAPTURE_ENTRIES = 256

MIN_KEPT = 1024


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def clamp16u(value):
    return min(max(value, 0), MASK16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, bits):
    """value / 2^bits rounded to nearest, halves upward."""
    return (((value << 1) >> bits) + 1) >> 1


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Oscillator table
def _eighth_wave():
    sine, cosine = [], []
    for j in range(256):
        angle = (2 * j + 1) * math.pi / 2048
        for store, exact in ((sine, 8191 * math.sin(angle)), (cosine, 8191 * math.cos(angle))):
            if abs(abs(exact - math.floor(exact)) - 0.5) < 1e-6:
                raise ValueError("sine table entry %d falls on a half" % j)
            store.append(round_away(exact))
    return sine, cosine


EIGHTH_SIN, EIGHTH_COS = _eighth_wave()


def _full_wave():
    sin_lut = np.zeros(2048, dtype=np.int64)
    cos_lut = np.zeros(2048, dtype=np.int64)
    for address in range(2048):
        octant, index = address >> 8, address & 0xFF
        j = 255 - index if octant & 1 else index
        s, c = EIGHTH_SIN[j], EIGHTH_COS[j]
        sin_lut[address], cos_lut[address] = {
            0: (s, c), 1: (c, s), 2: (c, -s), 3: (s, -c),
            4: (-s, -c), 5: (-c, -s), 6: (-c, s), 7: (-s, c),
        }[octant]
    return sin_lut, cos_lut


SIN_LUT, COS_LUT = _full_wave()


def oscillator(count, ftw):
    """Sine and cosine of samples 0..count-1 of a window."""
    k = np.arange(count, dtype=np.uint64)
    phase = (k * np.uint64(ftw)) & np.uint64(MASK32)
    address = (phase >> np.uint64(21)).astype(np.int64)
    return SIN_LUT[address], COS_LUT[address]


# CORDIC
CORDIC_STEPS = 16
XY_GUARD = 6
Z_GUARD = 6
Z_TURN = 1 << (16 + Z_GUARD)
Z_MASK = Z_TURN - 1
Z_HALF = Z_TURN >> 1


def _atan_table():
    table = []
    for i in range(CORDIC_STEPS):
        exact = Z_TURN * math.atan(2.0 ** -i) / (2 * math.pi)
        if abs(abs(exact - math.floor(exact)) - 0.5) < 1e-6:
            raise ValueError("CORDIC angle %d falls on a half" % i)
        table.append(round_away(exact))
    return table


ATAN = _atan_table()
assert ATAN[0] == Z_TURN >> 3

CORDIC_LIMIT = 1 << (16 + XY_GUARD + 1)


def _check_xy(x, y):
    if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
        raise OverflowError("CORDIC X or Y leaves %d bits: %d %d" % (17 + XY_GUARD + 1, x, y))


def vector(x0, y0):
    x, y, z = x0 << XY_GUARD, y0 << XY_GUARD, 0
    if x < 0:
        x, y, z = -x, -y, Z_HALF
    _check_xy(x, y)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        _check_xy(x, y)
    return clamp16u(round_shift(x, XY_GUARD)), round_shift(z & Z_MASK, Z_GUARD) & MASK16


def rotate(x0, y0, z0):
    x, y, z = x0 << XY_GUARD, y0 << XY_GUARD, (z0 & MASK16) << Z_GUARD
    if (z >> (14 + Z_GUARD)) in (1, 2):
        x, y, z = -x, -y, (z + Z_HALF) & Z_MASK
    _check_xy(x, y)
    for i in range(CORDIC_STEPS):
        if signed(z, 16 + Z_GUARD) >= 0:
            x, y, z = x - (y >> i), y + (x >> i), (z - ATAN[i]) & Z_MASK
        else:
            x, y, z = x + (y >> i), y - (x >> i), (z + ATAN[i]) & Z_MASK
        _check_xy(x, y)
    return sat16(round_shift(x, XY_GUARD)), sat16(round_shift(y, XY_GUARD))


# Registers
class Registers:
    def __init__(self, num_tones=NUM_TONES):
        self.num_tones = num_tones
        self.ctrl = 0
        self.win_len = 1024
        self.dc_shift = 12
        self.ovr_thresh = 2040
        self.lms_mu = 4
        self.range_thresh = 0x4000
        self.resid_thresh = 0x2000
        self.ftw = [0] * num_tones
        self.ratio = [0x0100] * num_tones
        self.capture = 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= MASK32
        if address == REG_CTRL:
            self.ctrl = data & 0x1F
        elif address == REG_WIN_LEN:
            self.win_len = min(max(data & 0x3FFF, 1024), 8192)
        elif address == REG_DC_SHIFT:
            self.dc_shift = min(max(data & 0x1F, 8), 16)
        elif address == REG_OVR_THRESH:
            self.ovr_thresh = data & 0x7FF
        elif address == REG_LMS_MU:
            self.lms_mu = data & 0xF
        elif address == REG_RANGE_THRESH:
            self.range_thresh = data & MASK16
        elif address == REG_RESID_THRESH:
            self.resid_thresh = data & MASK16
        elif REG_FTW0 <= address < REG_FTW0 + 4 * self.num_tones:
            self.ftw[(address - REG_FTW0) >> 2] = data
        elif REG_RATIO0 + 4 <= address < REG_RATIO0 + 4 * self.num_tones:
            self.ratio[(address - REG_RATIO0) >> 2] = data & MASK16
        elif address == REG_CAPTURE:
            self.capture = data & 0x701
        else:
            raise ValueError("model has no writable register at 0x%03x" % address)

    def stage(self):
        """Settings that a window takes at its start."""
        return {
            "win_len": self.win_len,
            "dark": bool(self.ctrl & CTRL_DARK),
            "leak_clear": bool(self.ctrl & CTRL_LEAK_CLEAR),
            "ovr_thresh": self.ovr_thresh,
            "lms_mu": self.lms_mu,
            "range_thresh": self.range_thresh,
            "resid_thresh": self.resid_thresh,
            "ftw": list(self.ftw),
            "ratio": list(self.ratio),
        }


# Input conditioning
def condition(samples, dc_shift, dc_freeze):
    """Conditioned samples and the DC estimate before each sample.

    dc_shift and dc_freeze are one value for the stream or one per sample, the
    setting that the update of that sample uses.
    """
    shifts = np.broadcast_to(np.asarray(dc_shift, dtype=np.int64), (len(samples),))
    frozen = np.broadcast_to(np.asarray(dc_freeze, dtype=bool), (len(samples),))
    out = np.zeros(len(samples), dtype=np.int64)
    before = np.zeros(len(samples), dtype=np.int64)
    dc = 0
    for index, x in enumerate(int(v) for v in samples):
        before[index] = dc
        out[index] = min(max(x - (dc >> 16), -2048), 2047)
        if not frozen[index]:
            dc = dc + (((x << 16) - dc) >> int(shifts[index]))
    return out, before


# Demodulator
def window_sums(y_meas, y_ref, start, count, ftws):
    """The four 40-bit sums of every tone: (mc, ms, rc, rs)."""
    ym = y_meas[start:start + count]
    yr = y_ref[start:start + count]
    sums = []
    for ftw in ftws:
        sine, cosine = oscillator(count, ftw)
        sums.append(tuple(int(np.sum(a * b)) for a, b in
                          ((ym, cosine), (ym, sine), (yr, cosine), (yr, sine))))
    for group in sums:
        for value in group:
            if not -(1 << 39) <= value < (1 << 39):
                raise OverflowError("accumulator leaves 40 bits")
    return sums


def window_products(y_meas, y_ref, start, count, ftw):
    """Per-sample products of one tone, columns mc, ms, rc, rs."""
    ym = y_meas[start:start + count]
    yr = y_ref[start:start + count]
    sine, cosine = oscillator(count, ftw)
    return np.stack([ym * cosine, ym * sine, yr * cosine, yr * sine], axis=1)


# Post-processing
def normalize(acc, recip):
    return sat16(round_shift(acc * recip, 39))


def table_fields(word):
    return signed(word, 16), signed(word >> 16, 16)


def correct(tone_table, mag, phi, range_thresh):
    range_bit = 1 if mag >= range_thresh else 0
    bin0 = phi >> 8
    fraction = phi & 0xFF
    p0, g0 = table_fields(tone_table[(range_bit << 8) | bin0])
    p1, g1 = table_fields(tone_table[(range_bit << 8) | ((bin0 + 1) & 0xFF)])
    pc = p0 + round_shift((p1 - p0) * fraction, 8)
    gc = g0 + (((g1 - g0) * fraction) >> 8)
    phi_c = (phi - pc) & MASK16
    mag_c = clamp16u(mag + ((mag * gc) >> 15))
    return mag_c, phi_c, {"range": range_bit, "bin": bin0, "pc": pc, "gc": gc}


def unwrap_step(distance, ratio, phi):
    """Distance in turns of the finer tone and the residual."""
    predicted = ((distance * ratio) >> 8) & MASK32
    order = ((predicted - phi + 0x8000) & MASK32) >> 16
    finer = ((order << 16) + phi) & MASK32
    return finer, signed(predicted - finer, 32)


def postprocess(sums, count, context, leak, tables, num_tones=NUM_TONES):
    """Record fields of one kept window; updates leak in place."""
    recip = (1 << 30) // count
    if context["leak_clear"]:
        for tone in range(num_tones):
            leak[tone] = [0, 0]
    trace = []
    distance = 0
    errors = 0
    level = 0
    for tone in range(num_tones):
        mc, ms, rc, rs = sums[tone]
        m = (normalize(mc, recip), normalize(ms, recip))
        r = (normalize(rc, recip), normalize(rs, recip))

        # Crosstalk cancellation
        mag_r, phi_r = vector(*r)
        mr = rotate(m[0], m[1], (-phi_r) & MASK16)
        lx, ly = leak[tone]
        mc_vec = (sat16(mr[0] - round_shift(lx, 8)), sat16(mr[1] - round_shift(ly, 8)))
        if context["dark"]:
            mu = context["lms_mu"]
            leak[tone] = [saturate(lx + round_shift((mr[0] << 8) - lx, mu), 24),
                          saturate(ly + round_shift((mr[1] << 8) - ly, mu), 24)]

        # Cyclic-error correction
        mag, phi = vector(*mc_vec)
        mag_c, phi_c, lookup = correct(tables[tone], mag, phi, context["range_thresh"])

        # Unwrap
        if tone == 0:
            distance = phi_c
            residual = 0
        else:
            distance, residual = unwrap_step(distance, context["ratio"][tone], phi_c)
            if abs(residual) > context["resid_thresh"]:
                errors |= 1 << tone
        level = mag_c
        trace.append({"M": m, "R": r, "magR": mag_r, "phiR": phi_r, "Mr": mr,
                      "L": (lx, ly), "Mc": mc_vec, "mag": mag, "phi": phi,
                      "mag_c": mag_c, "phi_c": phi_c, "D": distance,
                      "residual": residual, **lookup})
    return distance, level, errors, trace


def pack_record(distance, level, flags, timestamp=0):
    return ((timestamp & MASK32) << 64) | ((flags & MASK16) << 48) | ((level & MASK16) << 32) | (distance & MASK32)


# Window sequence
#
# A write at index i has its handshake four adc_clk edges before sample i is
# taken. It decides every window boundary whose next first sample is i or
# later, and the DC loop from the update of sample i - 2 on. Index-0 writes
# come before the stream. A sync at sample s is a pulse timed to start a
# window whose first sample is s.
DC_LEAD = 2


def dc_schedule(writes, num_samples, num_tones=NUM_TONES):
    """DC_SHIFT and DC_FREEZE as the update of each sample uses them."""
    regs = Registers(num_tones)
    shift = np.full(num_samples, regs.dc_shift, dtype=np.int64)
    freeze = np.zeros(num_samples, dtype=bool)
    for index, address, data in sorted(writes, key=lambda w: w[0]):
        regs.write(address, data)
        begin = max(index - DC_LEAD, 0)
        shift[begin:] = regs.dc_shift
        freeze[begin:] = bool(regs.ctrl & CTRL_DC_FREEZE)
    return {"shift": shift, "freeze": freeze}


def plan_windows(syncs, writes, num_samples, num_tones=NUM_TONES):
    """Every window of the stream, sync-started or free-running, with its staged
    settings, and the DC settings of every sample.

    Each window notes the sync that started it (None when free-running), and
    the run it belongs to, counted by the writes that set RUN.
    """
    regs = Registers(num_tones)
    pending = sorted(writes, key=lambda w: w[0])
    position = 0
    runs = 0
    run_was_set = False

    def apply_until(index):
        nonlocal position, runs, run_was_set
        while position < len(pending) and pending[position][0] <= index:
            _, address, data = pending[position]
            regs.write(address, data)
            run_set = bool(regs.ctrl & CTRL_RUN)
            runs += run_set and not run_was_set
            run_was_set = run_set
            position += 1

    apply_until(0)
    if regs.ctrl & CTRL_RUN and not regs.ctrl & CTRL_SYNC_MODE:
        raise ValueError("RUN set in free-running mode before the stream")

    sync_number = {}
    for number, sample in enumerate(syncs):
        if sample in sync_number:
            raise ValueError("two syncs at sample %d" % sample)
        sync_number[sample] = number
    points = sorted(set(syncs) | {w[0] for w in pending if w[0] > 0})
    point = 0
    windows = []
    current = None

    # Decisions only at syncs, writes and the end of the running window
    while True:
        end = current["start"] + current["win_len"] if current else None
        upcoming = points[point] if point < len(points) else None
        if end is not None and (upcoming is None or end <= upcoming):
            sample = end
        elif upcoming is not None:
            sample = upcoming
        else:
            break
        if sample == upcoming:
            point += 1
        if sample > num_samples:
            break
        apply_until(sample)
        run = bool(regs.ctrl & CTRL_RUN)
        sync_mode = bool(regs.ctrl & CTRL_SYNC_MODE)
        length_end = sample == end
        sync_start = sample in sync_number and run and sync_mode
        start = sync_start or (run and not sync_mode and (current is None or length_end))
        if current is not None and (length_end or sync_start):
            count = sample - current["start"]
            current.update({"count": count, "kept": count >= MIN_KEPT, "complete": True})
            windows.append(current)
            current = None
        if start:
            current = {"start": sample, "win_len": regs.win_len, "context": regs.stage(),
                       "sync": sync_number[sample] if sync_start else None, "run": runs}
            if sample == num_samples:
                break
    if current is not None:
        current.update({"count": current["win_len"], "kept": True, "complete": False})
        windows.append(current)
    return windows, dc_schedule(writes, num_samples, num_tones)


def window_starts(windows):
    return [w["start"] for w in windows]


# Capture
def pack_phasor(vector):
    return ((vector[1] & MASK16) << 16) | (vector[0] & MASK16)


def capture_entries(windows, writes):
    """Entries (Mc, R) that a capture writes; a CAPTURE write counts for the
    windows that end after its index."""
    control = sorted((i, d) for i, a, d in writes if a & 0xFFFC == REG_CAPTURE)
    position = 0
    armed = False
    tone = 0
    entries = []
    for window in windows:
        if window.get("record") is None:
            continue
        end = window["start"] + window["count"]
        while position < len(control) and control[position][0] < end:
            data = control[position][1]
            if data & CAPTURE_ARM and not armed:
                armed, tone, entries = True, (data >> 8) & 7, []
            elif not data & CAPTURE_ARM and armed:
                armed = False
            position += 1
        # A TONE beyond the last tone matches no tone, so the capture stays armed with no entry.
        if armed and tone < len(window["trace"]):
            step = window["trace"][tone]
            entries.append((pack_phasor(step["Mc"]), pack_phasor(step["R"])))
            armed = len(entries) < CAPTURE_ENTRIES
    return {"tone": tone, "entries": entries, "armed": armed}


def run(meas, ref, syncs, writes, tables, num_tones=NUM_TONES):
    """Every window of the stream with its record (None when discarded)."""
    meas = np.asarray(meas, dtype=np.int64)
    ref = np.asarray(ref, dtype=np.int64)
    if len(meas) != len(ref):
        raise ValueError("channels differ in length")
    for channel in (meas, ref):
        if channel.size and (channel.min() < -2048 or channel.max() > 2047):
            raise ValueError("sample outside 12 bits")
    for earlier, later in zip(syncs, syncs[1:]):
        if later - earlier < 24:
            raise ValueError("syncs closer than 24 samples or out of order")
    if len(tables) != num_tones or any(len(t) != 512 for t in tables):
        raise ValueError("tables must be num_tones x 512 words")

    windows, dc = plan_windows(syncs, writes, len(meas), num_tones)
    y_meas, _ = condition(meas, dc["shift"], dc["freeze"])
    y_ref, _ = condition(ref, dc["shift"], dc["freeze"])

    leak = [[0, 0] for _ in range(num_tones)]
    produced = 0
    short_pending = False
    for window in windows:
        window["record"] = None
        if not window["complete"]:
            continue
        if not window["kept"]:
            short_pending = True
            continue
        context = window["context"]
        start, count = window["start"], window["count"]
        sums = window_sums(y_meas, y_ref, start, count, context["ftw"])
        threshold = context["ovr_thresh"]
        raw_meas = meas[start:start + count]
        raw_ref = ref[start:start + count]
        ovr_meas = bool(np.any((raw_meas > threshold) | (raw_meas < -threshold)))
        ovr_ref = bool(np.any((raw_ref > threshold) | (raw_ref < -threshold)))
        leak_before = [list(v) for v in leak]
        distance, level, errors, trace = postprocess(sums, count, context, leak, tables, num_tones)

        flags = (FLAG_DARK if context["dark"] else 0)
        flags |= (FLAG_OVR_MEAS if ovr_meas else 0) | (FLAG_OVR_REF if ovr_ref else 0)
        flags |= FLAG_SHORT_BEFORE if short_pending else 0
        flags |= errors << 4
        flags |= (produced & 0xF) << 12
        short_pending = False
        produced += 1

        window.update({"sums": sums, "trace": trace, "distance": distance, "level": level,
                       "flags": flags, "leak_before": leak_before,
                       "leak_after": [list(v) for v in leak],
                       "record": pack_record(distance, level, flags)})
    return windows, {"y_meas": y_meas, "y_ref": y_ref, "dc": dc,
                     "capture": capture_entries(windows, writes)}


def records(windows):
    return [w["record"] for w in windows if w.get("record") is not None]


# Case folders
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# A window word: start (32 bits), count (16), sync number + 1 or 0 when
# free-running (16), flags (8)
WINDOW_KEPT = 1 << 0
WINDOW_RUN_END = 1 << 1


def window_words(windows):
    """A word for every window; RUN_END marks the last kept window of a run that
    another run follows."""
    kept = [w for w in windows if w["kept"] and w["complete"]]
    run_ends = {id(a) for a, b in zip(kept, kept[1:]) if b["run"] != a["run"]}
    words = []
    for window in windows:
        flags = WINDOW_KEPT if window["kept"] and window["complete"] else 0
        flags |= WINDOW_RUN_END if id(window) in run_ends else 0
        sync = 0 if window["sync"] is None else window["sync"] + 1
        words.append((window["start"] << 40) | (window["count"] << 24) | (sync << 8) | flags)
    return words


def load_case(folder):
    info = read_hex(folder + "/info.hex")
    num_samples, num_syncs, num_records, num_writes, num_words, num_tones, num_windows, num_entries = info[:8]
    stim = read_hex(folder + "/stim.hex")
    words = read_hex(folder + "/tables.hex")
    capture = read_hex(folder + "/capture.hex")
    case = {
        "meas": [signed(v >> 12, 12) for v in stim],
        "ref": [signed(v, 12) for v in stim],
        "syncs": read_hex(folder + "/syncs.hex"),
        "writes": [(v >> 48, (v >> 32) & MASK16, v & MASK32) for v in read_hex(folder + "/writes.hex")],
        "tables": [words[t * 512:(t + 1) * 512] for t in range(num_tones)],
        "expect": read_hex(folder + "/expect.hex"),
        "windows": read_hex(folder + "/windows.hex"),
        "capture": [(v >> 32, v & MASK32) for v in capture],
        "num_tones": num_tones,
    }
    lengths = (len(case["meas"]), len(case["syncs"]), len(case["expect"]), len(case["writes"]), len(words),
               len(case["windows"]), len(capture))
    if lengths != (num_samples, num_syncs, num_records, num_writes, num_words, num_windows, num_entries):
        raise ValueError("%s: file lengths %s disagree with info.hex" % (folder, lengths))
    return case


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Run the model on case folders and compare with their files.")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--trace", action="store_true", help="print every tone's post-processing values")
    args = parser.parse_args(argv)
    failed = 0
    for folder in args.folders:
        case = load_case(folder)
        windows, signals = run(case["meas"], case["ref"], case["syncs"], case["writes"], case["tables"],
                               case["num_tones"])
        got = records(windows)
        print("%s: %d windows, %d records, %d capture entries" % (folder, len(windows), len(got),
                                                                 len(signals["capture"]["entries"])))
        for window in windows:
            record = window["record"]
            origin = "free" if window["sync"] is None else "sync %d" % window["sync"]
            print("  start %6d count %5d %-8s run %d  %s" % (
                window["start"], window["count"], origin, window["run"],
                "%024x" % record if record is not None else "discarded"))
            if args.trace and record is not None:
                for tone, step in enumerate(window["trace"]):
                    print("    tone %d %s" % (tone, " ".join("%s=%s" % item for item in step.items())))
        if (got != case["expect"] or window_words(windows) != case["windows"]
                or signals["capture"]["entries"] != case["capture"]):
            failed += 1
            print("  MISMATCH with the case files")
    return 1 if failed else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
