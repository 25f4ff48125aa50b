# ===========================================================================
# hawkweed_ecs_150lp.toml  sign-off configuration, low-power revision of the 150 MHz grade
# ===========================================================================
include = "signoff/hawkweed_ecs_150lp.limits.toml"
design  = "grade150lp/design.json"
patience = 3

[vars]
final = "build/grade150lp/final"
synth = "build/grade150lp/synth"

[files]
synth = "$synth/hawkweed_ecs.v"
def   = "$final/hawkweed_ecs.def"
gds   = "$final/hawkweed_ecs.gds"

# ---------------------------------------------------------------------------
# Drop-in for the base revision's slot
# ---------------------------------------------------------------------------
[frozen]
start = "build/final/hawkweed_ecs.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["grade150/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade150/shift.sdc"]

# ---------------------------------------------------------------------------
# Ports the specification's limits leave out
# ---------------------------------------------------------------------------
# Scan ports keep in func mode the share of the period that they have in
# shift mode (10 ns of 40 ns).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.667]
output_ns = [0.0, 1.667]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test controls
[[timing.port]]
name   = "*"
modes  = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Functional ports keep their func budgets while shifting, as the SDC of
# both modes shares them.
[[timing.port]]
name     = "ch_ctx*"
modes    = ["shift"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = "ch_edge_*"
modes    = ["shift"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "ch_trim_*"
modes     = ["shift"]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = "vec_in*"
modes    = ["shift"]
input_ns = [0.0, 3.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "vec_out*"
modes     = ["shift"]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test controls
[[timing.port]]
name   = "*"
modes  = ["shift"]
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, protection is ignored, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has writable bits above 15, a counter write clears it whatever the data, and grid words take bits 15 to 0"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["core_reset_sync.stage"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fab_rst_n"]
to     = ["fab_reset_sync.stage"]
reason = "fabric reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["bridge.req_toggle", "bridge.ack_toggle"]
stages = 3
reason = "request and acknowledge toggles of the bridge, one stage longer than the reset levels"

[[crossing]]
scheme = "synchroniser"
from   = ["bridge.core_ready", "fab_reset_sync.stage[1]"]
reason = "each domain's synchronized reset level, taken by the other domain as a synchronous clear of its bridge half"

[[crossing]]
scheme = "qualified"
from   = ["bridge.addr_hold", "bridge.write_hold", "bridge.wdata_hold"]
to     = ["bridge.req_addr", "bridge.req_write", "bridge.req_wdata"]
reason = "request held from before the request toggle until the answer, taken when the synchronized toggle is seen"

[[crossing]]
scheme = "qualified"
from   = ["bridge.rdata_hold", "bridge.error_hold"]
to     = ["bridge.fab_resp_rdata", "bridge.fab_resp_error"]
reason = "answer held from before the acknowledge toggle until the next request, taken when the synchronized toggle is seen"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Latency targets, measured by the bench at the ports
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_trim_latency_cycles"
max    = 4

[[goal]]
figure = "bench_vec_latency_cycles"
min    = 2
max    = 2
