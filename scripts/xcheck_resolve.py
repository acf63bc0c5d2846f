#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan"))
from gate_netlist import Netlist, net_name  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
FAIL_LINE = re.compile(r"XCHECK FAIL ([0-9.]+) ns: (\w+)(?:\[(\d+):(\d+)\])? is unknown")
MOST_CANDIDATES = 2000
MOST_ENUMERATED = 16


def fail(message):
    print(f"xcheck_resolve: FAIL, {message}")
    sys.exit(1)


def escaped(name):
    return name if SIMPLE.match(name) else f"\\{name} "


class Design:
    """the hierarchical netlist as one graph of nets, each net named by every alias it has"""

    def __init__(self, path, top, cells_json):
        self.netlist = Netlist(path, top, every=True)
        self.ranges = {}
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\\\S+|\w+)", line)
            if found:
                module = net_name(found.group(1))
                continue
            found = re.match(r"\s*(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*([^;]+);", line)
            if found and module:
                for name in found.group(3).split(","):
                    self.ranges[(module, net_name(name.strip()))] = (int(found.group(1)), int(found.group(2)))
        self.direction = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
                          for name, module in json.load(open(cells_json))["modules"].items()}
        self.parent = {}
        self.constant = {}
        self.cells = []
        self.scopes = []
        self.walk(top, ())
        self.driver = {}
        for index, (path_, cell, pins) in enumerate(self.cells):
            for pin, bits in pins.items():
                if self.direction[cell].get(pin) == "output":
                    for bit in bits:
                        if not bit.startswith("'"):
                            self.driver[self.find(bit)] = (index, pin)
        self.aliases = {}
        for name in list(self.parent):
            self.aliases.setdefault(self.find(name), []).append(name)

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent != name:
            parent = self.find(parent)
            self.parent[name] = parent
        return parent

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def walk(self, module, prefix):
        ports, instances, assigns = self.netlist.modules[module]
        self.scopes.append(prefix)
        local = lambda bit: ".".join(prefix + (bit,))  # noqa: E731
        for port in ports:
            self.find(local(port))
        for target, source in assigns:
            if source.startswith("'"):
                self.constant[self.find(local(target))] = source[1]
            else:
                self.union(local(target), local(source))
        for name, (cell, pins) in instances.items():
            cell = net_name(cell)
            if cell in self.netlist.modules:
                child_ports = self.netlist.modules[cell][0]
                for pin, bits in pins.items():
                    bits = [expanded for bit in bits for expanded in self.expand(module, bit)]
                    names = sorted((key for key in child_ports if key == pin or key.startswith(pin + "[")),
                                   key=lambda key: -int(key[len(pin) + 1:-1]) if key != pin else 0)
                    if len(names) != len(bits):
                        fail(f"{'.'.join(prefix + (name,))}: port {pin} has {len(names)} bits, connected to {len(bits)}")
                    for child, bit in zip(names, bits):
                        inner = ".".join(prefix + (name, child))
                        if bit.startswith("'"):
                            self.constant[self.find(inner)] = bit[1]
                        else:
                            self.union(inner, local(bit))
                self.walk(cell, prefix + (name,))
            else:
                if cell not in self.direction:
                    fail(f"cell {cell} of {'.'.join(prefix + (name,))} has no description")
                connected = {}
                for pin, bits in pins.items():
                    bits = [expanded for bit in bits for expanded in self.expand(module, bit)]
                    connected[pin] = [bit if bit.startswith("'") else local(bit) for bit in bits]
                for bits in connected.values():
                    for bit in bits:
                        if not bit.startswith("'"):
                            self.find(bit)
                self.cells.append((prefix + (name,), cell, connected))

    def expand(self, module, bit):
        """a whole vector named without a range, as its bits from the most significant"""
        if bit.startswith("'") or (module, bit) not in self.ranges:
            return [bit]
        high, low = self.ranges[(module, bit)]
        step = -1 if high >= low else 1
        return [f"{bit}[{index}]" for index in range(high, low + step, step)]

    def kind(self, index):
        _, cell, pins = self.cells[index]
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith("fakeram"):
            return "sram"
        if "CLK" in pins:
            return "flop"
        return "logic"


class Waves:
    """value changes of every dumped net, looked up by any alias of a net"""

    def __init__(self, path, design):
        self.times = {}
        self.values = {}
        self.where = {}
        wanted = {}
        scope = []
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
                    name = words[4][1:] if words[4].startswith("\\") else words[4]
                    if len(scope) < 2 or scope[:2] != ["nbrx_xcheck_tb", "dut"]:
                        continue
                    prefix = tuple(scope[2:])
                    if width == 1 and (len(words) < 7 or not words[5].startswith("[")):
                        bits = [name]
                    else:
                        high, low = [int(value) for value in words[5].strip("[]").split(":")]
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                    for position, bit in enumerate(bits):
                        full = ".".join(prefix + (bit,))
                        if full in design.parent:
                            root = design.find(full)
                            if root not in self.where:
                                self.where[root] = (words[3], position, width)
                                wanted.setdefault(words[3], width)
                elif words[0] == "$enddefinitions":
                    break
            time = 0
            for line in handle:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                    continue
                if head in "bB":
                    value, code = line[1:].split()
                elif head in "01xXzZ":
                    value, code = head, line[1:].strip()
                else:
                    continue
                width = wanted.get(code)
                if width is None:
                    continue
                value = value.lower()
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                times = self.times.setdefault(code, [])
                if times and times[-1] == time:
                    self.values[code][-1] = value
                else:
                    times.append(time)
                    self.values.setdefault(code, []).append(value)
        self.end = time

    def dumped(self, net):
        return net in self.where

    def value(self, net, time, before=False):
        """the bit at time (after its changes there), or just before time"""
        code, position, _ = self.where[net]
        times = self.times.get(code, [])
        index = (bisect.bisect_left(times, time) if before else bisect.bisect_right(times, time)) - 1
        if index < 0:
            return "x"
        bit = self.values[code][index][position]
        return "x" if bit in "xz" else bit

    def changed(self, net, time):
        """the last time at or before time when the bit changed, and its first dumped time"""
        code, position, _ = self.where[net]
        times = self.times.get(code, [])
        values = self.values.get(code, [])
        index = bisect.bisect_right(times, time) - 1
        if index < 0:
            return None
        bit = values[index][position]
        while index > 0 and values[index - 1][position] == bit:
            index -= 1
        return times[index] if index > 0 else None


class Tracer:
    def __init__(self, design, waves):
        self.design = design
        self.waves = waves
        self.candidates = {}
        self.sources = []
        self.seen = set()
        self.clock_edges = {}

    def known(self, net, time, before):
        if net in self.design.constant:
            return self.design.constant[net]
        if not self.waves.dumped(net):
            return None
        value = self.waves.value(net, time, before)
        return value if value in "01" else "x"

    def cone(self, net, time):
        """the x part of the logic cone of net just before time: gates, x sources and known inputs"""
        gates, sources, known, stack, visited = [], [], {}, [net], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            value = self.known(current, time, True)
            if value in ("0", "1"):
                known[current] = value
                continue
            drive = self.design.driver.get(current)
            if drive is None or self.design.kind(drive[0]) != "logic":
                sources.append(current)
                continue
            if value is None:
                return None
            gates.append(drive[0])
            for pin, bits in self.design.cells[drive[0]][2].items():
                if self.design.direction[self.design.cells[drive[0]][1]].get(pin) == "input":
                    for bit in bits:
                        if bit.startswith("'"):
                            continue
                        stack.append(self.design.find(bit))
        return gates, sources, known

    def trace(self, net, time):
        """x sources behind net at time: flop or sram captures, inputs, and state x since the dump began"""
        cone = self.cone(net, time + 1)
        if cone is None:
            self.sources.append(("undumped", net, time))
            return
        for source in cone[1]:
            if (source, time) in self.seen:
                continue
            self.seen.add((source, time))
            drive = self.design.driver.get(source)
            if drive is None:
                self.sources.append(("input", source, time))
                continue
            index, pin = drive
            kind = self.design.kind(index)
            if kind == "gate":
                pins = self.design.cells[index][2]
                for other in ("CLK", "ENA", "SE"):
                    self.trace(self.design.find(pins[other][0]), time)
                continue
            edge = self.load_edge(index, source, time)
            if edge is None:
                self.sources.append(("state", source, time))
                continue
            if edge < 0:
                self.sources.append(("no edge", source, -edge))
                continue
            if kind == "sram":
                pins = self.design.cells[index][2]
                unknown = [self.design.find(bit) for other in ("ce_in", "we_in", "addr_in") for bit in pins[other]
                           if not bit.startswith("'") and self.known(self.design.find(bit), edge, True) not in ("0", "1")]
                for bit in unknown:
                    self.trace(bit, edge - 1)
                if not unknown:
                    self.sources.append(("sram word", source, edge))
                continue
            key = (index, edge)
            if key not in self.candidates:
                self.candidates[key] = self.design.find(self.design.cells[index][2]["D"][0])

    def edges(self, index):
        """the active clock edges of a flop or sram, in time order"""
        _, cell, pins = self.design.cells[index]
        clock = self.design.find((pins.get("CLK") or pins.get("clk"))[0])
        falling = cell.startswith("DFFL")
        key = (clock, falling)
        if key not in self.clock_edges:
            found = []
            if self.waves.dumped(clock):
                code, position, _ = self.waves.where[clock]
                previous = "x"
                for time, value in zip(self.waves.times.get(code, []), self.waves.values.get(code, [])):
                    bit = value[position]
                    if (previous, bit) == (("1", "0") if falling else ("0", "1")):
                        found.append(time)
                    previous = bit
            self.clock_edges[key] = found
        return self.clock_edges[key]

    def load_edge(self, index, output, time):
        """the last edge at or before time that loaded the x now at output. An edge that only holds the
        output (a flop whose D is x through its own output alone, an sram without ce_in) is passed over.
        None when the output is x since the dump began, minus the time when it turned x between edges."""
        edges = self.edges(index)
        position = bisect.bisect_right(edges, time) - 1
        last_change = self.waves.changed(output, time)
        kind = self.design.kind(index)
        pins = self.design.cells[index][2]
        while position >= 0:
            edge = edges[position]
            if last_change is not None and last_change > edge:
                return -last_change
            if kind == "sram":
                if self.known(self.design.find(pins["ce_in"][0]), edge, True) != "0":
                    return edge
            else:
                d = self.design.find(pins["D"][0])
                if self.known(d, edge, True) in ("0", "1"):
                    return -edge
                cone = self.cone(d, edge)
                if cone is None or set(cone[1]) - {output}:
                    return edge
            position -= 1
        return None

class Functions:
    """the cells' logic from their description, evaluated on bit-parallel patterns"""

    def __init__(self, cells_json):
        self.modules = json.load(open(cells_json))["modules"]
        self.compiled = {}

    def function(self, cell):
        if cell not in self.compiled:
            module = self.modules[cell]
            gates = list(module.get("cells", {}).values())
            if any(gate["type"] not in ("$_NOT_", "$_AND_", "$_OR_", "$_ANDNOT_", "$_ORNOT_", "$_XOR_", "$_XNOR_",
                                        "$_NAND_", "$_NOR_", "$_MUX_") for gate in gates):
                self.compiled[cell] = None
            else:
                self.compiled[cell] = (module["ports"], gates)
        return self.compiled[cell]

    def evaluate(self, cell, inputs, mask):
        """output pin values of a cell from its input pin values, or None for a cell without a function"""
        found = self.function(cell)
        if found is None:
            return None
        ports, gates = found
        value = {"0": 0, "1": mask}
        for pin, port in ports.items():
            if port["direction"] == "input":
                value[port["bits"][0]] = inputs[pin]
        pending = list(gates)
        while pending:
            waiting = []
            for gate in pending:
                connections = gate["connections"]
                operands = {name: connections[name][0] for name in connections if name != "Y"}
                if any(bit not in value for bit in operands.values()):
                    waiting.append(gate)
                    continue
                a = value[operands["A"]]
                b = value.get(operands.get("B"), 0)
                kind = gate["type"]
                if kind == "$_NOT_":
                    result = mask ^ a
                elif kind == "$_AND_":
                    result = a & b
                elif kind == "$_OR_":
                    result = a | b
                elif kind == "$_ANDNOT_":
                    result = a & (mask ^ b)
                elif kind == "$_ORNOT_":
                    result = a | (mask ^ b)
                elif kind == "$_XOR_":
                    result = a ^ b
                elif kind == "$_XNOR_":
                    result = mask ^ a ^ b
                elif kind == "$_NAND_":
                    result = mask ^ (a & b)
                elif kind == "$_NOR_":
                    result = mask ^ (a | b)
                else:
                    select = value[operands["S"]]
                    result = (a & (mask ^ select)) | (b & select)
                value[connections["Y"][0]] = result
            if len(waiting) == len(pending):
                return None
            pending = waiting
        outputs = {}
        for pin, port in ports.items():
            if port["direction"] == "output":
                bit = port["bits"][0]
                if bit not in value:
                    return None
                outputs[pin] = value[bit]
        return outputs


def enumerate_cone(design, functions, net, cone):
    """the value of net for every value of the cone's x sources, all at once: 0 or 1 when it is one value,
    'open' when it is not, None when a cell has no function to evaluate"""
    gates, sources, known = cone
    count = len(sources)
    size = 1 << count
    mask = (1 << size) - 1
    value = {}
    for number, source in enumerate(sources):
        pattern = 0
        block = 1 << number
        unit = ((1 << block) - 1) << block
        step = block * 2
        for start in range(0, size, step):
            pattern |= unit << start
        value[source] = pattern

    def lookup(bit):
        if bit.startswith("'"):
            return mask if bit[1] == "1" else 0
        root = design.find(bit)
        if root in design.constant:
            return mask if design.constant[root] == "1" else 0
        if root in known:
            return mask if known[root] == "1" else 0
        return value.get(root)

    pending = list(gates)
    while pending:
        waiting = []
        for gate in pending:
            _, cell, pins = design.cells[gate]
            inputs = {}
            for pin, bits in pins.items():
                if design.direction[cell].get(pin) == "input":
                    inputs[pin] = lookup(bits[0])
            if any(item is None for item in inputs.values()):
                waiting.append(gate)
                continue
            outputs = functions.evaluate(cell, inputs, mask)
            if outputs is None:
                return None
            for pin, result in outputs.items():
                bits = pins.get(pin) or []
                if bits and not bits[0].startswith("'"):
                    value[design.find(bits[0])] = result
        if len(waiting) == len(pending):
            return None
        pending = waiting
    result = lookup(net)
    if result is None:
        return None
    return "0" if result == 0 else "1" if result == mask else "open"


def cone_module(design, number, net, cone):
    """a module of the x cone, its x sources as inputs and its known inputs as constants"""
    gates, sources, known = cone
    names = {}

    def wire(bit):
        if bit.startswith("'"):
            return f"1'b{bit[1]}"
        root = design.find(bit)
        if root in design.constant:
            return f"1'b{design.constant[root]}"
        if root in known:
            return f"1'b{known[root]}"
        return names.setdefault(root, f"n{len(names)}")

    lines = []
    for gate in gates:
        path, cell, pins = design.cells[gate]
        connections = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                fail(f"{'.'.join(path)}: pin {pin} has {len(bits)} bits")
            output = design.direction[cell].get(pin) == "output"
            if output and (bits[0].startswith("'") or design.find(bits[0]) in known):
                connections.append(f".{pin}()")
            else:
                connections.append(f".{pin}({wire(bits[0])})")
        lines.append(f"  {cell} g{len(lines)} ({', '.join(connections)});")
    inputs = [names[design.find(source)] if design.find(source) in names else wire(source) for source in sources]
    output = wire(net)
    declared = sorted(set(names.values()) - set(inputs) - {output})
    header = [f"module cone_{number} ({', '.join(inputs + ['d'])});"]
    header += [f"  input {name};" for name in inputs]
    header += ["  output d;"] + [f"  wire {name};" for name in declared + ([output] if output not in inputs else [])]
    body = header + lines + [f"  assign d = {output};", "endmodule", ""]
    return "\n".join(body)


def prove(models, cones, work, timeout):
    """for each cone, the constant that d takes for every value of its x sources, or None"""
    script = [f"read_verilog -sv {path}" for path in models]
    script += [f"read_verilog {os.path.join(work, 'cones.v')}", "design -save base"]
    for number in cones:
        for value in ("0", "1"):
            script += ["design -load base", f"hierarchy -top cone_{number}", "flatten", "proc",
                       f"tee -o {os.path.join(work, f'proof_{number}_{value}.log')} sat -timeout {timeout} -prove d {value}"]
    with open(os.path.join(work, "proofs.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "proofs.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "proofs.ys")], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"yosys ended with status {status}, see {log}")
    results = {}
    for number in cones:
        found = []
        for value in ("0", "1"):
            path = os.path.join(work, f"proof_{number}_{value}.log")
            text = open(path).read() if os.path.isfile(path) else ""
            if "SUCCESS!" in text:
                found.append(value)
            elif "TIMEOUT" in text:
                fail(f"the proof of cone {number} timed out, see {path}")
            elif "FAIL!" not in text:
                fail(f"the proof of cone {number} is not parsed, see {path}")
        if len(found) > 1:
            fail(f"cone {number} is proven both 0 and 1, so its model is empty")
        results[number] = found[0] if found else None
    return results


def command_trace(args):
    match = None
    for line in open(args.log):
        match = FAIL_LINE.search(line) or match
        if match:
            break
    if match is None:
        fail(f"{args.log} holds no unknown output")
    failed = float(match.group(1))
    output = match.group(2)
    bits = [output] if match.group(3) is None else \
        [f"{output}[{bit}]" for bit in range(int(match.group(3)), int(match.group(4)) - 1, -1)]

    design = Design(args.netlist, args.top, args.cells)
    if match.group(3) is None:
        bits = design.expand(args.top, output)
    waves = Waves(args.vcd, design)
    time = int(round(failed * 1000))
    if waves.end < time:
        fail(f"{args.vcd} ends at {waves.end} ps, before the unknown output at {time} ps")
    tracer = Tracer(design, waves)
    unknown = [bit for bit in bits if tracer.known(design.find(bit), time, False) != "0"
               and tracer.known(design.find(bit), time, False) != "1"]
    if not unknown:
        fail(f"{', '.join(bits)} are known at {time} ps in {args.vcd}")
    for bit in unknown:
        tracer.trace(design.find(bit), time)
    print(f"xcheck_resolve: {output} unknown at {failed:.3f} ns, bits {', '.join(unknown)}")

    # A capture of x is a load when its D is one value for every value of the unknown inputs of its cone.
    # Small cones are enumerated, larger ones go to the SAT solver, and a capture that is no load is traced
    # one edge further back.
    functions = Functions(args.cells)
    os.makedirs(args.work, exist_ok=True)
    proven = []
    tried = set()
    enumerated = solved = 0
    while True:
        pending = [key for key in tracer.candidates if key not in tried]
        if not pending:
            break
        if len(tried) + len(pending) > MOST_CANDIDATES:
            fail(f"more than {MOST_CANDIDATES} captures of x behind the output")
        cones = {}
        texts = []
        results = {}
        for key in pending:
            tried.add(key)
            index, edge = key
            net = tracer.candidates[key]
            if tracer.known(net, edge, True) in ("0", "1"):
                tracer.sources.append(("known D", net, edge))
                continue
            cone = tracer.cone(net, edge)
            if cone is None:
                tracer.sources.append(("undumped", net, edge))
                continue
            value = enumerate_cone(design, functions, net, cone) if len(cone[1]) <= MOST_ENUMERATED else None
            number = len(cones)
            cones[number] = (key, net, cone)
            if value is not None:
                enumerated += 1
                results[number] = None if value == "open" else value
            else:
                solved += 1
                texts.append(cone_module(design, number, net, cone))
        if texts:
            with open(os.path.join(args.work, "cones.v"), "w") as handle:
                handle.write("\n".join(texts))
            results.update(prove(args.models, {number: cones[number] for number in cones if number not in results},
                                 args.work, args.timeout))
        for number, value in results.items():
            key, net, cone = cones[number]
            if value is None:
                tracer.trace(net, key[1] - 1)
            else:
                proven.append((key, value, len(cone[0]), len(cone[1])))
    print(f"xcheck_resolve: {len(tried)} captures of x traced, {enumerated} cones enumerated and {solved} solved")

    for kind, net, when in sorted(set(tracer.sources), key=lambda item: (item[2], item[0], item[1])):
        print(f"xcheck_resolve: x source {kind}: {design.aliases.get(net, [net])[0]} at {when / 1000:.3f} ns")
    with open(args.out, "a") as handle:
        for (index, edge), value, gates, sources in sorted(proven, key=lambda item: item[0][1]):
            path, cell, _ = design.cells[index]
            edge_kind = "negedge" if cell.startswith("DFFL") else "posedge"
            handle.write(f"{args.run} {edge} {value} {edge_kind} {gates} {sources} {' '.join(path)}\n")
            print(f"xcheck_resolve: {'.'.join(path)} takes x at {edge / 1000:.3f} ns, where D is {value} for every "
                  f"value of its {sources} unknown inputs, proven over {gates} gates")
    if not proven:
        fail("no capture of x behind the output has a D that is proven constant, so the unknown is not pessimism")
    print(f"xcheck_resolve: {len(proven)} loads proven")


# forces on D for the proven loads of each run
def command_force(args):
    lines = []
    count = 0
    if os.path.isfile(args.loads):
        for line in open(args.loads):
            words = line.split()
            if not words:
                continue
            if len(words) < 7:
                fail(f"unparsed load: {line.strip()}")
            run, edge, value, edge_kind, gates, sources, *instance = words
            flop = "dut." + ".".join(escaped(name) for name in instance)
            label = ".".join(instance)
            at = int(edge) / 1000
            lines += [
                f'    if (name == "{run}") begin',
                f"      #({at:.3f} - EdgeGuard / 2 - $realtime);",
                f"      force {flop}.D = 1'b{value};",
                f"      @({edge_kind} {flop}.CLK);",
                f"      if ($realtime < {at:.3f} - 0.0005 || $realtime > {at:.3f} + 0.0005) begin",
                f'        $display("XCHECK FAIL %0.3f ns: the proven load of {label} expected its edge at {at:.3f} ns", $realtime);',
                '        $fatal(1, "proven load off its edge");',
                "      end",
                "      #(EdgeGuard / 2);",
                f"      release {flop}.D;",
                f'      $display("xcheck: {label} set to {value} at %0.3f ns by its proven load", $realtime);',
                "    end",
            ]
            count += 1
    with open(args.out, "w") as handle:
        handle.write("task automatic proven_load(string name);\n  fork\n")
        handle.write("\n".join(lines) + "\n" if lines else "")
        handle.write("  join_none\nendtask\n")
    print(f"xcheck_resolve: {count} proven loads forced in {args.out}")


# $dumpvars for every module instance of the netlist, nets only
def command_scopes(args):
    netlist = Netlist(args.netlist, args.top, every=True)
    scopes = []

    def walk(module, prefix):
        scopes.append(prefix)
        for name, (cell, _) in netlist.modules[module][1].items():
            cell = net_name(cell)
            if cell in netlist.modules:
                walk(cell, prefix + [name])

    walk(args.top, [])
    with open(args.out, "w") as handle:
        handle.write("task automatic dump_scopes();\n")
        for prefix in scopes:
            handle.write(f"  $dumpvars(1, {'.'.join(['dut'] + [escaped(name) for name in prefix])});\n")
        handle.write("endtask\n")
    print(f"xcheck_resolve: {len(scopes)} scopes dumped by {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="nbrx")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--cells", required=True, help="cells.json of the cell models")
    trace.add_argument("--models", action="append", required=True, help="verilog cell models for the proofs")
    trace.add_argument("--vcd", required=True)
    trace.add_argument("--log", required=True, help="log of the failed run")
    trace.add_argument("--run", required=True)
    trace.add_argument("--work", required=True)
    trace.add_argument("--timeout", type=int, default=60)
    trace.add_argument("--out", required=True, help="proven loads, appended")

    force = commands.add_parser("force")
    force.add_argument("--loads", required=True)
    force.add_argument("--out", required=True)

    scopes = commands.add_parser("scopes")
    scopes.add_argument("--netlist", required=True)
    scopes.add_argument("--out", required=True)

    args = parser.parse_args()
    {"trace": command_trace, "force": command_force, "scopes": command_scopes}[args.command](args)


if __name__ == "__main__":
    main()
