#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVOURS = ("LVT", "RVT", "SLVT", "SRAM")
SLICE = "nbrx_corr_slice$nbrx.u_corr.u_slice[{}].u_update"


def fail(message):
    print(f"xcheck_sram_mask: FAIL, {message}")
    sys.exit(1)


def yosys(script, log):
    with open(log + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", log + ".ys"], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out, see {log}")
    if result.returncode != 0:
        fail(f"yosys ended with status {result.returncode}, see {log}")
    return open(log).read()


def verdicts(text, log):
    found = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", text)
    if "TIMEOUT" in text or len(found) != 2:
        fail(f"the proofs did not finish, see {log}")
    return found[0].startswith("no model"), found[1].startswith("model")


# each slice of the netlist with its flops cut: old_word and above from two copies, the valid copies and sums shared
def netlist_slice(text, number, libraries, work):
    name = SLICE.format(number)
    head = re.search(r"^module \\" + re.escape(name) + r"\s*\(", text, re.M)
    if head is None:
        fail(f"no module {name}")
    body = text[head.start():text.index("endmodule", head.end()) + len("endmodule")]
    path = f"{work}/slice{number}.v"
    open(path, "w").write(body + "\n")
    bits = re.findall(r"\\wdata\[(\d+)\]\$_DFF_P_\s", body)
    if not bits or not re.search(r"\\g_keep\[0\]\.g_copy\.held\$_DFF_P_\s", body):
        fail(f"{name} has no wdata or held flops")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries] + [
        f"read_verilog {path}",
        "hierarchy -top \\" + name,
        "setattr -mod -unset keep_hierarchy *",
        "flatten",
        "rename -top slice",
        "cd slice",
    ]
    script += [f"rename wdata[{bit}]$_DFF_P_.D d_{bit}" for bit in bits]
    script += [
        "select -set cones w:d_* %ci*:-$_DFF_P_",
        "delete @cones %n",
        "expose -input w:*$_DFF_P_.QN w:*$_DFF_P_.IQN",
        "expose w:d_*",
        "opt_clean -purge",
        f"write_verilog -noattr {work}/cone{number}.v",
    ]
    yosys(script, f"{work}/cone{number}.log")
    cone = open(f"{work}/cone{number}.v").read()
    ports = [port.strip() for port in re.search(r"module slice\((.*?)\);", cone, re.S).group(1).split(",")]
    inputs = dict((port.rstrip(";").strip(), width or "")
                  for width, port in re.findall(r"^\s*input (\[[^\]]*\] )?(.+)$", cone, re.M))

    def signal(port, copy):
        bare = port.lstrip("\\")
        flop = re.match(r"(.*)\$_DFF_P_\.(QN|IQN)$", bare)
        if bare.startswith("d_"):
            return f"{copy}_{bare}"
        if flop is None:
            return f"{copy}_above" if bare == "above" else bare
        if flop.group(1).startswith("g_keep"):
            return "held_qn"
        key = re.sub(r"\W", "_", flop.group(1))
        return f"{copy}_{key}" if flop.group(1).startswith("old_word") else f"shared_{key}"

    declared = {}
    lines = []
    for copy in "ab":
        pins = []
        for port in ports:
            name_of = signal(port, copy)
            if port in inputs:
                declared[name_of] = inputs[port]
            space = " " if port.startswith("\\") else ""
            pins.append(f"    .{port}{space}({name_of})")
        lines.append(f"  slice copy_{copy} (\n" + ",\n".join(pins) + "\n  );")
    outputs = [port for port in ports if port.startswith("d_")]
    miter = ["module miter(" + ", ".join(list(declared) + ["same"]) + ");"]
    miter += [f"  input {width}{name_of};" for name_of, width in declared.items()]
    miter += ["  output same;"] + [f"  wire a_{port}, b_{port};" for port in outputs] + lines
    miter += ["  assign same = " + " & ".join(f"(a_{port} == b_{port})" for port in outputs) + ";", "endmodule"]
    open(f"{work}/miter{number}.v", "w").write("\n".join(miter) + "\n")
    log = f"{work}/prove{number}.log"
    text = yosys([f"read_verilog {work}/cone{number}.v {work}/miter{number}.v", "hierarchy -top miter", "flatten",
                  "sat -timeout 300 -prove same 1 -set held_qn 1",
                  "sat -timeout 300 -prove same 1 -set held_qn 0"], log)
    return len(outputs), verdicts(text, log)


# the rtl slice with its flops exposed as ports, in the same two copies
def rtl_slice(rtl, number, work):
    script = [f"read_verilog -sv {rtl}/nbrx_corr_slice.sv", f"chparam -set SLICE {number} nbrx_corr_slice",
              "hierarchy -top nbrx_corr_slice", "proc", "flatten", "opt_clean", "expose -evert-dff", "opt_clean",
              "rename nbrx_corr_slice slice", f"write_verilog -noattr {work}/rtl{number}.v"]
    yosys(script, f"{work}/rtl{number}.log")
    held = ", ".join(f".\\g_keep[{group}].g_copy.held.q (held[{group}])" for group in range(4))
    copies = [f"  slice copy_{copy} (.clk(1'b0), .rdata(256'd0), .sums(sums), .keep(1'b0), .above({copy}_above), {held},\n"
              f"    .\\keep_copy.q (held), .\\old_word.q ({copy}_old), .\\old_low.q ({copy}_old[23:0]), "
              f".\\new_word.q (256'd0), .\\wdata.q (256'd0), .\\new_word.d ({copy}_d));" for copy in "ab"]
    miter = ["module miter(input [23:0] sums, input [3:0] held, input [255:0] a_old, b_old,",
             "             input [23:0] a_above, b_above, output same);", "  wire [255:0] a_d, b_d;"]
    miter += copies + ["  assign same = a_d == b_d;", "endmodule"]
    open(f"{work}/rtl_miter{number}.v", "w").write("\n".join(miter) + "\n")
    log = f"{work}/rtl_prove{number}.log"
    text = yosys([f"read_verilog {work}/rtl{number}.v {work}/rtl_miter{number}.v", "hierarchy -top miter", "flatten",
                  "sat -timeout 300 -prove same 1 -set held 0", "sat -timeout 300 -prove same 1 -set held 15"], log)
    return verdicts(text, log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--slices", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} does not exist")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for group in KIT_GROUPS:
        for flavour in KIT_FLAVOURS:
            found = sorted(name for name in os.listdir(kit) if name.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_"))
            if not found:
                fail(f"no liberty for {group} {flavour} in {kit}")
            libraries.append(os.path.join(kit, found[0]))
    text = open(args.netlist).read()
    problems = 0
    for number in range(args.slices):
        for form in ("rtl", "netlist"):
            if form == "netlist":
                bits, (masked, used) = netlist_slice(text, number, libraries, args.out)
            else:
                bits, (masked, used) = 256, rtl_slice(args.rtl, number, args.out)
            print(f"xcheck_sram_mask: u_slice[{number}] {form}: new_word ({bits} bits) "
                  f"{'independent of' if masked else 'depends on'} old_word and above with the valid copies at 0, "
                  f"{'depends on them' if used else 'independent of them'} at 1")
            problems += (not masked) + (not used)
    if problems:
        fail(f"{problems} results differ from a masked stale word")
    print("xcheck_sram_mask: PASS, with its valid bit at 0 no bit of a stale correlator word reaches the update")


if __name__ == "__main__":
    main()
