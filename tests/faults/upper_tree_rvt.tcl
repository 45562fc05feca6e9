# ---------------------------------------------------------------------------
# upper_tree_rvt.tcl  Deliberate test bug: upper clock tree in RVT
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It turns the trunk and
# H-tree buffers of clk_core from SLVT into their RVT twins, which have the
# same outline and pins, in the database that FAULT_DATABASE names. The routing
# stays valid, and the insertion delay check must fail.

set database $::env(FAULT_DATABASE)
read_db $database

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_buffer_* [$inst getName]] && ![string match clock_htree_buffer_* [$inst getName]]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_R slow]} {
        error "upper_tree_rvt: [$inst getName] is a $name, not an SLVT cell"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $slow]
    incr swapped
}
if {$swapped == 0} {
    error "upper_tree_rvt: no trunk or H-tree buffer in $database"
}

# The copy replaces its target in one step, which never writes through a link.
write_db $database.partial
file rename -force $database.partial $database
puts "upper_tree_rvt: $swapped trunk and H-tree buffers turned from SLVT to RVT in $database"
