define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_ODB)
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# Parasitics come from an extraction in an earlier session, since extracting
# here would drop the router's patches from the database that this session
# writes. They are read ahead of the constraints, so that the port budgets
# count from the routed tree's mean arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Hold is repaired and reported against the partitions' output budgets for
# the whole session.
source $::env(TOP_ROOT)/flow/crieff_rbc/bank_budget.tcl
assign_bank_budgets

# Setup into the partitions is repaired against their input budgets.
source $::env(TOP_ROOT)/flow/crieff_rbc/bank_input_budget.tcl
assign_bank_input_budgets

set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
puts "eco: before repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
  puts "eco: timing met, nothing to repair"
  write_db $::env(TOP_OUT)
  exit
}

# cells and connections as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# The repair leaves some hold ends (RSZ-0064), those of a port's wide net
# among them. Each such group of loads gets a delay buffer of its own.
set added 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
  set end [get_property $path endpoint]
  set net [get_nets -of_objects $end]
  dict lappend short [get_full_name $net] $end
}
if {[info exists short]} {
  dict for {net ends} $short {
    set pins [lsort -unique $ends]
    set iterm [$block findITerm [get_full_name [lindex $pins 0]]]
    if {$iterm eq "NULL"} {
      continue
    }
    set place [lrange [$iterm getAvgXY] 1 2]
    insert_buffer -buffer_cell $::env(TOP_HOLD_CELL) -load_pins $pins \
      -location [lmap value $place {ord::dbu_to_microns $value}] -buffer_name eco_hold_$added -net_name eco_hold_$added
    incr added
  }
}
puts "eco: $added delay buffers on hold ends that the repair left"

# only new and resized cells are legalized, so that the wires of the others stay valid
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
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
# and of every net whose pins changed, since the repair also swaps pins and
# clones or removes gates without renaming a cell
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
    continue
  }
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set nets $name $net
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
detailed_route -output_drc $::env(TOP_REPORTS)/eco_route_drc.rpt -verbose 1
set markers 0
if {[file exists $::env(TOP_REPORTS)/eco_route_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $::env(TOP_REPORTS)/eco_route_drc.rpt]]]
}
if {$markers} {
  puts "eco: $markers router violations after the repair"
  exit 1
}

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, with estimated wires on the new nets"
release_bank_budgets
write_db $::env(TOP_OUT)
