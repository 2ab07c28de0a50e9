read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over a faint grid, without signal wires or fill
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
  Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false
  {Instances/Physical/Fill cell} false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
