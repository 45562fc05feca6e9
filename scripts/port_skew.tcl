# ---------------------------------------------------------------------------
# port_skew.tcl  Clock skew over the port registers, one corner
# ---------------------------------------------------------------------------
# A port register captures from a clk_core input port or launches to a
# clk_core output port in the func mode, or starts or ends a clk_core scan
# chain. Its arrival is taken midway between the early and the late arrival,
# and the skew is the largest distance of an arrival from their mean. Only
# the corner's own Liberty is read. The exit code is 1 on a miss and on any
# error.

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads

if {[catch {
    set corner  $::env(PORT_SKEW_CORNER)
    set process [dict get {slow SS typical TT fast FF} $corner]
    set limit   $::env(PORT_SKEW_LIMIT)
    define_corners $corner
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                       SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_db $::env(PORT_SKEW_DB)
    read_spef $::env(PORT_SKEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    # Register clock pins of clk_core, by instance
    set block [ord::get_db_block]
    set latencies [clock_sink_latencies clk_core $corner]
    set clock_pins [dict create]
    dict for {pin times} $latencies {
        set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {![[[$block findInst $inst] getMaster] isBlock]} {
            dict set clock_pins [string map {\\ {}} $inst] $pin
        }
    }

    # Port registers
    set registers [dict create]
    set counts [dict create inputs 0 outputs 0 chains 0]
    foreach port [get_ports {smp* res*_ready}] {
        foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
            set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
            if {[dict exists $clock_pins $inst] && ![dict exists $registers $inst]} {
                dict set registers $inst input
                dict incr counts inputs
            }
        }
    }
    foreach port [get_ports {gain* res*_data* res*_valid}] {
        foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
            if {[get_full_name $pin] eq [get_full_name $port]} continue
            set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
            if {[dict exists $clock_pins $inst] && ![dict exists $registers $inst]} {
                dict set registers $inst output
                dict incr counts outputs
            }
        }
    }
    set table [open $::env(PORT_SKEW_CHAINS)]
    set ends [dict create]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] chain position domain inst
        if {$domain ne "clk_core"} continue
        set inst [string map {\\ {}} $inst]
        if {![dict exists $ends $chain]} {
            dict set ends $chain [list $position $inst $position $inst]
        }
        lassign [dict get $ends $chain] first first_inst last last_inst
        if {$position < $first} { set first $position; set first_inst $inst }
        if {$position > $last} { set last $position; set last_inst $inst }
        dict set ends $chain [list $first $first_inst $last $last_inst]
    }
    close $table
    if {![dict size $ends]} { error "no clk_core chain in $::env(PORT_SKEW_CHAINS)" }
    dict for {chain row} $ends {
        foreach inst [list [lindex $row 1] [lindex $row 3]] {
            if {![dict exists $clock_pins $inst]} { error "chain $chain end $inst is no clk_core register" }
            if {![dict exists $registers $inst]} {
                dict set registers $inst chain
                dict incr counts chains
            }
        }
    }
    if {[dict get $counts inputs] == 0 || [dict get $counts outputs] == 0} {
        error "no port register found: $counts"
    }

    # Skew about the mean arrival
    set sum 0.0
    dict for {inst kind} $registers {
        set sum [expr {$sum + [lindex [dict get $latencies [dict get $clock_pins $inst]] 1]}]
    }
    set mean [expr {$sum / [dict size $registers]}]
    set skew -1.0
    set earliest 1e9
    set latest -1e9
    dict for {inst kind} $registers {
        set arrival [lindex [dict get $latencies [dict get $clock_pins $inst]] 1]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        if {abs($arrival - $mean) > $skew} {
            set skew [expr {abs($arrival - $mean)}]
            set worst $inst
            set worst_arrival $arrival
        }
    }
    set pass [expr {$skew <= $limit}]
    set lines [list \
        [format "corner           %s" $corner] \
        [format "registers        %d (%d from inputs, %d to outputs, %d more at chain ends)" [dict size $registers] \
            [dict get $counts inputs] [dict get $counts outputs] [dict get $counts chains]] \
        [format "mean_ps          %.1f" $mean] \
        [format "earliest_ps      %.1f" $earliest] \
        [format "latest_ps        %.1f" $latest] \
        [format "skew_ps          %.1f  limit %.1f  at %s (%.1f ps)" $skew $limit $worst $worst_arrival] \
        [format "result           %s" [expr {$pass ? "PASS" : "FAIL"}]]]
    set out [open $::env(PORT_SKEW_FILE) w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
} message]} {
    puts "port_skew: $message"
    exit 1
}
exit [expr {$pass ? 0 : 1}]
