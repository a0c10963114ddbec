set platform $::env(PLATFORM_DIR)
source flow/settings/$::env(LEVEL).tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# Supply wires hide the cells, so they stay out of the picture. Below about
# 1.4 pixels a row, cells are not drawn at all.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -resolution 0.19 $::env(PNG)
}
gui::show $view false
