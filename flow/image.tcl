set out $::env(FLOW_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $out/$stage.odb

# LAYOUT PICTURE
# Macros, cells and pins without the grid, so the floorplan reads at a glance. The final picture
# keeps the signal routing.
set hidden {}
set controls {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"}
if {$stage eq "place"} { lappend controls "Shape Types/Routing/*" }
foreach control $controls {
  lappend hidden -display_option [list $control false]
}
save_image -width 1000 {*}$hidden $out/$stage.png
