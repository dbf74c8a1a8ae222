# Rotated macro, a deliberate test bug
#
# Turns the westmost memory of the placed tile from MY to R0 in place, so that
# scripts/check_floorplan.tcl must fail on macro orientation. Run it only on
# the copy that the sign-off's fault check makes.

set path build/lpm_tile/4_1_gpl.odb
read_db $path

# find the westmost memory
set westmost ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    if {$westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} {
      set westmost $inst
    }
  }
}
if {$westmost eq ""} {
  puts "floorplan_rotated_macro: no memory in $path"
  exit 1
}

# turn it in place, keeping its corner
set corner [$westmost getLocation]
set status [$westmost getPlacementStatus]
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setLocation {*}$corner
$westmost setPlacementStatus $status
puts "floorplan_rotated_macro: [$westmost getName] turned to R0"
write_db $path
