# Dense macro row

# A level's floorplan_dense.tcl sources this file and then its own
# floorplan.tcl, whose call to plan_macro_row then reaches the proc below.
# It sizes every channel from the nets that leave that channel alone, after
# moving into the channel the logic that lowers its count.

# most loads of a feed buffer in a channel
set feed_fanout 16

# Driver instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
    && ![string match TAPCELL* [$master getName]]}
}

# Take into a channel every buffer and inverter whose loads all lie in it,
# from the loads backwards, so that a buffer tree such as the bank selects'
# enters the channel as one net and not as one net for each branch
proc take_buffer_trees {members channel_of index} {
  upvar $channel_of owner
  set block [ord::get_db_block]
  set taken 1
  while {$taken} {
    set taken 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $owner $name] || ![is_logic $inst]} {
        continue
      }
      set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
      }]
      set outputs [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
      }]
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      set net [[lindex $outputs 0] getNet]
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set inside 1
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne $name && !([dict exists $owner $load] && [dict get $owner $load] == $index)} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set owner $name $index
        lappend members $inst
        set taken 1
      }
    }
  }
  return $members
}

# Move the channel cells on a buffer's output up to its input, from the
# leaves of each tree upwards, and remove the buffers left without loads,
# so that a tree's root reaches the channels on one net. A synthesized tree
# mixes the channels in its branches, which would bring each branch into
# every channel that it touches, as a net of its own.
proc hoist_channel_loads {channel_of} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[dict exists $channel_of [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} {
        continue
      }
      set left 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $channel_of [[$iterm getInst] getName]]} {
          $iterm disconnect
          $iterm connect $input
          incr moved
          set found 1
        } else {
          incr left
        }
      }
      if {$left == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  puts "floorplan: $moved channel loads moved to the roots of their trees, $removed buffers removed"
}

# Split a feed net with more than max_loads loads over buffers of its own
# channel, each with up to max_loads loads in the order of the memory pins
# that they sit beside. The net into the channel then carries a few buffer
# inputs, and repair gets no net that it may not touch with 128 loads.
proc split_feed_nets {max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffers 0
  foreach net [$block getNets] {
    if {![string match channel_feed_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }

      # height of a memory pin that the load's cell also reads
      set y 0
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || ![$other isInputSignal]} {
          continue
        }
        set driver [net_driver $other_net]
        if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
          foreach pin [$other_net getITerms] {
            if {[$pin getInst] eq $driver} {
              set y [[$pin getBBox] yMin]
            }
          }
        }
      }
      lappend loads [list $y $iterm]
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    set group [[lindex $loads 0 1] getInst]
    set group [$group getGroup]
    set loads [lsort -integer -index 0 $loads]
    $net setDoNotTouch 0
    for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
      set name [$net getName]_split_$buffers
      set split_net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $split_net
      foreach load [lrange $loads $first [expr {$first + $max_loads - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $split_net
      }
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      incr buffers
    }
    $net setDoNotTouch 1
  }
  puts "floorplan: $buffers buffers split the feed nets in the channels"
}

# Take into a channel the logic that reads its memories, forwards up to the
# registers: every gate with an input from the channel and none from
# another channel, repeated until nothing more joins
proc take_read_logic {members channel_of index} {
  upvar $channel_of owner
  set block [ord::get_db_block]
  set taken 1
  while {$taken} {
    set taken 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $owner $name] || ![is_logic $inst]} {
        continue
      }
      set own 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![dict exists $owner [$driver getName]]} {
          continue
        }
        if {[dict get $owner [$driver getName]] == $index} {
          set own 1
        } else {
          set foreign 1
        }
      }
      if {$own && !$foreign} {
        dict set owner $name $index
        lappend members $inst
        set taken 1
      }
    }
  }
  return $members
}

# Lay out the core as plan_macro_row does, with each channel as wide as its
# own nets need and the band at band_min. Returns the die size.
proc plan_macro_row {pairs} {
  global site_width platform core_margin macro_halo_y target_utilization tap_area_share
  global channel_track_use channel_min band_min feed_fanout

  set block [ord::get_db_block]

  # cells that join the two memories of each pair
  set channel_of [dict create]
  set members {}
  set index 0
  foreach pair $pairs {
    set cells [channel_cells $pair]
    foreach inst [concat [lmap name $pair {$block findInst $name}] $cells] {
      dict set channel_of [$inst getName] $index
    }
    lappend members $cells
    incr index
  }

  # Grow each channel by its read logic where that lowers its count, then
  # take in the buffer trees that feed it
  set index 0
  set grown {}
  foreach pair $pairs cells $members {
    set before [channel_nets $pair $cells]
    set trial $channel_of
    set more [take_read_logic $cells trial $index]
    set after [channel_nets $pair $more]
    if {$after < $before} {
      set channel_of $trial
      set cells $more
    }
    puts [format "floorplan: channel %d with its read logic %d nets, without %d, %s" $index $after $before \
      [expr {$after < $before ? "taken in" : "left in the band"}]]
    lappend grown $cells
    incr index
  }
  hoist_channel_loads $channel_of
  set index 0
  set members $grown
  set grown {}
  foreach cells $members {
    lappend grown [take_buffer_trees $cells channel_of $index]
    incr index
  }

  # size each channel from the nets that leave it
  set tracks_per_um [expr {1.0 / 0.036 + 0.92 / 0.048}]
  set channels {}
  set index 0
  foreach pair $pairs cells $grown {
    set nets [channel_nets $pair $cells]
    set channel [snap [expr {$nets / ($tracks_per_um * $channel_track_use)}] $site_width]
    set channel [expr {max($channel, $channel_min)}]
    lappend channels $channel
    puts [format "floorplan: channel %d holds %d cells, %d nets leave it, %.3f um" \
      $index [llength $cells] $nets $channel]
    incr index
  }

  # core width from the macro row and the channels, on the site grid
  set master [[$block findInst [lindex $pairs 0 0]] getMaster]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set row_width 0.0
  foreach channel $channels {
    set row_width [expr {$row_width + 2 * $macro_width + $channel}]
  }
  set core_width [snap $row_width $site_width]

  # band from the cell area at the target utilization, at least band_min
  set cell_area [expr {[standard_cell_area] * (1.0 + $tap_area_share)}]
  set band [expr {max($band_min, $cell_area / $target_utilization / $core_width)}]
  set core_height [expr {$macro_height + $macro_halo_y + $band}]

  # keep the height on 2.16 um and the macros on the M4 pitch, as in plan_macro_row
  set core_height [snap $core_height 2.16]
  set core_top [expr {$core_margin + $core_height}]
  set macro_y [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
  set band [expr {$macro_y - $macro_halo_y - $core_margin}]
  puts [format "floorplan: core %.3f x %.3f um, band %.3f um, macro row at y %.3f" \
    $core_width $core_height $band $macro_y]

  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # macros pair by pair, each with its own channel
  set x $core_margin
  foreach pair $pairs channel $channels {
    place_macro_pairs [list $pair] $x $macro_y $channel
    set x [expr {$x + 2 * $macro_width + $channel}]
  }
  foreach pair $pairs cells $grown {
    fence_channel $pair $cells
  }
  feed_channels $pairs $grown
  split_feed_nets $feed_fanout

  return [list $die_width $die_height]
}
