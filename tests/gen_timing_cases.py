#!/usr/bin/env python3
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FOLDER = HERE / "cases" / "timing"
WIDTH = 6
LANES = 4

DIRECTIONS = {
    "BUFx2_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "BUFx4_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "BUFx12f_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "INVx1_ASAP7_75t_R": {"A": "I", "Y": "O"},
    "DFFHQNx1_ASAP7_75t_R": {"CLK": "I", "D": "I", "QN": "O"},
}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.cells = []

    def port(self, name, direction, width=None):
        self.ports.append((name, direction, width))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))

    def bits(self):
        for name, direction, width in self.ports:
            for index in range(width) if width else [None]:
                yield (f"{name}[{index}]" if width is not None else name), direction

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(name for name, _, _ in self.ports)});"]
        for name, direction, width in self.ports:
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
        port_names = {name for name, _, _ in self.ports}
        widths = {}
        for _, _, pins in self.cells:
            for connection in pins.values():
                for name, index in re.findall(r"(\w+)(?:\[(\d+)\])?", connection):
                    if name not in port_names:
                        widths[name] = max(widths.get(name, -1), int(index) if index else -1)
        for name in sorted(widths):
            lines.append(f"  wire {f'[{widths[name]}:0] ' if widths[name] >= 0 else ''}{name};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, skip=()):
        """One resistor from the driver to each load and 0.5 fF at each load."""
        nets = {}
        for bit, direction in self.bits():
            nets.setdefault(bit, {"driver": None, "loads": []})
            node = (bit, "I" if direction == "input" else "O")
            if direction == "input":
                nets[bit]["driver"] = node
            else:
                nets[bit]["loads"].append(node)
        for master, name, pins in self.cells:
            for pin, net in pins.items():
                nets.setdefault(net, {"driver": None, "loads": []})
                node = (f"{name}:{pin}", DIRECTIONS[master][pin])
                if DIRECTIONS[master][pin] == "O":
                    nets[net]["driver"] = node
                else:
                    nets[net]["loads"].append(node)
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""',
                 '*PROGRAM "gen_timing_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        for bit, direction in self.bits():
            lines.append(f"{bit} {'I' if direction == 'input' else 'O'}")
        for net in sorted(nets):
            if net in skip or nets[net]["driver"] is None or not nets[net]["loads"]:
                continue
            driver, loads = nets[net]["driver"], nets[net]["loads"]
            total = 0.0005 * len(loads)
            kind = lambda node: "*P" if ":" not in node[0] else "*I"  # noqa: E731
            lines += ["", f"*D_NET {net} {total:.4f}", "*CONN", f"{kind(driver)} {driver[0]} {driver[1]}"]
            lines += [f"{kind(load)} {load[0]} {load[1]}" for load in loads]
            lines.append("*CAP")
            lines += [f"{index + 1} {load[0]} 0.0005" for index, load in enumerate(loads)]
            lines.append("*RES")
            lines += [f"{index + 1} {driver[0]} {load[0]} 20" for index, load in enumerate(loads)]
            lines.append("*END")
        return "\n".join(lines) + "\n"


def lane(late_clock=0, bare_clock=False):
    """Input registers, inverters, middle and output registers, under one clock buffer."""
    module = Module("sbt_lane")
    module.port("clk", "input")
    module.port("din", "input", WIDTH)
    module.port("dout", "output", WIDTH)
    leaf = "clk" if bare_clock else "clock_leaf"
    if not bare_clock:
        module.cell("BUFx4_ASAP7_75t_R", "clock_buffer", {"A": "clk", "Y": leaf})
    for bit in range(WIDTH):
        clock = leaf
        if bit == 0 and late_clock:
            for stage in range(late_clock):
                following = f"late_clock[{stage}]"
                module.cell("BUFx2_ASAP7_75t_R", f"late_buffer_{stage}", {"A": clock, "Y": following})
                clock = following
        module.cell("DFFHQNx1_ASAP7_75t_R", f"in_q_{bit}", {"CLK": clock, "D": f"din[{bit}]", "QN": f"in_n[{bit}]"})
        module.cell("INVx1_ASAP7_75t_R", f"mid_inv_{bit}", {"A": f"in_n[{bit}]", "Y": f"mid_d[{bit}]"})
        module.cell("DFFHQNx1_ASAP7_75t_R", f"mid_q_{bit}", {"CLK": leaf, "D": f"mid_d[{bit}]", "QN": f"mid_n[{bit}]"})
        module.cell("DFFHQNx1_ASAP7_75t_R", f"out_q_{bit}", {"CLK": leaf, "D": f"mid_n[{bit}]", "QN": f"out_n[{bit}]"})
        module.cell("INVx1_ASAP7_75t_R", f"out_inv_{bit}", {"A": f"out_n[{bit}]", "Y": f"dout[{bit}]"})
    return module


def top(chain=0):
    """Registers that feed every lane copy and take each copy's outputs, under one clock buffer."""
    module = Module("sbt_rdo")
    module.port("clk", "input")
    module.port("a", "input", WIDTH)
    module.port("y", "output", WIDTH)
    module.cell("BUFx12f_ASAP7_75t_R", "clock_buffer", {"A": "clk", "Y": "clock_leaf"})
    for bit in range(WIDTH):
        module.cell("DFFHQNx1_ASAP7_75t_R", f"a_q_{bit}", {"CLK": "clock_leaf", "D": f"a[{bit}]", "QN": f"a_n[{bit}]"})
        module.cell("INVx1_ASAP7_75t_R", f"send_inv_{bit}", {"A": f"a_n[{bit}]", "Y": f"send_early[{bit}]"})
        module.cell("BUFx2_ASAP7_75t_R", f"send_buffer_{bit}", {"A": f"send_early[{bit}]", "Y": f"send[{bit}]"})
        module.cell("DFFHQNx1_ASAP7_75t_R", f"y_q_{bit}",
                    {"CLK": "clock_leaf", "D": f"take[{bit}]", "QN": f"y_n[{bit}]"})
        module.cell("INVx1_ASAP7_75t_R", f"y_inv_{bit}", {"A": f"y_n[{bit}]", "Y": f"y[{bit}]"})
    lane_inputs = {index: [f"send[{bit}]" for bit in range(WIDTH)] for index in range(LANES)}
    if chain:
        net = "send[0]"
        for stage in range(chain):
            following = f"chain[{stage}]"
            module.cell("BUFx2_ASAP7_75t_R", f"chain_buffer_{stage}", {"A": net, "Y": following})
            net = following
        lane_inputs[2][0] = net
    for index in range(LANES):
        outputs = [f"lane_out_{index}[{bit}]" for bit in range(WIDTH)]
        for bit in range(WIDTH):
            if index == 0:
                module.cell("BUFx2_ASAP7_75t_R", f"take_buffer_{bit}", {"A": outputs[bit], "Y": f"take[{bit}]"})
            else:
                module.cell("DFFHQNx1_ASAP7_75t_R", f"lane_q_{index}_{bit}",
                            {"CLK": "clock_leaf", "D": outputs[bit], "QN": f"lane_n_{index}[{bit}]"})
        module.cells.append(("sbt_lane", f"u_lane{index}", {
            "clk": "clock_leaf",
            "din": "{" + ", ".join(reversed(lane_inputs[index])) + "}",
            "dout": "{" + ", ".join(reversed(outputs)) + "}",
        }))
    return module


def top_spef(module):
    """The top's SPEF, with each net that reaches a lane copy ending at the copy's pin."""
    flat = Module(module.name)
    flat.ports = module.ports
    for master, name, pins in module.cells:
        if master != "sbt_lane":
            flat.cell(master, name, pins)
            continue
        for port, nets in pins.items():
            bits = nets.strip("{}").split(", ")
            if port == "clk":
                flat.cell("LANE_INPUT", f"{name}:clk", {"pin": bits[0]})
                continue
            for bit, net in enumerate(reversed(bits)):
                kind = "LANE_INPUT" if port == "din" else "LANE_OUTPUT"
                flat.cell(kind, f"{name}:{port}[{bit}]", {"pin": net})
    DIRECTIONS["LANE_INPUT"] = {"pin": "I"}
    DIRECTIONS["LANE_OUTPUT"] = {"pin": "O"}
    text = flat.spef()
    return text.replace(":pin ", " ").replace(":pin\n", "\n")


SDC = """set period 888.8

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ports
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max DELAY [get_ports NAMES_IN]
set_input_delay {*}$outside -min 0 [get_ports NAMES_IN]
set_output_delay {*}$outside -max DELAY [get_ports NAMES_OUT]
set_output_delay {*}$outside -min 0 [get_ports NAMES_OUT]
"""

TOP_CONFIG = """[[mode]]
name = "func"
sdc = ["tests/cases/timing/top_func.sdc"]

[[timing.clock]]
name = ["clk"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]
"""

LANE_CONFIG = """[[mode]]
name = "func"
sdc = ["tests/cases/timing/lane_func.sdc"]

[[timing.clock]]
name = ["clk"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]
"""


def quoted(words):
    return "[" + ", ".join(f'"{word}"' for word in words) + "]"


def port_entry(names, inputs=(0.0, 60.0), outputs=(0.0, 60.0), modes=(), input_key="input_pct"):
    """One [[timing.port]] entry of the lane's configuration."""
    lines = ["", "[[timing.port]]", f"name = {quoted(names)}"]
    if modes:
        lines.append(f"modes = {quoted(modes)}")
    lines.append(f"{input_key} = [{inputs[0]:.1f}, {inputs[1]:.1f}]")
    lines.append(f"output_pct = [{outputs[0]:.1f}, {outputs[1]:.1f}]")
    return "\n".join(lines) + "\n"


# The good top's shortest output hold path leaves 49 ps outside the lane at
# the slow corner and 23 ps at the fast one, so an 8% least share (71 ps)
# fails dout[0] and dout[1] at both corners while "*" passes them.
EVERY_PORT = port_entry(["*"])
INPUTS = port_entry(["din"], (0.0, 72.0), (0.0, 72.0), ["func"])
FIRST_OUTPUTS = port_entry(["dout[0]", "dout[1]"], (0.0, 68.0), (8.0, 68.0), ["func"])


def cases():
    good_top = top()
    good_lane = lane()
    return {
        "lane.v": good_lane.verilog(),
        "lane.spef": good_lane.spef(),
        "lane_bare.spef": good_lane.spef(skip={f"{name}[{bit}]" for name in ("in_n", "mid_d", "mid_n", "out_n")
                                               for bit in range(WIDTH)}),
        "lane_late_clock.v": lane(late_clock=12).verilog(),
        "lane_late_clock.spef": lane(late_clock=12).spef(),
        "lane_no_tree.v": lane(bare_clock=True).verilog(),
        "lane_no_tree.spef": lane(bare_clock=True).spef(),
        "top.v": good_top.verilog(),
        "top.spef": top_spef(good_top),
        "top_boundary_chain.v": top(chain=80).verilog(),
        "top_boundary_chain.spef": top_spef(top(chain=80)),
        "top_func.sdc": SDC.replace("DELAY", "400").replace("NAMES_IN", "a*").replace("NAMES_OUT", "y*"),
        "lane_func.sdc": SDC.replace("DELAY", "[expr {0.6 * $period}]").replace("NAMES_IN", "din*")
                            .replace("NAMES_OUT", "dout*"),
        "top.toml": TOP_CONFIG,
        "lane.toml": LANE_CONFIG + EVERY_PORT,
        "lane_tight.toml": LANE_CONFIG + EVERY_PORT + INPUTS + FIRST_OUTPUTS,
        "lane_unmatched.toml": LANE_CONFIG + EVERY_PORT + port_entry(["din", "sel_*"], (0.0, 72.0), (0.0, 72.0),
                                                                     ["func"]),
        "lane_uncovered.toml": LANE_CONFIG + INPUTS + FIRST_OUTPUTS,
        "lane_no_share.toml": LANE_CONFIG + EVERY_PORT + port_entry(["din"], (0.0, 0.6), (0.0, 72.0), ["func"],
                                                                    input_key="input_ns"),
        "lane_unknown_mode.toml": LANE_CONFIG + EVERY_PORT + port_entry(["din"], (0.0, 72.0), (0.0, 72.0),
                                                                        ["scan"]),
    }


def committed():
    return sorted(cases())


def marked(name, text):
    comment = "#" if name.endswith((".sdc", ".toml")) else "//"
    return f"{comment} generated by tests/gen_timing_cases.py; do not edit\n{text}"


def main(argv):
    folder = Path(argv[1]) if len(argv) > 1 else FOLDER
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in cases().items():
        (folder / name).write_text(marked(name, text))


if __name__ == "__main__":
    main(sys.argv)
