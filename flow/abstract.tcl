# LEF abstract and pin order of the routed macro

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_abstract_lef $::env(LEF)

# Pin order
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rank {west 0 east 1 south 2 north 3}
set pins {}
set straps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        # Supply pins are straps over the whole height; their stubs at the edges add nothing
        if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          lappend straps [list 4 $name face [expr {([$box xMin] + [$box xMax]) / 2 / $units}] $layer]
        }
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "pin $name lies inside the macro, off every edge"
      }
      if {$edge in {west east}} {
        set offset [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
      } else {
        set offset [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
      }
      lappend pins [list [dict get $rank $edge] $name $edge $offset $layer]
    }
  }
}

# By edge, then along it (lsort is stable)
set pins [lsort -integer -index 0 [lsort -real -index 3 $pins]]
set straps [lsort -real -index 3 $straps]

set out [open $::env(PINS) w]
puts $out "# fenite_ric pin order: pin, edge, offset (um) from the south end of the west and east edges and"
puts $out "# from the west end of the south and north edges, layer. Supply straps cover the face, by their"
puts $out "# centre's distance from the west edge."
foreach pin [concat $pins $straps] {
  lassign [lrange $pin 1 end] name edge offset layer
  puts $out [format "%-16s %-6s %10.3f  %s" $name $edge $offset $layer]
}
close $out
puts "pin order: [llength $pins] signal pins, [llength $straps] supply straps"
