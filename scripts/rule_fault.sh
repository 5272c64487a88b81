#!/bin/sh
# ============================================================================
# rule_fault.sh : planted rule faults on a routed database
# ============================================================================
# Run as: scripts/rule_fault.sh <routed odb> <work folder>
# Every planted copy must raise its rule's count above the clean database's.
set -u
base=$1
work=$2
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
mkdir -p "$work"

count() {
  sed -n "s/^rule $1 .* \([0-9][0-9]*\) violations.*/\1/p" "$2"
}

beside() {
  sed -n "s/^ *\([0-9][0-9]*\) trunk shapes below .* from a reserved track$/\1/p" "$1"
}

CHECK_DB=$base $openroad scripts/rule_report.tcl > "$work/clean.txt"
grep "^rule [13] \|trunk shapes below .* from a reserved track$" "$work/clean.txt"

status=0
for entry in track_wire:3 track_near:3 trunk_metal3:1 trunk_patch:1 trunk_single:1 trunk_track:1; do
  fault=${entry%:*}
  rule=${entry#*:}
  if ! CHECK_DB=$base FAULT_DB=$work/$fault.odb FAULT=$fault \
      $openroad tests/cases/plant_routed_fault.tcl > "$work/$fault.log" 2>&1; then
    echo "$fault: not planted"
    tail -5 "$work/$fault.log"
    status=1
    continue
  fi
  grep "^planted" "$work/$fault.log"
  CHECK_DB=$work/$fault.odb $openroad scripts/rule_report.tcl > "$work/$fault.txt"
  result=$?
  before=$(count "$rule" "$work/clean.txt")
  after=$(count "$rule" "$work/$fault.txt")
  if [ "$result" -ne 0 ] && [ -n "$before" ] && [ -n "$after" ] && [ "$after" -gt "$before" ]; then
    echo "$fault: caught, rule $rule from $before to $after violations"
  else
    echo "$fault: missed, rule $rule from ${before:-?} to ${after:-?} violations, exit $result"
    status=1
  fi

  # The trunk beside a reserved track is clear of other metal, so its whole
  # rise must come from the reserved-track clause.
  if [ "$fault" = trunk_track ]; then
    near_before=$(beside "$work/clean.txt")
    near_after=$(beside "$work/$fault.txt")
    if [ -n "$before" ] && [ -n "$after" ] && [ -n "$near_before" ] && [ -n "$near_after" ] \
        && [ "$near_after" -gt "$near_before" ] \
        && [ $((after - before)) -eq $((near_after - near_before)) ]; then
      echo "$fault: reserved-track clause from $near_before to $near_after shapes"
    else
      echo "$fault: reserved-track clause from ${near_before:-?} to ${near_after:-?} shapes, not the whole rise of rule 1"
      status=1
    fi
  fi
  rm -f "$work/$fault.odb"
done
exit $status
