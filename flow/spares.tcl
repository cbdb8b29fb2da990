# Spare clusters on a grid, fixed before the design is placed; their inputs hang on the cluster's tie-low
# net and their outputs stay open. The version's tie cells go in one fixed row, each beside a spare tie of
# the other value.
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]

proc spare_master {kind} {
  set master [$::db findMaster ${kind}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spare cell $kind has no master"
  }
  return $master
}

# FREE ROW SPACE
# Each row's taps and earlier spares, as intervals in dbu, keyed by row.
set row_taken [dict create]
foreach row [$block getRows] {
  dict set row_taken [$row getName] {}
}
proc row_of_point {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_of_point [$box xMin] [$box yMin]]
  if {$row ne ""} {
    dict lappend row_taken [$row getName] [list [$box xMin] [$box xMax]]
  }
}

# First free site in a row at or after x where a cell of this width fits, or -1.
proc fit_in_row {row x width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $::site_width)) * $::site_width}]
  set taken [lsort -integer -index 0 [dict get $::row_taken [$row getName]]]
  foreach span $taken {
    lassign $span left right
    if {$x + $width <= $left} {
      break
    }
    if {$x < $right} {
      set x [expr {$origin + int(ceil(double($right - $origin) / $::site_width)) * $::site_width}]
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

proc put_spare {name master row x} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::row_taken [$row getName] [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Rows nearest a point, each with the left end of a span of the given width placed as near it as the row allows.
proc rows_near {x y width} {
  set found {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {hypot($left + $width / 2 - $x, $centre_y - $y)}]
    lappend found [list $distance $row $left]
  }
  return [lsort -real -index 0 $found]
}

# Cells go west to east into the nearest rows, a span of spare_span_um each, until the list is placed.
proc place_group {prefix cells x y} {
  set span [ord::microns_to_dbu $::spare_span_um]
  set placed {}
  set pending $cells
  foreach candidate [rows_near $x $y $span] {
    lassign $candidate distance row left
    set cursor $left
    while {[llength $pending]} {
      lassign [lindex $pending 0] name master
      set at [fit_in_row $row $cursor [$master getWidth]]
      if {$at < 0 || $at + [$master getWidth] > $left + $span} {
        break
      }
      lappend placed [put_spare $prefix$name $master $row $at]
      set cursor [expr {$at + [$master getWidth]}]
      set pending [lrange $pending 1 end]
    }
    if {[llength $pending] == 0} {
      return $placed
    }
  }
  error "spare group $prefix does not fit near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc tie_inputs {insts net} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
}

# CLUSTERS
set core [$block getCoreArea]
lassign $spare_pitch_um pitch_x pitch_y
set columns [expr {int(ceil(([$core dx] / 1000.0) / $pitch_x))}]
set rows [expr {int(ceil(([$core dy] / 1000.0) / $pitch_y))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set tie_master [spare_master $spare_tie]
set cluster_cells {}
foreach {kind count} $spare_cluster {
  set master [spare_master $kind]
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster_cells [list [string tolower [regsub {x[0-9p]+$} $kind {}]]_$k $master]
  }
}

set cluster 0
set spare_count 0
set spare_area 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {int([$core yMin] + ($row_index + 0.5) * $step_y)}]
    set prefix [format "%sc%02d_" $spare_prefix $cluster]
    set insts [place_group $prefix [concat [list [list tie_lo $tie_master]] $cluster_cells] $x $y]
    set tie [lindex $insts 0]
    set tie_net [odb::dbNet_create $block ${prefix}tie_net]
    [$tie findITerm L] connect $tie_net
    tie_inputs [lrange $insts 1 end] $tie_net
    $tie_net setDoNotTouch 1
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    foreach inst $insts {
      incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    incr spare_count [llength $insts]
    incr cluster
  }
}

# VERSION TIES
# One row of pairs: the version's own tie, then a spare tie of the other value on its east side.
set version_ties {}
foreach inst [$block getInsts] {
  if {[regexp {g_version\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && [string match TIE* [[$inst getMaster] getName]]} {
    lappend version_ties [list $bit $inst]
  }
}
if {[llength $version_ties] != 8} {
  error "found [llength $version_ties] version tie cells, not 8"
}
lassign $version_tie_place_um tie_x tie_y
set group {}
foreach pair [lsort -integer -index 0 $version_ties] {
  lassign $pair bit inst
  set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? $spare_tie : "TIEHIx1"}]
  lappend group [list $bit $inst [spare_master $other]]
}
set cursor_row ""
foreach candidate [rows_near [ord::microns_to_dbu $tie_x] [ord::microns_to_dbu $tie_y] [ord::microns_to_dbu 8.0]] {
  lassign $candidate distance cursor_row cursor
  break
}
foreach entry $group {
  lassign $entry bit inst other_master
  set at [fit_in_row $cursor_row $cursor [[$inst getMaster] getWidth]]
  $inst setOrient [$cursor_row getOrient]
  $inst setLocation $at [[$cursor_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  dict lappend row_taken [$cursor_row getName] [list $at [expr {$at + [[$inst getMaster] getWidth]}]]
  set at [fit_in_row $cursor_row [expr {$at + [[$inst getMaster] getWidth]}] [$other_master getWidth]]
  [put_spare ${spare_prefix}version_$bit $other_master $cursor_row $at] setDoNotTouch 1
  incr spare_area [expr {[$other_master getWidth] * [$other_master getHeight]}]
  incr spare_count
  set cursor [expr {$at + [$other_master getWidth]}]
}

set spare_um2 [expr {$spare_area / 1e6}]
puts [format "Spare cells: %d clusters of %d cells on a %d x %d grid, %d cells, %.2f um2" \
  $cluster [expr {[llength $cluster_cells] + 1}] $columns $rows $spare_count $spare_um2]
set report [open $out_dir/spares.rpt w]
puts $report [format "spare_clusters %d" $cluster]
puts $report [format "spare_cells %d" $spare_count]
puts $report [format "spare_area_um2 %.2f" $spare_um2]
close $report
