#!/usr/bin/env bash
# ==========================================================================
# mbist_engine.sh -- MBIST of the 24 SRAMs on the final netlists
# ==========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "MBIST ENGINE FAIL: $*"
  exit 1
}

work=build/dft/mbist_engine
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
[ ${#netlists[@]} -eq 2 ] || fail "usage: scripts/mbist_engine.sh [-w WORK] TOP_NETLIST SLICE_NETLIST [-- CASE ...]
  WORK defaults to build/dft/mbist_engine. A CASE is one argument of the
  form 'NAME EXPECTED [PLUSARG ...]', and cases given replace the built-in ones."
top_netlist=${netlists[0]}
slice_netlist=${netlists[1]}

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

# EXPECTED lists the banks that must fail, as slice<s>.bank<b> or
# matrix<r>, joined by commas, or none. A coupling fault is written
# SUFFIX:AGGRESSOR:VICTIM:BIT:KIND. Each is placed where March C- finds
# it, with the aggressor's write falling between the victim's own write
# and its next read, and forcing the value that read does not expect.
cases=(
  "clean           none          "
  "stuck_slice     slice2.bank1  +sram_fault=u_slice2.u_bank1.u_macro +sram_fault_bit=200"
  "stuck_matrix    matrix6       +sram_fault=u_solver.u_bank6.u_sram.u_macro +sram_fault_bit=63"
  "coupling_slice  slice0.bank3  +sram_coupling0=u_slice0.u_bank3.u_macro:50:5:255:fall1"
  "coupling_matrix matrix5       +sram_coupling0=u_solver.u_bank5.u_sram.u_macro:17:90:40:rise0"
  "several         slice1.bank2,slice3.bank0,matrix0,matrix2 +sram_fault=u_solver.u_bank2.u_sram.u_macro +sram_fault_bit=0 +sram_coupling0=u_slice3.u_bank0.u_macro:0:63:128:rise1 +sram_coupling1=u_slice1.u_bank2.u_macro:40:39:7:fall0 +sram_coupling2=u_solver.u_bank0.u_sram.u_macro:127:0:1:rise0"
)
[ $# -gt 0 ] && cases=("$@")

# result bit 4 s + b is bank b of slice s, 16 + r is matrix bank r
mask_of() {
  local mask=0 name
  [ "$1" = none ] && { printf '%06x\n' 0; return 0; }
  for name in ${1//,/ }; do
    if [[ $name =~ ^slice([0-3])\.bank([0-3])$ ]]; then
      mask=$(( mask | 1 << (4 * BASH_REMATCH[1] + BASH_REMATCH[2]) ))
    elif [[ $name =~ ^matrix([0-7])$ ]]; then
      mask=$(( mask | 1 << (16 + BASH_REMATCH[1]) ))
    else
      return 1
    fi
  done
  printf '%06x\n' $mask
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$top_netlist" "$slice_netlist" tb/mbist_engine_tb.v; do
  [ -s "$file" ] || fail "missing file $file"
done
for command in yosys iverilog vvp gunzip timeout sha256sum; do
  command -v $command > /dev/null || fail "$command is not installed"
done

grep -q '^module rs_engine\b' "$top_netlist" || fail "no module rs_engine in $top_netlist"
grep -q '^module rs_slice\b' "$slice_netlist" || fail "no module rs_slice in $slice_netlist"
count=$(grep -cE '^ *rs_slice u_slice[0-3] ' "$top_netlist")
[ "$count" -eq 4 ] || fail "$top_netlist holds $count slices, not 4"
count=$(grep -cE '^ *fakeram7_128x64 ' "$top_netlist")
[ "$count" -eq 8 ] || fail "$top_netlist holds $count fakeram7_128x64, not 8"
count=$(grep -cE '^ *fakeram7_64x256 ' "$slice_netlist")
[ "$count" -eq 4 ] || fail "$slice_netlist holds $count fakeram7_64x256, not 4"

for file in "$top_netlist" "$slice_netlist"; do
  echo "netlist $file  sha256 $(sha256sum "$file" | cut -c1-16)"
done
mkdir -p "$work" || fail "cannot create $work"

# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

start=$(date +%s)
source scripts/cell_models.sh || fail "cannot read scripts/cell_models.sh"
cell_models "$work"
[ -s "$work/cells.v" ] || fail "no cell models in $work/cells.v"

# Flip-flops and clock-gate latches start from a random state, as after
# power-up. The toggles of the reset handshake have no reset by design, so
# from an unknown start they would hold STATUS.core_reset unknown forever.
sed -E 's/^( *)reg (IQN|IQ|enable);$/\1reg \2;\n\1initial \2 = $random;/' "$work/cells.v" > "$work/cells_start.v"
[ "$(grep -c 'initial' "$work/cells_start.v")" -gt 0 ] || fail "no state found in $work/cells.v"

# SRAM models, replaceable through SRAM_MODELS
read -r -a sram_models <<< "${SRAM_MODELS:-sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv}"
for file in "${sram_models[@]}"; do
  [ -s "$file" ] || fail "missing SRAM model $file"
done

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

iverilog -g2012 -o "$work/mbist_engine.vvp" -s mbist_engine_tb \
  tb/mbist_engine_tb.v "$work/cells_start.v" "${sram_models[@]}" "$top_netlist" "$slice_netlist" \
  > "$work/iverilog.log" 2>&1 || { tail -n 20 "$work/iverilog.log"; fail "iverilog could not build the simulation"; }
echo "compiled in $(( $(date +%s) - start )) s"

failed=0
for case in "${cases[@]}"; do
  read -r -a fields <<< "$case"
  name=${fields[0]:-}
  expected=${fields[1]:-}
  plusargs=("${fields[@]:2}")
  log=$work/$name.log

  if [ -z "$expected" ] || ! mask=$(mask_of "$expected"); then
    echo "case $name  cannot read the expectation '$expected'  FAIL"
    failed=$(( failed + 1 ))
    continue
  fi

  case_start=$(date +%s)
  timeout 600 vvp -n "$work/mbist_engine.vvp" +case="$name" +expect="$mask" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - case_start ))

  verdict=$(grep '^MBIST ENGINE CASE' "$log" | tail -n 1)
  result=$(awk '$1 == "result" { print "reported " $3 "  placed " $5 "  span " $9 }' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "MBIST ENGINE CASE PASS" ] && [ -n "$result" ]; then
    echo "case $name  expected $expected  $result  $seconds s  PASS"
  else
    echo "case $name  expected $expected  ${result:-no result}  $seconds s  FAIL"
    [ $status -eq 0 ] || echo "  vvp exited with $status"
    grep '^MBIST ENGINE CASE FAIL' "$log" | sed 's/^MBIST ENGINE CASE FAIL: /  /'
    failed=$(( failed + 1 ))
  fi
done

echo "done in $(( $(date +%s) - start )) s, logs in $work"
if [ $failed -eq 0 ]; then
  echo "MBIST ENGINE PASS: ${#cases[@]} of ${#cases[@]} cases"
else
  echo "MBIST ENGINE FAIL: $failed of ${#cases[@]} cases"
  exit 1
fi
