set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Track grids of the pin layers, from make_tracks above.
set track_grid {M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Pins go on tracks of their layer that no strap of the grid covers, so that their wires leave straight.
# A strap's offset from the core edge places its centre line, and the other net's strap follows at width plus
# spacing; the grid keeps every strap whose centre line falls inside the core.
proc strap_bands {layer length core_low} {
  lassign [dict get $::track_grid $layer] offset pitch
  set core_high [expr {$length - $core_low}]
  set bands {}
  foreach {strap_layer width strap_pitch strap_offset spacing} $::strap_plan {
    if {$strap_layer ne $layer} {
      continue
    }
    for {set s [expr {$core_low + $strap_offset}]} {$s < $core_high} {set s [expr {$s + $strap_pitch}]} {
      foreach centre [list $s [expr {$s + $width + $spacing}]] {
        if {$centre < $core_high} {
          lappend bands [list [expr {$centre - $width / 2 - $pitch}] [expr {$centre + $width / 2 + $pitch}]]
        }
      }
    }
  }
  return $bands
}

proc free_slots {layer length core_low {avoid_straps 1}} {
  lassign [dict get $::track_grid $layer] offset pitch
  set blocked {}
  if {$avoid_straps} {
    set blocked [strap_bands $layer $length $core_low]
  }
  set slots {}
  for {set t $offset} {$t < $length - $pitch} {set t [expr {$t + $pitch}]} {
    set free 1
    foreach band $blocked {
      if {$t > [lindex $band 0] && $t < [lindex $band 1]} {
        set free 0
        break
      }
    }
    if {$free && $t > $::core_margin && $t < $length - $::core_margin} {
      lappend slots [format %.3f $t]
    }
  }
  return $slots
}

set used_slots [dict create]

# Finds the run of free slots nearest to centre, step slots apart, and marks it used.
proc take_run {side layer count step centre {avoid_straps 1}} {
  if {$side in {north south}} {
    set slots [free_slots $layer $::die_width $::core_left $avoid_straps]
  } else {
    set slots [free_slots $layer $::die_height $::core_bottom $avoid_straps]
  }
  set key $side/$layer
  set used [expr {[dict exists $::used_slots $key] ? [dict get $::used_slots $key] : {}}]
  set span [expr {($count - 1) * $step + 1}]
  set ideal 0
  foreach slot $slots {
    if {$slot >= $centre} {
      break
    }
    incr ideal
  }
  set ideal [expr {$ideal - $span / 2}]
  for {set distance 0} {$distance < [llength $slots]} {incr distance} {
    foreach start [list [expr {$ideal - $distance}] [expr {$ideal + $distance}]] {
      if {$start < 0 || $start + $span > [llength $slots]} {
        continue
      }
      set run {}
      for {set k 0} {$k < $count} {incr k} {
        set index [expr {$start + $k * $step}]
        if {$index in $used || ($index - 1) in $used || ($index + 1) in $used} {
          set run {}
          break
        }
        lappend run $index
      }
      if {[llength $run] == $count} {
        dict set ::used_slots $key [concat $used $run]
        set positions {}
        foreach index $run {
          lappend positions [lindex $slots $index]
        }
        return $positions
      }
    }
  }
  error "no room for $count pins on the $side edge on $layer"
}

proc bits {port width} {
  if {$width == 1} {
    return [list $port]
  }
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# A port's bits from the netlist, so that bus widths need no setting.
proc port_bits {port} {
  set block [ord::get_db_block]
  if {[$block findBTerm $port] ne "NULL"} {
    return [list $port]
  }
  set width 0
  while {[$block findBTerm "$port\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "the netlist has no port $port"
  }
  return [bits $port $width]
}

proc pin_at {name side layer position} {
  switch $side {
    north { set location [list $position $::die_height] }
    south { set location [list $position 0] }
    west { set location [list 0 $position] }
    east { set location [list $::die_width $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc place_row {names side layer step centre} {
  foreach name $names position [take_run $side $layer [llength $names] $step $centre] {
    pin_at $name $side $layer $position
  }
}

# CHAINS
# West inputs and east outputs share one list of heights, so abutted instances meet pin to pin.
set chain_west [concat [port_bits kiw_valid] [port_bits kiw_key_id] [port_bits kiw_word] [port_bits kiw_data] \
                       [port_bits krw_valid] [port_bits krw_key_id] [port_bits krw_busy]]
set chain_east [concat [port_bits kie_valid] [port_bits kie_key_id] [port_bits kie_word] [port_bits kie_data] \
                       [port_bits kre_valid] [port_bits kre_key_id] [port_bits kre_busy]]
# The chain heights are part of the array's interface and stay where the released layouts have them, on
# the chain layer's tracks without regard to its straps. A pin in line with a strap is listed: its wire meets the
# strap only where the strap begins inside the core, and the router leaves the pin on another layer there.
set chain_heights [take_run west $chain_layer [llength $chain_west] $chain_pitch_tracks [expr {$die_height / 2}] 0]
set in_line 0
foreach west $chain_west east $chain_east y $chain_heights {
  pin_at $west west $chain_layer $y
  pin_at $east east $chain_layer $y
  foreach band [strap_bands $chain_layer $die_height $core_bottom] {
    if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
      puts [format "Chain pins %s and %s at y = %.3f um lie in line with a %s strap (%.3f to %.3f um with a track each side)" \
        $west $east $y $chain_layer {*}$band]
      incr in_line
      break
    }
  }
}
puts "Chain pins: [llength $chain_heights] heights on $chain_layer, $in_line in line with its straps"

# NORTH EDGE
# The write port spans the line buffer: low data over the low SRAM, MAC and line over the channel.
set data_bits [port_bits wr_data]
set mac_bits [port_bits wr_mac]
set write_pins [concat [lrange $data_bits 0 255] [lrange $mac_bits 0 27] [port_bits wr_valid] [port_bits wr_ready] \
                       [port_bits wr_line] [lrange $mac_bits 28 55] [lrange $data_bits 256 511]]
place_row $write_pins north $edge_layer $write_pitch_tracks $channel_centre

set table_centre [expr {($key_store_right + $channel_left - $data_width) / 2}]
set table_pins [concat [port_bits req_valid] [port_bits req_ready] [port_bits req_key_id] [port_bits req_page] \
                       [port_bits lk_valid] [port_bits lk_line] [port_bits lk_resp_valid] [port_bits lk_resp_hit]]
place_row $table_pins north $edge_layer $north_pitch_tracks $table_centre

# SOUTH EDGE
# Clocks and resets at the south-west corner, where the chip's spine drops.
place_row {core_clk core_rst_n axi_clk axi_rst_n} south $edge_layer 4 0

set axi_pins {}
foreach {port width} {awvalid 1 awready 1 awaddr 12 wvalid 1 wready 1 wdata 32 wstrb 4 bvalid 1 bready 1 bresp 2
                      arvalid 1 arready 1 araddr 12 rvalid 1 rready 1 rdata 32 rresp 2} {
  set axi_pins [concat $axi_pins [bits s_axi_$port $width]]
}
place_row $axi_pins south $edge_layer $south_pitch_tracks [expr {$core_left + $axi_pins_centre * ($core_right - $core_left)}]

place_row scan_en south $edge_layer 1 [expr {$die_width / 2}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / $scan_chain_count}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $edge_layer $south_pitch_tracks $x
}
