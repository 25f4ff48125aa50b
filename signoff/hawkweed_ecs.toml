# ===========================================================================
# hawkweed_ecs.toml    sign-off configuration, base revision
# ===========================================================================
include = "signoff/hawkweed_ecs.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/hawkweed_ecs.v"
def   = "build/final/hawkweed_ecs.def"
gds   = "build/final/hawkweed_ecs.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Ports the specification's limits leave out
# ---------------------------------------------------------------------------
# Scan ports keep in func mode the share of the period that they have in
# shift mode (10 ns of 40 ns).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.923]
output_ns = [0.0, 1.923]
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

# Functional ports keep their budgets while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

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
