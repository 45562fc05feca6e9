# ---------------------------------------------------------------------------
# reroute.tcl  Second routing of nets left with a violation
# ---------------------------------------------------------------------------

# Nets that the router leaves with a violation lose their wires and are routed
# again, up to three times, since a short also stops extraction.
proc route_violations_again {report} {
    global min_routing_layer max_routing_layer
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set file [open $report]
        set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] { set name }]]
        close $file
        if {[llength $names] == 0} return
        puts "Routing again, round $round: [llength $names] nets"

        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
}
