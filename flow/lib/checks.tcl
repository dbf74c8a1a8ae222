# Placement gate checks

# Fail on any unconstrained endpoint, unclocked register or timing loop
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $setup_log] ne ""} {
    utl::error FLW 20 "check_setup reports problems in the constraints"
  }
  puts "check: constraints cover every endpoint"
}

# Fail on a macro that is unplaced, off the manufacturing grid, outside the
# core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      puts "check: macro $name is not fixed in place"
      incr errors
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      puts "check: macro $name is off the manufacturing grid"
      incr errors
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "check: macros $name and $other_name overlap"
        incr errors
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$errors > 0} {
    utl::error FLW 21 "$errors macro placement errors"
  }
  puts "check: [llength $boxes] macros legal"
}

# Fail on a supply pin off its net, or a grid that leaves a pin unfed
proc check_supplies {} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 22 "$errors supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::report_dir/grid_$net.rpt
  }
  puts "check: every supply pin on its net, VDD and VSS grids connected"
}
