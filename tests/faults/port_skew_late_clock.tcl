# ---------------------------------------------------------------------------
# port_skew_late_clock.tcl  Deliberate test bug: late port register clock
# ---------------------------------------------------------------------------
# Deliberate test bug, never applied to the design. It puts four RVT buffers
# between the first register of scan chain 0, a port register, and its clock
# net, in the database that FAULT_DATABASE names, so that the register's clock
# arrives some 60 ps late at the slow corner and the port skew check must fail.

set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]

set table [open $::env(FAULT_CHAINS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position domain name
    if {$chain == 0 && $position == 0} break
}
close $table
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "port_skew_late_clock: no instance $name in $database" }

set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$inst getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach step {1 2 3 4} {
    set buffer [odb::dbInst_create $block $master port_skew_delay_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block port_skew_delay_net_$step]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

# The copy replaces its target in one step, which never writes through a link.
write_db $database.partial
file rename -force $database.partial $database
puts "port_skew_late_clock: four buffers put before the clock pin of $name in $database"
