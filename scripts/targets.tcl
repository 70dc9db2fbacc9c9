# ============================================================================
# targets.tcl: threshold mix, utilization and top-level channels
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_settings.tcl]

set top_module        [setting TOP_MODULE       belluno_fec]
set partition_module  [setting PARTITION_MODULE lane_partition]
set platform_dir      [setting PLATFORM_DIR     [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

set tech_lef          [input_file TECH_LEF      $platform_dir/lef/asap7_tech_1x_201209.lef]
set sram_lef          [input_file SRAM_LEF      $platform_dir/lef/fakeregfile_64x64.lef]
set partition_lef     [input_file PARTITION_LEF build/$partition_module/9_final.lef]
set partition_def     [input_file PARTITION_DEF build/$partition_module/9_final.def]
set top_def           [input_file TOP_DEF       build/$top_module/9_final.def]
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs [input_file CELL_LEF_$flavour $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

set slvt_limit            [upper_limit SLVT_LIMIT_PCT 25]
set utilization_target    46.0

# The target holds for the final layout. The core is sized from the synthesized area with the growth
# of the tree and repair added, which lands within a point of the target.
set utilization_tolerance [upper_limit UTILIZATION_TOLERANCE_PCT 1]
set channel_limit         [upper_limit CHANNEL_LIMIT_UM 12]

set passed 0
set failed 0
proc verdict {pass name detail} {
    puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $detail"
    incr ::[expr {$pass ? "passed" : "failed"}]
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

proc read_level {def lefs} {
    set database [odb::dbDatabase_create]
    odb::read_lef $database [lindex $lefs 0]
    if {[$database getTech] eq "NULL"} {
        check_fail "cannot read [lindex $lefs 0]"
    }
    foreach lef [lrange $lefs 1 end] {
        if {[odb::read_lef $database $lef] eq "NULL"} {
            check_fail "cannot read $lef"
        }
    }
    if {[catch {odb::read_def [$database getTech] $def} chip] || $chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        check_fail "cannot read $def: $chip"
    }
    return [$chip getBlock]
}

# Both levels
set partition_block [read_level $partition_def [concat $tech_lef $cell_lefs $sram_lef]]
set top_block       [read_level $top_def       [concat $tech_lef $cell_lefs $sram_lef $partition_lef]]
foreach {block module} [list $partition_block $partition_module $top_block $top_module] {
    if {[$block getName] ne $module} {
        check_fail "the layout holds [$block getName], not $module"
    }
    if {![llength [$block getInsts]]} {
        check_fail "$module has no instances"
    }
}
set dbu [$top_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

# Cells are logic, buffers, flops and ties. Fill, decap, taps and macros have no share.
proc flavour_count {block} {
    set counts {LVT 0 RVT 0 SLVT 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK}} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
            check_fail "[$inst getName]: no threshold flavour in [$master getName]"
        }
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return $counts
}

# Partition copies
set partitions {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_module} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    check_fail "$top_module holds no $partition_module"
}

set partition_counts [flavour_count $partition_block]
set top_counts       [flavour_count $top_block]
set copies           [llength $partitions]
foreach flavour {LVT RVT SLVT} {
    dict set total_counts $flavour [expr {$copies * [dict get $partition_counts $flavour] + [dict get $top_counts $flavour]}]
}
foreach {label counts} [list $partition_module $partition_counts $top_module $top_counts \
                            "both levels, $copies partitions" $total_counts] {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%-32s %7d cells: LVT %6d  RVT %6d  SLVT %6d (%.2f%%)" $label $cells \
              [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
              [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}
set cells [tcl::mathop::+ {*}[dict values $total_counts]]
set share [expr {100.0 * [dict get $total_counts SLVT] / $cells}]
verdict [expr {$share <= $slvt_limit}] slvt_share \
    [format "%.2f%% of %d cells (limit %.1f%%)" $share $cells $slvt_limit]

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Cells, taps and SRAMs over the core
set used 0.0
foreach inst [$partition_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$partition_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] partition_utilization \
    [format "%.2f%% (cells, taps and SRAMs %.1f um2 over core %.1f um2; target %.1f +- %.1f%%)" $utilization \
         [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $utilization_target $utilization_tolerance]

# ----------------------------------------------------------------------------
# Top-level channels
# ----------------------------------------------------------------------------

# Die outline as edges: vertical {x y_low y_high}, horizontal {y x_low x_high}
set vector [[$top_block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
if {[llength $points] < 4} {
    check_fail "the die outline has [llength $points] corners"
}
set vertical_edges   {}
set horizontal_edges {}
foreach current $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $current x0 y0
    lassign $next    x1 y1
    if {$x0 == $x1} {
        lappend vertical_edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1} {
        lappend horizontal_edges [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
        check_fail "the die outline has a slanted edge"
    }
}
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set die_height [expr {[lindex $ys end] - [lindex $ys 0]}]

# The annex is the part of the die under the notch: every column where the die is shorter than its
# full height. It holds no partition, so its edge bounds a channel like the die's own edge.
set annexes {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set middle [expr {($x0 + $x1) / 2.0}]
    set crossings {}
    foreach edge $horizontal_edges {
        lassign $edge y low high
        if {$low < $middle && $middle < $high} {
            lappend crossings $y
        }
    }
    set crossings [lsort -integer $crossings]
    set covered 0
    foreach {low high} $crossings {
        incr covered [expr {$high - $low}]
    }
    if {$covered < $die_height} {
        foreach {low high} $crossings {
            lappend annexes [list $x0 $low $x1 $high]
        }
    }
}

# Walls facing one side of a partition, as {distance low high kind}, with the span along the side.
proc facing_walls {box side} {
    lassign $box x0 y0 x1 y1
    set walls {}
    set blocks {}
    foreach other $::partition_boxes {
        if {$other ne $box} {
            lappend blocks [concat $other partition]
        }
    }
    foreach annex $::annexes {
        lappend blocks [concat $annex annex]
    }
    foreach block $blocks {
        lassign $block bx0 by0 bx1 by1 kind
        switch $side {
            west  { if {$bx1 <= $x0} { lappend walls [list [expr {$x0 - $bx1}] $by0 $by1 $kind] } }
            east  { if {$bx0 >= $x1} { lappend walls [list [expr {$bx0 - $x1}] $by0 $by1 $kind] } }
            south { if {$by1 <= $y0} { lappend walls [list [expr {$y0 - $by1}] $bx0 $bx1 $kind] } }
            north { if {$by0 >= $y1} { lappend walls [list [expr {$by0 - $y1}] $bx0 $bx1 $kind] } }
        }
    }
    foreach edge $::vertical_edges {
        lassign $edge x low high
        if {$side eq "west" && $x <= $x0} { lappend walls [list [expr {$x0 - $x}] $low $high "die edge"] }
        if {$side eq "east" && $x >= $x1} { lappend walls [list [expr {$x - $x1}] $low $high "die edge"] }
    }
    foreach edge $::horizontal_edges {
        lassign $edge y low high
        if {$side eq "south" && $y <= $y0} { lappend walls [list [expr {$y0 - $y}] $low $high "die edge"] }
        if {$side eq "north" && $y >= $y1} { lappend walls [list [expr {$y - $y1}] $low $high "die edge"] }
    }
    return $walls
}

# The widest gap along a side, between the side and whatever it faces first, as {width kind}.
proc side_gap {box side} {
    lassign $box x0 y0 x1 y1
    if {$side in {west east}} {
        lassign [list $y0 $y1] low high
    } else {
        lassign [list $x0 $x1] low high
    }
    set walls [facing_walls $box $side]
    set cuts [list $low $high]
    foreach wall $walls {
        lassign $wall distance wall_low wall_high
        foreach cut [list $wall_low $wall_high] {
            if {$cut > $low && $cut < $high} {
                lappend cuts $cut
            }
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set widest {}
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
        set middle [expr {($start + $end) / 2.0}]
        set nearest {}
        foreach wall $walls {
            lassign $wall distance wall_low wall_high kind
            if {$wall_low < $middle && $middle < $wall_high && (![llength $nearest] || $distance < [lindex $nearest 0])} {
                set nearest [list $distance $kind]
            }
        }
        if {![llength $nearest]} {
            check_fail "the $side side of a partition faces nothing inside the die"
        }
        if {![llength $widest] || [lindex $nearest 0] > [lindex $widest 0]} {
            set widest $nearest
        }
    }
    return $widest
}

# Partition outlines
set partition_boxes {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Partitions that face each other across x stand on either side of the spine, which holds the spine's
# logic and is no channel; its width is reported only.
foreach inst $partitions box $partition_boxes {
    foreach side {west east south north} {
        lassign [side_gap $box $side] width kind
        set microns [expr {double($width) / $dbu}]
        set name "channel [$inst getName] $side"
        if {$kind eq "partition" && $side in {west east}} {
            puts [format "INFO %s: spine %.2f um wide" $name $microns]
            continue
        }
        verdict [expr {$microns <= $channel_limit}] $name [format "%.2f um to the %s (limit %.1f um)" \
                                                              $microns $kind $channel_limit]
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
