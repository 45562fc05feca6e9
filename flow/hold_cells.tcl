# ---------------------------------------------------------------------------
# hold_cells.tcl  Delay cells on scan and sample-buffer inputs
# ---------------------------------------------------------------------------
# A scan input and a sample-buffer input miss hold by 10 to 40 ps at the fast
# corner, and the repair pads each with three or four buffers of some 10 ps.
# One of the kit's hold cells does the same work, so each such pin gets the
# smallest one that covers its miss before the repair runs, and the repair
# only finishes what is left. The delays are the view's at a small load, and
# a cell chosen to the exact miss left a few ps that cost another buffer, so
# each cell covers its miss with hold_cell_spare to spare. A scan input has the whole shift period for
# setup. A sample-buffer input takes a cell only where its setup slack at the
# slow corner covers the cell's slow delay with hold_cell_setup to spare.
# The dont-use list bars these cells everywhere else, because their slow
# transitions would cost setup on the functional paths.

set hold_cell_pins [get_pins -hierarchical */SI]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} { lappend hold_cell_pins $pin }
}

set hold_cell_count 0
set hold_cell_kinds {}
set hold_cell_plan  {}
foreach pin $hold_cell_pins {
    set miss [expr {$hold_margin - [get_property $pin slack_min]}]
    if {$miss <= 0} continue
    set chosen [lindex $hold_cell_delays end-1]
    foreach {cell delay} $hold_cell_delays {
        if {$delay >= $miss + $hold_cell_spare} {
            set chosen $cell
            break
        }
    }
    if {![string match */SI [get_full_name $pin]]} {
        set slow_delay [dict get $hold_cell_slow $chosen]
        if {[get_property $pin slack_max] < $slow_delay + $hold_cell_setup} continue
    }
    lappend hold_cell_plan $pin $chosen
}

foreach {pin cell} $hold_cell_plan {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold_net
    dict incr hold_cell_kinds $cell
    incr hold_cell_count
}
puts "Hold cells on scan and sample-buffer inputs: $hold_cell_count ($hold_cell_kinds)"
