# ============================================================================
# check_settings.tcl: settings, inputs and failures of the own checks
# ============================================================================

proc check_fail {message} {
    puts "CHECK FAIL: $message"
    exit 2
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {name default} {
    set path [setting $name $default]
    if {![file isfile $path] || [file size $path] == 0} {
        check_fail "$name: $path is missing or empty"
    }
    return $path
}

# A limit may be tightened from the command line for a test, never relaxed.
proc upper_limit {name specified} {
    set value [setting $name $specified]
    if {![string is double -strict $value] || $value > $specified} {
        check_fail "$name = $value: only a limit at or below the specification's $specified is accepted"
    }
    return $value
}
