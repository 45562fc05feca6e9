# ---------------------------------------------------------------------------
# liberty_compare.tcl  Port figures of the routed block at one corner
# ---------------------------------------------------------------------------
# Times every port arc of the block's Liberty view on the routed block, as the
# view was written (flow/timing_view.tcl): the corner's libraries, its SPEF,
# the func SDC without port drivers, propagated clocks. Each input has zero
# transition, each output the load of the table point that
# scripts/liberty_compare.py chose. For each arc the session writes the figure
# that the view should hold:
#   setup  = capture edge - start arrival - slack       (uncertainty removed)
#   hold   = start arrival - slack                      (uncertainty removed)
#   clock_to_output (late and early) = arrival at the port from the clock
#            edge at 0, with the derates taken off, since the view leaves
#            them out of its delays.
# An arc with no path is written as such, never as a figure.

source flow/settings.tcl
set_thread_count $threads

set corner  $::env(VIEW_CORNER)
set points  $::env(COMPARE_POINTS)
set output  $::env(COMPARE_BLOCK)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                   SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
    }
}
read_liberty $lib_dir/$macro_master.lib
read_db $build_dir/eco/$design.odb
read_spef $build_dir/views/${design}_$corner.spef

set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

# Uncertainties as the written SDC of the func mode gives them
set uncertainty [dict create]
set sdc_written $build_dir/views/${design}_func.sdc
set sdc_text [read [open $sdc_written]]
foreach {- edge value clock} [regexp -all -inline {set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\w+)} $sdc_text] {
    dict set uncertainty $clock $edge $value
}
foreach clock {clk_core clk_fabric} {
    foreach edge {setup hold} {
        if {![dict exists $uncertainty $clock $edge]} {
            error "liberty_compare: no $edge uncertainty for $clock in $sdc_written"
        }
    }
}

# Ports that a set_max_delay of the SDC bounds: the view cannot hold such a
# bound as an arc, and the top takes it from the SDC.
set bounded_ports {}
foreach command [regexp -all -inline {set_max_delay[^\n]*(?:\n[ \t]+[^\n]*)*} $sdc_text] {
    foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        lappend bounded_ports $name
    }
}

set rows {}
set handle [open $points]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] port kind clock load value
    lappend rows [list $port $kind $clock $load]
    if {$load ne ""} {
        set_load $load [get_ports $port]
    }
}
close $handle

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    foreach path_end $ends {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc point_arrival {path_end which} {
    set points [get_property $path_end points]
    set point [expr {$which eq "first" ? [lindex $points 0] : [lindex $points end]}]
    return [get_property $point arrival]
}

set result [open $output w]
proc emit {port kind clock status value} {
    puts $::result [join [list $port $kind $clock $status $value] "\t"]
}

# Setup and hold with the derates of the SDC, which the view keeps.
foreach row $rows {
    lassign $row port kind clock
    if {$kind ni {setup hold}} continue
    if {$kind eq "setup" && $port in $bounded_ports} {
        emit $port $kind $clock "bounded by set_max_delay in the SDC" ""
        continue
    }
    set path_end [worst_path -from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
    if {$path_end eq ""} {
        emit $port $kind $clock "no path" ""
        continue
    }
    set capture_clock [get_property $path_end endpoint_clock]
    if {$capture_clock eq ""} {
        emit $port $kind $clock "unclocked endpoint [get_full_name [get_property $path_end endpoint]]" ""
        continue
    }
    set capture [get_property $capture_clock name]
    if {$capture ne $clock} {
        emit $port $kind $clock "captured by $capture" ""
        continue
    }
    set slack [get_property $path_end slack]
    set start [point_arrival $path_end first]
    set margin [dict get $uncertainty $clock $kind]
    if {$kind eq "setup"} {
        set period [get_property [get_clocks $clock] period]
        emit $port $kind $clock timed [format %.3f [expr {$period - $margin - $start - $slack}]]
    } else {
        emit $port $kind $clock timed [format %.3f [expr {$start - $slack - $margin}]]
    }
}

# Clock to output with the derates taken off
unset_timing_derate
foreach row $rows {
    lassign $row port kind clock
    if {$kind ni {clock_to_output clock_to_output_early}} continue
    set delay [expr {$kind eq "clock_to_output" ? "max" : "min"}]
    set path_end [worst_path -to [get_ports $port] -path_delay $delay]
    if {$path_end eq ""} {
        emit $port $kind $clock "no path" ""
        continue
    }
    set launch_clock [get_property $path_end startpoint_clock]
    if {$launch_clock eq ""} {
        emit $port $kind $clock "unclocked startpoint [get_full_name [get_property $path_end startpoint]]" ""
        continue
    }
    set launch [get_property $launch_clock name]
    if {$launch ne $clock} {
        emit $port $kind $clock "launched by $launch" ""
        continue
    }
    emit $port $kind $clock timed [format %.3f [point_arrival $path_end last]]
}
close $result
puts "liberty_compare: [llength $rows] arcs timed at the $corner corner into $output"
