patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM's Liberty sets 0.04 ns on its address and mask pins, which no cell meets; the SDC holds them to the block limit of 1.0 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

# Ports and modes that the specification leaves to the implementation
[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["enable", "grant", "load_request", "u_config.g_state_sync[*].u_state_sync.d"]
reason = "ENABLE and the load grant into the sample domain, the load request and the Gray-coded sample state into the fabric domain, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_sample_n"]
to = ["u_config.u_sample_reset_sync.stage1"]
reason = "the fabric side samples the raw sample reset through a two-stage synchronizer to clear ENABLE and set SRESET_SEEN"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["staging_weights", "staging_rshift"]
reason = "the active copy loads only on the synchronized grant, while the fabric side holds every AHB write, so the staging registers are still"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never signals ERROR, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY, and a register slave treats SEQ as NONSEQ"

# OUTLINE
# Fixed at RTL freeze: a die of 3,459.84 x 1,729.92 um.
[[goal]]
figure = "die_width_um"
min = 3459.83
max = 3459.85

[[goal]]
figure = "die_height_um"
min = 1729.91
max = 1729.93

[[goal]]
figure = "die_area_um2"
max = 5985247
