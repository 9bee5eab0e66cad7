# Fenite-RIC release 2.2 (release 2.1 with spare modules and chains ordered by clock branch) layout
# settings for OpenROAD-flow-scripts on ihp-sg13g2

include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk

# Spare modules after global placement, fixed once detailed placement has made them legal
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares/place_repair.tcl

# Chains ordered by clock branch on the built tree, ahead of hold repair
export CTS_BEFORE_REPAIR_TCL = $(FLOW_DIR)/spares/scan_order.tcl

# Spare modules: one in each tile of a grid over the core that has free rows, and at most this many
# inputs on a tie cell. Every point of a tile is kept within the reach (um) of its module, 5 um inside
# the 200 um that the check holds, for the moves of legalization. On a grid of 10 x 8 the corners of a
# whole tile are already 200.4 um from its middle.
export SPARE_COLUMNS = 11
export SPARE_ROWS = 8
export SPARE_REACH = 195
export SPARE_TIE_LOADS = 8

# The nets of one spare module routed again after detailed routing (route_again.tcl): the sign-off's
# extraction read its tie-high net open where four wires and a via met at one point
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/spares/route_again.tcl
export ROUTE_AGAIN_NETS = spare_m38_*
