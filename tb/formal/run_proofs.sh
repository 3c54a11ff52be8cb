#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh : proof that an RTL mutant changes no output
# ============================================================================

set -uo pipefail

usage="usage: tb/formal/run_proofs.sh OUTPUT_FOLDER [--bad]"
out=${1:?$usage}
bad=0
[ "${2:-}" = "--bad" ] && bad=1

fail() {
  echo "proofs: $*"
  echo "PROOFS FAIL"
  exit 1
}

for tool in sby yosys yosys-abc z3 python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "design.json not found, run from the project root"

mkdir -p "$out"
out=$(cd "$out" && pwd)
export PROJECT_ROOT=$PWD
export FORMAL_WORK=$out

# ----------------------------------------------------------------------------
# Edited copies of the frozen RTL
# ----------------------------------------------------------------------------

for edit in frame_rule frame_rule_bad; do
  case $edit in
    frame_rule)     file=scheduler_checked.sv ;;
    frame_rule_bad) file=scheduler_bad.sv ;;
  esac
  python3 tb/formal/mutate.py "$edit" "$out/$file" || fail "cannot write $file"
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Each task must end as expected: PASS for a proof, and anything else for a
# bad copy. The bad frame rule is false only beyond the induction depth, so
# its base case passes and its induction fails (UNKNOWN).
failures=0
prove() {
  local sby=$1 task=$2 expected=$3
  local log=$out/${sby%.sby}_$task.log
  timeout 3600 sby -f -d "$out/${sby%.sby}_$task" "tb/formal/$sby" "$task" > "$log" 2>&1
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
  [ -n "$verdict" ] || verdict=ERROR
  local time
  time=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* (\([0-9]*\)).*/\1/p' "$log" | tail -n 1)
  if [ "$verdict" = "$expected" ] || { [ "$expected" = "NOT-PASS" ] && [ "$verdict" != PASS ]; }; then
    printf "%-8s %-20s %-9s %5s s\n" "ok" "$sby $task" "$verdict" "${time:--}"
  else
    printf "%-8s %-20s %-9s %5s s, expected %s (see %s)\n" "wrong" "$sby $task" "$verdict" "${time:--}" \
      "$expected" "$log"
    failures=$((failures + 1))
  fi
}

if [ "$bad" -eq 1 ]; then
  prove frame_rule.sby bad NOT-PASS
else
  prove frame_rule.sby prove PASS
fi

[ "$failures" -eq 0 ] || fail "$failures task(s) ended otherwise than expected"
if [ "$bad" -eq 1 ]; then
  echo "proofs: no bad copy was proved, as it must be"
else
  echo "PROOFS PASS"
fi
