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
lib   = { typical = "build/sram/fakeram7_128x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib   = { typical = "build/sram/fakeram7_64x256.lib" }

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

# Sources are named by their registers in the final netlist, which keeps
# the RTL's register names.
[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_queue.write_gray", "u_host.u_queue.write_count[2]", "u_host.u_queue.read_gray"]
reason = "Gray-coded queue pointers; the top write bit is shared with the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_queue.u_apb_flush.request", "u_host.u_queue.u_apb_flush.ack",
          "u_host.u_queue.u_apb_flush.state[2]",
          "u_host.u_queue.u_core_flush.request", "u_host.u_queue.u_core_flush.ack",
          "u_host.u_queue.u_core_flush.state[2]"]
reason = "flush request, acknowledge and state levels of the reset handshake, one synchronizer bit each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_event.request", "u_host.u_event.request_seen",
          "u_host.u_action.toggle",
          "u_host.u_bank.request", "u_host.u_bank.acknowledge"]
reason = "toggle and four-phase handshakes of events, actions and bank accesses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.status_valid_q", "u_sequencer.status_mbist_q", "u_sequencer.status_pass_q",
          "u_sequencer.status_solve_q", "u_sequencer.status_solved_q"]
to     = ["u_host.u_status_sync.stage1"]
reason = "STATUS levels, read on APB up to four cycles late"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_queue.g_entry*"]
reason = "queue entries are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_event.bundle_flags", "u_host.u_event.bundle_pass", "u_host.u_event.bundle_solve",
          "u_host.u_event.result_hold"]
reason = "event bundle and MBIST result, held until the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_regs.wdata_high", "u_host.u_regs.wdata_low", "u_host.u_regs.address_bank",
          "u_host.u_regs.address_word", "u_host.u_bank.command_write"]
reason = "bank command, held while the synchronized request stands"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_bank.answer_rdata", "u_host.u_bank.answer_refused"]
reason = "bank answer, held while the synchronized acknowledge stands"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]",
          "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "APB protection, the byte offset within a register word (doc/interface.rst) and the reserved input side-band bits are ignored by definition"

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
