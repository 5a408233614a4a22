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
