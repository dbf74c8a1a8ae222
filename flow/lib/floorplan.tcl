# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl

set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# Standard-cell area of the netlist, in um2
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Place mirrored macro pairs side by side from x_start, with their lower
# edges at y. The first macro of a pair is flipped (MY), so that the pin
# edges of both face the channel between them.
proc place_macro_pairs {pairs x_start y channel} {
  set x $x_start
  foreach pair $pairs {
    lassign $pair left right
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $left] getMaster] getWidth]]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    set x [expr {$x + 2 * $width + $channel}]
    [[ord::get_db_block] findInst $left] setPlacementStatus FIRM
    [[ord::get_db_block] findInst $right] setPlacementStatus FIRM
  }
}

# Place pins along the bottom edge from x, stepping by pitch towards
# direction (1 east, -1 west), in the order given
proc place_bottom_pins {pins x pitch direction layer} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x 0.048] -pin_size {0.024 0.096}
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

# Bits of a port in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# read the netlist
read_lefs
read_libraries {slow}
read_verilog $::env(STAGE_INPUT)
link_design $level
read_constraints

# swap in scan flops before the core is sized, since they are larger
replace_scan_flops scan_en $scan_keep_patterns

# outline, macros, pins and keep-outs
source flow/$level/floorplan.tcl

# insert taps in every row, short rows beside the macros included
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# give every tie load its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
tie_scan_inputs

# Unplace the new tie cells, which the repair put on their loads' pins,
# some of them over the macros. Global placement places them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# report the floorplan
set cell_area [standard_cell_area]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [block_area]
puts [format "floorplan: core %.1f um2, macros %.1f um2, cells %.1f um2 with taps, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage
