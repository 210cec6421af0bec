# Layout picture of the top from a DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the partitions and the placement density of the top's own cells
# Single cells are below a pixel at this size, and their outlines only bloat the file.
set options {}
foreach {control visible} {
  "Layers/*" false
  "Nets/*" false
  "Tracks/*" false
  "Instances/*" true
  "Instances/StdCells/*" false
  "Blockages/*" false
  "Misc/Instances/names" true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
