# ============================================================================
# belluno_fec.toml: sign-off configuration of the top level
# ============================================================================
include = "signoff/belluno_fec.limits.toml"
design  = "design.json"

[files]
synth = "build/belluno_fec/1_synth.v"
def   = "build/belluno_fec/9_final.def"
gds   = "build/belluno_fec/9_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/belluno_fec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/belluno_fec_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Ports that the specification's limits leave out in the functional mode
[[timing.port]]
name     = "ring_out_ready"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ring_in_ready"
modes     = ["func"]
output_ns = [0.0, 2.0]
load_ff   = 5.0

# Test: chains 0 to 3 on clk, chain 4 on ring_clk
[[timing.port]]
name     = "scan_in[4]"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.425]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 2.0]
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.38]
load_ff   = 5.0

# Clocks, resets and test controls
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# Hardened partition, placed four times
[[macro]]
name = "lane_partition"
lef  = "build/lane_partition/9_final.lef"
gds  = "build/lane_partition/9_final.gds"
lib  = { slow = "build/lane_partition/9_final_slow.lib", typical = "build/lane_partition/9_final_typical.lib", fast = "build/lane_partition/9_final_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
