#!/usr/bin/env bash
# =============================================================================
# scan_sim.sh  --  scan shift simulation of the placed netlist
# =============================================================================

# usage: scripts/scan_sim.sh [PLACED_DB] [CHAIN_REPORT], from the project root
# defaults: build/harstad_skd/3_place.odb and build/harstad_skd/reports/scan_chains.rpt

set -u
design=${1:-build/harstad_skd/3_place.odb}
report=${2:-build/harstad_skd/reports/scan_chains.rpt}
work=${SCAN_WORK:-build/checks/scan}
bench=tests/scan/harstad_skd_scan_tb.sv
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "SCAN FAIL  $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ "${design##*.}" = odb ] || fail "$design is not a database (.odb)"
[ -f "$design" ] || fail "$design is missing"
[ -f "$report" ] || fail "$report is missing"
[ -d "$cells" ] || fail "no cell models in $cells"

# ---------------------------------------------------------------- inputs
# The flow may rewrite its database during a run, so copies are used.
copy() {
  [ "$1" -ef "$2" ] || cp "$1" "$2" || fail "cannot copy $1"
}
copy "$report" "$work/scan_chains.rpt"
copy "$design" "$work/placed.odb"
SCAN_DB_IN=$work/placed.odb SCAN_NETLIST=$work/scan_cone.v \
  openroad -exit -no_init -no_splash -threads 3 scripts/scan_netlist.tcl > "$work/scan_netlist.log" 2>&1 \
  || { tail -5 "$work/scan_netlist.log"; fail "openroad could not write the netlist, see $work/scan_netlist.log"; }
grep '^scan_netlist:' "$work/scan_netlist.log"

# ---------------------------------------------------------------- chain lengths
plusargs=$(awk '
  /^chain +length/ { table = 1; next }
  table && /^[0-9]+ +[0-9]+ / { printf "+length%d=%d ", $1, $2; count++; next }
  table { exit }
  END { if (count != 8) exit 1 }' "$work/scan_chains.rpt") \
  || fail "the chain report does not list eight chains"
echo "chains: $plusargs"

# A flow run rewrites the report at global placement and the database later,
# so the two can disagree while it runs.
in_chains=$(echo "$plusargs" | tr ' ' '\n' | awk -F= '{ total += $2 } END { print total }')
in_database=$(sed -n 's/^scan_netlist: \([0-9]*\) scan flops.*/\1/p' "$work/scan_netlist.log")
[ "$in_chains" = "$in_database" ] \
  || fail "the chain report holds $in_chains flops and the database $in_database"

# ---------------------------------------------------------------- cell models
# The models hold only the RVT cells, and the L and SL cells share their
# functions, so the netlist copy is mapped onto RVT names.
sed -E 's/_ASAP7_75t_(L|SL|SRAM) /_ASAP7_75t_R /' "$work/scan_cone.v" > "$work/netlist_rvt.v"

# The copy of the sequential models gives every flop output 20 ps, because in
# zero delay the last core flop of a chain could race the AXI4-Lite flop after
# it, which is clocked one gate later. It also drops the gates that only feed
# timing-check conditions, which Icarus ignores, to halve the run time.
sequential=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -1)
[ -n "$sequential" ] || fail "no sequential cell models in $cells"
sed -E -e 's/^(\s*)buf \((Q|QN), /\1buf #0.02 (\2, /' \
  -e '/\/\/ Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' "$sequential" > "$work/seq_cells.v"
grep -q 'buf #0.02 (QN' "$work/seq_cells.v" || fail "flop outputs not found in $sequential"
models=("$work/seq_cells.v" "$cells"/empty.v sim/models/*.sv)
for file in "$cells"/asap7sc7p5t_*.v; do
  [ "$file" = "$sequential" ] || models+=("$file")
done

# ---------------------------------------------------------------- build and run
iverilog -g2012 -o "$work/scan.vvp" -s harstad_skd_scan_tb \
  "$bench" "$work/netlist_rvt.v" "${models[@]}" > "$work/build.log" 2>&1 \
  || { grep -i error "$work/build.log" | head -20; fail "Icarus could not build the netlist, see $work/build.log"; }
timeout 300 vvp -n "$work/scan.vvp" $plusargs > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN)' "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "vvp exited with status $status"
grep -q '^SCAN FAIL' "$work/run.log" && exit 1
grep -q '^SCAN PASS$' "$work/run.log" || fail "no verdict, see $work/run.log"
exit 0
