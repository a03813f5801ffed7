#!/usr/bin/env bash
# ==========================================================================
# reset_xcheck.sh -- four-state reset simulation of the top netlist
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

work=build/dft/reset_xcheck
while getopts "w:" option; do
  case $option in
    w) work=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))

netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ $# -gt 0 ] && shift
plusargs=("$@")
[ ${#netlists[@]} -ge 1 ] || fail "usage: scripts/reset_xcheck.sh [-w WORK] NETLIST [BLOCK_NETLIST ...] [-- PLUSARGS]
  WORK defaults to build/dft/reset_xcheck"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing file $file"
done
for command in yosys iverilog vvp gunzip; do
  command -v $command > /dev/null || fail "$command is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

source scripts/cell_models.sh || fail "cannot read scripts/cell_models.sh"
cell_models "$work"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# SRAM models, replaceable through SRAM_MODELS
read -r -a sram_models <<< "${SRAM_MODELS:-$(echo sim/fakeram7_*.sv)}"
for file in "${sram_models[@]}"; do
  [ -s "$file" ] || fail "missing SRAM model $file"
done

iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
  scripts/reset_xcheck_tb.v "$work/cells.v" "${sram_models[@]}" "${netlists[@]}" \
  > "$work/iverilog.log" 2>&1 || { tail -n 20 "$work/iverilog.log"; fail "iverilog could not build the simulation"; }

start=$(date +%s)
vvp -n "$work/reset_xcheck.vvp" "${plusargs[@]}" > "$work/vvp.log" 2>&1
status=$?
grep -vE '^(VCD|.*\$finish called)' "$work/vvp.log"
echo "simulated in $(( $(date +%s) - start )) s, log in $work/vvp.log"

[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -cE '(PASS|FAIL)$' "$work/vvp.log")" -ge 6 ] || fail "not every control output was reported"
grep '^RESET XCHECK' "$work/vvp.log" | tail -n 1 | grep -qx 'RESET XCHECK PASS' || exit 1
