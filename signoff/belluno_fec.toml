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
# Power
# ============================================================================
# Steady traffic only. The workload prints "[1094] aligned" and then
# "[5830] alignment lost (main reset)", 936.0 and 4,988.1 ns at 0.8556 ns a
# cycle; the resets and relocks that follow measure latency, not load. The
# window runs from cycle 1282, 188 cycles after alignment, once the first
# pairs are out, for 4251 cycles to cycle 5533, as long as release 1.3's.
[power]
from_ns = 1096.9
to_ns   = 4734.0

# Release 1.3's targets, release 1.2's scaled by the clock (151.0 and 11.0 mW at 941 ps).
# The block's figure counts each partition at its own run's figure.
[[goal]]
figure = "power_mw"
max    = 166.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.1

# The grade's clock: the locked period is the longest allowed, so the release holds its own.
[[goal]]
figure = "period_ns"
max    = 0.8556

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
# Hand-off views
# ============================================================================
# Committed by make views-commit from copies without the writer's header line, each equal to
# the one just built
[[rebuilt]]
committed = "views/belluno_fec/belluno_fec.lef"
built     = "build/belluno_fec/views/belluno_fec.lef"

[[rebuilt]]
committed = "views/belluno_fec/belluno_fec_slow.lib"
built     = "build/belluno_fec/views/belluno_fec_slow.lib"

[[rebuilt]]
committed = "views/belluno_fec/belluno_fec_typical.lib"
built     = "build/belluno_fec/views/belluno_fec_typical.lib"

[[rebuilt]]
committed = "views/belluno_fec/belluno_fec_fast.lib"
built     = "build/belluno_fec/views/belluno_fec_fast.lib"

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
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset_sync.first_stage", "u_main_reset_sync.second_stage"]
reason = "main reset, asynchronous at its pin, synchronised once by two stages with asynchronous assertion"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "ring reset, asynchronous at its pin, synchronised once by two stages with asynchronous assertion"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["spine_reset_n", "partition_reset_n"]
reason = "assertion reaches the registered copies through the synchroniser's asynchronous clear and is held for the reset's minimum length, so every copy settles low; release comes from the synchroniser's last stage in clk"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["spine_ring_reset_n", "partition_ring_reset_n"]
reason = "assertion reaches the registered copies through the synchroniser's asynchronous clear and is held for the reset's minimum length, so every copy settles low; release comes from the synchroniser's last stage in ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_crossing.request", "u_registers.u_crossing.acknowledge"]
reason = "request and acknowledge of the register crossing's four-phase handshake, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_crossing.config_held"]
to     = ["u_registers.u_crossing.config_out", "u_registers.u_crossing.config_copy"]
reason = "configuration held in the ring_clk domain, loaded into clk only by clock gates that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_crossing.status_held"]
to     = ["u_registers.u_crossing.status_out"]
reason = "status held in the clk domain, loaded into ring_clk only by a clock gate that the synchronised acknowledge opens"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; each chain runs through the spine's flops into a partition's scan input, which only the partition's scan multiplexers read, in shift mode"
