# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, macros, taps and pins of lovage_agc
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set tech_dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width  [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $site] getWidth] / double($tech_dbu)}]
set core_height [expr {round($core_width / $core_aspect / $core_height_step) * $core_height_step}]
set core_width  [expr {round($core_height * $core_aspect / $site_width) * $site_width}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_margin}]
set die_y1      [expr {$core_y1 + $core_margin}]
puts [format "core %.3f x %.3f um, ratio %.4f" $core_width $core_height [expr {$core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Sample buffers
# ---------------------------------------------------------------------------
# Link L owns columns 2L (mirrored, pins east) and 2L+1 (pins west), with its
# channel between them. Chains 0 and 1 go in the west column, 2 and 3 in the
# east one, even chains on the south edge and odd ones on the north edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_width  [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]

proc on_sites {x} {
    global site_width
    expr {ceil($x / $site_width - 1e-6) * $site_width}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![string match $macro_pattern [$inst getName]]} continue
    lappend macros $inst
}
if {[llength $macros] != 12} {
    error "found [llength $macros] instances of $macro_master named $macro_pattern, not 12"
}

set column_x {}
set x [on_sites [expr {$core_x0 + $west_strip}]]
for {set link 0} {$link < 3} {incr link} {
    lappend column_x $x
    set x [on_sites [expr {$x + $macro_width + $link_channel}]]
    lappend column_x $x
    set x [on_sites [expr {$x + $macro_width + $link_spacing}]]
}

set macro_columns {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {gen_link\\?\[(\d+)\\?\]\.u_capture\.gen_chain\\?\[(\d+)\\?\]} $name -> link chain]} {
        error "can't read link and chain from $name"
    }
    set x [lindex $column_x [expr {2 * $link + $chain / 2}]]
    set orientation [expr {$chain < 2 ? "MY" : "R0"}]
    set y [expr {$chain % 2 ? $core_y1 - $macro_height : $core_y0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set macro_columns $x 1
}
set macros_east [expr {[tcl::mathfunc::max {*}[dict keys $macro_columns]] + $macro_width}]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# The band between the macro rows is left to routing over each column. The
# link channels stay open, since their logic reaches east and west through it.
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]
foreach x [dict keys $macro_columns] {
    set x0 [expr {round(($x - $macro_halo_x) * $dbu)}]
    set x1 [expr {round(($x + $macro_width + $macro_halo_x) * $dbu)}]
    odb::dbBlockage_create $block $x0 [expr {round($band_y0 * $dbu)}] $x1 [expr {round($band_y1 * $dbu)}]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Rows are cut across the whole band between the macro rows, so that the
# blocked band holds no taps and no row without one.
set row_halo_y [expr {max($macro_halo_y, ($band_y1 - $band_y0) / 2.0)}]
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $row_halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# North pins stand clear of the last SRAM column. Wires from pins at its corner
# turned west along the core edge and overflowed the rows beside it.
set north_x0 [expr {ceil($macros_east) + $north_pin_margin}]
set east_end [expr {$die_x1 - $corner_pin_span}]
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:*
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$north_x0-[expr {$east_end - 1.0}]
set_io_pin_constraint -pin_names [port_names $pins_north_east] -region top:$east_end-[expr {$die_x1 - 1.0}]
set_io_pin_constraint -pin_names [port_names $pins_south_east] -region bottom:$east_end-[expr {$die_x1 - 1.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
report_design_area
