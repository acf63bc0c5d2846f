#!/bin/bash
# four-state simulation on icarus: no control output of nbrx unknown after reset
set -u
cd "${PROJECT_DIR:-$(pwd)}"

# flops whose rtl value after reset is no reset value: an x angle takes the default of the case in
# nbrx_fe_sincos in rtl simulation, which gives bit 0 of cos_val and sin_val as 1
open_flops=('u_binrot\.g_bin\[[0-7]\]\.u_rotate\.[cs]\[0\]\$_DFF_P_')

netlist_build() {
  iverilog -g2012 -DXCHECK_PROVEN="\"$out/proven_reset.svh\"" -DXCHECK_SRAMS="\"$out/sram_fill.svh\"" \
    -DXCHECK_LOADS="\"$out/proven_load.svh\"" -DXCHECK_SCOPES="\"$out/scopes.svh\"" \
    -o "$out/xcheck.vvp" -s nbrx_xcheck_tb $sources \
    > "$out/compile.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ -s "$out/compile.log" ]; then
    status=1
  fi
  return $status
}

proven_resets() {
  local start=$(date +%s) run status pattern
  bash scripts/xcheck.sh --icarus-compat --build-only --rtl "$rtl" --out "$out/rtl" > "$out/rtl.log" 2>&1 \
    || { echo "xcheck: FAIL, the rtl does not build for the comparison, see $out/rtl.log"; return 1; }
  state_run() {
    timeout 300 vvp -n "$2" "${@:3}" > "$out/state/$1.log" 2>&1
    echo $? > "$out/state/$1.status"
  }
  mkdir -p "$out/state"
  state_run power_up_known.rtl "$out/rtl/xcheck.vvp" +seed=1 +power_on +state=$out/state/power_up_known.rtl.vcd &
  state_run power_up_free.rtl "$out/rtl/xcheck.vvp" +seed=2 +power_on +dont_care +state=$out/state/power_up_free.rtl.vcd &
  wait
  state_run running_known.rtl "$out/rtl/xcheck.vvp" +seed=3 +state=$out/state/running_known.rtl.vcd &
  state_run running_free.rtl "$out/rtl/xcheck.vvp" +seed=4 +dont_care +state=$out/state/running_free.rtl.vcd &
  wait
  state_run power_up_known.netlist "$out/xcheck.vvp" +seed=1 +power_on +state=$out/state/power_up_known.netlist.vcd &
  state_run power_up_free.netlist "$out/xcheck.vvp" +seed=2 +power_on +dont_care +state=$out/state/power_up_free.netlist.vcd &
  wait
  state_run running_known.netlist "$out/xcheck.vvp" +seed=3 +state=$out/state/running_known.netlist.vcd &
  state_run running_free.netlist "$out/xcheck.vvp" +seed=4 +dont_care +state=$out/state/running_free.netlist.vcd &
  wait
  local pairs=()
  for run in power_up_known power_up_free running_known running_free; do
    for form in rtl netlist; do
      status=$(cat "$out/state/$run.$form.status")
      if [ "$status" != 0 ] || ! grep -q "^xcheck: state at the end of reset written" "$out/state/$run.$form.log"; then
        echo "xcheck: FAIL, the $form state run $run ended with status $status, see $out/state/$run.$form.log"
        return 1
      fi
    done
    pairs+=(--run "$run,$out/state/$run.netlist.vcd,$out/state/$run.rtl.vcd")
  done
  python3 scripts/xcheck_state.py compare --netlist "$netlist" "${pairs[@]}" --out "$out/state/flops.txt" \
    | sed 's/^xcheck_state/xcheck/'
  [ ${PIPESTATUS[0]} -eq 0 ] || return 1
  rm -f "$out"/state/*.vcd

  # one yosys run proves every listed flop
  : > "$out/state/proofs.txt"
  if [ -s "$out/state/flops.txt" ]; then
    XCHECK_NETLIST=$netlist XCHECK_FLOPS=$out/state/flops.txt XCHECK_PROOFS=$out/state/proofs.txt \
      timeout 1800 yosys -q -c scripts/xcheck_prove.tcl > "$out/state/prove.log" 2>&1
    status=$?
    grep "^xcheck_prove:" "$out/state/prove.log" | sed 's/^xcheck_prove/xcheck/'
    if [ $status -ne 0 ] || [ $(wc -l < "$out/state/proofs.txt") -ne $(wc -l < "$out/state/flops.txt") ]; then
      echo "xcheck: FAIL, the proofs did not finish (exit $status), see $out/state/prove.log"
      return 1
    fi
  fi
  local open=()
  for pattern in "${open_flops[@]}"; do
    open+=(--open "$pattern")
  done
  python3 scripts/xcheck_state.py force --proofs "$out/state/proofs.txt" "${open[@]}" --out "$out/proven_reset.svh" \
    | sed 's/^xcheck_state/xcheck/'
  [ ${PIPESTATUS[0]} -eq 0 ] || return 1
  if grep -q force "$out/proven_reset.svh"; then
    netlist_build || { echo "xcheck: FAIL, icarus does not build the netlist with the proven resets, see $out/compile.log"; return 1; }
  fi
  echo "xcheck: reset state compared and proven in $(( $(date +%s) - start )) s"
}

# rtl files in the order of design.json, from the folder under test
rtl_files() {
  python3 - "$rtl" <<'EOF'
import json, os, sys
files = json.load(open("design.json"))["files"]
for name in files:
    if not name.startswith("rtl/"):
        sys.exit("not an rtl file: " + name)
    print(os.path.join(sys.argv[1], name[4:]))
EOF
}

# Four-state runs that stopped at an unknown output run again with their nets dumped, and each unknown is
# traced back to the flops that took it. A flop whose D is one value for every value of the unknown inputs
# of its cone takes that value by a force in the next build, and the runs are repeated without the dump,
# which would double the time of a run that passes. The check fails when a trace finds no such flop or one
# that is forced already, and when unknown outputs remain after eight rounds.
proven_loads() {
  local round log failing traced status
  for round in 1 2 3 4 5 6 7 8; do
    failing=()
    for log in $(ls "$out"/*.status | xargs -n 1 basename | sed 's/\.status$//'); do
      grep -q "^XCHECK FAIL .* is unknown" "$out/$log.log" && failing+=($log)
    done
    [ ${#failing[@]} -eq 0 ] && return 0
    echo "xcheck: round $round of proven loads, unknown outputs in ${failing[*]}"
    mkdir -p "$out/dump"
    for log in "${failing[@]}"; do
      while [ $(jobs -rp | wc -l) -ge 3 ]; do
        wait -n
      done
      ( mapfile -t arguments < "$out/$log.args"
        netlist_run $log "${arguments[@]}" +dump=$out/dump/$log.vcd
        if grep -q "^XCHECK FAIL .* is unknown" "$out/$log.log"; then
          timeout 1800 python3 scripts/xcheck_resolve.py trace --netlist "$netlist" --cells "$out/cells/cells.json" \
            --models "$out/cells/cells.v" --models sim/kit_cells.sv --vcd "$out/dump/$log.vcd" --log "$out/$log.log" \
            --run $log --work "$out/dump/$log" --out "$out/dump/$log.loads" > "$out/dump/$log.trace.log" 2>&1
          echo $? > "$out/dump/$log.trace.status"
        fi
        rm -f "$out/dump/$log.vcd" ) &
    done
    wait
    traced=0
    for log in "${failing[@]}"; do
      [ -f "$out/dump/$log.trace.status" ] || continue
      sed "s/^xcheck_resolve/$log/" "$out/dump/$log.trace.log" | grep -v ": x source " | head -20
      grep -c ": x source " "$out/dump/$log.trace.log" | sed "s/^/$log: x sources without a proof: /"
      status=$(cat "$out/dump/$log.trace.status")
      rm -f "$out/dump/$log.trace.status"
      if [ "$status" != 0 ]; then
        echo "xcheck: FAIL, $log: the unknown output is not traced to proven loads, see $out/dump/$log.trace.log"
        return 1
      fi
      while read -r line; do
        if grep -qxF "$line" "$out/loads.txt"; then
          echo "xcheck: FAIL, $log: the trace found a load that is already forced: $line"
          return 1
        fi
        echo "$line" >> "$out/loads.txt"
      done < "$out/dump/$log.loads"
      rm -f "$out/dump/$log.loads"
      traced=$((traced + 1))
    done
    [ $traced -eq 0 ] && continue
    python3 scripts/xcheck_resolve.py force --loads "$out/loads.txt" --out "$out/proven_load.svh" | sed 's/^xcheck_resolve/xcheck/'
    [ ${PIPESTATUS[0]} -eq 0 ] || return 1
    netlist_build || { echo "xcheck: FAIL, icarus does not build the netlist with the proven loads, see $out/compile.log"; return 1; }
    for log in "${failing[@]}"; do
      while [ $(jobs -rp | wc -l) -ge 3 ]; do
        wait -n
      done
      ( mapfile -t arguments < "$out/$log.args"; netlist_run $log "${arguments[@]}" ) &
    done
    wait
  done
  for log in $(ls "$out"/*.status | xargs -n 1 basename | sed 's/\.status$//'); do
    if grep -q "^XCHECK FAIL .* is unknown" "$out/$log.log"; then
      echo "xcheck: FAIL, unknown outputs remain after 8 rounds of proven loads"
      return 1
    fi
  done
}

# a synthesized or final netlist with the kit cell models, or in two-state form the rtl as well
netlist_check() {
  local simulator=icarus limit=1800 design=netlist
  [ $two_state -eq 1 ] && simulator=verilator
  [ -z "$netlist" ] && design=rtl
  for tool in python3 yosys $( [ $two_state -eq 1 ] && echo verilator || echo iverilog vvp ); do
    command -v $tool > /dev/null || { echo "xcheck: FAIL, $tool is not on the path"; return 1; }
  done
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "xcheck: FAIL, netlist $netlist does not exist"; return 1; }
  fi
  for file in tb/xcheck/nbrx_xcheck_tb.sv sim/kit_cells.sv; do
    [ -f "$file" ] || { echo "xcheck: FAIL, $file is missing"; return 1; }
  done
  ls macros/*.sv > /dev/null 2>&1 || { echo "xcheck: FAIL, no sram models in macros/"; return 1; }
  rm -rf "$out"
  mkdir -p "$out"
  local sources
  if [ -n "$netlist" ]; then
    echo "xcheck: netlist $netlist on $simulator"
    python3 tb/scan/gate_netlist.py cells --netlist "$netlist" --out "$out/cells" || { echo "xcheck: FAIL, no cell models"; return 1; }
    sources="tb/xcheck/nbrx_xcheck_tb.sv $netlist $out/cells/cells.v sim/kit_cells.sv $(ls macros/*.sv)"
  else
    echo "xcheck: rtl $rtl on $simulator"
    rtl_files > "$out/files.txt" || { echo "xcheck: FAIL, cannot read the file list of design.json"; return 1; }
    for file in $(cat "$out/files.txt"); do
      [ -f "$file" ] || { echo "xcheck: FAIL, $file is missing"; return 1; }
    done
    sources="tb/xcheck/nbrx_xcheck_tb.sv $(cat "$out/files.txt") $(ls macros/*.sv) sim/kit_cells.sv"
  fi

  # compile
  local start=$(date +%s) status
  if [ $two_state -eq 1 ]; then
    verilator --binary --timing -j "${THREADS:-3}" --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -MAKEFLAGS OPT_FAST=-O0 --top-module nbrx_xcheck_tb -Mdir "$out/obj" $sources > "$out/compile.log" 2>&1
    status=$?
  else
    printf 'task automatic proven_reset();\nendtask\n' > "$out/proven_reset.svh"
    : > "$out/loads.txt"
    python3 scripts/xcheck_resolve.py force --loads "$out/loads.txt" --out "$out/proven_load.svh" > /dev/null || return 1
    python3 scripts/xcheck_resolve.py scopes --netlist "$netlist" --out "$out/scopes.svh" | sed 's/^xcheck_resolve/xcheck/'
    [ ${PIPESTATUS[0]} -eq 0 ] || return 1
    python3 scripts/xcheck_state.py srams --netlist "$netlist" --out "$out/sram_fill.svh" | sed 's/^xcheck_state/xcheck/'
    [ ${PIPESTATUS[0]} -eq 0 ] || return 1
    netlist_build
    status=$?
  fi
  if [ $status -ne 0 ]; then
    echo "xcheck: FAIL, $simulator does not build the $design (exit $status), see $out/compile.log"
    grep -m 5 -E "error|Error|warning" "$out/compile.log"
    return 1
  fi
  echo "xcheck: built in $(( $(date +%s) - start )) s"

  # Flops that the four-state simulation leaves x at the end of reset where the rtl has them known. Each
  # needs a proof that its D input equals the rtl value while its reset is asserted, and then takes that
  # value through a force on D for one clock edge.
  if [ $two_state -eq 0 ]; then
    proven_resets || return 1
  fi

  # The four runs of the rtl check, each made twice. In two-state form the pair starts from two random
  # power-up states. In four-state form every register starts x and the pair differs only in the random
  # sram words, because the synthesized correlator update passes the x of a stale word that its valid bit
  # masks (doc/xcheck.rst, SRAM contents).
  local run runs="power_up_known power_up_free running_known running_free"
  netlist_run() {
    local name=$1
    shift
    if [ $two_state -eq 1 ]; then
      timeout $limit "$out/obj/Vnbrx_xcheck_tb" "$@" > "$out/$name.log" 2>&1
    else
      [ -f "$out/$name.args" ] || printf '%s\n' "$@" > "$out/$name.args"
      timeout $limit vvp -n "$out/xcheck.vvp" "$@" +load=$name > "$out/$name.log" 2>&1
    fi
    echo $? > "$out/$name.status"
  }
  netlist_pair() {
    local name=$1
    shift
    while [ $(jobs -rp | wc -l) -ge 3 ]; do
      wait -n
    done
    if [ $two_state -eq 1 ]; then
      netlist_run $name.a "$@" +verilator+rand+reset+2 +verilator+seed+${seeds%,*} +free_seed=${seeds%,*} +trace=$out/$name.a.trace &
    else
      netlist_run $name.a "$@" +sram_seed=1 +trace=$out/$name.a.trace &
    fi
    while [ $(jobs -rp | wc -l) -ge 3 ]; do
      wait -n
    done
    if [ $two_state -eq 1 ]; then
      netlist_run $name.b "$@" +verilator+rand+reset+2 +verilator+seed+${seeds#*,} +free_seed=${seeds#*,} +trace=$out/$name.b.trace &
    else
      netlist_run $name.b "$@" +sram_seed=2 +trace=$out/$name.b.trace &
    fi
  }
  start=$(date +%s)
  netlist_pair power_up_known +seed=1 +power_on
  netlist_pair power_up_free +seed=2 +power_on +dont_care
  netlist_pair running_known +seed=3
  netlist_pair running_free +seed=4 +dont_care
  wait
  if [ $two_state -eq 0 ]; then
    proven_loads || return 1
  fi
  local failed=0 log pair_failed
  for run in $runs; do
    pair_failed=0
    for log in $run.a $run.b; do
      grep "^xcheck:\|^XCHECK" "$out/$log.log" | sed "s/^/$log: /"
      status=$(cat "$out/$log.status")
      [ "$status" = 124 ] && echo "$log: timed out after $limit s"
      if [ "$status" != 0 ] || ! grep -q "^XCHECK PASS" "$out/$log.log"; then
        failed=1
        pair_failed=1
      fi
    done
    # a four-state run that stopped at an unknown output has a shorter trace
    [ $two_state -eq 0 ] && [ $pair_failed -eq 1 ] && continue
    for log in $run.a $run.b; do
      [ -s "$out/$log.trace" ] || { echo "$log: no output trace"; failed=1; continue 2; }
    done
    if ! cmp -s "$out/$run.a.trace" "$out/$run.b.trace"; then
      if [ $two_state -eq 1 ]; then
        echo "$run: XCHECK FAIL: the outputs depend on the power-up state or the free inputs"
      else
        echo "$run: XCHECK FAIL: the outputs depend on the sram words"
      fi
      diff "$out/$run.a.trace" "$out/$run.b.trace" | sed -n '2p;4p' | sed "s/^/$run:   /"
      failed=1
    elif [ $two_state -eq 1 ]; then
      echo "$run: $(wc -l < "$out/$run.a.trace") sampled output lines equal in both runs"
    else
      echo "$run: $(wc -l < "$out/$run.a.trace") sampled output lines equal for both sets of sram words"
    fi
  done
  echo "xcheck: ran in $(( $(date +%s) - start )) s"
  if [ $failed -ne 0 ]; then
    echo "xcheck: FAIL, see the run logs in $out"
    return 1
  fi
  if [ $two_state -eq 1 ]; then
    echo "xcheck: PASS, in 4 runs the outputs of the $design after reset do not depend on the power-up state or the free inputs (seeds $seeds)"
  else
    echo "xcheck: PASS, in 4 runs with two sets of sram words no control output of the netlist unknown after reset, data outputs known while valid and equal for both sets"
  fi
}

rtl=rtl
out=
netlist=
two_state=0
seeds=11,12
compat=0
build_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --two-state) two_state=1; shift ;;
    --seeds) seeds=$2; shift 2 ;;
    --icarus-compat) compat=1; shift ;;
    --build-only) build_only=1; shift ;;
    *) echo "xcheck: FAIL, unknown option $1"; exit 1 ;;
  esac
done
if ! [[ $seeds =~ ^[0-9]+,[0-9]+$ ]] || [ "${seeds%,*}" = "${seeds#*,}" ]; then
  echo "xcheck: FAIL, --seeds takes two different numbers, such as 11,12"
  exit 1
fi
out=${out:-build/xcheck/run}
if [ -n "$netlist" ] || [ $two_state -eq 1 ]; then
  netlist_check
  exit $?
fi

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "xcheck: FAIL, $tool is not on the path"; exit 1; }
done
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "xcheck: FAIL, $(command -v iverilog) is not Icarus Verilog 13 or later"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

rtl_files > "$out/files.txt" || { echo "xcheck: FAIL, cannot read the file list of design.json"; exit 1; }
for file in $(cat "$out/files.txt") tb/xcheck/nbrx_xcheck_tb.sv sim/kit_cells.sv; do
  [ -f "$file" ] || { echo "xcheck: FAIL, $file is missing"; exit 1; }
done
ls macros/*.sv > /dev/null 2>&1 || { echo "xcheck: FAIL, no sram models in macros/"; exit 1; }

# Icarus 13 takes a variable index only on the last dimension of a packed
# array, so --icarus-compat declares these four arrays unpacked in a copy. The
# rtl only ever selects one element of them, so the copy simulates the same.
if [ $compat -eq 1 ]; then
  mkdir -p "$out/rtl"
  cp $(cat "$out/files.txt") "$out/rtl/"
  python3 - "$out/rtl" <<'EOF' || { echo "xcheck: FAIL, the compatibility rewrite no longer matches the rtl"; exit 1; }
import pathlib, sys
folder = pathlib.Path(sys.argv[1])
rewrites = [
    ("nbrx_demod.sv", "logic [7:0][9:0]  prev;", "logic [9:0]  prev [8];"),
    ("nbrx_demod_ring.sv", "logic [7:0][15:0][21:0] ring;", "logic [21:0] ring [8][16];"),
    ("nbrx_framer.sv", "logic [7:0][55:0] buf_data;", "logic [55:0] buf_data [8];"),
    ("nbrx_vit.sv", "logic [7:0][15:0] store_part;", "logic [15:0] store_part [8];"),
]
for name, old, new in rewrites:
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: '{old}' found {text.count(old)} times")
    path.write_text(text.replace(old, new))
    print(f"xcheck: {name}: '{old}' declared as '{new}' in the copy")
EOF
  sed -i "s|^.*/|$out/rtl/|" "$out/files.txt"
fi

# compile
iverilog -g2012 -o "$out/xcheck.vvp" -s nbrx_xcheck_tb tb/xcheck/nbrx_xcheck_tb.sv \
  $(cat "$out/files.txt") macros/*.sv sim/kit_cells.sv > "$out/compile.log" 2>&1
status=$?

# the only accepted diagnostic makes an always_comb block sensitive to a whole vector
grep -v "sorry: constant selects in always_\* processes are not fully supported" "$out/compile.log" > "$out/compile_other.log"
if [ $status -ne 0 ] || [ -s "$out/compile_other.log" ]; then
  echo "xcheck: FAIL, Icarus does not elaborate the sources (exit $status), see $out/compile.log"

  # icarus stops at its first internal assertion, so each module is also elaborated on its own
  for file in $(cat "$out/files.txt"); do
    iverilog -g2012 -o /dev/null -s "$(basename "$file" .sv)" $(cat "$out/files.txt") macros/*.sv sim/kit_cells.sv 2>&1 |
      grep -v "sorry: constant selects in always_\* processes are not fully supported" >> "$out/compile_other.log"
  done
  python3 - "$out/compile_other.log" <<'EOF'
import re, sys
seen = set()
for line in open(sys.argv[1]):
    found = re.match(r"([^:\s]+):(\d+): (error|sorry|assert|warning): (.*)", line)
    if not found:
        continue
    name, number, kind, text = found.groups()
    if (name, number) in seen:
        continue
    seen.add((name, number))
    try:
        source = open(name).read().splitlines()[int(number) - 1].strip()
    except (OSError, IndexError):
        source = ""
    print(f"  {name}:{number}: {source}")
    print(f"      {kind}: {text}")
EOF
  if grep -q "assert:" "$out/compile_other.log"; then
    echo "xcheck: Icarus gave up on a module at an internal assertion, so later lines of that module can be missing"
  fi
  if [ $compat -eq 0 ]; then
    echo "xcheck: --icarus-compat runs a copy with the packed arrays above declared unpacked"
  fi
  exit 1
fi
echo "xcheck: compiled with $(grep -c "sorry: constant selects" "$out/compile.log") whole-vector sensitivity notes, see $out/compile.log"
[ $build_only -eq 1 ] && exit 0

# each reset with known inputs and with x on the free inputs, two runs at a time
simulate() {
  timeout 300 vvp -n "$out/xcheck.vvp" $2 > "$out/$1.log" 2>&1
  echo $? > "$out/$1.status"
}

simulate power_up_known "+seed=1 +power_on" &
simulate power_up_free "+seed=2 +power_on +dont_care" &
wait
simulate running_known "+seed=3" &
simulate running_free "+seed=4 +dont_care" &
wait

failed=0
for run in power_up_known power_up_free running_known running_free; do
  grep "^xcheck:\|^XCHECK" "$out/$run.log" | sed "s/^/$run: /"
  status=$(cat "$out/$run.status")
  if [ "$status" = 124 ]; then
    echo "$run: timed out after 300 s"
  fi
  if [ "$status" != 0 ] || ! grep -q "^XCHECK PASS" "$out/$run.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "xcheck: FAIL, see the run logs in $out"
  exit 1
fi
echo "xcheck: PASS, in 4 runs no control output unknown after reset, data outputs known while valid"
