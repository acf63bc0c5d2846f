#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", default=r"nbrx_te_chan$nbrx.u_te.g_chan[5].u_chan")
parser.add_argument("--flop", default=r"hop_strobe$_SDFF_PP0_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
head = re.search(rf"^module \\?{re.escape(args.module)}\s*\(", text, re.M)
if head is None:
    sys.exit(f"load_damage: no module {args.module} in {args.netlist}")
end = text.index("endmodule", head.end())
body = text[head.start():end]
flop = re.search(rf"DFFHQN\w+\s+\\{re.escape(args.flop)}\s*\(([^;]*)\);", body)
if flop is None:
    sys.exit(f"load_damage: no DFFHQN flop {args.flop} in {args.module}")
d = re.search(r"\.D\(([^)\s]+)\s*\)", flop.group(1)).group(1)

# D ANDed with a net that nothing drives, so the flop still resets but its first load of a 1 is unknown
pins = flop.group(1).replace(f".D({d})", ".D(damage_d)")
damaged = body[:flop.start(1)] + pins + body[flop.end(1):]
header = damaged.index(";") + 1
damaged = damaged[:header] + "\n  wire damage_open;\n  wire damage_d;" + damaged[header:]
damaged += f"  AND2x2_ASAP7_75t_R damage_and (.A({d}), .B(damage_open), .Y(damage_d));\n"
open(args.out, "w").write(text[:head.start()] + damaged + text[end:])
print(f"load_damage: {args.module} {args.flop} takes D {d} AND an undriven net")
