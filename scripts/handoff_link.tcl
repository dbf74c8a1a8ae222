# Hand-off netlist linked with the views

set level $::env(LEVEL)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "timing"}]
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set openroad [expr {[info commands ord::get_db] ne ""}]
set tool [expr {$openroad ? "openroad" : "sta"}]
set check "handoff_link $level $netlist $tool"
set file $handoff/$level/$level[expr {$netlist eq "lvs" ? "_lvs" : ""}].v

proc give_up {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# The LVS netlist holds fill, taps and supply pins, which have no timing
# view, so only OpenROAD reads it, by the abstracts alone.
if {$netlist eq "lvs" && !$openroad} {
  give_up "the LVS netlist is linked in openroad only"
}

set partitions {}
if {$level eq "lpm_top"} {
  set partitions {lpm_tile lpm_leaf}
}
if {$netlist ni {timing lvs}} {
  give_up "NETLIST must be timing or lvs"
}
set inputs [list $file]
foreach partition $partitions {
  lappend inputs $handoff/$partition/$partition.lef $handoff/$partition/${partition}_slow.lib
}
foreach input $inputs {
  if {![file readable $input]} {
    give_up "missing $input"
  }
}

# OpenROAD links by the abstracts
if {$openroad} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $handoff/$partition/$partition.lef
  }
}

# read the slow corner's Liberty
if {$netlist eq "timing"} {
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
      lassign [split $group _] kind date
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    read_liberty $handoff/$partition/${partition}_slow.lib
  }
}

# Without timing views, OpenROAD warns of every master at the link, which
# says nothing about the netlist.
if {$netlist eq "lvs"} {
  suppress_message ORD 2011
}

puts "handoff_link: linking $file in $tool"
read_verilog $file
link_design $level

# count what was linked
set cells [get_cells *]
set blocks [get_cells -quiet -filter "ref_name =~ lpm_* || ref_name =~ fakeram*" *]
puts "handoff_link: $level has [llength $cells] instances, [llength $blocks] of them memories or partitions"
