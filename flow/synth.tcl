# ==========================================================================
# synth.tcl -- Yosys synthesis of rs_slice or rs_engine
# ==========================================================================

yosys -import

set top      $::env(LEVEL)
set build    $::env(BUILD)
set reports  $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set cell_libs  $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# no fractional drives, and no flop that lacks a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

foreach file $::env(SYNTH_FILES) {
  read_verilog -defer $file
}

# The behavioural latch and AND of rs_clock_gate become one ICG cell.
read_verilog -defer -overwrite flow/synth_clock_gate.v

set hardened [expr {[info exists ::env(SYNTH_HARDENED)] ? $::env(SYNTH_HARDENED) : ""}]

# Trial sizes only: the released netlist keeps the RTL's default ROWS.
if {[info exists ::env(SYNTH_ROWS)] && $::env(SYNTH_ROWS) ne ""} {
  foreach module [concat $top $hardened] {
    chparam -set ROWS $::env(SYNTH_ROWS) $module
  }
}

hierarchy -check -top $top

foreach module $hardened {
  blackbox $module
}
hierarchy -check -top $top

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Flops are named after their RTL registers here. A purge before this
# point would rename many of them after a submodule port of the same net.
splitnets
yosys rename -wire t:*DFF*

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

proc count {selection} {
  set answer [tee -q -s result.string select -count {*}$selection]
  return [lindex $answer 0]
}

set cells      [count {t:*}]
set macros     [count {t:fakeram* t:rs_slice}]
set flops      [count {t:DFF* t:SDF*}]
set gates      [count {t:ICG*}]
set buffers    [count {t:BUF* t:HB*}]
set inverters  [count {t:INV*}]
set ties       [count {t:TIE*}]
set logic      [expr {$cells - $macros - $buffers - $ties}]
set lvt        [count {t:*_ASAP7_75t_L}]
set rvt        [count {t:*_ASAP7_75t_R}]
set slvt       [count {t:*_ASAP7_75t_SL}]
set standard   [expr {$cells - $macros}]

set handle [open $reports/synth_cells.txt w]
puts $handle [format "%-22s %8d" "cells"                 $cells]
puts $handle [format "%-22s %8d" "macros"                $macros]
puts $handle [format "%-22s %8d" "logic cells"           $logic]
puts $handle [format "%-22s %8d" "flip-flops"            $flops]
puts $handle [format "%-22s %8d" "clock gates"           $gates]
puts $handle [format "%-22s %8d" "buffers"               $buffers]
puts $handle [format "%-22s %8d" "inverters"             $inverters]
puts $handle [format "%-22s %8d" "ties"                  $ties]
puts $handle [format "%-22s %8d" "LVT cells"             $lvt]
puts $handle [format "%-22s %8d" "RVT cells"             $rvt]
puts $handle [format "%-22s %8d" "SLVT cells"            $slvt]
puts $handle [format "%-22s %8.1f" "SLVT share (%)"      [expr {100.0 * $slvt / max($standard, 1)}]]
close $handle

# a latch or an unmapped cell stops the flow here
check -assert -mapped

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
