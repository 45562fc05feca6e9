# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location after the first placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/place_global/$design.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist walks
# ---------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The port that clocks a net, through clock gates and repeaters.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} { return $clock_roots($name) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[is_repeater $inst]} {
                set root [clock_root [[$inst getFirstInput] getNet]]
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# The flop behind a data pin, through repeaters; NULL for logic.
proc source_flop {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_repeater $inst]} { return [source_flop [[$inst getFirstInput] getNet]] }
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    return NULL
}

# The only flop that a QN output feeds, through one repeater; NULL otherwise.
proc only_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} { return NULL }
        set inst [[lindex $loads 0] getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[[lindex $loads 0] getMTerm] getName] eq "D"} { return $inst }
            return NULL
        }
        if {![is_repeater $inst]} { return NULL }
        set net [[$inst getFirstOutput] getNet]
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Flops by domain
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach flop $flops {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root eq ""} { error "can't find the clock port of [$flop getName]" }
    set domain([$flop getName]) $root
}

# A synchronizer's first stage takes data straight from a flop of the other
# domain. It and its following stages form one unit of the chain, so that no
# chain ends on a first stage and a first stage feeds only its second one.
# Held data captured under a synchronized request also comes from the other
# domain but feeds logic. Such receivers stay single and never end a chain.
set in_unit   {}
set receivers {}
set units     {}
foreach flop $flops {
    set name [$flop getName]
    set source [source_flop [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || $domain([$source getName]) eq $domain($name)} continue
    set next [only_follower $flop]
    if {$next eq "NULL" || $domain([$next getName]) ne $domain($name)} {
        dict set receivers $name 1
        continue
    }
    set unit [list $flop]
    while {$next ne "NULL" && $domain([$next getName]) eq $domain($name) && [llength $unit] < $sync_max_stages} {
        lappend unit $next
        set next [only_follower $next]
    }
    foreach member $unit { dict set in_unit [$member getName] 1 }
    lappend units $unit
    puts "synchronizer unit: [lmap member $unit { $member getName }]"
}
puts "[dict size $receivers] held-data receivers from the other domain"
foreach flop $flops {
    if {![dict exists $in_unit [$flop getName]]} { lappend units [list $flop] }
}

proc ends_on_receiver {unit} {
    global receivers
    dict exists $receivers [[lindex $unit end] getName]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Units run in a serpentine over bands of scan_bin_height, east on even bands
# and west on odd ones, and each domain is cut into chains along it.
set dbu  [$block getDbUnitsPerMicron]
set band [expr {round($scan_bin_height * $dbu)}]
set keyed {}
foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend keyed $domain([[lindex $unit 0] getName]) [list $row $key $unit]
}

set scan_inputs  [lsort -dictionary [lmap port [get_ports $scan_in_pattern] { get_name $port }]]
set scan_outputs [lsort -dictionary [lmap port [get_ports $scan_out_pattern] { get_name $port }]]
if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
    error "found [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs, not $scan_chains"
}

set domains [lsort [dict keys $keyed]]
set counts  {}
foreach name $domains {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed $name]]]
    set ordered [lmap item $ordered { lindex $item 2 }]

    # The domain's last unit closes its last chain, so it must not be a receiver.
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0 && [ends_on_receiver [lindex $ordered $last]]} {incr last -1} {}
    if {[ends_on_receiver [lindex $ordered $last]]} { error "every flop of $name receives from the other domain" }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    dict set keyed $name $ordered
    dict set counts $name [tcl::mathop::+ {*}[lmap unit [dict get $keyed $name] { llength $unit }]]
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# Chains per domain: each gets what its length limit asks, and the rest go
# one at a time to the domain whose chains are longest.
set shares {}
foreach name $domains {
    dict set shares $name [expr {int(ceil([dict get $counts $name] / double($scan_max_length)))}]
}
set needed [tcl::mathop::+ {*}[dict values $shares]]
if {$needed > $scan_chains} {
    error "$total scan flops need $needed chains of at most $scan_max_length, and the design has $scan_chains"
}
for {set spare [expr {$scan_chains - $needed}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach name $domains {
        if {[dict get $counts $name] / double([dict get $shares $name]) >
            [dict get $counts $longest] / double([dict get $shares $longest])} { set longest $name }
    }
    dict incr shares $longest
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell or repeater whose output has no load goes, and so do the
# repeaters and ties that then drive nothing.
proc remove_if_unloaded {inst} {
    if {![regexp {^(TIE|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} return
    set out [$inst getFirstOutput]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [loads_of [$out getNet]]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set net [$out getNet]
        $out disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { remove_if_unloaded [$driver getInst] }
    }
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $scan_out_buffer]
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/scan_chains.tsv w]
puts $report "chain\tposition\tdomain\tinstance\tstored_inverted"
set chain 0
foreach name $domains {
    set units  [dict get $keyed $name]
    set count  [dict get $counts $name]
    set share  [dict get $shares $name]
    set done 0
    for {set part 0} {$part < $share} {incr part} {
        set goal [expr {round(($part + 1) * $count / double($share))}]
        set members {}
        while {[llength $units] && ($done < $goal || ![llength $members] || [ends_on_receiver $members])} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            lappend members {*}$unit
            incr done [llength $unit]
        }
        if {[llength $members] > $scan_max_length} {
            error "chain $chain of $name holds [llength $members] flops, over $scan_max_length"
        }

        set previous [port_net [lindex $scan_inputs $chain]]
        set position 0
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
            puts $report "$chain\t$position\t$name\t[$flop getName]\t[expr {$position % 2}]"
            incr position
        }

        # The output port leaves its constant driver for a buffer on the last QN.
        set out_net [port_net [lindex $scan_outputs $chain]]
        foreach iterm [$out_net getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            remove_if_unloaded $inst
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        place_near $buffer {*}[[lindex $members end] getLocation]
        puts [format "chain %2d  %-10s %4d flops  scan_out inverted %d" $chain $name [llength $members] [expr {[llength $members] % 2}]]
        incr chain
    }
}
close $report

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Loads are grouped along the same serpentine, one buffer for each group at
# its centre, and the buffers again until the port drives few enough.
# Buffers that placement put on the enable are taken out first, so that the
# tree follows the chains' serpentine.
proc tree_leaves {net {inverted 0}} {
    set leaves {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            if {$inverted} { error "scan enable reaches [$inst getName] inverted" }
            lappend leaves $iterm
            continue
        }
        set out [[$inst getFirstOutput] getNet]
        lappend leaves {*}[tree_leaves $out [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    return $leaves
}

set enable_master [$db findMaster $scan_buffer]
set enable_net    [$block findNet $scan_enable_port]
set leaves        [tree_leaves $enable_net]
foreach iterm $leaves { $iterm connect $enable_net }

# Clock gates that synthesis inferred have their test input tied low. Every
# gate takes scan_en there, so that shift clocks each register behind it.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_input [$inst findITerm SE]
    set old_net [$test_input getNet]
    if {$old_net eq $enable_net} continue
    $test_input disconnect
    $test_input connect $enable_net
    incr rewired
    if {$old_net ne "NULL"} {
        set driver [driver_of $old_net]
        if {$driver ne "NULL"} { remove_if_unloaded [$driver getInst] }
    }
}
puts "rewired the test input of $rewired clock gates to $scan_enable_port"
puts "scan enable drives [llength [loads_of $enable_net]] pins"
set level 0
while {[llength [set loads [loads_of $enable_net]]] > $scan_fanout} {
    set keyed_loads {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed_loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    set keyed_loads [lsort -integer -index 0 [lsort -integer -index 1 $keyed_loads]]
    set group 0
    for {set first 0} {$first < [llength $keyed_loads]} {incr first $scan_fanout} {
        set members [lmap item [lrange $keyed_loads $first [expr {$first + $scan_fanout - 1}]] { lindex $item 2 }]
        set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${level}_$group"]
        set net    [odb::dbNet_create $block "scan_enable_${level}_$group"]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        place_near $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        incr group
    }
    puts "scan enable level $level: $group buffers"
    incr level
}
global_connect

write_db $build_dir/scan_stitch/$design.odb
