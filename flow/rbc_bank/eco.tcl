define_corners slow fast
foreach lib $::env(RBC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RBC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RBC_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBC_SDC)
set_propagated_clock [all_clocks]
source $::env(RBC_PLATFORM)/setRC.tcl
set_dont_use $::env(RBC_DONT_USE)

# Parasitics come from an extraction in an earlier session, since extracting here would drop the
# router's patches from the database that this session writes.
read_spef $::env(RBC_SPEF)

# margins in ps, 0 unless given
set setup_margin [expr {[info exists ::env(RBC_SETUP_MARGIN)] ? $::env(RBC_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(RBC_HOLD_MARGIN)] ? $::env(RBC_HOLD_MARGIN) : 0}]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: before repair, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: timing met, nothing to repair"
  write_db $::env(RBC_OUT)
  exit
}

# cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Useful skew: the SRAMs end the deepest branches of the tree, and registers
# that take their error decode on a shallower gated branch were clocked 45 ps
# before them in rbc_bank-10. A register at the end of a path short of the
# margin takes its clock through one more buffer where the paths that it
# launches and the hold of its own input can spare that delay.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock eq "" || [string match "eco_skew*" [get_full_name [get_nets -of_objects $clock]]]} {
    return ""
  }
  return $clock
}

proc worst_slack_of {paths} {
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

set late {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
  set end [get_property $path endpoint]
  if {![string match */D [get_full_name $end]]} {
    continue
  }
  set clock [clock_pin_of $end]
  if {$clock ne ""} {
    dict lappend late [get_full_name [get_nets -of_objects $clock]] $clock
  }
}
set skewed 0
dict for {net clocks} $late {
  set clocks [lsort -unique $clocks]
  set data [lmap clock $clocks {get_pins [get_full_name [get_cells -of_objects $clock]]/D}]
  set launch [worst_slack_of [find_timing_paths -path_delay max -from $clocks]]
  set hold [worst_slack_of [find_timing_paths -path_delay min -to $data]]
  if {$launch < $setup_margin + 40 || $hold < $hold_margin + 20} {
    continue
  }
  set xs [lmap clock $clocks {lindex [[$block findITerm [get_full_name $clock]] getAvgXY] 1}]
  set ys [lmap clock $clocks {lindex [[$block findITerm [get_full_name $clock]] getAvgXY] 2}]
  set place [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  set buffer [insert_buffer -buffer_cell $::env(RBC_SKEW_CELL) -load_pins $clocks -location $place \
    -buffer_name eco_skew_$skewed -net_name eco_skew_$skewed]
  set_dont_touch $buffer
  puts "eco: [llength $clocks] registers of $net clocked one buffer later, launch slack [format %.1f $launch] ps, hold [format %.1f $hold] ps before"
  incr skewed
}

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100

# only new and resized cells are legalized, so that the wires of the others stay valid
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend changed $inst
  }
}

# wires of every net that touches a new or changed cell are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells placed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(RBC_REPORTS)/eco_route_drc.rpt -verbose 1

filler_placement $::env(RBC_FILL_CELLS)
global_connect
check_placement
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, with estimated wires on the new nets"
write_db $::env(RBC_OUT)
