# ---------------------------------------------------------------------------
# power_netlist.tcl  Simulation netlist of the analysed layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
read_def $::env(POWER_DEF)

# Taps, fill and decaps have no signal pins and no simulation model.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $::env(POWER_NETLIST)
puts "power_netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical_masters] physical masters left out"
