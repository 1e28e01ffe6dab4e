#!/usr/bin/env bash
# =============================================================================
# check_faults.sh  --  each project check caught on a planted fault
# =============================================================================

# usage: scripts/check_faults.sh PLACED_DB [FLOORPLAN_DB [FINAL_DB]], from the project root
# SDC_FILES as for the flow (default constraints/harstad_skd.sdc); a FINAL_DB
# adds the final-database cases, with its extraction beside it (.spef)

set -u
placed=${1:?usage: scripts/check_faults.sh PLACED_DB [FLOORPLAN_DB [FINAL_DB]]}
floorplan=${2:-}
final=${3:-}
sdc=${SDC_FILES:-constraints/harstad_skd.sdc}
work=${FAULT_WORK:-build/check_faults}
openroad="openroad -no_init -no_splash -threads 3 -exit"
mkdir -p "$work"
missed=0

# ---------------------------------------------------------------- good database
if ! CHECK_DB=$placed CHECK_FLOORPLAN_DB=${floorplan:-$placed} $openroad scripts/check_floorplan.tcl > "$work/good_floorplan.log" 2>&1; then
  echo "FAIL  good database fails check_floorplan, see $work/good_floorplan.log"
  missed=1
fi
if ! CHECK_DB=$placed SDC_FILES=$sdc $openroad scripts/check_constraints.tcl > "$work/good_constraints.log" 2>&1; then
  echo "FAIL  good database fails check_constraints, see $work/good_constraints.log"
  missed=1
fi
[ $missed -eq 0 ] && echo "PASS  good database passes both checks"

# ---------------------------------------------------------------- bad constraints
sed 's/m_out_tready axil_phase}/m_out_tready axil_phase_in}/' "$sdc" > "$work/sdc_unmatched.sdc"
sed '/^set_input_delay.*select_inputs$/d' "$sdc" > "$work/sdc_unconstrained.sdc"

# ---------------------------------------------------------------- faults
# fault, check, item that must fail
cases="
macro_rotated      floorplan    macro_orientation
macro_outside      floorplan    macro_placement
macro_overlap      constraints  macros_legal
channel_open       floorplan    macro_channels
macros_removed     floorplan    utilization
outline_stretched  floorplan    outline_ratio
pin_east           floorplan    pin_sides
pins_swapped       floorplan    west_order
pin_far_east       floorplan    pin_span
chain_broken       floorplan    scan_chain_links
layer_high         floorplan    signal_layers
supply_open        constraints  supply_pins
sdc_unmatched      constraints  sdc_read
sdc_unconstrained  constraints  check_setup
"

while read -r fault check expected; do
  [ -z "$fault" ] && continue
  log=$work/$fault.log
  db=$placed
  fault_sdc=$sdc
  case $fault in
    sdc_*)
      fault_sdc=$work/$fault.sdc ;;
    *)
      db=$work/$fault.odb
      if ! FAULT=$fault FAULT_DB_IN=$placed FAULT_DB_OUT=$db $openroad scripts/plant_fault.tcl > "$work/$fault.plant.log" 2>&1 || [ ! -f "$db" ]; then
        echo "FAIL  $fault could not be planted, see $work/$fault.plant.log"
        missed=1
        continue
      fi ;;
  esac

  if CHECK_DB=$db SDC_FILES=$fault_sdc $openroad scripts/check_$check.tcl > "$log" 2>&1; then
    echo "FAIL  $fault passed check_$check"
    missed=1
  elif grep -q "^FAIL  $expected " "$log"; then
    echo "PASS  $fault caught by check_$check: $(grep -m1 "^FAIL  $expected " "$log" | sed 's/^FAIL  //; s/  */ /g')"
  else
    echo "FAIL  $fault failed check_$check, but not on $expected, see $log"
    missed=1
  fi
done <<< "$cases"

# ---------------------------------------------------------------- final database
# The clock, final floorplan and view scripts, each on its good run and on
# a fault planted in the routed database. A check script must fail on its
# item, and a view script must stop with its message.
if [ -z "$final" ]; then
  exit $missed
fi
spef=${final%.odb}.spef
for file in "$final" "$spef" "$floorplan"; do
  [ -f "$file" ] || { echo "FAIL  final-database cases need $file"; exit 1; }
done

final_check() {
  local kind=$1 db=$2 log=$3
  case $kind in
    clock)
      CLOCK_DB=$db CLOCK_SPEF=$spef CLOCK_MODE=func CLOCK_CORNER=TT CLOCK_TREE_DB=$(dirname "$final")/4_1_cts_tree.odb \
        CLOCK_REPAIR_DB=$(dirname "$final")/4_cts.odb $openroad scripts/check_clock_tree.tcl ;;
    floorplan)
      CHECK_DB=$db CHECK_FLOORPLAN_DB=$floorplan $openroad scripts/check_floorplan.tcl ;;
    abstract)
      VIEW_DB=$db VIEW_LEF=$log.lef $openroad scripts/write_abstract.tcl ;;
    pin_order)
      VIEW_DB=$db VIEW_PINS=$log.csv $openroad scripts/write_pin_order.tcl ;;
    liberty)
      VIEW_DB=$db VIEW_SPEF=$spef VIEW_CORNER=TT VIEW_WORK=$work VIEW_LIB=$log.lib \
        $openroad scripts/write_timing_view.tcl ;;
  esac > "$log" 2>&1
}

# fault, script, item that must fail or message that must stop it
final_cases="
clock_port_delay  clock      port_spread_s_val
wire_high         floorplan  routed_layers
pin_moved         floorplan  pin_positions
pin_unplaced      abstract   irq has no shape
pin_unplaced      pin_order  irq has 0 pin shapes
clock_port_open   liberty    without an arc
"

# The good database passes every item under test, and each view is written.
declare -A good_status planted
while read -r fault kind expected; do
  [ -z "$fault" ] && continue
  log=$work/good_final_$kind.log
  if [ -z "${good_status[$kind]:-}" ]; then
    final_check $kind "$final" "$log"
    good_status[$kind]=$?
  fi
  case $kind in
    clock|floorplan)
      grep -q "^PASS  $expected " "$log" \
        || { echo "FAIL  good final database fails $expected, see $log"; missed=1; } ;;
    *)
      [ "${good_status[$kind]}" -eq 0 ] \
        || { echo "FAIL  good final database stops the $kind script, see $log"; missed=1; } ;;
  esac
done <<< "$final_cases"

while read -r fault kind expected; do
  [ -z "$fault" ] && continue
  db=$work/$fault.odb
  log=$work/${fault}_$kind.log
  if [ -z "${planted[$fault]:-}" ]; then
    planted[$fault]=1
    rm -f "$db"
    if ! FAULT=$fault FAULT_DB_IN=$final FAULT_DB_OUT=$db $openroad scripts/plant_final_fault.tcl > "$work/$fault.plant.log" 2>&1 || [ ! -f "$db" ]; then
      echo "FAIL  $fault could not be planted, see $work/$fault.plant.log"
      missed=1
      continue
    fi
  fi

  if final_check $kind "$db" "$log"; then
    echo "FAIL  $fault passed the $kind script"
    missed=1
  elif grep -q "^FAIL  $expected " "$log"; then
    echo "PASS  $fault caught by the $kind script: $(grep -m1 "^FAIL  $expected " "$log" | sed 's/^FAIL  //; s/  */ /g')"
  elif grep -q "^Error.*$expected" "$log"; then
    echo "PASS  $fault caught by the $kind script: $(grep -m1 "^Error.*$expected" "$log" | sed 's/^Error: [^ ]* [0-9]* //')"
  else
    echo "FAIL  $fault failed the $kind script, but not on $expected, see $log"
    missed=1
  fi
done <<< "$final_cases"

exit $missed
