# ---------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of one clock
# ---------------------------------------------------------------------------

# {pin {late mid}} for every rising-edge sink of the clock at one corner, the
# SRAM clock pins included and the clock gates left out. mid lies halfway
# between the early and late arrival, so the derates do not count as skew.
proc clock_sink_latencies {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clock_report: no arrival of $clock at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [list $late [expr {($early + $late) / 2}]]
    }
    if {![dict size $found]} { error "clock_report: $clock has no sinks" }
    return $found
}

# Writes the figures to the file and returns 1 when both limits hold. The
# insertion delay is the latest midway latency, as sign-off takes a register's
# latency, and the latest late arrival is reported beside it.
proc clock_report {clock corner insertion_limit skew_limit file} {
    set sinks [clock_sink_latencies $clock $corner]
    set late_max -1e9
    set mid_min  1e9
    set mid_max  -1e9
    set mid_sum  0.0
    set macros   0
    set register_max -1e9
    dict for {pin times} $sinks {
        lassign $times late mid
        set mid_sum [expr {$mid_sum + $mid}]
        if {$late > $late_max} { set late_max $late; set late_pin $pin }
        if {$mid < $mid_min} { set mid_min $mid; set early_pin $pin }
        if {$mid > $mid_max} { set mid_max $mid; set latest_pin $pin }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        if {[[$inst getMaster] isBlock]} {
            incr macros
        } elseif {$mid > $register_max} {
            set register_max $mid
        }
    }
    set skew [expr {$mid_max - $mid_min}]
    set pass [expr {$mid_max <= $insertion_limit && $skew <= $skew_limit}]
    set lines [list \
        [format "clock            %s" $clock] \
        [format "corner           %s" $corner] \
        [format "sinks            %d (%d SRAM clock pins)" [dict size $sinks] $macros] \
        [format "insertion_ps     %.1f  limit %.1f  at %s" $mid_max $insertion_limit $latest_pin] \
        [format "skew_ps          %.1f  limit %.1f" $skew $skew_limit] \
        [format "earliest_ps      %.1f  at %s" $mid_min $early_pin] \
        [format "mean_ps          %.1f" [expr {$mid_sum / [dict size $sinks]}]] \
        [format "latest_reg_ps    %.1f" $register_max] \
        [format "latest_late_ps   %.1f  at %s" $late_max $late_pin] \
        [format "result           %s" [expr {$pass ? "PASS" : "FAIL"}]]]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    return $pass
}

# ---------------------------------------------------------------------------
# Check of a saved database
# ---------------------------------------------------------------------------
# Run alone with CLOCK_REPORT_DB set. A routed database is extracted, a placed
# one estimated. The exit code is 1 on a miss and on any error.
if {[info exists ::env(CLOCK_REPORT_DB)]} {
    if {[catch {
        source flow/settings.tcl
        source flow/corners.tcl
        set_thread_count $threads
        read_db $::env(CLOCK_REPORT_DB)
        set ::clock_tree_built 1
        read_sdc $sdc_func
        set_propagated_clock [all_clocks]
        source $platform/setRC.tcl
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_wire_rc -clock -layer $clock_rc_layer
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} { set routed 1; break }
        }
        if {$routed} {
            set spef [file rootname $::env(CLOCK_REPORT_FILE)].spef
            extract_parasitics -ext_model_file $rc_rules
            write_spef $spef
            read_spef $spef
        } else {
            # The trunk and H-tree layers are a session setting, not kept in
            # the database, and the estimate needs them again.
            set clock_trunk_nets [lmap net [get_nets {clk_core clock_trunk_* clock_htree_*}] { get_full_name $net }]
            source $clock_routing_hook
            estimate_parasitics -placement
        }
        set insertion [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_limit}]
        set skew      [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $skew_limit}]
        set pass [clock_report clk_core slow $insertion $skew $::env(CLOCK_REPORT_FILE)]
    } message]} {
        puts "clock_report: $message"
        exit 1
    }
    exit [expr {$pass ? 0 : 1}]
}
