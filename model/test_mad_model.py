import cmath
import math
import os
import re
import sys
import tempfile
import traceback

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mad_model as model  # noqa: E402

LAGS = model.LAGS
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def segment(occ_cfg=0x400D0100, roots=0x04030201, dmrs_cfg=0x000B0001, act_thr=0x10000, beats=()):
    return model.Segment(occ_cfg, roots, dmrs_cfg, act_thr, list(beats))


def zc_stream(root, delay, gain):
    res = []
    for k in range(LAGS):
        v = gain * cmath.exp(-1j * math.pi * root * k * (k + 1) / LAGS) \
            * cmath.exp(-2j * math.pi * k * delay / LAGS)
        res.append((round(v.real), round(v.imag)))
    return res


def pack(values):
    word = 0
    for slot, (i, q) in enumerate(values):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * slot)
    return word


def zero_prach(groups=1):
    return [(0, g << 1, g == groups - 1 and k == LAGS - 1) for g in range(groups) for k in range(LAGS)]


def zero_dmrs(groups=1):
    return [(0, (g << 1) | 1, g == groups - 1 and i == 95) for g in range(groups) for i in range(96)]


def headers(beats):
    return [b[0] for b in beats if b[1] == model.HEADER]


# SINE TABLE

@test
def sine_table_values():
    assert model.SINE[0] == (1024, 0)
    for m in range(1, LAGS):
        c, s = model.SINE[m]
        assert model.SINE[LAGS - m] == (c, -s)
        assert abs(math.hypot(c, s) - 1024) < 1
    assert model.SINE[1] == (1023, 46)


@test
def sine_rom_matches_table():
    path = os.path.join(HERE, "..", "rtl", "mad_sine_rom.sv")
    rows = re.findall(r"8'd(\d+)\s*:\s*\{cos_value, sin_value\} = \{12'h([0-9a-f]+), 12'h([0-9a-f]+)\}",
                      open(path).read())
    assert len(rows) == LAGS
    for index, c, s in rows:
        assert model.SINE[int(index)] == (model.to_signed(int(c, 16), 12), model.to_signed(int(s, 16), 12))


# FIELD RULES

@test
def field_rules():
    p = model.Params(segment(occ_cfg=0x20000000 | (200 << 16) | 0x3F | 0x100, roots=0xFF8B0000,
                             dmrs_cfg=(150 << 16) | 0))
    assert (p.groups, p.streams, p.root_count, p.passes, p.dmrs_en) == (4, 16, 4, 4, True)
    assert p.zone_length == 139 and p.zones == 1
    assert p.zstep == 11 and p.seed == 1 and p.det_thr == 0x20
    assert p.roots == [0, 0, 0, 255 % 139]
    assert model.Params(segment(occ_cfg=0)).zone_length == 139
    assert model.Params(segment(occ_cfg=139 << 16)).zone_length == 139
    assert model.Params(segment(occ_cfg=13 << 16)).zones == 10
    assert model.Params(segment(dmrs_cfg=138 << 16)).zstep == 138
    assert model.Params(segment(dmrs_cfg=139 << 16)).zstep == 0


# CORRELATION

@test
def flat_root_exact_value():
    # Constant RE of 100 on root 0: every product at lag 0 is 100 * 1024 >> 6 = 1600, the sum is
    # 139 * 1600 = 222400, 222400 >> 8 = 868, and the power is 868^2 >> 4 = 47089 per stream.
    params = model.Params(segment(occ_cfg=0, roots=0))
    profiles = model.correlate([[(100, 0)] * LAGS] * 4, params)
    assert profiles[0][0] == 4 * 47089
    assert max(profiles[0][1:]) < profiles[0][0] // 1000


@test
def floor_shift_on_negative_products():
    # Constant RE of -1: each product is -1024 >> 6 = -16 at lag 0, sum -2224, >> 8 gives -9.
    params = model.Params(segment(occ_cfg=0, roots=0))
    profiles = model.correlate([[(-1, 0)] * LAGS] * 4, params)
    assert profiles[0][0] == 4 * ((81) >> 4)
    # A single RE of -1 at k = 0 gives the sum -16 on every lag, -16 >> 8 = -1, and 1 >> 4 = 0.
    single = [(-1, 0)] + [(0, 0)] * (LAGS - 1)
    assert model.correlate([single] * 4, params)[0] == [0] * LAGS


@test
def zc_peak_at_its_shift():
    params = model.Params(segment(occ_cfg=0x00110000 | 0x4, roots=0x0000_2F05))
    profiles = model.correlate([zc_stream(5, 37, 300)] + [[(0, 0)] * LAGS] * 3, params)
    own, other = profiles
    peak = max(range(LAGS), key=lambda n: own[n])
    assert peak == 37
    expected = (139 * 1024 * 300 / 64 / 256) ** 2 / 16
    assert abs(own[37] - expected) / expected < 0.01
    assert sorted(own)[-2] < own[37] // 1000
    # Another root sees the flat cross-correlation of about 1/139 of the peak per lag.
    assert max(other) < own[37] // 50


@test
def zc_peak_for_every_root_and_stream():
    params = model.Params(segment(occ_cfg=0x00110000 | 0xC | 0x1, roots=0x8A_40_11_03))
    streams = []
    for s in range(8):
        root = params.roots[s % 4]
        streams.append(zc_stream(root, 10 + 13 * s, 200))
    profiles = model.correlate(streams, params)
    for slot in range(4):
        for s in (slot, slot + 4):
            assert profiles[slot][10 + 13 * s] > 10 * sorted(profiles[slot])[-3]


# DETECTION

@test
def detection_fields():
    params = model.Params(segment(occ_cfg=(0x30 << 24) | (20 << 16) | 0x4, dmrs_cfg=(11 << 16) | 1))
    profile0 = [10] * LAGS
    profile0[45] = 5000          # zone 2, advance 5
    profile0[47] = 5000          # tie, the lower lag wins
    profile0[130] = 90000        # past the last whole zone
    profile1 = [0] * LAGS
    profile1[7] = 300            # zone 0, advance 7
    candidates, extra = model.detect([profile0, profile1], params)
    # Root slot 0: noise 10 * 136 + 5000 * 2 + 90000 = 101360, threshold ((101360 >> 7) * 48) >> 4 = 2373.
    # Root slot 1: noise 300, threshold 6.
    assert [(c.slot, c.zone, c.advance, c.peak) for c in candidates] == [(0, 2, 5, 5000), (1, 0, 7, 300)]
    assert extra == 0
    # t = (zg * ZSTEP + ta) mod 139 with Z = 6: slot 0 zone 2 is zg 2, slot 1 zone 0 is zg 6.
    assert [c.phase for c in candidates] == [(2 * 11 + 5) % 139, (6 * 11 + 7) % 139]


@test
def detection_needs_strictly_above():
    # Flat 11: noise 1529, threshold ((1529 >> 7) * 16) >> 4 = 11, equal to the peak.
    params = model.Params(segment(occ_cfg=(16 << 24) | (139 << 16)))
    profile = [11] * LAGS
    assert model.detect([profile], params)[0] == []
    profile[5] = 12
    candidates = model.detect([profile], params)[0]
    assert [(c.zone, c.advance, c.peak) for c in candidates] == [(0, 5, 12)]
    # Flat 1000 with 19619 at lag 9: noise 157619, threshold ((157619 >> 7) * 255) >> 4 = 19619.
    params = model.Params(segment(occ_cfg=(0xFF << 24) | (139 << 16)))
    profile = [1000] * LAGS
    profile[9] = 19619
    assert model.detect([profile], params)[0] == []
    profile[9] = 19620
    assert len(model.detect([profile], params)[0]) == 1


@test
def candidate_limit_and_saturation():
    params = model.Params(segment(occ_cfg=(0 << 24) | (1 << 16) | 0xC, roots=0x04030201))
    profiles = [[5] * LAGS for _ in range(4)]
    candidates, extra = model.detect(profiles, params)
    assert len(candidates) == 16 and extra == 255
    assert [(c.zone, c.advance) for c in candidates] == [(z, 0) for z in range(16)]
    params = model.Params(segment(occ_cfg=(0 << 24) | (8 << 16)))
    candidates, extra = model.detect([[5] * LAGS], params)
    assert len(candidates) == 16 and extra == 17 - 16


# DMRS REFERENCE

@test
def lfsr_first_bits():
    # Seed 1: out 1, feedback 1, state 0x8000, then zeros until the one reaches bit 5.
    signs = model.dmrs_signs(1)
    assert signs[0] == (-1, 1)
    assert signs[1:5] == [(1, 1)] * 4
    assert model.dmrs_signs(0) == signs


@test
def lfsr_against_bit_list():
    for seed in (1, 0xACE1, 0xFFFF):
        bits = [(seed >> n) & 1 for n in range(16)]
        out = []
        for _ in range(192):
            out.append(bits[0])
            feedback = bits[0] ^ bits[2] ^ bits[3] ^ bits[5]
            bits = bits[1:] + [feedback]
        signs = model.dmrs_signs(seed)
        assert [s for pair in signs for s in pair] == [1 - 2 * b for b in out]


# ESTIMATE AND CANCEL

def dmrs_field(users, signs, streams=4):
    field = [[0j] * 96 for _ in range(streams)]
    for phase, gains in users:
        for i in range(96):
            k = i % 48
            c, s = model.SINE[(k * phase) % LAGS]
            reference = complex(*signs[i]) * complex(c, s) / 1024
            for st in range(streams):
                field[st][i] += gains[st][k // 12] * reference
    return [[(round(v.real) << 4, round(v.imag) << 4) for v in row] for row in field]


@test
def single_user_estimate_is_gain():
    signs = model.dmrs_signs(0x1234)
    gains = [[complex(300 - 40 * b, -120 + 25 * s) for b in range(4)] for s in range(4)]
    residual = dmrs_field([(37, gains)], signs)
    estimates, energy = model.estimate(residual, 37, signs, 4)
    total = 0
    for s in range(4):
        for b in range(4):
            hr, hi = estimates[s][b]
            want = 16 * gains[s][b]
            assert abs(hr - want.real) <= 12 and abs(hi - want.imag) <= 12, (s, b, hr, hi, want)
            total += (hr * hr + hi * hi) >> 6
    assert energy == total
    model.cancel(residual, 37, estimates, signs, 4)
    assert max(abs(v) for row in residual for pair in row for v in pair) <= 16 * 3


@test
def estimate_by_hand():
    # One RE per PRB: y = (16, 0) at i = 0 with t = 0 and q = (-1, 1) gives zr = 16384, zi = 0,
    # er = -16384 >> 8 = -64, ei = -16384 >> 8 = -64, h = (-64 * 683) >> 17 = -1 per part.
    signs = model.dmrs_signs(1)
    residual = [[(0, 0)] * 96 for _ in range(4)]
    residual[0][0] = (16, 0)
    estimates, energy = model.estimate(residual, 0, signs, 4)
    assert estimates[0][0] == (-1, -1)
    assert energy == 0
    assert all(estimates[s][b] == (0, 0) for s in range(4) for b in range(4) if (s, b) != (0, 0))


@test
def cancel_saturates():
    signs = model.dmrs_signs(1)
    residual = [[(32767, -32768)] * 96 for _ in range(4)]
    estimates = [[(-30000, 30000)] * 4 for _ in range(4)]
    model.cancel(residual, 0, estimates, signs, 4)
    # RE 0 has q = (-1, 1): v = (-30000 * 1024, 30000 * 1024), d = (0, -60000), so I stays and Q saturates.
    assert residual[0][0] == (32767, 27232)
    # RE 1 has q = (1, 1): d = (-60000, 0), so I saturates high and Q stays.
    assert residual[0][1] == (32767, -32768)


@test
def passes_cancel_and_stop():
    signs = model.dmrs_signs(0x0F0F)
    strong = [[complex(500, 100)] * 4 for _ in range(4)]
    weak = [[complex(-40, 60)] * 4 for _ in range(4)]
    residual = dmrs_field([(3, strong), (60, weak)], signs)
    params = model.Params(segment(occ_cfg=0x30, dmrs_cfg=0x0F0F, act_thr=800000))
    candidates = [model.Candidate(0, 0, 3, 1, 3), model.Candidate(0, 1, 0, 1, 60), model.Candidate(0, 2, 0, 1, 100)]
    passes = model.run_passes(residual, candidates, params)
    assert passes == 2
    assert [c.pass_number for c in candidates] == [1, 0, 0]
    assert candidates[0].accepted and not candidates[1].accepted
    # The weak user keeps the energy of its pass 2 estimate, taken after the strong one is gone.
    e_weak = 16 * (16 * 16 * (40 ** 2 + 60 ** 2) // 64)
    assert abs(candidates[1].energy - e_weak) < e_weak // 20


@test
def pass_limit():
    signs = model.dmrs_signs(1)
    residual = dmrs_field([(3, [[complex(500, 0)] * 4] * 4)], signs)
    params = model.Params(segment(occ_cfg=0x00, act_thr=1000))
    candidates = [model.Candidate(0, 0, 3, 1, 3)]
    assert model.run_passes(residual, candidates, params) == 1 and candidates[0].pass_number == 1


# REPORT

@test
def report_layout():
    occasion = model.Occasion(300, model.Params(segment(occ_cfg=0)))
    cand = model.Candidate(2, 5, 9, 0x12345678, 0)
    cand.accepted = True
    cand.pass_number = 3
    cand.energy = 0xCAFEF00D
    cand.estimate = [[(-1, 2), (3, -4), (0x7FFF, -0x8000), (0, 0)]] * 4
    other = model.Candidate(3, 6, 1, 7, 0)
    other.energy = 99
    occasion.candidates = [cand, other]
    occasion.extra = 200
    occasion.passes_run = 4
    occasion.engine_run = True
    occasion.dmrs_error = False
    beats = model.report(occasion)
    assert len(beats) == 1 + 2 + 4
    header = beats[0][0]
    assert header == (300 & 0xFF) | (2 << 8) | (1 << 16) | (4 << 21) | (200 << 24) | (1 << 34)
    assert beats[1][0] == 5 | (9 << 8) | (2 << 16) | (1 << 18) | (3 << 19) | (0x12345678 << 32) | (0xCAFEF00D << 64)
    assert beats[2][0] == 6 | (1 << 8) | (3 << 16) | (7 << 32) | (99 << 64)
    assert beats[3][0] == 0x00000000_80007FFF_FFFC0003_0002FFFF
    assert [b[1] for b in beats] == [0, 1, 1, 2, 2, 2, 2]
    assert [b[2] for b in beats] == [False] * 6 + [True]
    occasion.engine_run = False
    beats = model.report(occasion)
    assert len(beats) == 3 and beats[1][0] == 5 | (9 << 8) | (2 << 16) | (0x12345678 << 32)


# PARSER

@test
def normal_and_dropped():
    seg = segment(beats=zero_prach() + zero_dmrs())
    for ready, header in ((True, 0), (False, 1 << 36)):
        beats = model.run_model([seg], ready)
        assert beats == [(header, 0, True)]
    seg = segment(occ_cfg=0x400D0000, beats=zero_prach())
    assert model.run_model([seg], False) == [(0, 0, True)]


@test
def malformed_rules():
    early = zero_prach()[:50]
    early[-1] = (0, 0, True)
    wrong = zero_prach() + zero_dmrs()
    wrong[LAGS + 10] = (0, 3, False)
    open_end = zero_prach()
    open_end[-1] = (0, 0, False)
    open_end += [(0, 0, False), (0, 0, True)]
    dmrs_only = zero_dmrs()
    beats = early + wrong + zero_prach() + zero_prach() + zero_dmrs() + dmrs_only + open_end + zero_prach() + zero_dmrs()
    segs = [segment(beats=beats)]
    out = headers(model.run_model(segs, True))
    prach_error = 1 << 32
    dmrs_error = 1 << 33
    assert out == [0 | prach_error, 1 | dmrs_error, 2 | dmrs_error, 3, 4 | prach_error, 5]
    _, _, errors = model.simulate(segs, True)
    assert errors == 5
    drop = headers(model.run_model(segs, False))
    dropped = 1 << 36
    assert drop == [0 | prach_error, 1 | dmrs_error | dropped, 2 | dmrs_error, 3 | dropped,
                    4 | prach_error, 5 | dropped]


@test
def wrong_group_in_prach_and_kind_change():
    beats = zero_prach(groups=2)
    beats[LAGS] = (0, 4, False)                  # group 2 where group 1 is due
    tail = [(0, 1, False)] * 3 + [(0, 1, True)]  # DMRS beats inside the dropped rest
    seg = segment(occ_cfg=0x400D0101, beats=beats[:LAGS + 1] + tail + zero_prach(groups=2) + zero_dmrs(groups=2))
    out = headers(model.run_model([seg], True))
    assert out == [1 << 32, 1]


@test
def snapshot_follows_first_prach_beat():
    # The DMRS of the first occasion arrives in the next segment, whose registers have DMRS off.
    first = segment(occ_cfg=0x400D0100, beats=zero_prach())
    second = segment(occ_cfg=0x400D0000, beats=zero_dmrs() + zero_prach())
    out = headers(model.run_model([first, second], False))
    assert out == [1 << 36, 1]


@test
def incomplete_occasion_gives_no_packet():
    seg = segment(beats=zero_prach() + zero_dmrs() + zero_prach())
    assert headers(model.run_model([seg], True)) == [0]


# CASE FILES

@test
def case_files_round_trip():
    segs = [segment(beats=[(0x123456789ABCDEF012345678, 5, True), (1, 0, False)]),
            segment(occ_cfg=0xFFFFFFFF, beats=[(2, 7, True)])]
    out = [(1 << 127 | 5, 3, True)]
    with tempfile.TemporaryDirectory() as folder:
        model.write_case(folder, segs, out, out + out)
        back, out_count, drop_count = model.read_case(folder)
        assert (out_count, drop_count) == (1, 2)
        assert [(s.occ_cfg, s.roots, s.dmrs_cfg, s.act_thr, s.beats) for s in back] == \
            [(s.occ_cfg, s.roots, s.dmrs_cfg, s.act_thr, s.beats) for s in segs]
        assert model.read_egress(os.path.join(folder, "out.hex")) == out
        assert open(os.path.join(folder, "in.hex")).readline().strip() == "d123456789abcdef012345678"


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
