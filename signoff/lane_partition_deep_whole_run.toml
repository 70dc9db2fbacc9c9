# ============================================================================
# lane_partition_deep_whole_run.toml: partition power over the whole workload
# ============================================================================
# Run with --only power, beside the sign-off configuration's steady window,
# so that figures stay comparable with releases 1.0 and 1.1.
include = "signoff/lane_partition_deep.limits.toml"
design  = "designs/lane_partition_deep.json"

[files]
synth = "build/lane_partition_deep/1_synth.v"
def   = "build/lane_partition_deep/9_final.def"
gds   = "build/lane_partition_deep/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lane_partition_deep_func.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
