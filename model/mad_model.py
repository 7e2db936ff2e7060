import math
import operator
import os
import sys

LAGS = 139
MAX_CANDIDATES = 16
PRB_COUNT = 4
DMRS_SUBCARRIERS = 48
DMRS_RES = 2 * DMRS_SUBCARRIERS

PRACH = 0
DMRS = 1

HEADER = 0
CANDIDATE = 1
ESTIMATE = 2


# SINE TABLE

def sine_table():
    table = []
    for m in range(LAGS):
        angle = 2 * math.pi * m / LAGS
        table.append((math.floor(1024 * math.cos(angle) + 0.5),
                      math.floor(1024 * math.sin(angle) + 0.5)))
    return table


SINE = sine_table()


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# REGISTERS AND SNAPSHOT

class Segment:
    def __init__(self, occ_cfg, roots, dmrs_cfg, act_thr, beats):
        self.occ_cfg = occ_cfg
        self.roots = roots
        self.dmrs_cfg = dmrs_cfg
        self.act_thr = act_thr
        self.beats = beats


class Params:
    def __init__(self, segment):
        occ_cfg = segment.occ_cfg
        self.groups = (occ_cfg & 3) + 1
        self.streams = 4 * self.groups
        self.root_count = ((occ_cfg >> 2) & 3) + 1
        self.passes = ((occ_cfg >> 4) & 3) + 1
        self.dmrs_en = bool((occ_cfg >> 8) & 1)
        ncs = (occ_cfg >> 16) & 0xFF
        self.zone_length = LAGS if ncs == 0 or ncs > LAGS else ncs
        self.det_thr = (occ_cfg >> 24) & 0xFF
        self.roots = [((segment.roots >> (8 * r)) & 0xFF) % LAGS for r in range(4)]
        seed = segment.dmrs_cfg & 0xFFFF
        self.seed = seed if seed else 1
        zstep = (segment.dmrs_cfg >> 16) & 0xFF
        self.zstep = zstep - LAGS if zstep > LAGS - 1 else zstep
        self.act_thr = segment.act_thr & 0xFFFFFFFF

    @property
    def zones(self):
        return LAGS // self.zone_length


def unpack_beat(tdata):
    values = []
    for slot in range(4):
        values.append((to_signed(tdata >> (24 * slot), 12),
                       to_signed(tdata >> (24 * slot + 12), 12)))
    return values


# CORRELATION

_lag_getters = {}


def lag_getters(root):
    # One getter per lag picks m(k, n) for every k out of a flat k * 139 + m product table.
    if root not in _lag_getters:
        phase = []
        q = 0
        for k in range(LAGS):
            q = (q + root * k) % LAGS
            phase.append(q)
        getters = []
        for lag in range(LAGS):
            index = [k * LAGS + (phase[k] + k * lag) % LAGS for k in range(LAGS)]
            getters.append(operator.itemgetter(*index))
        _lag_getters[root] = getters
    return _lag_getters[root]


def stream_products(res):
    real = []
    imag = []
    for yi, yq in res:
        real.extend([(yi * wc - yq * ws) >> 6 for wc, ws in SINE])
        imag.extend([(yi * ws + yq * wc) >> 6 for wc, ws in SINE])
    return real, imag


def correlate(prach, params):
    products = [stream_products(prach[s]) for s in range(params.streams)]
    profiles = []
    for slot in range(params.root_count):
        getters = lag_getters(params.roots[slot])
        profile = [0] * LAGS
        for real, imag in products:
            for lag, getter in enumerate(getters):
                cr = sat16(sum(getter(real)) >> 8)
                ci = sat16(sum(getter(imag)) >> 8)
                profile[lag] += (cr * cr + ci * ci) >> 4
        profiles.append(profile)
    return profiles


# DETECTION

class Candidate:
    def __init__(self, slot, zone, advance, peak, phase):
        self.slot = slot
        self.zone = zone
        self.advance = advance
        self.peak = peak
        self.phase = phase
        self.accepted = False
        self.pass_number = 0
        self.energy = 0
        self.estimate = None


def detect(profiles, params):
    length = params.zone_length
    zones = params.zones
    candidates = []
    extra = 0
    for slot, profile in enumerate(profiles):
        noise = sum(profile)
        threshold = ((noise >> 7) * params.det_thr) >> 4
        for zone in range(zones):
            window = profile[zone * length:(zone + 1) * length]
            peak = max(window)
            if peak <= threshold:
                continue
            if len(candidates) == MAX_CANDIDATES:
                extra = min(extra + 1, 255)
                continue
            advance = window.index(peak)
            phase = ((slot * zones + zone) * params.zstep + advance) % LAGS
            candidates.append(Candidate(slot, zone, advance, peak, phase))
    return candidates, extra


# DMRS REFERENCE

def dmrs_signs(seed):
    state = seed if seed else 1
    bits = []
    for _ in range(2 * DMRS_RES):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return [(1 - 2 * bits[2 * i], 1 - 2 * bits[2 * i + 1]) for i in range(DMRS_RES)]


def prb_res(prb):
    for symbol in range(2):
        for k in range(12 * prb, 12 * prb + 12):
            yield DMRS_SUBCARRIERS * symbol + k, k


# ESTIMATE AND CANCEL

def estimate(residual, phase, signs, streams):
    estimates = []
    energy = 0
    for s in range(streams):
        res = residual[s]
        row = []
        for prb in range(PRB_COUNT):
            acc_r = 0
            acc_i = 0
            for i, k in prb_res(prb):
                yi, yq = res[i]
                wc, ws = SINE[(k * phase) % LAGS]
                qa, qb = signs[i]
                zr = yi * wc + yq * ws
                zi = yq * wc - yi * ws
                acc_r += (zr * qa + zi * qb) >> 8
                acc_i += (zi * qa - zr * qb) >> 8
            hr = sat16((acc_r * 683) >> 17)
            hi = sat16((acc_i * 683) >> 17)
            energy += (hr * hr + hi * hi) >> 6
            row.append((hr, hi))
        estimates.append(row)
    return estimates, energy


def cancel(residual, phase, estimates, signs, streams):
    for s in range(streams):
        res = residual[s]
        for prb in range(PRB_COUNT):
            hr, hi = estimates[s][prb]
            for i, k in prb_res(prb):
                yi, yq = res[i]
                wc, ws = SINE[(k * phase) % LAGS]
                qa, qb = signs[i]
                vr = hr * wc - hi * ws
                vi = hr * ws + hi * wc
                dr = (vr * qa - vi * qb) >> 10
                di = (vr * qb + vi * qa) >> 10
                res[i] = (sat16(yi - dr), sat16(yq - di))


def run_passes(residual, candidates, params):
    signs = dmrs_signs(params.seed)
    passes_run = 0
    for number in range(1, params.passes + 1):
        waiting = [c for c in candidates if not c.accepted]
        if not waiting:
            break
        results = [(c,) + estimate(residual, c.phase, signs, params.streams) for c in waiting]
        accepted = []
        for candidate, estimates, energy in results:
            candidate.energy = energy
            if energy > params.act_thr:
                candidate.accepted = True
                candidate.pass_number = number
                candidate.estimate = estimates
                accepted.append(candidate)
        for candidate in accepted:
            cancel(residual, candidate.phase, candidate.estimate, signs, params.streams)
        passes_run = number
        if not accepted:
            break
    return passes_run


# OCCASIONS

class Occasion:
    def __init__(self, number, params):
        self.number = number
        self.params = params
        self.prach = [[None] * LAGS for _ in range(params.streams)]
        self.dmrs = [[None] * DMRS_RES for _ in range(params.streams)]
        self.prach_error = False
        self.dmrs_error = False
        self.dmrs_dropped = False
        self.dmrs_stored = False
        self.complete = False
        self.candidates = []
        self.extra = 0
        self.passes_run = 0
        self.engine_run = False

    @property
    def accepted_count(self):
        return sum(1 for c in self.candidates if c.accepted)


def parse(segments, msg_ready):
    # Returns the occasions in arrival order and the count of section errors.
    occasions = []
    errors = 0
    state = "idle"
    occasion = None
    index = 0
    draining = False
    for segment in segments:
        for tdata, tuser, tlast in segment.beats:
            kind = tuser & 1
            group = (tuser >> 1) & 3

            if draining:
                draining = not tlast
                continue

            if state == "dmrs_wait" and kind == PRACH:
                occasion.dmrs_error = True
                occasion.complete = True
                errors += 1
                state = "idle"

            if state == "idle":
                if kind == DMRS:
                    errors += 1
                    draining = not tlast
                    continue
                occasion = Occasion(len(occasions), Params(segment))
                occasions.append(occasion)
                state = "prach"
                index = 0
            elif state == "dmrs_wait":
                occasion.dmrs_dropped = not msg_ready
                state = "dmrs"
                index = 0

            params = occasion.params
            if state == "prach":
                total = LAGS * params.groups
                expected = index // LAGS
                last = index == total - 1
                if kind != PRACH or group != expected or tlast != last:
                    occasion.prach_error = True
                    occasion.complete = True
                    errors += 1
                    state = "idle"
                    draining = not tlast
                    continue
                for slot, value in enumerate(unpack_beat(tdata)):
                    occasion.prach[4 * group + slot][index % LAGS] = value
                index += 1
                if last:
                    if params.dmrs_en:
                        state = "dmrs_wait"
                    else:
                        occasion.complete = True
                        state = "idle"
            else:
                total = DMRS_RES * params.groups
                expected = index // DMRS_RES
                last = index == total - 1
                if kind != DMRS or group != expected or tlast != last:
                    occasion.dmrs_error = True
                    occasion.complete = True
                    errors += 1
                    state = "idle"
                    draining = not tlast
                    continue
                for slot, (yi, yq) in enumerate(unpack_beat(tdata)):
                    occasion.dmrs[4 * group + slot][index % DMRS_RES] = (yi << 4, yq << 4)
                index += 1
                if last:
                    occasion.dmrs_stored = not occasion.dmrs_dropped
                    occasion.complete = True
                    state = "idle"
    return occasions, errors


def process(occasion):
    if occasion.prach_error:
        return
    params = occasion.params
    profiles = correlate(occasion.prach, params)
    occasion.candidates, occasion.extra = detect(profiles, params)
    if occasion.dmrs_stored and occasion.candidates:
        occasion.passes_run = run_passes(occasion.dmrs, occasion.candidates, params)
        occasion.engine_run = True


# REPORT

def report(occasion):
    engine = occasion.engine_run
    accepted = [c for c in occasion.candidates if c.accepted] if engine else []
    header = (occasion.number & 0xFF) \
        | (len(occasion.candidates) << 8) \
        | (len(accepted) << 16) \
        | (occasion.passes_run << 21) \
        | (occasion.extra << 24) \
        | (int(occasion.prach_error) << 32) \
        | (int(occasion.dmrs_error) << 33) \
        | (int(engine) << 34) \
        | (int(occasion.dmrs_dropped) << 36)
    beats = [(header, HEADER)]
    for c in occasion.candidates:
        word = c.zone | (c.advance << 8) | (c.slot << 16) | (c.peak << 32)
        if engine:
            word |= (int(c.accepted) << 18) | (c.pass_number << 19) | (c.energy << 64)
        beats.append((word, CANDIDATE))
    for c in accepted:
        for row in c.estimate:
            word = 0
            for prb, (hr, hi) in enumerate(row):
                word |= ((hr & 0xFFFF) | ((hi & 0xFFFF) << 16)) << (32 * prb)
            beats.append((word, ESTIMATE))
    return [(tdata, tuser, n == len(beats) - 1) for n, (tdata, tuser) in enumerate(beats)]


def simulate(segments, msg_ready):
    occasions, errors = parse(segments, msg_ready)
    beats = []
    for occasion in occasions:
        if not occasion.complete:
            break
        process(occasion)
        beats.extend(report(occasion))
    return beats, occasions, errors


def run_model(segments, msg_ready):
    return simulate(segments, msg_ready)[0]


# CASE FILES

def in_word(tdata, tuser, tlast):
    return "%025x" % ((int(tlast) << 99) | (tuser << 96) | tdata)


def out_word(tdata, tuser, tlast):
    return "%033x" % ((int(tlast) << 130) | (tuser << 128) | tdata)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    case = read_words(os.path.join(folder, "case.hex"))
    beats = read_words(os.path.join(folder, "in.hex"))
    count = case[0] >> 128
    segments = []
    position = 0
    for word in case[1:1 + count]:
        fields = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4, -1, -1)]
        chunk = beats[position:position + fields[4]]
        position += fields[4]
        segment_beats = [(b & ((1 << 96) - 1), (b >> 96) & 7, bool(b >> 99)) for b in chunk]
        segments.append(Segment(fields[0], fields[1], fields[2], fields[3], segment_beats))
    if position != len(beats):
        raise ValueError("in.hex holds %d beats, case.hex lists %d" % (len(beats), position))
    return segments, (case[0] >> 96) & 0xFFFFFFFF, (case[0] >> 64) & 0xFFFFFFFF


def write_case(folder, segments, out_beats, drop_beats):
    os.makedirs(folder, exist_ok=True)
    lines = ["%040x" % ((len(segments) << 128) | (len(out_beats) << 96) | (len(drop_beats) << 64))]
    for seg in segments:
        word = (seg.occ_cfg << 128) | (seg.roots << 96) | (seg.dmrs_cfg << 64) \
            | (seg.act_thr << 32) | len(seg.beats)
        lines.append("%040x" % word)
    files = {
        "case.hex": lines,
        "in.hex": [in_word(*b) for seg in segments for b in seg.beats],
        "out.hex": [out_word(*b) for b in out_beats],
        "drop.hex": [out_word(*b) for b in drop_beats],
    }
    for name, words in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(w + "\n" for w in words))


def read_egress(path):
    beats = []
    for word in read_words(path):
        beats.append((word & ((1 << 128) - 1), (word >> 128) & 3, bool((word >> 130) & 1)))
    return beats


# SELF-CHECK

def compare(name, expected, listed, actual):
    problems = []
    if listed != len(expected):
        problems.append("case.hex lists %d beats, file holds %d" % (listed, len(expected)))
    if len(actual) != len(expected):
        problems.append("model gives %d beats, file holds %d" % (len(actual), len(expected)))
    for n, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append("first difference at beat %d: file %s, model %s"
                            % (n, out_word(*want), out_word(*got)))
            break
    if problems:
        print("FAIL %s: %s" % (name, "; ".join(problems)))
        return False
    print("PASS %s: %d beats" % (name, len(expected)))
    return True


def main(argv):
    if len(argv) != 2:
        print("usage: python3 model/mad_model.py tests/cases/NAME")
        return 2
    folder = argv[1]
    segments, out_count, drop_count = read_case(folder)
    good = True
    for name, ready, listed in (("out.hex", True, out_count), ("drop.hex", False, drop_count)):
        expected = read_egress(os.path.join(folder, name))
        good &= compare(os.path.join(folder, name), expected, listed, run_model(segments, ready))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
