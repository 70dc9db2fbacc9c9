# ============================================================================
# lane_partition_whole_run.toml: partition power over the whole workload
# ============================================================================
# Run with --only power, beside the sign-off configuration's steady window,
# so that figures stay comparable with releases 1.0 and 1.1.
include = "signoff/lane_partition.limits.toml"
design  = "designs/lane_partition.json"

[files]
synth = "build/lane_partition/1_synth.v"
def   = "build/lane_partition/9_final.def"
gds   = "build/lane_partition/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lane_partition_func.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]
