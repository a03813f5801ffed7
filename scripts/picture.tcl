# ==========================================================================
# picture.tcl -- small layout picture of a level for the documents
# ==========================================================================

# openroad -exit scripts/picture.tcl with LEVEL, STAGE and PICTURE set

set ::env(QT_QPA_PLATFORM) offscreen
set width 700
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
read_db build/$::env(LEVEL)/$::env(STAGE).odb

# With CLOCK_ONLY set, the signal nets are left out to show the clock tree.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(CLOCK_ONLY)]} {
  lappend options -display_option {Nets/Signal false}
}
save_image -width $width {*}$options $::env(PICTURE)
