#!/usr/bin/env bash
# One case of an own check's fault test
# Usage: expect_case.sh NAME:STATUS:TEXT LOG COMMAND [CONDITION]
# Runs COMMAND (a shell string) with its output in LOG, and passes when it
# ends with STATUS, LOG holds TEXT (dots in the spec stand for spaces) and
# CONDITION, if given, holds too. Prints "ok:" or "wrong:" and exits 0 or 1.
set -u
spec=$1 log=$2 command=$3 condition=${4:-true}
name=${spec%%:*}
rest=${spec#*:}
want=${rest%%:*}
text=$(echo "${rest#*:}" | tr . ' ')
bash -c "$command" > "$log" 2>&1
got=$?
if [ "$got" -eq "$want" ] && grep -q -- "$text" "$log" && bash -c "$condition"; then
  echo "  ok: $name exit $got, $(grep -m1 -- "$text" "$log")"
  exit 0
fi
echo "  wrong: $name gave exit $got, wanted $want with '$text'"
exit 1
