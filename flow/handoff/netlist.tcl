# Netlists for hand-off

set level $::env(LEVEL)
set output $::env(OUTPUT)
read_db $::env(BUILD)/$level/6_final.odb

# Find the physical cells, masters without a signal pin (fill and taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
puts "handoff: $count fill and tap cells of [llength $physical] masters"

# write the timing netlist, then the LVS netlist with every cell and supply
file mkdir $output
write_verilog -remove_cells $physical $output/$level.v
puts "handoff: $output/$level.v"
write_verilog -include_pwr_gnd $output/${level}_lvs.v
puts "handoff: $output/${level}_lvs.v"
