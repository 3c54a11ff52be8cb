#!/usr/bin/env bash
# ============================================================================
# run_reset_skew.sh : gate-level bridge with skewed resets in the block
# ============================================================================

set -uo pipefail

usage="usage: run_reset_skew.sh [--rtl RTL_FOLDER] OUTPUT_FOLDER [SEED ...]"
rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:?$usage}
  shift 2
fi
out=${1:?$usage}
shift
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 4)

jobs=${RESET_SKEW_JOBS:-4}
run_timeout=${RESET_SKEW_TIMEOUT:-300}

error() {
  echo "reset_skew: $*"
  echo "RESET SKEW ERROR"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in yosys yosys-config iverilog vvp python3 timeout awk; do
  command -v "$tool" > /dev/null || error "$tool not found"
done

# Icarus 12 leaves the delayed pins of the kit's clock gate models undriven
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || error "Icarus Verilog 13 or later is required"

[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"
[ -f design.json ] || error "design.json not found, run from the project root"
[ -d "$rtl_dir" ] || error "missing RTL folder $rtl_dir"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
simcells=$(yosys-config --datdir)/simcells.v
skew_cells=tb/reset_skew/skew_cells.sv
testbench=tb/reset_skew_tb.sv

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 1 ] || error "design.json has no file list"
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
[ ${#macros[@]} -gt 1 ] || error "design.json has no macro list"

mkdir -p "$out" || error "cannot create $out"
rm -f "$out"/seed_*.log "$out/summary.txt" "$out/config_bridge.v" "$out/reset_skew.vvp"

# ----------------------------------------------------------------------------
# Bridge netlist
# ----------------------------------------------------------------------------

# Every flop is legalized to the three Yosys cells below, so each one of the
# async-reset flops meets its reset through its own cell model
bridge_sources=("$rtl_dir/config_bridge.sv" "$rtl_dir/synchronizer.sv")
for file in "${bridge_sources[@]}"; do
  [ -f "$file" ] || error "missing $file"
done

yosys -q -l "$out/yosys.log" -p "
  read_slang ${bridge_sources[*]} --top config_bridge
  hierarchy -top config_bridge
  proc
  flatten
  opt
  techmap
  opt
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
  opt_clean
  stat
  write_verilog -noattr -noexpr $out/config_bridge.v
" > /dev/null 2>&1 || { tail -20 "$out/yosys.log"; error "synthesis of the bridge failed"; }
grep -q '^module config_bridge(' "$out/config_bridge.v" || error "the netlist has no module config_bridge"

skewed=$(grep -c '^ *\\\$_DFF_PN[01]_ ' "$out/config_bridge.v")
[ "$skewed" -gt 0 ] || error "the netlist has no flop with an asynchronous reset"
echo "reset_skew: bridge netlist with $skewed flops on a skewed reset"

# The remaining cell types come from Yosys's own models
mapfile -t cell_types < <(grep -o '^ *\\\$_[A-Z0-9_]*_ ' "$out/config_bridge.v" | tr -d ' \\' | sort -u)
wanted=""
for type in "${cell_types[@]}"; do
  case $type in
    '$_DFF_PN0_'|'$_DFF_PN1_') ;;
    *) wanted="$wanted $type" ;;
  esac
done
awk -v wanted="$wanted" '
  BEGIN { count = split(wanted, list, " "); for (i = 1; i <= count; i++) keep["\\" list[i]] = 1 }
  /^module / { name = $2; sub(/\(.*/, "", name); copying = (name in keep); if (copying) found[name] = 1 }
  copying { print }
  /^endmodule/ { copying = 0 }
  END { for (name in keep) if (!(name in found)) { print "missing " name > "/dev/stderr"; status = 1 } exit status }
' "$simcells" > "$out/yosys_cells.v" || error "cell models missing from $simcells"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

sources=()
for file in "${files[@]}"; do
  case $file in
    rtl/config_bridge.sv) sources+=("$out/config_bridge.v") ;;
    rtl/*) sources+=("$rtl_dir/${file#rtl/}") ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$out/yosys_cells.v" "$skew_cells" "$testbench")
for macro in "${macros[@]}"; do
  sources+=("$srams/$macro.v")
done
sources+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

for file in "${sources[@]}"; do
  [ -f "$file" ] || error "missing $file"
done

# FUNCTIONAL selects the untimed branch of the SRAM models
iverilog -g2012 -DFUNCTIONAL -s reset_skew_tb -o "$out/reset_skew.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 ||
  { grep -v "ifnone" "$out/compile.log" | head -20; error "compilation failed, see $out/compile.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run per seed, at most $jobs at a time
run_seed() {
  local seed=$1
  local log=$out/seed_$seed.log
  timeout "$run_timeout" vvp -n "$out/reset_skew.vvp" +seed="$seed" > "$log" 2>&1
  echo "vvp exit $?" >> "$log"
}

start=$(date +%s)
running=0
for seed in "${seeds[@]}"; do
  run_seed "$seed" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
echo "reset_skew: ${#seeds[@]} seeds in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Status 1 is kept for a reported violation, so that the bad target can tell
# it from a run that could not be judged (status 2)

failed=0
for seed in "${seeds[@]}"; do
  log=$out/seed_$seed.log
  status=$(tail -n 1 "$log" | sed -n 's/^vvp exit \([0-9]*\)$/\1/p')
  verdict=$(grep -E '^RESET SKEW (PASS|FAIL|ERROR)$' "$log" | tail -n 1)
  [ "$status" = 124 ] && error "seed $seed timed out after $run_timeout s, see $log"
  [ "$status" = 0 ] || error "vvp exited with status $status on seed $seed, see $log"
  case $verdict in
    "RESET SKEW PASS") ;;
    "RESET SKEW FAIL") failed=1 ;;
    "RESET SKEW ERROR") grep '^ERROR' "$log" | head -5; error "seed $seed could not run, see $log" ;;
    *) error "no verdict from seed $seed, see $log" ;;
  esac
done

logs=()
for seed in "${seeds[@]}"; do
  logs+=("$out/seed_$seed.log")
done

for number in 1 2 3; do
  cat "${logs[@]}" | awk -v number="$number" '
    $1 == "scenario" && $2 == number ":" && $4 == "trials," { trials += $3; failed += $5 }
    END { printf "scenario %d: %d trials, %d failed\n", number, trials, failed }'
done | tee "$out/summary.txt"

# Outcomes of the passing trials, summed over the seeds
cat "${logs[@]}" | awk '
  $1 == "outcome" { done += $2; undone += $3; okay += $4; slverr += $5 }
  END {
    printf "writes cut by the configuration reset: %d performed, %d not performed\n", done, undone
    printf "reads across the core reset: %d OKAY, %d SLVERR\n", okay, slverr
  }' | tee -a "$out/summary.txt"

if [ "$failed" -ne 0 ]; then
  for number in 1 2 3; do
    grep -h "^VIOLATION scenario $number " "${logs[@]}" | head -n 4
  done
  echo "RESET SKEW FAIL"
  exit 1
fi
echo "RESET SKEW PASS"
exit 0
