# ============================================================================
# place_images.tcl : layout picture of the placed top level
# ============================================================================

source flow/common/kit.tcl

read_db $::env(TOP_BUILD)/4_place.odb
set image_dir $::env(TOP_BUILD)/images
file mkdir $image_dir

# About 500 pixels over the die width
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$die_width / 500.0}]

proc save_pictures {} {
    global image_dir resolution
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # Cells, macros and pins
    save_image -resolution $resolution $image_dir/top_placement.png

    # Cell density
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $image_dir/top_density.png
}

# The GUI opens offscreen (QT_QPA_PLATFORM), draws and closes again.
gui::show save_pictures false
