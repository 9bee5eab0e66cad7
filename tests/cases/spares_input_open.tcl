# fails on: spare inputs not tied to their module's own tie cells
# The D pin of the first spare flop is taken off its tie cell and left open

set block [ord::get_db_block]
set flop [lindex [lsort [lmap inst [$block getInsts] { expr {[string match spare_m*_flop* [$inst getName]] ? [$inst getName] : [continue]} }]] 0]
[[$block findInst $flop] findITerm D] disconnect
puts "case: $flop/D left open"
