# ============================================================================
# lane_partition_nominal_rate.toml: partition power with the bench at 941 ps
# ============================================================================
# Run with --only power, beside the sign-off configuration, on the same
# layouts: the design file and the constraints (nominal_rate) differ from the
# sign-off ones in the clock period alone. The window holds the same cycles
# as the sign-off configuration's.
include = "signoff/lane_partition.limits.toml"
design  = "designs/lane_partition_nominal_rate.json"

[files]
synth = "build/lane_partition/1_synth.v"
def   = "build/lane_partition/9_final.def"
gds   = "build/lane_partition/9_final.gds"

# The workload aligns in cycle 1094 at 941 ps too and loses alignment in cycle
# 5766, so cycles 1282 to 5533 are steady traffic at both rates.
[power]
from_ns = 1206.4
to_ns   = 5206.6

[[mode]]
name = "func"
sdc  = ["constraints/lane_partition_func.sdc"]
vars = { nominal_rate = "1" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]
