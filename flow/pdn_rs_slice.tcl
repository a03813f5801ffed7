# ==========================================================================
# pdn_rs_slice.tcl -- slice rails, straps and bank connections
# ==========================================================================

# --------------------------------------------------------------------------
# Standard-cell grid
# --------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Accumulator banks
# --------------------------------------------------------------------------

# Bank supplies are M4 bars across the macro, met by the M5 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
