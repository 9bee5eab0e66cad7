# Every port arc of the macro's timing views against flat timing of the routed layout, in each mode and
# at each corner, with the output transitions and the pin capacitances

set modes $::env(MODES)
set corners $::env(CORNERS)
set views $::env(VIEWS)
set cell $::env(CELL)
set check_dir $::env(CHECK_DIR)
set limit $::env(LIMIT)
set capacitance_limit $::env(CAP_LIMIT)
set faults {}
set lines {}

proc fault {text} {
  lappend ::faults $text
  lappend ::lines "FAIL: $text"
}
proc say {text} { lappend ::lines $text }

# A test case may edit a view's text before it is read; an empty text stands for a missing file
proc edit_view {mode corner text} { return $text }
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  say "case: $::env(CHECK_CASE)"
}

# Cell delay derates of each mode's constraints. The top times the views under them too, and they scale
# the views' delays but not their checks, so the check applies them in the same way.
proc read_derates {path} {
  set derate {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_timing_derate\M} $line]} continue
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$} $line -> side value]} {
      dict set derate $side $value
    } elseif {![regexp {^\s*set_timing_derate\s+-(early|late)\s+\S+\s+-net_delay\s*$} $line]} {
      fault "derate not understood in $path: $line"
    }
  }
  close $file
  foreach side {early late} {
    if {![dict exists $derate $side]} { fault "no $side cell delay derate in $path" }
  }
  return $derate
}

# Liberty reader

# Statements are {attribute NAME VALUE}, {complex NAME ARGS} and {group NAME ARGS BODY}
proc parse_liberty {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set pattern {"[^"]*"|[{}();:,]|[^\s{}();:,"]+}
  regsub -all $pattern $text "" rest
  if {[string trim $rest] ne ""} { error "characters outside any statement: [string range [string trim $rest] 0 40]" }
  set ::tokens [regexp -all -inline $pattern $text]
  set ::position 0
  set statements [parse_body]
  if {$::position != [llength $::tokens]} { error "text after the last group" }
  return $statements
}

proc next_token {} {
  if {$::position >= [llength $::tokens]} { error "the text ends inside a statement" }
  set token [lindex $::tokens $::position]
  incr ::position
  return $token
}

proc word {token} {
  if {$token in {"{" "}" "(" ")" ":" ";" ","}} { error "'$token' where a name or value was expected, token $::position" }
  string trim $token \"
}

proc parse_body {} {
  set statements {}
  while {$::position < [llength $::tokens] && [lindex $::tokens $::position] ne "\}"} {
    set name [word [next_token]]
    set token [next_token]
    if {$token eq ":"} {
      set value [word [next_token]]
      if {[next_token] ne ";"} { error "no ';' after $name : $value" }
      lappend statements [list attribute $name $value]
    } elseif {$token eq "("} {
      set arguments {}
      set token [next_token]
      while {$token ne ")"} {
        lappend arguments [word $token]
        set token [next_token]
        if {$token eq ","} { set token [next_token] } elseif {$token ne ")"} { error "'$token' in the arguments of $name" }
      }
      set token [next_token]
      if {$token eq ";"} {
        lappend statements [list complex $name $arguments]
      } elseif {$token eq "\{"} {
        set body [parse_body]
        if {[next_token] ne "\}"} { error "group $name is not closed" }
        lappend statements [list group $name $arguments $body]
      } else {
        error "'$token' after $name (...)"
      }
    } else {
      error "'$token' after $name"
    }
  }
  return $statements
}

# What each group may hold: its attributes, its complex attributes, and its groups with their kinds.
# Anything else is an entry that the check does not understand.
set grammar {
  top {attribute {} complex {} group {library library}}
  library {
    attribute {comment delay_model simulation leakage_power_unit current_unit pulling_resistance_unit time_unit
      voltage_unit input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
      slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
      slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage}
    complex {capacitive_load_unit library_features voltage_map define}
    group {lu_table_template template type type cell cell}
  }
  template {attribute {variable_1 variable_2 variable_3} complex {index_1 index_2 index_3} group {}}
  type {attribute {base_type data_type bit_width bit_from bit_to downto} complex {} group {}}
  cell {attribute {area is_macro_cell timing_model_type dont_touch dont_use interface_timing} complex {}
    group {pg_pin pg_pin pin pin bus bus}}
  pg_pin {attribute {pg_type voltage_name} complex {} group {}}
  bus {attribute {bus_type direction capacitance} complex {} group {pin pin}}
  pin {attribute {direction capacitance rise_capacitance fall_capacitance max_transition max_capacitance clock
      related_power_pin related_ground_pin ways_through same_signal} complex {rise_capacitance_range fall_capacitance_range} group {timing timing}}
  timing {attribute {related_pin timing_type timing_sense sdf_cond} complex {}
    group {rise_constraint table fall_constraint table cell_rise table cell_fall table rise_transition table fall_transition table}}
  table {attribute {} complex {values index_1 index_2 index_3} group {}}
}

proc validate {statements kind where} {
  set allowed [dict get $::grammar $kind]
  set ok 1
  foreach statement $statements {
    lassign $statement type name
    if {$type eq "group"} {
      if {![dict exists [dict get $allowed group] $name]} {
        fault "$where: unparsed entry, group $name in $kind"
        set ok 0
        continue
      }
      set inner [dict get [dict get $allowed group] $name]
      if {![validate [lindex $statement 3] $inner "$where $name ([join [lindex $statement 2] ,])"]} { set ok 0 }
    } elseif {$name ni [dict get $allowed $type]} {
      fault "$where: unparsed entry, $type $name in $kind"
      set ok 0
    }
  }
  return $ok
}

proc attributes {statements} {
  set found {}
  foreach statement $statements {
    if {[lindex $statement 0] in {attribute complex}} { dict set found [lindex $statement 1] [lindex $statement 2] }
  }
  return $found
}

proc groups {statements name} {
  set found {}
  foreach statement $statements {
    if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $name} { lappend found [lrange $statement 2 3] }
  }
  return $found
}

proc numbers {arguments where} {
  set found {}
  foreach argument $arguments {
    foreach item [split $argument ,] {
      set item [string trim $item]
      if {![string is double -strict $item]} { error "$where: '$item' is no number" }
      lappend found $item
    }
  }
  return $found
}

# A table as {variables axes values}, from its template and its own indices
proc table {templates arguments body where} {
  set template [lindex $arguments 0]
  set own [attributes $body]
  if {![dict exists $own values]} { error "$where: no values" }
  set values [numbers [dict get $own values] $where]
  if {$template eq "scalar"} {
    if {[llength $values] != 1} { error "$where: a scalar table with [llength $values] values" }
    return [list {} {} $values]
  }
  if {![dict exists $templates $template]} { error "$where: no template $template" }
  lassign [dict get $templates $template] variables axes
  set size 1
  for {set i 0} {$i < [llength $variables]} {incr i} {
    set index index_[expr {$i + 1}]
    if {[dict exists $own $index]} { lset axes $i [numbers [dict get $own $index] $where] }
    set size [expr {$size * [llength [lindex $axes $i]]}]
  }
  if {$size != [llength $values]} { error "$where: [llength $values] values for a table of $size" }
  return [list $variables $axes $values]
}

# Linear between the two points of an axis around x, and beyond its ends along the last segment
proc segment {axis x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return {0 0 0.0} }
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis $i+1]} { incr i }
  set low [lindex $axis $i]
  set high [lindex $axis $i+1]
  list $i [expr {$i + 1}] [expr {($x - $low) / ($high - $low)}]
}

proc lookup {table point} {
  lassign $table variables axes values
  if {![llength $variables]} { return [lindex $values 0] }
  set at {}
  foreach variable $variables {
    if {![dict exists $point $variable]} { error "no operating value for $variable" }
    lappend at [dict get $point $variable]
  }
  lassign [segment [lindex $axes 0] [lindex $at 0]] i0 i1 u
  if {[llength $variables] == 1} {
    return [expr {(1 - $u) * [lindex $values $i0] + $u * [lindex $values $i1]}]
  }
  if {[llength $variables] > 2} { error "a table of [llength $variables] variables" }
  set columns [llength [lindex $axes 1]]
  lassign [segment [lindex $axes 1] [lindex $at 1]] j0 j1 v
  set corner00 [lindex $values [expr {$i0 * $columns + $j0}]]
  set corner01 [lindex $values [expr {$i0 * $columns + $j1}]]
  set corner10 [lindex $values [expr {$i1 * $columns + $j0}]]
  set corner11 [lindex $values [expr {$i1 * $columns + $j1}]]
  expr {(1 - $u) * ((1 - $v) * $corner00 + $v * $corner01) + $u * ((1 - $v) * $corner10 + $v * $corner11)}
}


# Port timing tables of the flat layout and of the view in a one-cell top
proc read_figures {path} {
  set figures {}
  if {![file exists $path]} { error "no port timing in $path" }
  set file [open $path]
  set done 0
  foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    set record [lindex $fields 0]
    set counts {port 3 slew 5 drive 5 clock 5 load 4 cap 6 check 7 delay 8 unclocked 5 released 2 done 1}
    if {![dict exists $counts $record] || [llength $fields] != [dict get $counts $record]} { error "$path: unparsed line '$line'" }
    switch $record {
      port { dict set figures port [lindex $fields 1] [lindex $fields 2] }
      slew - drive - clock { dict set figures $record [lrange $fields 1 3] [lindex $fields 4] }
      load { dict set figures load [lrange $fields 1 2] [lindex $fields 3] }
      cap { dict set figures cap [lindex $fields 1] [lrange $fields 2 4] }
      check { dict set figures arc [list {*}[lrange $fields 1 3] - [lindex $fields 4]] [lrange $fields 5 6] }
      delay { dict set figures arc [lrange $fields 1 5] [lrange $fields 6 7] }
      unclocked { dict lappend figures unclocked [lrange $fields 1 4] }
      released { dict lappend figures released [lindex $fields 1] }
      done { set done 1 }
    }
  }
  close $file
  if {!$done} { error "$path ends before its last line" }
  return $figures
}

proc figure {figures record key what} {
  if {![dict exists $figures $record $key]} { error "no $what for [join $key { }]" }
  dict get $figures $record $key
}

proc worse {worst difference key} {
  expr {abs($difference) > abs([lindex $worst 0]) ? [list $difference $key] : $worst}
}

set check_types {setup_rising {rising setup} setup_falling {falling setup} hold_rising {rising hold} hold_falling {falling hold}}
set delay_types {rising_edge rise falling_edge fall combinational -}
set parsed_only {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}
set senses {positive_unate {rise rise fall fall} negative_unate {rise fall fall rise}}

# The view is timed twice in its top, as the flat layout is: with no driver on the clock ports, as the
# view was written, and with the driving cell that the mode's constraints give them
set clock_cases {{} {} _driven { with clock driver}}
set summary {}

foreach mode $modes {
  set derate [read_derates $::env(SDC_DIR)/timing.$mode.sdc]
  if {![dict exists $derate late] || ![dict exists $derate early]} continue
  foreach corner $corners {
    set view_name "$mode $corner"
    say "view $view_name"
    set path $views/${cell}_${mode}_$corner.lib
    set text ""
    if {[file exists $path]} {
      set file [open $path]
      set text [read $file]
      close $file
    }
    set text [edit_view $mode $corner $text]
    if {$text eq ""} {
      fault "$view_name: no timing view ($path)"
      continue
    }
    if {[catch {parse_liberty $text} statements]} {
      fault "$view_name: unparsed entry in $path: $statements"
      continue
    }
    if {![validate $statements top $view_name]} continue

    # Library: name, units, corner, defined attributes and templates
    set library_group [lindex [groups $statements library] 0]
    set library [lindex $library_group 1]
    if {[lindex $library_group 0 0] ne "${cell}_${mode}_$corner"} {
      fault "$view_name: the view's library is named [lindex $library_group 0 0], not ${cell}_${mode}_$corner"
    }
    set units [attributes $library]
    set missing [lmap name {time_unit capacitive_load_unit nom_voltage nom_temperature} { if {[dict exists $units $name]} continue; set name }]
    if {[llength $missing]} {
      fault "$view_name: the view's library gives no [join $missing {, }]"
      continue
    }
    if {[dict get $units time_unit] ne "1ns" || [dict get $units capacitive_load_unit] ne {1 pF}} {
      fault "$view_name: units [dict get $units time_unit] and [dict get $units capacitive_load_unit], not 1ns and 1 pF"
      continue
    }
    if {[regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts fraction minus degrees]} {
      set voltage $volts.$fraction
      set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
      if {abs([dict get $units nom_voltage] - $voltage) > 1e-6 || abs([dict get $units nom_temperature] - $temperature) > 1e-6} {
        fault "$view_name: the view's library is at [dict get $units nom_voltage] V and [dict get $units nom_temperature] C"
      }
    }
    foreach statement $library {
      if {[lrange $statement 0 1] eq {complex define} && [lindex $statement 2] ni {{ways_through pin string} {same_signal pin string}}} {
        fault "$view_name: unparsed entry, define ([join [lindex $statement 2] {, }]) in library"
      }
    }
    set templates {}
    foreach {arguments body} [concat {*}[groups $library lu_table_template]] {
      set own [attributes $body]
      set variables {}
      set axes {}
      foreach i {1 2 3} {
        if {![dict exists $own variable_$i]} break
        lappend variables [dict get $own variable_$i]
        lappend axes [expr {[dict exists $own index_$i] ? [numbers [dict get $own index_$i] "template $arguments"] : {}}]
      }
      dict set templates [lindex $arguments 0] [list $variables $axes]
    }
    set cells [groups $library cell]
    if {[llength $cells] != 1 || [lindex $cells 0 0] ne $cell} {
      fault "$view_name: the view holds the cells [lmap one $cells { lindex $one 0 }], not $cell alone"
      continue
    }
    set cell_body [lindex $cells 0 1]

    # Pins, with the bus's direction where a member gives none
    set pins {}
    set pin_groups {}
    foreach group [groups $cell_body pg_pin] { dict set pins [lindex $group 0 0] supply }
    foreach group [groups $cell_body pin] { lappend pin_groups [list {} {*}$group] }
    foreach bus [groups $cell_body bus] {
      set bus_direction [expr {[dict exists [attributes [lindex $bus 1]] direction] ? [dict get [attributes [lindex $bus 1]] direction] : {}}]
      foreach group [groups [lindex $bus 1] pin] { lappend pin_groups [list $bus_direction {*}$group] }
    }

    # Every pin's capacitances and timing groups, with their tables read once. A table is
    # {pin related type side name table sense}.
    set capacitances {}
    set tables {}
    set transitions {}
    set ways {}
    set same {}
    set not_compared 0
    foreach group $pin_groups {
      lassign $group bus_direction arguments body
      set pin [lindex $arguments 0]
      set own [attributes $body]
      set direction [expr {[dict exists $own direction] ? [dict get $own direction] : $bus_direction}]
      dict set pins $pin $direction
      if {![dict exists $own capacitance]} {
        fault "$view_name: pin $pin gives no capacitance"
        continue
      }
      foreach rf {rise fall} {
        dict set capacitances $pin $rf [expr {[dict exists $own ${rf}_capacitance] ? [dict get $own ${rf}_capacitance] : [dict get $own capacitance]}]
      }
      if {[dict exists $own ways_through]} { dict set ways $pin [dict get $own ways_through] }
      if {[dict exists $own same_signal]} { dict set same $pin [dict get $own same_signal] }
      foreach timing [groups $body timing] {
        set timing_body [lindex $timing 1]
        set own [attributes $timing_body]
        set type [expr {[dict exists $own timing_type] ? [dict get $own timing_type] : "combinational"}]
        set where "$view_name: $pin [expr {[dict exists $own related_pin] ? [dict get $own related_pin] : {}}] $type"
        if {$type in $parsed_only} {
          if {[catch {foreach table [lsearch -all -inline -index 0 $timing_body group] { table $templates {*}[lrange $table 2 3] $where }} message]} {
            fault "unparsed entry, $message"
          }
          incr not_compared
          continue
        }
        if {![dict exists $check_types $type] && ![dict exists $delay_types $type]} {
          fault "$where: unparsed entry, timing type $type"
          continue
        }
        if {![dict exists $own related_pin]} {
          fault "$where: no related pin"
          continue
        }
        set related [dict get $own related_pin]
        set sense ""
        if {$type eq "combinational"} {
          set sense [expr {[dict exists $own timing_sense] ? [dict get $own timing_sense] : "non_unate"}]
          if {![dict exists $senses $sense]} {
            fault "$where: unparsed entry, timing sense $sense"
            continue
          }
        }
        # An output's earliest delays stand in a second group of the same arc, marked by an sdf_cond
        set side [expr {[dict exists $delay_types $type] ? ([dict exists $own sdf_cond] ? "early" : "late") : "-"}]
        foreach statement $timing_body {
          lassign $statement kind name arguments table_body
          if {$kind ne "group"} continue
          if {[catch {table $templates $arguments $table_body "$where $name"} table]} {
            fault "unparsed entry, $table"
            continue
          }
          if {$name in {rise_transition fall_transition}} {
            lappend transitions [list $pin [dict get {rise_transition rise fall_transition fall} $name] $side $table]
            continue
          }
          set key [list $pin $related $type $side $name]
          if {[dict exists $tables $key]} {
            fault "$view_name: two arcs [join $key { }]"
            continue
          }
          dict set tables $key [list $table $sense]
        }
      }
    }

    # Ports of the layout against pins of the view
    if {[catch {set flat [read_figures $check_dir/flat_${mode}_$corner.tsv]} message]} {
      fault "$view_name: $message"
      continue
    }
    foreach {port direction} [dict get $flat port] {
      set expected [expr {$direction in {power ground} ? "supply" : $direction}]
      if {![dict exists $pins $port]} {
        fault "$view_name: missing port $port ($direction) in the view"
      } elseif {[dict get $pins $port] ne $expected} {
        fault "$view_name: port $port is [dict get $pins $port] in the view and $direction in the layout"
      }
    }
    foreach port [dict keys $pins] {
      if {![dict exists $flat port $port]} { fault "$view_name: the view's pin $port is no port of the layout" }
    }

    # Pin capacitance against the routed port net: its wire and the pins of the cells on it. The
    # timer gives each cell pin as the smaller and the larger of its rise and fall capacitance, so the
    # view's smaller one is held to the net's smaller sum and its larger one to the larger sum.
    set worst_capacitance {0 -}
    set capacitance_count 0
    dict for {pin both} $capacitances {
      if {![dict exists $flat cap $pin]} {
        fault "$view_name: no capacitance of the port net $pin in the layout"
        continue
      }
      lassign [dict get $flat cap $pin] wire cell_min cell_max
      set view_values [lsort -real [dict values $both]]
      set layout_values [list [expr {$wire + $cell_min}] [expr {$wire + $cell_max}]]
      foreach view_value $view_values layout_value $layout_values which {smaller larger} {
        set difference [expr {$view_value - $layout_value}]
        set worst_capacitance [worse $worst_capacitance $difference [list $pin $which]]
        if {abs($difference) > $capacitance_limit} {
          fault [format "%s: pin capacitance of %s (%s of rise and fall) differs from the layout by %.2f fF (view %.2f, wire %.2f and cells %.2f fF)" \
            $view_name $pin $which [expr {$difference * 1e3}] [expr {$view_value * 1e3}] [expr {$wire * 1e3}] [expr {($layout_value - $wire) * 1e3}]]
        }
      }
      incr capacitance_count
    }
    lappend summary [format "%s: %d pin capacitances against the layout, largest difference %.3f fF (%s), bound %.1f fF" \
      $view_name $capacitance_count [expr {[lindex $worst_capacitance 0] * 1e3}] [join [lindex $worst_capacitance 1] { }] [expr {$capacitance_limit * 1e3}]]

    # The number of ways through an input or output and their shortest delay, as the view counts them.
    # The attribute's delay can lie a few hundredths of a picosecond off the least entry of the arcs'
    # tables (0.05 ps in release 2.1's shift typical view), so it is held to a picosecond.
    set partners {}
    set shortest {}
    dict for {key found} $tables {
      lassign $key pin related type
      if {$type ne "combinational"} continue
      set least [tcl::mathfunc::min {*}[lindex $found 0 2]]
      foreach {one other} [list $pin $related $related $pin] {
        dict set partners $one $other 1
        dict set shortest $one [expr {[dict exists $shortest $one] ? min([dict get $shortest $one], $least) : $least}]
      }
    }
    foreach pin [lsort -unique [concat [dict keys $ways] [dict keys $partners]]] {
      set given [expr {[dict exists $ways $pin] ? [dict get $ways $pin] : "none"}]
      set expected [expr {[dict exists $partners $pin] ? [list [dict size [dict get $partners $pin]] [dict get $shortest $pin]] : "none"}]
      if {$given eq "none" || $expected eq "none" || [llength $given] != 2 || ![string is integer -strict [lindex $given 0]]
          || [lindex $given 0] != [lindex $expected 0] || ![string is double -strict [lindex $given 1]] || abs([lindex $given 1] - [lindex $expected 1]) > 1e-3} {
        fault "$view_name: pin $pin gives ways_through '$given', and its combinational arcs give '$expected'"
      }
    }

    # An output that the same register drives as another output names it
    dict for {pin other} $same {
      set name [string range $other 1 end]
      if {[string index $other 0] ne "=" || ![dict exists $pins $name] || [dict get $pins $name] ne [dict get $pins $pin]} {
        fault "$view_name: pin $pin gives same_signal '$other', which names no pin of its direction"
      }
    }

    foreach {suffix label} $clock_cases {
      set where "$view_name$label"
      if {[catch {
        set flat [read_figures $check_dir/flat_${mode}_$corner$suffix.tsv]
        set view [read_figures $check_dir/view_${mode}_$corner$suffix.tsv]
      } message]} {
        fault "$where: $message"
        continue
      }

      # Each arc of the view at the operating point that the top's timer finds
      set arcs {}
      dict for {key found} $tables {
        lassign $key pin related type side name
        lassign $found table sense
        if {[catch {
          if {[dict exists $check_types $type]} {
            lassign [dict get $check_types $type] clock_edge kind
            set data_rf [dict get {rise_constraint rise fall_constraint fall} $name]
            set data_side [expr {$kind eq "setup" ? "max" : "min"}]
            set clock_side [expr {$kind eq "setup" ? "min" : "max"}]
            set clock_rf [dict get {rising rise falling fall} $clock_edge]
            set point [dict create related_pin_transition [figure $view slew [list $related $clock_rf $clock_side] "clock slew"] \
              constrained_pin_transition [figure $view slew [list $pin $data_rf $data_side] "slew"]]
            set drive [figure $view drive [list $pin $data_rf $data_side] "driver delay"]
            set latency [figure $view clock [list $related $clock_rf $clock_side] "clock arrival"]
            set margin [lookup $table $point]
            set value [expr {$kind eq "setup" ? $drive - $latency + $margin : $latency + $margin - $drive}]
          } else {
            set rf [dict get {cell_rise rise cell_fall fall} $name]
            set timer_side [dict get {late max early min} $side]
            set load [expr {[dict get $capacitances $pin $rf] + [figure $view load [list $pin $timer_side] "load"]}]
            if {$type eq "combinational"} {
              set input_rf [dict get [dict get $senses $sense] $rf]
              set point [dict create input_net_transition [figure $view slew [list $related $input_rf $timer_side] "input slew"] \
                total_output_net_capacitance $load]
              set start [figure $view drive [list $related $input_rf $timer_side] "driver delay"]
            } else {
              set clock_rf [dict get $delay_types $type]
              set point [dict create input_net_transition [figure $view slew [list $related $clock_rf $timer_side] "clock slew"] \
                total_output_net_capacitance $load]
              set start [figure $view clock [list $related $clock_rf $timer_side] "clock arrival"]
            }
            set value [expr {$start + [dict get $derate $side] * [lookup $table $point]}]
          }
          dict set arcs $key $value
        } message]} {
          fault "$where: [join $key { }]: $message"
        }
      }

      # Arcs against flat timing, and the top's own timing of the view against it too
      set worst {0 -}
      set worst_timer {0 -}
      set compared 0
      dict for {key value} $arcs {
        if {![dict exists $flat arc $key]} {
          fault "$where: arc [join $key { }] of the view has no path in the layout"
          continue
        }
        lassign [dict get $flat arc $key] flat_value endpoint
        set difference [expr {$value - $flat_value}]
        incr compared
        say [format "arc %-44s view %8.4f  flat %8.4f  off %7.4f  %s%s" [join $key { }] $value $flat_value $difference $endpoint $label]
        set worst [worse $worst $difference $key]
        if {abs($difference) > $limit} {
          fault "$where: [join $key { }] differs from flat timing by [format %.4f $difference] ns (view [format %.4f $value], flat $flat_value)"
        }
        if {[dict exists $view arc $key]} {
          set timer_difference [expr {[lindex [dict get $view arc $key] 0] - $flat_value}]
          set worst_timer [worse $worst_timer $timer_difference $key]
          if {abs($timer_difference) > $limit} {
            fault "$where: [join $key { }] through the top's timer differs from flat timing by [format %.4f $timer_difference] ns"
          }
        }
      }
      dict for {key found} [dict get $flat arc] {
        if {![dict exists $arcs $key]} { fault "$where: missing arc [join $key { }] (flat [lindex $found 0] at [lindex $found 1])" }
      }
      foreach released [expr {[dict exists $flat released] ? [dict get $flat released] : {}}] {
        say "note$label: earliest combinational delays from $released timed without its false path for hold"
      }
      foreach unclocked [expr {[dict exists $flat unclocked] ? [dict get $flat unclocked] : {}}] {
        lassign $unclocked port rf side count
        say "not compared$label: path ends of $port ($rf, $side) without a capture clock: $count"
      }

      # Output transitions. The top's timer takes the slowest of all arcs into a pin for its latest
      # slew and the fastest for its earliest, at the load of each.
      set slews {}
      foreach transition $transitions {
        lassign $transition pin rf side table
        foreach timer_side {max min} {
          set load [expr {[dict get $capacitances $pin $rf] + [figure $view load [list $pin $timer_side] "load"]}]
          set value [lookup $table [dict create total_output_net_capacitance $load]]
          set key [list $pin $rf $timer_side]
          if {![dict exists $slews $key] || [tcl::mathfunc::$timer_side $value [dict get $slews $key]] != [dict get $slews $key]} {
            dict set slews $key $value
          }
        }
      }
      set worst_slew {0 -}
      set worst_slew_timer {0 -}
      set slew_count 0
      dict for {key value} $slews {
        if {![dict exists $flat slew $key]} {
          fault "$where: no slew of the output [join $key { }] in the layout"
          continue
        }
        set flat_value [dict get $flat slew $key]
        set difference [expr {$value - $flat_value}]
        incr slew_count
        say [format "transition %-24s view %8.4f  flat %8.4f  off %7.4f%s" [join $key { }] $value $flat_value $difference $label]
        set worst_slew [worse $worst_slew $difference $key]
        if {abs($difference) > $limit} {
          fault "$where: output transition [join $key { }] differs from flat timing by [format %.4f $difference] ns (view [format %.4f $value], flat $flat_value)"
        }
        if {[dict exists $view slew $key]} {
          set timer_difference [expr {[dict get $view slew $key] - $flat_value}]
          set worst_slew_timer [worse $worst_slew_timer $timer_difference $key]
          if {abs($timer_difference) > $limit} {
            fault "$where: output transition [join $key { }] through the top's timer differs from flat timing by [format %.4f $timer_difference] ns"
          }
        }
      }
      foreach {pin direction} [dict get $flat port] {
        if {$direction ne "output"} continue
        foreach rf {rise fall} {
          foreach side {max min} {
            if {[dict exists $flat slew [list $pin $rf $side]] && ![dict exists $slews [list $pin $rf $side]]} {
              fault "$where: the view gives no $rf transition at the output $pin"
            }
          }
        }
      }

      set line [format "%s: %d arcs against flat timing, largest difference %.4f ns (%s); through the top's timer %.4f ns (%s)" \
        $where $compared [lindex $worst 0] [join [lindex $worst 1] { }] [lindex $worst_timer 0] [join [lindex $worst_timer 1] { }]]
      append line [format "; %d output transitions, largest difference %.4f ns (%s), through the top's timer %.4f ns" \
        $slew_count [lindex $worst_slew 0] [join [lindex $worst_slew 1] { }] [lindex $worst_slew_timer 0]]
      if {$suffix ne ""} {
        set clocks {}
        dict for {key value} [dict get $view slew] {
          lassign $key pin rf side
          if {[dict exists $view clock $key] && $side eq "max"} { lappend clocks "$pin $rf [format %.4f $value]" }
        }
        append line "; clock slew at the pins [join $clocks {, }] ns"
      }
      lappend summary $line
    }
    lappend summary "$view_name: $not_compared tables not compared (pulse width, minimum period, clock tree paths)"
  }
}

set lines [concat $lines $summary]
if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file [join $lines \n]
  close $file
}
foreach line [concat $summary [lmap text $faults { string cat "FAIL: " $text }]] { puts $line }
if {[llength $faults]} {
  puts "VIEWS FAIL: [llength $faults] faults"
  exit 1
}
puts "VIEWS PASS: every port arc and output transition within $limit ns of flat timing, with and without the clock driver, and every pin capacitance within [format %.1f [expr {$capacitance_limit * 1e3}]] fF of the layout, in the modes [join $modes {, }] at [join $corners {, }]"
