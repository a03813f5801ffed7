# ==========================================================================
# rs_engine.toml -- sign-off of the top level
# ==========================================================================

include = "signoff/rs_engine.limits.toml"
design  = "designs/rs_engine.json"

# The top holds four slices' layouts: its decks and proofs run longer than
# a block's, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/rs_engine/1_synth.v"
odb   = "build/rs_engine/7_final.odb"
gds   = "build/rs_engine/7_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rs_engine_shift.sdc"]

# --------------------------------------------------------------------------
# Macros and the hardened slice
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "rs_slice"
lef  = "build/rs_slice/abstract/rs_slice.lef"
gds  = "build/rs_slice/7_final.gds"
lib  = { slow = "build/rs_slice/abstract/rs_slice_ss.lib", typical = "build/rs_slice/abstract/rs_slice_tt.lib", fast = "build/rs_slice/abstract/rs_slice_ff.lib" }

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched after placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
reason = "each reset pin is sampled only by the two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_queue.u_write_sync.d", "u_host.u_queue.read_gray", "u_host.u_queue.read_count[2]"]
reason = "Gray-coded queue pointers; the top read bit is shared with the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_queue.apb_down", "u_host.u_queue.apb_ack",
          "u_host.u_queue.core_down", "u_host.u_queue.core_ack"]
reason = "flush request and acknowledge levels of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_event.u_request_sync.d[0]", "u_host.u_event.u_acknowledge_sync.d[0]",
          "u_host.u_action.toggle",
          "u_host.u_bank.u_request_sync.d[0]", "u_host.u_bank.u_acknowledge_sync.d[0]"]
reason = "toggle and four-phase handshakes of events, actions and bank accesses"

[[crossing]]
scheme = "synchroniser"
from   = ["status_matrix_valid", "u_sequencer.matrix_state[0]", "u_sequencer.mbist_phase",
          "u_sequencer.pass_state", "u_sequencer.solve_running", "u_sequencer.solve_waiting"]
to     = ["u_host.u_status_sync.stage1"]
reason = "STATUS levels, read on APB up to four cycles late"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_queue.g_entry*"]
reason = "queue entries are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_host.event_set", "u_host.pass_increment", "u_host.solve_increment", "u_host.mbist_fail"]
reason = "event bundle and MBIST result, held until the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_host.apb_bank_wdata", "u_host.apb_bank_select", "u_host.apb_bank_address",
          "u_host.u_bank.command_write"]
reason = "bank command, held while the synchronized request stands"

[[crossing]]
scheme = "qualified"
from   = ["u_host.apb_bank_rdata", "u_host.u_bank.answer_refused"]
reason = "bank answer, held while the synchronized acknowledge stands"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]",
          "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "APB protection and the reserved input side-band bits are ignored by definition"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[12]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]"]
reason = "the reserved output side-band bits are 0 by definition"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
