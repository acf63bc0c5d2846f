#!/bin/bash
# the reset sweep of reset_uwb must fail when the decisions that it aims at come 3 cycles later than predicted
set -u
cd "${PROJECT_DIR:-$(pwd)}"
bench=${1:-build/signoff/function/bench/obj/bench}
bad_dir=${BAD_DIR:-build/reset_sweep_bad}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
test -x "$bench" || { echo "reset_sweep_bad: FAIL, no bench binary at $bench (run make bench first)"; exit 1; }
cp tests/cases/reset_uwb/*.hex "$bad_dir/"
python3 - "$bad_dir/decisions.hex" <<'PY'
import sys
path = sys.argv[1]
words = [int(line, 16) for line in open(path) if line.strip()]
seen = set()
for i in range(1, len(words)):
    channel = (words[i] >> 37) & 7
    if channel in seen:
        words[i] += 3 << 40
    seen.add(channel)
open(path, "w").write("".join("%016x\n" % w for w in words))
PY
"$bench" +verilator+seed+1 +test=reset_uwb +case_dir="$bad_dir" +period_ns=1 > "$bad_dir/bad.log" 2>&1
grep "resets swept" "$bad_dir/bad.log"
if grep -q "^BENCH PASS" "$bad_dir/bad.log" || ! grep -q "BENCH FAIL.*resets landed in" "$bad_dir/bad.log"; then
  echo "reset_sweep_bad: FAIL, the sweep count passed a case whose decisions it misses"
  exit 1
fi
echo "reset_sweep_bad: the sweep count rejected the moved decisions"
