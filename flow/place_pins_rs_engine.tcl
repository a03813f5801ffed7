# ==========================================================================
# place_pins_rs_engine.tcl -- stream pins south, host pins north
# ==========================================================================

source flow/place_pins.tcl

set block [ord::get_db_block]
set ports [signal_ports]

# Both edges use the spine between the slice columns, on the two vertical
# layers that the top routes.
set layers {M5 M7}
set spine_west  1e9
set spine_east -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rs_slice"} {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < [microns [[$block getDieArea] dx]] / 2} {
      set spine_west [expr {min($spine_west, [microns [$box xMax]])}]
    } else {
      set spine_east [expr {max($spine_east, [microns [$box xMin]])}]
    }
  }
}
set margin 1.0

# --------------------------------------------------------------------------
# South edge
# --------------------------------------------------------------------------

# West to east in the router's port order: input byte 0, output byte 0,
# input byte 1 and so on to output byte 63, then the side band and the
# handshakes of both buses.
set inputs  [port_bits $ports s_axis_tdata]
set outputs [port_bits $ports m_axis_tdata]
set south [concat \
  [byte_run $inputs $outputs 0 [expr {[llength $inputs] / 8}]] \
  [port_bits $ports s_axis_tuser] s_axis_tvalid s_axis_tready s_axis_tlast \
  [port_bits $ports m_axis_tuser] m_axis_tvalid m_axis_tready m_axis_tlast]

edge_run $south $layers south [expr {$spine_west + $margin}] [expr {$spine_east - $margin}]

# --------------------------------------------------------------------------
# North edge
# --------------------------------------------------------------------------

# Scan inputs to the west and outputs to the east, clocks and resets in the
# middle, then the APB bus.
set apb {}
foreach port [lsort -dictionary $ports] {
  if {[string match apb_* $port] && $port ni {apb_pclk apb_presetn}} {
    lappend apb $port
  }
}
set north [concat \
  [port_bits $ports scan_in] scan_en core_rst_n core_clk apb_pclk apb_presetn \
  $apb [port_bits $ports scan_out]]

edge_run $north $layers north [expr {$spine_west + $margin}] [expr {$spine_east - $margin}]

set placed [concat $south $north]
foreach port $ports {
  if {$port ni $placed} {
    utl::error FLW 122 "Port $port has no place on the outline."
  }
}
