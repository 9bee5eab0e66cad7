# A mode's constraints for the hand-off, standing alone: the port budgets' reference pins, which
# the constraints find from the routed layout's clock arrivals, are written out as names

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

set input [open $::env(SDC)]
set lines [split [read -nonewline $input] \n]
close $input

set references {}
set out {}
foreach line $lines {
  if {[regexp {^source\s} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set value {}
    foreach word [set ::$name] {
      if {[string match *_p_Pin $word]} { set word "\[get_pins {[get_full_name $word]}\]" }
      lappend value $word
    }
    dict set references $name [join $value]
    continue
  }
  dict for {name value} $references {
    set line [string map [list "{*}\$$name" $value] $line]
  }
  if {[regexp {at_mean_arrival|\{\*\}\$} $line]} { error "handoff sdc: unresolved line: $line" }
  lappend out $line
}
if {![dict size $references]} { error "handoff sdc: $::env(SDC) sets no port budget reference" }

set output [open $::env(OUT) w]
puts $output [lindex $out 0]
puts $output "# Written from [file tail $::env(SDC)] by scripts/handoff_sdc.tcl. The port budgets count from the"
puts $output "# register nearest each clock's mean arrival in the routed layout, named here as the reference pin."
puts $output [join [lrange $out 1 end] \n]
close $output
dict for {name value} $references { puts "reference $name: $value" }
