# ---------------------------------------------------------------------------
# clock_arrivals.tcl  Clock arrival at the sinks of the routed block, one corner
# ---------------------------------------------------------------------------
# Writes the rows of the clock arrival table of the integration notes
# (Lovage-AGC Integration Notes, section 3.2) for one corner: for clk_core's
# registers, its SRAM clock pins and clk_fabric's registers, the number of
# sinks and the mean, earliest and latest arrival, each taken midway between
# the early and the late arrival under the derates of the constraints. Only
# the corner's own Liberty is read, as for the timing views.
#
#   ARRIVAL_CORNER=slow|fast ARRIVAL_FILE=OUT  with BUILD_DIR as for the flow
#   ARRIVAL_PINS="PIN ..."  adds the arrival at each named clock pin
#
# The exit code is 1 on any error, a clock without sinks included.

source flow/settings.tcl
source scripts/clock_report.tcl
set_thread_count $threads

if {[catch {
    set corner  $::env(ARRIVAL_CORNER)
    set process [dict get {slow SS fast FF} $corner]
    define_corners $corner
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                       SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
        }
    }
    read_liberty $lib_dir/$macro_master.lib
    read_db $build_dir/eco/$design.odb
    read_spef $build_dir/finish/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set rows {}
    foreach clock {clk_core clk_fabric} {
        set groups [dict create registers {} srams {}]
        dict for {pin times} [clock_sink_latencies $clock $corner] {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
            set kind [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]
            dict lappend groups $kind [lindex $times 1]
        }
        dict for {kind times} $groups {
            if {![llength $times]} {
                if {$kind eq "registers"} { error "$clock has no registers" }
                continue
            }
            set name [expr {$kind eq "srams" ? "$clock SRAM pins" : $clock}]
            lappend rows [format "%-22s %-5s %6d  mean %6.1f ps  earliest %6.1f ps  latest %6.1f ps" \
                $name $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    # Named sinks, such as the reference registers of the views' constraints
    if {[info exists ::env(ARRIVAL_PINS)]} {
        foreach pin $::env(ARRIVAL_PINS) {
            foreach clock {clk_core clk_fabric} {
                set latencies [clock_sink_latencies $clock $corner]
                if {[dict exists $latencies $pin]} {
                    lappend rows [format "%-60s %-5s %6.1f ps" $pin $corner [lindex [dict get $latencies $pin] 1]]
                }
            }
        }
    }
    set out [open $::env(ARRIVAL_FILE) w]
    puts $out [join $rows \n]
    close $out
    puts [join $rows \n]
} message]} {
    puts "clock_arrivals: $message"
    exit 1
}
exit 0
