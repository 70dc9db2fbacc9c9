# ============================================================================
# bad_spares.tcl: spare cell check on a damaged final database
# ============================================================================

# Removes one spare flop and takes one input of a spare NAND2 off its tie, in memory only, so that
# the check of the final stage must fail on the count and on the open input.
source flow/lib/design.tcl
source flow/lib/spares.tcl
stage_setup

read_timing_libraries
read_db [env_value IN_DB]
set block [current_block]

set removed ""
set opened ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$removed eq "" && [is_spare $inst] && [string match SDF* [[$inst getMaster] getName]]} {
        set removed $name
    } elseif {$opened eq "" && [is_spare $inst] && [string match NAND2* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        $inst setDoNotTouch 0
        [$input getNet] setDoNotTouch 0
        $input disconnect
        set opened $name/A
    }
}
odb::dbInst_destroy [$block findInst $removed]
puts "damaged: $removed removed, $opened taken off its tie"

check_spare_cells $spare_cells $spare_tie [env_value REPORT]
