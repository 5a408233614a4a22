# Each chain keeps its flops, its first and its last flop, but the flops between are taken leaf by leaf of
# the clock tree. Neighbours on one leaf buffer share their clock path, so the shift path between them
# needs no hold buffer, where neighbours on different leaves differ by the skew and the derates.
proc scan_next {net} {
  # repair may have put buffers or inverter pairs between a flop and the next scan input
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen "$net $inverted"] >= 0} {
      continue
    }
    lappend seen "$net $inverted"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI" && !$inverted} {
        return $inst
      }
      if {[regexp {^(BUF|INV)x} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return ""
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

set block [ord::get_db_block]
set moved 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops {}
  set flop [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_next [[$flop findITerm QN] getNet]]
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Leaves are taken nearest first from the chain's first flop, and the flops of a leaf nearest first
  # too, so the chain stays about as short as the one stitched by place. The last flop's leaf comes last.
  set members [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend members [clock_leaf $flop] $flop
  }
  set final_leaf [clock_leaf $last]
  set order [list $first]
  set here [$first getLocation]
  while {[dict size $members]} {
    set best ""
    dict for {leaf group} $members {
      if {$leaf eq $final_leaf && [dict size $members] > 1} {
        continue
      }
      foreach flop $group {
        set distance [manhattan $here [$flop getLocation]]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $leaf
        }
      }
    }
    set group [dict get $members $chosen]
    dict unset members $chosen
    while {[llength $group]} {
      set best ""
      set index 0
      foreach flop $group {
        set distance [manhattan $here [$flop getLocation]]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set flop [lindex $group $nearest]
      set group [lreplace $group $nearest $nearest]
      lappend order $flop
      set here [$flop getLocation]
    }
  }
  lappend order $last
  set leaves [llength [lsort -unique [lmap flop $order {clock_leaf $flop}]]]

  # restitch, then drop buffers that fed scan inputs alone
  set previous $first
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr moved
    }
    set previous $flop
  }
  puts "scan: chain $chain holds [llength $order] flops on $leaves leaves"
}

set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr dropped
    }
  }
}
puts "scan: $moved scan inputs moved, $dropped buffers dropped"
