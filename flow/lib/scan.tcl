# Scan flop replacement

# Replace every plain flop by its scan twin of the same drive and Vt. SE goes
# to the scan_en port and SI to the net scan_tie_lo until the chains are
# stitched. Flops whose names match a pattern in keep_patterns stay as they are.
proc replace_scan_flops {scan_enable keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set tie_net [odb::dbNet_create $block scan_tie_lo]

  set replaced 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
      continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
      continue
    }

    # odb cannot swap between masters with different pins, so the scan
    # flop is created beside the old one and takes over its nets and name
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr replaced
  }

  puts "scan: $replaced flops replaced by scan flops, $kept kept"
  return $replaced
}

# Drive scan_tie_lo from one tie cell. Its net is kept from repair, which
# would otherwise buffer a net that the chain stitching removes.
proc tie_scan_inputs {} {
  set block [ord::get_db_block]
  set tie_net [$block findNet scan_tie_lo]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie_lo_cell]
  [$tie findITerm L] connect $tie_net
  $tie_net setDoNotTouch 1
  puts "scan: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs tied low"
}
