# ==========================================================================
# place_scan_rs_slice.tcl -- two slice chains stitched by location
# ==========================================================================

# The slice has one clock, so its flops split into two halves of one
# serpentine through 10 um stripes.
set flops  [scan_order [scan_flops core_clk] 10.0]
set half   [expr {([llength $flops] + 1) / 2}]
set chains {}

foreach chain {0 1} segment [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set segment [scan_nearest_first $segment {*}[pin_location scan_in\[$chain\]]]
  set segment [scan_tail_safe $segment]
  scan_chain [scan_input_net scan_in\[$chain\]] $segment scan_out\[$chain\]
  lappend chains [list $chain core_clk [llength $segment]]
}

scan_record $build/scan_chains.txt $chains
utl::info FLW 130 "Stitched [llength $flops] flops into chains of [lindex $chains 0 2] and [lindex $chains 1 2]."
