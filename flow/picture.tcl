# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells, the SRAMs, the pins and the signal wires, without the supply mesh
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $::env(PICTURE_ROUTING)
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::env(PICTURE_DENSITY)} {
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement ShowLegend 1
    }
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
}

# The display controls work only inside the window, which runs offscreen here
gui::show draw_picture false
