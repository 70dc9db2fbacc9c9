# ============================================================================
# belluno_fec_nominal_rate.toml: top-level power with the bench at 941 ps
# ============================================================================
# Run with --only power, beside the sign-off configuration, on the same
# layouts: the design file and the constraints (nominal_rate) differ from the
# sign-off ones in the clock period alone. The window holds the same cycles
# as the sign-off configuration's.
include = "signoff/belluno_fec.limits.toml"
design  = "designs/belluno_fec_nominal_rate.json"

[files]
synth = "build/belluno_fec/1_synth.v"
def   = "build/belluno_fec/9_final.def"
gds   = "build/belluno_fec/9_final.gds"

# The workload aligns in cycle 1094 at 941 ps too and loses alignment in cycle
# 5766, so cycles 1282 to 5533 are steady traffic at both rates.
[power]
from_ns = 1206.4
to_ns   = 5206.6

[[mode]]
name = "func"
sdc  = ["constraints/belluno_fec_func.sdc"]
vars = { nominal_rate = "1" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_partition"
lef  = "build/lane_partition/9_final.lef"
gds  = "build/lane_partition/9_final.gds"
lib  = { slow = "build/lane_partition/9_final_slow.lib", typical = "build/lane_partition/9_final_typical.lib", fast = "build/lane_partition/9_final_fast.lib" }
