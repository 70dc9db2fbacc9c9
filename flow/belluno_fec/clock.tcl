# ============================================================================
# clock.tcl: belluno_fec clock trees
# ============================================================================

# The clock enters at the row channel; the tree balances the spine's registers against the
# partitions, whose views give their own tree's latency behind each clock pin.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Arrival at each partition's clock pin, against the budget
estimate_parasitics -placement
foreach partition $partitions {
    set pin [get_pins [lindex $partition 0]/clk]
    foreach corner {slow fast} {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 1 $pin
        }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            flow_fail "no clock arrival at [get_full_name $pin]: $text"
        }
        puts [format "clock pin %s corner %s arrival_ps %s:%s budget_ps %d" [get_full_name $pin] $corner \
                  $early $late $partition_pin_latency]
    }
}
