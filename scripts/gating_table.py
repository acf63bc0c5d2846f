#!/usr/bin/env python3
"""Enable groups of the probe netlist with their load share on the workload and an estimate of the gating saving."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# power figures, run 09 sign-off power (workload at SS, power/instances.tsv and power/clocks.log), in uW
# clock pin of one SDFHx1 that never loads: the most common internal power of the configuration registers
# (u_apb.u_nb cfg_*, u_apb.u_uwb cfg_*, u_apb hold_wdata)
REGISTER_CLOCK_UW = {"clk_nb": 1.029, "clk_uwb": 1.027, "pclk": 0.197}

# leaf level of the clock network per sink: internal and switching power of the leaf buffers (clkbuf_leaf_*,
# for pclk the clkbuf_4_* level), leakage left out, over the sinks of that clock
# clk_nb 14,743.6 + 4,197.8 over 16,119 sinks, clk_uwb 3,504.5 + 1,029.7 over 3,903, pclk 54.1 + 9.9 over 154
LEAF_NETWORK_UW = {"clk_nb": 1.175, "clk_uwb": 1.162, "pclk": 0.415}

# registers per leaf buffer, so a group of n registers needs about n / this many gate clones
# clk_nb 16,112 over 806 leaf buffers, clk_uwb 3,901 over 196, pclk 154 over 16
REGISTERS_PER_LEAF = {"clk_nb": 20.0, "clk_uwb": 19.9, "pclk": 9.6}

# one gate clone, taken as always on: internal and leakage power of the occ gates
# (u_occ_nb/u_pll_gate/u_icg ICGx5, u_occ_uwb/u_pll_gate/u_icg ICGx5, u_pclk_mux/u_pclk_gate/u_icg ICGx2)
GATE_UW = {"clk_nb": 2.594, "clk_uwb": 2.586, "pclk": 0.453}

# clock nets of the top level, as the occs and the pclk test multiplexer drive them
TOP_CLOCKS = {"nb_clk": "clk_nb", "uwb_clk": "clk_uwb", "p_clk": "pclk"}

GATED_MIN_FLOPS = 16
BUSY_SHARE = 0.5

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_RE = re.compile(r"^module\s+(" + IDENT + r")\s*\(")
INSTANCE_RE = re.compile(r"^\s+(" + IDENT + r")\s+(" + IDENT + r")\s*\($")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ALWAYS_RE = re.compile(r"^\s+always\s+@\((posedge|negedge)\s+(" + IDENT + r")\s*\)\s*$")
TARGET_RE = re.compile(r"(" + IDENT + r")\s*(\[\d+\])?\s*<=")
INPUT_RE = re.compile(r"^\s+input\s+(?:\[[^\]]*\]\s*)?(" + IDENT + r")\s*;")
ASSIGN_RE = re.compile(r"^\s+assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*;\s*$")
COUNT_RE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "endmodule"}


class Module:
    def __init__(self, name):
        self.name = name
        self.path = name.split("$", 1)[1].split(".", 1)[1] if "$nbrx." in name else ""
        self.inputs = set()
        self.aliases = {}
        self.instances = []
        self.flops = defaultdict(list)
        self.probes = {}


def fail(message):
    print(f"gating_table: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_bit(name, bit):
    # a flop that keeps its cell name, e.g. \epoch_data[3]$_DFFE_PP_, is bit 3 of epoch_data
    name = re.sub(r"\$_\w+_$", "", name)
    split = re.match(r"^(.*\S)\[(\d+)\]$", name)
    if bit is None and split:
        return split.group(1), f"[{split.group(2)}]"
    return name, bit


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def parse_netlist(path):
    modules = {}
    module = None
    lines = read_lines(path, "probe netlist")
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1

        match = MODULE_RE.match(line)
        if match:
            module = Module(bare(match.group(1)))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if line.startswith("endmodule"):
            module = None
            continue

        match = INPUT_RE.match(line)
        if match:
            module.inputs.add(bare(match.group(1)))
            continue

        match = ASSIGN_RE.match(line)
        if match:
            module.aliases[bare(match.group(1))] = bare(match.group(2))
            continue

        # a register: the first non-blocking assignment after the event control names it
        if line.lstrip().startswith("always"):
            match = ALWAYS_RE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed always: {line.strip()}")
            edge, clock = match.group(1), bare(match.group(2))
            target = None
            while index < len(lines) and target is None:
                body = lines[index]
                if body.lstrip().startswith(("always", "assign")) or body.startswith("endmodule"):
                    break
                found = TARGET_RE.search(body)
                if found:
                    target = register_bit(bare(found.group(1)), found.group(2))
                index += 1
            if target is None:
                fail(f"{path}:{number}: no register after {line.strip()}")
            module.flops[(edge, clock)].append(target)
            continue

        match = INSTANCE_RE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cell, name = bare(match.group(1)), bare(match.group(2))
            pins = {}
            while index < len(lines) and lines[index].strip() != ");":
                pin = PIN_RE.match(lines[index])
                if not pin:
                    fail(f"{path}:{index + 1}: unparsed pin of {name}: {lines[index].strip()}")
                pins[pin.group(1)] = bare(pin.group(2))
                index += 1
            index += 1
            if cell == "nbrx_gate_probe":
                if set(pins) != {"CLK", "ENA", "GCLK"}:
                    fail(f"{path}:{number}: probe {name} has pins {sorted(pins)}, not CLK, ENA and GCLK")
                module.probes[name] = pins
            else:
                module.instances.append((cell, name, pins))
            continue

        if "nbrx_gate_probe" in line:
            fail(f"{path}:{number}: unparsed probe line: {line.strip()}")
    return modules


def clock_of(modules, parents, module, net):
    # walk the net up through aliases and instance pins to one of the top level's clocks
    seen = set()
    while True:
        if (module.name, net) in seen:
            return None
        seen.add((module.name, net))
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if module.name == "nbrx":
            return TOP_CLOCKS.get(net)
        if net not in module.inputs or module.name not in parents:
            return None
        parent, pins = parents[module.name]
        if net not in pins:
            return None
        module, net = modules[parent], pins[net]


def read_counts(path):
    counts = {}
    for number, line in enumerate(read_lines(path, "probe counts"), 1):
        match = COUNT_RE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        hierarchy = match.group(1).replace("\\", "")
        prefix = "nbrx_tb.dut."
        if not hierarchy.startswith(prefix):
            fail(f"{path}:{number}: probe {hierarchy} is not inside nbrx_tb.dut")
        unit, _, probe = hierarchy[len(prefix):].rpartition(".")
        edges, loads = int(match.group(2)), int(match.group(3))
        if edges == 0:
            fail(f"{path}:{number}: probe {hierarchy} saw no clock edge")
        if loads > edges:
            fail(f"{path}:{number}: probe {hierarchy} loaded in {loads} of {edges} edges")
        if (unit, probe) in counts:
            fail(f"{path}:{number}: probe {hierarchy} is counted twice")
        counts[(unit, probe)] = (edges, loads)
    if not counts:
        fail(f"{path} holds no probe count")
    return counts


def register_names(bits):
    # bits of one register in ranges, e.g. frame_data[63:0]
    by_name = defaultdict(list)
    for name, bit in bits:
        by_name[name].append(int(bit[1:-1]) if bit else None)
    names = []
    for name in sorted(by_name):
        indices = sorted(by_name[name], key=lambda value: -1 if value is None else value)
        if indices == [None]:
            names.append(name)
            continue
        ranges = []
        low = high = indices[0]
        for value in indices[1:] + [None]:
            if value is not None and value == high + 1:
                high = value
                continue
            ranges.append(f"{high}:{low}" if high != low else f"{low}")
            low = high = value
        names.append(f"{name}[{','.join(reversed(ranges))}]")
    return " ".join(names)


def saving_uw(clock, flops, share):
    clones = math.ceil(flops / REGISTERS_PER_LEAF[clock])
    return (1.0 - share) * flops * (REGISTER_CLOCK_UW[clock] + LEAF_NETWORK_UW[clock]) - clones * GATE_UW[clock]


def read_gates(path):
    gates = defaultdict(int)
    for number, line in enumerate(read_lines(path, "clock gate list"), 1):
        if not line.strip():
            continue
        module, _, cell = line.strip().rpartition("/")
        if not module or not cell.startswith("clock_gate_"):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        gates[bare(module)] += 1
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that synthesis wrote to GATING_PROBE")
    parser.add_argument("--counts", required=True, help="edge counts that the probes wrote in the workload run")
    parser.add_argument("--gates", help="synth_clock_gates.txt of the same synthesis, to compare with")
    parser.add_argument("--csv", required=True, help="table of every group")
    parser.add_argument("--summary", required=True, help="summary by unit and clock, and the busy groups")
    args = parser.parse_args()

    modules = parse_netlist(args.netlist)
    if "nbrx" not in modules:
        fail(f"{args.netlist} has no module nbrx")
    if not any(module.probes for module in modules.values()):
        fail(f"{args.netlist} has no nbrx_gate_probe instance")
    counts = read_counts(args.counts)

    parents = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules:
                parents[cell] = (module.name, pins)

    # one row per probe
    groups = []
    free = defaultdict(int)
    used = set()
    for module in sorted(modules.values(), key=lambda item: item.path):
        unit = module.path or "nbrx"
        gated_nets = {pins["GCLK"] for pins in module.probes.values()}
        for (edge, net), bits in module.flops.items():
            if net not in gated_nets:
                free[(unit, clock_of(modules, parents, module, net) or net)] += len(bits)
        for probe, pins in sorted(module.probes.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
            bits = module.flops.get(("posedge", pins["GCLK"]), [])
            if not bits:
                fail(f"{unit}.{probe} clocks no register")
            clock = clock_of(modules, parents, module, pins["CLK"])
            if clock is None:
                fail(f"{unit}.{probe}: clock net {pins['CLK']} does not lead to {', '.join(TOP_CLOCKS)}")
            key = (module.path, probe)
            if key not in counts:
                fail(f"{unit}.{probe} has no line in {args.counts}")
            used.add(key)
            edges, loads = counts[key]
            share = loads / edges
            groups.append({
                "unit": unit, "probe": probe, "clock": clock, "flops": len(bits),
                "gated": "yes" if len(bits) >= GATED_MIN_FLOPS else "no",
                "edges": edges, "loads": loads, "load_share": share,
                "saving_uw": saving_uw(clock, len(bits), share),
                "enable": pins["ENA"], "registers": register_names(bits),
            })
    for key in sorted(set(counts) - used):
        fail(f"{args.counts} counts {'.'.join(key)}, which the netlist does not hold")

    # the real gates of the same synthesis
    if args.gates:
        gates = read_gates(args.gates)
        expected = defaultdict(int)
        for module in modules.values():
            for probe, pins in module.probes.items():
                if len(module.flops.get(("posedge", pins["GCLK"]), [])) >= GATED_MIN_FLOPS:
                    expected[module.name] += 1
        if dict(gates) != dict(expected):
            for name in sorted(set(gates) | set(expected)):
                if gates.get(name, 0) != expected.get(name, 0):
                    print(f"gating_table: {name}: {gates.get(name, 0)} gates, {expected.get(name, 0)} groups of "
                          f"{GATED_MIN_FLOPS} or more", file=sys.stderr)
            fail(f"the groups of {GATED_MIN_FLOPS} flops or more differ from {args.gates}")

    columns = ["unit", "probe", "clock", "flops", "gated", "edges", "loads", "load_share", "saving_uw",
               "enable", "registers"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        for group in groups:
            row = dict(group)
            row["load_share"] = f"{group['load_share']:.6f}"
            row["saving_uw"] = f"{group['saving_uw']:.2f}"
            writer.writerow(row)

    # summary by unit and clock
    table = defaultdict(lambda: {"groups": 0, "flops": 0, "loads": 0.0, "gated": 0, "gated_flops": 0,
                                 "busy": 0, "saving": 0.0, "small": 0.0})
    for group in groups:
        entry = table[(group["unit"], group["clock"])]
        entry["groups"] += 1
        entry["flops"] += group["flops"]
        entry["loads"] += group["flops"] * group["load_share"]
        if group["gated"] == "yes" and group["load_share"] > BUSY_SHARE:
            entry["busy"] += 1
        elif group["gated"] == "yes":
            entry["gated"] += 1
            entry["gated_flops"] += group["flops"]
            entry["saving"] += group["saving_uw"]
        elif group["saving_uw"] > 0:
            entry["small"] += group["saving_uw"]

    lines = []
    header = (f"{'unit':28s} {'clock':7s} {'groups':>6s} {'flops':>6s} {'share':>7s} {'gated':>5s} "
              f"{'g.flops':>7s} {'busy':>4s} {'saving':>8s} {'small':>7s} {'free':>5s}")
    lines.append(header)
    totals = defaultdict(float)
    for (unit, clock) in sorted(table):
        entry = table[(unit, clock)]
        share = entry["loads"] / entry["flops"] if entry["flops"] else 0.0
        lines.append(f"{unit:28s} {clock:7s} {entry['groups']:6d} {entry['flops']:6d} {share:7.4f} "
                     f"{entry['gated']:5d} {entry['gated_flops']:7d} {entry['busy']:4d} {entry['saving'] / 1000:8.3f} "
                     f"{entry['small'] / 1000:7.3f} {free.get((unit, clock), 0):5d}")
        for field in ("groups", "flops", "loads", "gated", "gated_flops", "busy", "saving", "small"):
            totals[field] += entry[field]
        totals["free"] += free.get((unit, clock), 0)
    lines.append(f"{'total':28s} {'':7s} {int(totals['groups']):6d} {int(totals['flops']):6d} "
                 f"{totals['loads'] / totals['flops']:7.4f} {int(totals['gated']):5d} {int(totals['gated_flops']):7d} "
                 f"{int(totals['busy']):4d} {totals['saving'] / 1000:8.3f} {totals['small'] / 1000:7.3f} "
                 f"{int(totals['free']):5d}")
    elsewhere = defaultdict(int)
    for (unit, clock), value in free.items():
        if (unit, clock) not in table:
            elsewhere[clock if clock in TOP_CLOCKS.values() else "other"] += value
    lines.append("free registers in units without a group: " +
                 ", ".join(f"{value} on {clock}" for clock, value in sorted(elsewhere.items())))

    lines.append("")
    lines.append(f"groups of {GATED_MIN_FLOPS} flops or more that load in more than {BUSY_SHARE:.0%} of their cycles:")
    for group in groups:
        if group["gated"] == "yes" and group["load_share"] > BUSY_SHARE:
            lines.append(f"{group['unit']} {group['probe']} {group['clock']} {group['flops']} flops "
                         f"share {group['load_share']:.4f}: {group['registers']}")

    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
