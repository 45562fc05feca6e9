# ---------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered by clock arrival
# ---------------------------------------------------------------------------
# A scan input takes its predecessor's QN with no logic between, so its hold
# slack is the clock-to-QN time less the skew between the two flops. Within
# windows of scan_order_window units of the stitched order the units run from
# the latest clock to the earliest, so that only the step into the next
# window can go from an early clock to a late one. Only SI pins are rewired.

# ---------------------------------------------------------------------------
# Stitched chains
# ---------------------------------------------------------------------------
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The name of the instance or port behind a net through buffers and inverter
# pairs, empty for logic or an odd count of inverters
proc scan_source {net {inverted 0}} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[scan_repeater $inst]} {
        set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        return [scan_source [[$inst getFirstInput] getNet] [expr {$inverted ^ $flip}]]
    }
    expr {$inverted ? "" : [$inst getName]}
}

# The flop behind a data pin through repeaters, whatever their polarity
proc data_source {net} {
    if {$net eq "NULL"} { return "" }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[scan_repeater $inst]} { return [data_source [[$inst getFirstInput] getNet]] }
    $inst getName
}

set scan_table_in  $build_dir/scan_stitch/scan_chains.tsv
set scan_table_out $build_dir/cts/scan_chains.tsv
set scan_members   {}
set scan_domain    {}
set table [open $scan_table_in]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position domain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan_order: $name of $scan_table_in is not in the design" }
    dict lappend scan_members $chain $inst
    dict set scan_domain $name $domain
}
close $table

set scan_inputs [lsort -dictionary [lmap port [get_ports $scan_in_pattern] { get_name $port }]]
dict for {chain members} $scan_members {
    set previous [lindex $scan_inputs $chain]
    foreach flop $members {
        set source [scan_source [[$flop findITerm SI] getNet]]
        if {$source ne $previous} {
            error "scan_order: SI of [$flop getName] comes from '$source', not $previous as $scan_table_in says"
        }
        set previous [$flop getName]
    }
}

# ---------------------------------------------------------------------------
# Units and clock arrival
# ---------------------------------------------------------------------------
# A synchronizer's first stage takes D from a flop of the other domain, and
# its later stages follow it on the chain. The stages stay one unit in their
# order. The last unit of a chain keeps its place, because the stitch chose it
# so that no chain ends on a first stage or a held-data receiver.
proc scan_units {members} {
    global scan_domain scan_heads
    set units {}
    set unit  {}
    foreach flop $members {
        set name   [$flop getName]
        set source [data_source [[$flop findITerm D] getNet]]
        if {[llength $unit] && [dict exists $scan_heads [[lindex $unit 0] getName]]
            && $source eq [[lindex $unit end] getName] && [llength $unit] < $::sync_max_stages} {
            lappend unit $flop
            continue
        }
        if {[llength $unit]} { lappend units $unit }
        set unit [list $flop]
        if {[dict exists $scan_domain $source] && [dict get $scan_domain $source] ne [dict get $scan_domain $name]} {
            dict set scan_heads $name 1
        }
    }
    lappend units $unit
    return $units
}

proc scan_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_arrival {}
foreach clock {clk_core clk_fabric} {
    dict for {pin times} [clock_sink_latencies $clock $scan_order_corner] {
        dict set scan_arrival [regsub {/[^/]*$} $pin {}] [lindex $times 1]
    }
}

proc unit_arrival {unit} {
    set name [string map {\\ {}} [[lindex $unit 0] getName]]
    if {![dict exists $::scan_arrival $name]} { error "scan_order: no clock arrival at $name/CLK" }
    dict get $::scan_arrival $name
}

# ---------------------------------------------------------------------------
# Order within windows
# ---------------------------------------------------------------------------
# Arrivals within scan_order_step of each other count as equal and keep
# their stitched order, which keeps the wires short among the sinks of one
# leaf net.
proc window_order {units window} {
    set head [lrange $units 0 end-1]
    set ordered {}
    for {set first 0} {$first < [llength $head]} {incr first $window} {
        set keyed [lmap unit [lrange $head $first [expr {$first + $window - 1}]] {
            list [expr {int(floor([unit_arrival $unit] / $::scan_order_step))}] $unit
        }]
        foreach item [lsort -integer -decreasing -index 0 $keyed] {
            lappend ordered [lindex $item 1]
        }
    }
    lappend ordered [lindex $units end]
    return [concat {*}$ordered]
}

# Wire between neighbours in um, and the steps to a clock later than the
# predecessor's by more than scan_order_step
proc order_figures {flops} {
    set wire  0.0
    set late  0
    set worst 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        lassign [scan_point $from] x0 y0
        lassign [scan_point $to] x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
        set step [expr {[unit_arrival [list $to]] - [unit_arrival [list $from]]}]
        if {$step > $::scan_order_step} { incr late }
        set worst [expr {max($worst, $step)}]
    }
    list $wire $late $worst
}

set scan_heads {}
set scan_order {}
set figures {}
dict for {chain members} $scan_members {
    set units [scan_units $members]
    dict set scan_order $chain [window_order $units $scan_order_window]
    foreach window [list 1 8 16 32] {
        set flops [expr {$window == 1 ? $members : [window_order $units $window]}]
        lassign [order_figures $flops] wire late worst
        dict incr figures "$window wire" [expr {round($wire)}]
        dict incr figures "$window late" $late
        if {![dict exists $figures "$window worst"] || $worst > [dict get $figures "$window worst"]} {
            dict set figures "$window worst" $worst
        }
    }
}
puts "Scan order at the $scan_order_corner corner, window $scan_order_window, arrivals equal within $scan_order_step ps"
puts [format "%-10s %12s %12s %12s" window wire_um later_steps worst_ps]
foreach window {1 8 16 32} {
    puts [format "%-10s %12d %12d %12.1f" [expr {$window == 1 ? "stitched" : $window}] \
        [dict get $figures "$window wire"] [dict get $figures "$window late"] [dict get $figures "$window worst"]]
}
puts "Units headed by a synchronizer's first stage: [dict size $scan_heads]"

# ---------------------------------------------------------------------------
# Rewire
# ---------------------------------------------------------------------------
# An SI whose source already is its new predecessor keeps its net, and a new
# first flop takes the net of the old one, behind the port's input buffer. A
# buffer that served only old scan inputs goes with them.
proc scan_remove_unloaded {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![scan_repeater $inst]} return
    set input [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { scan_remove_unloaded [$input getName] }
}

set rewired   0
set old_nets  {}
set instances [llength [$block getInsts]]
set report [open $scan_table_out w]
puts $report $header
dict for {chain flops} $scan_order {
    set previous [lindex $scan_inputs $chain]
    set input_net [[[lindex [dict get $scan_members $chain] 0] findITerm SI] getNet]
    set position 0
    foreach flop $flops {
        set pin [$flop findITerm SI]
        if {[scan_source [$pin getNet]] ne $previous} {
            lappend old_nets [[$pin getNet] getName]
            set net [expr {$position == 0 ? $input_net : [[[$block findInst $previous] findITerm QN] getNet]}]
            $pin disconnect
            $pin connect $net
            incr rewired
        }
        set previous [$flop getName]
        puts $report "$chain\t$position\t[dict get $scan_domain $previous]\t$previous\t[expr {$position % 2}]"
        incr position
    }
}
close $report
foreach name [lsort -unique $old_nets] {
    scan_remove_unloaded $name
}
puts "Scan inputs rewired: $rewired, buffers removed: [expr {$instances - [llength [$block getInsts]]}]"
puts "Chain table of the reordered chains: $scan_table_out"
