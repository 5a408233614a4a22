# The top's chains run from u_bank3's scan outputs to the scan_out ports. Each
# keeps its flops and its first and last flop, and the flops between are taken
# leaf by leaf of the clock tree. Neighbours on one leaf share their whole
# clock path, so the shift path between them needs no hold buffer.

# the flop whose scan input the net reaches, through buffers but not inverters
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUFx* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend ::scan_buffers $inst
      }
    }
  }
  return ""
}

proc clock_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

set ::scan_buffers {}
set block [ord::get_db_block]
set last_bank [$block findInst u_bank3]
set rewired 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops {}
  set flop [scan_successor [[$last_bank findITerm "scan_out\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # leaves in the order of their flops' mean position, the ends' leaves at the ends
  set members [dict create]
  set positions [dict create]
  set position 0
  foreach flop [lrange $flops 1 end-1] {
    dict lappend members [clock_leaf $flop] $flop
    dict lappend positions [clock_leaf $flop] $position
    incr position
  }
  set leaves {}
  dict for {leaf places} $positions {
    set mean [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]
    if {$leaf eq [clock_leaf $first]} {
      set mean -1
    } elseif {$leaf eq [clock_leaf $last]} {
      set mean $position
    }
    lappend leaves [list $mean $leaf]
  }
  set order [list $first]
  foreach entry [lsort -real -index 0 $leaves] {
    lappend order {*}[dict get $members [lindex $entry 1]]
  }
  lappend order $last

  # each flop's scan input on the output of the flop before it
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr rewired
    }
  }
  puts "scan: chain $chain, [llength $flops] flops on [llength $leaves] leaves"
}

# buffers that fed only scan inputs now drive nothing
set removed 0
set buffers [lsort -unique $::scan_buffers]
while {[llength $buffers]} {
  set kept {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $buffers]} {
    break
  }
  set buffers $kept
}
puts "scan: $rewired scan inputs rewired, $removed idle buffers removed"
