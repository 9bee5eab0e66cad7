# Port timing of the macro as one table, flat from the routed layout or through its views in a one-cell top

foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
set design $::env(DESIGN)
if {$design eq "flat"} {
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set inside ""
} elseif {$design eq "view"} {
  read_liberty $::env(VIEW_LIB)
  read_lef $::env(VIEW_LEF)

  # One instance of the view, with the ports of the routed netlist
  set netlist [open $::env(NETLIST)]
  set text [read $netlist]
  close $netlist
  if {![regexp {module\s+(\w+)\s*\(([^;]*)\);} $text -> cell names]} { error "no module header in $::env(NETLIST)" }
  set ports [regexp -all -inline {\w+} $names]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module ${cell}_view ([join $ports {, }]);"
  foreach line $declarations { puts $wrapper "  [string trim $line]" }
  puts $wrapper "  $cell u_view ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER)
  link_design ${cell}_view
  set inside "u_view/"
} else {
  error "DESIGN is flat or view, not $design"
}

# Propagated clocks, and port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc record {args} { puts $::out [join $args \t] }

# The latest (max) or earliest (min) arrival of a rise or fall at a pin, over its clocks
proc arrival {pin rf side} {
  set found {}
  set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match *Filter* [$path tag]]} continue
    lappend found [$path arrival]
  }
  $paths finish
  if {![llength $found]} { return "" }
  tcl::mathfunc::$side {*}$found
}

set clock_pins {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { dict set clock_pins [get_full_name $source] $clock }
}

# Crossings between the unrelated clocks are bounded by max delays, so the timer's note on their missing
# common period says nothing here
suppress_message STA 1010

# Arrivals are found on demand, so a full search comes first
sta::worst_slack -max
sta::worst_slack -min

set names [lsort -dictionary [lmap one [get_ports *] { get_full_name $one }]]
set scene [sta::cmd_scene]

# Every port's direction, and the slews, driver delays, clock arrivals and loads where it meets the
# design. These come first, since the filtered searches below leave their own arrivals behind.
foreach port $names {
  set direction [sta::port_direction [lindex [get_ports $port] 0]]
  record port $port $direction
  set pin [expr {$inside eq "" ? [lindex [get_ports $port] 0] : [lindex [get_pins $inside$port] 0]}]
  if {[dict exists $clock_pins $port]} {
    foreach rf {rise fall} time [[dict get $clock_pins $port] waveform] {
      foreach side {max min} {
        record slew $port $rf $side [get_property $pin slew_${side}_$rf]
        record clock $port $rf $side [ns [expr {[arrival $inside$port $rf $side] - $time}]]
      }
    }
  } elseif {$direction eq "input"} {
    foreach rf {rise fall} {
      foreach side {max min} {
        record slew $port $rf $side [get_property $pin slew_${side}_$rf]
        if {$inside eq ""} continue
        set at_port [arrival $port $rf $side]
        set at_pin [arrival $inside$port $rf $side]
        if {$at_port ne "" && $at_pin ne ""} { record drive $port $rf $side [ns [expr {$at_pin - $at_port}]] }
      }
    }
  } elseif {$direction eq "output"} {
    set object [lindex [get_ports $port] 0]
    foreach side {max min} {
      set farads [expr {[sta::port_ext_pin_cap $object $side] + [sta::port_ext_wire_cap $object $side]}]
      record load $port $side [format %.5f [expr {$farads * 1e12}]]
    }
    foreach rf {rise fall} {
      foreach side {max min} { record slew $port $rf $side [get_property $pin slew_${side}_$rf] }
    }
  }

  # The routed port net: its extracted wire and the smaller and larger of each cell pin's rise and fall
  # capacitance, as the timer reads them
  if {$inside eq "" && $direction in {input output}} {
    set net [[[sta::find_pin $port] term] net]
    set wire 0.0
    set cell_min 0.0
    set cell_max 0.0
    set cells 0
    if {$net ne "NULL"} {
      set wire [$net wire_capacitance $scene max]
      set members [$net pin_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {[$member is_top_level_port]} continue
        set library_port [$member liberty_port]
        if {$library_port eq "NULL"} { error "$port: [get_full_name $member] has no Liberty port" }
        set cell_min [expr {$cell_min + [$library_port capacitance $scene min]}]
        set cell_max [expr {$cell_max + [$library_port capacitance $scene max]}]
        incr cells
      }
      $members finish
    }
    record cap $port [format %.6f [expr {$wire * 1e12}]] [format %.6f [expr {$cell_min * 1e12}]] [format %.6f [expr {$cell_max * 1e12}]] $cells
  }
}

# Inputs: the worst check of every clock that captures them. A setup or recovery check gives data delay
# less clock delay plus the check's margin, and a hold or removal check clock delay plus margin less data
# delay, with the data delay from the port's own arrival.
set roles {setup setup recovery setup hold hold removal hold}
foreach port $names {
  if {[dict exists $clock_pins $port] || [sta::port_direction [lindex [get_ports $port] 0]] ne "input"} continue
  foreach rf {rise fall} {
    foreach side {max min} {
      set worst {}
      set unclocked 0
      foreach end [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[$end pin] is_top_level_port]} continue
        if {[$end target_clk] eq "NULL"} { incr unclocked; continue }
        set role [$end check_role]
        if {![dict exists $roles $role]} { error "$port: path end [get_full_name [$end pin]] with the check $role" }
        set kind [dict get $roles $role]
        if {($kind eq "setup") != ($side eq "max")} continue
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set value [expr {$kind eq "setup" ? $data - $latency + [$end margin] : $latency + [$end margin] - $data}]
        set key [list [get_name [$end target_clk]] ${kind}_$edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {key found} $worst {
        record check $port {*}$key ${rf}_constraint [ns [lindex $found 0]] [lindex $found 1]
      }
      if {$unclocked} { record unclocked $port $rf $side $unclocked }
    }
  }
}

# Outputs: the latest and earliest arrival from each clock edge. Where the worst path from an edge
# starts at an input port, the search goes on to the worst one from a register.
set arcs {rise rising_edge fall falling_edge}
set groups {max late min early}
foreach port $names {
  if {[sta::port_direction [lindex [get_ports $port] 0]] ne "output"} continue
  foreach clock [all_clocks] {
    foreach edge {rise fall} time [$clock waveform] {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach count {1 20} {
            set ends [sta::find_timing_paths -${edge}_from $clock -${rf}_to [get_ports $port] -path_delay $side \
                        -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint]
            set found 0
            foreach end $ends {
              set start [[[$end path] start_path] pin]
              if {[$start is_top_level_port]} continue
              set delay [expr {[$end data_arrival_time] - $time}]
              record delay $port [get_name $clock] [dict get $arcs $edge] [dict get $groups $side] cell_$rf [ns $delay] [get_full_name $start]
              set found 1
              break
            }
            if {$found || [llength $ends] < $count} break
          }
        }
      }
    }
  }
}

# Combinational paths from input ports, with the delay from the input's own arrival
proc combinational {port rf side starts} {
  set worst {}
  foreach end [sta::find_timing_paths -from $starts -${rf}_to [get_ports $port] -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start_path [[$end path] start_path]
    set start [get_full_name [$start_path pin]]
    set delay [expr {[$end data_arrival_time] - [$start_path arrival]}]
    if {![dict exists $worst $start] || [tcl::mathfunc::$side $delay [dict get $worst $start]] != [dict get $worst $start]} {
      dict set worst $start $delay
    }
  }
  dict for {start delay} $worst {
    record delay $port $start combinational [dict get $::groups $side] cell_$rf [ns $delay] $start
    dict set ::through $start $port $side 1
  }
}

# Each filtered search costs a pass over the design, so one search finds the outputs that such paths reach
set through {}
set reached {}
foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay min_max \
               -group_path_count 1000000 -endpoint_path_count 1] {
  dict set reached [get_full_name [$end pin]] 1
}
foreach port [dict keys $reached] {
  foreach rf {rise fall} {
    foreach side {max min} { combinational $port $rf $side [all_inputs -no_clocks] }
  }
}

# A false path for hold from an input leaves no earliest arrival behind it, while the view keeps the
# earliest delays of its combinational arcs all the same. Those inputs' hold exceptions are therefore
# removed, last of all, and their driver delays and earliest combinational delays timed without them.
set released {}
dict for {start outputs} $through {
  dict for {port sides} $outputs {
    if {![dict exists $sides min] && $start ni $released} { lappend released $start }
  }
}
if {[llength $released]} {
  unset_path_exceptions -hold -from [get_ports $released]
  sta::worst_slack -min
  foreach start $released {
    record released $start
    if {$inside ne ""} {
      foreach rf {rise fall} {
        set at_port [arrival $start $rf min]
        set at_pin [arrival $inside$start $rf min]
        if {$at_port ne "" && $at_pin ne ""} { record drive $start $rf min [ns [expr {$at_pin - $at_port}]] }
      }
    }
    dict for {port sides} [dict get $through $start] {
      if {[dict exists $sides min]} continue
      foreach rf {rise fall} { combinational $port $rf min [get_ports $start] }
    }
  }
}
record done
close $out
