import cmath
import math
import os
import random
import sys
import time

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mad_model as model  # noqa: E402

LAGS = model.LAGS
CASES = os.path.join(ROOT, "tests", "cases")
WTABLE = [complex(c, s) for c, s in model.SINE]


# REGISTERS

class Config:
    def __init__(self, groups=1, roots=(29,), passes=2, dmrs=True, ncs=13, det_thr=64,
                 seed=1, zstep=11, act_thr=0x10000):
        self.occ_cfg = (groups - 1) | ((len(roots) - 1) << 2) | ((passes - 1) << 4) \
            | (int(dmrs) << 8) | (ncs << 16) | (det_thr << 24)
        self.roots = sum(u << (8 * r) for r, u in enumerate(roots))
        self.dmrs_cfg = seed | (zstep << 16)
        self.act_thr = act_thr
        self.params = model.Params(self.segment([]))

    def segment(self, beats, act_thr=None):
        return model.Segment(self.occ_cfg, self.roots, self.dmrs_cfg,
                             self.act_thr if act_thr is None else act_thr, beats)

    def phase(self, slot, zone, advance):
        p = self.params
        return ((slot * p.zones + zone) * p.zstep + advance) % LAGS


class User:
    def __init__(self, slot, zone, advance, gains, channel=None):
        self.slot = slot
        self.zone = zone
        self.advance = advance
        self.gains = gains          # PRACH gain per stream
        self.channel = channel      # DMRS channel [stream][prb], None without PUSCH


def phasor(rng, low, high):
    return rng.uniform(low, high) * cmath.exp(2j * math.pi * rng.random())


def make_user(rng, config, slot, zone, advance, prach_amp, dmrs_amp):
    streams = config.params.streams
    gains = [phasor(rng, 0.8 * prach_amp, 1.2 * prach_amp) for _ in range(streams)]
    channel = None
    if dmrs_amp:
        channel = [[phasor(rng, 0.7 * dmrs_amp, 1.3 * dmrs_amp) for _ in range(model.PRB_COUNT)]
                   for _ in range(streams)]
    return User(slot, zone, advance, gains, channel)


# SIGNALS

def quantise(value):
    def clip(x):
        return max(-2048, min(2047, int(math.floor(x + 0.5))))
    return clip(value.real), clip(value.imag)


def pack(values):
    word = 0
    for slot, (i, q) in enumerate(values):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * slot)
    return word


def prach_res(config, users, rng, noise):
    p = config.params
    field = [[complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(LAGS)]
             for _ in range(p.streams)]
    for user in users:
        root = p.roots[user.slot]
        delay = user.zone * p.zone_length + user.advance
        for k in range(LAGS):
            x = cmath.exp(-1j * math.pi * root * k * (k + 1) / LAGS) \
                * cmath.exp(-2j * math.pi * k * delay / LAGS)
            for s in range(p.streams):
                field[s][k] += user.gains[s] * x
    return [[quantise(v) for v in row] for row in field]


def dmrs_res(config, users, rng, noise):
    p = config.params
    signs = model.dmrs_signs(p.seed)
    field = [[complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(model.DMRS_RES)]
             for _ in range(p.streams)]
    for user in users:
        if user.channel is None:
            continue
        phase = config.phase(user.slot, user.zone, user.advance)
        for i in range(model.DMRS_RES):
            k = i % model.DMRS_SUBCARRIERS
            qa, qb = signs[i]
            reference = complex(qa, qb) * WTABLE[(k * phase) % LAGS] / 1024
            for s in range(p.streams):
                field[s][i] += user.channel[s][k // 12] * reference
    return [[quantise(v) for v in row] for row in field]


def clipped(res):
    return sum(1 for row in res for i, q in row if max(abs(i + 0.5), abs(q + 0.5)) >= 2047.5)


def prach_beats(config, res):
    beats = []
    groups = config.params.groups
    for g in range(groups):
        for k in range(LAGS):
            values = [res[4 * g + slot][k] for slot in range(4)]
            beats.append((pack(values), g << 1, g == groups - 1 and k == LAGS - 1))
    return beats


def dmrs_beats(config, res):
    beats = []
    groups = config.params.groups
    for g in range(groups):
        for i in range(model.DMRS_RES):
            values = [res[4 * g + slot][i] for slot in range(4)]
            beats.append((pack(values), (g << 1) | 1, g == groups - 1 and i == model.DMRS_RES - 1))
    return beats


def occasion_beats(config, users, rng, prach_noise=8.0, dmrs_noise=2.0):
    prach = prach_res(config, users, rng, prach_noise)
    beats = prach_beats(config, prach)
    dmrs = []
    if config.params.dmrs_en:
        dmrs = dmrs_res(config, users, rng, dmrs_noise)
        beats += dmrs_beats(config, dmrs)
    return beats, clipped(prach) + clipped(dmrs)


# CHECKS

def run_single(config, beats, act_thr=None):
    _, occasions, _ = model.simulate([config.segment(beats, act_thr)], True)
    return occasions[0]


def expect_candidates(occasion, users):
    found = [(c.slot, c.zone, c.advance) for c in occasion.candidates]
    wanted = sorted((u.slot, u.zone, u.advance) for u in users)
    assert found == wanted, "detections %s, users %s" % (found, wanted)


def pick_act_thr(config, beats, users):
    # Sets ACT_THR between the users with PUSCH and those without, from pass 1 energies.
    occasion = run_single(config, beats, act_thr=0xFFFFFFFF)
    expect_candidates(occasion, users)
    with_pusch = {(u.slot, u.zone, u.advance) for u in users if u.channel is not None}
    on = [c.energy for c in occasion.candidates if (c.slot, c.zone, c.advance) in with_pusch]
    off = [c.energy for c in occasion.candidates if (c.slot, c.zone, c.advance) not in with_pusch]
    low = min(on)
    high = max(off) if off else low // 16
    assert low > 3 * high, "energies do not separate: %d against %d" % (low, high)
    return math.isqrt(low * max(high, 1))


def small_occasion(rng, config, layout, prach_amp=110, dmrs_amp=90):
    users = [make_user(rng, config, slot, zone, advance, prach_amp, dmrs_amp if pusch else 0)
             for slot, zone, advance, pusch in layout]
    return users


# SMALL COMPLEX ALGEBRA

def solve(matrix, rhs):
    n = len(matrix)
    a = [list(row) + [value] for row, value in zip(matrix, rhs)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(col + 1, n):
            factor = a[r][col] / a[col][col]
            if factor:
                for c in range(col, n + 1):
                    a[r][c] -= factor * a[col][c]
    x = [0j] * n
    for r in range(n - 1, -1, -1):
        x[r] = (a[r][n] - sum(a[r][c] * x[c] for c in range(r + 1, n))) / a[r][r]
    return x


def inverse(matrix):
    n = len(matrix)
    columns = [solve(matrix, [1 if r == c else 0 for r in range(n)]) for c in range(n)]
    return [[columns[c][r] for c in range(n)] for r in range(n)]


def coupling(phases, prb):
    # Normalised inner products of the references over one PRB, G[c][d].
    refs = [[WTABLE[(k * t) % LAGS] / 1024 for k in range(12 * prb, 12 * prb + 12)] for t in phases]
    norms = [sum(abs(v) ** 2 for v in ref) for ref in refs]
    return [[sum(x.conjugate() * y for x, y in zip(refs[c], refs[d])) / norms[c]
             for d in range(len(refs))] for c in range(len(refs))]


# WORKLOAD DESIGN
#
# Users A, B, C and D sit 7, 8 and 6 reference steps apart, and their channels are chosen so
# that A hides B, B hides C and C hides D. Each of B, C and D shows a small estimate in pass 1
# and is uncovered in the pass after its neighbour is cancelled. The other users are accepted
# in pass 1, and the chain channels are solved so that cancelling them leaves the chain as it
# would be alone.

CHAIN_STEPS = (0, 7, 15, 21)
CHAIN_DELTA = 0.1
EASY_USERS = 5
EASY_AMP = 0.6
THR_REL = 0.03


def chain_design(phases, kinds, rng, first_pass, streams):
    n = len(phases)
    a_user, b_user, c_user, d_user = [kinds.index(x) for x in "ABCD"]
    hidden = (b_user, c_user, d_user)
    easy = [i for i in range(n) if kinds[i] == "easy"]
    basis = [a_user, b_user, c_user, d_user] + easy
    removed = [a_user] + easy + list(first_pass)
    channels = [[None] * model.PRB_COUNT for _ in range(streams)]
    for prb in range(model.PRB_COUNT):
        g = coupling(phases, prb)
        gb = [[g[c][j] for j in basis] for c in range(n)]
        for s in range(streams):
            a = cmath.exp(2j * math.pi * rng.random())
            targets = [EASY_AMP * cmath.exp(2j * math.pi * rng.random()) for _ in easy]
            rows = [gb[a_user]]
            for x in hidden:
                row = list(gb[x])
                for y in removed:
                    row = [r - g[x][y] * v for r, v in zip(row, gb[y])]
                rows.append(row)
            rows += [gb[e] for e in easy]
            inv = inverse(rows)
            path = {x: cmath.exp(2j * math.pi * (12 * prb + 5.5) * ((phases[a_user] - phases[x]) % LAGS) / LAGS)
                    for x in hidden}
            base = [a] + [CHAIN_DELTA * path[x] * a - g[x][a_user] * a for x in hidden] + [0j] * len(easy)

            def estimate_of(x, rhs):
                h = [sum(inv[r][c] * rhs[c] for c in range(len(rhs))) for r in range(len(rhs))]
                return sum(gb[x][j] * h[j] for j in range(len(h)))

            # Moves the easy targets the least distance that keeps B, C and D at their chain values.
            offset = [estimate_of(x, base) - CHAIN_DELTA * path[x] * a for x in hidden]
            unit = []
            for e in range(len(easy)):
                rhs = [0j] * len(basis)
                rhs[4 + e] = 1
                unit.append([estimate_of(x, rhs) for x in hidden])
            lt = [[unit[e][r] for e in range(len(easy))] for r in range(3)]
            gram = [[sum(lt[r][e] * lt[c][e].conjugate() for e in range(len(easy))) for c in range(3)]
                    for r in range(3)]
            miss = [sum(lt[r][e] * targets[e] for e in range(len(easy))) + offset[r] for r in range(3)]
            lam = solve(gram, miss)
            targets = [targets[e] - sum(lt[r][e].conjugate() * lam[r] for r in range(3))
                       for e in range(len(easy))]
            rhs = base[:4] + targets
            h = [sum(inv[r][c] * rhs[c] for c in range(len(rhs))) for r in range(len(rhs))]
            cell = [0j] * n
            for j, user in enumerate(basis):
                cell[user] = h[j]
            channels[s][prb] = cell
    return channels


def float_passes(phases, channels, threshold, passes=4):
    n = len(phases)
    couplings = [coupling(phases, prb) for prb in range(model.PRB_COUNT)]
    residual = [[list(cell) for cell in row] for row in channels]
    accepted = [0] * n
    history = []
    for number in range(1, passes + 1):
        estimates = [[[sum(couplings[prb][c][d] * residual[s][prb][d] for d in range(n)) for c in range(n)]
                      for prb in range(model.PRB_COUNT)] for s in range(len(channels))]
        energy = [sum(abs(estimates[s][prb][c]) ** 2 for s in range(len(channels))
                      for prb in range(model.PRB_COUNT)) for c in range(n)]
        history.append(energy)
        new = [c for c in range(n) if not accepted[c] and energy[c] > threshold]
        for c in new:
            accepted[c] = number
            for s in range(len(channels)):
                for prb in range(model.PRB_COUNT):
                    residual[s][prb][c] -= estimates[s][prb][c]
        if not new:
            break
    margin = min(abs(math.log(history[p][c] / threshold)) for p in range(len(history))
                 for c in range(n) if not accepted[c] or accepted[c] > p)
    return accepted, margin


def place_users(rng, config, count_far):
    # Zones and advances that give the chain steps, then users spread over the far phases.
    p = config.params
    slots = {}
    for zg in range(p.root_count * p.zones):
        for advance in range(p.zone_length):
            slots.setdefault(((zg * p.zstep) + advance) % LAGS, []).append((zg, advance))
    used = set()
    placed = []

    def take(phase):
        options = [o for o in slots.get(phase, []) if o[0] not in used]
        if not options:
            return False
        zg, advance = rng.choice(options)
        used.add(zg)
        placed.append((phase, zg, advance))
        return True

    base = rng.randrange(LAGS)
    for step in CHAIN_STEPS:
        if not take((base + step) % LAGS):
            return None
    far = list(range(33, 128))
    rng.shuffle(far)
    for offset in far:
        if len(placed) == 4 + count_far:
            break
        take((base + offset) % LAGS)
    if len(placed) != 4 + count_far:
        return None
    return placed


def workload_occasion(config, rng, dmrs_scale):
    p = config.params
    threshold = THR_REL * p.streams * model.PRB_COUNT
    for attempt in range(200):
        placed = place_users(rng, config, 12)
        if placed is None:
            continue
        phases = [t for t, _, _ in placed]
        kinds = list("ABCD") + ["easy"] * EASY_USERS + ["absent"] * (12 - EASY_USERS)
        design_seed = rng.random()
        first_pass = []
        for _ in range(4):
            channels = chain_design(phases, kinds, random.Random(design_seed), first_pass, p.streams)
            accepted, margin = float_passes(phases, channels, threshold)
            moved = [i for i in range(len(kinds)) if kinds[i] == "absent" and accepted[i] == 1]
            if moved == first_pass:
                break
            first_pass = moved
        spread = math.sqrt(2 * sum(abs(v) ** 2 for row in channels for cell in row for v in cell)
                           / (p.streams * model.PRB_COUNT))
        if accepted[:4] != [1, 2, 3, 4] or margin < 0.6 or spread > 12:
            continue
        users = []
        for n, (phase, zg, advance) in enumerate(placed):
            user = make_user(rng, config, zg // p.zones, zg % p.zones, advance, 100, 0)
            user.channel = [[dmrs_scale * channels[s][prb][n] for prb in range(model.PRB_COUNT)]
                            for s in range(p.streams)]
            assert config.phase(user.slot, user.zone, user.advance) == phase
            users.append(user)
        beats, clip = occasion_beats(config, users, rng, prach_noise=20.0, dmrs_noise=1.0)
        occasion = run_single(config, beats)
        passes = {(c.slot, c.zone, c.advance): c.pass_number for c in occasion.candidates}
        chain = [passes.get((u.slot, u.zone, u.advance)) for u in users[:4]]
        if len(occasion.candidates) == 16 and occasion.passes_run == 4 and chain == [1, 2, 3, 4]:
            expect_candidates(occasion, users)
            return beats, clip, attempt
    raise AssertionError("no workload occasion found")


# CASES

def build_workload():
    rng = random.Random(1001)
    dmrs_scale = 30
    config = Config(groups=4, roots=(25, 34, 83, 112), passes=4, dmrs=True, ncs=17, det_thr=48,
                    seed=0xACE1, zstep=11, act_thr=0)
    config.act_thr = int(THR_REL * (16 * dmrs_scale) ** 2)
    segments = []
    notes = []
    for _ in range(2):
        beats, clip, attempt = workload_occasion(config, rng, dmrs_scale)
        segments.append(config.segment(beats))
        notes.append("clipped %d, design attempt %d" % (clip, attempt))
    return segments, notes


SMALL_LAYOUT = [(0, 0, 2, False), (0, 1, 3, True), (0, 4, 9, True), (0, 8, 6, True)]


def small_config(dmrs=True, **extra):
    values = dict(groups=1, roots=(29,), passes=2, dmrs=dmrs, ncs=13, det_thr=64,
                  seed=0x5A5A, zstep=11)
    values.update(extra)
    return Config(**values)


def build_small(dmrs=True, seed=2002):
    rng = random.Random(seed)
    config = small_config(dmrs)
    users = small_occasion(rng, config, SMALL_LAYOUT)
    beats, clip = occasion_beats(config, users, rng)
    if dmrs:
        config.act_thr = pick_act_thr(config, beats, users)
    else:
        expect_candidates(run_single(config, beats), users)
        config.act_thr = 0x8000
    return [config.segment(beats)], ["clipped %d" % clip]


def build_multi():
    rng = random.Random(3003)
    plans = [
        (dict(groups=1, roots=(25,), passes=1, dmrs=True, ncs=20, det_thr=48, seed=0x1234, zstep=11),
         [(0, 0, 5, True), (0, 1, 6, False), (0, 2, 17, True), (0, 5, 11, True)]),
        (dict(groups=2, roots=(140, 77), passes=3, dmrs=False, ncs=0, det_thr=80, seed=0x1234, zstep=11),
         [(0, 0, 41, True), (1, 0, 97, True)]),
        (dict(groups=1, roots=(0, 150), passes=2, dmrs=True, ncs=200, det_thr=32, seed=0, zstep=200),
         [(0, 0, 66, True), (1, 0, 28, False)]),
        (dict(groups=2, roots=(59,), passes=4, dmrs=True, ncs=10, det_thr=100, seed=0xBEEF, zstep=23),
         [(0, 1, 4, True), (0, 3, 5, False), (0, 5, 7, True), (0, 10, 6, True)]),
    ]
    segments = []
    notes = []
    for values, layout in plans:
        config = Config(**values)
        users = small_occasion(rng, config, layout)
        beats, clip = occasion_beats(config, users, rng)
        if config.params.dmrs_en:
            config.act_thr = pick_act_thr(config, beats, users)
        else:
            expect_candidates(run_single(config, beats), users)
            config.act_thr = 0x00012345
        segments.append(config.segment(beats))
        notes.append("clipped %d" % clip)
    return segments, notes


def build_malformed():
    rng = random.Random(4004)
    config = small_config()
    plain = small_config(dmrs=False)

    def fresh(cfg):
        users = small_occasion(rng, cfg, SMALL_LAYOUT)
        beats, _ = occasion_beats(cfg, users, rng)
        return users, beats

    users, normal = fresh(config)
    config.act_thr = pick_act_thr(config, normal, users)
    plain.act_thr = config.act_thr
    segments = [config.segment(normal)]

    _, beats = fresh(config)
    early = beats[:80]
    early[-1] = (early[-1][0], early[-1][1], True)
    segments.append(config.segment(early))

    _, beats = fresh(config)
    wrong = list(beats)
    for n in range(LAGS + 48, LAGS + 96):
        tdata, tuser, tlast = wrong[n]
        wrong[n] = (tdata, tuser | 2, tlast)
    segments.append(config.segment(wrong))

    _, beats = fresh(config)
    segments.append(config.segment(beats[:LAGS]))

    _, beats = fresh(plain)
    _, stray = fresh(config)
    segments.append(plain.segment(beats + stray[LAGS:]))

    _, beats = fresh(config)
    segments.append(config.segment(beats[:LAGS] + beats))

    _, beats = fresh(config)
    open_end = beats[:LAGS]
    open_end[-1] = (open_end[-1][0], open_end[-1][1], False)
    tail = [(tdata, tuser, n == 4) for n, (tdata, tuser, _) in enumerate(beats[:5])]
    segments.append(config.segment(open_end + tail))

    _, beats = fresh(config)
    segments.append(config.segment(beats))
    return segments, []


def build_zero_cand():
    rng = random.Random(5005)
    config = small_config(det_thr=255, act_thr=0x10000)
    users = small_occasion(rng, config, [(0, 2, 5, True), (0, 7, 1, True)], prach_amp=4, dmrs_amp=60)
    beats, clip = occasion_beats(config, users, rng, prach_noise=40.0)
    occasion = run_single(config, beats)
    assert not occasion.candidates, "zero_cand found %d candidates" % len(occasion.candidates)
    return [config.segment(beats)], ["clipped %d" % clip]


def build_overflow():
    rng = random.Random(6006)
    config = Config(groups=1, roots=(44, 95), passes=2, dmrs=True, ncs=8, det_thr=20,
                    seed=0x0F0F, zstep=8)
    layout = []
    for slot in range(2):
        for zone in rng.sample(range(17), 9):
            layout.append((slot, zone, rng.randrange(8), rng.random() < 0.7))
    users = small_occasion(rng, config, layout, prach_amp=70, dmrs_amp=70)
    beats, clip = occasion_beats(config, users, rng, prach_noise=60.0)
    probe = run_single(config, beats, act_thr=0xFFFFFFFF)
    assert len(probe.candidates) == 16 and probe.extra > 0, "overflow: %d candidates, %d more" \
        % (len(probe.candidates), probe.extra)
    energies = sorted(c.energy for c in probe.candidates)
    config.act_thr = (energies[7] + energies[8]) // 2
    return [config.segment(beats)], ["clipped %d" % clip]


def build_strong():
    # Strong users near full scale of the ingress REs, so that energies and
    # estimates reach their top bits and the saturating paths are exercised.
    rng = random.Random(7007)
    config = Config(groups=4, roots=(61,), passes=2, dmrs=True, ncs=23, det_thr=48,
                    seed=0x3C3C, zstep=17)
    layout = [(0, 1, 3, True), (0, 4, 9, True), (0, 5, 2, False)]
    users = small_occasion(rng, config, layout, prach_amp=90, dmrs_amp=760)
    beats, clip = occasion_beats(config, users, rng)
    config.act_thr = pick_act_thr(config, beats, users)
    occasion = run_single(config, beats)
    top = max(c.energy for c in occasion.candidates)
    assert top >= 1 << 27, "strong: largest energy %d stays below bit 27" % top
    return [config.segment(beats)], ["clipped %d" % clip]


def build_crowded():
    # Sixteen users with PUSCH on one root. ACT_THR lets the stronger seven through in
    # pass 1, and the other nine are estimated again in pass 2 from the residual that
    # those cancellations left. Their estimates are large, so one LSB of a cancelled RE
    # often moves a reported energy. The seed is one where the cancellation rounding
    # reaches the report.
    rng = random.Random(8088)
    config = Config(groups=1, roots=(97,), passes=2, dmrs=True, ncs=8, det_thr=20,
                    seed=0x2DB7, zstep=8)
    layout = [(0, zone, rng.randrange(8), True) for zone in rng.sample(range(17), 16)]
    users = small_occasion(rng, config, layout, prach_amp=70, dmrs_amp=120)
    beats, clip = occasion_beats(config, users, rng, prach_noise=30.0)
    probe = run_single(config, beats, act_thr=0xFFFFFFFF)
    expect_candidates(probe, users)
    energies = sorted(c.energy for c in probe.candidates)
    config.act_thr = (energies[8] + energies[9]) // 2
    occasion = run_single(config, beats)
    first = sum(1 for c in occasion.candidates if c.pass_number == 1)
    assert occasion.passes_run == 2 and first >= 7, "crowded: %d passes, %d users in pass 1" \
        % (occasion.passes_run, first)
    return [config.segment(beats)], ["clipped %d" % clip]


BUILDERS = [
    ("workload", build_workload,
     "Two occasions with 16 streams, 4 roots, DMRS and four passes. Each has 16 candidates, and a "
     "chain of four users whose channels hide each other is accepted one per pass."),
    ("small", build_small,
     "One occasion with 4 streams and 1 root. Three users send PUSCH and one sends the preamble only."),
    ("small_nodmrs", lambda: build_small(dmrs=False),
     "The users of small with DMRS_EN clear, so no DMRS section is sent."),
    ("multi", build_multi,
     "Four small occasions that change every register field, with DMRS on and off and the NCS, "
     "ZSTEP, SEED and root rules at their limits."),
    ("malformed", build_malformed,
     "A normal occasion, a PRACH section with early tlast, a DMRS section with a wrong group, a "
     "missing DMRS section, an occasion without DMRS followed by a stray DMRS section, a repeated "
     "PRACH section, a PRACH section without its last tlast and a final normal occasion."),
    ("zero_cand", build_zero_cand,
     "One occasion with DMRS whose detection threshold leaves no candidate."),
    ("overflow", build_overflow,
     "One occasion with 2 roots, NCS of 8 and a low threshold, giving more than 16 detections."),
    ("strong", build_strong,
     "One occasion with 16 streams and two users near full scale, whose energies reach bit 27."),
    ("crowded", build_crowded,
     "One occasion with 4 streams, 1 root and 16 users with PUSCH. Seven are cancelled in "
     "pass 1, and the other nine are estimated again in pass 2 from that residual."),
]


def describe(occasion):
    flags = [name for name, on in (("PRACH_ERROR", occasion.prach_error),
                                   ("DMRS_ERROR", occasion.dmrs_error),
                                   ("ENGINE_RUN", occasion.engine_run)) if on]
    per_pass = [sum(1 for c in occasion.candidates if c.pass_number == p) for p in range(1, 5)]
    return "C=%d extra=%d passes=%d A=%d per pass %s %s" \
        % (len(occasion.candidates), occasion.extra, occasion.passes_run, occasion.accepted_count,
           "/".join(map(str, per_pass)), " ".join(flags))


def write_readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "This note and the case folders are generated by scripts/gen_cases.py, with a fixed seed per",
        "case, and the expected egress comes from model/mad_model.py. Each folder holds case.hex (segments and",
        "register values), in.hex (ingress beats), out.hex (egress with VDD_MSG ready) and drop.hex",
        "(egress with VDD_MSG never ready).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Segments",
        "     - Beats in",
        "     - Beats out",
        "     - Beats out, VDD_MSG off",
        "     - Contents",
    ]
    for name, segments, beats_in, beats_out, beats_drop, text in rows:
        lines += ["   * - %s" % name, "     - %d" % segments, "     - %d" % beats_in,
                  "     - %d" % beats_out, "     - %d" % beats_drop, "     - %s" % text]
    lines += [
        "",
        "In malformed the stray DMRS section follows an occasion without DMRS, because right after",
        "the occasion whose DMRS is missing it would be taken as that occasion's DMRS. Its nine",
        "packets carry, in order: a normal report, PRACH_ERROR, DMRS_ERROR with candidates,",
        "DMRS_ERROR for the missing section, a report without DMRS, DMRS_ERROR for the first of the",
        "repeated PRACH sections, a normal report, PRACH_ERROR and a normal report.",
    ]
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    start = time.time()
    rows = []
    for name, builder, text in BUILDERS:
        began = time.time()
        segments, notes = builder()
        out_beats, occasions, errors = model.simulate(segments, True)
        drop_beats, _, _ = model.simulate(segments, False)
        assert all(o.complete for o in occasions), name + " ends inside an occasion"
        model.write_case(os.path.join(CASES, name), segments, out_beats, drop_beats)
        beats_in = sum(len(s.beats) for s in segments)
        rows.append((name, len(segments), beats_in, len(out_beats), len(drop_beats), text))
        print("%-13s segments %d, beats in %d, out %d, drop %d, section errors %d, %.1f s %s"
              % (name, len(segments), beats_in, len(out_beats), len(drop_beats), errors,
                 time.time() - began, "; ".join(notes)))
        for occasion in occasions:
            print("    occasion %d: %s" % (occasion.number, describe(occasion)))
    write_readme(rows)
    print("total %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
