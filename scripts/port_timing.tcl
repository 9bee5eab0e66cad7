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

# Outputs: the latest and earliest arrival from each clock edge
foreach port $names {
  if {[sta::port_direction [lindex [get_ports $port] 0]] ne "output"} continue
  foreach clock [all_clocks] {
    foreach edge {rise fall} time [$clock waveform] {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach end [sta::find_timing_paths -${edge}_from $clock -${rf}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set start [[[$end path] start_path] pin]
            if {[$start is_top_level_port]} {
              record through [get_full_name $start] $port $rf $side [ns [$end data_arrival_time]]
              continue
            }
            set delay [expr {[$end data_arrival_time] - $time}]
            record delay $port [get_name $clock] [dict get {rise rising_edge fall falling_edge} $edge] [dict get {max late min early} $side] cell_$rf [ns $delay] [get_full_name $start]
          }
        }
      }
    }
  }
}
record done
close $out
