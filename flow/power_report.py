#!/usr/bin/env python3
# ============================================================================
# power_report.py : sign-off power by group, unit, clock and SRAM
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SRAM_ENABLES = ["A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Per-instance power
# ----------------------------------------------------------------------------

def read_power(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line.strip()!r}")
            name, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is no number: {line.strip()!r}")
            # Liberty may give a cell a slightly negative internal power (the
            # antenna diodes do), so only the total must not be negative.
            if not all(math.isfinite(value) for value in values) or values[-1] < 0.0:
                raise InputError(f"{path}:{number}: a power figure is not finite, or the total is negative")
            internal, switching, leakage, total = values
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if name in power:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            power[name] = (cell, internal, switching, leakage, total)
    if not power:
        raise InputError(f"{path} lists no instance")
    return power


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()

            # The loop that applies the table is Tcl, and is skipped whole
            if depth > 0 or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise InputError(f"{path}:{number}: unbalanced brace")
                continue
            if not text or text.startswith("#"):
                continue

            match = ACTIVITY_LINE.match(text)
            if not match:
                raise InputError(f"{path}:{number}: line not understood: {text[:80]!r}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: rate or duty is no number: {text[:80]!r}")
            if rate < 0.0 or not 0.0 <= duty <= 1.0:
                raise InputError(f"{path}:{number}: rate {rate} or duty {duty} out of range")
            activity[key] = (rate, duty)
    if depth != 0:
        raise InputError(f"{path}: ends inside a brace")
    if not activity:
        raise InputError(f"{path} gives no activity")
    return activity


def pin_activity(activity, inst, pin):
    key = f"{inst}.{pin}"
    if key not in activity:
        raise InputError(f"the activity gives nothing for {key}")
    return activity[key]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:])
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.tokens = list(self.tokenize())
        self.position = 0
        self.parse()

    def tokenize(self):
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "character not understood")
            position = match.end()
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(), match.start()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail(len(self.text), "file ends early")
        return self.tokens[self.position]

    def take(self, *expected):
        kind, value, start = self.peek()
        if expected and value not in expected and kind not in expected:
            self.fail(start, f"expected {' or '.join(expected)}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        self.take("module")
        self.take("name", "escaped")
        self.skip_statement()
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.skip_statement()
            elif kind in ("name", "escaped") and value not in ("assign", "module"):
                self.instance()
            else:
                self.fail(start, f"statement not understood at {value!r}")

    def net(self):
        kind, value, start = self.peek()
        if kind == "number":
            self.position += 1
            return None
        name = self.take("name", "escaped")
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take("number")
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net()]
            while self.take(",", "}") == ",":
                nets.append(self.net())
            return nets
        return [self.net()]

    def instance(self):
        cell = self.take()
        start = self.peek()[2]
        name = self.take("name", "escaped").lstrip("\\")
        if name in self.cells:
            self.fail(start, f"instance {name} is declared twice")
        self.cells[name] = cell
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take("name")
            self.take("(")
            nets = self.expression()
            self.take(")")
            pins[pin] = nets
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.pins[name] = pins

    def output_net(self, inst):
        for pin, nets in self.pins[inst].items():
            if pin in OUTPUT_PINS and nets and nets[0] is not None:
                return nets[0]
        return None


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

def is_repeater(pins):
    inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
    outputs = [pin for pin in pins if pin in OUTPUT_PINS]
    return inputs == ["A"] and outputs in (["X"], ["Y"])


def is_gate(pins):
    return {"GATE", "CLK", "GCLK"} <= set(pins)


def is_flop(pins):
    return "CLK" in pins and "Q" in pins


def is_latch(pins):
    return "GATE_N" in pins and "Q" in pins


def is_sram(pins):
    return "A_CLK" in pins


# Clock-tree kinds by name, in the order tried. Buffers inserted by the
# router carry a number after the given name, so names are matched by
# prefix only.
TREE_KINDS = [
    (re.compile(r"^clk_macro_.*_pad_"), "macro branch pad"),
    (re.compile(r"^clk_macro_"), "macro branch"),
    (re.compile(r"_repeater_"), "trunk repeater"),
    (re.compile(r"^clk_tap_\d+_pad_"), "tap pad"),
    (re.compile(r"^clk_tap_"), "tap"),
    (re.compile(r"^clk_trunk_"), "trunk"),
    (re.compile(r"^clk_root"), "root"),
    (re.compile(r"^ring_clk_root_pad_"), "ring root pad"),
    (re.compile(r"^ring_clk_root"), "ring root"),
    (re.compile(r"_split_"), "tree builder"),
    (re.compile(r"^clkbuf_"), "tree builder"),
]


def tree_kind(name):
    for pattern, kind in TREE_KINDS:
        if pattern.search(name):
            return kind
    return "other buffer"


# Cells and sinks reached from one clock port, with their depth
class ClockTree:
    def __init__(self, netlist, port):
        self.port = port
        self.cells = {}
        self.sinks = {}
        self.other = []
        if port not in netlist.loads:
            raise InputError(f"{netlist.path}: no cell is driven by the clock port {port}")

        # Each entry: net, depth in tree cells, nearest gate, trunk level and
        # level in the leaf tree above the net
        pending = [(port, 0, None, 0, 0)]
        while pending:
            net, depth, gate, trunk_level, leaf_level = pending.pop()
            for inst, pin in netlist.loads[net]:
                pins = netlist.pins[inst]
                if is_repeater(pins):
                    family = tree_kind(inst)
                    level = None
                    next_trunk, next_leaf = trunk_level, 0
                    if family == "trunk":
                        next_trunk = level = trunk_level + 1
                    elif family == "tree builder":
                        family = "gated tree" if gate else "leaf tree"
                        next_leaf = level = leaf_level + 1
                    self.add_cell(inst, (family, level), depth + 1, gate)
                    output = netlist.output_net(inst)
                    if output is not None:
                        pending.append((output, depth + 1, gate, next_trunk, next_leaf))
                elif is_gate(pins) and pin == "CLK":
                    self.add_cell(inst, ("clock gate", None), depth + 1, gate)
                    output = netlist.output_net(inst)
                    if output is not None:
                        pending.append((output, depth + 1, inst, trunk_level, 0))
                elif is_flop(pins) and pin == "CLK":
                    self.sinks[inst] = ("flop", gate)
                elif is_latch(pins) and pin == "GATE_N":
                    self.sinks[inst] = ("latch", gate)
                elif is_sram(pins) and pin in ("A_CLK", "B_CLK"):
                    self.sinks[inst] = ("sram", gate)
                else:
                    self.other.append((inst, pin))

    def add_cell(self, inst, kind, depth, gate):
        if inst in self.cells:
            raise InputError(f"clock cell {inst} is reached twice from {self.port}")
        self.cells[inst] = (kind, depth, gate)


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_name(inst):
    base = inst.split("$", 1)[0]
    base = re.sub(r"(\[\d+\])+$", "", base)
    return fold(base)


def unit_name(inst, inner=1):
    parts = inst.split("$", 1)[0].split(".")[:-inner]
    if not parts:
        return "(top level)"
    return fold(".".join(parts[:2]))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def fraction(value):
    return f"{value:.4f}"


def table(header, rows, note=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if note:
        lines.append("")
        lines.append(note)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def shorten(rows, top):
    if top and len(rows) > top:
        return rows[:top], f"The first {top} of {len(rows)} rows are shown."
    return rows, None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit, register, clock tree and SRAM.")
    parser.add_argument("run", help="sign-off output folder of the level (power/, activity/)")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--report", help="the run's report.json (default: RUN/report.json, if present)")
    parser.add_argument("--clock", default="clk", help="core clock port (default clk)")
    parser.add_argument("--ring-clock", default="ring_clk", help="ring clock port (default ring_clk)")
    parser.add_argument("--holding", type=float, default=0.05,
                        help="a register holds when its busiest bit changes in fewer than this fraction of cycles (default 0.05)")
    parser.add_argument("--top", type=int, default=0, help="rows shown in the longer tables, 0 for all (default 0)")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="largest difference in mW between the totals (default 0.001)")
    options = parser.parse_args()

    try:
        report(options)
    except InputError as error:
        print(f"power_report: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


def report(options):
    power = read_power(os.path.join(options.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"))
    netlist = Netlist(options.netlist)

    report_path = options.report or os.path.join(options.run, "report.json")
    figures = None
    if options.report or os.path.isfile(report_path):
        if not os.path.isfile(report_path):
            raise InputError(f"{report_path} is missing")
        try:
            with open(report_path) as handle:
                figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"{report_path}: no figures ({error})")
        if "power_mw" not in figures:
            raise InputError(f"{report_path}: no power_mw figure")

    # Fill cells are the only instances that the netlist leaves out
    missing = sorted(set(netlist.cells) - set(power))
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power, e.g. {missing[0]}")
    fill = [name for name in power if name not in netlist.cells]
    unknown = [name for name in fill if "fill" not in power[name][0] and "decap" not in power[name][0]]
    if unknown:
        raise InputError(f"{len(unknown)} instances of the power report are not in the netlist, e.g. {unknown[0]}")
    for name, cell in netlist.cells.items():
        if power[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {power[name][0]} in the power report")

    # Clock rates, as transitions per second at the ports
    clock_rate = {}
    for port in (options.clock, options.ring_clock):
        if port not in activity:
            raise InputError(f"the activity gives nothing for the clock port {port}")
        clock_rate[port] = activity[port][0]
        if clock_rate[port] <= 0.0:
            raise InputError(f"the clock port {port} never toggles in the activity")

    trees = {port: ClockTree(netlist, port) for port in (options.clock, options.ring_clock)}

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------

    group_of = {}
    sink_clock = {}
    for port, tree in trees.items():
        for inst, (kind, gate) in tree.sinks.items():
            sink_clock[inst] = (port, gate)
        for inst, (kind, depth, gate) in tree.cells.items():
            group_of[inst] = "clock gates" if kind[0] == "clock gate" else "clock tree buffers"

    unclocked = []
    for inst, cell in netlist.cells.items():
        pins = netlist.pins[inst]
        if inst in group_of:
            continue
        if is_sram(pins):
            group_of[inst] = "SRAMs"
        elif is_gate(pins):
            unclocked.append(inst)
        elif is_latch(pins):
            group_of[inst] = "lockup latches"
        elif is_flop(pins):
            if inst not in sink_clock:
                unclocked.append(inst)
                continue
            port, gate = sink_clock[inst]
            group_of[inst] = f"scan flops, {port}, {'behind a clock gate' if gate else 'free-running'}"
        else:
            group_of[inst] = "other logic"
    if unclocked:
        raise InputError(f"{len(unclocked)} flops or clock gates are reached from no clock port, e.g. {unclocked[0]}")
    for name in fill:
        group_of[name] = "fill cells"

    group_order = [f"scan flops, {port}, {state}" for port in (options.clock, options.ring_clock)
                   for state in ("free-running", "behind a clock gate")]
    group_order += ["clock tree buffers", "clock gates", "lockup latches", "other logic", "SRAMs", "fill cells"]

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in group_order}
    for name, group in group_of.items():
        entry = sums[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[name][index + 1]

    total = sum(values[4] for values in power.values())
    grouped = sum(entry[4] for entry in sums.values())
    if len(group_of) != len(power) or abs(grouped - total) * 1e3 > options.tolerance:
        raise InputError(f"the groups hold {grouped * 1e3:.4f} mW of {total * 1e3:.4f} mW")
    if figures is not None and abs(total * 1e3 - figures["power_mw"]) > options.tolerance:
        raise InputError(f"instances.tsv sums to {total * 1e3:.4f} mW, report.json gives power_mw {figures['power_mw']:.4f}")

    out = []
    title = f"Power of the sign-off run {os.path.normpath(options.run)}"
    out.append("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n")
    out.append(paragraph(f"The run's per-instance power (power/instances.tsv) and activity (activity/activity.tcl) "
                         f"are read with the netlist {options.netlist}. In the workload {options.clock} runs at "
                         f"{clock_rate[options.clock] / 2e6:.2f} MHz and {options.ring_clock} at "
                         f"{clock_rate[options.ring_clock] / 2e6:.2f} MHz. Power is in mW throughout."))

    settings = [
        ["Holding register", f"busiest bit changes in under {options.holding:g} of its clock's cycles"],
        ["Rows shown", "all" if not options.top else str(options.top)],
        ["Total tolerance", f"{options.tolerance:g} mW"],
        ["report.json", report_path if figures is not None else "not found, total not compared"],
    ]
    out.append(table(["Setting", "Value"], settings))

    out.append(heading("1 Groups", "="))
    out.append(paragraph("The table below places every instance of the power report in one group. Flops and clock "
                         "gates are assigned by tracing each clock port through buffers and gates."))
    rows = []
    for group in group_order:
        count, internal, switching, leakage, group_total = sums[group]
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(group_total),
                     f"{100.0 * group_total / total:.1f}%"])
    rows.append(["total", len(power), mw(sum(value[1] for value in power.values())),
                 mw(sum(value[2] for value in power.values())), mw(sum(value[3] for value in power.values())),
                 mw(total), "100.0%"])
    out.append(table(["Group", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"], rows))
    if figures is not None:
        names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
        rows = [[name, f"{figures[name]:.3f}"] for name in names if name in figures]
        tree_power = (sums["clock tree buffers"][4] + sums["clock gates"][4]) * 1e3
        out.append(paragraph(f"The sign-off's own figures from report.json are listed below. For comparison, the "
                             f"clock tree buffers and clock gates above draw {tree_power:.3f} mW together."))
        out.append(table(["Figure", "mW"], rows))

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------

    unit_rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, group in group_of.items():
        if group == "fill cells":
            continue
        if group == "clock tree buffers":
            unit = "(clock tree)"
        elif group == "clock gates":
            unit = unit_name(name, 2)
        elif "." in name.split("$", 1)[0]:
            unit = unit_name(name)
        else:
            unit = "(unnamed logic)"
        entry = unit_rows[unit]
        entry[0] += 1
        entry[1] += power[name][4]
        if group.startswith("scan flops"):
            entry[2] += 1
            entry[3] += power[name][4]
        if group == "clock gates":
            entry[4] += power[name][4]

    out.append(heading("2 Units", "="))
    out.append(paragraph("A unit is the first two levels of an instance's hierarchy, with generate indices folded. "
                         "Flat synthesis keeps the unit in the names of registers, clock gates and SRAMs only, so "
                         "the remaining logic and the clock tree have rows of their own."))
    rows = []
    for unit, (count, unit_total, flops, flop_power, gate_power) in sorted(unit_rows.items(), key=lambda item: -item[1][1]):
        rows.append([unit, count, mw(unit_total), flops, mw(flop_power), mw(gate_power), f"{100.0 * unit_total / total:.1f}%"])
    rows, note = shorten(rows, options.top)
    out.append(table(["Unit", "Instances", "Power", "Flops", "Flop power", "Gate power", "Share"], rows, note))

    # ------------------------------------------------------------------------
    # Registers clocked while they hold
    # ------------------------------------------------------------------------

    out.append(heading("3 Registers and enables", "="))

    # Two clock transitions make one cycle
    cycle_rate = clock_rate[options.clock] / 2.0
    registers = defaultdict(lambda: {"flops": 0, "power": 0.0, "changes": [], "enabled": 0})
    core_free = f"scan flops, {options.clock}, free-running"
    for name, group in group_of.items():
        if group != core_free:
            continue
        rate = pin_activity(activity, name, "Q")[0]
        entry = registers[register_name(name)]
        entry["flops"] += 1
        entry["power"] += power[name][4]
        entry["changes"].append(rate / cycle_rate)
        if "$_DFFE_" in name or "$_SDFFE_" in name:
            entry["enabled"] += 1

    holding = {name: entry for name, entry in registers.items() if max(entry["changes"]) < options.holding}
    free_flops = sum(entry["flops"] for entry in registers.values())
    free_power = sum(entry["power"] for entry in registers.values())
    hold_flops = sum(entry["flops"] for entry in holding.values())
    hold_power = sum(entry["power"] for entry in holding.values())

    out.append(heading(f"3.1 Registers on the free-running {options.clock}", "-"))
    out.append(paragraph(f"{free_flops} flops in {len(registers)} registers take every edge of {options.clock} "
                         f"({mw(free_power)} mW). In {len(holding)} of these registers ({hold_flops} flops, "
                         f"{mw(hold_power)} mW) even the busiest bit changes in fewer than {options.holding:g} of "
                         f"the cycles, and they are listed first. Changes per cycle are Q transitions over the "
                         f"workload's clock cycles, given as the mean of the bits and for the busiest bit. The "
                         f"busiest bit is a lower bound on the duty of an enable for the whole register. The last "
                         f"column counts the flops to which synthesis gave an enable in logic (DFFE)."))
    rows = []
    for name, entry in sorted(holding.items(), key=lambda item: -item[1]["power"]):
        changes = entry["changes"]
        rows.append([name, entry["flops"], mw(entry["power"]), fraction(sum(changes) / len(changes)),
                     fraction(max(changes)), entry["enabled"]])
    rows, note = shorten(rows, options.top)
    out.append(table(["Register", "Flops", "Power", "Changes, mean", "Changes, busiest", "DFFE"], rows, note))

    busy = {name: entry for name, entry in registers.items() if name not in holding}
    out.append(paragraph(f"The other {len(busy)} registers on {options.clock} ({free_flops - hold_flops} flops, "
                         f"{mw(free_power - hold_power)} mW) change more often, as listed below."))
    rows = []
    for name, entry in sorted(busy.items(), key=lambda item: -item[1]["power"]):
        changes = entry["changes"]
        rows.append([name, entry["flops"], mw(entry["power"]), fraction(sum(changes) / len(changes)),
                     fraction(max(changes)), entry["enabled"]])
    rows, note = shorten(rows, options.top)
    out.append(table(["Register", "Flops", "Power", "Changes, mean", "Changes, busiest", "DFFE"], rows, note))

    # Gates and the flops behind them
    gates = {}
    for port, tree in trees.items():
        for inst, (kind, depth, gate) in tree.cells.items():
            if kind[0] != "clock gate":
                continue
            enable_duty = pin_activity(activity, inst, "GATE")[1]
            clock_in = pin_activity(activity, inst, "CLK")[0]
            clock_out = pin_activity(activity, inst, "GCLK")[0]
            if clock_in <= 0.0:
                raise InputError(f"the clock pin of {inst} never toggles in the activity")
            gates[inst] = {"port": port, "duty": enable_duty, "pulses": clock_out / clock_in, "cycle_rate": clock_in / 2.0,
                           "flops": 0, "flop_power": 0.0, "power": power[inst][4], "busiest": 0.0}
    for inst, (port, gate) in sink_clock.items():
        if gate is not None and group_of[inst].startswith("scan flops"):
            entry = gates[gate]
            entry["flops"] += 1
            entry["flop_power"] += power[inst][4]
            entry["busiest"] = max(entry["busiest"], pin_activity(activity, inst, "Q")[0] / entry["cycle_rate"])

    out.append(heading("3.2 Clock gates", "-"))
    out.append(paragraph(f"{len(gates)} clock gates clock {sum(gate['flops'] for gate in gates.values())} flops. "
                         f"A gate's enable duty is the fraction of time that its GATE pin is high, which for an "
                         f"enable driven by registers is also the fraction of cycles enabled. The pulses passed "
                         f"are its GCLK transitions over its CLK transitions, which measures the same thing at "
                         f"the output. The busiest flop behind the gate gives the lower bound on the duty that "
                         f"its enable needs, as in section 3.1."))
    rows = []
    for inst, gate in sorted(gates.items(), key=lambda item: -(item[1]["flop_power"] + item[1]["power"])):
        rows.append([inst, gate["port"], gate["flops"], mw(gate["flop_power"]), mw(gate["power"]),
                     fraction(gate["duty"]), fraction(gate["pulses"]), fraction(gate["busiest"])])
    rows, note = shorten(rows, options.top)
    out.append(table(["Gate", "Clock", "Flops", "Flop power", "Gate power", "Enable duty", "Pulses passed",
                      "Changes, busiest"], rows, note))

    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for inst, gate in gates.items():
        entry = by_unit[unit_name(inst, 2)]
        entry[0] += 1
        entry[1] += gate["flops"]
        entry[2] += gate["flop_power"]
        entry[3] += gate["power"]
        entry[4] += gate["duty"] * gate["flops"]
        entry[5] = max(entry[5], gate["duty"])
    out.append(paragraph("The gates are summed per unit below, with the enable duty weighted by the flops behind "
                         "each gate."))
    rows = []
    for unit, (count, flops, flop_power, gate_power, weighted, highest) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        mean = fraction(weighted / flops) if flops else "no flops"
        rows.append([unit, count, flops, mw(flop_power), mw(gate_power), mean, fraction(highest)])
    out.append(table(["Unit", "Gates", "Flops", "Flop power", "Gate power", "Duty, mean", "Duty, highest"], rows))

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------

    out.append(heading("4 Clock tree", "="))
    out.append(paragraph("Depth counts the clock-tree cells from the clock port by connectivity, the cell itself "
                         "included. A cell's kind follows its name, its level within the trunk or its leaf tree "
                         "follows connectivity, and a leaf tree below a clock gate is a gated tree. Clock gates "
                         "are counted, and the sinks are not."))

    def kind_label(kind):
        family, level = kind
        return family if level is None else f"{family}, level {level}"

    out.append(heading("4.1 By depth", "-"))
    rows = []
    for port, tree in trees.items():
        levels = defaultdict(lambda: [0, 0.0, defaultdict(int)])
        for inst, (kind, depth, gate) in tree.cells.items():
            entry = levels[depth]
            entry[0] += 1
            entry[1] += power[inst][4]
            entry[2][kind[0]] += 1
        for depth in sorted(levels):
            count, level_power, families = levels[depth]
            mix = ", ".join(f"{family} {number}" for family, number in sorted(families.items(), key=lambda item: -item[1]))
            rows.append([port, depth, count, mw(level_power), mix])
    out.append(table(["Clock", "Depth", "Cells", "Power", "Kinds"], rows))

    out.append(heading("4.2 By kind", "-"))
    kinds = defaultdict(lambda: [0, 0.0, set(), defaultdict(int)])
    for port, tree in trees.items():
        for inst, (kind, depth, gate) in tree.cells.items():
            entry = kinds[(port, kind)]
            entry[0] += 1
            entry[1] += power[inst][4]
            entry[2].add(depth)
            entry[3][netlist.cells[inst].replace("sg13g2_", "")] += 1
    order = ["root", "trunk repeater", "trunk", "tap pad", "tap", "macro branch pad", "macro branch",
             "ring root pad", "ring root", "leaf tree", "clock gate", "gated tree", "other buffer"]

    families = defaultdict(lambda: [0, 0, 0.0])
    for (port, kind), (count, kind_power, depths, cells) in kinds.items():
        entry = families[(port, kind[0])]
        entry[0] += 1
        entry[1] += count
        entry[2] += kind_power
    tree_total = sum(entry[2] for entry in families.values())
    out.append(paragraph("The first table sums each kind over its levels, and the second gives every level."))
    rows = []
    for (port, family), (levels, count, family_power) in sorted(
            families.items(), key=lambda item: (item[0][0] != options.clock, order.index(item[0][1]))):
        rows.append([port, family, levels, count, mw(family_power), f"{100.0 * family_power / tree_total:.1f}%"])
    out.append(table(["Clock", "Kind", "Levels", "Cells", "Power", "Share of tree"], rows))

    rows = []
    for (port, kind), (count, kind_power, depths, cells) in sorted(
            kinds.items(), key=lambda item: (item[0][0] != options.clock, order.index(item[0][1][0]), item[0][1][1] or 0)):
        span = f"{min(depths)}" if min(depths) == max(depths) else f"{min(depths)} to {max(depths)}"
        mix = ", ".join(f"{cell} {number}" for cell, number in sorted(cells.items(), key=lambda item: -item[1]))
        rows.append([port, kind_label(kind), count, span, mw(kind_power), uw(kind_power / count), mix])
    out.append(table(["Clock", "Kind", "Cells", "Depth", "Power", "Per cell (uW)", "Cells used"], rows))

    out.append(heading("4.3 By cell", "-"))
    rows = []
    masters = defaultdict(lambda: [0, 0.0])
    for tree in trees.values():
        for inst in tree.cells:
            entry = masters[netlist.cells[inst]]
            entry[0] += 1
            entry[1] += power[inst][4]
    for master, (count, master_power) in sorted(masters.items(), key=lambda item: -item[1][1]):
        rows.append([master, count, mw(master_power), uw(master_power / count)])
    out.append(table(["Cell", "Cells", "Power", "Per cell (uW)"], rows))

    others = [f"{inst}.{pin}" for tree in trees.values() for inst, pin in tree.other]
    if others:
        out.append(paragraph(f"Clock nets also reach {len(others)} pins that are no clock input, for example "
                             f"{others[0]}."))

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------

    out.append(heading("5 SRAMs", "="))
    out.append(paragraph("Each enable's duty is the fraction of the workload's time that the pin is high, which "
                         "for an enable driven by registers is also the fraction of cycles. A port that the macro "
                         "lacks is marked n/a. The energy per enabled cycle divides the macro's power by the "
                         "enabled cycles a second of both ports (MEN duty times the clock pin's cycle rate)."))
    rows = []
    for inst in sorted(name for name, group in group_of.items() if group == "SRAMs"):
        size = re.search(r"\dP_\d+x\d+", netlist.cells[inst])
        row = [inst, size.group() if size else netlist.cells[inst]]
        enabled = 0.0
        for pin in SRAM_ENABLES:
            if pin not in netlist.pins[inst]:
                row.append("n/a")
                continue
            duty = pin_activity(activity, inst, pin)[1]
            row.append(fraction(duty))
            if pin.endswith("_MEN"):
                enabled += duty * pin_activity(activity, inst, pin[0] + "_CLK")[0] / 2.0
        energy = f"{power[inst][4] / enabled * 1e12:.1f}" if enabled > 0.0 else "never enabled"
        row += [mw(power[inst][1]), mw(power[inst][2] + power[inst][3]), mw(power[inst][4]), energy]
        rows.append(row)
    out.append(table(["Macro", "Type"] + SRAM_ENABLES + ["Internal", "Other", "Total", "pJ per enabled cycle"], rows))

    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
