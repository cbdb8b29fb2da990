# Placement by data flow, for global placement only: each engine in a region of its own, and the key
# channels kept for the key macros' wires. Outlines that set neither leave the database untouched.
# Sourced by global.tcl; place_with_regions wraps the placement command.

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macro_boxes {masters} {
  set boxes {}
  foreach master $masters {
    foreach inst [macro_instances $master] {
      lappend boxes [box_um [$inst getBBox]]
    }
  }
  return $boxes
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

proc on_site {value} {
  return [format %.3f [expr {round($value / $::placement_grid) * $::placement_grid}]]
}

# ENGINE MEMBERS
# An engine's registers and clock gates by name; a combinational cell joins when every register that its
# outputs reach belongs to that engine. Shared logic stays free.
proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc engine_of_register {inst} {
  if {[regexp {(^|\.)g_engine\[(\d+)\]\.} [plain_name $inst] -> - index]} {
    return $index
  }
  return x
}

# Engine index, x for mixed or other loads, empty for none.
proc reach {inst} {
  if {[dict exists $::reach_memo $inst]} {
    return [dict get $::reach_memo $inst]
  }
  dict set ::reach_memo $inst x
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set found x
      break
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      if {[is_register [$target getMaster]]} {
        set unit [engine_of_register $target]
      } else {
        set unit [reach $target]
      }
      if {$unit eq ""} {
        continue
      }
      if {$found eq ""} {
        set found $unit
      } elseif {$found ne $unit} {
        set found x
      }
      if {$found eq "x"} {
        break
      }
    }
    if {$found eq "x"} {
      break
    }
  }
  dict set ::reach_memo $inst $found
  return $found
}

proc engine_members {} {
  set ::reach_memo [dict create]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[is_register $master]} {
      set unit [engine_of_register $inst]
    } else {
      set unit [reach $inst]
    }
    if {[string is integer -strict $unit]} {
      dict lappend members $unit $inst
    }
  }
  return $members
}

# ENGINE AREA
# One rectangle an engine, since a region is held to its bounding box. The east engine stands east of the
# line buffer for the core's full height; the others share the band under the line buffer, east of the key
# store, in parts of equal free area. A strip as deep as the west one stays free along the east edge for
# the east chain's registers beside their pins. Blockages count out of the free area.
proc free_area {boxes blocked} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach block $blocked {
      lassign $block b0 c0 b1 c1
      set area [expr {$area - [overlap $x0 $x1 $b0 $b1] * [overlap $y0 $y1 $c0 $c1]}]
    }
  }
  return $area
}

proc engine_boxes {parts} {
  set blocked {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend blocked [box_um [$blockage getBBox]]
  }
  set halo $::macro_halo
  set key_right 0.0
  foreach box [macro_boxes [list $::key_master]] {
    set key_right [expr {max($key_right, [lindex $box 2])}]
  }
  set line_right 0.0
  set line_bottom $::core_top
  foreach box [macro_boxes {fakeram7_64x256 fakeram7_64x28}] {
    set line_right [expr {max($line_right, [lindex $box 2])}]
    set line_bottom [expr {min($line_bottom, [lindex $box 1])}]
  }
  set left [expr {$key_right + $halo}]
  set band_top [expr {$line_bottom - $halo}]
  set east_edge [on_site [expr {$::core_right - ($::key_store_left - $halo)}]]
  set weights [lrange [concat [split $::engine_weights ,] [lrepeat $parts 1.0]] 0 [expr {$parts - 1}]]
  set band_weight [tcl::mathop::+ {*}[lrange $weights 0 end-1]]
  set east_weight [lindex $weights end]

  # The east engine's west edge, where its rectangle holds its share of the whole.
  set cut [on_site [expr {$line_right + $halo}]]
  while {$cut < $east_edge} {
    set east [free_area [list [list $cut $::core_bottom $east_edge $::core_top]] $blocked]
    set band [free_area [list [list $left $::core_bottom $cut $band_top]] $blocked]
    if {$east / $east_weight <= $band / $band_weight} {
      break
    }
    set cut [on_site [expr {$cut + $::placement_grid}]]
  }
  set unit [expr {$band / $band_weight}]
  set result {}
  set shares {}
  set x0 $left
  for {set part 0} {$part < $parts - 1} {incr part} {
    set share [expr {$unit * [lindex $weights $part]}]
    set x1 $x0
    while {$x1 < $cut && [free_area [list [list $x0 $::core_bottom $x1 $band_top]] $blocked] < $share} {
      set x1 [on_site [expr {$x1 + $::placement_grid}]]
    }
    if {$part == $parts - 2} {
      set x1 $cut
    }
    lappend result [list [list $x0 $::core_bottom $x1 $band_top]]
    lappend shares [free_area [list [list $x0 $::core_bottom $x1 $band_top]] $blocked]
    set x0 $x1
  }
  lappend result [list [list $cut $::core_bottom $east_edge $::core_top]]
  lappend shares $east
  return [list $result $shares]
}

# Distance from a point to the nearest of the boxes, 0 inside.
proc outside_by {boxes x y} {
  set nearest inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return $nearest
}

# REGIONS AND BLOCKAGES
proc place_with_regions {command {relax {}}} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] ::core_left ::core_bottom ::core_right ::core_top
  set made_regions {}
  set made_blockages {}

  set engine_pieces {}
  set ::region_fill 0.0
  if {$::engine_regions} {
    set members [engine_members]
    set engines [lsort -integer [dict keys $members]]
    lassign [engine_boxes [llength $engines]] pieces shares
    foreach engine $engines boxes $pieces share $shares {
      set region [odb::dbRegion_create $block engine_$engine]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
          [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
      }
      set group [odb::dbGroup_create $region engine_$engine]
      set area 0.0
      foreach inst [dict get $members $engine] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
      puts [format "Engine region %s: %d cells, %.1f um2 in %.1f um2 free (%.1f%%), boxes %s" $engine \
        [llength [dict get $members $engine]] $area $share [expr {100 * $area / $share}] \
        [join [lmap box $boxes {format "(%.3f %.3f %.3f %.3f)" {*}$box}] " "]]
      lappend made_regions $region
      dict set engine_pieces $engine $boxes
      set ::region_fill [expr {max($::region_fill, $area / $share)}]
    }
  }

  if {$::clear_key_channels} {
    set columns [lsort -real -index 0 [macro_boxes [list $::key_master]]]
    set key_bottom $::core_top
    foreach box $columns {
      set key_bottom [expr {min($key_bottom, [lindex $box 1])}]
    }
    set previous ""
    foreach box $columns {
      if {$previous ne "" && [lindex $box 0] - [lindex $previous 2] > 2 * $::macro_halo + $::placement_grid} {
        set channel [odb::dbBlockage_create $block \
          [ord::microns_to_dbu [lindex $previous 2]] [ord::microns_to_dbu $key_bottom] \
          [ord::microns_to_dbu [lindex $box 0]] [ord::microns_to_dbu $::core_top]]
        $channel setSoft
        lappend made_blockages $channel
        puts [format "Key channel kept for wires: x %.3f to %.3f um, y %.3f to %.3f um" \
          [lindex $previous 2] [lindex $box 0] $key_bottom $::core_top]
      }
      if {$previous eq "" || [lindex $box 0] > [lindex $previous 0] + $::placement_grid} {
        set previous $box
      }
    }
  }

  uplevel 1 $command

  # Every engine cell must have kept to its region; other cells inside one are counted.
  if {$::engine_regions} {
    set strays 0
    set guests [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        set engine [string range [$group getName] 7 end]
        set distance [outside_by [dict get $engine_pieces $engine] $x $y]
        if {$distance > 0} {
          puts [format "Engine cell %s lies %.3f um outside region %s, at %.2f %.2f" [$inst getName] $distance $engine $x $y]
          incr strays
        }
      } else {
        dict for {engine boxes} $engine_pieces {
          if {[outside_by $boxes $x $y] == 0} {
            dict incr guests $engine
          }
        }
      }
    }
    dict for {engine boxes} $engine_pieces {
      puts "Engine region $engine: [expr {[dict exists $guests $engine] ? [dict get $guests $engine] : 0}] other cells inside"
    }
    if {$strays > 0} {
      error "$strays engine cells lie outside their regions after global placement"
    }
  }

  # The regions and channel blockages steer global placement only; later stages legalize freely.
  foreach region $made_regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }

  # The regions leave each engine denser than the core; a pass from these places without them evens it.
  if {[llength $made_regions] > 0 && $relax ne ""} {
    uplevel 1 $relax
  }
  foreach blockage $made_blockages {
    odb::dbBlockage_destroy $blockage
  }
}
