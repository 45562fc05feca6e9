# ---------------------------------------------------------------------------
# scan_swap.tcl  Swap of every flop to its scan twin
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/pdn/$design.odb

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN with the same QN polarity, in the flavour that the
# settings give. The twin has two more pins, which swapMaster refuses, so the
# flop is made anew under its own name and takes over the old one's nets.
# reset synchronizers use the only flop with an asynchronous clear, which has
# no scan twin, so they keep their cells and stay off the chains.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_en   [$block findNet $scan_enable_port]
set swapped   0
set kept      {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(?:L|R|SL)$} $master -> drive]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { lappend kept "[$inst getName] $master" }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$scan_flavour]
    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}

global_connect
puts "swapped $swapped flops to their scan twins"
foreach line $kept { puts "kept $line" }

file mkdir $build_dir/scan_swap
write_db $build_dir/scan_swap/$design.odb
