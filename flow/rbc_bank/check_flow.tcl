foreach lib $::env(RBC_LIBS) {
  read_liberty $lib
}
read_db $::env(RBC_ODB)
read_sdc $::env(RBC_SDC)
source $::env(RBC_PLATFORM)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0

# every endpoint constrained
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  puts "check: the constraints leave endpoints or ports untimed"
  incr failures
}

# SRAMs legal: fixed, inside the die, upright, on the grid, apart
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend srams $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    puts "check: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: $name lies outside the die"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: $name stands [$inst getOrient], not R0 or MY"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check: $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $srams {
  foreach second $srams {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: [$first getName] overlaps [$second getName]"
      incr failures
    }
  }
}
puts "check: [llength $srams] SRAMs"

# supplies connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  puts "check: $unconnected supply pins unconnected"
  incr failures
}
# cells are not yet on their rows after global placement, so only the grid and the SRAMs are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check: grid of $net: $message"
    incr failures
  }
}

if {$failures} {
  error "check: $failures failures"
}
puts "check: flow checks pass"
