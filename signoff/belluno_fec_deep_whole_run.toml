# ============================================================================
# belluno_fec_deep_whole_run.toml: top-level power over the whole workload
# ============================================================================
# Run with --only power, beside the sign-off configuration's steady window,
# so that figures stay comparable with releases 1.0 and 1.1. The partitions
# count only where their own whole sign-off has passed; otherwise the figure
# is that of the spine's own cells.
include = "signoff/belluno_fec_deep.limits.toml"
design  = "design.json"

[files]
synth = "build/belluno_fec_deep/1_synth.v"
def   = "build/belluno_fec_deep/9_final.def"
gds   = "build/belluno_fec_deep/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/belluno_fec_deep_func.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_partition_deep"
lef  = "build/lane_partition_deep/9_final.lef"
gds  = "build/lane_partition_deep/9_final.gds"
lib  = { slow = "build/lane_partition_deep/9_final_slow.lib", typical = "build/lane_partition_deep/9_final_typical.lib", fast = "build/lane_partition_deep/9_final_fast.lib" }
