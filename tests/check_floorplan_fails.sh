#!/usr/bin/env bash
# Floorplan check on bad and real databases
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/check_floorplan
for name in CHECK_OUTLINE CHECK_RESULTS CHECK_WORK; do
  if [[ -z ${!name:-} ]]; then
    echo "check_floorplan_fails: $name is not given"
    exit 2
  fi
done
outline=$CHECK_OUTLINE
results=$CHECK_RESULTS
work=$CHECK_WORK
mkdir -p "$work"
failures=0

# Run the check and compare its verdict with the expected one
run_check() {
  local name=$1 level=$2 database=$3 expected=$4 item=$5
  local log=$work/$name.log
  echo "check_floorplan_fails: $name ($level, $outline outline), expecting $expected"
  CHECK_LEVEL=$level CHECK_OUTLINE=$outline CHECK_DB=$database CHECK_MAX_ROUTING_LAYER=Metal5 \
    openroad -exit -no_init -no_splash "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
  local status=$?
  if [[ $expected == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "all items passed" "$log"; then
      echo "  ok: exit 0"
      return
    fi
  elif [[ $status -ne 0 ]] && grep -q "^FAIL $item" "$log"; then
    echo "  ok: exit $status, $(grep -m1 "^FAIL $item" "$log")"
    return
  fi
  echo "  wrong: exit $status, see $log"
  failures=$((failures + 1))
}

# Write a bad copy of a database
mutate() {
  local script=$1 source=$2 target=$3
  SOURCE_DB=$source TARGET_DB=$target openroad -exit -no_init -no_splash "$cases/$script" > "$target.log" 2>&1 \
    || { echo "check_floorplan_fails: $script did not write $target"; failures=$((failures + 1)); }
}

partition=$results/channel_group/base/3_place.odb
top=$results/channelizer/base/3_place.odb
for database in "$partition" "$top"; do
  if [[ ! -f $database ]]; then
    echo "check_floorplan_fails: $database is missing"
    exit 1
  fi
done

# Real databases
run_check partition channel_group "$partition" pass ""
run_check top channelizer "$top" pass ""

# Bank turned to MX
mutate turn_bank.tcl "$partition" "$work/turn_bank.odb"
run_check turn_bank channel_group "$work/turn_bank.odb" fail "bank orientation"

# Keep-out moved west
mutate move_keepout.tcl "$top" "$work/move_keepout.odb"
run_check move_keepout channelizer "$work/move_keepout.odb" fail "keepout_position"

# Outline narrowed until the corridor is under 130 um
# The released top is narrowed to 2,611 um, the 1.4:1 width of 430 um
# partitions, and the compact one to 3,350 um, a corridor of 112 um.
case $outline in
  release) narrow=2611 ;;
  compact) narrow=3350 ;;
  *) echo "check_floorplan_fails: no narrowed width for the $outline outline"; exit 2 ;;
esac
NARROW_WIDTH=$narrow mutate narrow_outline.tcl "$top" "$work/narrow_outline.odb"
run_check narrow_outline channelizer "$work/narrow_outline.odb" fail "corridor"

# Scan pins on the released span in the compact die
if [[ $outline == compact ]]; then
  mutate released_scan_span.tcl "$top" "$work/released_scan_span.odb"
  run_check released_scan_span channelizer "$work/released_scan_span.odb" fail "column_pins"
fi

if [[ $failures -gt 0 ]]; then
  echo "check_floorplan_fails: FAIL ($failures cases wrong)"
  exit 1
fi
echo "check_floorplan_fails: PASS"
