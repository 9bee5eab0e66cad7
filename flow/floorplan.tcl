# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site 0.48
set row 3.78
set pin_halo $::env(MACRO_HALO_PINS)
set side_halo $::env(MACRO_HALO_SIDES)

proc snap {value grid origin} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros by master and instance name
set tone_master RM_IHPSG13_1P_512x64_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set kernel_master RM_IHPSG13_1P_512x32_c2_bm_bist
foreach index {0 1 2 3} {
  set tone($index) [find_macro $tone_master "*u_tone_buffer*u_tb$index*"]
}
set state [find_macro $state_master "*u_table*u_state*"]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kernel_master} { incr lanes }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set kernel($lane) [find_macro $kernel_master "*gen_lane\\\[$lane\\\]*u_lane*u_kernel*"]
}
lassign [macro_size $tone(0)] tone_width tone_height
lassign [macro_size $state] state_width state_height
lassign [macro_size $kernel(0)] kernel_width kernel_height

# Channel between the tone rows. It holds the whole tone buffer unit: the pin and capture registers
# must sit by the SRAM pins, and the read select and address logic with them, so that only the unit's
# narrow ports leave the channel. Its cells fill it at the density below, flops at the scan cell's
# size, and each side keeps a pin halo clear for the pin escapes.
set tone_unit [lindex [split [string map {\\ ""} [$tone(0) getName]] .] 0]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set tone_cells {}
set tone_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match "$tone_unit.*" [string map {\\ ""} [$inst getName]]]} continue
  lappend tone_cells $inst
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_*df* [$master getName]]} { set area [expr {max($area, $scan_area)}] }
  set tone_area [expr {$tone_area + $area}]
}
set channel_density 0.5
set tone_gap [expr {2 * $side_halo}]

# A release may widen the gap between the two SRAMs of each tone row, so that the nets from the
# channel to the logic below have a corridor through the second row
set row_gap $tone_gap
if {[info exists ::env(TONE_ROW_GAP)] && $::env(TONE_ROW_GAP) ne ""} {
  set row_gap [expr {max($::env(TONE_ROW_GAP), $tone_gap)}]
}
set pair_width [expr {2 * $tone_width + $row_gap}]
set channel_logic [expr {$tone_area / $channel_density / $pair_width}]
set channel [expr {ceil((2 * $pin_halo + $channel_logic) / $row) * $row}]
puts [format "Floorplan: %d cells of %s (%.0f um2) in the channel, channel %.2f um" [llength $tone_cells] $tone_unit $tone_area $channel]

# Tone rows: tb0 and tb1 on top with pins down, tb2 and tb3 mirrored below with pins up
set tone_x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $pair_width) / 2}] $site $core_x0]
set top_y [expr {$core_y1 - $tone_height}]
set second_y [snap [expr {$top_y - $channel - $tone_height}] $row $core_y0]
set tone_right_x [snap [expr {$tone_x + $tone_width + $row_gap}] $site $core_x0]
set places [list \
  $tone(0) $tone_x $top_y R0 \
  $tone(1) $tone_right_x $top_y R0 \
  $tone(2) $tone_x $second_y MX \
  $tone(3) $tone_right_x $second_y MX]

# State SRAM under tb2, pins down, so the two pinless edges face each other
set state_y [snap [expr {$second_y - $side_halo - $state_height}] $row $core_y0]
lappend places $state $tone_x $state_y R0

# Kernel SRAMs along the south edge, east of the corridor, pins up. The top row and the kernel row sit
# flush with the core's edges, since a sliver of rows there would be out of reach of the supply straps.
set kernel_y $core_y0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_x1 - ($lanes - $lane) * ($kernel_width + $tone_gap) + $tone_gap}]
  lappend places $kernel($lane) [snap $x $site $core_x0] $kernel_y MX
}

foreach {inst x y orient} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# Halos as placement blockages, deeper on the pin edge
foreach {inst x y orient} $places {
  lassign [macro_size $inst] width height
  set below [expr {$orient eq "R0" ? $pin_halo : $side_halo}]
  set above [expr {$orient eq "MX" ? $pin_halo : $side_halo}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x - $side_halo) * $dbu)}] [expr {round(($y - $below) * $dbu)}] \
    [expr {round(($x + $width + $side_halo) * $dbu)}] [expr {round(($y + $height + $above) * $dbu)}]]
}

# The corridor through the second row is kept free of cells for its wires
if {$row_gap > $tone_gap} {
  odb::dbBlockage_create $block \
    [expr {round(($tone_x + $tone_width) * $dbu)}] [expr {round($second_y * $dbu)}] \
    [expr {round($tone_right_x * $dbu)}] [expr {round(($second_y + $tone_height) * $dbu)}]
  puts [format "Floorplan: corridor of %.2f um between the SRAMs of the second tone row" [expr {$tone_right_x - $tone_x - $tone_width}]]
}

# The tone buffer's cells stay in the channel. The region is inclusive, so clock, hold and repair
# buffers may join them there.
set region [odb::dbRegion_create $block tone_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($tone_x * $dbu)}] [expr {round(($second_y + $tone_height + $pin_halo) * $dbu)}] \
  [expr {round(($tone_x + $pair_width) * $dbu)}] [expr {round(($top_y - $pin_halo) * $dbu)}]
set group [odb::dbGroup_create $region tone_channel]
foreach inst $tone_cells {
  $group addInst $inst
}

# Pins
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
set placed_ports {}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc put_pin {name layer x y} {
  upvar placed_ports placed_ports
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed_ports $name
}

# Tone-in on the west edge and tone-out on the east edge at the same heights and in the same order,
# centred on the channel between the tone rows
set tone_in [concat tin_valid tin_ready [bus tin_i 15] [bus tin_q 15] [bus tin_class 2] [bus tin_line 2] tin_sos]
set tone_out [concat tout_valid tout_ready [bus tout_i 15] [bus tout_q 15] [bus tout_class 2] [bus tout_line 2] tout_sos]
set track 0.42
set pitch [expr {max(2, min(4, floor(0.8 * ($channel - 2 * $pin_halo) / [llength $tone_in] / $track))) * $track}]
set channel_middle [expr {$second_y + $tone_height + $channel / 2}]
set tone_y [snap [expr {$channel_middle - $pitch * ([llength $tone_in] - 1) / 2}] $track 0.0]
foreach in_name $tone_in out_name $tone_out {
  put_pin $in_name Metal3 0.0 $tone_y
  put_pin $out_name Metal3 $die_x1 $tone_y
  set tone_y [expr {$tone_y + $pitch}]
}

# APB, clocks, resets and scan on the south edge, in the corridor west of the kernel SRAMs
set south [concat [bus apb_paddr 12] [bus apb_pwdata 32] apb_psel apb_penable apb_pwrite \
  [bus apb_prdata 32] apb_pready apb_pslverr irq \
  presetn pclk core_clk core_rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set south_pitch [expr {4 * $site}]
set corridor_end [expr {$core_x1 - $lanes * ($kernel_width + $tone_gap) - $side_halo}]
set x [snap [expr {$corridor_end - 20.0 - $south_pitch * [llength $south]}] $site 0.0]
foreach name $south {
  put_pin $name Metal2 $x 0.0
  set x [expr {$x + $south_pitch}]
}

set missing [lmap name $port_names { expr {$name in $placed_ports ? [continue] : $name} }]
if {[llength $missing]} {
  error "floorplan: ports without a place: $missing"
}
