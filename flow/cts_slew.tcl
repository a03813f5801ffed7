# ==========================================================================
# cts_slew.tcl -- clock network slew at the typical corner
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/5_cts.odb

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set corner [join [sta::scenes] {, }]
set worst [clock_slew_report $build/reports/5_cts_slew_$corner.rpt core_clk 60.0 \
  "Clock network slew at $corner"]
puts [read [open $build/reports/5_cts_slew_$corner.rpt]]
