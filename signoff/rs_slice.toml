# ==========================================================================
# rs_slice.toml -- sign-off of the column-slice partition
# ==========================================================================

include = "signoff/rs_slice.limits.toml"
design  = "designs/rs_slice.json"

[files]
synth = "build/rs_slice/1_synth.v"
odb   = "build/rs_slice/7_final.odb"
gds   = "build/rs_slice/7_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rs_slice_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets, from the top's
# --------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib   = { typical = "build/sram/fakeram7_64x256.lib" }

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched after placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
