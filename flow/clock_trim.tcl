# ---------------------------------------------------------------------------
# clock_trim.tcl  Delay buffers of the clock branches trimmed on routed wires
# ---------------------------------------------------------------------------
# The clock-tree stage pads every branch below an H-tree tap with delay
# buffers until its mean latency meets the latest branch, on estimated wires.
# Routed and extracted, a padded branch came out 10 to 35 ps later than the
# branches without padding (run 19: unpadded branches at 364.9 and 365.7 ps,
# padded ones up to 402.2 ps), so the latest padded register set the
# insertion delay. Here each branch loses the delay buffers that it has above
# the latest unpadded branch, measured on the extracted wires.
#
# An SRAM branch keeps its lead of sram_lead ahead of the latest unpadded
# register branch, as the clock-tree stage set it.
#
# Sourced by eco.tcl inside its incremental global route, with the routed
# parasitics read. Sets ::trimmed_nets to the names of the nets that took over
# a removed buffer's loads and must be routed again. A branch's buffers are
# removed from its upstream end, so that each of those nets survives.

# A branch keeps its padding while its mean stays this many ps under the
# latest unpadded branch. The route after the trim moved a padded branch up by
# as much as 8 ps and put it 1.7 ps over the insertion limit, so a padded
# branch now ends at least 4 ps under the latest unpadded one.
set trim_tolerance -4.0

# The loads of every tap net, each the root of one branch.
proc trim_branch_roots {} {
    set roots {}
    foreach net [$::block getNets] {
        if {![string match clock_htree_${::htree_levels}_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend roots $iterm }
        }
    }
    return $roots
}

# {sink_pins delay_buffers} below one branch root, through buffers and gates.
proc trim_branch {root} {
    set sinks   {}
    set buffers {}
    set inst    [$root getInst]
    set master  [[$inst getMaster] getName]
    if {[string match clock_delay_buffer* [$inst getName]]} { lappend buffers $inst }
    set pending [list [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match BUF* $master]} {
                if {[string match clock_delay_buffer* [$load getName]]} { lappend buffers $load }
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$load findITerm GCLK] getNet]
            } else {
                lappend sinks "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $sinks $buffers
}

proc trim_mid_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_trim: no arrival of clk_core at $pin"
    }
    expr {($early + $late) / 2}
}

# A buffer leaves the tree: its loads move to its input net.
proc trim_remove_buffer {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    # The trunk and tap nets and the tree buffers are kept from the repair by
    # their dont-touch flag, which holds for this edit too. It is lifted for
    # the edit alone.
    set kept [$in_net isDoNotTouch]
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    foreach iterm $loads {
        set load [$iterm getInst]
        set load_kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $load_kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch $kept
    return $in_net
}

proc clock_trim {} {
    set latencies [clock_sink_latencies clk_core slow]
    set branches {}
    set target -1e9
    foreach root [trim_branch_roots] {
        lassign [trim_branch $root] sinks buffers
        set times {}
        foreach pin $sinks {
            if {[dict exists $latencies $pin]} { lappend times [lindex [dict get $latencies $pin] 1] }
        }
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set lead [expr {[llength [lsearch -all $sinks */clk]] ? $::sram_lead : 0.0}]
        lappend branches [list $root $mean $buffers $lead]
        if {![llength $buffers] && $lead == 0} { set target [expr {max($target, $mean)}] }
    }
    if {$target < 0} { error "clock_trim: every branch carries delay buffers" }

    set ::trimmed_nets {}
    set removed 0
    set latest_before -1e9
    foreach branch $branches {
        lassign $branch root mean buffers lead
        set latest_before [expr {max($latest_before, $mean)}]
        set count [llength $buffers]
        set aim   [expr {$target - $lead}]
        if {!$count || $mean <= $aim + $::trim_tolerance} continue
        # The delay of one buffer of this branch, its own wires included
        set total 0.0
        foreach inst $buffers {
            set name [string map {\\ {}} [$inst getName]]
            set total [expr {$total + [trim_mid_arrival $name/Y] - [trim_mid_arrival $name/A]}]
        }
        set step [expr {$total / $count}]
        set trim [expr {min($count, int(ceil(($mean - $aim - $::trim_tolerance) / $step)))}]
        for {set index 0} {$index < $trim} {incr index} {
            lappend ::trimmed_nets [[trim_remove_buffer [lindex $buffers $index]] getName]
            incr removed
        }
    }
    puts [format "Clock trim: %d branches, latest unpadded %.1f ps, latest before %.1f ps, %d delay buffers removed" \
        [llength $branches] $target $latest_before $removed]
}
