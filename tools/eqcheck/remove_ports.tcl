# ============================================================================
# remove_ports.tcl: take output ports off a netlist's top module
# ============================================================================
# tclsh remove_ports.tcl IN.v OUT.v TOP PORT..
# Each port stays as an internal wire, so the logic that drives it is kept.

lassign $argv source target top
set ports [lrange $argv 3 end]
if {$top eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh remove_ports.tcl IN.v OUT.v TOP PORT.."
    exit 2
}

set handle [open $source r]
set text [read $handle]
close $handle

# Top module body
set start [string first "module $top\(" $text]
if {$start < 0} { set start [string first "module $top " $text] }
if {$start < 0} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set finish [string first "endmodule" $text $start]
set body [string range $text $start [expr {$finish - 1}]]

# Port list in the header
set open [string first "(" $body]
set close [string first ");" $body]
set header_ports [lmap word [split [string range $body [expr {$open + 1}] [expr {$close - 1}]] ","] {string trim $word}]
foreach port $ports {
    set index [lsearch -exact $header_ports $port]
    if {$index < 0} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
    set header_ports [lreplace $header_ports $index $index]
}
set body "[string range $body 0 $open][join $header_ports {, }][string range $body $close end]"

# Wires declared already
set declared {}
foreach line [split $body "\n"] {
    if {[regexp {^\s*wire\s+(\[[^\]]+\]\s*)?(\S+)\s*;} $line -> range name]} { dict set declared $name 1 }
}

# Output declarations become wires
set lines {}
set found {}
foreach line [split $body "\n"] {
    if {[regexp {^\s*output\s+(\[[^\]]+\]\s*)?(\S+)\s*;\s*$} $line -> range name] && $name in $ports} {
        lappend found $name
        if {![dict exists $declared $name]} { lappend lines "  wire $range$name;" }
        continue
    }
    lappend lines $line
}
foreach port $ports {
    if {$port ni $found} {
        puts stderr "remove_ports: no output declaration of $port in $top"
        exit 1
    }
}

set handle [open $target w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]][join $lines "\n"][string range $text $finish end]"
close $handle
