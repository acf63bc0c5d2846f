#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVOURS = ("LVT", "RVT", "SLVT", "SRAM")


def fail(message):
    print(f"gate_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top, every=False):
        if not os.path.isfile(path):
            fail(f"netlist {path} does not exist")
        text = open(path).read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*", "(*"))]
        self.top = None
        self.modules = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = net_name(tokens[position + 1])
            end = tokens.index("endmodule", position)
            if name == top or every:
                self.ports = {}
                self.instances = {}
                self.assigns = []
                self.parse_body(tokens[position:end])
                self.modules[name] = (self.ports, self.instances, self.assigns)
            position = end + 1
        if top not in self.modules:
            fail(f"{path} has no module {top}")
        self.top = top
        self.ports, self.instances, self.assigns = self.modules[top]

    def parse_body(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                names = statement[1:]
                bits = None
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = net_name(name)
                    if bits is None:
                        self.ports[name] = keyword
                    else:
                        for bit in bits:
                            self.ports[f"{name}[{bit}]"] = keyword
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                target, rest = self.expression(statement, 1)
                source, _ = self.expression(statement, rest + 1)
                if len(target) != len(source):
                    fail(f"assign of unequal widths: {' '.join(statement)}")
                self.assigns.extend(zip(target, source))
            else:
                self.parse_instance(statement)

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = net_name(token)
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        if position < len(tokens) and tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return [name], position

    def parse_instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"unparsed statement: {' '.join(statement[:12])}")
        cell, name = statement[0], net_name(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                fail(f"unparsed connection in instance {name}: {' '.join(statement[:12])}")
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                bits = []
                position += 4
            else:
                bits, position = self.expression(statement, position + 3)
                position += 1
            pins[pin] = bits
        self.instances[name] = (cell, pins)


class Cells:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"cell description {path} does not exist")
        modules = json.load(open(path))["modules"]
        self.direction = {}
        self.kind = {}
        for name, module in modules.items():
            ports = module["ports"]
            self.direction[name] = {pin: port["direction"] for pin, port in ports.items()}
            inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
            outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            source, target = ports[inputs[0]]["bits"], ports[outputs[0]]["bits"]
            cells = list(module.get("cells", {}).values())
            if source == target and not cells:
                self.kind[name] = "buffer"
            elif len(cells) == 1 and cells[0]["type"] in ("$_NOT_", "$not") and \
                    cells[0]["connections"]["A"] == source and cells[0]["connections"]["Y"] == target:
                self.kind[name] = "inverter"


def connectivity(netlist, cells):
    driver = {}
    readers = {}

    def drive(net, where):
        if net.startswith("'"):
            return
        if net in driver:
            fail(f"net {net} has two drivers, {driver[net]} and {where}")
        driver[net] = where

    for port, direction in netlist.ports.items():
        if direction == "input":
            drive(port, ("port", port))
    for target, source in netlist.assigns:
        drive(target, ("assign", source))
        readers.setdefault(source, []).append(("assign", target))
    for name, (cell, pins) in netlist.instances.items():
        if not pins:
            continue
        if cell not in cells.direction:
            fail(f"cell {cell} of {name} has no model")
        for pin, bits in pins.items():
            direction = cells.direction[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} ({name})")
            for bit in bits:
                if direction == "output":
                    drive(bit, ("cell", name, pin))
                else:
                    readers.setdefault(bit, []).append(("cell", name, pin))
    return driver, readers


def driving_cell(driver, net):
    source = driver.get(net, ("",))
    return source[1] if source[0] == "cell" else None


def through_buffers(net, driver, netlist, cells, stop):
    """walks back from net through buffers and inverters; returns the first net that stop accepts, the cells passed and their inversion"""
    passed = []
    inverted = 0
    seen = set()
    while not stop(net):
        if net in seen:
            return None, passed, inverted, f"loop at {net}"
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return None, passed, inverted, f"{net} has no driver"
        if source[0] == "assign":
            net = source[1]
            continue
        if source[0] != "cell":
            return None, passed, inverted, f"{net} comes from {source[0]} {source[1]}"
        name = source[1]
        cell, pins = netlist.instances[name]
        kind = cells.kind.get(cell)
        if kind is None:
            return None, passed, inverted, f"{net} comes from {cell} {name}"
        passed.append(name)
        inverted ^= kind == "inverter"
        (input_bits,) = [bits for pin, bits in pins.items() if cells.direction[cell][pin] == "input"]
        if len(input_bits) != 1 or input_bits[0].startswith("'"):
            return None, passed, inverted, f"{name} has no driven input"
        net = input_bits[0]
    return net, passed, inverted, None


# the one clock gate behaviour that the models below implement: ENA or SE latched while CLK is low, GCLK = CLK & IQ
GATE_TABLE = {"LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"}
GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @(CLK or ENA or SE)
    if (!CLK)
      IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


def clock_gates(libraries):
    """views of the integrated clock gates, which yosys drops because their function is a statetable"""
    gates = {}
    for path in libraries:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            style = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if style is None:
                continue
            name = found.group(1)
            table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{[\s\\]*table\s*:\s*"([^"]*)"', body, re.S)
            output = re.search(r'pin\s*\(\s*GCLK\s*\).*?state_function\s*:\s*"([^"]*)"', body, re.S)
            rows = set()
            if table:
                rows = {re.sub(r"[\s\\]", "", row) for row in table.group(3).split(",")}
            if (style.group(1) != "latch_posedge_precontrol" or table is None or table.group(1).split() != ["CLK", "ENA", "SE"]
                    or table.group(2).strip() != "IQ" or rows != GATE_TABLE or output is None
                    or output.group(1).replace(" ", "") != "CLK&IQ"):
                fail(f"{name} in {path} is not a gate that latches ENA or SE while CLK is low")
            gates[name] = GATE_MODEL.format(name=name)
    return gates


# cell models from the kit's liberty, and the pin directions of every cell the netlist may use
def command_cells(args):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = []
    for group in KIT_GROUPS:
        for flavour in KIT_FLAVOURS:
            found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
            if not found:
                fail(f"no liberty for {group} {flavour} under {flow_home}/platforms/asap7/lib/NLDM")
            libraries.append(sorted(found)[0])
    own = [args.kit] + sorted(glob.glob(args.macros))
    own_modules = set()
    for path in own:
        own_modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cells.v")
    description = os.path.join(args.out, "cells.json")

    # clock gates of the kit that sim/kit_cells.sv does not define
    gates = {name: text for name, text in clock_gates(libraries).items() if name not in own_modules}
    if not gates:
        fail("no clock gate found in the liberty")
    gate_models = os.path.join(args.out, "clock_gates.v")
    open(gate_models, "w").write("".join(text for _, text in sorted(gates.items())))

    # the kit's own views replace the liberty ones of the same name
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += "".join(f"delete {name}\n" for name in sorted(own_modules))
    script += f"write_verilog -noattr {models}\n"
    script += "".join(f"read_verilog -sv -lib {path}\n" for path in own + [gate_models])
    script += f"write_json {description}\n"
    script_path = os.path.join(args.out, "cells.ys")
    open(script_path, "w").write(script)
    log = os.path.join(args.out, "cells.log")
    with open(log, "w") as handle:
        if subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT).returncode:
            fail(f"yosys could not read the liberty, see {log}")

    # every module of a hierarchical netlist, whose own modules need no model
    netlist = Netlist(args.netlist, args.top, every=True)
    known = set(json.load(open(description))["modules"]) | set(netlist.modules)
    physical = set()
    missing = set()
    counts = {}
    for _, instances, _ in netlist.modules.values():
        for name, (cell, pins) in instances.items():
            cell = net_name(cell)
            if cell in netlist.modules:
                continue
            counts[cell] = counts.get(cell, 0) + 1
            if cell in known:
                continue
            if pins:
                missing.add(cell)
            else:
                physical.add(cell)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}: add a view to {args.kit}")
    with open(models, "a") as handle:
        handle.write("".join(text for _, text in sorted(gates.items())))
        for cell in sorted(physical):
            handle.write(f"\nmodule {cell};\nendmodule\n")
    used_gates = sorted(cell for cell in counts if cell in gates)
    print(f"cells: {sum(counts.values())} instances of {len(counts)} cells in {len(netlist.modules)} modules, "
          f"{len(physical)} without pins ({', '.join(sorted(physical)) or 'none'}), "
          f"clock gates from the liberty statetable: {', '.join(f'{cell} ({counts[cell]})' for cell in used_gates) or 'none'}")


# scan chains as wired: flops and inversions from each scan_in to its scan_out
def command_chains(args):
    netlist = Netlist(args.netlist, args.top)
    cells = Cells(args.cells)
    driver, _ = connectivity(netlist, cells)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if re.match(args.flops, cell)}
    lengths = []
    parities = []
    members = []
    owners = {}
    problems = 0
    for chain in range(args.count):
        head = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        inverted = 0
        error = None
        order = []
        while True:
            net, _, inversion, error = through_buffers(
                net, driver, netlist, cells, lambda n: n.startswith("scan_in[") or driving_cell(driver, n) in scan_flops)
            inverted ^= inversion
            if error:
                break
            if net.startswith("scan_in["):
                if net != head:
                    error = f"reaches {net}"
                break
            flop = driver[net][1]
            if driver[net][2] != "QN":
                error = f"leaves {flop} on pin {driver[net][2]}"
                break
            if chain in owners.get(flop, []):
                error = f"meets {flop} a second time"
                break
            owners.setdefault(flop, []).append(chain)
            order.append(flop)
            inverted ^= 1
            bits = netlist.instances[flop][1].get("SI", [])
            if len(bits) != 1 or bits[0].startswith("'"):
                error = f"{flop} has no driven SI"
                break
            net = bits[0]
        members.append(order[::-1])
        if error:
            problems += 1
            print(f"chain {chain}: broken {len(order)} flops before scan_out, {error}")
            lengths.append(-1)
            parities.append(0)
        else:
            print(f"chain {chain}: {len(order)} flops, {'inverting' if inverted else 'not inverting'}")
            lengths.append(len(order))
            parities.append(inverted)

    # every scan flop in exactly one chain
    print(f"chains: {len(owners)} of {len(scan_flops)} scan flops in {args.count} chains")
    outside = sorted(scan_flops - set(owners))
    if outside:
        problems += 1
        print(f"chains: scan flops in no chain: {len(outside)}, for example {', '.join(outside[:3])}")
    shared = sorted(flop for flop, chains in owners.items() if len(chains) > 1)
    if shared:
        problems += 1
        example = shared[0]
        print(f"chains: scan flops in more than one chain: {len(shared)}, for example {example} "
              f"(chains {', '.join(map(str, owners[example]))})")
    with open(args.out, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.count};\n")
        handle.write(f"localparam int NETLIST_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit NETLIST_INVERTS [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        handle.write(f"localparam int NETLIST_PROBLEMS = {problems};\n")
    if args.members:
        with open(args.members, "w") as handle:
            for chain, order in enumerate(members):
                for position, flop in enumerate(order):
                    pins = netlist.instances[flop][1]
                    si = (pins.get("SI") or ["-"])[0]
                    handle.write(f"{chain} {position} {flop} {si} {pins['QN'][0]}\n")


# one block's cells as a module with the rtl ports
def command_cut(args):
    netlist = Netlist(args.netlist, args.top)
    cells = Cells(args.cells)
    driver, readers = connectivity(netlist, cells)
    inputs = {}
    outputs = {}
    for entry in args.port:
        port, _, net = entry.partition("=")
        if net in netlist.ports and netlist.ports[net] == "output":
            fail(f"{net} is an output of {args.top}")
        if net not in driver:
            fail(f"port {port}: net {net} is not in the netlist")
        if driver[net][0] == "cell" and driver[net][1].startswith(args.prefix):
            outputs[net] = port
        else:
            inputs[net] = port

    if args.exact:
        group = {args.prefix} & set(netlist.instances)
    else:
        group = {name for name in netlist.instances if name.startswith(args.prefix)}
    if not group:
        fail(f"no instance starts with {args.prefix}")
    members = set(group)
    for name in sorted(group):
        cell, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if cells.direction[cell][pin] != "input":
                continue
            for net in bits:
                if net.startswith("'"):
                    continue
                found, passed, _, error = through_buffers(
                    net, driver, netlist, cells,
                    lambda n: n in inputs or driving_cell(driver, n) in group
                    or netlist.instances.get(driving_cell(driver, n), ("",))[0].startswith("TIE"))
                if error:
                    fail(f"{name}/{pin}: {error}, which is no port of {args.module}")
                members.update(passed)
                tie = driving_cell(driver, found)
                if tie is not None and tie not in group and found not in inputs:
                    members.add(tie)

    for name in group:
        cell, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if cells.direction[cell][pin] != "output":
                continue
            for net in bits:
                outside = [r for r in readers.get(net, []) if r[0] != "cell" or r[1] not in members]
                if outside and net not in outputs:
                    fail(f"{net} from {name}/{pin} is read outside {args.prefix} ({outside[0][1]}) but is no port of {args.module}")

    local = {}

    def wire(net):
        if net.startswith("'"):
            return f"1'b{net[1]}"
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    body = []
    for name in sorted(members):
        cell, pins = netlist.instances[name]
        connections = []
        for pin, bits in pins.items():
            wired = [wire(b) for b in bits]
            if len(wired) == 1:
                connections.append(f".{pin}({wired[0]})")
            elif wired:
                connections.append(f".{pin}({{{', '.join(wired)}}})")
            else:
                connections.append(f".{pin}()")
        body.append(f"  {cell} \\{name} ({', '.join(connections)});")
    declarations = []
    port_list = []
    buses = {}
    for net, port in list(inputs.items()) + list(outputs.items()):
        base, _, index = port.partition("[")
        if index:
            buses.setdefault(base, set()).add(int(index.rstrip("]")))
    direction_of = {}
    for net, port in inputs.items():
        direction_of[port.partition("[")[0]] = "input"
    for net, port in outputs.items():
        direction_of[port.partition("[")[0]] = "output"
    for base, direction in direction_of.items():
        if base in buses:
            declarations.append(f"  {direction} logic [{max(buses[base])}:{min(buses[base])}] {base};")
        else:
            declarations.append(f"  {direction} logic {base};")
        port_list.append(base)
    assigns = []
    for net, port in inputs.items():
        if net in local:
            assigns.append(f"  assign {local[net]} = {port};")
    for net, port in outputs.items():
        assigns.append(f"  assign {port} = {wire(net)};")
    unused = [port for net, port in inputs.items() if net not in local]
    if unused:
        fail(f"{', '.join(unused)} reach no cell of {args.prefix}")
    with open(args.out, "w") as handle:
        handle.write(f"module {args.module} (\n  " + ",\n  ".join(port_list) + "\n);\n\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write("".join(f"  wire {w};\n" for w in local.values()) + "\n")
        handle.write("\n".join(assigns) + "\n\n")
        handle.write("\n".join(body) + "\n\nendmodule\n")
    print(f"cut: {args.module} holds {len(group)} cells of {args.prefix} and {len(members) - len(group)} on its input legs "
          f"({', '.join(sorted(netlist.instances[m][0] for m in members - group)) or 'none'})")


# inferred clock gates: where CLK and SE come from through buffers, and the flops behind GCLK
def command_gates(args):
    netlist = Netlist(args.netlist, args.top)
    cells = Cells(args.cells)
    driver, readers = connectivity(netlist, cells)
    rows = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not cell.startswith("ICG") or re.search(args.skip, name):
            continue
        roots = {}
        for pin in ("CLK", "SE"):
            bits = pins.get(pin, [])
            if len(bits) != 1:
                fail(f"{name} has no {pin} connection")
            if bits[0].startswith("'"):
                roots[pin] = f"1'b{bits[0][1]}"
                continue
            root, _, inverted, error = through_buffers(
                bits[0], driver, netlist, cells, lambda n: driver.get(n, ("",))[0] == "port"
                or (driver.get(n, ("",))[0] == "cell" and cells.kind.get(netlist.instances[driver[n][1]][0]) is None))
            if error:
                fail(f"{name}/{pin}: {error}")
            roots[pin] = ("~" if inverted else "") + (root if driver[root][0] == "port" else f"{root}@{driver[root][1]}")
        flops = []
        stack = list(pins["GCLK"])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader in readers.get(net, []):
                if reader[0] == "assign":
                    stack.append(reader[1])
                    continue
                load = netlist.instances[reader[1]]
                if cells.kind.get(load[0]):
                    stack.extend(bit for pin, bits in load[1].items() if cells.direction[load[0]][pin] == "output" for bit in bits)
                elif reader[2] == "CLK":
                    flops.append(reader[1])
        rows.append((name, cell, roots["CLK"], pins["ENA"][0], roots["SE"], pins["GCLK"][0], sorted(flops)))
    with open(args.out, "w") as handle:
        for name, cell, clock, enable, scan, gated, flops in rows:
            handle.write(f"{name} {cell} clk={clock} ena={enable} se={scan} gclk={gated} flops={len(flops)} {' '.join(flops)}\n")
    roots = {}
    for row in rows:
        roots.setdefault((row[2], row[4]), []).append(row)
    for (clock, scan), members in sorted(roots.items()):
        print(f"gates: {len(members)} with CLK from {clock} and SE from {scan}, {sum(len(m[6]) for m in members)} flops behind them")
    print(f"gates: {len(rows)} inferred clock gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="nbrx")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--kit", default="sim/kit_cells.sv")
    cells.add_argument("--macros", default="macros/*.sv")
    cells.add_argument("--out", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--cells", required=True)
    chains.add_argument("--count", type=int, default=16)
    chains.add_argument("--flops", default=r"SDF[HL]x")
    chains.add_argument("--out", required=True)
    chains.add_argument("--members")

    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--cells", required=True)
    cut.add_argument("--prefix", required=True)
    cut.add_argument("--module", required=True)
    cut.add_argument("--port", action="append", default=[])
    cut.add_argument("--out", required=True)
    cut.add_argument("--exact", action="store_true", help="the prefix is one instance name")

    gates = commands.add_parser("gates")
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--cells", required=True)
    gates.add_argument("--skip", default=r"^u_occ_|^u_pclk_mux")
    gates.add_argument("--out", required=True)

    args = parser.parse_args()
    {"cells": command_cells, "chains": command_chains, "cut": command_cut, "gates": command_gates}[args.command](args)


if __name__ == "__main__":
    main()
