#!/usr/bin/env bash
# =============================================================================
# check_faults.sh  --  each project check caught on a planted fault
# =============================================================================

# usage: scripts/check_faults.sh PLACED_DB [FLOORPLAN_DB], from the project root
# SDC_FILES as for the flow (default constraints/harstad_skd.sdc)

set -u
placed=${1:?usage: scripts/check_faults.sh PLACED_DB [FLOORPLAN_DB]}
floorplan=${2:-}
sdc=${SDC_FILES:-constraints/harstad_skd.sdc}
work=build/check_faults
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

exit $missed
