source [file join [file dirname [info script]] read_layout.tcl]

# the top owns M1 to M7 whole, and M8 and M9 carry nothing but its supply pins
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# Blocking the whole of M8 and M9 would cover the supply pins, so the obstructions of those layers are
# left out.
set open_layers {M8 M9}
set full [open $lef.full]
set out [open $lef w]
set in_obstruction 0
set skip 0
while {[gets $full line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in $open_layers}]
  }
  if {!$skip} {
    puts $out $line
  }
}
close $full
close $out
file delete $lef.full
