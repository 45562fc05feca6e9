# ---------------------------------------------------------------------------
# sample_setup.tcl  Setup slack of the sample pins at the slow corner
# ---------------------------------------------------------------------------
# Every smp* pin must start at least one constrained path in the func mode.
# The exit code is 1 on a miss and on any error.

source flow/settings.tcl
set_thread_count $threads

if {[catch {
    set limit $::env(SAMPLE_SETUP_LIMIT)
    define_corners slow
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                       SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_db $::env(SAMPLE_SETUP_DB)
    read_spef $::env(SAMPLE_SETUP_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    set pins 0
    set misses {}
    set worst 1e9
    foreach port [get_ports smp*] {
        set name [get_full_name $port]
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "no constrained path from $name" }
        set slack 1e9
        foreach path $paths {
            set slack [expr {min($slack, [get_property $path slack])}]
            if {$slack == [get_property $path slack]} { set endpoint [get_full_name [get_property $path endpoint]] }
        }
        incr pins
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $name
            set worst_endpoint $endpoint
        }
        if {$slack < $limit} { lappend misses [format "%-16s %7.1f ps  to %s" $name $slack $endpoint] }
    }
    set pass [expr {$pins > 0 && ![llength $misses]}]
    set lines [list \
        [format "pins             %d" $pins] \
        [format "worst_slack_ps   %.1f  limit %.1f  from %s to %s" $worst $limit $worst_pin $worst_endpoint] \
        [format "below_limit      %d" [llength $misses]]]
    foreach miss [lrange [lsort -real -index 1 $misses] 0 9] { lappend lines "  $miss" }
    lappend lines [format "result           %s" [expr {$pass ? "PASS" : "FAIL"}]]
    set out [open $::env(SAMPLE_SETUP_FILE) w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
} message]} {
    puts "sample_setup: $message"
    exit 1
}
exit [expr {$pass ? 0 : 1}]
