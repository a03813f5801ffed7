# ==========================================================================
# cell_models.sh -- ASAP7 cell models for netlist simulation
# ==========================================================================

# The calling script defines fail, which ends the run with its message.

# Yosys writes every cell with a Liberty function and leaves the clock
# gates out, since their state is a statetable. Function is the same at
# every corner, so the typical views serve. ABC maps each cell to simple
# gates, which halves the events of the simulation.
cell_models() {
  local work=$1
  local kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  local read_commands= file plain cell

  mkdir -p "$work/lib" || fail "cannot create $work/lib"
  for file in "$kit_lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*; do
    [ -f "$file" ] || fail "missing Liberty $file"
    plain=$work/lib/$(basename "${file%.gz}")
    if [ ! -s "$plain" ]; then
      case $file in
        *.gz) gunzip -c "$file" > "$plain.part" && mv "$plain.part" "$plain" || fail "cannot expand $file" ;;
        *)    cp "$file" "$plain" || fail "cannot copy $file" ;;
      esac
    fi
    read_commands+="read_liberty -ignore_miss_func $plain; "
  done
  yosys -q -p "${read_commands} opt_clean; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4; opt_clean; write_verilog -noattr $work/cells.v" \
    > "$work/yosys.log" 2>&1 || fail "yosys could not write the cell models, see $work/yosys.log"

  # Clock gate: latch open while CLK is low, then AND, as the statetable says.
  for cell in $(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "$work"/lib/*SEQ*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
    cat >> "$work/cells.v" <<MODEL
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
  done
}
