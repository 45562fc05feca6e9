# ---------------------------------------------------------------------------
# picture.tcl  Picture of the placed or routed lovage_agc layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place_detail"}]
read_def $build_dir/$stage/$design.def

# Cells, macros and pins without the power grid. Cells under a pixel are not
# drawn, so the picture is drawn large and scaled down afterwards.
save_image -width $picture_draw_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage/picture_large.png
