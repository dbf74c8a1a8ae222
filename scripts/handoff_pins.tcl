# Partition pins in the LEF and Liberty views

set level $::env(LEVEL)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set views $handoff/$level
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/handoff"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set check "handoff_pins $level"

proc give_up {message} {
  puts "FAIL $::check: $message"
  exit 1
}

foreach file [list $views/$level.lef $views/${level}_slow.lib $views/${level}_typical.lib $views/${level}_fast.lib] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}

# read the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up "$views/$level.lef has no macro $level"
}

# List each LEF pin with its direction and shapes, in um, for the layout check
set lef_pins [dict create]
set supplies {}
file mkdir $work
set shapes [open $work/$level.lef_pins.tsv w]
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $name
  } else {
    dict set lef_pins $name [string tolower [$term getIoType]]
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $shapes [join [list $name [$term getSigType] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] "\t"]
    }
  }
}
close $shapes
puts "handoff_pins: $views/$level.lef has [dict size $lef_pins] signal pins and supplies [lsort $supplies]"

# Compare each corner's Liberty pins, bit by bit, with the LEF
set failures 0
foreach corner {slow typical fast} {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    give_up "$views/${level}_$corner.lib has no cell $level in library ${level}_$corner"
  }
  set lib_pins [dict create]
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if {![$port is_bus]} {
      dict set lib_pins [get_name $port] [get_property $port direction]
    }
  }
  set problems {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend problems "$name is missing"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend problems "$name is [dict get $lib_pins $name], the LEF has $direction"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name] && $name ni $supplies} {
      lappend problems "$name is not in the LEF"
    }
  }
  foreach name $supplies {
    if {![dict exists $lib_pins $name]} {
      lappend problems "supply $name is missing"
    }
  }
  if {[llength $problems] > 0} {
    incr failures
    set items [expr {[llength $problems] == 1 ? "1 item" : "[llength $problems] items"}]
    puts "FAIL $check $corner Liberty: differs from the LEF in $items: [join [lrange $problems 0 9] {; }]"
  } else {
    puts "PASS $check $corner Liberty: [dict size $lef_pins] signal pins match the LEF by name and direction"
  }
}
exit [expr {$failures > 0}]
