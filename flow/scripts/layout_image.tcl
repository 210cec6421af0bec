# Layout picture of a routed level from its DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the routing and the macros, without cell outlines or tracks
set options {}
foreach {control visible} {
  "Layers/*" true
  "Nets/*" true
  "Nets/Power" false
  "Nets/Ground" false
  "Tracks/*" false
  "Instances/*" true
  "Instances/StdCells/*" false
  "Blockages/*" false
  "Misc/Instances/names" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
