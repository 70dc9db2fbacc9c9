# ============================================================================
# port_cells.tcl: repeater and delay cells of a level's layout, by port group
# ============================================================================

# Counts the buffers, inverters and delay cells that stand in a chain from one of the level's ports:
# from an input port forward, or back from an output port, through such cells alone. Each chain is
# charged to the port group of its port (the partition constraints' groups), so that two layouts of
# the partition made with different budgets can be compared group by group. Cells elsewhere are
# counted as "inside", and those behind ports without a budget (the clocks' trees) as "unbudgeted".
# It runs in the router's shell, which reads the flow's databases, on the partition's final layout:
# make port-cells.

source [file join [file dirname [info script]] .. flow lib port_groups.tcl]

proc fail {message} {
    puts "PORT CELLS FAIL: $message"
    exit 2
}

foreach name {IN_DB PARTITION_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set or not a file"
    }
}
if {[catch {set groups [read_port_groups $::env(PARTITION_SDC)]} message]} {
    fail $message
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# A chain cell: one input and one output, from the kit's buffer, inverter and delay families
proc chain_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
        return delay
    }
    return repeater
}

proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {([$iterm isOutputSignal] && $io eq "output") || ([$iterm isInputSignal] && $io eq "input")} {
            lappend found $iterm
        }
    }
    return $found
}

set charged {}
set totals  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set group [port_group $groups $port]
    if {![llength $group]} {
        set group [list unbudgeted]
    }
    if {[llength $group] != 1} {
        fail "$port belongs to groups $group"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set direction [$bterm getIoType]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $charged [$inst getName]] || ![chain_cell $inst]} {
                    continue
                }
                # Forward from an input port through the cell's input; back from an output port
                # through the cell's output
                if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
                    continue
                }
                if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
                    continue
                }
                dict set charged [$inst getName] $group
                dict incr totals "$group [cell_kind $inst]"
                set side [expr {$direction eq "INPUT" ? "output" : "input"}]
                foreach other [signal_iterms $inst $side] {
                    if {[$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}

set inside {}
foreach inst [$block getInsts] {
    if {[chain_cell $inst] && ![dict exists $charged [$inst getName]]} {
        dict incr inside [cell_kind $inst]
    }
}
foreach group [concat [dict keys $groups] unbudgeted] {
    set repeaters [expr {[dict exists $totals "$group repeater"] ? [dict get $totals "$group repeater"] : 0}]
    set delays    [expr {[dict exists $totals "$group delay"]    ? [dict get $totals "$group delay"]    : 0}]
    puts [format "group %-18s repeaters %5d delay_cells %5d" $group $repeaters $delays]
}
puts [format "group %-18s repeaters %5d delay_cells %5d" inside \
          [expr {[dict exists $inside repeater] ? [dict get $inside repeater] : 0}] \
          [expr {[dict exists $inside delay] ? [dict get $inside delay] : 0}]]
