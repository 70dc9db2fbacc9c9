# ============================================================================
# scan_chains.tcl: scan chain trace through a stitched netlist
# ============================================================================

# The partition netlist is "-" at the partition level.
lassign $argv level netlist partition_netlist plan_file

set partition_module  lane_partition
set output_pins       {Y QN Q GCLK H L CON SN rdata_out}
set synchronizer_name {*reset_sync.*}
set scan_enable_port  scan_en
set failures          0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

# Bits of one connection expression, most significant first. A constant bit
# reads as 'b0 or 'b1.
proc expression_bits {module expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach element [split [string range $expression 1 end-1] ","] {
            lappend bits {*}[expression_bits $module $element]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[bB]([01_]+)$} $expression -> width value]} {
        set value [string map {_ ""} $value]
        set bits {}
        for {set index 0} {$index < $width} {incr index} {
            set position [expr {[string length $value] - $width + $index}]
            set bit [expr {$position < 0 ? 0 : [string index $value $position]}]
            lappend bits "'b$bit"
        }
        return $bits
    }
    if {[regexp {^\\(\S+)$} $expression -> name]} {
        return [list $name]
    }
    if {[regexp {^([^\[\s]+)\s*\[(\d+)\]$} $expression -> name index]} {
        return [list "$name\[$index\]"]
    }
    if {[regexp {^([^\[\s]+)\s*\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        return [range_bits $name $msb $lsb]
    }
    if {[info exists ::range($module,$expression)]} {
        return [range_bits $expression {*}$::range($module,$expression)]
    }
    return [list $expression]
}

proc range_bits {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

proc declare {module kind range names} {
    foreach name [split $names ","] {
        set name [string trim [string trimleft [string trim $name] "\\"]]
        if {$name eq ""} {
            continue
        }
        set msb ""
        if {$range ne ""} {
            lassign $range msb lsb
            set ::range($module,$name) [list $msb $lsb]
        }
        if {$kind eq "wire"} {
            continue
        }
        set ::port_direction($module,$name) $kind
        set bits [expr {$msb eq "" ? [list $name] : [range_bits $name $msb $lsb]}]
        foreach bit $bits {
            if {$kind eq "input"} {
                set ::driver($module,$bit) [list port $bit]
            } else {
                lappend ::output_ports($module) $bit
            }
        }
    }
}

proc pin_is_output {cell pin} {
    if {[info exists ::port_direction($cell,$pin)]} {
        return [expr {$::port_direction($cell,$pin) eq "output"}]
    }
    return [expr {$pin in $::output_pins}]
}

proc connect_instance {module cell name body} {
    set ::cell($module,$name) $cell
    lappend ::instances($module) $name
    set pattern {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)}
    foreach {match pin expression} [regexp -all -inline $pattern $body] {
        if {$expression eq ""} {
            continue
        }
        set bits [expression_bits $module $expression]
        if {[llength $bits] == 1 && ![info exists ::range($cell,$pin)]} {
            set pin_bits [list $pin]
        } elseif {[info exists ::range($cell,$pin)]} {
            set pin_bits [range_bits $pin {*}$::range($cell,$pin)]
        } else {
            set pin_bits [range_bits $pin [expr {[llength $bits] - 1}] 0]
        }
        if {[llength $pin_bits] != [llength $bits]} {
            error "$name.$pin: [llength $bits] bits on a [llength $pin_bits]-bit pin"
        }
        set output [pin_is_output $cell $pin]
        foreach pin_bit $pin_bits net $bits {
            set ::pin($module,$name,$pin_bit) $net
            if {$output} {
                if {[info exists ::driver($module,$net)]} {
                    lappend ::multiple_drivers($module) $net
                }
                set ::driver($module,$net) [list instance $name $pin_bit]
            }
        }
    }
}

proc read_netlist {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    regsub -all -line {//.*$} $text {} text

    set module ""
    set modules {}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement $rest
        }
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module (\S+)} $statement -> name]} {
            set module $name
            lappend modules $module
            set ::instances($module) {}
            set ::output_ports($module) {}
            set ::multiple_drivers($module) {}
            continue
        }
        if {$module eq ""} {
            error "$file: statement outside a module: [string range $statement 0 80]"
        }
        if {[regexp {^(input|output|inout|wire) (?:\[(\d+):(\d+)\] ?)?(.*)$} $statement -> kind msb lsb names]} {
            declare $module $kind [expr {$msb eq "" ? "" : [list $msb $lsb]}] $names
            continue
        }
        if {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
            foreach net [expression_bits $module $left] source [expression_bits $module $right] {
                set ::driver($module,$net) [list assign $source]
            }
            continue
        }
        if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell name body]} {
            connect_instance $module $cell [string trimleft $name "\\"] $body
            continue
        }
        error "$file: statement not understood: [string range $statement 0 80]"
    }
    return $modules
}

# ----------------------------------------------------------------------------
# Chain and clock tracing
# ----------------------------------------------------------------------------

proc is_scan_flop {cell} {
    return [regexp {^SDF[HL]x\d+_ASAP7} $cell]
}

proc is_register {cell} {
    return [regexp {^(SDF|DFF|DHL|DLL)\w*_ASAP7} $cell]
}

proc is_synchronizer_stage {module name} {
    return [expr {[string match $::synchronizer_name $name]
                  || [regexp {^DFFASR} $::cell($module,$name)]}]
}

# The input of a two-input gate that passes the chain in shift mode: the one
# beside an input that scan_en drives through buffers, which is 1 then.
proc shift_open_input {module name} {
    foreach {pin other} {A B B A} {
        if {![info exists ::pin($module,$name,$pin)]} {
            continue
        }
        set net $::pin($module,$name,$pin)
        while {[info exists ::driver($module,$net)]} {
            set driver $::driver($module,$net)
            if {[lindex $driver 0] eq "port"} {
                if {$net eq $::scan_enable_port} {
                    return $other
                }
                break
            }
            if {[lindex $driver 0] eq "assign"} {
                set net [lindex $driver 1]
                continue
            }
            lassign $driver kind driver_name driver_pin
            if {![regexp {^(BUF|HB)\w*_ASAP7} $::cell($module,$driver_name)] || $driver_pin ne "Y"} {
                break
            }
            set net $::pin($module,$driver_name,A)
        }
    }
    return ""
}

# Follows a chain from an output port back to its scan input. Returns the
# head port bit, the elements from the head on (a flop name, or a partition
# instance and its chain) and the number of inversions.
proc trace_chain {module net} {
    set elements {}
    set inversions 0
    set visited [dict create]
    while 1 {
        if {[dict exists $visited $net]} {
            return [list "" $elements $inversions "loop at net $net"]
        }
        dict set visited $net 1
        if {![info exists ::driver($module,$net)]} {
            return [list "" $elements $inversions "net $net has no driver"]
        }
        set driver $::driver($module,$net)
        switch [lindex $driver 0] {
            port {
                return [list $net [lreverse $elements] $inversions ""]
            }
            assign {
                set net [lindex $driver 1]
                continue
            }
        }
        lassign $driver kind name pin
        set cell $::cell($module,$name)
        set next_pin ""
        if {[is_scan_flop $cell] && $pin eq "QN"} {
            lappend elements [list flop $name]
            incr inversions
            set next_pin SI
        } elseif {[regexp {^(BUF|HB)\w*_ASAP7} $cell] && $pin eq "Y"} {
            set next_pin A
        } elseif {[regexp {^(INV|CKINV)\w*_ASAP7} $cell] && $pin eq "Y"} {
            incr inversions
            set next_pin A
        } elseif {[regexp {^NAND2\w*_ASAP7} $cell] && $pin eq "Y" && [shift_open_input $module $name] ne ""} {
            incr inversions
            set next_pin [shift_open_input $module $name]
        } elseif {$cell eq $::partition_module && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
            if {![info exists ::partition_chain($index)]} {
                return [list "" $elements $inversions "$name.$pin leads to no partition chain"]
            }
            lassign $::partition_chain($index) head length partition_inversions
            lappend elements [list partition $name $index $length]
            incr inversions $partition_inversions
            set next_pin $head
        } else {
            return [list "" $elements $inversions "net $net is driven by $name.$pin ($cell)"]
        }
        if {![info exists ::pin($module,$name,$next_pin)]} {
            return [list "" $elements $inversions "$name.$next_pin is open"]
        }
        set net $::pin($module,$name,$next_pin)
    }
}

# The port that clocks a net, through buffers, inverters and clock gates.
proc clock_root {module net} {
    set start $net
    if {[info exists ::root($module,$start)]} {
        return $::root($module,$start)
    }
    set result ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![info exists ::driver($module,$net)]} {
            set result "undriven:$net"
            break
        }
        set driver $::driver($module,$net)
        if {[lindex $driver 0] eq "port"} {
            set result $net
            break
        }
        if {[lindex $driver 0] eq "assign"} {
            set net [lindex $driver 1]
            continue
        }
        lassign $driver kind name pin
        set cell $::cell($module,$name)
        if {[regexp {^(BUF|HB|INV|CKINV)\w*_ASAP7} $cell] && $pin eq "Y"} {
            set next_pin A
        } elseif {[regexp {^ICG\w*_ASAP7} $cell] && $pin eq "GCLK"} {
            set next_pin CLK
        } else {
            set result "$name.$pin:$cell"
            break
        }
        if {![info exists ::pin($module,$name,$next_pin)]} {
            set result "open:$name.$next_pin"
            break
        }
        set net $::pin($module,$name,$next_pin)
    }
    set ::root($module,$start) $result
    return $result
}

proc flop_clock {module name} {
    if {![info exists ::pin($module,$name,CLK)]} {
        return "open:$name.CLK"
    }
    return [clock_root $module $::pin($module,$name,CLK)]
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Chain k of the partition runs from scan_in[k] to scan_out[k] on one clock.
proc check_partition {module} {
    set chain_clocks {clk ring_clk}
    set on_chain [dict create]
    set traced {}
    foreach index {0 1} clock $chain_clocks {
        lassign [trace_chain $module "scan_out\[$index\]"] head elements inversions fault
        set label "$module chain $index"
        verdict "$label traced" [expr {$fault eq "" && $head eq "scan_in\[$index\]"}] \
            [expr {$fault ne "" ? $fault : "$head -> scan_out\[$index\], [llength $elements] flops"}]

        set clocks [dict create]
        set synchronizers {}
        foreach element $elements {
            set name [lindex $element 1]
            dict incr on_chain $name
            dict incr clocks [flop_clock $module $name]
            if {[is_synchronizer_stage $module $name]} {
                lappend synchronizers $name
            }
        }
        verdict "$label clock" [expr {[dict keys $clocks] eq [list $clock]}] \
            "flops by clock: [expr {[dict size $clocks] ? $clocks : "none"}]"
        verdict "$label synchronizers" [expr {![llength $synchronizers]}] \
            "reset synchronizer stages on the chain: [llength $synchronizers] [lrange $synchronizers 0 4]"

        if {$fault eq ""} {
            set ::partition_chain($index) [list $head [llength $elements] $inversions]
        }
        lappend traced [list $index "scan_in\[$index\]" "scan_out\[$index\]" $clock \
            [expr {$fault eq "" ? [llength $elements] : -1}] [expr {$inversions % 2}]]
    }
    check_coverage $module $on_chain $chain_clocks
    return $traced
}

# Every scan flop sits on exactly one chain, and only reset synchronizer
# stages and spare flops (spare_*, clock tied low) stay off the chains.
proc check_coverage {module on_chain clocks} {
    set missing {}
    set twice {}
    set off_chain {}
    set by_clock [dict create]
    set spares_in_use {}
    foreach name $::instances($module) {
        set cell $::cell($module,$name)
        if {![is_register $cell]} {
            continue
        }
        # A spare flip-flop that a change has clocked is judged as any other
        if {[string match spare_* $name]} {
            if {![is_scan_flop $cell] || [lsearch -exact $clocks [flop_clock $module $name]] < 0} {
                continue
            }
            lappend spares_in_use $name
        }
        set count [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : 0}]
        if {[is_scan_flop $cell]} {
            dict incr by_clock [flop_clock $module $name]
            if {$count == 0} {
                lappend missing $name
            } elseif {$count > 1} {
                lappend twice $name
            }
        } elseif {![is_synchronizer_stage $module $name]} {
            lappend off_chain "$name ($cell)"
        }
    }
    if {[llength $spares_in_use]} {
        puts "NOTE $module spare flops in use, judged with the others: [join $spares_in_use {, }]"
    }
    verdict "$module scan flops" [expr {![llength $missing] && ![llength $twice]}] \
        "by clock $by_clock; on no chain [llength $missing] [lrange $missing 0 4]; on two [llength $twice]"
    verdict "$module other registers" [expr {![llength $off_chain]}] \
        "registers without scan other than reset synchronizer stages: [llength $off_chain] [lrange $off_chain 0 4]"
    set unknown [lsearch -all -inline -not -regexp [dict keys $by_clock] "^([join $clocks |])\$"]
    verdict "$module scan flop clocks" [expr {![llength $unknown]}] \
        "scan flops clocked from elsewhere: [expr {[llength $unknown] ? $unknown : "none"}]"
    return $by_clock
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

# Chain c (c = 0 to 3) holds the clk flops of u_partc and the spine's nearest
# to it, chain 4 every ring_clk flop with the partitions' chains in order.
proc check_top {module} {
    set partitions {}
    foreach name $::instances($module) {
        if {$::cell($module,$name) eq $::partition_module} {
            lappend partitions $name
        }
    }
    set partitions [lsort $partitions]
    verdict "$module partitions" [expr {$partitions eq {u_part0 u_part1 u_part2 u_part3}}] \
        "instances of $::partition_module: $partitions"

    set partition_clock [dict create]
    foreach name $partitions {
        foreach port {clk ring_clk} {
            set net [expr {[info exists ::pin($module,$name,$port)] ? $::pin($module,$name,$port) : ""}]
            dict set partition_clock $name $port [expr {$net eq "" ? "open" : [clock_root $module $net]}]
        }
    }

    set on_chain [dict create]
    set segments [dict create]
    set traced {}
    set spine_shares {}
    for {set index 0} {$index < 5} {incr index} {
        set clock [expr {$index < 4 ? "clk" : "ring_clk"}]
        lassign [trace_chain $module "scan_out\[$index\]"] head elements inversions fault
        set label "$module chain $index"

        set length 0
        set spine 0
        set clocks [dict create]
        set synchronizers {}
        set visited_partitions {}
        foreach element $elements {
            if {[lindex $element 0] eq "flop"} {
                set name [lindex $element 1]
                incr length
                incr spine
                dict incr on_chain $name
                dict incr clocks [flop_clock $module $name]
                if {[is_synchronizer_stage $module $name]} {
                    lappend synchronizers $name
                }
            } else {
                lassign $element kind name partition_index partition_length
                incr length $partition_length
                dict lappend segments "$name $partition_index" $index
                lappend visited_partitions "$name/$partition_index"
                set partition_port [lindex {clk ring_clk} $partition_index]
                dict incr clocks [dict get $partition_clock $name $partition_port] $partition_length
            }
        }
        set expected [expr {$index < 4 ? [list "u_part$index/0"] : {u_part0/1 u_part1/1 u_part2/1 u_part3/1}}]
        verdict "$label traced" [expr {$fault eq "" && $head eq "scan_in\[$index\]"}] \
            [expr {$fault ne "" ? $fault : "$head -> scan_out\[$index\], $length flops, spine $spine, partitions $visited_partitions"}]
        verdict "$label partitions" [expr {$visited_partitions eq $expected}] \
            "partition chains $visited_partitions, expected $expected"
        verdict "$label clock" [expr {[dict keys $clocks] eq [list $clock]}] \
            "flops by clock: [expr {[dict size $clocks] ? $clocks : "none"}]"
        verdict "$label synchronizers" [expr {![llength $synchronizers]}] \
            "reset synchronizer stages on the chain: [llength $synchronizers] [lrange $synchronizers 0 4]"
        if {$index < 4} {
            lappend spine_shares $spine
        }
        lappend traced [list $index "scan_in\[$index\]" "scan_out\[$index\]" $clock \
            [expr {$fault eq "" ? $length : -1}] [expr {$inversions % 2}]]
    }

    set by_clock [check_coverage $module $on_chain {clk ring_clk}]
    set reused [dict filter $segments script {key chains} {expr {[llength $chains] > 1}}]
    verdict "$module partition chains used once" [expr {[dict size $segments] == 8 && ![dict size $reused]}] \
        "[dict size $segments] of 8 partition chains on a top chain, reused: [expr {[dict size $reused] ? $reused : "none"}]"

    # Every spine clk flop is on one of chains 0 to 3, nearest partition first.
    set spine_clk [expr {[dict exists $by_clock clk] ? [dict get $by_clock clk] : 0}]
    set spine_sum 0
    set spread 1
    foreach share $spine_shares {
        incr spine_sum $share
        if {$share == 0} {
            set spread 0
        }
    }
    verdict "$module spine shares" [expr {$spine_sum == $spine_clk && $spread}] \
        "spine clk flops on chains 0 to 3: $spine_shares, $spine_sum of $spine_clk"
    return $traced
}

proc scan_flop_count {module} {
    set count 0
    foreach name $::instances($module) {
        incr count [is_scan_flop $::cell($module,$name)]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

set started [clock milliseconds]
if {$level eq $partition_module} {
    read_netlist $netlist
    set module $partition_module
} else {
    read_netlist $partition_netlist
    if {![info exists instances($partition_module)]} {
        puts "FAIL netlist: $partition_netlist holds no module $partition_module"
        exit 1
    }
    read_netlist $netlist
    set module $level
}
if {![info exists instances($module)]} {
    puts "FAIL netlist: $netlist holds no module $module"
    exit 1
}
foreach name [array names multiple_drivers] {
    verdict "$name drivers" [expr {![llength $multiple_drivers($name)]}] \
        "nets with more than one driver: [llength $multiple_drivers($name)] [lrange $multiple_drivers($name) 0 4]"
}

set chains [check_partition $partition_module]
set flop_limit [scan_flop_count $partition_module]
if {$level ne $partition_module} {
    set chains [check_top $module]
    set flop_limit [expr {[scan_flop_count $module] + 4 * $flop_limit}]
}

set channel [open $plan_file w]
foreach chain $chains {
    lassign $chain index head tail clock length polarity
    puts $channel "chain $index $head $tail $clock $length $polarity"
}
puts $channel "scan_flops $flop_limit"
close $channel
puts "netlist trace: [expr {([clock milliseconds] - $started) / 1000.0}] s, $failures failed"
exit [expr {$failures ? 1 : 0}]
