#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan"))
from gate_netlist import Netlist, net_name  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DUT = ("nbrx_xcheck_tb", "dut")


def fail(message):
    print(f"xcheck_state: FAIL, {message}")
    sys.exit(1)


def flops(path, top):
    """every flop of the netlist as (instance path, output pin, clock gate or None), from the top module down"""
    netlist = Netlist(path, top, every=True)
    found = []

    def walk(module, prefix):
        _, instances, _ = netlist.modules[module]
        gated = {}
        for name, (cell, pins) in instances.items():
            if net_name(cell).startswith("ICG"):
                for net in pins.get("GCLK", []):
                    gated[net] = name
        for name, (cell, pins) in instances.items():
            cell = net_name(cell)
            if cell in netlist.modules:
                walk(cell, prefix + [name])
            elif "CLK" in pins and not cell.startswith("ICG"):
                outputs = [pin for pin in ("QN", "Q") if pin in pins]
                if len(outputs) != 1:
                    fail(f"flop {'.'.join(prefix + [name])} ({cell}) has outputs {', '.join(sorted(pins))}")
                gate = gated.get((pins["CLK"] or [""])[0])
                found.append((tuple(prefix + [name]), outputs[0], gate and ".".join(prefix + [gate])))

    walk(top, [])
    return found


def read_vcd(path, wanted):
    """values at the first dump of the vars that wanted(scope path, var name) accepts, with width and lsb"""
    if not os.path.isfile(path):
        fail(f"no state dump {path}")
    scope = []
    codes = {}
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                name = words[4].lstrip("\\")
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    lsb = int(words[5].strip("[]").split(":")[-1])
                if wanted(tuple(scope), name):
                    codes.setdefault(words[3], []).append((tuple(scope), name, width, lsb))
            elif words[0] == "$dumpvars":
                break
        for line in handle:
            line = line.strip()
            if line == "$end" or line.startswith("#"):
                break
            if line.startswith(("b", "B")):
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for scope_path, name, width, lsb in codes.get(code, []):
                fill = value[0] if value[0] in "xXzZ" else "0"
                values[(scope_path, name)] = (value.lower().rjust(width, fill.lower()), lsb)
    if not values:
        fail(f"{path} holds no values at the end of reset")
    return values


def rtl_name(instance):
    """the rtl scope and bit of a flop named by yosys, such as u_demod/a_step[1]$_SDFFE_PP0P_"""
    parts = [piece for name in instance for piece in name.split("$")[0].split(".")] if instance else []
    found = re.match(r"(.+?)\[(\d+)\]$", parts[-1])
    if found:
        return tuple(parts[:-1]), found.group(1), int(found.group(2))
    return tuple(parts[:-1]), parts[-1], None


# flops that the netlist leaves x at the end of reset while the rtl has them known
def command_compare(args):
    netlist_flops = flops(args.netlist, args.top)
    print(f"xcheck_state: {len(netlist_flops)} flops in {args.netlist}")
    netlist_paths = {instance + (pin,) for instance, pin, _ in netlist_flops}
    gates = {instance: gate for instance, _, gate in netlist_flops}
    rtl_signals = {}
    for instance, _, _ in netlist_flops:
        scope, name, _ = rtl_name(instance)
        rtl_signals.setdefault(scope, set()).add(name)

    found = {}
    problems = 0
    for pair in args.run:
        run, netlist_vcd, rtl_vcd = pair.split(",")
        state = read_vcd(netlist_vcd, lambda scope, name: scope[:2] == DUT and scope[2:] + (name,) in netlist_paths)
        reference = read_vcd(rtl_vcd, lambda scope, name: scope[:2] == DUT and name in rtl_signals.get(scope[2:], ()))
        counts = {"x in both": 0, "known in both": 0, "x in the netlist only": 0, "x in the rtl only": 0,
                  "not in the rtl dump": 0, "different": 0}
        for instance, pin, _ in netlist_flops:
            entry = state.get((DUT + instance, pin))
            if entry is None:
                fail(f"{run}: {'.'.join(instance)}/{pin} is not in {netlist_vcd}")
            value = entry[0][-1]
            netlist_value = {"0": "1", "1": "0"}.get(value, "x") if pin == "QN" else (value if value in "01" else "x")
            scope, name, bit = rtl_name(instance)
            entry = reference.get((DUT + scope, name))
            if entry is None or (bit is None and len(entry[0]) != 1):
                counts["not in the rtl dump"] += 1
                continue
            text, lsb = entry
            index = len(text) - 1 - ((bit or 0) - lsb)
            if index < 0 or index >= len(text):
                counts["not in the rtl dump"] += 1
                continue
            rtl_value = text[index] if text[index] in "01" else "x"
            if netlist_value == "x" and rtl_value == "x":
                counts["x in both"] += 1
            elif netlist_value == "x":
                counts["x in the netlist only"] += 1
                found.setdefault(instance, {})[run] = rtl_value
            elif rtl_value == "x":
                counts["x in the rtl only"] += 1
            elif netlist_value != rtl_value:
                counts["different"] += 1
                problems += 1
                if counts["different"] <= 5:
                    print(f"xcheck_state: {run}: {'.'.join(instance)} is {netlist_value} in the netlist, {rtl_value} in the rtl")
            else:
                counts["known in both"] += 1
        print(f"xcheck_state: {run}: " + ", ".join(f"{count} {label}" for label, count in counts.items()))
    if problems:
        fail("flops known in both simulations differ at the end of reset")

    # a flop that is x in the netlist and known in the rtl of any run
    listed = []
    for instance, runs in sorted(found.items()):
        known = set(runs.values())
        if len(known) > 1:
            fail(f"{'.'.join(instance)} has reset values {', '.join(sorted(known))} in different runs")
        listed.append((known.pop(), instance, sorted(runs)))
    with open(args.out, "w") as handle:
        for value, instance, runs in listed:
            handle.write(f"{value} {' '.join(instance)}\n")
            print(f"xcheck_state: {'.'.join(instance)} is x at the end of reset in the netlist and {value} in the rtl "
                  f"({', '.join(runs)})")
    print(f"xcheck_state: {len(listed)} flops x in the netlist only, listed in {args.out}")

    # forcing D does not reach a flop whose clock gate stays closed, so such a flop has no proof here
    behind = [(instance, gates[instance]) for _, instance, _ in listed if gates[instance]]
    for instance, gate in behind:
        print(f"xcheck_state: {'.'.join(instance)} is clocked through {gate}, for which no proof is made")
    if behind:
        fail(f"{len(behind)} of the flops are behind a clock gate")


def escaped(name):
    return name if SIMPLE.match(name) else f"\\{name} "


# forces on D for the flops whose reset is proven; every other flop must be open and named by --open
def command_force(args):
    lines = []
    forced = 0
    problems = 0
    matched = {pattern: 0 for pattern in args.open}
    for line in open(args.proofs):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("proven", "open") or len(words) < 5:
            print(f"xcheck_state: no proof: {' '.join(words[4:]) or line.strip()}")
            problems += 1
            continue
        kind, value, reset, asserted, *instance = words
        label = ".".join(instance)
        if kind == "open":
            patterns = [pattern for pattern in args.open if re.fullmatch(pattern, label)]
            for pattern in patterns:
                matched[pattern] += 1
            if patterns:
                print(f"xcheck_state: {label} is left x, its rtl value {value} is no reset value")
            else:
                print(f"xcheck_state: {label} is x after reset and has no proof of its reset value {value}")
                problems += 1
            continue
        flop = "dut." + ".".join(escaped(name) for name in instance)
        lines += [
            "    begin",
            f"      force {flop}.D = 1'b{value};",
            f"      @(posedge {flop}.CLK);",
            f"      if (dut.{escaped(reset)} !== 1'b{asserted}) begin",
            f'        $display("XCHECK FAIL %0.3f ns: {reset} is not asserted at the forced edge of {label}", $realtime);',
            '        $fatal(1, "proven reset outside its reset");',
            "      end",
            "      #(EdgeGuard / 2);",
            f"      release {flop}.D;",
            f'      $display("xcheck: {label} set to {value} at %0.3f ns by its proven reset", $realtime);',
            "    end",
        ]
        forced += 1
    for pattern, count in matched.items():
        if count == 0:
            print(f"xcheck_state: {pattern} is listed as open but no such flop is x after reset")
            problems += 1
    with open(args.out, "w") as handle:
        handle.write("task automatic proven_reset();\n  fork\n")
        handle.write("\n".join(lines) + "\n" if lines else "")
        handle.write("  join_none\nendtask\n")
    print(f"xcheck_state: {forced} proven resets forced in {args.out}")
    if problems:
        fail(f"{problems} flops or listed patterns without a matching proof")


# random words for every sram of the netlist, from a generator of their own so that the stimulus stays the same
def command_srams(args):
    shapes = {}
    for path in sorted(glob.glob(os.path.join(args.macros, "*.sv"))):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        memory = re.search(r"logic\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", text)
        if module is None or memory is None:
            fail(f"{path} has no module with a memory array mem")
        shapes[module.group(1)] = (int(memory.group(1)) + 1, int(memory.group(2)) + 1)
    netlist = Netlist(args.netlist, args.top, every=True)
    found = []

    def walk(module, prefix):
        for name, (cell, _) in netlist.modules[module][1].items():
            cell = net_name(cell)
            if cell in shapes:
                found.append((prefix + [name], cell))
            elif cell in netlist.modules:
                walk(cell, prefix + [name])

    walk(args.top, [])
    if not found:
        fail(f"no sram of {', '.join(sorted(shapes))} in {args.netlist}")
    lines = ["task automatic sram_fill(integer seed);", "  integer state;", "  state = seed;"]
    for instance, cell in found:
        width, depth = shapes[cell]
        words = ", ".join(["$random(state)"] * ((width + 31) // 32))
        memory = "dut." + ".".join(escaped(name) for name in instance) + ".mem"
        lines += [f"  for (int i = 0; i < {depth}; i++)", f"    {memory}[i] = {width}'({{{words}}});"]
    lines.append("endtask")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"xcheck_state: {len(found)} srams filled with random words by {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="nbrx")
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--netlist", required=True)
    compare.add_argument("--run", action="append", required=True, help="name,netlist vcd,rtl vcd")
    compare.add_argument("--out", required=True)

    force = commands.add_parser("force")
    force.add_argument("--proofs", required=True)
    force.add_argument("--open", action="append", default=[], help="regular expression for flops whose rtl value is no reset value")
    force.add_argument("--out", required=True)

    srams = commands.add_parser("srams")
    srams.add_argument("--netlist", required=True)
    srams.add_argument("--macros", default="macros")
    srams.add_argument("--out", required=True)

    args = parser.parse_args()
    {"compare": command_compare, "force": command_force, "srams": command_srams}[args.command](args)


if __name__ == "__main__":
    main()
