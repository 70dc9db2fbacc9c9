# ============================================================================
# job.tcl: eqcheck job of a netlist against its reference
# ============================================================================
# tclsh job.tcl JOB.yaml top=T libraries=".." clocks=".." constants="name=value .." hints=DIR wall=S threads=N
# Inputs are taken from in/ beside the job: ref.v, ref.v.boxes, net.v and the
# findings of the reference, findings.txt.

set job [lindex $argv 0]
set settings [dict create constants {} hints {} wall 1800 threads 2]
foreach word [lrange $argv 1 end] {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        puts stderr "job.tcl: '$word' is not key=value"
        exit 2
    }
    dict set settings $key $value
}
foreach key {top libraries clocks} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
        puts stderr "job.tcl: $key is missing"
        exit 2
    }
}

# Unknown values of the RTL
# Where the reference holds an x (a read past the end of a vector, say), the
# netlist may take any value there; the check is then told so by dont_care.
set findings_file [file join [file dirname $job] in findings.txt]
if {![file exists $findings_file]} {
    puts stderr "job.tcl: $findings_file is missing"
    exit 2
}
set handle [open $findings_file r]
set unknowns {}
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend unknowns [join $line " "] }
}
close $handle

proc quoted {items} { return "\[[join [lmap item $items {format '%s' $item}] {, }]\]" }

# Constants as a map
set constants {}
foreach pair [dict get $settings constants] {
    lassign [split $pair =] name value
    lappend constants "$name: $value"
}

set lines {}
lappend lines "input_paths:"
lappend lines "  - \['in/ref.v', 'in/ref.v.boxes'\]"
lappend lines "  - \['in/net.v', 'in/ref.v.boxes'\]"
lappend lines "verilog_design1_top: '[dict get $settings top]'"
lappend lines "verilog_design2_top: '[dict get $settings top]'"
lappend lines "liberty_files: [quoted [dict get $settings libraries]]"
lappend lines "mode: replace"
if {[llength $unknowns]} {
    foreach unknown $unknowns { lappend lines "# reference finding: $unknown" }
    lappend lines "golden_x: dont_care"
} else {
    lappend lines "golden_x: free"
}
lappend lines "coarse_cells: true"
lappend lines "clock: [quoted [dict get $settings clocks]]"

# Two clocks: the rule on pulses at clocks and crossings cannot be kept, so
# crossings are left to the sign-off crossing check.
if {[llength [dict get $settings clocks]] > 1} { lappend lines "control_rule: off" }
if {[llength $constants]} { lappend lines "constants: {[join $constants {, }]}" }
if {[dict get $settings hints] ne ""} { lappend lines "hints: [quoted [dict get $settings hints]]" }
lappend lines "budget_wall_s: [dict get $settings wall]"
lappend lines "threads: [dict get $settings threads]"
lappend lines "report_json: 'report.json'"
lappend lines "log_file: 'eqcheck.log'"

set handle [open $job w]
puts $handle [join $lines "\n"]
close $handle
