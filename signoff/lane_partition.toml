# ============================================================================
# lane_partition.toml: sign-off configuration of the lane partition
# ============================================================================
include = "signoff/lane_partition.limits.toml"
design  = "designs/lane_partition.json"

[files]
synth = "build/lane_partition/1_synth.v"
def   = "build/lane_partition/9_final.def"
gds   = "build/lane_partition/9_final.gds"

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

# Release 1.3's targets, release 1.2's scaled by the clock (35.0 and 15.9 mW at 941 ps).
[[goal]]
figure = "power_mw"
max    = 38.5

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 17.5

# The grade's clock: the locked period is the longest allowed, so the release holds its own.
[[goal]]
figure = "period_ns"
max    = 0.8556

# ============================================================================
# Benches
# ============================================================================
# The partition alone at its ports: syndrome forcing, pulse cadence and values
[[extra_bench]]
top       = "lane_partition_syndrome_tb"
files     = ["tb/lane_partition_syndrome_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=forcing +seed=1",
             "+test=forcing +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
             "+test=rise +seed=3",
             "+test=loss +seed=4",
             "+test=reset +seed=5",
             "+test=values +seed=6"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lane_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_partition_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The top's share of each cycle, as the partition constraints give it; every
# copy of the partition meets the same budgets.
# The top delivers the receive inputs 45 ps after the mean arrival in every mode.
[[timing.port]]
name     = "rx_*"
modes    = ["shift"]
input_ns = [0.045, 5.5]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Line and host lanes
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.045, 0.65]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
output_ns = [0.0, 0.58]
load_ff   = 5.0

# Spine, clk
[[timing.port]]
name      = "slot_*"
modes     = ["func"]
output_ns = [0.0, 0.575]
load_ff   = 5.0

[[timing.port]]
name      = "syndrome*"
modes     = ["func"]
output_ns = [0.0, 0.64]
load_ff   = 5.0

[[timing.port]]
name     = "deskew_arm"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "read_start"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "lane_*"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "poison*"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "am_interval*"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "config_valid"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "node_id*"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "reset_n"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"

# Ring, ring_clk
[[timing.port]]
name     = "ring_in_valid"
modes    = ["func"]
input_ns = [0.0, 2.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ring_in_data*"
modes    = ["func"]
input_ns = [0.0, 2.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ring_out_ready"
modes    = ["func"]
input_ns = [0.0, 2.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ring_reset_n"
modes    = ["func"]
input_ns = [0.0, 2.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ring_in_ready"
modes     = ["func"]
output_ns = [0.0, 2.25]
load_ff   = 5.0

[[timing.port]]
name      = "ring_out_valid"
modes     = ["func"]
output_ns = [0.0, 2.25]
load_ff   = 5.0

[[timing.port]]
name      = "ring_out_data*"
modes     = ["func"]
output_ns = [0.0, 2.25]
load_ff   = 5.0

# Test: chain 0 on clk, chain 1 on ring_clk
[[timing.port]]
name     = "scan_in[0]"
modes    = ["func"]
input_ns = [0.0, 0.6]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in[1]"
modes    = ["func"]
input_ns = [0.0, 2.25]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[0]"
modes     = ["func"]
output_ns = [0.0, 0.6]
load_ff   = 5.0

[[timing.port]]
name      = "scan_out[1]"
modes     = ["func"]
output_ns = [0.0, 2.25]
load_ff   = 5.0

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

# Clocks
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

# ============================================================================
# Hand-off views
# ============================================================================
# Committed by make views-commit from copies without the writer's header line, each equal to
# the one just built
[[rebuilt]]
committed = "views/lane_partition/lane_partition.lef"
built     = "build/lane_partition/views/lane_partition.lef"

[[rebuilt]]
committed = "views/lane_partition/lane_partition_slow.lib"
built     = "build/lane_partition/views/lane_partition_slow.lib"

[[rebuilt]]
committed = "views/lane_partition/lane_partition_typical.lib"
built     = "build/lane_partition/views/lane_partition_typical.lib"

[[rebuilt]]
committed = "views/lane_partition/lane_partition_fast.lib"
built     = "build/lane_partition/views/lane_partition_fast.lib"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# ============================================================================
# Structure and crossings
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en; test_mode stands among the ports for the shift mode's case analysis alone"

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

[[crossing]]
scheme = "static"
from   = ["node_id"]
reason = "node_id is the partition number, tied at the top, and never changes"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
