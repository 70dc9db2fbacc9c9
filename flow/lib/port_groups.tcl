# ============================================================================
# port_groups.tcl: port groups and budgets of a partition's constraints
# ============================================================================

# Plain Tcl, read by the layout flow (the top's paths to each partition copy are held to the budgets)
# and by the boundary report (the top's use of each budget is measured flat). Each procedure raises an
# error on a file that it cannot read completely; the caller turns it into its own failure.

# A number that the constraints set: "set NAME VALUE", or the first number after a given command
proc sdc_number {sdc name {command ""}} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {$command eq ""} {
        set command "set\\s+$name"
    }
    if {![regexp -line "^\\s*$command\\s+(\\d+(?:\\.\\d+)?)(?:\\s|$)" $text -> value]} {
        error "$sdc: no value of $name"
    }
    return $value
}

# Groups are the constraints' own variables (set NAME [get_ports {...}]). A group's budget is the -max
# delay that they give it, its minimum the -min delay, and its clock the one whose mean register arrival
# the delay counts from (set NAME [at_mean_arrival CLOCK]). A group with budgets against two clocks
# (-add_delay) keeps the first clock and lists the others under extra_clocks. Every input or output
# delay in the file must be of this form: a line that is not ends the reading.
proc read_port_groups {sdc} {
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set references {}
    foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
        dict set references $variable $clock
    }
    set groups {}
    foreach {line name patterns} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $text] {
        dict set groups $name [dict create patterns $patterns budget "" minimum "" clock "" extra_clocks {}]
    }
    set pattern {^\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(-?\d+)\s+\$(\w+)(\s+-add_delay)?\s*$}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
            continue
        }
        if {![regexp $pattern $line -> command reference bound value name added]} {
            error "$sdc: unparsed budget line: [string trim $line]"
        }
        if {![dict exists $groups $name]} {
            error "$sdc: a budget names $name, which is no port group"
        }
        if {![dict exists $references $reference]} {
            error "$sdc: the budget of $name counts from $reference, which is no mean register arrival"
        }
        set clock [dict get $references $reference]
        if {$added ne ""} {
            if {$clock ne [dict get $groups $name clock]} {
                set others [dict get $groups $name extra_clocks]
                dict set groups $name extra_clocks [lsort -unique [concat $others [list $clock]]]
            }
            continue
        }
        dict set groups $name clock $clock
        if {$bound ne "min"} {
            dict set groups $name budget "$value ($command)"
        }
        if {$bound ne "max"} {
            dict set groups $name minimum $value
        }
    }
    if {![dict size $groups]} {
        error "$sdc: no port group found"
    }
    return $groups
}

# Groups of one port; SDC patterns take brackets literally, so they are escaped for string match.
proc port_group {groups name} {
    set found {}
    dict for {group entry} $groups {
        foreach pattern [dict get $entry patterns] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                lappend found $group
            }
        }
    }
    return [lsort -unique $found]
}
