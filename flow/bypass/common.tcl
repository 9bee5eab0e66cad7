# Procedures shared by the bypass stages

# Nets whose pins change, for the routing stage
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# The spares and their tie nets are dont_touch, and odb refuses to rewire them (ODB-0372, ODB-0362),
# so the flag is cleared on each net that changes
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc find_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "bypass: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "bypass: no pin $name/$pin" }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Routes of the named nets: their old wires go, global routing takes them again and the detailed
# router wires them while every other wire stays. An antenna fault on a new wire is cured by a bridge
# to a higher metal, since no diode may be added.
proc route_nets {names drc_report} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "bypass: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "ECO bypass route: [llength $names] nets changed, old wires of $destroyed removed"
  detailed_route -output_drc $drc_report -verbose 1 -bridge_antennas

  set open 0
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      puts "ECO bypass route: $name has no wire"
      incr open
    }
  }
  if {$open} { error "bypass: $open changed nets left without a wire" }
}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}
