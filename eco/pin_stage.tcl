# ---------------------------------------------------------------------------
# pin_stage.tcl  Sample-pin registers added to the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_report.tcl
set_thread_count $threads

# Release 1.1's routed database, as make builds it
set start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/lovage_agc"}]
read_db $start_dir/eco/$design.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/modes.tcl

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $build_dir/eco
file mkdir $reports

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Every cell of the start keeps its place. Fill gives way and is placed again.
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set start_cells [cell_states]
set start_nets  [lmap net [$block getNets] { $net getName }]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cells of the stage
# ---------------------------------------------------------------------------
set pin_flop      SDFHx1_ASAP7_75t_$scan_flavour
set pin_inverter  INVx2_ASAP7_75t_L
set pin_gate      ICGx5_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set repeater      BUFx6f_ASAP7_75t_SL
set gate_flops    24
set segments      6

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "pin_stage: no cell $name" }
    return $found
}

# Names as the synthesized netlist of the patched RTL gives them
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

proc flop_name {link bit} {
    if {$bit eq "valid"} {
        return [odb_name [format {gen_link[%d].u_sample_port.pin_valid$_SDFF_PP0_} $link]]
    }
    odb_name [format {gen_link[%d].u_sample_port.pin_data[%d]$_DFF_P_} $link $bit]
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create $::block [master $master] $name]
    if {$inst eq "NULL"} { error "pin_stage: $name exists already" }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added_cells $inst
    return $inst
}

# Nets take a suffix, since a net and an instance of one name break the
# netlist readers of sign-off.
proc new_net {name} {
    set name ${name}_net
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "pin_stage: net $name exists already" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set added_cells  {}
set changed_nets {}
set kept_wires   {}
proc changed {net} {
    dict set ::changed_nets [$net getName] 1
    dict set ::touched_nets [$net getName] 1
}
set touched_nets {}

# ---------------------------------------------------------------------------
# Pins and their input buffers
# ---------------------------------------------------------------------------
# Each sample pin drives one input buffer, and the net that the stage cuts
# is the buffer's output. Timing repair of the start can replace a pin's
# buffer by one far inside the block, next to release 1.1's port register.
# A data pin whose buffer stands more than near_buffer from it is cut at its
# own net instead, so that the register takes the pin directly and the far
# buffer repeats the register's output.
set near_buffer 10.0
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set pins   {}
set far_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^smp(\d)_(?:data\[(\d+)\]|valid)$} [$bterm getName] match link bit]} continue
    if {$bit eq ""} { set bit valid }
    set loads [loads_of [$bterm getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "pin_stage: [$bterm getName] does not drive exactly one input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set box    [$bterm getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [center $buffer] buffer_x buffer_y
    set cut [[$buffer findITerm Y] getNet]
    if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > $near_buffer} {
        if {$bit eq "valid"} { error "pin_stage: the input buffer of [$bterm getName] is not at the pin" }
        set cut [$bterm getNet]
        $cut setDoNotTouch 0
        incr far_buffers
    }
    lappend pins [dict create name [$bterm getName] link $link bit $bit cut $cut y $pin_y]
}
puts "Pins cut at their own net, since their buffer is far: $far_buffers"
if {[llength $pins] != 291} { error "pin_stage: [llength $pins] sample pins, not 291" }
set pins [lsort -command {apply {{a b} { expr {[dict get $a y] < [dict get $b y] ? -1 : ([dict get $a y] > [dict get $b y])} }}} $pins]

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------
# The strobe register is cleared by the core reset, and the data gates are
# enabled by the strobe or the reset, as in the port stage. Each new gate
# takes the reset from the nearest net of the reset tree that carries the
# polarity it needs, found from the reset bypass gate through buffers and
# inverters.
proc repeater {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

set reset_nets {}
proc walk_reset {net asserted depth} {
    lassign [center [[driver_of $net] getInst]] x y
    lappend ::reset_nets [list $net $asserted $x $y $depth]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[repeater $inst]} {
            walk_reset [[$inst findITerm Y] getNet] $asserted [expr {$depth + 1}]
        } elseif {[string match INV* $name]} {
            walk_reset [[$inst findITerm Y] getNet] [expr {$asserted eq "high" ? "low" : "high"}] [expr {$depth + 1}]
        }
    }
}
set reset_select [$block findInst [odb_name u_core_reset_bypass.u_select]]
if {$reset_select eq "NULL"} { error "pin_stage: no core reset bypass gate" }
walk_reset [[$reset_select findITerm Y] getNet] high 0

# The tree is about twenty cells deep at the west edge, and its last nets
# there arrive some 700 ps into the cycle, too late for a gate's enable. Its
# upper nets are fast but drive the whole core, and long wires from them to
# the edge slowed every reset path by some 100 ps. So each polarity gets one
# branch buffer beside a net chosen by depth and distance (about 17 ps a cell
# and 0.4 ps a micron), and that buffer alone drives the new gates.
proc reset_branch {asserted x y} {
    set best ""
    set best_cost 1e9
    foreach entry $::reset_nets {
        lassign $entry net level nx ny depth
        if {$level ne $asserted} continue
        set cost [expr {17.0 * $depth + 0.4 * (abs($nx - $x) + abs($ny - $y))}]
        if {$cost < $best_cost} { set best $entry; set best_cost $cost }
    }
    if {$best eq ""} { error "pin_stage: no reset net asserted $asserted" }
    lassign $best net level nx ny depth
    set buffer [new_inst BUFx6f_ASAP7_75t_SL "pin_stage_reset_$asserted" $nx $ny]
    set output [new_net "pin_stage_reset_$asserted"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    changed $net
    puts [format "Reset branch %s from %s, depth %d, at %.1f %.1f um" $asserted [$net getName] $depth $nx $ny]
    return $output
}

set reset_gate  AND2x2_ASAP7_75t_R
set reset_low   [reset_branch low [expr {$core_x + 10.0}] 100.0]
set reset_high  [reset_branch high [expr {$core_x + 10.0}] 100.0]
set enable_gate OR2x2_ASAP7_75t_SL
set link_gates  {}

# ---------------------------------------------------------------------------
# Groups of each gate
# ---------------------------------------------------------------------------
# The pins stand in three clusters along the west edge. Within a cluster the
# data pins of a link share a gate, at most gate_flops to a gate. The strobe
# enables each gate against the gate's own clock, which runs ahead of its
# registers by the gate's delay into its load. Twelve registers a gate
# left that path 66 ps of slack and 24 left 74 ps, since the balance put the
# lighter gates behind a delay buffer of their own.
proc cluster_of {y} {
    expr {$y < 50.0 ? "south" : ($y < 150.0 ? "middle" : "north")}
}

set groups {}
foreach link {0 1 2} {
    foreach cluster {south middle north} {
        set members [lmap pin $pins {
            if {[dict get $pin link] != $link || [dict get $pin bit] eq "valid"} continue
            if {[cluster_of [dict get $pin y]] ne $cluster} continue
            set pin
        }]
        set count [expr {([llength $members] + $gate_flops - 1) / $gate_flops}]
        for {set part 0} {$part < $count} {incr part} {
            set size  [expr {([llength $members] + $count - 1) / $count}]
            set slice [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            if {[llength $slice]} { lappend groups [dict create link $link cluster $cluster pins $slice] }
        }
    }
}
puts "Pin-stage gates: [llength $groups]"

# ---------------------------------------------------------------------------
# Registers, inverters and gates
# ---------------------------------------------------------------------------
# Each register first stands at its pin and then takes the nearest free site.
# The inverter restores the true value behind QN, so the port stage and the
# other loads of the cut net see the sample one cycle later. It drives the
# long wire to the channel and stands beyond the registers' 20 um, to leave
# them the room near the pins.
set flop_x $core_x
set flops  {}
foreach pin $pins {
    set link [dict get $pin link]
    set bit  [dict get $pin bit]
    set y    [dict get $pin y]
    set cut  [dict get $pin cut]
    set flop     [new_inst $pin_flop [flop_name $link $bit] $flop_x $y]
    set inverter [new_inst $pin_inverter "pin_stage_invert_${link}_$bit" [expr {$flop_x + 22.0}] $y]
    set stored   [new_net "pin_stage_qn_${link}_$bit"]
    set delayed  [new_net "pin_stage_q_${link}_$bit"]
    foreach iterm [loads_of $cut] {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$flop findITerm QN] connect $stored
    [$inverter findITerm A] connect $stored
    [$inverter findITerm Y] connect $delayed
    changed $cut
    changed $delayed

    if {$bit eq "valid"} {
        set gate  [new_inst $reset_gate "pin_stage_reset_$link" [expr {$flop_x + 19.0}] $y]
        set d_net [new_net "pin_stage_d_${link}_valid"]
        [$gate findITerm A] connect $cut
        [$gate findITerm B] connect $reset_low
        [$gate findITerm Y] connect $d_net
        [$flop findITerm D] connect $d_net
        dict set link_gates $link strobe $cut
        dict set link_gates $link strobe_y $y
    } else {
        [$flop findITerm D] connect $cut
    }
    dict set flops [dict get $pin name] $flop
}

# The strobe reaches the enable gates of its link in every cluster, up to
# 190 um from its pin, within the cycle less the 250 ps input budget and the
# gate's setup of some 40 ps. A strong buffer beside the pin drives a
# repeater in each other cluster, so that the enables of the far gates meet
# the 100 ps that the sample inputs keep.
proc strobe_net {link cluster y} {
    if {[dict exists $::strobe_nets $link $cluster]} { return [dict get $::strobe_nets $link $cluster] }
    if {![dict exists $::strobe_nets $link root]} {
        # The strobe's input buffer of release 1.1 turns SLVT, which keeps its
        # footprint and place and saves some 10 ps.
        set input [[driver_of [dict get $::link_gates $link strobe]] getInst]
        set faster [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} [[$input getMaster] getName]]
        if {$faster ne [[$input getMaster] getName]} { $input swapMaster [master $faster] }
        set root [new_inst BUFx12f_ASAP7_75t_SL "pin_stage_strobe_$link" [expr {$::core_x + 3.0}] \
            [dict get $::link_gates $link strobe_y]]
        set net [new_net "pin_stage_strobe_$link"]
        [$root findITerm A] connect [dict get $::link_gates $link strobe]
        [$root findITerm Y] connect $net
        dict set ::strobe_nets $link root $net
    }
    set root_net [dict get $::strobe_nets $link root]
    if {abs($y - [dict get $::link_gates $link strobe_y]) < 40.0} {
        dict set ::strobe_nets $link $cluster $root_net
        return $root_net
    }
    set repeater [new_inst BUFx12f_ASAP7_75t_SL "pin_stage_strobe_${link}_$cluster" [expr {$::core_x + 19.0}] $y]
    set net [new_net "pin_stage_strobe_${link}_$cluster"]
    [$repeater findITerm A] connect $root_net
    [$repeater findITerm Y] connect $net
    dict set ::strobe_nets $link $cluster $net
    return $net
}
set strobe_nets {}

# One gate a group, at the middle of its pins. The first gate of a link keeps
# the RTL's name and the others are numbered copies.
set gate_index {}
set group_gates {}
foreach group $groups {
    set link  [dict get $group link]
    set ys    [lmap pin [dict get $group pins] { dict get $pin y }]
    set y     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    dict incr gate_index $link
    set index [dict get $gate_index $link]
    set name  [odb_name [format {gen_link[%d].u_sample_port.u_gate_pin.u_icg} $link]]
    if {$index > 1} { append name _tap[expr {$index - 1}] }
    set gate  [new_inst $pin_gate $name [expr {$flop_x + 19.0}] $y]
    set gated [new_net "pin_stage_clock_${link}_$index"]
    [$gate findITerm GCLK] connect $gated

    # Each gate has its own enable gate of strobe or reset beside it.
    set enable [new_inst $enable_gate "pin_stage_enable_${link}_$index" [expr {$flop_x + 20.5}] $y]
    set e_net  [new_net "pin_stage_enable_${link}_$index"]
    [$enable findITerm A] connect [strobe_net $link [dict get $group cluster] $y]
    [$enable findITerm B] connect $reset_high
    [$enable findITerm Y] connect $e_net
    [$gate findITerm ENA] connect $e_net
    foreach pin [dict get $group pins] {
        [[dict get $flops [dict get $pin name]] findITerm CLK] connect $gated
    }
    lappend group_gates [dict create gate $gate cluster [dict get $group cluster] y $y]
}

# Scan enable of each new cell from its nearest scan flop, and the test
# input of each gate likewise
proc nearest_scan_flop {x y} {
    set best ""
    set best_distance 1e9
    foreach inst $::old_scan_flops {
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
set old_scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added_cells $inst] >= 0} continue
    lassign [center $inst] x y
    if {$x > $core_x + 30.0} continue
    set inst
}]
foreach inst $added_cells {
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SE" : ([string match ICG* [[$inst getMaster] getName]] ? "SE" : "")}]
    if {$pin eq ""} continue
    lassign [center $inst] x y
    set source [[nearest_scan_flop $x $y] findITerm SE]
    [$inst findITerm $pin] connect [$source getNet]
    changed [$source getNet]
}

# ---------------------------------------------------------------------------
# Clock branches
# ---------------------------------------------------------------------------
# The H-tree tap nets already run west to link 0's sample-buffer gates. A
# branch buffer beside the nearest of those gates drives two repeaters to the
# cluster, and each gate and strobe register of the cluster hangs on the
# last repeater's net behind its own delay buffers.
set branch_sources {south clock_htree_2_0 middle clock_htree_2_0 north clock_htree_2_1}
set cluster_nets {}
foreach cluster {south middle north} {
    set members [lmap entry $group_gates { if {[dict get $entry cluster] ne $cluster} continue; dict get $entry y }]
    foreach pin $pins {
        if {[dict get $pin bit] eq "valid" && [cluster_of [dict get $pin y]] eq $cluster} { lappend members [dict get $pin y] }
    }
    if {![llength $members]} continue
    set cluster_y [expr {([tcl::mathfunc::min {*}$members] + [tcl::mathfunc::max {*}$members]) / 2.0}]

    set source [$block findNet [dict get $branch_sources $cluster]]
    if {$source eq "NULL"} { error "pin_stage: no net [dict get $branch_sources $cluster]" }
    set tap ""
    set tap_distance 1e9
    foreach iterm [loads_of $source] {
        lassign [center [$iterm getInst]] x y
        set distance [expr {abs($x - $core_x) + abs($y - $cluster_y)}]
        if {$distance < $tap_distance} { set tap [list $x $y]; set tap_distance $distance }
    }
    lassign $tap tap_x tap_y

    # A branch of over 60 um gets a repeater half way.
    set head   [new_inst $branch_buffer "pin_stage_branch_$cluster" [expr {$tap_x + 1.0}] $tap_y]
    set stages {}
    if {abs($tap_x - $core_x) + abs($tap_y - $cluster_y) > 60.0} {
        lappend stages [new_inst $repeater "pin_stage_repeat_${cluster}_1" [expr {$core_x + 14.0}] $tap_y]
    }
    lappend stages [new_inst $repeater "pin_stage_repeat_${cluster}_2" [expr {$core_x + 9.0}] $cluster_y]

    # The tree's nets are kept from repair, so the hold is lifted to join them.
    $source setDoNotTouch 0
    [$head findITerm A] connect $source
    $source setDoNotTouch 1
    lappend kept_wires [$source getName]
    changed $source
    set previous $head
    set label 0
    foreach inst $stages {
        incr label
        set net [new_net "pin_stage_branch_${cluster}_$label"]
        [$previous findITerm Y] connect $net
        [$inst findITerm A] connect $net
        set previous $inst
    }
    set net [new_net "pin_stage_branch_${cluster}_clock"]
    [$previous findITerm Y] connect $net
    dict set cluster_nets $cluster $net
}

# Sinks of each branch: the gates and the strobe registers
set branch_sinks {}
foreach entry $group_gates {
    lappend branch_sinks [dict create pin [[dict get $entry gate] findITerm CLK] cluster [dict get $entry cluster] \
        flops [lmap iterm [loads_of [[[dict get $entry gate] findITerm GCLK] getNet]] { $iterm getInst }]]
}
foreach pin $pins {
    if {[dict get $pin bit] ne "valid"} continue
    set flop [dict get $flops [dict get $pin name]]
    lappend branch_sinks [dict create pin [$flop findITerm CLK] cluster [cluster_of [dict get $pin y]] flops [list $flop]]
}

# Delay buffers ahead of one sink, placed beside it. Names are never used
# twice, since a buffer can be replaced in a later round.
set delay_names 0
proc set_delay_buffers {index count} {
    set sink [lindex $::branch_sinks $index]
    set pin  [dict get $sink pin]
    set net  [dict get $::cluster_nets [dict get $sink cluster]]
    set old  [$pin getNet]
    if {$old ne "NULL"} { $pin disconnect }
    while {$old ne "NULL" && $old ne $net} {
        set buffer [[driver_of $old] getInst]
        set input  [[$buffer findITerm A] getNet]
        set ::added_cells [lsearch -all -inline -not -exact $::added_cells $buffer]
        dict unset ::placed_cells [$buffer getName]
        dict unset ::routed_cells [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $input
    }
    lassign [center [$pin getInst]] x y
    set previous $net
    for {set step 1} {$step <= $count} {incr step} {
        incr ::delay_names
        set buffer [new_inst $::delay_buffer "pin_stage_delay_$::delay_names" [expr {$x + 1.5 * $step}] $y]
        set next [new_net "pin_stage_delay_$::delay_names"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $next
        set previous $next
    }
    $pin connect $previous
}

# A gate's own delay stands in for one buffer, so each strobe register
# starts with one and each gate with none.
set delay_counts {}
for {set index 0} {$index < [llength $branch_sinks]} {incr index} {
    set count [expr {[[[[dict get [lindex $branch_sinks $index] pin] getInst] getMaster] getName] eq $pin_flop ? 1 : 0}]
    set_delay_buffers $index $count
    lappend delay_counts $count
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The new flops are cut in pin order into segments, and each segment goes
# into its own clk_core chain after a member in the west strip. The first
# flop of a segment takes the scan input net of the member's successor, and
# the successor takes the segment's last QN.
set chain_table_in  $start_dir/cts/scan_chains.tsv
set chain_table_out $reports/scan_chains.tsv
set chains {}
set table [open $chain_table_in]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position domain name
    dict lappend chains $chain [list $name $domain]
}
close $table

set new_flops [lmap pin $pins { dict get $flops [dict get $pin name] }]
set size      [expr {([llength $new_flops] + $segments - 1) / $segments}]
set used      {}
set successors {}
for {set part 0} {$part < $segments} {incr part} {
    set segment [lrange $new_flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    lassign [center [lindex $segment 0]] x y
    set best ""
    set best_distance 1e9
    dict for {chain members} $chains {
        if {$chain in $used || [lindex $members 0 1] ne "clk_core"} continue
        if {[llength $members] + [llength $segment] > 500} continue
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set inst [$block findInst [lindex $members $position 0]]
            lassign [center $inst] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $position]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "pin_stage: no chain takes segment $part" }
    lassign $best chain position
    lappend used $chain
    set members   [dict get $chains $chain]
    set successor [$block findInst [lindex $members [expr {$position + 1}] 0]]
    lappend successors $successor
    set input     [[$successor findITerm SI] getNet]
    changed $input
    [$successor findITerm SI] disconnect
    set previous $input
    foreach flop $segment {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$successor findITerm SI] connect $previous
    set inserted [lmap flop $segment { list [$flop getName] clk_core }]
    dict set chains $chain [concat [lrange $members 0 $position] $inserted [lrange $members [expr {$position + 1}] end]]
    puts [format "Scan segment %d: %d flops into chain %s after position %d (%.1f um away), chain now %d flops" \
        $part [llength $segment] $chain $position $best_distance [llength [dict get $chains $chain]]]
}

set table [open $chain_table_out w]
puts $table $header
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member name domain
        puts $table "$chain\t$position\t$domain\t$name\t[expr {$position % 2}]"
        incr position
    }
}
close $table

# ---------------------------------------------------------------------------
# Placement and global route
# ---------------------------------------------------------------------------
# New cells take the nearest free sites themselves, so that no cell of the
# start moves. The legalizer gave way by a site or two around the pins. A new
# cell keeps a free site on each side for the router's pin access.
# The rows are cut at the macros, so each row height gets one map over the
# whole core width, in which sites outside every row count as taken.
proc free_site_map {placing} {
    set first [lindex [$::block getRows] 0]
    set ::site_width [[$first getSite] getWidth]
    set ::row_height [[$first getSite] getHeight]
    set ::row_y0     [tcl::mathfunc::min {*}[lmap row [$::block getRows] { lindex [$row getOrigin] 1 }]]
    set ::row_x0     [tcl::mathfunc::min {*}[lmap row [$::block getRows] { lindex [$row getOrigin] 0 }]]
    set x_end        [tcl::mathfunc::max {*}[lmap row [$::block getRows] { [$row getBBox] xMax }]]
    set y_end        [tcl::mathfunc::max {*}[lmap row [$::block getRows] { [$row getBBox] yMax }]]
    set ::row_count  [expr {($y_end - $::row_y0) / $::row_height}]
    set columns      [expr {($x_end - $::row_x0) / $::site_width}]
    array unset ::occupied
    array unset ::site_count
    for {set index 0} {$index < $::row_count} {incr index} {
        set ::occupied($index) [lrepeat $columns 1]
        set ::site_count($index) $columns
    }
    foreach row [$::block getRows] {
        lassign [$row getOrigin] x y
        set index [expr {($y - $::row_y0) / $::row_height}]
        set ::row_orient($index) [$row getOrient]
        set start [expr {($x - $::row_x0) / $::site_width}]
        for {set column $start} {$column < $start + [$row getSiteCount]} {incr column} { lset ::occupied($index) $column 0 }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $placing [$inst getName]]} continue
        set box  [$inst getBBox]
        set grow 0
        if {[[$inst getMaster] isBlock]} { set grow [expr {round(0.54 * $::dbu)}] }
        mark_sites [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
}

proc mark_sites {x0 y0 x1 y1} {
    set first_row [expr {max(0, ($y0 - $::row_y0) / $::row_height)}]
    set last_row  [expr {min($::row_count, ($y1 - $::row_y0 + $::row_height - 1) / $::row_height) - 1}]
    for {set index $first_row} {$index <= $last_row} {incr index} {
        set first [expr {max(0, ($x0 - $::row_x0) / $::site_width)}]
        set last  [expr {min($::site_count($index), ($x1 - $::row_x0 + $::site_width - 1) / $::site_width) - 1}]
        for {set column $first} {$column <= $last} {incr column} { lset ::occupied($index) $column 1 }
    }
}

proc place_near {inst} {
    lassign [$inst getLocation] tx ty
    set width [expr {([[$inst getMaster] getWidth] + $::site_width - 1) / $::site_width}]
    set home_row [expr {max(0, min($::row_count - 1, ($ty - $::row_y0) / $::row_height))}]
    set home     [expr {($tx - $::row_x0) / $::site_width}]
    set best ""
    set best_cost 1e18
    for {set offset 0} {$offset < $::row_count} {incr offset} {
        set dy [expr {double($offset * $::row_height)}]
        if {$dy >= $best_cost} break
        foreach index [lsort -unique [list [expr {$home_row + $offset}] [expr {$home_row - $offset}]]] {
            if {$index < 0 || $index >= $::row_count} continue
            set count $::site_count($index)
            for {set step 0} {$step < 800} {incr step} {
                set dx [expr {double($step * $::site_width)}]
                if {hypot($dx, $dy) >= $best_cost} break
                set found 0
                foreach column [list [expr {$home + $step}] [expr {$home - $step}]] {
                    if {$column < 1 || $column + $width >= $count} continue
                    if {[lsearch -exact [lrange $::occupied($index) [expr {$column - 1}] [expr {$column + $width}]] 1] >= 0} continue
                    set best [list $index $column]
                    set best_cost [expr {hypot($dx, $dy)}]
                    set found 1
                    break
                }
                if {$found} break
            }
        }
    }
    if {$best eq ""} { error "pin_stage: no free sites for [$inst getName]" }
    lassign $best index column
    set x [expr {$::row_x0 + $column * $::site_width}]
    set y [expr {$::row_y0 + $index * $::row_height}]
    $inst setOrient $::row_orient($index)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    mark_sites $x $y [expr {$x + $width * $::site_width}] [expr {$y + $::row_height}]
}

# Cells that are neither of the start nor placed yet: the pin registers first,
# those nearest the core's north and south edges ahead, since the corners
# leave them the least room, then the others largest first
proc edge_room {inst} {
    set y [lindex [$inst getLocation] 1]
    set box [$::block getCoreArea]
    expr {min($y - [$box yMin], [$box yMax] - $y)}
}

proc place_new_cells {} {
    set placing {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] || [dict exists $::placed_cells $name]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set placing $name $inst
    }
    free_site_map $placing
    set flops [lmap inst $::new_flops { if {![dict exists $placing [$inst getName]]} continue; set inst }]
    set flops [lmap inst [lsort -real -index 0 [lmap inst $flops { list [edge_room $inst] $inst }]] { list 0 [lindex $inst 1] }]
    set others [lmap inst [dict values $placing] { if {[lsearch -exact $::new_flops $inst] >= 0} continue; list [[$inst getMaster] getWidth] $inst }]
    set order [concat $flops [lsort -integer -decreasing -index 0 $others]]
    foreach entry $order {
        place_near [lindex $entry 1]
        dict set ::placed_cells [[lindex $entry 1] getName] 1
    }
    puts "Cells placed in free sites: [dict size $placing]"
}
set placed_cells {}

# Nets of cells placed since the last round lose their wires and are routed
# again, as do nets whose pins changed. The tap nets of the tree keep their
# wires, and the router only adds the branch to the new buffer.
set routed_cells {}
proc route_changes {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] || [dict exists $::routed_cells $name]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set ::routed_cells $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { changed $net }
        }
    }
    set count 0
    foreach name [dict keys $::changed_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || $name in $::kept_wires} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "Nets unrouted for the ECO: $count of [dict size $::changed_nets] changed"
    set ::changed_nets {}
    global_route -end_incremental
}

# One round: place, route, extract and time both modes
proc route_round {} {
    place_new_cells
    route_changes
    detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer

    # The router gave up on a few crowded pins beside the new cells. The
    # signal nets of each violation lose their wires and are routed again.
    for {set retry 1} {$retry <= 3} {incr retry} {
        set file [open $::reports/drc.rpt]
        set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] { set name }]]
        close $file
        if {![llength $names]} break
        global_route -start_incremental
        set count 0
        foreach name $names {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
        puts "Route retry $retry: $count nets of the router's violations routed again"
        global_route -end_incremental
        detailed_route -output_drc $::reports/drc.rpt -bottom_routing_layer $::min_routing_layer \
            -top_routing_layer $::max_routing_layer
    }
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::reports/round.spef
    read_spef $::reports/round.spef
    read_mode_constraints
}

# ---------------------------------------------------------------------------
# Arrival at the pin stage
# ---------------------------------------------------------------------------
# The pin stage is balanced to the mean clock arrival of the other port
# registers: those on paths from res*_ready and to the gain and result
# ports, and the first and last flop of each clk_core chain. An arrival is
# taken midway between early and late, as clock_sink_latencies does.
proc mid_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first "(clk_core ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "pin_stage: no clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc clock_pin {inst} { get_pins [get_full_name [get_cells [$inst getName]]]/CLK }

set other_registers {}
foreach pin [get_fanout -from [get_ports {res*_ready}] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_pins -quiet -of_objects $cell -filter "name == CLK"] ne ""} { dict set other_registers [get_full_name $cell] 1 }
}
foreach pin [get_fanin -to [get_ports {gain* res*_data* res*_valid}] -startpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set other_registers [get_full_name [get_cells -of_objects $pin]] 1
}
dict for {chain members} $chains {
    if {[lindex $members 0 1] ne "clk_core"} continue
    foreach member [list [lindex $members 0] [lindex $members end]] {
        set inst [$block findInst [lindex $member 0]]
        if {[lsearch -exact $new_flops $inst] < 0} { dict set other_registers [get_full_name [get_cells [$inst getName]]] 1 }
    }
}
puts "Other port registers: [dict size $other_registers]"

proc arrival_targets {} {
    set targets {}
    foreach scene $::corners {
        set values [lmap name [dict keys $::other_registers] { mid_arrival [get_pins $name/CLK] $scene }]
        dict set targets $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set targets ${scene}_min [tcl::mathfunc::min {*}$values]
        dict set targets ${scene}_max [tcl::mathfunc::max {*}$values]
    }
    return $targets
}

proc sink_arrivals {index} {
    set flops [dict get [lindex $::branch_sinks $index] flops]
    lmap scene $::corners {
        set values [lmap flop $flops { mid_arrival [clock_pin $flop] $scene }]
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}

proc report_pin_stage {label} {
    set targets [arrival_targets]
    puts [format "%s: other port registers slow %.1f ps (%.1f to %.1f), fast %.1f ps (%.1f to %.1f)" $label \
        [dict get $targets slow] [dict get $targets slow_min] [dict get $targets slow_max] \
        [dict get $targets fast] [dict get $targets fast_min] [dict get $targets fast_max]]
    set worst {slow 0.0 fast 0.0}
    for {set index 0} {$index < [llength $::branch_sinks]} {incr index} {
        lassign [sink_arrivals $index] slow fast
        puts [format "  sink %2d %-7s %d delay buffers  slow %6.1f (%+5.1f)  fast %6.1f (%+5.1f)" $index \
            [dict get [lindex $::branch_sinks $index] cluster] [lindex $::delay_counts $index] \
            $slow [expr {$slow - [dict get $targets slow]}] $fast [expr {$fast - [dict get $targets fast]}]]
    }
    return $targets
}

# At the fast corner the pin registers are clocked pin_stage_lead ahead of
# the other port registers, because the outside launches a sample at the
# mean arrival with no minimum delay. Every picosecond of lead saves about
# three of hold delay at the slow corner, which the sample inputs' setup
# needs. At the slow corner the target is the mean itself, since a lead
# there costs setup and port-register skew and buys no hold.
set pin_stage_lead 10.0

# A delay buffer adds about delay_step at the slow corner and 11 ps at the
# fast one. After each routed round every sink takes the count whose errors
# at the two corners have the least sum of squares. The branches are early
# by about three times as much at the slow corner as at the fast one, which
# no buffer matches, and the larger of the two errors alone left whole
# branches 26 ps early at the slow corner. From the second round on, the new
# cells' hold is repaired too, and the rounds end once the counts hold.
# Cells of the start keep their size and place, except the chain members that
# now follow a segment, whose scan inputs may need hold buffers.
proc balanced_counts {targets} {
    set counts {}
    for {set index 0} {$index < [llength $::branch_sinks]} {incr index} {
        lassign [sink_arrivals $index] slow fast
        set slow_error [expr {$slow - [dict get $targets slow]}]
        set fast_error [expr {$fast - [dict get $targets fast] + $::pin_stage_lead}]
        set count [lindex $::delay_counts $index]
        set best $count
        set best_error 1e9
        for {set change -4} {$change <= 8} {incr change} {
            if {$count + $change < 0} continue
            set error [expr {hypot($slow_error + $::delay_step * $change, $fast_error + 11.0 * $change)}]
            if {$error < $best_error - 1.0} { set best [expr {$count + $change}]; set best_error $error }
        }
        lappend counts $best
    }
    return $counts
}

proc hold_start_cells {hold} {
    foreach name [dict keys $::start_cells] {
        set inst [$::block findInst $name]
        if {$hold} {
            dict set ::start_status $name [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
            $inst setPlacementStatus LOCKED
            if {[lsearch -exact $::successors $inst] < 0} { $inst setDoNotTouch 1 }
        } else {
            lassign [dict get $::start_status $name] status touch
            $inst setPlacementStatus $status
            $inst setDoNotTouch $touch
        }
    }
}

# The flow's extraction read release 1.1's hold within 1 ps of sign-off's,
# so the new paths are repaired to eco_hold_margin, less than the flow's
# margin, to spare the sample inputs' setup.
set eco_hold_margin 4.0

# Sign-off read the hold of the pin inputs 5.4 ps below the flow (run 27),
# against under 1 ps on release 1.1's paths, so the pin inputs keep more.
set pin_hold_margin 10.0
# The repair works only on new nets and on nets of the start that the ECO
# changed. On the others it had padded paths of release 1.1 that it judged
# against the lower margin, and took 48 ps of setup on one.
proc repair_new_cells {} {
    hold_start_cells 1
    set held_nets {}
    foreach name $::start_nets {
        if {[dict exists $::touched_nets $name]} continue
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    foreach mode {func shift} {
        set_mode $mode
        repair_design
        repair_timing -hold -hold_margin $::eco_hold_margin -skip_placing_again -skip_cell_moves
    }
    set_mode func
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    hold_start_cells 0
}

# The pin inputs miss hold at the fast corner, since the outside launches at
# the mean arrival with no minimum delay. Once the branches are balanced, each
# takes the kit's hold cells that cover its miss, and its nets from the input
# buffer on are then kept from the repair. The table's delays are those at a small load, 5 ps under
# what the cells give here, so no spare is added, which spared a second cell
# on most inputs.
# The repair had added two or three buffers more on top, for 29 ps of hold
# margin and 250 ps of delay at the slow corner, against the sample inputs'
# setup.
proc pin_hold_cells {} {
    set count 0
    foreach flop $::new_flops {
        set pin [get_pins [get_full_name [get_cells [$flop getName]]]/D]
        set miss [expr {$::pin_hold_margin - [get_property $pin slack_min]}]
        while {$miss > 0} {
            set chosen [lindex $::pin_hold_delays end-1]
            set delay  [lindex $::pin_hold_delays end]
            foreach {cell cell_delay} $::pin_hold_delays {
                if {$cell_delay >= $miss} { set chosen $cell; set delay $cell_delay; break }
            }
            insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name pin_hold -net_name pin_hold_net
            set miss [expr {$miss - $delay}]
            incr count
        }
        set net [[$flop findITerm D] getNet]
        while {$net ne "NULL"} {
            $net setDoNotTouch 1
            lappend ::pin_hold_nets [$net getName]
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match pin_hold* [[$driver getInst] getName]]} break
            [$driver getInst] setDoNotTouch 1
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    puts "Hold cells on the pin inputs: $count"
}
set pin_hold_nets {}

# The inputs' hold cells are SLVT. Their slow-corner delay is about 1.65
# times the fast one, against about 2 for the RVT cells of the table that the
# flow uses, and each picosecond of hold delay is paid about twice over at the
# slow corner, against the sample inputs' setup. Delays are the view's at the
# fast corner and a small load.
set pin_hold_delays {HB1xp67_ASAP7_75t_SL 11 HB2xp67_ASAP7_75t_SL 16 HB3xp67_ASAP7_75t_SL 22 HB4xp67_ASAP7_75t_SL 28}

# Misses read before the cells were routed came out up to 35 ps larger than
# the routed cells needed, so once they are routed, each input gives back its
# hold cells and buffers, nearest the register first, while its hold still
# meets pin_hold_margin without the cell. A hold cell is taken at its table
# delay and 6 ps more, a buffer at 20 ps, since a cell of the table's delay
# and 3 ps more left 0.6 ps.
proc trim_pin_hold_cells {} {
    set removed 0
    foreach flop $::new_flops {
        set pin [get_pins [get_full_name [get_cells [$flop getName]]]/D]
        while 1 {
            set net    [[$flop findITerm D] getNet]
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[dict exists $::pin_hold_delays $master]} {
                set delay [expr {[dict get $::pin_hold_delays $master] + 6.0}]
            } elseif {[string match *hold* [$cell getName]] && [string match BUF* $master]} {
                set delay 20.0
            } else {
                break
            }
            if {[get_property $pin slack_min] - $delay < $::pin_hold_margin} break
            set input [[$cell findITerm A] getNet]
            $cell setDoNotTouch 0
            $net setDoNotTouch 0
            $input setDoNotTouch 0
            [$flop findITerm D] disconnect
            dict unset ::placed_cells [$cell getName]
            dict unset ::routed_cells [$cell getName]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            [$flop findITerm D] connect $input
            $input setDoNotTouch 1
            changed $input
            incr removed
        }
    }
    puts "Hold cells given back on the pin inputs: $removed"
}

# Round 1 balances, round 2 balances again and adds the hold cells and the
# repair, round 3 gives back the hold cells and buffers that the routed wires
# show to be spare, and the fourth routed state is the result.
route_round
for {set round 1} {1} {incr round} {
    set targets [report_pin_stage "Arrival in round $round on extracted wires"]
    set counts  [balanced_counts $targets]
    puts "Delay buffers by sink: $delay_counts, balanced: $counts"
    if {$round == 4} break
    if {$round == 3} {
        puts "Delay buffers stay as they are, so that the hold cells keep their clocks"
        set counts $delay_counts
    }
    global_route -start_incremental
    for {set index 0} {$index < [llength $branch_sinks]} {incr index} {
        if {[lindex $counts $index] != [lindex $delay_counts $index]} {
            set_delay_buffers $index [lindex $counts $index]
        }
    }
    set delay_counts $counts
    if {$round == 2} {
        hold_start_cells 1
        pin_hold_cells
        hold_start_cells 0
        repair_new_cells
    } elseif {$round == 3} {
        trim_pin_hold_cells
    }
    route_round
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
source $route_check_hook
set drc_file  [open $reports/drc_final.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "Router violations after fill: $drc_count"

# Start cells that moved or went, fill aside, and the new cells
set moved 0
set removed 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; continue }
    if {[lrange $state 1 2] ne [$inst getLocation]} { incr moved }
}
set final_cells [cell_states]
set added [expr {[llength [dict keys $final_cells]] - [llength [dict keys $start_cells]] + $removed}]
puts "ECO cells added (fill aside): $added, start cells moved: $moved, removed: $removed"

# Distance of each pin register from its pin, centre to pin centre
set far 0
set farthest 0.0
foreach pin $pins {
    lassign [center [dict get $flops [dict get $pin name]]] x y
    set distance [expr {hypot($x - $core_x + 2.16, $y - [dict get $pin y])}]
    if {$distance > $farthest} { set farthest $distance }
    if {$distance > 20.0} { incr far }
}
puts [format "Pin registers farther than 20 um from their pins: %d, farthest %.1f um" $far $farthest]

write_db  $reports/$design.odb
write_def $reports/$design.def

# ---------------------------------------------------------------------------
# Reports on extracted parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
read_mode_constraints
set targets [report_pin_stage "Arrival on extracted wires"]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
    report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -digits 1 > $reports/shift_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -from [get_ports smp*] -digits 1 > $reports/sample_setup_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene [concat $corners [lmap corner $corners { string cat shift_ $corner }]] {
    puts [format "Scene %-10s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
clock_report clk_core slow $insertion_limit $skew_limit $reports/clock_core.rpt
