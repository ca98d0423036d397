set out $::env(FLOW_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $out/$stage.odb

# LAYOUT PICTURE
# Macros, cells and pins without the grid and the wires, so the floorplan reads at a glance. At
# more than 0.2 um a pixel the viewer leaves the standard cells out.
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins" "Shape Types/Routing/*"} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden $out/$stage.jpg
