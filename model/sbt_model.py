MASK32 = (1 << 32) - 1

# kernels

DST7_FIRST_ROW = {
    4: [29, 55, 74, 84],
    8: [17, 32, 46, 60, 71, 78, 85, 86],
    16: [8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88],
    32: [4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
         66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90],
}


def dst7(n):
    magnitude = [0] + DST7_FIRST_ROW[n]
    period = 4 * n + 2
    half = 2 * n + 1
    matrix = []
    for k in range(n):
        row = []
        for col in range(n):
            x = (2 * k + 1) * (col + 1) % period
            sign = 1
            if x >= half:
                x -= half
                sign = -1
            index = x if x <= n else half - x
            row.append(sign * magnitude[index])
        matrix.append(row)
    return matrix


def dct8(n):
    base = dst7(n)
    return [[(-1) ** k * base[k][n - 1 - col] for col in range(n)] for k in range(n)]


KERNELS = {"DST7": dst7, "DCT8": dct8}


def kernel(name, n):
    if not isinstance(name, str):
        return name
    return KERNELS[name](n)


def log2(n):
    return n.bit_length() - 1


def clip16(value):
    return max(-32768, min(32767, value))


def sat(value, bits):
    return min(value, (1 << bits) - 1)


# candidates

CANDIDATE_KERNELS = [
    ("DCT8", "DST7"),
    ("DST7", "DST7"),
    ("DST7", "DCT8"),
    ("DST7", "DST7"),
    ("DCT8", "DST7"),
    ("DST7", "DST7"),
    ("DST7", "DCT8"),
    ("DST7", "DST7"),
]

SIZE_CODES = {8: 0, 16: 1, 32: 2}
CODE_SIZES = {0: 8, 1: 16, 2: 32}


def kept_region(cand, W, H):
    regions = [
        (0, 0, W // 2, H),
        (W // 2, 0, W // 2, H),
        (0, 0, W, H // 2),
        (0, H // 2, W, H // 2),
        (0, 0, W // 4, H),
        (3 * W // 4, 0, W // 4, H),
        (0, 0, W, H // 4),
        (0, 3 * H // 4, W, H // 4),
    ]
    x0, y0, w, h = regions[cand]
    hor, ver = CANDIDATE_KERNELS[cand]
    return x0, y0, w, h, hor, ver


def size_mask(W, H):
    mask = 0x0F
    if W >= 16:
        mask |= 0x30
    if H >= 16:
        mask |= 0xC0
    return mask


def is_quarter(cand):
    return cand >= 4


# forward transform

def _rows(residual, W):
    if residual and isinstance(residual[0], (list, tuple)):
        return [list(row) for row in residual]
    return [list(residual[y * W:(y + 1) * W]) for y in range(len(residual) // W)]


def forward(residual, W, cand):
    rows = _rows(residual, W)
    H = len(rows)
    x0, y0, w, h, hor, ver = kept_region(cand, W, H)

    horizontal = w >= h
    if horizontal:
        n1, n2 = w, h
        t1, t2 = kernel(hor, w), kernel(ver, h)

        def sample(j, n):
            return rows[y0 + j][x0 + n]
    else:
        n1, n2 = h, w
        t1, t2 = kernel(ver, h), kernel(hor, w)

        def sample(j, n):
            return rows[y0 + n][x0 + j]
    k1, k2 = min(n1, 16), min(n2, 16)

    # pass 1
    s1 = log2(n1) + 1
    inter = []
    for j in range(n2):
        vector = [sample(j, n) for n in range(n1)]
        inter.append([clip16((sum(t1[k][n] * vector[n] for n in range(n1)) + (1 << (s1 - 1))) >> s1)
                      for k in range(k1)])

    # pass 2
    s2 = log2(n2) + 6
    coef = []
    for u1 in range(k1):
        column = [inter[n][u1] for n in range(n2)]
        coef.append([clip16((sum(t2[k][n] * column[n] for n in range(n2)) + (1 << (s2 - 1))) >> s2)
                     for k in range(k2)])

    kw, kh = min(w, 16), min(h, 16)
    order = []
    for u1 in range(k1 - 1, -1, -1):
        for u2 in range(k2 - 1, -1, -1):
            x, y = (u1, u2) if horizontal else (u2, u1)
            order.append((u1, u2, y * kw + x))

    return {
        "C": coef,
        "pass1_horizontal": horizontal,
        "N1": n1,
        "N2": n2,
        "K1": k1,
        "K2": k2,
        "Kw": kw,
        "Kh": kh,
        "w": w,
        "h": h,
        "x0": x0,
        "y0": y0,
        "lsum": log2(n1) + log2(n2),
        "order": order,
    }


def trellis_coefficients(transform):
    return [transform["C"][u1][u2] for u1, u2, _ in transform["order"]]


# quantization

QUANT_SCALE = [26214, 23302, 20560, 18396, 16384, 14564]
LEVEL_SCALE = [40, 45, 51, 57, 64, 72]
BM_MAX = 65535
INF = 1 << 18

NEXT_STATE = [[0, 2], [2, 0], [1, 3], [3, 1]]
PREDECESSORS = [
    tuple(sorted((state, parity) for state in range(4) for parity in range(2)
                 if NEXT_STATE[state][parity] == target))
    for target in range(4)
]


def recon(t, qp):
    delta = LEVEL_SCALE[qp % 6] << (qp // 6)
    return (t * delta + 16) >> 5


def recon_index(m, q):
    if m == 0:
        return 0
    return 2 * m if q == 0 else 2 * m - 1


def candidate_magnitudes(a, qp):
    t0 = (a * QUANT_SCALE[qp % 6]) >> (15 + qp // 6)
    low = [t0 >> 1, (t0 + 1) >> 1]
    return [[low[q] if (low[q] & 1) == p else low[q] + 1 for p in range(2)] for q in range(2)]


def unpack_rate_table(bits):
    return [[(bits >> (128 * q + 8 * m)) & 0xFF for m in range(16)] for q in range(2)]


def pack_rate_table(rate):
    bits = 0
    for q in range(2):
        for m in range(16):
            bits |= (rate[q][m] & 0xFF) << (128 * q + 8 * m)
    return bits


def branch_metrics(c, qp, lam, cshift, lsum, rate):
    a = min(abs(c), 32767)
    mags = candidate_magnitudes(a, qp)
    metrics = [[0, 0], [0, 0]]
    clipped = False
    for q in range(2):
        for p in range(2):
            m = mags[q][p]
            err = a - recon(recon_index(m, q), qp)
            distortion = ((err * err) << lsum) >> 10
            bits = rate[q][min(m, 15)] + (8 * (m - 15) if m > 15 else 0)
            raw = (distortion + ((lam * bits) >> 4)) >> cshift
            if raw > BM_MAX:
                clipped = True
            metrics[q][p] = min(raw, BM_MAX)
    return metrics, mags, clipped


def quantize(coefs, qp, lam, cshift, lsum, rate_table, e_kept, e_rem):
    rate = unpack_rate_table(rate_table) if isinstance(rate_table, int) else rate_table
    steps = len(coefs)

    bm_trace, mag_trace, r_trace, pm_trace, d_trace = [], [], [], [], []
    clipped = False
    pm = [0, INF, INF, INF]
    offset = 0
    offset_saturated = False
    r_previous = 0
    for i, c in enumerate(coefs):
        metrics, mags, clip = branch_metrics(c, qp, lam, cshift, lsum, rate)
        clipped |= clip

        # renormalization from the minimum two steps back
        r = 0 if i < 2 else min(pm_trace[i - 2]) - r_previous
        assert 0 <= r <= BM_MAX
        offset += r
        if offset > MASK32:
            offset = MASK32
            offset_saturated = True

        # add, compare, select
        new_pm, decisions = [], []
        for target in range(4):
            (state_a, parity_a), (state_b, parity_b) = PREDECESSORS[target]
            value_a = pm[state_a] + metrics[state_a >> 1][parity_a] - r
            value_b = pm[state_b] + metrics[state_b >> 1][parity_b] - r
            if value_b < value_a:
                new_pm.append(value_b)
                decisions.append(1)
            else:
                new_pm.append(value_a)
                decisions.append(0)
        assert all(0 <= value < (1 << 19) for value in new_pm)

        pm = new_pm
        r_previous = r
        bm_trace.append(metrics)
        mag_trace.append(mags)
        r_trace.append(r)
        pm_trace.append(pm)
        d_trace.append(decisions)

    end_state = min(range(4), key=lambda state: (pm[state], state))

    # traceback
    levels = [0] * steps
    qbits = [0] * steps
    state = end_state
    for i in range(steps - 1, -1, -1):
        previous, parity = PREDECESSORS[state][d_trace[i][state]]
        q = previous >> 1
        m = mag_trace[i][q][parity]
        levels[i] = -m if coefs[i] < 0 else m
        qbits[i] = q
        state = previous

    # cost
    e_kc = (sum(c * c for c in coefs) << lsum) >> 10
    zeroed = max(e_kept - e_kc, 0)
    total = offset + pm[end_state] + ((e_rem + zeroed) >> cshift)
    cost = sat(total, 32)

    return {
        "cost": cost,
        "sat": clipped or offset_saturated or total > MASK32,
        "levels": levels,
        "qbits": qbits,
        "end_state": end_state,
        "offset": offset,
        "end_metric": pm[end_state],
        "E_kc": e_kc,
        "Z": zeroed,
        "clipped": clipped,
        "bm": bm_trace,
        "mags": mag_trace,
        "r": r_trace,
        "pm": pm_trace,
        "d": d_trace,
    }


# reconstruction

def dequantize(level, q, qp):
    value = recon(recon_index(abs(level), q), qp)
    return clip16(-value if level < 0 else value)


def reconstruct(levels_raster, qbits_raster, qp, w, h, Kw, Kh, hor_kernel, ver_kernel):
    coef = [[dequantize(levels_raster[y * Kw + x], qbits_raster[y * Kw + x], qp)
             for x in range(Kw)] for y in range(Kh)]
    t_hor = kernel(hor_kernel, w)
    t_ver = kernel(ver_kernel, h)

    # vertical pass over the kept columns
    inter = [[0] * Kw for _ in range(h)]
    for x in range(Kw):
        for y in range(h):
            e = sum(t_ver[j][y] * coef[j][x] for j in range(Kh))
            inter[y][x] = clip16((e + 64) >> 7)

    # horizontal pass
    out = []
    for y in range(h):
        out.append([(sum(t_hor[j][x] * inter[y][j] for j in range(Kw)) + 512) >> 10
                    for x in range(w)])
    return out


# candidate evaluation

def strip_energies(rows):
    H, W = len(rows), len(rows[0])
    vertical = [0] * 4
    horizontal = [0] * 4
    for y in range(H):
        for x in range(W):
            energy = rows[y][x] * rows[y][x]
            vertical[x // (W // 4)] += energy
            horizontal[y // (H // 4)] += energy
    return vertical, horizontal


def candidate_energies(rows):
    vertical, horizontal = strip_energies(rows)
    total = sum(vertical)
    kept = [
        vertical[0] + vertical[1],
        vertical[2] + vertical[3],
        horizontal[0] + horizontal[1],
        horizontal[2] + horizontal[3],
        vertical[0],
        vertical[3],
        horizontal[0],
        horizontal[3],
    ]
    return kept, [total - value for value in kept]


def candidate_lambda(lam, cand, revision):
    if revision == "A1" and is_quarter(cand):
        return 2 * lam
    return lam


def evaluate_candidate(rows, cand, qp, lam, cshift, rate, e_kept, e_rem):
    W = len(rows[0])
    transform = forward(rows, W, cand)
    coefs = trellis_coefficients(transform)
    result = quantize(coefs, qp, lam, cshift, transform["lsum"], rate, e_kept, e_rem)
    result["transform"] = transform
    return result


def level_packet(rows, cand, qp, tag, cost, result):
    W, H = len(rows[0]), len(rows)
    x0, y0, w, h, hor, ver = kept_region(cand, W, H)
    transform = result["transform"]
    kw, kh = transform["Kw"], transform["Kh"]
    levels = [0] * (kw * kh)
    qbits = [0] * (kw * kh)
    for step, (_, _, index) in enumerate(transform["order"]):
        levels[index] = result["levels"][step]
        qbits[index] = result["qbits"][step]
    residual = reconstruct(levels, qbits, qp, w, h, kw, kh, hor, ver)

    header = (tag & 0xFF) | (cand << 8) | (w << 11) | (h << 17) | (qp << 23) | ((cost & MASK32) << 29)
    values = levels + [value for row in residual for value in row]
    beats = [header]
    for start in range(0, len(values), 8):
        word = 0
        for i, value in enumerate(values[start:start + 8]):
            word |= (value & 0xFFFF) << (16 * i)
        beats.append(word)
    return [(word, index == len(beats) - 1) for index, word in enumerate(beats)], residual


# packets

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def config_header(qp, lam, cshift, mask, table=False, kind=0):
    return (kind & 3) | (int(table) << 2) | ((qp & 0x3F) << 3) | ((lam & 0xFFFF) << 9) \
        | ((cshift & 0xF) << 25) | ((mask & 0xFF) << 29)


def config_packet(qp, lam, cshift, mask, rate=None):
    beats = [config_header(qp, lam, cshift, mask, rate is not None)]
    if rate is not None:
        beats.append(pack_rate_table(rate))
    return [(word, index == len(beats) - 1) for index, word in enumerate(beats)]


def cu_header(W, H, tag, full, wcode=None, hcode=None, kind=1):
    wcode = SIZE_CODES[W] if wcode is None else wcode
    hcode = SIZE_CODES[H] if hcode is None else hcode
    return (kind & 3) | (wcode << 2) | (hcode << 4) | ((tag & 0xFF) << 6) | ((full & MASK32) << 14)


def sample_beats(samples):
    beats = []
    for start in range(0, len(samples), 16):
        word = 0
        for i, value in enumerate(samples[start:start + 16]):
            word |= (value & 0xFFFF) << (16 * i)
        beats.append(word)
    return beats


def cu_packet(orig, pred, tag, full):
    H, W = len(orig), len(orig[0])
    words = [cu_header(W, H, tag, full)]
    words += sample_beats([value for row in orig for value in row])
    words += sample_beats([value for row in pred for value in row])
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def unpack_samples(words, count):
    values = []
    for word in words:
        values += [field(word, 16 * i, 10) for i in range(16)]
    return values[:count]


def _split_packets(beats):
    packet = []
    for beat in beats:
        if isinstance(beat, int):
            word, last = beat & ((1 << 256) - 1), bool(beat >> 256)
        else:
            word, last = beat
        packet.append(word)
        if last:
            yield packet
            packet = []


def expected_length(header):
    kind = field(header, 0, 2)
    if kind == 0:
        return 2 if field(header, 2, 1) else 1
    if kind == 1:
        wcode, hcode = field(header, 2, 2), field(header, 4, 2)
        if wcode == 3 or hcode == 3:
            return None
        return 1 + 2 * CODE_SIZES[wcode] * CODE_SIZES[hcode] // 16
    return None


def run_stream(beats, revision="A0", trace=None):
    qp = lam = cshift = mask = 0
    rate = [[0] * 16 for _ in range(2)]
    sticky = False
    records, level_beats = [], []

    for packet in _split_packets(beats):
        header = packet[0]
        if expected_length(header) != len(packet):
            if trace is not None:
                trace.append({"malformed": True, "beats": len(packet)})
            continue

        # configuration
        if field(header, 0, 2) == 0:
            qp = field(header, 3, 6)
            lam = field(header, 9, 16)
            cshift = field(header, 25, 4)
            mask = field(header, 29, 8)
            if len(packet) == 2:
                rate = unpack_rate_table(packet[1])
            continue

        # coding unit
        wcode, hcode = field(header, 2, 2), field(header, 4, 2)
        W, H = CODE_SIZES[wcode], CODE_SIZES[hcode]
        tag = field(header, 6, 8)
        full = field(header, 14, 32)
        count = W * H
        words = (len(packet) - 1) // 2
        orig = unpack_samples(packet[1:1 + words], count)
        pred = unpack_samples(packet[1 + words:], count)
        rows = [[orig[y * W + x] - pred[y * W + x] for x in range(W)] for y in range(H)]
        valid = mask & size_mask(W, H)
        kept, remainder = candidate_energies(rows)

        results = {}
        for cand in range(8):
            if valid >> cand & 1:
                results[cand] = evaluate_candidate(
                    rows, cand, qp, candidate_lambda(lam, cand, revision), cshift, rate,
                    kept[cand], remainder[cand])
                # bit 63 assumes that costs arrive in CU order, which the hardware does not keep.
                # a bench can only require it set when the CU's own cost saturated, and never cleared.
                sticky |= revision == "A1" and results[cand]["sat"]

        # decision
        winner = None
        if results:
            winner = min(results, key=lambda cand: (results[cand]["cost"], cand))
            if full <= results[winner]["cost"]:
                winner = None
        cost = full if winner is None else results[winner]["cost"]
        record = cost | ((8 if winner is None else winner) << 32) | (valid << 36) | (tag << 44) \
            | (qp << 52) | (wcode << 58) | (hcode << 60) | (int(winner is not None) << 62) \
            | (int(sticky) << 63)
        records.append(record)

        packet_beats, residual = [], None
        if winner is not None:
            packet_beats, residual = level_packet(rows, winner, qp, tag, cost, results[winner])
            level_beats += packet_beats
        if trace is not None:
            trace.append({
                "malformed": False, "W": W, "H": H, "tag": tag, "qp": qp, "lambda": lam,
                "cshift": cshift, "valid": valid, "full": full, "winner": winner,
                "costs": {cand: results[cand]["cost"] for cand in results},
                "sat": {cand: results[cand]["sat"] for cand in results},
                "own_sat": any(results[cand]["sat"] for cand in results),
                "kept": kept, "remainder": remainder, "record": record,
                "level_beats": len(packet_beats), "recon": residual,
            })

    return records, level_beats
