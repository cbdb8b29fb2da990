set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc on_macro_grid {value} {
  return [format %.3f [expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid}]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  set x [on_macro_grid $x]
  set y [on_macro_grid $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-44s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc pick {instances pattern index} {
  foreach inst $instances {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return [lindex $instances $index]
}

# LINE BUFFER
# The data SRAMs hang from the north edge with their pin edges facing the drain channel:
# the low half is mirrored (pins east), the high half is not (pins west).
set data_srams [macro_instances fakeram7_64x256]
set mac_srams [macro_instances fakeram7_64x28]
set data_low [pick $data_srams {[_./](lo|low)([_./]|$)} 0]
set data_high [lsearch -all -inline -not -exact $data_srams $data_low]
set mac_low [pick $mac_srams {[_./](lo|low)([_./]|$)} 0]
set mac_high [lsearch -all -inline -not -exact $mac_srams $mac_low]

lassign [master_size $data_low] data_width data_height
lassign [master_size $mac_low] mac_width mac_height
set channel_centre [expr {$core_left + $line_buffer_centre * ($core_right - $core_left)}]
set channel_left [expr {$channel_centre - $drain_channel / 2}]
set channel_right [expr {$channel_centre + $drain_channel / 2}]
set data_bottom [expr {$core_top - $data_height}]

put_macro $data_low [expr {$channel_left - $data_width}] $data_bottom MY
put_macro $data_high $channel_right $data_bottom R0

# MAC SRAMs sit right under the data SRAMs, flush with the channel. Stacked macros keep a gap, because
# the pins at their shared edge can't be reached past the neighbour's M4 obstruction.
set mac_bottom [expr {[on_macro_grid $data_bottom] - $macro_gap - $mac_height}]
put_macro $mac_low [expr {$channel_left - $mac_width}] $mac_bottom MY
put_macro $mac_high $channel_right $mac_bottom R0

# KEY STORE
# Columns in the west hang from the north edge as the settings arrange them. A mirrored column faces the
# next one across the key channel; where their backs meet, only the two halos lie between.
set key_srams [macro_instances $key_master]
lassign [master_size [lindex $key_srams 0]] key_width key_height
set key_top [on_macro_grid $core_top]
set column_x [expr {$core_left + $key_store_left}]
set previous_orientation ""
foreach column [dict get $key_columns $key_master] {
  set orientation [lindex $column 0]
  if {$previous_orientation eq "MY" && $orientation eq "R0"} {
    set column_x [expr {$column_x + $key_width + $key_channel}]
  } elseif {$previous_orientation ne ""} {
    set column_x [expr {$column_x + $key_width + 2 * $macro_halo}]
  }
  set row 0
  foreach index [lrange $column 1 end] {
    put_macro [lindex $key_srams $index] $column_x [expr {$key_top - ($row + 1) * $key_height - $row * $macro_gap}] $orientation
    incr row
  }
  set previous_orientation $orientation
}
set key_store_right [expr {$column_x + $key_width}]

# CHANNEL MOUTH
# Engine write data and drain reads meet under the MAC SRAMs; a soft blockage there keeps room for their wires.
set mouth_left [expr {$channel_left - $mac_width}]
set mouth_right [expr {$channel_right + $mac_width}]
set mouth_top $mac_bottom
set mouth_bottom [expr {$mac_bottom - $mouth_depth}]
set mouth [odb::dbBlockage_create [ord::get_db_block] \
  [ord::microns_to_dbu $mouth_left] [ord::microns_to_dbu $mouth_bottom] \
  [ord::microns_to_dbu $mouth_right] [ord::microns_to_dbu $mouth_top]]
$mouth setSoft

# NORTH MOUTH
# The write port's pins spread over both data SRAMs, so most of its wires leave the channel at the top and
# turn along the macros' top edges. No cell is placed in the channel's top rows, which keeps the turns free;
# with the port buffers in those rows the router did not converge there.
# The end cells of the channel's rows, beside the macros' halos, stay outside it.
set mouth_inset [expr {$macro_halo + 0.54}]
set north_mouth [odb::dbBlockage_create [ord::get_db_block] \
  [ord::microns_to_dbu [expr {$channel_left + $mouth_inset}]] [ord::microns_to_dbu [expr {$core_top - $north_mouth_depth}]] \
  [ord::microns_to_dbu [expr {$channel_right - $mouth_inset}]] [ord::microns_to_dbu $core_top]]
