# pictures of a saved stage, drawn by OpenROAD's viewer from the stage's DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(ENGINE_LEF)
read_def $::env(IMAGE_DEF)

set prefix $::env(IMAGE_PREFIX)
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    save_image -resolution 0.5 ${prefix}_cells.png

    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M9" visible true
    save_image -resolution 0.5 ${prefix}_grid.png
} false
