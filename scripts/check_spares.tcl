# Spare modules of a layout: openroad -exit scripts/check_spares.tcl with DEF (the layout), REACH_LIMIT
# (um), TIE_LIMIT (inputs on a tie cell) and optionally REPORT (every module and tie cell) and
# SPARES_USED (the spares that a change has put to use)

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# A section that stops on an error fails, and the end of the script counts the sections that ran
set sections {}
proc section {name body} {
  puts "\n== $name"
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 "$name stopped: $message"
    return
  }
  lappend ::sections $name
}
set wanted_sections {
  "spares by type" "spares by module" "placement and supplies" "inputs" "outputs" "tie cells"
  "scan chains" "clock tree" "reach"
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_{512x64,64x64,512x32}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach_limit $::env(REACH_LIMIT)
set tie_limit $::env(TIE_LIMIT)
set report [open [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/null"}] w]

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}
proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction ? $iterm : [continue]}
  }
}

# Spares by name: spare_m<module>_<cell><index>
set spares {}
set modules {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_m(\d+)_([a-z]+)(\d+)$} $name -> module role index]} {
    lappend misnamed $name
    continue
  }
  lappend spares $inst
  dict set module_of $inst $module
  dict lappend modules $module $inst
}

# Spares put to use by a metal-only change (SPARES_USED), one "key name type [pin ...]" a line, with
# the input pins that the change ties to a constant on purpose. The rules for unused spares skip these.
set used {}
if {[info exists ::env(SPARES_USED)]} {
  if {[catch {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] < 3} { error "'$line' is not 'key name type \[pin ...\]'" }
      dict set used [lindex $line 1] [list key [lindex $line 0] type [lindex $line 2] tied [lrange $line 3 end]]
    }
    close $handle
    if {![dict size $used]} { error "no spare listed" }
  } message]} {
    puts "FAIL: list of used spares $::env(SPARES_USED): $message"
    puts "spare check: 1 FAIL"
    exit 1
  }
  lappend wanted_sections "used spares"
}
proc unused {inst} {
  expr {![dict exists $::used [$inst getName]]}
}

section "spares by type" {
  if {![llength $spares]} { error "no spare cells (spare_m<module>_<cell><index>) in the layout" }
  set by_master {}
  set total_area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr by_master [$master getName]
    set total_area [expr {$total_area + $area}]
    dict set master_area [$master getName] $area
  }
  foreach master [lsort [dict keys $by_master]] {
    puts [format "  %-22s %5d  %9.1f um2" $master [dict get $by_master $master] \
      [expr {[dict get $by_master $master] * [dict get $master_area $master]}]]
  }
  set die [$block getDieArea]
  puts [format "total: %d spare cells, %.1f um2, %.2f%% of the die" [llength $spares] $total_area \
    [expr {100.0 * $total_area / ([$die dx] / $dbu * [$die dy] / $dbu)}]]
  verdict [expr {![llength $misnamed]}] "[llength $misnamed] spare cells named outside the pattern [lrange $misnamed 0 4]"
}

# A module's centre is that of the box around its cells
section "spares by module" {
  if {![dict size $modules]} { error "no modules" }
  set mixes {}
  set widest 0
  set tallest 0
  foreach module [lsort -integer [dict keys $modules]] {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set area 0.0
    set mix {}
    foreach inst [dict get $modules $module] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      dict incr mix [$master getName]
    }
    set count [llength [dict get $modules $module]]
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    dict set centres $module [list $centre_x $centre_y]
    set mix [lsort -stride 2 $mix]
    dict lappend mixes $mix $module
    set widest [expr {max($widest, $x1 - $x0)}]
    set tallest [expr {max($tallest, $y1 - $y0)}]
    puts $report [format "module %d: %d cells, %.1f um2, at (%.1f, %.1f) um, %.1f x %.1f um, %s" $module $count $area \
      [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] $mix]
  }
  dict for {mix members} $mixes {
    set cells [tcl::mathop::+ {*}[dict values $mix]]
    puts "[llength $members] modules of $cells cells: $mix"
  }
  puts [format "modules: %d, the largest box %.1f x %.1f um" [dict size $modules] [expr {$widest / $dbu}] [expr {$tallest / $dbu}]]
}

section "placement and supplies" {
  set loose {}
  set unpowered {}
  foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "POWER")} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm getSigType] eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "GROUND")} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {![llength $loose]}] "[expr {[llength $spares] - [llength $loose]}] of [llength $spares] spare cells fixed [lrange $loose 0 4]"
  verdict [expr {![llength $unpowered]}] "[llength $unpowered] spare supply pins off VDD and VSS [lrange $unpowered 0 4]"
}

# Every input on a net driven by a tie cell of its own module and nothing else
section "inputs" {
  set tied 0
  set untied {}
  foreach inst $spares {
    if {[is_tie $inst] || ![unused $inst]} continue
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      set drivers {}
      if {$net ne "NULL"} {
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
        if {[llength [$net getBTerms]]} { lappend drivers port }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] == 1 && $driver ne "port" && [is_tie $driver] && [dict exists $module_of $driver] \
          && [dict get $module_of $driver] == [dict get $module_of $inst]} {
        incr tied
      } else {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
      }
    }
  }
  if {!$tied && ![llength $untied]} { error "no spare inputs found" }
  puts "spare inputs: [expr {$tied + [llength $untied]}], $tied tied to their module's own tie cells"
  verdict [expr {![llength $untied]}] "[llength $untied] spare inputs not tied to their module's own tie cells [lrange $untied 0 4]"
}

section "outputs" {
  set open 0
  set connected {}
  foreach inst $spares {
    if {[is_tie $inst] || ![unused $inst]} continue
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        incr open
      } else {
        lappend connected "[$inst getName]/[[$iterm getMTerm] getName] ([$net getName])"
      }
    }
  }
  if {!$open && ![llength $connected]} { error "no spare outputs found" }
  puts "spare outputs: [expr {$open + [llength $connected]}], $open open"
  verdict [expr {![llength $connected]}] "[llength $connected] spare outputs connected [lrange $connected 0 4]"
}

# Spares that a change has put to use: each one listed is there with its type, every input is driven
# and off the tie cells unless the list ties it on purpose, and every output drives a load
if {[dict size $used]} {
  section "used spares" {
    set missing {}
    set by_type {}
    set inputs 0
    set tied 0
    set outputs 0
    set bad_inputs {}
    set bad_outputs {}
    dict for {name entry} $used {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $module_of $inst] || [[$inst getMaster] getName] ne [dict get $entry type]} {
        lappend missing "$name ([dict get $entry key], [dict get $entry type])"
        continue
      }
      dict incr by_type [dict get $entry type]
      foreach iterm [signal_iterms $inst INPUT] {
        incr inputs
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set drivers {}
        if {$net ne "NULL"} {
          set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
          if {[llength [$net getBTerms]]} { lappend drivers port }
        }
        set driver [lindex $drivers 0]
        set on_tie [expr {[llength $drivers] == 1 && $driver ne "port" && [is_tie $driver]}]
        set wanted [expr {$pin in [dict get $entry tied]}]
        if {$wanted && $on_tie && [dict exists $module_of $driver] && [dict get $module_of $driver] == [dict get $module_of $inst]} {
          incr tied
        } elseif {$wanted} {
          lappend bad_inputs "$name/$pin ([expr {$net eq "NULL" ? "open" : [$net getName]}], listed as tied)"
        } elseif {$net eq "NULL" || [llength $drivers] != 1 || $on_tie} {
          lappend bad_inputs "$name/$pin ([expr {$net eq "NULL" ? "open" : [$net getName]}], [llength $drivers] drivers[expr {$on_tie ? ", a tie cell" : ""}])"
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        incr outputs
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
          set loads [llength [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]]
          incr loads [llength [$net getBTerms]]
        }
        if {!$loads} { lappend bad_outputs "$name/[[$iterm getMTerm] getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])" }
      }
    }
    puts "used spares: [dict size $used] listed, [lsort -stride 2 $by_type]"
    puts "used spare pins: $inputs inputs, $tied of them tied on purpose, $outputs outputs"
    verdict [expr {![llength $missing]}] "[llength $missing] listed spares missing or of another type [lrange $missing 0 4]"
    verdict [expr {![llength $bad_inputs]}] "[llength $bad_inputs] used spare inputs open, tied or not driven once [lrange $bad_inputs 0 4]"
    verdict [expr {![llength $bad_outputs]}] "[llength $bad_outputs] used spare outputs driving no load [lrange $bad_outputs 0 4]"
  }
}

# Loads of each tie cell: spare inputs of its own module only, at most TIE_LIMIT of them
section "tie cells" {
  set loads_histogram {}
  set over {}
  set strangers {}
  set ties 0
  foreach inst $spares {
    if {![is_tie $inst]} continue
    incr ties
    set loads {}
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set load [$other getInst]
        lappend loads "[$load getName]/[[$other getMTerm] getName]"
        if {![dict exists $module_of $load] || [dict get $module_of $load] != [dict get $module_of $inst]} {
          lappend strangers "[$inst getName] drives [$load getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] { lappend strangers "[$inst getName] drives port [$bterm getName]" }
    }
    dict incr loads_histogram [llength $loads]
    if {[llength $loads] > $tie_limit} { lappend over "[$inst getName] [llength $loads]" }
    puts $report "[$inst getName]: [llength $loads] inputs: $loads"
  }
  if {!$ties} { error "no spare tie cells" }
  set histogram [lmap count [lsort -integer [dict keys $loads_histogram]] { expr {"$count inputs: [dict get $loads_histogram $count] tie cells"} }]
  puts "tie cells: $ties, [join $histogram {, }]"
  verdict [expr {![llength $over]}] "[llength $over] tie cells over $tie_limit inputs [lrange $over 0 4]"
  verdict [expr {![llength $strangers]}] "[llength $strangers] spare tie cells drive pins outside their module [lrange $strangers 0 4]"
}

# Chains from each scan_in port through buffers, delay cells and inverters to the flops' SCD pins
section "scan chains" {
  set chain_ports [lmap name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    expr {[string match {scan_in*} $name] ? [$block findBTerm $name] : [continue]}
  }]
  if {![llength $chain_ports]} { error "no scan_in ports" }
  set in_chains {}
  set lengths {}
  foreach bterm $chain_ports {
    set seen {}
    set flops 0
    set nets [list [$bterm getNet]]
    while {[llength $nets] && [llength $seen] < 100000} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match spare_* [$inst getName]] && [unused $inst]} { lappend in_chains "[$inst getName]/$pin on the chain of [$bterm getName]" }
        if {$pin eq "SCD"} {
          incr flops
          lappend nets [[$inst findITerm Q] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          lappend nets {*}[lmap out [signal_iterms $inst OUTPUT] { $out getNet }]
        }
      }
    }
    lappend lengths $flops
  }
  if {![tcl::mathop::+ {*}$lengths]} { error "no flop found on the chains" }
  puts "scan chains: [llength $chain_ports], flops [join $lengths {, }]"
  verdict [expr {![llength $in_chains]}] "[llength $in_chains] spares in a scan chain [lrange $in_chains 0 4]"
}

# Clock nets from the clock ports through buffers, inverters and clock gates, and any net that the
# layout marks as a clock
section "clock tree" {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} { lappend nets [$bterm getNet] }
  }
  if {![llength $nets]} { error "no clock ports" }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  set clock_nets {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|mux2)} $master] || ([regexp {gcp} $master] && $pin eq "CLK")} {
        lappend nets {*}[lmap out [signal_iterms $inst OUTPUT] { $out getNet }]
      }
    }
  }
  set on_tree {}
  set sinks 0
  foreach net [dict keys $clock_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
      if {[dict exists $module_of $inst] && [unused $inst]} { lappend on_tree "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]" }
    }
  }
  puts "clock tree: [dict size $clock_nets] nets, $sinks clock pins"
  verdict [expr {![llength $on_tree]}] "[llength $on_tree] spare pins on the clock tree [lrange $on_tree 0 4]"
}

# Reach: the core's rows, without the stretches that macros and hard blockages cover in part or in
# whole and without gaps narrower than a site, sampled every 2 um along each row's middle, and the Manhattan distance from each sample to the nearest module centre. Along a row this
# is the lower envelope of one V per module, found in two sweeps.
section "reach" {
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  set step [expr {round(2 * $dbu)}]
  set centres_by_x [lsort -real -index 0 [dict values $centres]]
  set worst -1
  set samples 0
  set total 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} continue
      set left {}
      foreach span $spans {
        lassign $span x0 x1
        if {[$obstacle xMax] <= $x0 || [$obstacle xMin] >= $x1} {
          lappend left $span
          continue
        }
        if {[$obstacle xMin] > $x0} { lappend left [list $x0 [$obstacle xMin]] }
        if {[$obstacle xMax] < $x1} { lappend left [list [$obstacle xMax] $x1] }
      }
      set spans $left
    }
    set xs {}
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < [[$row getSite] getWidth]} continue
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} { lappend xs $x }
    }
    if {![llength $xs]} continue

    # West to east, then east to west
    set distances {}
    set index 0
    set best Inf
    foreach x $xs {
      while {$index < [llength $centres_by_x] && [lindex $centres_by_x $index 0] <= $x} {
        lassign [lindex $centres_by_x $index] centre_x centre_y
        set best [expr {min($best, abs($y - $centre_y) - $centre_x)}]
        incr index
      }
      lappend distances [expr {$x + $best}]
    }
    set index [expr {[llength $centres_by_x] - 1}]
    set best Inf
    for {set k [expr {[llength $xs] - 1}]} {$k >= 0} {incr k -1} {
      set x [lindex $xs $k]
      while {$index >= 0 && [lindex $centres_by_x $index 0] > $x} {
        lassign [lindex $centres_by_x $index] centre_x centre_y
        set best [expr {min($best, abs($y - $centre_y) + $centre_x)}]
        incr index -1
      }
      set distance [expr {min([lindex $distances $k], $best - $x)}]
      incr samples
      set total [expr {$total + $distance}]
      if {$distance > $worst} {
        set worst $distance
        set worst_at [list $x $y]
      }
    }
  }
  if {!$samples} { error "no free row to sample" }
  set nearest ""
  dict for {module centre} $centres {
    set distance [expr {abs([lindex $centre 0] - [lindex $worst_at 0]) + abs([lindex $centre 1] - [lindex $worst_at 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $module $distance] }
  }
  puts [format "reach: %d samples, mean %.1f um, largest %.1f um at (%.1f, %.1f) um, from module %d" $samples \
    [expr {$total / $samples / $dbu}] [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}] \
    [lindex $nearest 0]]
  verdict [expr {$worst / $dbu <= $reach_limit}] [format "every point of the standard-cell area within %.1f um of a module (limit %s um)" [expr {$worst / $dbu}] $reach_limit]
}
close $report

puts ""
foreach name $wanted_sections {
  if {$name ni $sections} { verdict 0 "section '$name' missing" }
}
if {$failures} {
  puts "spare check: $failures FAIL"
  exit 1
}
puts "spare check: all passed"
