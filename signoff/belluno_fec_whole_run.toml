# ============================================================================
# belluno_fec_whole_run.toml: top-level power over the whole workload
# ============================================================================
# Run with --only power, beside the sign-off configuration's steady window,
# so that figures stay comparable with releases 1.0 and 1.1. The partitions
# count only where their own whole sign-off has passed; otherwise the figure
# is that of the spine's own cells.
include = "signoff/belluno_fec.limits.toml"
design  = "design.json"

[files]
synth = "build/belluno_fec/1_synth.v"
def   = "build/belluno_fec/9_final.def"
gds   = "build/belluno_fec/9_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/belluno_fec_func.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_partition"
lef  = "build/lane_partition/9_final.lef"
gds  = "build/lane_partition/9_final.gds"
lib  = { slow = "build/lane_partition/9_final_slow.lib", typical = "build/lane_partition/9_final_typical.lib", fast = "build/lane_partition/9_final_fast.lib" }
