foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width 640
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# signal routing over the placed cells
# The supply grid, fill and decap cells, cell pins and vias cover everything else at this scale, so
# they are hidden. An unknown control name is an error, which fails the rule.
set hidden {
  Nets/Power
  Nets/Ground
  {Instances/Physical/Fill cell}
  Misc/Instances/Names
  Misc/Instances/Pins
  Misc/Instances/Blockages
  {Shape Types/Routing/Vias}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(IMAGE)
