# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

# Runs in the OpenROAD GUI without a display (QT_QPA_PLATFORM=offscreen).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Cells, macros and pins; wires and the supply grid would hide the cells, and fill the free rows.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Spare cells, and those that a change has taken (an input off the group's tie)
set groups 0
set used 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_low [[$iterm getNet] getName]])} {
            set tied 0
        }
    }
    if {$tied || [string match spare_*_tie [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
    } else {
        gui::highlight_inst [$inst getName] 1
        incr used
    }
    if {[string match spare_*_tie [$inst getName]]} {
        incr groups
    }
}

# SRAM port clock gates: the clock gates that drive a macro's clock pin. Their places are written
# out for the picture of the level above, which sees the partition as an abstract.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
            gui::highlight_inst [$inst getName] 2
            lappend sram_gates $inst
            break
        }
    }
}
if {[info exists ::env(SRAM_GATE_LIST)] && $::env(SRAM_GATE_LIST) ne "" && [llength $sram_gates]} {
    set list [open $::env(SRAM_GATE_LIST) w]
    foreach inst $sram_gates {
        lassign [$inst getLocation] x y
        puts $list [format "%s %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    close $list
}

# Labels: hardened blocks by instance name, the annex beside an L-shaped die, and the key
proc microns_of {dbu} {
    return [ord::dbu_to_microns $dbu]
}
set die [$block getDieArea]
set label_size 16
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
        set box [$inst getBBox]
        add_label -position [list [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]] \
            -anchor center -color white -size $label_size [$inst getName]
    }
}
# The annex lies east of the partitions, up to the top row that reaches the east edge.
set polygon [$block getDieAreaPolygon]
if {![$polygon isRect]} {
    set blocks_east [$die xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set blocks_east [expr {max($blocks_east, [[$inst getBBox] xMax])}]
        }
    }
    set annex_top [$die yMin]
    foreach row [$block getRows] {
        if {[[$row getBBox] xMax] > $blocks_east} {
            set annex_top [expr {max($annex_top, [[$row getBBox] yMax])}]
        }
    }
    add_label -position [list [microns_of [expr {($blocks_east + [$die xMax]) / 2}]] \
                             [microns_of [expr {([$die yMin] + $annex_top) / 2}]]] \
        -anchor center -color white -size $label_size "annex: fill and decap"
}
# At the top, each partition's SRAM gates are marked from the list that the partition's picture wrote.
set marked 0
if {[info exists ::env(SRAM_GATE_MARKS)] && $::env(SRAM_GATE_MARKS) ne ""} {
    set handle [open $::env(SRAM_GATE_MARKS) r]
    set places [split [string trim [read $handle]] "\n"]
    close $handle
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach place $places {
            lassign $place name x y
            if {[$inst getOrient] eq "MY"} {
                set x [expr {[microns_of [$box xMax]] - $x}]
            } else {
                set x [expr {[microns_of [$box xMin]] + $x}]
            }
            add_label -position [list $x [expr {[microns_of [$box yMin]] + $y}]] -anchor center -color cyan -size 10 "+"
            incr marked
        }
    }
}
# The key stands in a band below the die, so that it covers no cell.
set legend {}
if {[llength $sram_gates] || $marked} {
    lappend legend cyan "SRAM clock gates ([expr {[llength $sram_gates] + $marked}])"
}
lappend legend green "spare cell groups ($groups)"
if {$used} {
    lappend legend yellow "spare cells in use ($used)"
}
set line [expr {[$die dy] / 25}]
set row 0
foreach {color text} $legend {
    incr row
    add_label -position [list [microns_of [expr {[$die xMin] + [$die dx] / 2}]] \
                             [microns_of [expr {[$die yMin] - $row * $line}]]] \
        -anchor center -color $color -size $label_size $text
}
set legend_band [expr {round(($row + 0.6) * $line)}]

# Without an explicit area the offscreen view has no size and nothing is written. PICTURE_AREA
# (x1 y1 x2 y2 in um) gives a part of the die.
set area [lmap value [list [$die xMin] [expr {[$die yMin] - $legend_band}] [$die xMax] [$die yMax]] { microns_of $value }]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(OUT_IMAGE)
