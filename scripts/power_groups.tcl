# ---------------------------------------------------------------------------
# power_groups.tcl  Power by clock level and by unit
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Transitions per core cycle of each traced net, and its high fraction
set net_toggles {}
set net_duty    {}
foreach {name density duty} $trace_activity {
    dict set net_toggles $name [expr {$density * $core_period_ns}]
    dict set net_duty    $name $duty
}

proc plain {name} {
    string map {\\ {}} $name
}

proc cycle_toggles {net} {
    if {$net eq "NULL"} { return 0.0 }
    set name [plain [$net getName]]
    if {[dict exists $::net_toggles $name]} { return [dict get $::net_toggles $name] }
    return -1.0
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------
set master_kinds {}
proc cell_kind {inst} {
    global master_kinds
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $master_kinds $name]} {
        if {[$master isBlock]} {
            set kind macro
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            set kind physical
        } elseif {[string match ICG* $name]} {
            set kind gate
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set kind buffer
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
            set kind register
        } else {
            set kind logic
        }
        dict set master_kinds $name $kind
    }
    dict get $master_kinds $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Units by instance name
# ---------------------------------------------------------------------------
set link_units {capture detector agc cfo lane engines derotator peak_select}
set units {}
foreach link {0 1 2} {
    foreach unit $link_units { lappend units link$link.$unit }
}
lappend units reg_bus other

proc unit_of {name} {
    set name [plain $name]
    if {[regexp {^gen_link\[(\d)\]\.u_lane\.gen_engine\[\d+\]\.u_engine\.} $name -> link]} {
        return link$link.engines
    }
    if {[regexp {^gen_link\[(\d)\]\.u_lane\.u_derotator\.} $name -> link]} { return link$link.derotator }
    if {[regexp {^gen_link\[(\d)\]\.u_lane\.u_peak\.} $name -> link]} { return link$link.peak_select }
    if {[regexp {^gen_link\[(\d)\]\.u_(capture|detector|agc|cfo|lane)\.} $name -> link unit]} {
        return link$link.$unit
    }
    if {[string match u_reg_bus.* $name]} { return reg_bus }
    return other
}

# ---------------------------------------------------------------------------
# Clock networks
# ---------------------------------------------------------------------------
# Each clock port is followed through buffers, inverters and clock gates.
# Every register and macro clock pin found records its domain and the nearest
# gate above it.
set clock_cells   {}
set gate_parent   {}
set register_gate {}
set macro_clocks  0
set other_loads   {}
foreach {port domain} {clk_core core clk_fabric fabric} {
    set pending [list [list [[$block findBTerm $port] getNet] ""]]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        lassign [lindex $pending $index] net gate
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin  [[$iterm getMTerm] getName]
            switch [cell_kind $inst] {
                gate {
                    if {$pin ne "CLK" || [dict exists $clock_cells $name]} continue
                    dict set clock_cells $name [list $domain gate $gate]
                    dict set gate_parent $name $gate
                    lappend pending [list [[$inst findITerm GCLK] getNet] $name]
                }
                buffer {
                    if {[dict exists $clock_cells $name]} continue
                    dict set clock_cells $name [list $domain buffer $gate]
                    lappend pending [list [output_net $inst] $gate]
                }
                register {
                    if {$pin eq "CLK"} {
                        dict set register_gate $name [list $domain $gate]
                    } else {
                        lappend other_loads $name/$pin
                    }
                }
                macro {
                    incr macro_clocks
                }
                default {
                    lappend other_loads $name/$pin
                }
            }
        }
    }
}

proc rtl_gate {name} {
    regexp {u_icg(_tap\d+)?$} [plain $name]
}

proc clock_group {name} {
    lassign [dict get $::clock_cells $name] domain kind gate
    if {$domain eq "fabric"} { return fabric_tree }
    if {$kind eq "gate" && [string match *u_gate_ram.u_icg [plain $name]]} { return sram_gates }
    if {$kind eq "gate"} { return [expr {[rtl_gate $name] ? "rtl_gates" : "synthesized_gates"}] }
    set name [plain $name]
    foreach {pattern group} {
        clock_trunk_buffer_*  trunk
        clock_htree_buffer_*  htree
        clock_leaf_buffer_*   tap_leaf
        clock_gates_buffer_*  tap_leaf
        clock_port_buffer_*   tap_leaf
        clock_delay_buffer*   delay
    } {
        if {[string match $pattern $name]} { return $group }
    }
    return [expr {$gate eq "" ? "builder_ungated" : "builder_gated"}]
}

# Registers behind each gate, its unit by the majority of them
set gate_registers {}
dict for {name entry} $register_gate {
    set gate [lindex $entry 1]
    if {$gate ne ""} { dict lappend gate_registers $gate $name }
}
set gate_unit {}
dict for {name entry} $clock_cells {
    if {[lindex $entry 1] ne "gate"} continue
    set votes {}
    if {[dict exists $gate_registers $name]} {
        foreach register [dict get $gate_registers $name] { dict incr votes [unit_of $register] }
    }
    set best [unit_of $name]
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    dict set gate_unit $name $best
}

# ---------------------------------------------------------------------------
# Logic by the register it feeds
# ---------------------------------------------------------------------------
# Synthesis flattened the hierarchy and left names only on the registers, so
# each logic cell takes the unit of the nearest register, macro input, clock
# gate enable or output port that it feeds, in a breadth-first search back
# from all of them at once.
set logic_unit {}
set pending    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [cell_kind $inst]
    if {$kind eq "register" || $kind eq "macro"} {
        set unit [unit_of $name]
    } elseif {$kind eq "gate" && [dict exists $gate_unit $name]} {
        set unit [dict get $gate_unit $name]
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pending [list $net $unit] }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set port [$bterm getName]
    set unit other
    if {[regexp {^gain(\d)_} $port -> link]} { set unit link$link.agc }
    if {[regexp {^res(\d)_} $port -> link]} { set unit link$link.peak_select }
    if {[string match ahb_* $port]} { set unit reg_bus }
    lappend pending [list [$bterm getNet] $unit]
}
for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net unit
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $logic_unit $name] || [dict exists $clock_cells $name]} continue
    if {[cell_kind $inst] ni {logic buffer gate}} continue
    dict set logic_unit $name $unit
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input ne "NULL"} { lappend pending [list $input $unit] }
    }
}

# ---------------------------------------------------------------------------
# Power of every cell
# ---------------------------------------------------------------------------
proc add {table key values} {
    upvar $table sums
    if {![info exists sums($key)]} { set sums($key) {0 0 0 0 0} }
    set count [expr {[lindex $sums($key) 0] + 1}]
    set sums($key) [list $count {*}[lmap old [lrange $sums($key) 1 end] new $values { expr {$old + $new} }]]
}

set cell_power {}
set sta_cells  {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    dict set cell_power $name [sta::instance_power $cell $scene]
    if {[cell_kind $inst] eq "register"} { dict set sta_cells $name $cell }
}

array set clock_sums    {}
array set unit_sums     {}
array set kind_sums     {}
array set register_sums {}
dict for {name power} $cell_power {
    set inst [$block findInst $name]
    set kind [cell_kind $inst]
    add kind_sums $kind $power
    if {[dict exists $clock_cells $name]} {
        add clock_sums [clock_group $name] $power
    } elseif {$kind eq "register"} {
        add register_sums $name $power
    } elseif {$kind in {logic buffer gate}} {
        set unit [expr {[dict exists $logic_unit $name] ? [dict get $logic_unit $name] : "unreached"}]
        add unit_sums logic,$unit $power
    }
}

set tool_groups {}
set design_power [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    dict set tool_groups $group [lrange $design_power $index [expr {$index + 3}]]
}

# ---------------------------------------------------------------------------
# Register clock pins
# ---------------------------------------------------------------------------
# A register's clock pin draws internal power of its own. It is found by
# holding every other pin of every register at zero activity, at its traced
# high fraction, and taking the internal power that remains. Nothing after
# this point may use the run's own activity.
foreach name [array names register_sums] {
    foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set net  [get_nets -quiet -of_objects $pin]
        set duty 0.5
        if {[llength $net] == 1 && [dict exists $net_duty [get_full_name $net]]} {
            set duty [dict get $net_duty [get_full_name $net]]
        }
        set_power_activity -pins $pin -activity 0 -duty $duty
    }
}
dict for {name sums} [array get register_sums] {
    set run_power [lrange $sums 1 end]
    set clock_internal [lindex [sta::instance_power [dict get $sta_cells $name] $scene] 0]
    lassign {none ""} domain gate
    if {[dict exists $register_gate $name]} { lassign [dict get $register_gate $name] domain gate }
    if {$domain eq "none"} {
        set group pins_unclocked
    } elseif {$domain eq "fabric"} {
        set group pins_fabric
    } elseif {$gate eq ""} {
        set group pins_ungated
    } else {
        set group pins_gated
    }
    add clock_sums $group [list $clock_internal 0 0 $clock_internal]
    add unit_sums register,[unit_of $name] \
        [list [expr {[lindex $run_power 0] - $clock_internal}] {*}[lrange $run_power 1 2] \
              [expr {[lindex $run_power 3] - $clock_internal}]]
}

# ---------------------------------------------------------------------------
# Gating by unit
# ---------------------------------------------------------------------------
proc under_rtl_gate {gate} {
    while {$gate ne ""} {
        if {[rtl_gate $gate]} { return 1 }
        set gate [dict get $::gate_parent $gate]
    }
    return 0
}

array set gating {}
foreach unit [concat $units unclocked] {
    set gating($unit) {0 0 0 0 0 0 0 0}
}
proc count {unit column} {
    lset ::gating($unit) $column [expr {[lindex $::gating($unit) $column] + 1}]
}
foreach name [array names register_sums] {
    if {![dict exists $register_gate $name]} {
        count unclocked 0
        continue
    }
    set unit [unit_of $name]
    count $unit 0
    set gate [lindex [dict get $register_gate $name] 1]
    if {$gate eq ""} {
        count $unit 1
    } elseif {[rtl_gate $gate]} {
        count $unit 2
    } else {
        count $unit 3
        if {[under_rtl_gate [dict get $gate_parent $gate]]} { count $unit 4 }
    }
}
dict for {name unit} $gate_unit {
    if {[rtl_gate $name]} continue
    set inst [$block findInst $name]
    count $unit 5
    if {[cycle_toggles [[$inst findITerm CLK] getNet]] >= 1.99} { count $unit 6 }
    if {[cycle_toggles [[$inst findITerm GCLK] getNet]] >= 1.99} { count $unit 7 }
}

# Clock pins of the networks that no traced net reaches
set untraced_clock {}
foreach name [concat [dict keys $clock_cells] [dict keys $register_gate]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [cycle_toggles [$iterm getNet]] < 0} {
            lappend untraced_clock [plain $name]/[[$iterm getMTerm] getName]
        }
    }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
proc row {label sums} {
    lassign $sums count internal switching leakage total
    format "    %-34s %7d %11.4f %11.4f %11.4f %11.4f" $label $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]
}
proc heading {first} {
    format "    %-34s %7s %11s %11s %11s %11s" $first cells internal switching leakage total
}
proc sum_rows {table keys} {
    upvar $table sums
    set total {0 0 0 0 0}
    foreach key $keys {
        if {[info exists sums($key)]} {
            set total [lmap old $total new $sums($key) { expr {$old + $new} }]
        }
    }
    return $total
}

set clock_rows {
    trunk             "trunk buffers"
    htree             "H-tree buffers"
    tap_leaf          "tap leaf buffers"
    builder_ungated   "tree-builder buffers, ungated"
    builder_gated     "tree-builder buffers, behind gates"
    delay             "delay buffers"
    sram_gates        "SRAM clock gates (estimate)"
    rtl_gates         "clock gates of the RTL"
    synthesized_gates "clock gates from synthesis"
    fabric_tree       "clk_fabric tree"
}
set pin_rows {
    pins_gated        "register clock pins, gated"
    pins_ungated      "register clock pins, ungated"
    pins_fabric       "register clock pins, clk_fabric"
    pins_unclocked    "register clock pins, no clock"
}
puts "power_groups: corner $power_corner, powers in mW, cells counted per group"
puts "power_groups: clock network"
puts [heading group]
foreach {key label} $clock_rows {
    puts [row $label [sum_rows clock_sums $key]]
}
set clock_cell_sum [sum_rows clock_sums [dict keys $clock_rows]]
puts [row "clock cells" $clock_cell_sum]
foreach {key label} $pin_rows {
    if {$key eq "pins_unclocked" && ![info exists clock_sums($key)]} continue
    puts [row $label [sum_rows clock_sums $key]]
}
puts [row "clock total" [sum_rows clock_sums [concat [dict keys $clock_rows] [dict keys $pin_rows]]]]

puts "power_groups: data by unit"
puts [format "    %-34s %7s %11s %7s %11s %11s" unit registers "reg. data" "logic" "logic" total]
set data_total {0 0 0 0}
foreach unit [concat $units unreached] {
    set registers [sum_rows unit_sums register,$unit]
    set logic     [sum_rows unit_sums logic,$unit]
    if {$unit eq "unreached" && [lindex $logic 0] == 0} continue
    set both [expr {([lindex $registers 4] + [lindex $logic 4]) * 1e3}]
    puts [format "    %-34s %7d %11.4f %7d %11.4f %11.4f" $unit [lindex $registers 0] [expr {[lindex $registers 4] * 1e3}] \
        [lindex $logic 0] [expr {[lindex $logic 4] * 1e3}] $both]
    set data_total [list [expr {[lindex $data_total 0] + [lindex $registers 0]}] \
        [expr {[lindex $data_total 1] + [lindex $registers 4] * 1e3}] \
        [expr {[lindex $data_total 2] + [lindex $logic 0]}] [expr {[lindex $data_total 3] + [lindex $logic 4] * 1e3}]]
}
puts [format "    %-34s %7d %11.4f %7d %11.4f %11.4f" "data total" {*}$data_total \
    [expr {[lindex $data_total 1] + [lindex $data_total 3]}]]

puts "power_groups: tool groups"
puts [heading group]
foreach group {sequential combinational clock macro pad total} {
    puts [row $group [list 0 {*}[dict get $tool_groups $group]]]
}

# Every cell once, against the tool's total
puts "power_groups: cell kinds"
puts [heading kind]
foreach kind {register gate buffer logic macro physical} {
    puts [row $kind [sum_rows kind_sums $kind]]
}
puts [row "all cells" [sum_rows kind_sums {register gate buffer logic macro physical}]]

puts "power_groups: gating by unit"
puts [format "    %-34s %9s %9s %9s %9s %9s %9s %9s %9s" unit registers ungated "RTL gate" "syn. gate" "under RTL" \
    "syn. gates" "CLK every" "GCLK every"]
set gating_total {0 0 0 0 0 0 0 0}
foreach unit [concat $units unclocked] {
    if {$unit eq "unclocked" && [lindex $gating($unit) 0] == 0} continue
    puts [format "    %-34s %9d %9d %9d %9d %9d %9d %9d %9d" $unit {*}$gating($unit)]
    set gating_total [lmap old $gating_total new $gating($unit) { expr {$old + $new} }]
}
puts [format "    %-34s %9d %9d %9d %9d %9d %9d %9d %9d" total {*}$gating_total]

puts "power_groups: clock pins without trace activity [llength $untraced_clock], first: [lrange $untraced_clock 0 4]"
puts "power_groups: other loads of clock nets [llength $other_loads], first: [lrange $other_loads 0 4]"
puts "power_groups: macro clock pins $macro_clocks"
puts "power_groups: done"
