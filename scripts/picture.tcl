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
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
