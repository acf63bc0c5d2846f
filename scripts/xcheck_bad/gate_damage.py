#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", default=r"nbrx_apb_nb$nbrx.u_apb.u_nb")
parser.add_argument("--register", default=r"count[0]")
parser.add_argument("--reset", default="rst")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
head = re.search(rf"^module \\?{re.escape(args.module)}\s*\(", text, re.M)
if head is None:
    sys.exit(f"gate_damage: no module {args.module} in {args.netlist}")
end = text.index("endmodule", head.end())
body = text[head.start():end]

# the gated clock of the register's flops, and the gate that drives it
clocks = set(re.findall(rf"\\{re.escape(args.register)}\[\d+\]\$\S*\s*\(\s*\.CLK\(([^)\s]+)\s*\)", body))
if len(clocks) != 1:
    sys.exit(f"gate_damage: the flops of {args.register} have {len(clocks)} clocks, not one gated clock")
gated = clocks.pop()
gate = re.search(rf"ICG\w+\s+(\S+)\s*\(([^;]*\.GCLK\({re.escape(gated)}\)[^;]*)\);", body)
if gate is None:
    sys.exit(f"gate_damage: no clock gate drives {gated}")
enable = re.search(r"\.ENA\(([^)\s]+)\s*\)", gate.group(2)).group(1)
if not re.search(rf"^\s*input\s+{re.escape(args.reset)}\s*;", body, re.M):
    sys.exit(f"gate_damage: {args.module} has no input {args.reset}")

# the gate's enable held low while the reset is asserted, so the reset no longer passes the gate
pins = gate.group(2).replace(f".ENA({enable})", ".ENA(damage_enable)")
damaged = body[:gate.start(2)] + pins + body[gate.end(2):]

# icarus takes a wire only when it is declared ahead of its first use
header = damaged.index(";") + 1
damaged = damaged[:header] + "\n  wire damage_reset_n;\n  wire damage_enable;" + damaged[header:]
damaged += (f"  INVx1_ASAP7_75t_R damage_inverter (.A({args.reset}), .Y(damage_reset_n));\n"
            f"  AND2x2_ASAP7_75t_R damage_and (.A({enable}), .B(damage_reset_n), .Y(damage_enable));\n")
open(args.out, "w").write(text[:head.start()] + damaged + text[end:])
print(f"gate_damage: {args.module} {gate.group(1)} (CLK of {args.register}) takes ENA {enable} AND NOT {args.reset}")
