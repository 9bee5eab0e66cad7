# Hold mended on the routed change in one mode with free spare delay cells and buffers, each put
# before a failing pin and wired in metal, then routed and timed again

source [file join [file dirname [info script]] common.tcl]
set work $::env(BYPASS_WORK)
set platform $::env(PLATFORM_DIR)
set margin $::env(BYPASS_HOLD_MARGIN)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
set mode $::env(BYPASS_MODE)
read_db [file join $work $::env(BYPASS_FROM).odb]
set block [ord::get_db_block]

# The port budgets of the constraints hang on the tree's mean arrival, which they take only with the
# tree marked as built and its parasitics in place. Without them the first layout's hold stage timed
# the APB inputs against an ideal clock and put delay cells into their paths.
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. fastroute.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(BYPASS_SDC_DIR)/fenite_ric_dual_lane.$mode.sdc
set_propagated_clock [all_clocks]

# Spares that the change and the earlier hold stage took
set used {}
foreach line [read_lines [file join $work bypass_cells.txt]] { dict set used [lindex $line 1] [lindex $line 0] }
set new_cells [dict keys $used]
set inserted 0
foreach earlier $::env(BYPASS_EARLIER) {
  foreach line [read_lines [file join $work bypass_hold_cells_$earlier.txt]] {
    dict set used [lindex $line 1] [lindex $line 0]
    lappend new_cells [lindex $line 1]
    incr inserted
  }
}

proc free_spare {point} {
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_buf_4} {
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match spare_m* [$inst getName]] || [[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]]} continue
      set d [distance [center $inst] $point]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne "NULL"} { return $best }
  }
  error "bypass hold: no free delay cell or buffer"
}

# Hold paths that end at a new cell or pass through one, at both corners
proc failing_pins {cells margin} {
  set outputs {}
  set inputs {}
  foreach name $cells {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
  }
  set failing {}
  foreach corner {slow fast} {
    foreach path_end [concat [find_timing_paths -through $outputs -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] \
        [find_timing_paths -to $inputs -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]] {
      set pin [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} { dict set failing $pin $slack }
    }
  }
  return $failing
}

set all_touched {}
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set failing [failing_pins $new_cells $margin]
  puts "ECO bypass hold: round $round, [dict size $failing] pins under $margin ns"
  if {![dict size $failing]} break

  set ::touched {}
  dict for {name slack} $failing {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set spare [free_spare [center [$iterm getInst]]]
    dict set used [$spare getName] $mode$inserted
    lappend new_cells [$spare getName]
    $spare setDoNotTouch 0
    set delayed [odb::dbNet_create $block "bypass_hold_net_$inserted"]
    attach [$spare findITerm A] [$iterm getNet]
    attach [$spare findITerm X] $delayed
    attach $iterm $delayed
    puts [format "ECO bypass hold: %s at %.3f ns, %s before it" $name $slack [$spare getName]]
    incr inserted
  }
  set all_touched [dict merge $all_touched $::touched]
  route_nets [dict keys $::touched] [file join $work $::env(BYPASS_TO)_drc.rpt]
}
if {[dict size $failing]} { puts "ECO bypass hold: [dict size $failing] pins still under $margin ns" }
check_antennas -report_file [file join $work $::env(BYPASS_TO)_antennas.log]

puts "ECO bypass hold: $mode mode, [llength [lsearch -all -glob [dict values $used] $mode*]] spares inserted, [dict size $all_touched] nets changed"
set handle [open [file join $work bypass_hold_nets_$mode.txt] w]
foreach name [lsort [dict keys $all_touched]] { puts $handle $name }
close $handle
set handle [open [file join $work bypass_hold_cells_$mode.txt] w]
dict for {name key} $used {
  if {[string match $mode* $key]} { puts $handle "$key $name [[[$block findInst $name] getMaster] getName]" }
}
close $handle
write_db [file join $work $::env(BYPASS_TO).odb]
