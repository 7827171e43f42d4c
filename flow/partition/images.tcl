# ============================================================================
# images.tcl : layout picture of the placed partition
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl

read_db $build_dir/placed.odb
set image_dir $build_dir/images
file mkdir $image_dir

# About 800 pixels over the die width
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$die_width / 800.0}]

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
    save_image -resolution $resolution $image_dir/partition_placement.png

    # Cell density
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $image_dir/partition_density.png
}

# The GUI opens offscreen (QT_QPA_PLATFORM), draws and closes again.
gui::show save_pictures false
