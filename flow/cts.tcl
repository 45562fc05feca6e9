# ---------------------------------------------------------------------------
# cts.tcl  Clock trunk, H-tree, leaf trees and repair at both corners
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_report.tcl
set_thread_count $threads
read_db $build_dir/place_detail/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Geometry procedures
# ---------------------------------------------------------------------------
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A tree point that falls on a macro moves sideways to the nearer edge of its
# halo, because the macros are tall and narrow.
proc legal_point {x y} {
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin] / $::dbu + 2.0, min($x, [$core xMax] / $::dbu - 2.0))}]
    set y [expr {max([$core yMin] / $::dbu + 1.0, min($y, [$core yMax] / $::dbu - 1.0))}]
    foreach macro $::macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] / $::dbu - 1.5}]
        set x1 [expr {[$box xMax] / $::dbu + 1.5}]
        set y0 [expr {[$box yMin] / $::dbu - 0.6}]
        set y1 [expr {[$box yMax] / $::dbu + 0.6}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    list [supply_column $x $y] $y
}

# A tree buffer draws the largest current of its row, and the rails carry it
# along the row to the nearest M5 strap of each supply. A row beside a macro
# starts up to 5 um from its first strap, and the tap buffers of run 18 stood
# at that end (1.5 um from the halo): static VSS drop 3.64% there. So a tree
# point moves to the nearest point midway between a VDD and a VSS strap of the
# core grid, both of which reach its row. Where two macros abut, the push off
# one macro can land on the other, and the nearest column then lies beyond
# both.
proc supply_columns {} {
    if {[info exists ::supply_columns]} { return $::supply_columns }
    set stripes {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
                set over_macro 0
                foreach macro $::macros {
                    set mbox [$macro getBBox]
                    if {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax]
                        && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} { set over_macro 1 }
                }
                if {$over_macro} continue
                lappend stripes [list $x [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}] $name]
            }
        }
    }
    set stripes [lsort -real -index 0 $stripes]
    set ::supply_columns {}
    foreach a $stripes {
        foreach b $stripes {
            lassign $a xa ya0 ya1 na
            lassign $b xb yb0 yb1 nb
            if {$na ne "VDD" || $nb ne "VSS" || abs($xb - $xa) > $::m5_pitch / 2.0 + 0.01} continue
            lappend ::supply_columns [list [expr {($xa + $xb) / 2.0}] [expr {max($ya0, $yb0)}] [expr {min($ya1, $yb1)}]]
        }
    }
    if {![llength $::supply_columns]} { error "no pair of VDD and VSS straps on M5" }
    return $::supply_columns
}

proc supply_column {x y} {
    set best   $x
    set moved  1e9
    foreach column [supply_columns] {
        lassign $column cx cy0 cy1
        if {$y < $cy0 || $y > $cy1} continue
        if {abs($cx - $x) < $moved} {
            set moved [expr {abs($cx - $x)}]
            set best  $cx
        }
    }
    if {$moved == 1e9} { error [format "no supply column at y %.2f" $y] }
    return $best
}

proc place_buffer {name master x y} {
    make_instance $name $master
    set width [expr {[[[$::block findInst $name] getMaster] getWidth] / double($::dbu)}]
    lassign [legal_point $x $y] x y
    place_inst -name $name -location [list [expr {$x - $width / 2}] [expr {$y - 0.135}]]
}

proc sink_mean {sinks axis} {
    set sum    0.0
    set weight 0.0
    foreach sink $sinks {
        set sum    [expr {$sum + [lindex $sink $axis] * [lindex $sink 3]}]
        set weight [expr {$weight + [lindex $sink 3]}]
    }
    expr {$sum / $weight}
}

# ---------------------------------------------------------------------------
# Sample buffer clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Each SRAM's clock gate leaves the clock net here and is
# hung on a tap once the tree stands.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core_net   [[$block findBTerm clk_core] getNet]
set sram_gates {}
foreach macro $macros {
    set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $core_net} {
        error "[$macro getName]/clk is not driven by a clock gate on clk_core"
    }
    lappend sram_gates [list $gate [$macro findITerm clk]]
    [$gate findITerm CLK] disconnect
}
puts "Sample buffer gates taken off clk_core: [llength $sram_gates]"

# ---------------------------------------------------------------------------
# Register load
# ---------------------------------------------------------------------------
# Each sink is {x y iterm weight}. A clock gate is a sink of the H-tree that
# weighs as much as the registers behind it, behind further gates too.
proc registers_behind {inst} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$gated getITerms] {
        set load [$iterm getInst]
        if {$load eq "NULL" || $load eq $inst} continue
        if {[string match ICG* [[$load getMaster] getName]]} {
            incr count [registers_behind $load]
        } else {
            incr count
        }
    }
    return $count
}

proc clock_sinks {} {
    set found {}
    foreach iterm [$::core_net getITerms] {
        set inst   [$iterm getInst]
        set weight 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [expr {max(1, [registers_behind $inst])}]
        }
        lappend found [list {*}[inst_center $inst] $iterm $weight]
    }
    return $found
}

set sinks  [clock_sinks]
set load_x [sink_mean $sinks 0]
set load_y [sink_mean $sinks 1]

# ---------------------------------------------------------------------------
# Tap copies of large gates
# ---------------------------------------------------------------------------
# Some gates of the lanes clock registers in two or more tap regions (the
# quadrants about the centre of the load), and their trees crossed half the
# block. Such a gate gets a copy for each region that holds at least
# gate_copy_loads of its loads, with the same clock, enable and test inputs.
# Fewer loads stay with the region that holds the most. The gate and each copy
# then stand at the centre of their own loads, where the H-tree below counts
# them, and move to their taps once the taps stand.
#
# Gates enabled by a port's own strobe stay beside their registers at the
# pins. At a tap the strobe would cross half the block to a gate whose clock
# arrives a leaf tree early.
set port_gates {*u_sample_port*}

proc port_gate {inst} {
    foreach pattern $::port_gates {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc quadrant {x y} {
    expr {($x >= $::load_x ? 2 : 0) + ($y >= $::load_y ? 1 : 0)}
}

proc place_at {inst x y} {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {round(($x - $width / 2) * $::dbu)}] [expr {round(($y - 0.135) * $::dbu)}]
    $inst setPlacementStatus PLACED
}

set gate_copies 0
foreach sink $sinks {
    set gate [[lindex $sink 2] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [lindex $sink 3] < $tap_gate_sinks} continue
    if {[port_gate $gate]} continue
    set gated  [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [inst_center [$iterm getInst]] x y
        dict lappend groups [quadrant $x $y] [list $x $y $iterm]
    }
    set order [lsort -integer -decreasing -index 1 [lmap {region loads} $groups { list $region [llength $loads] }]]
    set main  [lindex $order 0 0]
    foreach entry [lrange $order 1 end] {
        lassign $entry region count
        if {$count < $gate_copy_loads} {
            dict lappend groups $main {*}[dict get $groups $region]
            dict unset groups $region
        }
    }
    dict for {region loads} $groups {
        set target $gate
        if {$region != $main} {
            set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$region"]
            foreach pin {CLK ENA SE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_tap$region"]
            [$target findITerm GCLK] connect $net
            foreach load $loads {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
        place_at $target $x $y
    }
}
puts "Tap copies of large gates: $gate_copies"

# Placed for its enable alone, a port gate stood 100 um east of every one of
# its registers, and its leaf tree of five levels made that link's registers
# the latest of the block. Each port gate moves to the centre of its loads.
foreach sink $sinks {
    set gate [[lindex $sink 2] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || ![port_gate $gate]} continue
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} { lappend loads [inst_center [$iterm getInst]] }
    }
    if {![llength $loads]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    puts [format "Port gate %s moves to %.1f %.1f, the centre of %d loads" [$gate getName] $x $y [llength $loads]]
    place_at $gate $x $y
}

set sinks  [clock_sinks]
set load_x [sink_mean $sinks 0]
set load_y [sink_mean $sinks 1]
puts [format "clk_core sinks %d, centre of the register load %.1f %.1f" [llength $sinks] $load_x $load_y]

# ---------------------------------------------------------------------------
# H-tree points
# ---------------------------------------------------------------------------
# Levels split the sinks in x and y in turn about each node. Both arms of a
# node are equally long, half the distance between the centres of its two
# halves, so the branches of one node stay balanced while the tree follows the
# register load rather than the outline.
set level_nodes [list [list $load_x $load_y $sinks]]
set htree {}
for {set level 1} {$level <= $htree_levels} {incr level} {
    set axis [expr {($level - 1) % 2}]
    set next {}
    foreach node $level_nodes {
        lassign $node x y members
        set at [lindex $node $axis]
        set low  [lmap sink $members { expr {[lindex $sink $axis] < $at ? $sink : [continue]} }]
        set high [lmap sink $members { expr {[lindex $sink $axis] >= $at ? $sink : [continue]} }]
        if {[llength $low] && [llength $high]} {
            set arm [expr {([sink_mean $high $axis] - [sink_mean $low $axis]) / 2}]
        } else {
            set arm [expr {abs([sink_mean $members $axis] - $at)}]
        }
        set children {}
        foreach half [list $low $high] sign {-1 1} {
            if {![llength $half]} continue
            set child [list $x $y $half]
            lset child $axis [expr {$at + $sign * $arm}]
            lappend children $child
        }
        lappend next $children
    }
    lappend htree $next
    set level_nodes [concat {*}$next]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The trunk runs north from the clock pin at the south-east corner, then west
# along the centre line of the load, with one buffer per trunk step. Its last
# buffer is the root of the H-tree.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_points [list [list $port_x [expr {$port_y + 3.0}]]]
set run_north [expr {abs($load_y - $port_y)}]
set run_west  [expr {abs($port_x - $load_x)}]
set run       [expr {$run_north + $run_west}]
set steps     [expr {max(1, int(ceil($run / $trunk_step)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$run * $step / $steps}]
    if {$along <= $run_north} {
        lappend trunk_points [list $port_x [expr {$port_y + $along}]]
    } else {
        lappend trunk_points [list [expr {$port_x - ($along - $run_north)}] $load_y]
    }
}

set clock_trunk_nets [list clk_core]
set tree_buffers {}
set driver_net clk_core
set index 0
foreach point $trunk_points {
    set name clock_trunk_buffer_$index
    place_buffer $name $trunk_buffer {*}$point
    connect_pin $driver_net $name/A
    set driver_net clock_trunk_$index
    make_net $driver_net
    connect_pin $driver_net $name/Y
    lappend clock_trunk_nets $driver_net
    lappend tree_buffers $name
    incr index
}
puts "Trunk buffers: [llength $trunk_points], run [format %.1f $run] um"

# ---------------------------------------------------------------------------
# H-tree buffers and taps
# ---------------------------------------------------------------------------
# The gates of the RTL (the clock_gate wrapper's u_icg and its tap copies) and
# any other gate of many registers hang on the tap itself, so that a gate of
# the RTL stands in the place of a tap buffer and adds no level, however few
# registers it has. Such a gate moves next to the tap buffer, because the tap
# net has no buffers: a gate at the centre of its loads waited up to 80 ps for
# the tap net's wire, and its own tree covers that distance faster. The gates
# that synthesis infers on the free clock and the ungated registers of the tap
# hang on two leaf buffers at their centres, so that every kind is one cell
# below the tap and the tree builder gives the small gates a tree of their
# own. A tap whose registers all sit behind gates of the RTL gets neither leaf
# buffer.
#
# A gate enabled by a port's strobe stands beside its registers, and the
# registers of one link spread over its channel. Each such gate gets a leaf
# buffer of its own beside the tap buffer, which drives the wire to the gate.
# On one buffer at the centre of the port gates of two links, link 1's clock
# ran west and back east through a tree buffer, and its registers arrived
# 25 ps after the block's mean at the fast corner, where wire delay shrinks
# less than cell delay: sign-off's port-register skew was 32.8 ps against
# 31.25 ps (run 19).
proc leaf_buffer {tap_net kind sinks {at {}}} {
    set index [llength $::leaf_roots]
    set name  clock_${kind}_buffer_$index
    set net   clock_${kind}_$index
    if {![llength $at]} { set at [list [sink_mean $sinks 0] [sink_mean $sinks 1]] }
    place_buffer $name $::htree_buffer {*}$at
    connect_pin $tap_net $name/A
    make_net $net
    connect_pin $net $name/Y
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect [$::block findNet $net]
    }
    lappend ::leaf_roots $net
    lappend ::tree_buffers $name
}

proc tap_sinks {tap_net sinks} {
    set registers   {}
    set small_gates {}
    set port_gates  {}
    foreach sink $sinks {
        set inst   [[lindex $sink 2] getInst]
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} {
            lappend registers $sink
        } elseif {[port_gate $inst]} {
            lappend port_gates $sink
        } elseif {[lindex $sink 3] >= $::tap_gate_sinks || [string match *u_icg* [$inst getName]]} {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect [$::block findNet $tap_net]
            place_at $inst {*}[inst_center [[[$::block findNet $tap_net] getFirstOutput] getInst]]
        } else {
            lappend small_gates $sink
        }
    }
    if {[llength $registers]} { leaf_buffer $tap_net leaf $registers }
    if {[llength $small_gates]} { leaf_buffer $tap_net gates $small_gates }
    set tap_point [inst_center [[[$::block findNet $tap_net] getFirstOutput] getInst]]
    foreach sink $port_gates { leaf_buffer $tap_net port [list $sink] $tap_point }
}

set leaf_roots {}
set parents [list $driver_net]
set level 1
foreach groups $htree {
    set children_nets {}
    foreach group $groups parent $parents {
        foreach node $group {
            set name clock_htree_buffer_${level}_[llength $children_nets]
            set master [expr {$level == $htree_levels ? $tap_buffer : $htree_buffer}]
            place_buffer $name $master [lindex $node 0] [lindex $node 1]
            connect_pin $parent $name/A
            set net clock_htree_${level}_[llength $children_nets]
            make_net $net
            connect_pin $net $name/Y
            lappend children_nets $net
            lappend tree_buffers $name
            lappend clock_trunk_nets $net
            if {$level == $htree_levels} {
                tap_sinks $net [lindex $node 2]
            }
        }
    }
    set parents $children_nets
    incr level
}
puts "H-tree taps: [llength $children_nets], register leaf buffers: [llength $leaf_roots]"

detailed_placement
foreach name $tree_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
set upper_buffers [lsearch -all -inline -not -regexp $tree_buffers {^clock_(leaf|gates|port)_buffer_}]
set upper_nets    [lrange $clock_trunk_nets 0 end-[llength $children_nets]]
set_dont_touch [get_cells $upper_buffers]
set_dont_touch [get_nets $upper_nets]

# M6 and M7 allow only the widths of their width table, so the rule takes the
# first one above the minimum (five tracks' worth) and twice the spacing that
# the spacing table asks of a wide wire.
set rule_layers [string map {- :} $trunk_layers]
create_ndr -name $clock_rule -width [list $rule_layers $clock_rule_width] -spacing [list $rule_layers $clock_rule_space]
# The tap nets keep the default rule. A wide tap wire twice failed to reach
# the input of a delay buffer placed between two abutted cells.
foreach net $upper_nets {
    assign_ndr -ndr $clock_rule -net $net
}
source $clock_routing_hook

# ---------------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------------
# Synthesis puts gates behind the gates of the RTL, and the tree builder
# balances a net against the gates on it only once the trees behind them
# stand. The nets behind gates are therefore built from the bottom up, by
# their height (the depth of gates below them), and the leaf buffers' nets
# and the fabric clock last. The trunk and H-tree above stay as placed.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend found $gated }
    }
    return $found
}

proc net_height {net} {
    global heights
    set name [$net getName]
    if {![dict exists $heights $name]} {
        set height -1
        foreach gated [gated_nets $net] {
            set height [expr {max($height, [net_height $gated])}]
        }
        dict set heights $name [expr {$height + 1}]
    }
    dict get $heights $name
}

set tap_nets [lrange $clock_trunk_nets end-[expr {[llength $children_nets] - 1}] end]
set fabric   [[$block findBTerm clk_fabric] getNet]
set heights  {}
set levels   {}
foreach name [concat $tap_nets $leaf_roots [list [$fabric getName]]] {
    foreach gated [gated_nets [$block findNet $name]] {
        net_height $gated
    }
}
dict for {name height} $heights {
    dict lappend levels $height $name
}
foreach height [lsort -integer [dict keys $levels]] {
    puts "Nets behind gates at height $height: [llength [dict get $levels $height]]"
    clock_tree_synthesis -clk_nets [dict get $levels $height] \
        -buf_list $leaf_buffers \
        -max_skew $clock_max_skew \
        -apply_ndr none
}
clock_tree_synthesis -clk_nets [concat $leaf_roots [list [$fabric getName]]] \
    -buf_list $leaf_buffers \
    -max_skew $clock_max_skew \
    -apply_ndr none

# ---------------------------------------------------------------------------
# Sample buffers at the taps
# ---------------------------------------------------------------------------
# An SRAM clock pin loads as much as some 50 register clock pins. Each SRAM's
# gate stands at its clock pin and hangs on the nearest tap net, so that it
# drives only the pin and adds no level, and its branch is balanced below
# with the others. Most registers beside the macros sit behind gates, so the
# nearest register leaf on the free clock can lie far from a macro. An ICGx1
# there came out 15 to 30 ps later than the buffer that it replaced, so the
# gate is sized up to the tree's own strength.
proc pin_point {pin} {
    lassign [$pin getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc nearest_tap {x y} {
    set best ""
    set best_distance 1e9
    foreach net $::tap_nets {
        lassign [inst_center [[[$::block findNet $net] getFirstOutput] getInst]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

set sram_master [[ord::get_db] findMaster $sram_gate]
foreach entry $sram_gates {
    lassign $entry gate pin
    $gate swapMaster $sram_master
    lassign [pin_point $pin] pin_x pin_y
    place_at $gate $pin_x $pin_y
    set tap  [nearest_tap $pin_x $pin_y]
    set name [string map {\\ {}} [$gate getName]]
    [$gate findITerm CLK] connect [$block findNet $tap]
    lappend tree_buffers $name
    puts [format "%s/clk behind %s below %s" [[$pin getInst] getName] $name $tap]
}

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
# The tree builder balances each leaf net on its own, so a gated branch, one
# gate and some levels deeper, ends later than an ungated one. Every branch
# below a tap (a register leaf buffer, a clock gate or a sample buffer) gets
# delay buffers until its mean latency at the slow corner meets the latest.
# A gate gets them behind it, so that they stop with the gate, because the
# tap gates need some 900 of them in all.
#
# An SRAM branch aims sram_lead ahead of the others. The macro asks 50 ps of
# hold, and in run 20 its clock reached it at the fast corner up to 45 ps
# after the clock of the word registers that launch its write data, whose
# clock-to-output with the inverter behind it is about 47 ps. With the SRAMs
# balanced like every other sink, 6,702 of the 17,869 hold buffers of run 20
# stood on the SRAM inputs. An SRAM clocked earlier gives each of those paths
# that much hold, and its read data that much setup, at the cost of the same
# setup on its inputs, which have over 100 ps to spare. The lead widens the
# skew by as much, so it stays well under the 60 ps limit less the spread of
# the register branches.
proc branch_sinks {root_output} {
    set found {}
    set pending [list $root_output]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } else {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $found
}

proc balance_branches {roots tolerance} {
    global branch_means branch_added delay_step
    estimate_parasitics -placement
    set latencies [clock_sink_latencies clk_core slow]
    set means   {}
    set leads   {}
    set outputs {}
    foreach {root output} $roots {
        dict set outputs $root $output
        set times {}
        set lead  0.0
        foreach name [branch_sinks $output] {
            if {[dict exists $latencies $name/CLK]} { lappend times [lindex [dict get $latencies $name/CLK] 1] }
            if {[dict exists $latencies $name/clk]} {
                lappend times [lindex [dict get $latencies $name/clk] 1]
                set lead $::sram_lead
            }
        }
        if {[llength $times]} {
            dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set leads $root $lead
        }
    }
    # The delay of one buffer is measured on the branches of the last round.
    set steps {}
    dict for {root count} $branch_added {
        if {$count > 0 && [dict exists $means $root]} {
            lappend steps [expr {([dict get $means $root] - [dict get $branch_means $root]) / $count}]
        }
    }
    if {[llength $steps]} {
        set delay_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set branch_means $means
    set branch_added {}
    if {![info exists ::balance_target]} {
        set ::balance_target [tcl::mathfunc::max {*}[lmap {root mean} $means {
            expr {[dict get $leads $root] > 0 ? [continue] : $mean}
        }]]
    }
    set latest $::balance_target
    set added 0
    dict for {root mean} $means {
        set missing [expr {$latest - [dict get $leads $root] - $mean}]
        if {$missing < $tolerance} continue
        set count [expr {max(1, int(floor($missing / $delay_step)))}]
        dict set branch_added $root $count
        for {set step 0} {$step < $count} {incr step} {
            if {[string match */CLK $root]} {
                insert_buffer -buffer_cell $::delay_buffer -net [get_nets [[dict get $outputs $root] getName]] \
                    -buffer_name clock_delay_buffer -net_name clock_delay
            } else {
                insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [string map {\\ {}} $root]] \
                    -buffer_name clock_delay_buffer -net_name clock_delay
            }
            incr added
        }
    }
    puts [format "Branch means %.1f to %.1f ps, target %.1f ps, %d delay buffers of %.1f ps added" \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $latest $added $delay_step]
    set sram_means [lmap {root mean} $means { expr {[dict get $leads $root] > 0 ? $mean : [continue]} }]
    if {[llength $sram_means]} {
        puts [format "SRAM branch means %.1f to %.1f ps, target %.1f ps" \
            [tcl::mathfunc::min {*}$sram_means] [tcl::mathfunc::max {*}$sram_means] [expr {$latest - $::sram_lead}]]
    }
    return $added
}

# {input pin, output net} of every branch root
set roots {}
foreach net $leaf_roots {
    set driver [[$block findNet $net] getFirstOutput]
    lappend roots [[$driver getInst] getName]/A [$driver getNet]
}
foreach net $tap_nets {
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend roots [$inst getName]/CLK [[$inst findITerm GCLK] getNet]
        }
    }
}
set branch_means {}
set branch_added {}
for {set round 0} {$round < $balance_rounds} {incr round} {
    if {![balance_branches $roots $balance_tolerance]} break
}
# A delay buffer's output net takes over the wide rule of the tap net that it
# was cut from, and two wide wires of one short net broke M6 spacing. Only the
# trunk and H-tree nets keep the rule.
foreach inst [$block getInsts] {
    if {![string match clock_delay_buffer* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} { $net setNonDefaultRule NULL }
}
set_dont_touch [get_cells $tree_buffers]
set_dont_touch [get_nets $clock_trunk_nets]
report_clock_latency -clocks clk_core -scenes slow -digits 1

# ---------------------------------------------------------------------------
# Timing repair behind the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean register arrival, so the SDC is read again
# now that the tree stands. The wires are estimated first, because the SDC
# picks the register nearest the mean as it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/scan_order.tcl

repair_design
repair_timing -setup -setup_margin $tree_setup_margin
source flow/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin

# Shift mode is added after the functional repair, so that this repair times
# two scenes and not four. The new scenes need the wires, and the functional
# SDC is read again into its own mode.
source flow/modes.tcl
estimate_parasitics -placement
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set repair_setup_margin $tree_setup_margin
source flow/shift_hold.tcl
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set reports $build_dir/cts
file mkdir $reports
estimate_parasitics -placement
read_mode_constraints
report_cts -out_file $reports/cts.rpt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
    report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -digits 1 > $reports/shift_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -clocks clk_core -scenes slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
clock_report clk_core slow $insertion_limit $skew_limit $reports/clock_core.rpt

write_db  $reports/$design.odb
write_def $reports/$design.def
