# ---------------------------------------------------------------------------
# power_report.tcl  Power of the layout under one run's activity
# ---------------------------------------------------------------------------

source flow/settings.tcl
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
read_def $::env(POWER_DEF)

# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------
# Power is judged at the typical corner (0.7 V, 25 C), the corner of the
# sample buffer's only view. The slow corner's 100 C would let leakage set
# the idle figure, so that corner is only reported. The sample buffer keeps
# its typical view there.
set power_corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typical"}]
set process      [dict get {typical TT slow SS} $power_corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                   SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
    }
}
read_liberty $lib_dir/$macro_master.lib
puts "power_report: $power_corner corner ($process cell views, typical sample buffer view)"

# The timing constraints give the clock periods, drivers and loads.
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    puts "power_report: parasitics extracted from the routed layout ($::env(POWER_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "power_report: parasitics estimated from placement"
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# Every pin of a traced net takes the net's activity. Clock pins above the
# gates keep the clock's own rate in the power analysis, and those below a
# gate take the gated net's activity.
source $::env(POWER_ACTIVITY)

# The command scales -activity by the fastest clock, which must be clk_core.
set core_period    [get_property [get_clocks clk_core] period]
set core_period_ns [expr {[sta::time_ui_sta $core_period] * 1e9}]
foreach clock [all_clocks] {
    if {[get_property $clock period] < $core_period} {
        error "power_report: [get_name $clock] is faster than clk_core"
    }
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_name $port] 1
}

# Names are matched exactly, since a pattern search for each name that is
# missing from the layout would scan every net.
set layout_nets {}
foreach net [get_nets *] {
    dict set layout_nets [get_full_name $net] $net
}

set traced_nets    {}
set missing_nets   {}
set annotated_pins 0
foreach {name density duty} $trace_activity {
    if {![dict exists $layout_nets $name]} {
        lappend missing_nets $name
        continue
    }
    set net      [dict get $layout_nets $name]
    set activity [expr {$density * $core_period_ns}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock clk_core
        incr annotated_pins [llength $pins]
    }
    if {[dict exists $data_inputs $name]} {
        set_power_activity -input_ports [get_ports $name] -activity $activity -duty $duty -clock clk_core
        incr annotated_pins
    }
    dict set traced_nets $name 1
}

set untraced_nets {}
foreach name [dict keys $layout_nets] {
    if {![dict exists $traced_nets $name]} {
        lappend untraced_nets $name
    }
}
puts "power_report: trace activity on [dict size $traced_nets] nets and $annotated_pins pins,\
      [llength $missing_nets] trace nets not in the layout, [llength $untraced_nets] layout nets not traced"
puts "power_report: first trace nets not in the layout: [lrange $missing_nets 0 4]"
puts "power_report: first layout nets not traced: [lrange $untraced_nets 0 4]"

# Clock pins of registers and macros
set clock_pins   [all_registers -clock_pins]
set traced_clock 0
foreach pin $clock_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [dict exists $traced_nets [get_full_name $net]]} {
        incr traced_clock
    }
}
puts "power_report: clock pins with trace activity $traced_clock of [llength $clock_pins]"

report_activity_annotation
report_power -digits 6

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
source scripts/power_groups.tcl
