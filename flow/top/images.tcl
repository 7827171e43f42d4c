# ============================================================================
# images.tcl : layout and congestion pictures of the routed session
# ============================================================================

# Sourced at the end of the global route, whose congestion the GUI needs.
set image_dir $::env(TOP_BUILD)/images
file mkdir $image_dir

# About 800 pixels over the die height
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$die_height / 800.0}]

proc save_pictures {} {
    global image_dir resolution
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # Macros, pins and cell density
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $image_dir/top_placement.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    # Supply grid
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -resolution $resolution $image_dir/top_grid.png
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # Global-route overflow, one marker a gcell
    gui::select_marker_category [[ord::get_db_block] findMarkerCategory "Global route"]
    save_image -resolution $resolution $image_dir/top_congestion.png
}

# The GUI opens offscreen (QT_QPA_PLATFORM), draws and closes again.
gui::show save_pictures false
