# ============================================================================
# bad_view.tcl: deliberately wrong copy of a timing view
# ============================================================================

# Usage: tclsh tests/cases/bad_view.tcl IN.lib OUT.lib [setup|drop] [PIN]

lassign $argv source target fault pin
if {$fault eq ""} {
    set fault setup
}
if {$pin eq ""} {
    set pin [dict get {setup rx_data[5] drop syndrome[17]} $fault]
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# Lines of the pin's group, found by brace depth
set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
if {$start < 0} {
    puts stderr "bad_view: pin $pin not found in $source"
    exit 1
}
set depth 0
for {set end $start} {$end < [llength $lines]} {incr end} {
    set line [lindex $lines $end]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        break
    }
}

switch $fault {
    drop {
        # Output pin and its timing removed
        set lines [lreplace $lines $start $end]
    }
    setup {
        # Every setup value of the input pin 20 ps larger
        set changed 0
        set in_setup 0
        for {set index $start} {$index <= $end} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {timing_type : (\w+);} $line -> type]} {
                set in_setup [string match setup_* $type]
            }
            if {$in_setup && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
                set shifted [lmap value [split $numbers ,] {format %.2f [expr {$value + 20.0}]}]
                lset lines $index "$head\"[join $shifted ,]\"$tail"
                incr changed
            }
        }
        if {!$changed} {
            puts stderr "bad_view: $pin has no setup table in $source"
            exit 1
        }
    }
    default {
        puts stderr "bad_view: unknown fault $fault"
        exit 1
    }
}

set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "bad_view: $fault of $pin written to $target"
