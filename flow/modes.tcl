# ---------------------------------------------------------------------------
# modes.tcl  Functional and shift modes with their scenes
# ---------------------------------------------------------------------------

# The first mode named takes over the default mode and drops its constraints,
# so the functional SDC is read again after this file. Shift stays empty until
# shift_hold.tcl reads its SDC, and each shift scene times with the views of
# one functional corner. Parasitics are estimated or read after this file, so
# that the shift scenes get them too.
set_mode func
set_mode shift
foreach {corner process} {slow SS fast FF} {
    set views {}
    foreach library [get_libs *] {
        set file [file tail [get_property $library filename]]
        if {[string match *_${process}_* $file] || [string match ${macro_master}.* $file]} {
            lappend views [get_name $library]
        }
    }
    define_scene shift_$corner -mode shift -liberty [lsort -unique $views]
}
set_mode func

# Both SDCs again, once the wires of a report are in place
proc read_mode_constraints {} {
    foreach mode {shift func} file [list $::sdc_shift $::sdc_func] {
        set_mode $mode
        read_sdc $file
        set_propagated_clock [all_clocks]
    }
}
