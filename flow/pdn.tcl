# ============================================================================
# pdn.tcl: supply connections and power grid
# ============================================================================

source flow/lib/design.tcl
stage_setup

read_stage_db

# Each connection is {lower upper ?cut_pitch? ?min_width_layers?}.
proc connect_layers {grid connections} {
    foreach connection $connections {
        lassign $connection lower upper cut_pitch min_width_layers
        set options {}
        if {$cut_pitch ne ""} {
            lappend options -cut_pitch $cut_pitch
        }
        if {$min_width_layers ne ""} {
            lappend options -min_width_layers $min_width_layers
        }
        add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
    }
}

# Supply connections
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
connect_layers core $strap_connections

# Macro grid
define_pdn_grid -name macros -voltage_domains Core -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
connect_layers macros $macro_connections

pdngen

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flow_fail "power grid of $net: $message"
    }
}

write_stage
