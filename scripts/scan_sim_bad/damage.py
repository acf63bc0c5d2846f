#!/usr/bin/env python3
import argparse
import re
import sys


def reference(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) or net.startswith("1'b"):
        return net
    return f"\\{net} "


def reconnect(text, flop, net):
    """points the SI pin of one flop to another net"""
    head = re.search(rf"(?:\\{re.escape(flop)} |(?<![\w\\]){re.escape(flop)})\s*\(", text)
    if head is None:
        sys.exit(f"damage: {flop} not found")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    changed, count = re.subn(r"\.SI\((?:\\\S+\s|[^()]+)\)", lambda match: f".SI({reference(net)})", statement)
    if count != 1:
        sys.exit(f"damage: {flop} has {count} SI pins")
    return text[:head.end()] + changed + text[end:]


def tie_scan_enable(text, gate):
    """ties the SE pin of one clock gate low"""
    head = re.search(rf"(?:\\{re.escape(gate)} |(?<![\w\\]){re.escape(gate)})\s*\(", text)
    if head is None:
        sys.exit(f"damage: {gate} not found")
    end = text.index(";", head.end())
    changed, count = re.subn(r"\.SE\((?:\\\S+\s|[^()]+)\)", ".SE(1'b0)", text[head.end():end])
    if count != 1:
        sys.exit(f"damage: {gate} has {count} SE pins")
    return text[:head.end()] + changed + text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--members", required=True)
parser.add_argument("--cross", type=int, nargs=2, metavar=("CHAIN", "SOURCE"), required=True)
parser.add_argument("--tie", type=int, metavar="CHAIN", required=True)
parser.add_argument("--bypass", type=int, metavar="CHAIN", required=True)
parser.add_argument("--linked", required=True)
parser.add_argument("--skipped", required=True)
parser.add_argument("--gate")
parser.add_argument("--ungated")
args = parser.parse_args()

chains = {}
for line in open(args.members):
    chain, position, flop, si, qn = line.split()
    chains.setdefault(int(chain), []).append((flop, si, qn))


def middle(chain):
    members = chains.get(chain, [])
    if len(members) < 3:
        sys.exit(f"damage: chain {chain} holds {len(members)} flops")
    return len(members) // 2


text = open(args.netlist).read()

# a link fed from the middle of another chain, and a link tied low, in one copy
chain, source = args.cross
flop = chains[chain][middle(chain)][0]
net = chains[source][middle(source)][2]
linked = reconnect(text, flop, net)
print(f"damage: SI of {flop} (chain {chain}) now on {net} (chain {source})")
flop = chains[args.tie][middle(args.tie)][0]
linked = reconnect(linked, flop, "1'b0")
print(f"damage: SI of {flop} (chain {args.tie}) now tied low")
open(args.linked, "w").write(linked)

# one flop left out of its chain
position = middle(args.bypass)
flop = chains[args.bypass][position + 1][0]
net = chains[args.bypass][position - 1][2]
open(args.skipped, "w").write(reconnect(text, flop, net))
print(f"damage: SI of {flop} (chain {args.bypass}) now on {net}, so {chains[args.bypass][position][0]} is left out")

# one clock gate left closed in shift
if args.gate:
    open(args.ungated, "w").write(tie_scan_enable(text, args.gate))
    print(f"damage: SE of {args.gate} now tied low")
