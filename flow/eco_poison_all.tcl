# ============================================================================
# eco_poison_all.tcl: forced poison on the routed top level by spares
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
stage_setup

read_stage_db
set_wire_model
read_spef [env_value IN_SPEF]
read_constraints 1

set block [current_block]
set mapping_file $reports_dir/poison_all_mapping.txt
set timing_file  $reports_dir/poison_all_timing.txt

# ============================================================================
# Queries
# ============================================================================

proc find_instance {name} {
    set inst [[current_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "instance $name is not in the released database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "$inst_name/$pin is on no net"
    }
    return [$iterm getNet]
}

# The cell that drives a net, through buffers and hold cells
proc logic_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            flow_fail "[$net getName] has no driving cell"
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        flow_fail "[$inst getName] is $master, expected $pattern: the database is not the released one"
    }
}

proc distance_um {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
}

# ============================================================================
# Timing before the change
# ============================================================================

set poison_flops [get_cells {u_poison_broadcast.poison[*]$_SDFF_PP0_}]
if {[llength $poison_flops] != 8} {
    flow_fail "expected 8 poison decision flops, found [llength $poison_flops]"
}

# Worst setup at SS and hold at FF, in ps, at the decision flops' data and scan pins
proc endpoint_slacks {} {
    set slacks {}
    foreach pins {D SE SI} {
        set ends [get_pins "u_poison_broadcast.poison\[*\]\$_SDFF_PP0_/$pins"]
        set setup [lindex [find_timing_paths -path_delay max -to $ends -scene slow] 0]
        set hold  [lindex [find_timing_paths -path_delay min -to $ends -scene fast] 0]
        lappend slacks [expr {$setup eq "" ? "none" : [$setup slack] * 1e12}] \
                       [expr {$hold eq "" ? "none" : [$hold slack] * 1e12}]
    }
    return $slacks
}

proc format_slack {value} {
    return [expr {$value eq "none" ? "untimed" : [format %.1f $value]}]
}

set before_watched [watched_setup_slacks]
set before_endpoint [endpoint_slacks]

# ============================================================================
# Released logic that the change joins
# ============================================================================
# Names of the released database, which make rebuilds the same from the frozen sources. Each is
# checked for its cell, so that another database stops the stage here.

# Ring side: the control bank, its write decode and the write data
set control_register   u_registers.poison_enable_register\$_DFFE_PP_
set control_next       [logic_driver [pin_net $control_register D]]
expect_master $control_next OAI21*
set control_write_n    [[$control_next findITerm A2] getNet]
set control_address    ""
foreach iterm [$control_write_n getITerms] {
    if {[$iterm isOutputSignal]} {
        set decode [$iterm getInst]
        expect_master $decode NAND2*
        set control_address [[$decode findITerm A] getNet]
        expect_master [logic_driver $control_address] AND4*
    }
}
set ring_reset         [pin_net spine_ring_reset_n\$_DFF_P_ QN]
set write_data_1_n     [pin_net u_ring_node.ring_out_data\[1\]\$_DFFE_PP_ QN]

# Crossing: clocks of the held and shadow registers, and the main reset
set held_clock         [pin_net u_registers.u_crossing.config_held\[19\]\$_DFF_P_ CLK]
set shadow_clock       [pin_net u_registers.u_crossing.config_out\[19\]\$_DFF_P_ CLK]
set bank_clock         [pin_net $control_register CLK]
set main_reset         [pin_net spine_reset_n\$_DFF_P_ QN]

# Scan: the two ring_clk flip-flops join chain 4 ahead of the control register, the shadow joins
# its clk chain ahead of config_out[19]
set bank_scan_enable   [pin_net $control_register SE]
set bank_scan_in       [pin_net $control_register SI]
set shadow_scan_enable [pin_net u_registers.u_crossing.config_out\[19\]\$_DFF_P_ SE]
set shadow_scan_in     [pin_net u_registers.u_crossing.config_out\[19\]\$_DFF_P_ SI]

# Poison decision: one AOI211 for each codeword of the pair gives valid and not (no error and
# enable). Of its B and C inputs, one is not poison_enable (from its shadow), the other not valid.
# The forced decision enters through the decision flops' scan multiplexers, so that the syndrome
# paths into their D pins stay as released.
set enable_shadow [find_instance u_registers.u_crossing.config_out\[0\]\$_DFF_P_]
set gate [logic_driver [pin_net u_poison_broadcast.poison\[0\]\$_SDFF_PP0_ D]]
expect_master $gate AOI211*
set valid_n ""
foreach pin {B C} {
    if {[logic_driver [[$gate findITerm $pin] getNet]] ne $enable_shadow} {
        set valid_n [[$gate findITerm $pin] getNet]
    }
}
if {$valid_n eq "" || [logic_driver [[$gate findITerm B] getNet]] ne $enable_shadow &&
    [logic_driver [[$gate findITerm C] getNet]] ne $enable_shadow} {
    flow_fail "[$gate getName] has no input from poison_enable's shadow"
}
set decision_gate $gate

# The decision flops of the south partitions (0, 1) and of the north ones (2, 3)
set decision_flops {}
foreach index {0 1 2 3 4 5 6 7} {
    set inst [find_instance u_poison_broadcast.poison\[$index\]\$_SDFF_PP0_]
    expect_master $inst SDFH*
    lappend decision_flops $inst
}
set scan_enable [[[lindex $decision_flops 0] findITerm SE] getNet]

# Read data bit 1: the gate that collects the qualified terms of addresses 4 and 7
set read_bit_1 [logic_driver [[[logic_driver [pin_net u_ring_node.ring_out_data\[1\]\$_DFFE_PP_ D]] findITerm B] getNet]]
set read_terms [logic_driver [[$read_bit_1 findITerm A1] getNet]]
expect_master $read_terms OAI322*
set address_7_select_n [[$read_terms findITerm B2] getNet]
set address_7_decode   [logic_driver $address_7_select_n]
expect_master $address_7_decode NAND2*
set read_select        [[$address_7_decode findITerm B] getNet]
set read_terms_net     [[$read_terms findITerm Y] getNet]

# ============================================================================
# The patch
# ============================================================================
# Each entry: RTL term, spare master, the released cell that it joins, and its pins. Entries take
# the free spare nearest to that cell in this order, so a load of a weak released driver comes first. A pin's net
# is a released net, or a name of the patch's own nets, which the entry that drives it creates.
# Flip-flops take the clock net of the released register beside them and join its scan chain.
set inverter  INVx2_ASAP7_75t_R
set nand      NAND2x1_ASAP7_75t_R
set nor       NOR2x1_ASAP7_75t_R
set flop      SDFHx1_ASAP7_75t_R

set patch [list \
    [list "control_write"                          $inverter $decode \
         [list A $control_write_n Y control_write]] \
    [list "control_write && !wdata\[1\]"           $nand $control_next \
         [list A control_write B $write_data_1_n Y poison_all_write_n]] \
    [list "!control_write && !poison_all_register" $nand $control_next \
         [list A $control_write_n B poison_all_register_n Y poison_all_hold_n]] \
    [list "poison_all_register next, inverted"     $nand $control_next \
         [list A poison_all_write_n B poison_all_hold_n Y poison_all_next_n]] \
    [list "poison_all_register next"               $nor $control_next \
         [list A $ring_reset B poison_all_next_n Y poison_all_next]] \
    [list "poison_all_register"                    $flop [find_instance $control_register] \
         [list CLK $bank_clock D poison_all_next QN poison_all_register_n \
               SE $bank_scan_enable SI $bank_scan_in]] \
    [list "poison_all_register, config_in\[20\]"    $inverter [find_instance $control_register] \
         [list A poison_all_register_n Y poison_all_register]] \
    [list "config_held\[20\]"                        $flop [find_instance u_registers.u_crossing.config_held\[19\]\$_DFF_P_] \
         [list CLK $held_clock D poison_all_register QN config_held_20_n \
               SE $bank_scan_enable SI poison_all_register_n]] \
    [list "config_out\[20\] next"                    $nor [find_instance u_registers.u_crossing.config_out\[19\]\$_DFF_P_] \
         [list A $main_reset B config_held_20_n Y config_out_20_next]] \
    [list "config_out\[20\], poison_all"             $flop [find_instance u_registers.u_crossing.config_out\[19\]\$_DFF_P_] \
         [list CLK $shadow_clock D config_out_20_next QN poison_all_n \
               SE $shadow_scan_enable SI $shadow_scan_in]] \
    [list "poison_all && codeword_error_valid"     $nor $decision_gate \
         [list A poison_all_n B $valid_n Y poison_forced]] \
    [list "scan_en || forced, inverted"            $nor $decision_gate \
         [list A $scan_enable B poison_forced Y decision_select_n]] \
    [list "scan_en || forced, south"               $inverter [lindex $decision_flops 0] \
         [list A decision_select_n Y decision_select_south]] \
    [list "scan_en || forced, north"               $inverter [lindex $decision_flops 4] \
         [list A decision_select_n Y decision_select_north]] \
    [list "read select of CONTROL, inverted"       $nand $read_terms \
         [list A $control_address B $read_select Y control_read_n]] \
    [list "read data\[1\], inverted"                $nor $read_terms \
         [list A $read_terms_net B control_read_data_1 Y read_data_1_n]] \
    [list "read data\[1\] of CONTROL"               $nor $read_terms \
         [list A control_read_n B poison_all_register_n Y control_read_data_1]] \
    [list "read data\[1\]"                          $inverter $read_terms \
         [list A read_data_1_n Y read_data_1]] \
]

# Released pins that move to the patch's nets
set read_terms_load {}
foreach iterm [$read_terms_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend read_terms_load $iterm
    }
}
if {[llength $read_terms_load] != 1} {
    flow_fail "the read-data gate [$read_terms getName] has [llength $read_terms_load] loads, expected one"
}
set moved_pins [list \
    [list [[lindex $read_terms_load 0] getInst] [[[lindex $read_terms_load 0] getMTerm] getName] read_data_1] \
    [list [find_instance $control_register] SI config_held_20_n] \
    [list [find_instance u_registers.u_crossing.config_out\[19\]\$_DFF_P_] SI poison_all_n] \
]

# Each decision flop takes its scan multiplexer's select from scan_en or the forced decision, and
# its scan input from the chain or, outside shift, a 1.
foreach flop $decision_flops index {0 1 2 3 4 5 6 7} {
    set chain [[$flop findITerm SI] getNet]
    set side [expr {$index < 4 ? "south" : "north"}]
    lappend patch [list "scan input of poison\[$index\], inverted" $inverter $flop \
                       [list A $chain Y decision_chain_${index}_n]]
    lappend patch [list "scan input of poison\[$index\] or 1"     $nand $flop \
                       [list A decision_chain_${index}_n B [[$flop findITerm SE] getNet] Y decision_scan_in_$index]]
    lappend moved_pins [list $flop SE decision_select_$side]
    lappend moved_pins [list $flop SI decision_scan_in_$index]
}

# ============================================================================
# Spare cells
# ============================================================================

# A spare is free while every input is on its group's tie and no output is on a net.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_low [$net getName]])} {
            return 0
        }
    }
    return 1
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![string match *_tie [$inst getName]] && [spare_is_free $inst]} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}

proc take_spare {master_name x y} {
    global free_spares
    if {![dict exists $free_spares $master_name] || ![llength [dict get $free_spares $master_name]]} {
        flow_fail "no free spare $master_name is left"
    }
    set best ""
    foreach inst [dict get $free_spares $master_name] {
        set distance [distance_um $inst $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free_spares $master_name [lsearch -all -inline -not -exact [dict get $free_spares $master_name] $best]
    return $best
}

# ============================================================================
# Netlist change
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched_nets {}
set own_nets [dict create]
proc own_net {name} {
    global own_nets touched_nets
    if {![dict exists $own_nets $name]} {
        set net [[current_block] findNet $name]
        if {$net ne "NULL"} {
            flow_fail "net $name already exists"
        }
        set net [odb::dbNet_create [current_block] $name]
        dict set own_nets $name $net
        lappend touched_nets $net
    }
    return [dict get $own_nets $name]
}

# A spare and its tie net are dont_touch until the change takes the spare; the tie keeps the
# mark for the group's other cells.
proc move_pin {iterm net} {
    global touched_nets
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    lappend touched_nets $net
}

set out [open $mapping_file w]
puts $out [format "%-40s %-24s %-22s %-34s %s" "RTL term" "spare" master "joins" distance_um]
foreach entry $patch {
    lassign $entry term master anchor pins
    lassign [$anchor getLocation] anchor_x anchor_y
    set spare [take_spare $master $anchor_x $anchor_y]
    foreach {pin net} $pins {
        if {![string match *odb* $net]} {
            set net [own_net $net]
        }
        move_pin [$spare findITerm $pin] $net
    }
    puts $out [format "%-40s %-24s %-22s %-34s %.1f" $term [$spare getName] $master [$anchor getName] \
                   [distance_um $spare $anchor_x $anchor_y]]
}
foreach move $moved_pins {
    lassign $move inst pin net
    puts $out [format "moved pin %s/%s to %s" [$inst getName] $pin $net]
    move_pin [$inst findITerm $pin] [own_net $net]
}
close $out

# Wires of every net whose pins changed are rebuilt
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "poison_all: [llength $patch] spare cells, [llength $touched_nets] nets to route"

global_route -end_incremental

# Nets that detailed routing may move: those of the patch, and every other net with a global route
# on a layer and in a gcell that a route of the patch takes. Their count bounds the rerouted nets.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc guide_cells {guide pitch_x pitch_y} {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set cells {}
    for {set x [expr {[$box xMin] / $pitch_x}]} {$x <= ([$box xMax] - 1) / $pitch_x} {incr x} {
        for {set y [expr {[$box yMin] / $pitch_y}]} {$y <= ([$box yMax] - 1) / $pitch_y} {incr y} {
            lappend cells $layer,$x,$y
        }
    }
    return $cells
}
set patch_cells [dict create]
foreach net $touched_nets {
    foreach guide [$net getGuides] {
        foreach cell [guide_cells $guide $pitch_x $pitch_y] {
            dict set patch_cells $cell 1
        }
    }
}
set neighbours 0
foreach net [$block getNets] {
    if {[lsearch -exact $touched_nets $net] >= 0 || [$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set hit 0
        foreach cell [guide_cells $guide $pitch_x $pitch_y] {
            if {[dict exists $patch_cells $cell]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            incr neighbours
            break
        }
    }
}
set out [open $reports_dir/poison_all_reroute_bound.txt w]
puts $out "patch_nets [llength $touched_nets] neighbour_nets $neighbours bound [expr {[llength $touched_nets] + $neighbours}]"
close $out
puts "poison_all: [llength $touched_nets] nets of the patch, $neighbours nets beside their global routes"

detailed_route -output_drc $reports_dir/poison_all_drc.rpt -verbose 1
set violations [route_violations $reports_dir/poison_all_drc.rpt]
if {$violations > 0} {
    flow_fail "$violations routing violations after the change (see $reports_dir/poison_all_drc.rpt)"
}

# ============================================================================
# Timing after the change
# ============================================================================

read_extracted_parasitics
set after_watched [watched_setup_slacks]
set after_endpoint [endpoint_slacks]

set out [open $timing_file w]
puts $out [format "%-40s %10s %10s" "slack (ps)" before after]
foreach label [dict keys $before_watched] {
    puts $out [format "%-40s %10.1f %10.1f" "setup SS, watched $label paths" \
                   [dict get $before_watched $label] [dict get $after_watched $label]]
}
foreach {label before after} [list \
        "setup SS, poison decision flops D"  [lindex $before_endpoint 0] [lindex $after_endpoint 0] \
        "hold FF, poison decision flops D"   [lindex $before_endpoint 1] [lindex $after_endpoint 1] \
        "setup SS, poison decision flops SE" [lindex $before_endpoint 2] [lindex $after_endpoint 2] \
        "hold FF, poison decision flops SE"  [lindex $before_endpoint 3] [lindex $after_endpoint 3] \
        "setup SS, poison decision flops SI" [lindex $before_endpoint 4] [lindex $after_endpoint 4] \
        "hold FF, poison decision flops SI"  [lindex $before_endpoint 5] [lindex $after_endpoint 5]] {
    puts $out [format "%-40s %10s %10s" $label [format_slack $before] [format_slack $after]]
}
close $out
puts [read [set in [open $timing_file]]]
close $in

report_stage_summary poison_all $reports_dir/poison_all.txt

# Repair would take spare buffers and inverter pairs only; the change as mapped needs none, so any
# negative slack stops the stage for a mapping to be revised.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold  [sta::worst_slack_cmd min]
if {$worst_setup < 0 || $worst_hold < 0} {
    flow_fail [format "slack after the change: setup %.1f ps, hold %.1f ps" [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}]]
}

write_stage
write_sdc -no_timestamp [file rootname [env_value OUT_DB]].sdc
write_abstract_lef -bloat_occupied_layers [file rootname [env_value OUT_DB]].lef
