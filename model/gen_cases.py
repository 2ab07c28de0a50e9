import argparse
import filecmp
import os
import random
import sys
import tempfile

import sbt_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SIZES = [(W, H) for W in (8, 16, 32) for H in (8, 16, 32)]
NO_WIN = (1 << 32) - 1

RATE_SOFT = [[min(255, 8 + 36 * m) for m in range(16)],
             [min(255, 12 + 34 * m) for m in range(16)]]
RATE_STEEP = [[min(255, 4 + 56 * m - 2 * m * m) for m in range(16)],
              [min(255, 10 + 50 * m - m * m) for m in range(16)]]


def lambda_for(qp):
    return min(65535, round(0.57 * 2 ** ((qp - 12) / 3) * 16))


class Stream:
    def __init__(self, seed, tag=0):
        self.rnd = random.Random(seed)
        self.beats = []
        self.tag = tag
        self.qp = self.lam = self.cshift = self.mask = 0
        self.rate = [[0] * 16 for _ in range(2)]
        self.noisy_bits = False

    def config(self, qp, lam, cshift, mask, rate=None):
        self.qp, self.lam, self.cshift, self.mask = qp, lam, cshift, mask
        if rate is not None:
            self.rate = rate
        self.add(model.config_packet(qp, lam, cshift, mask, rate))

    def add(self, packet):
        if self.noisy_bits:
            packet = self.noise(packet)
        self.beats += packet

    def noise(self, packet):
        # garbage in every bit that the interface marks as ignored
        header = packet[0][0]
        if header & 3 == 0:
            words = [(header | self.rnd.getrandbits(219) << 37, packet[0][1])] + packet[1:]
        else:
            words = [(header | self.rnd.getrandbits(210) << 46, packet[0][1])]
            for word, last in packet[1:]:
                for i in range(16):
                    word |= self.rnd.getrandbits(6) << (16 * i + 10)
                words.append((word, last))
        return words

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFF
        return tag

    def costs(self, rows):
        W, H = len(rows[0]), len(rows)
        kept, remainder = model.candidate_energies(rows)
        valid = self.mask & model.size_mask(W, H)
        return {cand: model.evaluate_candidate(rows, cand, self.qp, self.lam, self.cshift, self.rate,
                                               kept[cand], remainder[cand])["cost"]
                for cand in range(8) if valid >> cand & 1}

    def cu(self, rows, full=None, factor=None):
        if full is None:
            costs = self.costs(rows)
            best = min(costs.values()) if costs else self.rnd.randint(1000, 100000)
            if factor is None:
                factor = self.rnd.uniform(0.8, 1.5)
            full = min(NO_WIN, int(best * factor))
        orig, pred = split(self.rnd, rows)
        tag = self.next_tag()
        self.add(model.cu_packet(orig, pred, tag, full))
        return tag

    def best_cost(self, rows):
        costs = self.costs(rows)
        return min(costs.values())


def split(rnd, rows):
    orig, pred = [], []
    for row in rows:
        orig_row, pred_row = [], []
        for value in row:
            low, high = max(0, -value), min(1023, 1023 - value)
            base = rnd.randint(low, high)
            pred_row.append(base)
            orig_row.append(base + value)
        orig.append(orig_row)
        pred.append(pred_row)
    return orig, pred


def clamp(value):
    return max(-1023, min(1023, value))


def noise_rows(rnd, W, H, amplitude):
    return [[rnd.randint(-amplitude, amplitude) for _ in range(W)] for _ in range(H)]


def region_rows(rnd, W, H, amplitude, cand=None):
    valid = [c for c in range(8) if model.size_mask(W, H) >> c & 1]
    cand = rnd.choice(valid) if cand is None else cand
    x0, y0, w, h, _, _ = model.kept_region(cand, W, H)
    rows = noise_rows(rnd, W, H, max(1, amplitude // 16))
    slope_x, slope_y = rnd.uniform(-1, 1), rnd.uniform(-1, 1)
    for y in range(h):
        for x in range(w):
            trend = amplitude * (slope_x * x / w + slope_y * y / h)
            rows[y0 + y][x0 + x] = clamp(int(trend) + rnd.randint(-amplitude // 2, amplitude // 2))
    return rows


def smooth_rows(rnd, W, H, amplitude):
    a, b, c = rnd.uniform(-1, 1), rnd.uniform(-1, 1), rnd.uniform(-1, 1)
    return [[clamp(int(amplitude * (a * x / W + b * y / H + c * (x * y) / (W * H))) + rnd.randint(-2, 2))
             for x in range(W)] for y in range(H)]


def mixed_rows(rnd, W, H):
    style = rnd.random()
    amplitude = rnd.choice([24, 60, 120, 250])
    if style < 0.6:
        return region_rows(rnd, W, H, amplitude)
    if style < 0.85:
        return noise_rows(rnd, W, H, amplitude // 2)
    return smooth_rows(rnd, W, H, amplitude)


def alternating_rows(W, H, region, along_rows=True, value=40):
    x0, y0, w, h = region
    rows = [[0] * W for _ in range(H)]
    for y in range(y0, y0 + h):
        for x in range(x0, x0 + w):
            phase = y if along_rows else x
            rows[y][x] = value if phase % 2 == 0 else -value
    return rows


# cases

def case_workload():
    stream = Stream(101, tag=0x10)
    rnd = stream.rnd
    stream.config(32, lambda_for(32), 2, 0xFF, RATE_SOFT)
    stream.cu(region_rows(rnd, 16, 16, 120))

    for W, H in SIZES:
        stream.cu(mixed_rows(rnd, W, H))

    stream.config(27, lambda_for(27), 1, 0xFF)
    for _ in range(12):
        stream.cu(mixed_rows(rnd, 16, 16))

    stream.config(37, lambda_for(37), 3, 0x3F, RATE_STEEP)
    for _ in range(6):
        W, H = rnd.choice([size for size in SIZES if size != (32, 32)])
        stream.cu(mixed_rows(rnd, W, H))

    stream.config(22, lambda_for(22), 1, 0xCF)
    for _ in range(6):
        W, H = rnd.choice([size for size in SIZES if size != (32, 32)])
        stream.cu(mixed_rows(rnd, W, H))

    stream.config(32, lambda_for(32), 2, 0xFF)
    for _ in range(4):
        stream.cu(mixed_rows(rnd, 16, 16))
    stream.cu(mixed_rows(rnd, 32, 32))
    return stream


def case_qp_change():
    stream = Stream(202, tag=0x40)
    rnd = stream.rnd
    settings = [(0, 0), (63, 2), (12, 0), (45, 3), (30, 1), (51, 4), (22, 1), (37, 2), (7, 0)]
    sizes = [(8, 8), (16, 16), (16, 8), (8, 16), (16, 16), (8, 8), (32, 8), (16, 16), (8, 8)]
    for index, ((qp, cshift), (W, H)) in enumerate(zip(settings, sizes)):
        rate = None
        if index == 0:
            rate = RATE_SOFT
        elif index == 5:
            rate = RATE_STEEP
        stream.config(qp, lambda_for(qp), cshift, 0xFF, rate)
        stream.cu(region_rows(rnd, W, H, 90), factor=4.0)
    return stream


def case_empty_sets():
    stream = Stream(303, tag=0x80)
    rnd = stream.rnd
    stream.cu(mixed_rows(rnd, 16, 16), full=5000)

    stream.config(30, lambda_for(30), 2, 0xF0, RATE_SOFT)
    stream.cu(mixed_rows(rnd, 8, 8), full=1234)
    stream.cu(region_rows(rnd, 16, 8, 100), factor=3.0)
    stream.cu(mixed_rows(rnd, 8, 8), full=77)
    stream.cu(region_rows(rnd, 8, 16, 100), factor=3.0)

    stream.config(30, lambda_for(30), 2, 0x00)
    stream.cu(mixed_rows(rnd, 32, 32), full=NO_WIN)
    stream.cu(mixed_rows(rnd, 8, 8), full=0)

    stream.config(30, lambda_for(30), 2, 0xC0)
    stream.cu(mixed_rows(rnd, 16, 8), full=999)
    stream.cu(region_rows(rnd, 8, 16, 100), factor=3.0)

    stream.config(26, lambda_for(26), 1, 0xFF)
    stream.cu(region_rows(rnd, 8, 8, 60), factor=3.0)
    return stream


def extreme_rows(rnd, W, H):
    return [[rnd.choice([-1023, 1023, -1000, 990]) for _ in range(W)] for _ in range(H)]


def case_saturate():
    stream = Stream(404, tag=0xC0)
    rnd = stream.rnd
    stream.config(0, 65535, 0, 0xFF, [[255] * 16, [255] * 16])
    stream.cu(extreme_rows(rnd, 16, 16), full=NO_WIN)
    stream.cu(extreme_rows(rnd, 32, 8), full=NO_WIN)
    stream.cu(extreme_rows(rnd, 8, 32), full=NO_WIN)
    stream.cu(extreme_rows(rnd, 8, 8), full=1000)

    stream.config(63, 65535, 0, 0xFF, RATE_STEEP)
    stream.cu(extreme_rows(rnd, 16, 16), full=NO_WIN)
    stream.cu(noise_rows(rnd, 8, 8, 1023), full=NO_WIN)
    return stream


def case_zeroed32():
    stream = Stream(505, tag=0x20)
    cshift = 2
    stream.config(30, lambda_for(30), cshift, 0x01, RATE_SOFT)

    rows = alternating_rows(32, 32, (0, 0, 16, 32))
    kept = 16 * 32 * 1600
    stream.cu(rows, full=(kept >> cshift) // 2)
    stream.cu(rows, full=NO_WIN)

    stream.config(30, lambda_for(30), cshift, 0xFF)
    rows = alternating_rows(16, 32, (0, 0, 8, 32))
    stream.cu(rows, full=(8 * 32 * 1600 >> cshift) // 2)
    stream.cu(rows, full=NO_WIN)

    rows = alternating_rows(32, 8, (0, 0, 32, 4), along_rows=False)
    stream.cu(rows, full=(32 * 4 * 1600 >> cshift) // 2)
    stream.cu(rows, full=NO_WIN)
    return stream


def ended(words, length):
    return [(word, index == length - 1) for index, word in enumerate(words[:length])]


def case_malformed():
    stream = Stream(606, tag=0x60)
    rnd = stream.rnd
    stream.noisy_bits = True
    stream.config(28, lambda_for(28), 1, 0xFF, RATE_SOFT)

    def good(W, H):
        orig, pred = split(rnd, region_rows(rnd, W, H, 80))
        return model.cu_packet(orig, pred, stream.next_tag(), NO_WIN)

    def words(W, H):
        return [word for word, _ in good(W, H)]

    stream.add(good(8, 8))

    # bad type
    packet = words(8, 8)
    stream.beats += ended([packet[0] | 3] + packet[1:], 9)
    packet = words(8, 8)
    stream.beats += ended([(packet[0] & ~3) | 2] + packet[1:], 3)
    stream.beats += ended([0x2], 1)
    stream.add(good(16, 8))

    # size code 3
    packet = words(8, 8)
    stream.beats += ended([packet[0] | 3 << 2] + packet[1:], 9)
    packet = words(8, 16)
    stream.beats += ended([packet[0] | 3 << 4] + packet[1:], 17)
    stream.add(good(8, 8))

    # short, long and header-only CU packets
    stream.beats += ended(words(8, 16), 7)
    stream.beats += ended(words(8, 8) + [rnd.getrandbits(256), 0x1], 11)
    stream.beats += ended(words(8, 8), 1)
    stream.add(good(8, 8))

    # malformed configurations change nothing
    stream.beats += ended([model.config_header(50, 9, 5, 0x00, table=True)], 1)
    stream.beats += ended([model.config_header(50, 9, 5, 0x00), 0], 2)
    stream.beats += ended([model.config_header(50, 9, 5, 0x00, table=True), 0, 0], 3)
    stream.add(good(16, 16))
    return stream


def case_mixed_sizes():
    stream = Stream(707, tag=0xA0)
    rnd = stream.rnd
    stream.config(27, lambda_for(27), 1, 0x01, RATE_SOFT)
    stream.cu(region_rows(rnd, 32, 32, 100, cand=0), full=NO_WIN)
    stream.cu(region_rows(rnd, 8, 8, 100, cand=0), full=NO_WIN)

    stream.config(27, lambda_for(27), 1, 0xFF)
    stream.cu(region_rows(rnd, 16, 32, 100), full=NO_WIN)
    stream.cu(region_rows(rnd, 8, 8, 100), full=NO_WIN)
    stream.cu(region_rows(rnd, 32, 16, 100), full=NO_WIN)
    stream.cu(region_rows(rnd, 8, 16, 100), full=NO_WIN)
    stream.cu(region_rows(rnd, 16, 8, 100), full=NO_WIN)
    return stream


def case_fullwins():
    stream = Stream(808, tag=0xE0)
    rnd = stream.rnd
    stream.config(32, lambda_for(32), 2, 0xFF, RATE_SOFT)
    rows = region_rows(rnd, 16, 16, 100)
    best = stream.best_cost(rows)
    stream.cu(rows, full=0)
    stream.cu(rows, full=best)
    stream.cu(rows, full=best - 1)
    stream.cu(rows, full=best + 1)

    rows = region_rows(rnd, 8, 16, 100)
    stream.cu(rows, full=stream.best_cost(rows))
    stream.cu(noise_rows(rnd, 16, 8, 60), factor=0.5)

    # a zero residual makes the four halves tie and the four quarters tie
    zero = [[0] * 16 for _ in range(16)]
    stream.cu(zero, full=NO_WIN)
    stream.cu(zero, full=stream.best_cost(zero))
    return stream


def case_large_levels():
    # large smooth residuals give coefficients above 4096, at every QP remainder and a shift that keeps branch metrics below the clip
    stream = Stream(909, tag=0x50)
    rnd = stream.rnd
    # the large region moves over every candidate, so that each lane holds a winner
    for cand, qp in enumerate((5, 11, 16, 23, 30, 41, 47, 35)):
        stream.config(qp, lambda_for(qp), 10, 0xFF, RATE_SOFT)
        W, H = rnd.choice([(16, 16), (32, 16), (16, 32), (32, 32)])
        stream.cu(region_rows(rnd, W, H, 900, cand=cand), full=NO_WIN)
    return stream


def winning_region(stream, rows):
    # the kept region of the candidate that wins against the largest full-block cost, and whether it keeps a level
    W, H = len(rows[0]), len(rows)
    costs = stream.costs(rows)
    cand = min(costs, key=lambda cand: (costs[cand], cand))
    _, _, w, h, _, _ = model.kept_region(cand, W, H)
    kept, remainder = model.candidate_energies(rows)
    result = model.evaluate_candidate(rows, cand, stream.qp, stream.lam, stream.cshift, stream.rate,
                                      kept[cand], remainder[cand])
    return w, h, any(result["levels"])


def winning_cu(stream, W, H, cand, amplitude, side):
    for _ in range(100):
        rows = region_rows(stream.rnd, W, H, amplitude, cand=cand)
        w, h, levels = winning_region(stream, rows)
        if side in (w, h) and levels:
            return stream.cu(rows, full=NO_WIN)
    raise AssertionError(f"no {W}x{H} CU won by a region with a side of {side}")


def case_side32():
    # every winner has a side of 32, so its transforms use every entry of the 32-point rows
    stream = Stream(1203, tag=0x90)
    stream.config(22, lambda_for(22), 1, 0xFF, RATE_SOFT)
    for (W, H), cand in (((32, 32), 0), ((32, 32), 6), ((16, 32), 1), ((16, 32), 4), ((32, 16), 2), ((32, 16), 7),
                         ((32, 8), 3), ((8, 32), 0)):
        winning_cu(stream, W, H, cand, 160, 32)

    stream.config(30, lambda_for(30), 2, 0xF0, RATE_STEEP)
    for (W, H), cand in (((32, 32), 5), ((32, 16), 6)):
        winning_cu(stream, W, H, cand, 250, 32)
    return stream


def case_side4():
    # every winner has a side of 4, and CUs of eight candidates give every lane such a region
    stream = Stream(1304, tag=0x30)
    stream.config(27, lambda_for(27), 1, 0xFF, RATE_SOFT)
    for (W, H), cand in (((16, 16), 4), ((16, 16), 5), ((16, 16), 6), ((16, 16), 7), ((8, 16), 6), ((16, 8), 4),
                         ((8, 8), 0), ((8, 8), 2), ((8, 16), 1), ((16, 8), 3), ((8, 32), 0), ((32, 8), 3)):
        winning_cu(stream, W, H, cand, 120, 4)

    stream.config(33, lambda_for(33), 2, 0xF0, RATE_STEEP)
    for (W, H), cand in (((16, 16), 5), ((16, 8), 5), ((8, 16), 7), ((16, 32), 4)):
        winning_cu(stream, W, H, cand, 200, 4)

    stream.config(33, lambda_for(33), 2, 0x0F)
    for (W, H), cand in (((8, 8), 1), ((8, 8), 3), ((16, 8), 2), ((8, 16), 0)):
        winning_cu(stream, W, H, cand, 200, 4)
    return stream


CASES = {
    "workload": case_workload,
    "qp_change": case_qp_change,
    "empty_sets": case_empty_sets,
    "saturate": case_saturate,
    "zeroed32": case_zeroed32,
    "malformed": case_malformed,
    "mixed_sizes": case_mixed_sizes,
    "fullwins": case_fullwins,
    "large_levels": case_large_levels,
    "side32": case_side32,
    "side4": case_side4,
}


# lane cycles at eight multipliers, for the summary only

def lane_cycles(trace):
    total = 0
    for entry in trace:
        if entry["malformed"]:
            continue
        work = 0
        for cand in entry["costs"]:
            _, _, w, h, _, _ = model.kept_region(cand, entry["W"], entry["H"])
            n1, n2 = max(w, h), min(w, h)
            work += (n2 * min(n1, 16) * n1 + min(n1, 16) * min(n2, 16) * n2) // 8
        total += work // 4
    return total


def write_case(name, folder):
    stream = CASES[name]()
    trace = []
    records, level_beats = model.run_stream(stream.beats, trace=trace)
    with open(os.path.join(folder, name + ".stim"), "w") as handle:
        for word, last in stream.beats:
            handle.write(f"{(int(last) << 256) | word:065x}\n")
    with open(os.path.join(folder, name + ".rec"), "w") as handle:
        for record in records:
            handle.write(f"{record:016x}\n")
    with open(os.path.join(folder, name + ".lvl"), "w") as handle:
        for word, last in level_beats:
            handle.write(f"{(int(last) << 128) | word:033x}\n")
    with open(os.path.join(folder, name + ".cnt"), "w") as handle:
        handle.write(f"{len(stream.beats):x}\n{len(records):x}\n{len(level_beats):x}\n")

    tags = [model.field(record, 44, 8) for record in records]
    assert len(set(tags)) == len(tags), f"{name}: repeated tag"
    units = [entry for entry in trace if not entry["malformed"]]
    return {
        "beats": len(stream.beats),
        "records": len(records),
        "level_beats": len(level_beats),
        "cus": len(units),
        "malformed": len(trace) - len(units),
        "candidate_wins": sum(entry["winner"] is not None for entry in units),
        "clipped": sum(sum(entry["sat"].values()) for entry in units),
        "lane_cycles": lane_cycles(trace),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    if not args.check:
        os.makedirs(args.out, exist_ok=True)
        print(f"{'case':12} {'beats':>6} {'records':>7} {'levels':>6} {'CUs':>4} {'bad':>4} "
              f"{'wins':>4} {'clip':>4} {'lane cycles':>11}")
        for name in args.cases:
            info = write_case(name, args.out)
            print(f"{name:12} {info['beats']:6} {info['records']:7} {info['level_beats']:6} {info['cus']:4} "
                  f"{info['malformed']:4} {info['candidate_wins']:4} {info['clipped']:4} {info['lane_cycles']:11}")
        return 0

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.cases:
            write_case(name, scratch)
            for suffix in (".stim", ".rec", ".lvl", ".cnt"):
                fresh = os.path.join(scratch, name + suffix)
                kept = os.path.join(args.out, name + suffix)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    print(f"differs: {name}{suffix}")
                    failures += 1
    if set(args.cases) == set(CASES):
        for entry in sorted(os.listdir(args.out)):
            stem, suffix = os.path.splitext(entry)
            if suffix in (".stim", ".rec", ".lvl", ".cnt") and stem not in CASES:
                print(f"not generated: {entry}")
                failures += 1
    if failures:
        print(f"{failures} case files differ from the generator")
        return 1
    print(f"{len(args.cases) * 4} case files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
