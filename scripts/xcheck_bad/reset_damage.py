#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", default=r"nbrx_demod$nbrx.u_demod")
parser.add_argument("--flop", default=r"a_step[1]$_SDFFE_PP0P_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
head = re.search(rf"^module \\?{re.escape(args.module)}\s*\(", text, re.M)
if head is None:
    sys.exit(f"reset_damage: no module {args.module} in {args.netlist}")
end = text.index("endmodule", head.end())
body = text[head.start():end]
flop = re.search(rf"DFFHQN\w+\s+\\{re.escape(args.flop)}\s*\(([^;]*)\);", body)
if flop is None:
    sys.exit(f"reset_damage: no DFFHQN flop {args.flop} in {args.module}")
d = re.search(r"\.D\(([^)\s]+)\s*\)", flop.group(1)).group(1)
qn = re.search(r"\.QN\(([^)\s]+)\s*\)", flop.group(1)).group(1)

# D ORed with the flop's own state, so a 1 survives the reset
pins = flop.group(1).replace(f".D({d})", ".D(damage_d)")
damaged = body[:flop.start(1)] + pins + body[flop.end(1):]
header = damaged.index(";") + 1
damaged = damaged[:header] + "\n  wire damage_q;\n  wire damage_d;" + damaged[header:]
damaged += (f"  INVx1_ASAP7_75t_R damage_inverter (.A({qn}), .Y(damage_q));\n"
            f"  OR2x2_ASAP7_75t_R damage_or (.A({d}), .B(damage_q), .Y(damage_d));\n")
open(args.out, "w").write(text[:head.start()] + damaged + text[end:])
print(f"reset_damage: {args.module} {args.flop} takes D {d} OR its own state")
