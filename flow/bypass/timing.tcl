# Timing of the routed change in one mode, on parasitics extracted from its wires

set work $::env(BYPASS_WORK)
source [file join [file dirname [info script]] common.tcl]
set mode $::env(BYPASS_MODE)
set platform $::env(PLATFORM_DIR)
set stage $::env(BYPASS_STAGE)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db [file join $work $stage.odb]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(BYPASS_SDC_DIR)/fenite_ric_dual_lane.$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack at each corner
foreach corner {slow fast} {
  foreach kind {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $kind]
    puts [format "ECO bypass timing: %s %s %s worst slack %.3f ns" $mode $corner $kind [expr {$slack * 1e9}]]
  }
}

# Paths through the new cells and the registers that they feed
set spares {}
foreach file {bypass_cells.txt bypass_hold_cells_func.txt bypass_hold_cells_shift.txt} {
  if {![file exists [file join $work $file]]} continue
  set handle [open [file join $work $file]]
  lappend spares {*}[lmap line [split [string trim [read $handle]] \n] { lindex $line 1 }]
  close $handle
}
set outputs {}
set inputs {}
foreach name $spares {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
  }
}
foreach corner {slow fast} {
  foreach kind {max min} {
    set ends [concat [find_timing_paths -through $outputs -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.2] \
      [find_timing_paths -to $inputs -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.2]]
    set worst none
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$worst eq "none" || $slack < $worst} { set worst [format %.3f $slack] }
    }
    puts "ECO bypass timing: $mode $corner $kind through new cells: [llength $ends] paths under 0.2 ns, worst slack [expr {$worst eq "none" ? "none" : "$worst ns"}]"
    foreach path_end [lrange $ends 0 29] {
      puts [format "  %.3f %s -> %s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each new clock branch: the tap net's slew before and after, its fanout, and the gate, buffer and
# registers behind it with their slew, insertion and worst hold at both corners
set base_slews {}
if {[file exists [file join $work bypass_taps.txt]]} {
  foreach line [read_lines [file join $work bypass_taps.txt]] { dict set base_slews [lindex $line 1] [lindex $line 2] }
}
proc pin_of {iterm} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
foreach name $spares {
  set gate [[ord::get_db_block] findInst $name]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set tap [[$gate findITerm CLK] getNet]
  set worst 0
  foreach iterm [$tap getITerms] { set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}] }
  set before [expr {[dict exists $base_slews [$tap getName]] ? [dict get $base_slews [$tap getName]] : "?"}]
  puts [format "ECO bypass branch: %s %s tap %s, %d loads, slew %s ns before, %.3f ns after" $mode $name [$tap getName] [loads $tap] $before $worst]
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins [list [pin_of $iterm]]
    set flops [list $inst]
    if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
      set flops {}
      foreach load [[output_net $inst] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins [pin_of $load]
          lappend flops [$load getInst]
        }
      }
    }
    foreach pin $pins {
      puts [format "ECO bypass branch: %s   %s slew %.3f ns, arrival %.3f ns" $mode [get_full_name $pin] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
    foreach corner {slow fast} {
      set hold 1e9
      foreach flop $flops {
        foreach path_end [find_timing_paths -to [get_pins -quiet [$flop getName]/*] -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1] {
          set hold [expr {min($hold, [get_property $path_end slack])}]
        }
      }
      puts [format "ECO bypass branch: %s   %d registers, worst hold at %s %.3f ns" $mode [llength $flops] $corner $hold]
    }
  }
}

# Clock slew and insertion at the new gates and their registers, the worst of both corners, and the
# loads of the nets that the gates tap
foreach name $spares {
  foreach pin [get_pins -quiet "$name/CLK $name/GCLK"] {
    puts [format "ECO bypass timing: %s %s slew %.3f ns, arrival %.3f ns" $mode [get_full_name $pin] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
  set gate [[ord::get_db_block] findInst $name]
  if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
    set tap [[$gate findITerm CLK] getNet]
    puts "ECO bypass timing: $mode $name taps [$tap getName], [expr {[llength [$tap getITerms]] - 1}] loads"
  }
}
