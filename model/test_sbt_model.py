import math
import random

import pytest

import sbt_model as model

SIZES = [(W, H) for W in (8, 16, 32) for H in (8, 16, 32)]

# 4-point DCT-VIII as printed in H.266 (VVC), clause 8.7.4.5
DCT8_4 = [
    [84, 74, 55, 29],
    [74, 0, -74, -74],
    [55, -74, -29, 84],
    [29, -74, 84, -55],
]

# 4-point DST-VII as printed in the same clause
DST7_4 = [
    [29, 55, 74, 84],
    [74, 74, 0, -74],
    [84, -29, -74, 55],
    [55, -84, 74, -29],
]

# first row of the 32-point DST-VII as printed in the same clause
DST7_32_ROW = [4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
               66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90]


def typical_rate():
    return [[min(255, 6 + 40 * m + 3 * q * m) for m in range(16)] for q in range(2)]


def random_rows(rnd, W, H, amplitude):
    return [[rnd.randint(-amplitude, amplitude) for _ in range(W)] for _ in range(H)]


# kernels

@pytest.mark.parametrize("n", [4, 8, 16, 32])
def test_magnitudes_follow_sine(n):
    magnitude = [0] + model.DST7_FIRST_ROW[n]
    for m in range(1, n + 1):
        ideal = 64 * math.sqrt(n) * math.sqrt(4 / (2 * n + 1)) * math.sin(math.pi * m / (2 * n + 1))
        assert abs(magnitude[m] - round(ideal)) <= 1


@pytest.mark.parametrize("n", [4, 8, 16, 32])
def test_dst7_matches_sine_basis(n):
    matrix = model.dst7(n)
    for k in range(n):
        for col in range(n):
            ideal = 64 * math.sqrt(n) * math.sqrt(4 / (2 * n + 1)) \
                * math.sin(math.pi * (2 * k + 1) * (col + 1) / (2 * n + 1))
            assert abs(matrix[k][col] - ideal) <= 1.5


@pytest.mark.parametrize("name", ["DST7", "DCT8"])
@pytest.mark.parametrize("n", [4, 8, 16, 32])
def test_kernels_nearly_orthogonal(name, n):
    matrix = model.kernel(name, n)
    norm = 4096 * n
    for i in range(n):
        for j in range(n):
            dot = sum(matrix[i][k] * matrix[j][k] for k in range(n))
            if i == j:
                assert abs(dot / norm - 1) < 0.006
            else:
                assert abs(dot) / norm < 0.004


def test_dst7_4_table():
    assert model.dst7(4) == DST7_4


def test_dct8_4_table():
    assert model.dct8(4) == DCT8_4


@pytest.mark.parametrize("n", [4, 8, 16, 32])
def test_dct8_is_flipped_dst7(n):
    dst, dct = model.dst7(n), model.dct8(n)
    for k in range(n):
        assert dct[k] == [(-1) ** k * value for value in reversed(dst[k])]


def test_dst7_32_first_row():
    assert model.DST7_FIRST_ROW[32] == DST7_32_ROW
    assert model.dst7(32)[0] == DST7_32_ROW
    assert model.dct8(32)[0] == DST7_32_ROW[::-1]


def test_first_row_is_typed_table():
    for n, row in model.DST7_FIRST_ROW.items():
        assert model.dst7(n)[0] == row


# candidates and valid sets

def test_kept_regions():
    assert model.kept_region(0, 32, 16) == (0, 0, 16, 16, "DCT8", "DST7")
    assert model.kept_region(1, 32, 16) == (16, 0, 16, 16, "DST7", "DST7")
    assert model.kept_region(2, 8, 16) == (0, 0, 8, 8, "DST7", "DCT8")
    assert model.kept_region(3, 8, 16) == (0, 8, 8, 8, "DST7", "DST7")
    assert model.kept_region(4, 16, 8) == (0, 0, 4, 8, "DCT8", "DST7")
    assert model.kept_region(5, 16, 8) == (12, 0, 4, 8, "DST7", "DST7")
    assert model.kept_region(6, 8, 32) == (0, 0, 8, 8, "DST7", "DCT8")
    assert model.kept_region(7, 8, 32) == (0, 24, 8, 8, "DST7", "DST7")


def test_size_rules():
    assert model.size_mask(8, 8) == 0x0F
    assert model.size_mask(16, 8) == 0x3F
    assert model.size_mask(8, 16) == 0xCF
    assert model.size_mask(32, 32) == 0xFF


def test_strip_energies_match_direct_sums():
    rnd = random.Random(5)
    for W, H in SIZES:
        rows = random_rows(rnd, W, H, 1023)
        kept, remainder = model.candidate_energies(rows)
        total = sum(value * value for row in rows for value in row)
        for cand in range(8):
            if not model.size_mask(W, H) >> cand & 1:
                continue
            x0, y0, w, h, _, _ = model.kept_region(cand, W, H)
            direct = sum(rows[y][x] ** 2 for y in range(y0, y0 + h) for x in range(x0, x0 + w))
            assert kept[cand] == direct
            assert remainder[cand] == total - direct
        assert total < 1 << 31


# forward transform

def test_pass_order_and_trellis_order():
    rows = [[0] * 32 for _ in range(32)]
    result = model.forward(rows, 32, 6)
    assert result["pass1_horizontal"] and (result["N1"], result["N2"]) == (32, 8)
    assert (result["K1"], result["K2"], result["Kw"], result["Kh"]) == (16, 8, 16, 8)
    assert result["order"][0] == (15, 7, 7 * 16 + 15)
    assert result["order"][1] == (15, 6, 6 * 16 + 15)
    assert result["order"][-1] == (0, 0, 0)

    rows = [[0] * 16 for _ in range(32)]
    result = model.forward(rows, 16, 0)
    assert not result["pass1_horizontal"] and (result["N1"], result["N2"]) == (32, 8)
    assert (result["Kw"], result["Kh"]) == (8, 16)
    assert result["order"][0] == (15, 7, 15 * 8 + 7)
    assert result["order"][1] == (15, 6, 15 * 8 + 6)

    rows = [[0] * 16 for _ in range(16)]
    assert model.forward(rows, 16, 2)["pass1_horizontal"]


def test_forward_matches_float_transform():
    rnd = random.Random(11)
    for W, H in [(8, 8), (16, 8), (8, 16), (16, 16)]:
        rows = random_rows(rnd, W, H, 200)
        for cand in range(8):
            if not model.size_mask(W, H) >> cand & 1:
                continue
            result = model.forward(rows, W, cand)
            x0, y0, w, h, hor, ver = model.kept_region(cand, W, H)
            t_hor, t_ver = model.kernel(hor, w), model.kernel(ver, h)
            for u1, u2, index in result["order"]:
                x, y = index % result["Kw"], index // result["Kw"]
                exact = sum(t_hor[x][i] * t_ver[y][j] * rows[y0 + j][x0 + i]
                            for j in range(h) for i in range(w))
                exact /= 2 ** (model.log2(w) + model.log2(h) + 7)
                assert abs(result["C"][u1][u2] - exact) <= 1.0


def band_limited_rows(rnd, W, H, cand):
    x0, y0, w, h, hor, ver = model.kept_region(cand, W, H)
    kw, kh = min(w, 16), min(h, 16)
    levels = [rnd.randint(-3, 3) if rnd.random() < 0.5 else 0 for _ in range(kw * kh)]
    smooth = model.reconstruct(levels, [0] * (kw * kh), 30, w, h, kw, kh, hor, ver)
    rows = [[0] * W for _ in range(H)]
    for y in range(h):
        for x in range(w):
            rows[y0 + y][x0 + x] = max(-1023, min(1023, smooth[y][x]))
    return rows


def test_round_trip_fine_quantization():
    rnd = random.Random(3)
    zero_rate = [[0] * 16 for _ in range(2)]
    for W, H in SIZES:
        for cand in range(8):
            if not model.size_mask(W, H) >> cand & 1:
                continue
            rows = band_limited_rows(rnd, W, H, cand)
            kept, remainder = model.candidate_energies(rows)
            result = model.evaluate_candidate(rows, cand, 0, 0, 0, zero_rate, kept[cand], remainder[cand])
            _, recon = model.level_packet(rows, cand, 0, 0, result["cost"], result)
            x0, y0, w, h, _, _ = model.kept_region(cand, W, H)
            errors = [recon[y][x] - rows[y0 + y][x0 + x] for y in range(h) for x in range(w)]
            assert max(map(abs, errors)) <= 2
            assert sum(e * e for e in errors) / len(errors) < 0.5
            assert max(abs(rows[y0 + y][x0 + x]) for y in range(h) for x in range(w)) > 20


def test_round_trip_white_residual():
    rnd = random.Random(4)
    zero_rate = [[0] * 16 for _ in range(2)]
    for W, H in [(8, 8), (16, 16), (16, 8)]:
        rows = random_rows(rnd, W, H, 100)
        kept, remainder = model.candidate_energies(rows)
        for cand in range(8):
            if not model.size_mask(W, H) >> cand & 1:
                continue
            result = model.evaluate_candidate(rows, cand, 0, 0, 0, zero_rate, kept[cand], remainder[cand])
            _, recon = model.level_packet(rows, cand, 0, 0, result["cost"], result)
            x0, y0, w, h, _, _ = model.kept_region(cand, W, H)
            assert max(abs(recon[y][x] - rows[y0 + y][x0 + x]) for y in range(h) for x in range(w)) <= 3


# quantization

def test_quantizer_offers_both_parities():
    for qp in (0, 17, 37, 63):
        for a in range(0, 3000, 7):
            mags = model.candidate_magnitudes(a, qp)
            for q in range(2):
                assert [m & 1 for m in mags[q]] == [0, 1]
                assert abs(mags[q][0] - mags[q][1]) == 1


def test_rate_table_layout():
    rate = [[0] * 16 for _ in range(2)]
    rate[1][3] = 0xA5
    rate[0][15] = 0x3C
    bits = model.pack_rate_table(rate)
    assert bits == (0xA5 << (128 + 24)) | (0x3C << 120)
    assert model.unpack_rate_table(bits) == rate


def test_branch_metric_examples():
    rate = typical_rate()
    metrics, mags, clipped = model.branch_metrics(-1000, 37, 500, 1, 8, rate)
    assert mags == [[6, 5], [6, 7]]
    assert metrics == [[(1600 + 7687) >> 1, (2500 + 6437) >> 1], [(25 + 7968) >> 1, (7225 + 7968) >> 1]]
    assert not clipped

    # magnitudes above 15 add 8 per step to the last table entry
    metrics, mags, clipped = model.branch_metrics(100, 0, 16, 0, 9, rate)
    assert mags == [[40, 39], [40, 41]]
    assert metrics == [[455, 2 + 447], [455, 463]]


def test_dequantize_examples():
    assert model.recon(0, 0) == 0
    assert model.recon(2, 0) == 3
    assert model.recon(1, 63) == (57 * 1024 + 16) >> 5
    assert model.recon(3, 59) == (3 * 72 * 512 + 16) >> 5
    assert model.dequantize(-3, 0, 0) == -model.recon(6, 0)
    assert model.dequantize(3, 1, 0) == model.recon(5, 0)
    assert model.dequantize(0, 1, 40) == 0
    assert model.dequantize(13107, 0, 63) == 32767


def absolute_trellis(coefs, qp, lam, cshift, lsum, rate, e_kept, e_rem):
    infinity = 1 << 62
    metric = [0, infinity, infinity, infinity]
    decisions, magnitudes = [], []
    for c in coefs:
        bm, mags, _ = model.branch_metrics(c, qp, lam, cshift, lsum, rate)
        new, step = [], []
        for target in range(4):
            options = [(metric[s] + bm[s >> 1][p], index)
                       for index, (s, p) in enumerate(model.PREDECESSORS[target])]
            best = min(options)
            new.append(best[0])
            step.append(best[1])
        metric = new
        decisions.append(step)
        magnitudes.append(mags)
    state = min(range(4), key=lambda s: (metric[s], s))
    total = metric[state]
    levels = [0] * len(coefs)
    for i in range(len(coefs) - 1, -1, -1):
        previous, parity = model.PREDECESSORS[state][decisions[i][state]]
        m = magnitudes[i][previous >> 1][parity]
        levels[i] = -m if coefs[i] < 0 else m
        state = previous
    e_kc = (sum(c * c for c in coefs) << lsum) >> 10
    cost = total + ((e_rem + max(e_kept - e_kc, 0)) >> cshift)
    return min(cost, (1 << 32) - 1), levels, total


def test_state_table():
    assert model.NEXT_STATE == [[0, 2], [2, 0], [1, 3], [3, 1]]
    assert model.PREDECESSORS == [((0, 0), (1, 1)), ((2, 0), (3, 1)), ((0, 1), (1, 0)), ((2, 1), (3, 0))]


def test_trellis_matches_exhaustive_search():
    rnd = random.Random(43)
    for _ in range(60):
        steps = rnd.randint(2, 9)
        coefs = [int(rnd.gauss(0, 300)) for _ in range(steps)]
        qp, lam, cshift, lsum = rnd.randint(0, 40), rnd.randint(0, 3000), rnd.randint(0, 3), 6
        rate = [[rnd.randint(0, 255) for _ in range(16)] for _ in range(2)]
        best = None
        for parities in range(1 << steps):
            state, total, levels = 0, 0, []
            for i, c in enumerate(coefs):
                parity = parities >> i & 1
                bm, mags, _ = model.branch_metrics(c, qp, lam, cshift, lsum, rate)
                total += bm[state >> 1][parity]
                levels.append(mags[state >> 1][parity])
                state = model.NEXT_STATE[state][parity]
            best = total if best is None else min(best, total)
        result = model.quantize(coefs, qp, lam, cshift, lsum, rate, 0, 0)
        assert result["cost"] == best


def test_relative_trellis_equals_absolute():
    rnd = random.Random(7)
    largest = 0
    for trial in range(400):
        steps = rnd.choice([32, 64, 128, 256])
        scale = rnd.choice([4, 40, 400, 4000, 32767])
        coefs = [int(rnd.gauss(0, scale)) for _ in range(steps)]
        if trial % 5 == 0:
            coefs = [rnd.choice([0, 0, 0, 1, -1, 2, -2]) for _ in range(steps)]
        qp = rnd.randint(0, 63)
        lam = rnd.randint(0, 65535)
        cshift = rnd.randint(0, 15)
        lsum = rnd.randint(5, 9)
        rate = [[rnd.randint(0, 255) for _ in range(16)] for _ in range(2)]
        e_kept = rnd.randint(0, 1 << 30)
        e_rem = rnd.randint(0, 1 << 30)
        result = model.quantize(coefs, qp, lam, cshift, lsum, rate, e_kept, e_rem)
        cost, levels, total = absolute_trellis(coefs, qp, lam, cshift, lsum, rate, e_kept, e_rem)
        assert result["cost"] == cost
        assert result["levels"] == levels
        assert result["offset"] + result["end_metric"] == total
        largest = max(largest, total)
    assert largest > 1 << 20


def test_ties_keep_lower_predecessor():
    rate = [[0] * 16 for _ in range(2)]
    result = model.quantize([0] * 32, 0, 0, 0, 6, rate, 0, 0)
    assert result["cost"] == 0
    assert result["levels"] == [0] * 32
    assert result["end_state"] == 0
    assert all(d == [0, 0, 0, 0] for d in result["d"][1:])


def test_metrics_stay_in_range():
    rnd = random.Random(9)
    for _ in range(50):
        coefs = [rnd.randint(-32768, 32767) for _ in range(256)]
        result = model.quantize(coefs, rnd.randint(0, 63), 65535, 0, 9, typical_rate(), 0, 0)
        assert all(0 <= value < 1 << 19 for step in result["pm"] for value in step)
        assert all(0 <= value <= 2 * 65535 for step in result["pm"][1:] for value in step)
        assert all(0 <= value <= 65535 for value in result["r"])


def test_branch_metric_clip_boundary():
    rate = [[16] + [0] * 15, [16] + [0] * 15]
    result = model.quantize([0] * 32, 0, 65535, 0, 6, rate, 0, 0)
    assert max(max(q) for step in result["bm"] for q in step) == 65535
    assert not result["sat"]

    rate = [[64] + [0] * 15, [0] * 16]
    result = model.quantize([0] * 32, 0, 16384, 0, 6, rate, 0, 0)
    assert result["sat"] and result["clipped"]
    assert result["bm"][0][0][0] == 65535

    result = model.quantize([0] * 32, 0, 16383, 0, 6, rate, 0, 0)
    assert result["bm"][0][0][0] == 65532
    assert not result["sat"]


def test_saturation_large_residual():
    rnd = random.Random(13)
    rows = random_rows(rnd, 16, 16, 1023)
    kept, remainder = model.candidate_energies(rows)
    loud = model.evaluate_candidate(rows, 0, 0, 65535, 0, typical_rate(), kept[0], remainder[0])
    assert loud["sat"]
    assert loud["cost"] < 1 << 32
    quiet = model.evaluate_candidate(rows, 0, 22, 100, 4, typical_rate(), kept[0], remainder[0])
    assert not quiet["sat"]


# zeroed outputs of a 32-point transform

def test_zeroed_32_energy():
    rows = [[(40 if y % 2 == 0 else -40) if x < 16 else 0 for x in range(32)] for y in range(32)]
    kept, remainder = model.candidate_energies(rows)
    assert kept[0] == 16 * 32 * 1600 and remainder[0] == 0
    cshift = 2
    result = model.evaluate_candidate(rows, 0, 30, 1000, cshift, typical_rate(), kept[0], remainder[0])
    assert result["Z"] > 0.95 * kept[0]
    assert result["cost"] >= result["Z"] >> cshift

    # a full-block cost of half the uncoded energy is reasonable for this block
    full = (kept[0] >> cshift) // 2
    header = model.config_packet(30, 1000, cshift, 0x01, typical_rate())
    orig = [[512 + value for value in row] for row in rows]
    pred = [[512] * 32 for _ in range(32)]
    records, level_beats = model.run_stream(header + model.cu_packet(orig, pred, 5, full))
    assert len(records) == 1 and level_beats == []
    assert model.field(records[0], 32, 4) == 8
    assert model.field(records[0], 0, 32) == full


# packets

def stream_of(*packets):
    return [beat for packet in packets for beat in packet]


def flat_cu(rnd, W, H, tag, full, amplitude=200):
    pred = [[rnd.randint(300, 700) for _ in range(W)] for _ in range(H)]
    orig = [[value + rnd.randint(-amplitude, amplitude) for value in row] for row in pred]
    return model.cu_packet(orig, pred, tag, full)


def test_record_fields():
    rnd = random.Random(17)
    config = model.config_packet(27, 700, 1, 0x3C, typical_rate())
    records, level_beats = model.run_stream(stream_of(config, flat_cu(rnd, 16, 8, 0x5A, 1 << 31)))
    record = records[0]
    assert model.field(record, 36, 8) == 0x3C
    assert model.field(record, 44, 8) == 0x5A
    assert model.field(record, 52, 6) == 27
    assert (model.field(record, 58, 2), model.field(record, 60, 2)) == (1, 0)
    assert model.field(record, 62, 2) == 1
    winner = model.field(record, 32, 4)
    x0, y0, w, h, _, _ = model.kept_region(winner, 16, 8)
    assert w != h
    kw, kh = min(w, 16), min(h, 16)
    assert len(level_beats) == 1 + kw * kh // 8 + w * h // 8
    assert [last for _, last in level_beats] == [False] * (len(level_beats) - 1) + [True]
    header = level_beats[0][0]
    assert model.field(header, 0, 8) == 0x5A and model.field(header, 8, 3) == winner
    assert (model.field(header, 11, 6), model.field(header, 17, 6)) == (w, h)
    assert model.field(header, 23, 6) == 27
    assert model.field(header, 29, 32) == model.field(record, 0, 32)
    assert header >> 61 == 0


def test_full_block_wins_ties():
    rnd = random.Random(19)
    config = model.config_packet(32, 900, 2, 0xFF, typical_rate())
    pred = [[rnd.randint(300, 700) for _ in range(16)] for _ in range(16)]
    orig = [[value + rnd.randint(-200, 200) for value in row] for row in pred]
    trace = []
    model.run_stream(stream_of(config, model.cu_packet(orig, pred, 1, 1 << 31)), trace=trace)
    best = min(trace[-1]["costs"].values())
    for full, wins in [(best, True), (best - 1, True), (best + 1, False), (0, True)]:
        records, level_beats = model.run_stream(stream_of(config, model.cu_packet(orig, pred, 1, full)))
        assert (model.field(records[0], 32, 4) == 8) == wins
        assert bool(level_beats) != wins


def test_candidate_ties_take_lowest():
    flat = [[500] * 16 for _ in range(16)]
    config = model.config_packet(20, 300, 0, 0xFF, typical_rate())
    trace = []
    records, _ = model.run_stream(stream_of(config, model.cu_packet(flat, flat, 3, 1 << 31)), trace=trace)
    costs = trace[-1]["costs"]
    assert costs[0] == costs[1] == costs[2] == costs[3]
    assert costs[4] == costs[5] == costs[6] == costs[7] < costs[0]
    assert model.field(records[0], 32, 4) == 4

    config = model.config_packet(20, 300, 0, 0x0E, typical_rate())
    records, _ = model.run_stream(stream_of(config, model.cu_packet(flat, flat, 3, 1 << 31)))
    assert model.field(records[0], 32, 4) == 1


def test_empty_valid_sets():
    rnd = random.Random(23)
    before_config = flat_cu(rnd, 16, 16, 1, 1000)
    quarters_only = model.config_packet(20, 300, 0, 0xF0, typical_rate())
    small = flat_cu(rnd, 8, 8, 2, 1000)
    mask_zero = model.config_packet(20, 300, 0, 0x00)
    large = flat_cu(rnd, 32, 32, 3, 1000)
    records, level_beats = model.run_stream(
        stream_of(before_config, quarters_only, small, mask_zero, large))
    assert len(records) == 3 and level_beats == []
    for record, tag in zip(records, (1, 2, 3)):
        assert model.field(record, 0, 32) == 1000
        assert model.field(record, 32, 4) == 8
        assert model.field(record, 36, 8) == 0
        assert model.field(record, 44, 8) == tag
        assert model.field(record, 62, 2) == 0
    assert model.field(records[0], 52, 6) == 0
    assert model.field(records[1], 52, 6) == 20


def test_reset_tables_are_zero():
    rnd = random.Random(29)
    no_table = model.config_packet(10, 4000, 0, 0x01)
    zero_table = model.config_packet(10, 4000, 0, 0x01, [[0] * 16 for _ in range(2)])
    packet = flat_cu(rnd, 8, 8, 4, 1 << 31)
    first, _ = model.run_stream(stream_of(no_table, packet))
    second, _ = model.run_stream(stream_of(zero_table, packet))
    third, _ = model.run_stream(stream_of(model.config_packet(10, 4000, 0, 0x01, typical_rate()), packet))
    assert first == second
    assert first != third


def test_malformed_packets():
    rnd = random.Random(31)
    config = model.config_packet(25, 500, 1, 0xFF, typical_rate())
    good = flat_cu(rnd, 8, 8, 7, 1 << 31)
    reference, reference_levels = model.run_stream(stream_of(config, good))
    assert len(reference) == 1

    bad_type = [(good[0][0] | 3, False)] + good[1:]
    type_two = [((good[0][0] & ~3) | 2, False)] + good[1:]
    width_three = [(good[0][0] | (3 << 2), False)] + good[1:]
    height_three = [(good[0][0] | (3 << 4), False)] + good[1:]
    short = good[:-2] + [(good[-2][0], True)]
    long = good[:-1] + [(good[-1][0], False), (0x1234, True)]
    short_config = [(model.config_header(40, 1, 3, 0x00, table=True), True)]
    long_config = [(model.config_header(40, 1, 3, 0x00), False), (0, True)]
    for bad in (bad_type, type_two, width_three, height_three, short, long, short_config, long_config):
        records, level_beats = model.run_stream(stream_of(config, bad, good))
        assert records == reference
        assert level_beats == reference_levels


def test_ignored_bits():
    rnd = random.Random(37)
    config = model.config_packet(25, 500, 1, 0xFF, typical_rate())
    good = flat_cu(rnd, 8, 16, 9, 1 << 31)
    noisy = [(good[0][0] | (rnd.getrandbits(210) << 46), False)]
    for word, last in good[1:]:
        for i in range(16):
            word |= rnd.getrandbits(6) << (16 * i + 10)
        noisy.append((word, last))
    noisy_config = [(config[0][0] | (rnd.getrandbits(219) << 37), False), config[1]]
    assert model.run_stream(stream_of(noisy_config, noisy)) == model.run_stream(stream_of(config, good))


def test_revision_a1_doubles_quarter_rate():
    rnd = random.Random(41)
    config = model.config_packet(30, 2000, 1, 0xFF, typical_rate())
    packet = flat_cu(rnd, 16, 16, 1, 1 << 31)
    a0, a1 = [], []
    model.run_stream(stream_of(config, packet), trace=a0)
    model.run_stream(stream_of(config, packet), revision="A1", trace=a1)
    for cand in range(4):
        assert a0[-1]["costs"][cand] == a1[-1]["costs"][cand]
    for cand in range(4, 8):
        assert a1[-1]["costs"][cand] > a0[-1]["costs"][cand]
