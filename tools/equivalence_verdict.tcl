# ============================================================================
# equivalence_verdict.tcl: expected verdict of one eqcheck job
# ============================================================================
# tclsh equivalence_verdict.tcl FOLDER equivalent|difference
# Reads FOLDER/report.json. An undecided proof (exit status 2) is neither.

package require json

lassign $argv folder expected
set codes [dict create equivalent 0 difference 1]
if {$folder eq "" || ![dict exists $codes $expected]} {
    puts stderr "usage: tclsh equivalence_verdict.tcl FOLDER equivalent|difference"
    exit 2
}

set report_file [file join $folder report.json]
if {![file exists $report_file]} {
    puts stderr "equivalence_verdict: $report_file is missing"
    exit 2
}
set handle [open $report_file r]
set report [json::json2dict [read $handle]]
close $handle

# Verdict and its reason
foreach key {verdict exit_code why} {
    if {![dict exists $report $key]} {
        puts stderr "equivalence_verdict: $report_file has no $key"
        exit 2
    }
}
set code [dict get $report exit_code]
puts [format "%-10s %s (exit %s)" verdict [dict get $report verdict] $code]
if {[dict get $report why] ne ""} { puts [format "%-10s %s" reason [dict get $report why]] }

if {$code != [dict get $codes $expected]} {
    puts stderr "equivalence_verdict: expected $expected, exit status [dict get $codes $expected]"
    exit 1
}
