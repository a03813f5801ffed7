# ==========================================================================
# final.tcl -- fill, final database, netlist and parasitics
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
source flow/final_route.tcl

# The hold and slew repair and the Vt swaps read the SDC, with its port
# budgets, in sessions of their own, so that this one reads it once, after
# extraction. The repair routes only where the ECO left hold or slew short
# of the final aim, and runs again in a new session where its route stops
# at pins without access (final_step, flow/final_route.tcl).
file delete [final_access_file]
exec openroad -exit -no_splash -threads $::env(THREADS) flow/final_repair.tcl >@ stdout 2>@ stderr
exec openroad -exit -no_splash -threads $::env(THREADS) flow/final_vt.tcl >@ stdout 2>@ stderr
load_design $build/7_vt.odb

set reports $build/reports
set block   [ord::get_db_block]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $build/7_final.odb
write_def $build/7_final.def

# The netlist leaves out cells without function: taps and fill.
set physical {}
foreach vt {R L SL} {
  lappend physical TAPCELL_ASAP7_75t_$vt {*}[lsearch -all -inline $fillers *_$vt]
}
write_verilog -remove_cells $physical $build/7_final.v

# --------------------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_final.spef

foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $build/7_final.sdc

timing_summary $reports/7_final_timing.rpt "Routed, extracted parasitics"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_drv.rpt

puts [read [open $reports/7_final_timing.rpt]]
