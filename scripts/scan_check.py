#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_check import ROOT, CannotRun, cell_models, macro_models, simulate  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LANES = 4
LANE_CHAINS = 8
TOP_CHAINS = range(32, 36)
MARGIN = 200
TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#])|(.)", re.S)
NETS = ("wire", "reg", "tri", "supply0", "supply1")
REPORT = re.compile(r"^scan chains: ([\d ]+) flops", re.M)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)


# Anything but structural Verilog, such as an operator in an assign, stops the
# check rather than being read wrongly.
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: " " + "\n" * comment[0].count("\n"), text, flags=re.S)
    words = []
    for match in TOKEN.finditer(text):
        if match[2]:
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"'{match[2]}' on line {line} is not structural Verilog")
        if match[1]:
            words.append(match[1])
    return words


# connections are blasted to single bits, most significant first
def parse_netlist(path):
    words = tokens(Path(path).read_text(errors="replace"))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ValueError(f"{path}: the netlist ends early")
        word = words[position]
        if expected and word != expected:
            raise ValueError(f"{path}: '{expected}' expected, found '{word}' at token {position}")
        position += 1
        return word

    def peek():
        return words[position] if position < len(words) else ""

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits(module, name, selection=None):
        if selection is not None:
            return [f"{name}[{index}]" for index in selection]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(module):
        word = peek()
        if word == "{":
            take("{")
            result = []
            while peek() != "}":
                result += expression(module)
                if peek() == ",":
                    take(",")
            take("}")
            return result
        if word == ")":
            return []
        word = take()
        if "'" in word:
            size, digits = word.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            value = digits.lstrip("sS")[1:].replace("_", "")
            if any(letter in "xXzZ?" for letter in value):
                return [f"'{letter}" for letter in "x" * int(size)]
            number = int(value, base)
            return [f"'{(number >> index) & 1}" for index in reversed(range(int(size)))]
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return bits(module, word, range(high, low + step, step))
        return bits(module, word)

    while position < len(words):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout") + NETS:
                width = range_of() if peek() == "[" else None
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if word not in NETS:
                        module.ports[name] = word
                    if take() != ",":
                        break
                continue
            if word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
                continue
            master = word
            if peek() == "#":
                depth = 0
                while True:
                    word = take()
                    depth += word == "("
                    depth -= word == ")"
                    if word == ")" and depth == 0:
                        break
            instance = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, instance, pins))
        modules[module.name] = module
    return modules


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.flops = []
        for master, instance, pins in module.instances:
            if SCAN_FLOP.match(master):
                self.flops.append(instance)
            for pin, connected in pins.items():
                for index, net in enumerate(connected):
                    self.loads.setdefault(self.find(net), []).append((master, instance, pin, index, len(connected)))
        self.pins = {instance: pins for _, instance, pins in module.instances}
        self.outputs = {}
        for name, direction in module.ports.items():
            if direction == "output":
                high, low = module.widths.get(name, (0, 0))
                for index in range(min(high, low), max(high, low) + 1):
                    net = f"{name}[{index}]" if name in module.widths else name
                    self.outputs.setdefault(self.find(net), []).append((name, index))

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def net(self, instance, pin):
        connected = self.pins[instance].get(pin) or []
        return self.find(connected[0]) if len(connected) == 1 else None


# scan inputs and scan outputs behind buffers and inverters
def terminals(nets, start, lane_master):
    found = []
    stack = [(nets.find(start), 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen or net.startswith("'"):
            continue
        seen.add(net)
        for name, index in nets.outputs.get(net, []):
            if name == "scan_out":
                found.append((("port", index), inversions))
        for master, instance, pin, index, width in nets.loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((("flop", instance), inversions))
            elif master == lane_master and pin == "scan_in":
                found.append((("lane", instance, width - 1 - index), inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = nets.net(instance, "Y")
                if output:
                    stack.append((output, inversions + bool(INVERTER.match(master))))
    return found


@dataclass
class Chain:
    port: int
    parts: list = field(default_factory=list)
    length: int = 0
    inversions: int = 0
    end: object = None
    fault: str = ""


def trace(nets, port, lane_chains=None, lane_master="sbt_lane"):
    chain = Chain(port)
    net = f"scan_in[{port}]"
    place = f"scan_in[{port}]"
    visited = set()
    while True:
        reached = terminals(nets, net, lane_master)
        if not reached:
            chain.fault = f"is broken after {place}: net {net} reaches no scan input and no scan_out"
            return chain
        if len(reached) > 1:
            names = ", ".join(describe(target) for target, _ in reached[:4])
            chain.fault = f"forks after {place} into {names}"
            return chain
        (target, inversions), = reached
        chain.inversions += inversions
        if target[0] == "port":
            chain.end = target[1]
            return chain
        if target in visited:
            chain.fault = f"loops back to {describe(target)}"
            return chain
        visited.add(target)
        if target[0] == "flop":
            chain.parts.append(("flop", target[1]))
            chain.length += 1
            chain.inversions += 1
            net = nets.net(target[1], "QN")
            place = target[1]
        else:
            instance, index = target[1], target[2]
            inner = (lane_chains or {}).get(index)
            if inner is None or inner.fault or inner.end != index:
                chain.fault = f"enters {instance} on scan_in[{index}], whose own chain is not whole"
                return chain
            chain.parts.append(("lane", instance, index))
            chain.length += inner.length
            chain.inversions += inner.inversions
            scan_out = nets.pins[instance].get("scan_out") or []
            net = nets.find(scan_out[len(scan_out) - 1 - index]) if len(scan_out) > index else None
            place = f"{instance}/scan_out[{index}]"
        if net is None:
            chain.fault = f"has nothing on the output of {place}"
            return chain


def describe(target):
    if target[0] == "port":
        return f"scan_out[{target[1]}]"
    if target[0] == "flop":
        return target[1]
    return f"{target[1]}/scan_in[{target[2]}]"


def flow_report(path):
    text = Path(path).read_text(errors="replace")
    found = REPORT.findall(text)
    if not found:
        raise CannotRun(f"no 'scan chains:' line in {path}")
    return [int(word) for word in found[-1].split()]


def expected_lengths(level, top_report, lane_report):
    if level == "sbt_lane":
        if len(lane_report) != LANE_CHAINS:
            raise CannotRun(f"the lane's report gives {len(lane_report)} chains, not {LANE_CHAINS}")
        return dict(enumerate(lane_report))
    if len(top_report) != len(TOP_CHAINS):
        raise CannotRun(f"the top's report gives {len(top_report)} chains, not {len(TOP_CHAINS)}")
    expected = {LANE_CHAINS * lane + chain: lane_report[chain] for lane in range(LANES) for chain in range(LANE_CHAINS)}
    expected.update(zip(TOP_CHAINS, top_report))
    return expected


def patterns(count, cycles, seed):
    generator = random.Random(seed)
    return [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]


def write_patterns(path, streams, cycles):
    lines = []
    for cycle in range(cycles):
        word = 0
        for port, stream in enumerate(streams):
            word |= stream[cycle] << port
        lines.append(f"{word:x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_outputs(output, count, cycles):
    rows = {}
    for line in output.splitlines():
        match = re.match(r"^SO (\d+) ([01xXzZ]+)$", line)
        if match:
            rows[int(match[1])] = match[2].lower()
    if len(rows) != cycles or any(len(row) != count for row in rows.values()):
        raise CannotRun(f"{len(rows)} of {cycles} output samples read")
    # the testbench prints scan_out with bit 0 last
    return [[rows[cycle][count - 1 - port] for cycle in range(cycles)] for port in range(count)]


def as_integers(stream):
    known = value = 0
    for cycle, bit in enumerate(stream):
        if bit in "01":
            known |= 1 << cycle
            value |= (bit == "1") << cycle
    return known, value


# Streams are integers with bit c for sample c. The polarity is 0 or 1 when
# observed[c] is source[c - delay] or its complement in every sample from delay
# on, and None otherwise.
def match(observed, source, delay, cycles):
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    known, value = observed
    if known & window != window:
        return None
    shifted = (source << delay) & window
    if (value ^ shifted) & window == 0:
        return 0
    if (value ^ shifted ^ window) & window == 0:
        return 1
    return None


# input, delay and polarity of a failing chain, found from its last 64 samples
def measure(observed, sources, cycles):
    start = cycles - 64
    known, value = observed
    if (known >> start) & (2 ** 64 - 1) != 2 ** 64 - 1:
        return None
    window = (value >> start) & (2 ** 64 - 1)
    for index, source in enumerate(sources):
        for delay in range(0, start + 1):
            piece = (source >> (start - delay)) & (2 ** 64 - 1)
            if piece in (window, window ^ (2 ** 64 - 1)):
                polarity = match(observed, source, delay, cycles)
                if polarity is not None:
                    return index, delay, polarity
    return None


def constant(observed, cycles):
    half = ((1 << cycles) - 1) & ~((1 << (cycles // 2)) - 1)
    known, value = observed
    if known & half != half:
        return None
    if value & half == 0:
        return 0
    if value & half == half:
        return 1
    return None


def simulated(observed, sources, cycles):
    level = constant(observed, cycles)
    if level is not None:
        return f"stuck at {level}"
    found = measure(observed, sources, cycles)
    if found is None:
        unknown = cycles - bin(observed[0]).count("1")
        return f"unlike any input at any delay ({unknown} of {cycles} samples unknown)"
    source, delay, inverted = found
    return f"scan_in[{source}] delayed {delay} cycles" + (", inverted" if inverted else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a placed netlist.")
    parser.add_argument("--level", choices=["sbt_lane", "sbt_rdo"], required=True)
    parser.add_argument("--netlist", required=True, help="placed netlist with stitched chains")
    parser.add_argument("--lane-netlist", help="the lane's placed netlist, needed at the top")
    parser.add_argument("--report", help="the flow's log with the 'scan chains:' line of this level")
    parser.add_argument("--lane-report", help="the same for the lane, needed at the top")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="command that compiles and runs in four states in one call (the tools folder's make "
                             "include sets it)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "sim_checks"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args(argv)

    netlist = Path(arguments.netlist)
    folder = Path(arguments.work) / f"scan_{arguments.level}_{netlist.stem}"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "simulation.log"
    bench = "lane" if arguments.level == "sbt_lane" else "top"
    testbench = ROOT / "tests" / "sim" / f"scan_check_{bench}_tb.sv"
    count = LANE_CHAINS if arguments.level == "sbt_lane" else LANES * LANE_CHAINS + len(TOP_CHAINS)
    results = []

    def item(passed, name, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        # chains in the netlists
        sources = [netlist]
        modules = parse_netlist(netlist)
        if arguments.level not in modules:
            raise CannotRun(f"no module {arguments.level} in {netlist}")
        report = flow_report(arguments.report or netlist.parent / "logs" / "3_1_gplace.log")
        lane_chains = None
        if arguments.level == "sbt_rdo":
            if not arguments.lane_netlist:
                raise CannotRun("chains 0 to 31 pass through the lanes, so the top needs --lane-netlist")
            lane_netlist = Path(arguments.lane_netlist)
            lane_modules = parse_netlist(lane_netlist)
            if "sbt_lane" not in lane_modules:
                raise CannotRun(f"no module sbt_lane in {lane_netlist}")
            lane_nets = Nets(lane_modules["sbt_lane"])
            lane_chains = {index: trace(lane_nets, index) for index in range(LANE_CHAINS)}
            lane_report = flow_report(arguments.lane_report or lane_netlist.parent / "logs" / "3_1_gplace.log")
            expected = expected_lengths("sbt_rdo", report, lane_report)
            sources.append(lane_netlist)
            print(f"scan check of sbt_rdo on {netlist}, lanes from {lane_netlist}")
        else:
            expected = expected_lengths("sbt_lane", [], report)
            print(f"scan check of sbt_lane on {netlist}")
        nets = Nets(modules[arguments.level])
        chains = [trace(nets, port, lane_chains) for port in range(count)]

        # shift a random stream through every chain at once
        cycles = max(expected.values()) + MARGIN
        streams = patterns(count, cycles, arguments.seed)
        pattern_file = folder / "patterns.hex"
        write_patterns(pattern_file, streams, cycles)
        texts = [path.read_text(errors="replace") for path in sources]
        files = [str(path) for path in sources] + macro_models() + cell_models(texts, folder) + [str(testbench)]
        code, output = simulate(arguments.simulator, testbench.stem, files,
                                [f"+patterns={pattern_file}", f"+cycles={cycles}"], log, arguments.timeout)
        if "scan check done" not in output:
            raise CannotRun(f"the simulation did not finish (exit {code}), see {log}")
        observed = [as_integers(stream) for stream in read_outputs(output, count, cycles)]
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"ERROR scan check {arguments.level}: the check could not run: {error}")
        return 2

    # each chain against the flow's length and the netlist's inversions
    sources_as_integers = [as_integers("".join(map(str, stream)))[1] for stream in streams]
    for port, chain in enumerate(chains):
        length = expected[port]
        lanes = [f"{part[1]} chain {part[2]}" for part in chain.parts if part[0] == "lane"]
        parts = f"{chain.length} flops" + (f" in {', '.join(lanes)}" if lanes else "")
        faults = []
        if chain.fault:
            faults.append(f"the netlist's chain {chain.fault}")
        elif chain.end != port:
            faults.append(f"the netlist's chain ends on scan_out[{chain.end}]")
        elif chain.length != length:
            faults.append(f"the netlist's chain holds {chain.length} flops, the flow reports {length}")
        if arguments.level == "sbt_rdo" and not chain.fault:
            lane = port // LANE_CHAINS
            own = [("lane", f"u_lane{lane}", port % LANE_CHAINS)] if port < LANES * LANE_CHAINS else None
            if own and chain.parts != own:
                faults.append(f"the netlist's chain is not u_lane{lane} chain {port % LANE_CHAINS} alone")
            if not own and any(part[0] != "flop" for part in chain.parts):
                faults.append("the netlist's chain passes through a lane")
        polarity = None if chain.fault else chain.inversions % 2
        seen = match(observed[port], sources_as_integers[port], length, cycles)
        if seen is None or (polarity is not None and seen != polarity):
            wanted = f"scan_in[{port}] delayed {length} cycles" + (", inverted" if polarity else "")
            faults.append(f"simulated output is {simulated(observed[port], sources_as_integers, cycles)}, "
                          f"expected {wanted}")
        if faults:
            item(False, f"chain_{port}", "; ".join(faults))
        else:
            inverted = "inverted" if polarity else "not inverted"
            item(True, f"chain_{port}", f"{parts}, {length} as reported, {chain.inversions} inversions, "
                                        f"shifts out {inverted} after {length} cycles")

    # every scan flop of this level on a chain
    on_chains = sum(1 for chain in chains for part in chain.parts if part[0] == "flop")
    flops = len(nets.flops)
    item(on_chains == flops, "flops", f"{on_chains} of {flops} scan flops of {arguments.level} on its chains")

    if code != 0:
        item(False, "simulation", f"exit {code} after the testbench's samples, see {log}")

    failed = results.count(False)
    print(f"{'PASS' if not failed else 'FAIL'} scan check {arguments.level}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
