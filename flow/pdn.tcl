# ==========================================================================
# pdn.tcl -- power grid of one level
# ==========================================================================

source flow/common.tcl
load_design $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [dict get {
  rs_slice  flow/pdn_rs_slice.tcl
  rs_engine flow/pdn_rs_engine.tcl
} $level]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
