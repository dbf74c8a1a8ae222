# Placement stage

source flow/lib/common.tcl
source flow/lib/image.tcl

load_stage
estimate_parasitics -placement

# Turn the channel fences into soft blockages. Legalization then keeps the
# bank mux where global placement put it, and leaves buffers on a channel's
# own nets beside their pins, which it cannot do in a fence that they are
# not members of.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]] setSoft
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Channel of a point, counted from the west, or -1 in the band and over the
# macros. A channel reaches across the keep-outs and 1 um into the macros,
# which takes in their pins.
set channel_spans {}
set reach [ord::microns_to_dbu [expr {$macro_halo_x + 1.0}]]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channel_spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin]]
  }
}
set channel_spans [lsort -integer -index 0 $channel_spans]
set macro_row_y [lindex $channel_spans 0 2]
proc channel_at {x y} {
  set index 0
  foreach span $::channel_spans {
    lassign $span x0 x1 y0
    if {$x >= $x0 && $x <= $x1 && $y >= $y0} {
      return $index
    }
    incr index
  }
  return -1
}

# Move to the band every cell that global placement left over a macro, where
# legalization would push it into a channel, and every cell in a channel
# with a net into another channel, since such a net would cross the macros.
# Legalization puts them in the band's top rows.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set own [channel_at [expr {([$box xMin] + [$box xMax]) / 2}] $y]
  if {$y < $macro_row_y} {
    continue
  }
  set foreign [expr {$own < 0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found pin_x pin_y
      set channel [channel_at $pin_x $pin_y]
      if {$found && $channel >= 0 && $channel != $own} {
        set foreign 1
        break
      }
    }
  }
  if {$foreign} {
    $inst setLocation [$box xMin] [expr {$macro_row_y - [ord::microns_to_dbu 2.0]}]
    incr moved
  }
}
puts "place: $moved cells moved from the channels to the band"

# fix slew, capacitance and fanout
repair_design

# legalize
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner on the legal placement, where the wires are
# the ones that count, and legalize the changed cells again. Buffers stay,
# since removing a channel feed buffer would join two channels over the
# macros again.
repair_timing -setup -skip_buffer_removal -verbose
detailed_placement
global_connect
drop_padding
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 30 "placement is not legal"
}
puts "check: placement legal"
estimate_parasitics -placement

# report timing at the slow corner
report_figures place
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_design_area
save_stage

# picture
save_layout_image [file rootname $::env(STAGE_OUTPUT)].png

# Estimate congestion by a short global route with the routing stage's
# layers and adjustment. Its guides are not kept, since the database is
# saved above. The memories' clock pins are left out, because the clock tree
# stage feeds them from a buffer in each channel, and the ideal clock net
# would join the channels over the macros.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt]
if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  puts "report: place overflow $overflow"
  set out [open $report_dir/place.figures a]
  puts $out "overflow $overflow"
  close $out
}
