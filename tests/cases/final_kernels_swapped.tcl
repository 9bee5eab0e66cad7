# Bad input for the final layout's check of the two-lane derivative: the kernel SRAMs of lanes 0 and 1
# swapped, so lane 1's kernel lies west of lane 0's
# fails on: kernel1 east of kernel0

set kernels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*gen_lane*u_kernel*" [$inst getName]] && [[$inst getMaster] isBlock]} { lappend kernels $inst }
}
if {[llength $kernels] != 2} { error "expected two kernel SRAMs, found [llength $kernels]" }
lassign $kernels first second
set first_location [$first getLocation]
set second_location [$second getLocation]
set status [$first getPlacementStatus]

# A fixed macro moves only once it is released
foreach inst $kernels { $inst setPlacementStatus PLACED }
$first setLocation {*}$second_location
$second setLocation {*}$first_location
foreach inst $kernels { $inst setPlacementStatus $status }
