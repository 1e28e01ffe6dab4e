#!/usr/bin/env bash
# =============================================================================
# xprop_sim.sh  --  four-state RTL simulation of reset in Icarus
# =============================================================================

# usage: scripts/xprop_sim.sh [FILE...], from the project root
# A FILE replaces the design file of the same name, to run a modified copy.

set -u
work=${XPROP_WORK:-build/checks/xprop}
bench=tests/xprop/harstad_skd_xprop_tb.sv
icg_model=tests/xprop/icg_asap7_model.v
mkdir -p "$work"

fail() {
  echo "XPROP FAIL  $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"

# ---------------------------------------------------------------- sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
sources=()
for file in $files; do
  for replacement in "$@"; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
  done
  [ -f "$file" ] || fail "$file is missing"
  sources+=("$file")
done
for replacement in "$@"; do
  [[ " ${sources[*]} " == *" $replacement "* ]] || fail "$replacement replaces no design file"
done
models=(sim/models/*.sv)
[ -f "${models[0]}" ] || fail "no SRAM models in sim/models"

# ---------------------------------------------------------------- build
# Icarus prints a "sorry" for every constant select in always_comb and then
# builds a process that is sensitive to the whole vector, which is harmless.
iverilog -g2012 -o "$work/xprop.vvp" -s harstad_skd_xprop_tb \
  "${sources[@]}" "${models[@]}" "$icg_model" "$bench" > "$work/build.log" 2>&1
status=$?
grep -v -e 'sorry: constant selects in always_\* processes' -e 'cannot be synthesized' \
  -e 'to be synthesized in an always_comb' "$work/build.log" > "$work/build_findings.log"
if [ $status -ne 0 ] || grep -q 'error' "$work/build_findings.log"; then
  awk '/error/ { print; more = 1; next } more && /: +: / { print; next } { more = 0 }' \
    "$work/build_findings.log" | head -20
  fail "Icarus could not build the design, see $work/build.log"
fi

# ---------------------------------------------------------------- run
timeout 120 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "vvp exited with status $status"
grep -q -E '^(ERROR|FATAL)' "$work/run.log" && fail "an assertion fired, see $work/run.log"
grep -q '^XPROP FAIL' "$work/run.log" && exit 1
grep -q '^XPROP PASS$' "$work/run.log" || fail "no verdict, see $work/run.log"
exit 0
