#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh -- scan shift simulation of a final netlist
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

chains=
work=
while getopts "c:w:" option; do
  case $option in
    c) chains=$OPTARG ;;
    w) work=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh [-c CHAINS] [-w WORK] LEVEL NETLIST [BLOCK_NETLIST ...]
  CHAINS defaults to build/LEVEL/scan_chains.txt and WORK to build/dft/scan_shift_LEVEL"

level=$1
netlists=("${@:2}")
chains=${chains:-build/$level/scan_chains.txt}
work=${work:-build/dft/scan_shift_$level}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "${netlists[@]}" "$chains"; do
  [ -s "$file" ] || fail "missing file $file"
done
for command in yosys iverilog vvp gunzip awk; do
  command -v $command > /dev/null || fail "$command is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

source scripts/cell_models.sh || fail "cannot read scripts/cell_models.sh"
cell_models "$work"

# --------------------------------------------------------------------------
# Chains and ports
# --------------------------------------------------------------------------

awk 'NR > 1 && NF >= 3 { printf "%x\n", $3 }' "$chains" > "$work/lengths.hex"
chain_count=$(wc -l < "$work/lengths.hex")
longest=$(awk 'NR > 1 && $3 > longest { longest = $3 } END { print longest + 0 }' "$chains")
[ "$chain_count" -gt 0 ] && [ "$longest" -gt 0 ] || fail "no chains in $chains"

# The instance ties every functional input to 0 and drives every clock
# port from the test clock, as in shift mode.
awk -v top="$level" -v tick="'" '
  $1 == "module" { inside = ($2 == top || $2 ~ "^" top "\\(") }
  inside && ($1 == "input" || $1 == "output") {
    sub(/;.*/, "")
    name = $NF
    width = 1
    if ($2 ~ /^\[/) {
      split(substr($2, 2, length($2) - 2), range, ":")
      width = range[1] - range[2] + 1
    }
    if ($1 == "output") {
      value = (name == "scan_out") ? "scan_out" : ""
    } else if (name ~ /clk$/) {
      value = "clock"
    } else if (name == "scan_en") {
      value = "scan_enable"
    } else if (name == "scan_in") {
      value = "scan_in"
    } else {
      value = width tick "b0"
    }
    if (name == "scan_in" || name == "scan_out") {
      scan_width[name] = width
    }
    connections = connections sprintf("%s    .%s(%s)", count++ ? ",\n" : "", name, value)
  }
  inside && $1 == "endmodule" { exit }
  END {
    if (count == 0) {
      exit 1
    }
    printf "  %s dut (\n%s\n  );\n", top, connections
    printf "// scan_in %d scan_out %d\n", scan_width["scan_in"], scan_width["scan_out"]
  }
' "${netlists[0]}" > "$work/instance.vh" || fail "no module $level in ${netlists[0]}"

read -r in_width out_width < <(awk '/^\/\/ scan_in/ { print $3, $5 }' "$work/instance.vh")
[ "$in_width" = "$chain_count" ] && [ "$out_width" = "$chain_count" ] \
  || fail "$chains lists $chain_count chains, $level has scan_in[$in_width] and scan_out[$out_width]"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# SRAM models, replaceable through SRAM_MODELS
read -r -a sram_models <<< "${SRAM_MODELS:-$(echo sim/fakeram7_*.sv)}"
for file in "${sram_models[@]}"; do
  [ -s "$file" ] || fail "missing SRAM model $file"
done

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  -P scan_shift_tb.CHAINS="$chain_count" -P scan_shift_tb.LONGEST="$longest" \
  scripts/scan_shift_tb.v "$work/cells.v" "${sram_models[@]}" "${netlists[@]}" \
  > "$work/iverilog.log" 2>&1 || { tail -n 20 "$work/iverilog.log"; fail "iverilog could not build the simulation"; }

start=$(date +%s)
vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.hex" > "$work/vvp.log" 2>&1
status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/vvp.log"
echo "simulated in $(( $(date +%s) - start )) s, log in $work/vvp.log"

[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -c '^chain' "$work/vvp.log")" -eq "$chain_count" ] || fail "not every chain was reported"
grep '^SCAN SHIFT' "$work/vvp.log" | tail -n 1 | grep -qx 'SCAN SHIFT PASS' || exit 1
