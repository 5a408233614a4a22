# a first placement, untimed, gives the flops the places by which the chains are ordered
global_placement -density [place_density_with_lb_addon] -skip_nesterov_place
global_placement -density [place_density_with_lb_addon]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by place
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set units [[$block getTech] getDbUnitsPerMicron]

# Each chain takes one band of rows, north to south, and runs through it in an even number of strips,
# east to west and back, so it starts and ends near the scan ports on the east edge.
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set strips [expr {2 * max(1, round(($top - $bottom) / (10.0 * $units)))}]
  set height [expr {max(1, $top - $bottom + 1) / double($strips)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      if {min($strips - 1, int(($top - [lindex $flop 2]) / $height)) == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2} {
      lappend order {*}[lsort -integer -increasing -index 1 $members]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $members]
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the chain's last flop drives scan_out in place of the tie cell of the RTL
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
  puts "scan: chain $chain holds [llength $order] flops in $strips strips"
}
