foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# cells and signal wires, without the supply grid
set options {}
foreach layer {Power Ground} {
  lappend options -display_option [list Nets/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(TOP_IMAGE)

set spine [ord::get_db_block]
set rows [[ord::get_db_block] getRows]
set box [[lindex $rows 0] getBBox]
set x0 [expr {[ord::dbu_to_microns [$box xMin]] - 15}]
set x1 [expr {[ord::dbu_to_microns [$box xMax]] + 15}]
set y1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
save_image -area [list $x0 0 $x1 $y1] -resolution 0.05 {*}$options [string map {.png _spine.png} $::env(TOP_IMAGE)]
