# Nets named in ROUTE_AGAIN_NETS routed again from new guides, after detailed routing
#
# The sign-off's extraction, which reads the DEF with an older reader, can lose a segment where the
# router joins four wires and a via at one point, and then reports the net as partly unrouted though
# the layout and LVS are whole. Routing the named nets again gives them another shape.

if {![info exists ::env(ROUTE_AGAIN_NETS)] || [string trim $::env(ROUTE_AGAIN_NETS)] eq ""} {
  return
}

set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  foreach pattern $::env(ROUTE_AGAIN_NETS) {
    if {[string match $pattern [$net getName]]} {
      lappend names [$net getName]
      break
    }
  }
}
foreach pattern $::env(ROUTE_AGAIN_NETS) {
  if {[lsearch -glob $names $pattern] < 0} {
    error "route again: no net matches $pattern"
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Route again: [llength $names] nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_again_drc.rpt -verbose 1
