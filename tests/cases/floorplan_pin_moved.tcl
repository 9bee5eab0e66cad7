# Bad input for the floorplan check: tout_i[3] three tracks above tin_i[3]
set bterm [[ord::get_db_block] findBTerm {tout_i[3]}]
set box [[lindex [$bterm getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {tout_i[3]} -layer Metal3 \
  -location [list [expr {double([$box xMax]) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.26}]] \
  -force_to_die_boundary
