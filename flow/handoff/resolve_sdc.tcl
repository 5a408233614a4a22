source [file join [file dirname [info script]] read_timed_top.tcl]

# committed lines to replace
set file [open $::env(HANDOFF_SDC) rb]
set lines [split [read $file] \n]
close $file
set sources [lsearch -all -regexp $lines {^\s*source\s}]
set arrivals [lsearch -all -regexp $lines {^set \w+ \[at_mean_arrival \w+\]$}]
if {[llength $sources] != 1 || [llength $arrivals] != 1} {
  error "expected one source line and one at_mean_arrival line in $::env(HANDOFF_SDC)"
}
regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} [lindex $lines $arrivals] -> variable clock

# reference register
set words [at_mean_arrival $clock]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  error "at_mean_arrival $clock named no reference pin: $words"
}
set reference [get_full_name [lindex $words $at+1]]
puts [format "mean clock arrival %.2f ps" [mean_clock_arrival $clock]]
report_arrival -digits 2 [get_pins $reference]

# Names are braced as they are, which keeps the escaped bus brackets, and
# listed only where braces would not give the name back.
set quoted "{$reference}"
if {[catch {llength $quoted} count] || $count != 1 || [lindex $quoted 0] ne $reference} {
  set quoted [list $reference]
}
set literal "set $variable \[list -clock \[get_clocks $clock\] -reference_pin \[get_pins $quoted\]\]"

# the written line must name the same pin in this session
set found [lindex [uplevel #0 $literal] end]
if {[llength $found] != 1 || [get_full_name $found] ne $reference} {
  error "the line \"$literal\" does not find $reference"
}
puts "reference pin $reference"

set lines [lreplace $lines $arrivals $arrivals $literal]
set lines [lreplace $lines $sources $sources]
set file [open $::env(HANDOFF_RESOLVED_SDC) wb]
puts -nonewline $file [join $lines \n]
close $file

# the committed constraints timed, for the check against the written ones
source [file join [file dirname [info script]] port_slacks.tcl]
