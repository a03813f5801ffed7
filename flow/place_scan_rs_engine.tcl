# ==========================================================================
# place_scan_rs_engine.tcl -- ten top chains through the slice chains
# ==========================================================================

# Chain 2 s + c runs through chain c of slice s and then a share of the
# top's core_clk flops, chain 8 through core_clk flops alone, and chain 9
# through the apb_clk flops. The shares bring chains 0 to 8 to one length.
set slice_chains {}
set handle [open [file dirname $abstract]/scan_chains.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line chain clock flops
  dict set slice_chains $chain $flops
}
close $handle

set slices {}
foreach inst [$block getInsts] {
  if {[regexp {u_slice(\d)} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}

set core_flops [scan_order [scan_flops core_clk] 10.0]
set apb_flops  [scan_order [scan_flops apb_clk] 10.0]

set fixed {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend fixed [dict get $slice_chains [expr {$chain % 2}]]
}
lappend fixed 0
set shares [scan_shares $fixed [llength $core_flops]]

# Segments are cut along the serpentine, west to east, so the west slices'
# chains take the west flops and chain 8 the middle of the spine.
set taken  0
set record {}
foreach chain {0 1 2 3 8 4 5 6 7} {
  set share   [lindex $shares $chain]
  set segment [lrange $core_flops $taken [expr {$taken + $share - 1}]]
  incr taken $share

  set head [scan_input_net scan_in\[$chain\]]
  set length $share
  if {$chain < 8} {
    set slice [dict get $slices [expr {$chain / 2}]]
    set port  [expr {$chain % 2}]
    scan_connect_input [$slice findITerm scan_in\[$port\]] $head
    set head [scan_output_net $slice scan_out\[$port\]]
    set box  [[$slice findITerm scan_out\[$port\]] getBBox]
    set segment [scan_nearest_first $segment [$box xCenter] [$box yCenter]]
    incr length [lindex $fixed $chain]
  }
  scan_chain $head [scan_tail_safe $segment] scan_out\[$chain\]
  lappend record [list $chain core_clk $length]
}

scan_chain [scan_input_net scan_in\[9\]] [scan_tail_safe $apb_flops] scan_out\[9\]
lappend record [list 9 apb_clk [llength $apb_flops]]

scan_record $build/scan_chains.txt [lsort -integer -index 0 $record]
utl::info FLW 131 "Stitched [llength $core_flops] core and [llength $apb_flops] APB flops into ten chains."
