# ============================================================================
# pdn.tcl: supply connections and power grid
# ============================================================================

source flow/lib/design.tcl
stage_setup

read_stage_db

# Each connection is {lower upper ?cut_pitch? ?min_width_layers?}.
proc connect_layers {grid connections} {
    foreach connection $connections {
        lassign $connection lower upper cut_pitch min_width_layers
        set options {}
        if {$cut_pitch ne ""} {
            lappend options -cut_pitch $cut_pitch
        }
        if {$min_width_layers ne ""} {
            lappend options -min_width_layers $min_width_layers
        }
        add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
    }
}

# Supply connections
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
connect_layers core $strap_connections

# Macro grid
define_pdn_grid -name macros -voltage_domains Core -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
connect_layers macros $macro_connections

pdngen

# Single-row pads on macro supply pins
# A via of two cut rows on an SRAM's 0.096 um M4 supply pin has a pad of the pin's height, four minimum
# widths, which M4's width table forbids. Each such via is replaced by one single-row via for each of
# its cut rows, so that every pad is one minimum width tall and the pin keeps all of its cuts.
if {[llength $split_via_layers]} {
    set block [current_block]
    set split_vias [dict create]
    set split_boxes {}
    foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
                    continue
                }
                set params [$via getViaParams]
                if {[[$params getBottomLayer] getName] ni $split_via_layers || [$params getNumCutRows] < 2} {
                    continue
                }
                lappend split_boxes [list $swire $box $via]
            }
        }
    }
    foreach entry $split_boxes {
        lassign $entry swire box via
        set name [$via getName]
        if {![dict exists $split_vias $name]} {
            set params [$via getViaParams]
            $params setNumCutRows 1
            $params setYBottomEnclosure 0
            $params setYTopEnclosure 0
            set row_via [odb::dbVia_create $block ${name}_row]
            $row_via setViaGenerateRule [$via getViaGenerateRule]
            $row_via setViaParams $params
            set rows {}
            foreach cut [$via getBoxes] {
                if {[[$cut getTechLayer] getType] eq "CUT"} {
                    lappend rows [expr {([$cut yMin] + [$cut yMax]) / 2}]
                }
            }
            dict set split_vias $name [list $row_via $rows 0]
        }
        lassign [dict get $split_vias $name] row_via rows count
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        foreach row $rows {
            odb::dbSBox_create $swire $row_via $x [expr {$y + $row}] $shape
        }
        odb::dbSBox_destroy $box
        dict set split_vias $name [list $row_via $rows [incr count]]
    }
    dict for {name entry} $split_vias {
        lassign $entry row_via rows count
        puts "split $count vias $name into [llength $rows] rows of [$row_via getName]"
    }
}

# Cut rows through the stacks to the upper mesh
# V5 and V6 cuts must be exactly as wide as the M6 and M7 they land on, so each via of the stack from
# M5 to the upper mesh has one row of cuts, while the via at the top of the stack fills the mesh strap
# with many. The single-row vias below are repeated at every other cut row of the one above: their
# 54 nm M6 pads need the 72 nm spacing of wide metal between them, which a pitch of two rows gives.
if {[llength $stack_row_layers]} {
    set block [current_block]
    set pitch [dbu $stack_row_pitch]
    set added 0
    foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
        foreach swire [$net getSWires] {
            set stacks [dict create]
            foreach box [$swire getWires] {
                if {[$box isVia] && [set via [$box getBlockVia]] ne "NULL" && [$via hasParams]} {
                    dict lappend stacks [$box getViaXY] [list $box $via]
                }
            }
            dict for {location vias} $stacks {
                set rows {}
                foreach entry $vias {
                    set cut_rows {}
                    foreach cut [[lindex $entry 1] getBoxes] {
                        if {[[$cut getTechLayer] getType] eq "CUT"} {
                            lappend cut_rows [expr {([$cut yMin] + [$cut yMax]) / 2}]
                        }
                    }
                    set cut_rows [lsort -integer -unique $cut_rows]
                    if {[llength $cut_rows] > [llength $rows]} {
                        set rows $cut_rows
                    }
                }
                set middle [lindex [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} $rows] 0]
                set rows [lmap row $rows { expr {($row - $middle) % $pitch == 0 ? $row : [continue]} }]
                lassign $location x y
                foreach entry $vias {
                    lassign $entry box via
                    set params [$via getViaParams]
                    if {[[$params getBottomLayer] getName] ni $stack_row_layers || [$params getNumCutRows] != 1} {
                        continue
                    }
                    set shape [$box getWireShapeType]
                    foreach row $rows {
                        odb::dbSBox_create $swire $via $x [expr {$y + $row}] $shape
                    }
                    odb::dbSBox_destroy $box
                    incr added [expr {[llength $rows] - 1}]
                }
            }
        }
    }
    puts "added $added single-row vias on [join $stack_row_layers {, }] under the upper mesh"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flow_fail "power grid of $net: $message"
    }
}

write_stage
