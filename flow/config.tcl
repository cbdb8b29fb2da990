# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# The outline picks the layout's build folder: the 2.5:1 part keeps the folder of the releases before the narrow one.
set outline [setting OUTLINE wide]
set out_dir [setting FLOW_OUT $root_dir/build/[expr {$outline eq "wide" ? "flow" : "flow_$outline"}]]
set netlist_file [setting FLOW_NETLIST $out_dir/mapped.v]
set sdc_file [setting FLOW_SDC $root_dir/constraints/pzu_flow.sdc]
file mkdir $out_dir

set_thread_count [setting FLOW_THREADS 4]

# LIBRARIES
set vt_tags {L R SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
# Standard cells first: the first library read sets the time unit (ps), and the SRAM views are in ns.
# The SRAMs have a typical view only, which serves every corner.
proc corner_libs {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return [concat $files $::macro_libs]
}
set repair_corners {SS FF}

# Thin cells and the unscannable flops stay out of repair; SDFH comes in by the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICGx*DC_ASAP7*}

# FLOORPLAN
# Each outline at 53% starting utilization of its netlist on the row and site grid: the 128-key netlist at
# 2.5:1 as fixed at RTL freeze and at 1.6:1 for the narrow slot, and the 256-key netlist (top pzu_k256) at
# 2.5:1. The chip grid's M9 pitch divides each die width. The derivative's key store reaches 17 um from the
# south edge, and left free its placer split engines from their hashes and filled the key channels with
# registers (run 059), so its engines keep to regions and its key channels stay free during global
# placement (flow/regions.tcl). The middle engine's region lies under the channel mouth, which every
# engine's write data cross: held to equal areas, it drew 2,501 of the placement's 4,610 crowded-area
# violations against about 300 in each other region, so it takes a fifth more room (engine_weights, west
# to east; run 067).
set outlines {
  wide   {die_width 240.948 die_height 96.390 outline_aspect 2.5 chip_straps 12 top_module pzu key_master fakeram7_128x64 setup_margin 10.0 tap_cell BUFx12f_ASAP7_75t_L engine_regions 0 clear_key_channels 0}
  narrow {die_width 192.240 die_height 120.150 outline_aspect 1.6 chip_straps 10 top_module pzu key_master fakeram7_128x64 setup_margin 10.0 tap_cell BUFx12f_ASAP7_75t_L engine_regions 0 clear_key_channels 0}
  k256   {die_width 257.634 die_height 103.140 outline_aspect 2.5 chip_straps 13 top_module pzu_k256 key_master fakeram7_256x32 setup_margin 20.0 tap_cell BUFx12f_ASAP7_75t_L engine_regions 1 clear_key_channels 1 engine_weights 1.0,1.2,1.0}
}
set engine_weights {}
if {![dict exists $outlines $outline]} {
  error "unknown outline '$outline': [join [dict keys $outlines] { or }]"
}
foreach {name value} [dict get $outlines $outline] {
  set $name $value
}
set macro_masters [list $key_master fakeram7_64x256 fakeram7_64x28]

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs [corner_libs SS]
set core_margin 1.080
set target_utilization 0.53
set site_name asap7sc7p5t
set row_height 0.270
set placement_grid 0.108

# PINS
set chain_layer M6
set edge_layer M5
set chain_pitch_tracks 2
set north_pitch_tracks 2
set write_pitch_tracks 2
set south_pitch_tracks 3
set axi_pins_centre 0.14

# MACROS
set macro_grid 0.048
set macro_halo 1.080
set macro_gap 0.960                 ;# between stacked macros
set line_buffer_centre 0.64
set drain_channel 21.6
set key_store_left 8.64
set key_channel 12.96
# Key store columns from the west, by macro: orientation, then the macros from the north edge down by their
# place in name order.
set key_columns {
  fakeram7_128x64 {{MY 0 1 2} {R0 3 4}}
  fakeram7_256x32 {{MY 0 2} {R0 1 3} {MY 4 6} {R0 5 7} {MY 8 9}}
}
set mouth_depth 6.48
set north_mouth_depth 1.62           ;# um of rows kept free at the top of the channel

# SPARE CELLS
# Clusters on a grid of 24 um (10 x 4 over the core) leave every cell within 17 um of a cluster's centre,
# with 3 um for clusters pushed off the macros, against the specification's 20 um.
set spare_prefix spare_
set spare_pitch_um {24.0 24.0}
set spare_span_um 5.4               ;# row length a cluster fills before it takes the next row
set spare_vt L
set spare_tie TIELOx1
set spare_cluster {
  INVx2 2 BUFx4 2 NAND2x1 3 NOR2x1 3 AOI22x1 2 OAI22x1 1 AO22x1 2 XOR2x1 1 XNOR2x1 1 SDFHx1 4 ICGx1 1 TIEHIx1 1
}
set version_tie_place_um {22.0 5.0}  ;# beside the ID register's read logic of release 1.1

# POWER GRID
# Width, pitch and offset from the core edge, with the gap between a VDD strap and the next VSS strap.
# The chip grid joins M9 across the abutted array, so its pitch divides the die width (12 x 20.079 um at
# 2.5:1, 10 x 19.224 um at 1.6:1) and the pattern repeats from one instance to the next. The VSS strap sits
# half a pitch after the VDD strap, rounded down to the 1 nm grid where the half pitch falls between.
set rail_width 0.018
set strap_plan {
  M5 0.120 5.400 1.620 2.580
  M6 0.288 4.320 1.504 1.872
  M7 0.544 5.400 2.700 2.156
  M8 1.600 21.600 5.400 9.200
}
set chip_strap_width 1.600
set chip_strap_pitch [format %.3f [expr {$die_width / $chip_straps}]]
set chip_strap_spacing [format %.3f [expr {floor(1000 * ($chip_strap_pitch / 2 - $chip_strap_width) + 1e-6) / 1000}]]
lappend strap_plan M9 $chip_strap_width $chip_strap_pitch 5.400 $chip_strap_spacing
set chip_strap_layers M9
set macro_strap_plan {M5 0.120 2.160 0.300}
set short_macros {fakeram7_64x28}   ;# fewer than two core M6 straps of each net cross them
set short_macro_strap_plan {
  M5 0.120 2.160 0.300
  M6 0.288 2.160 0.480
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.52
set port_buffer_cell BUFx2_ASAP7_75t_L
set scan_chain_count 16
set axi_scan_pair 1                 ;# the axi_clk chain's scan_in and scan_out, as the integration notes give

# CLOCK TREE
set tap_columns 4
set tap_rows 2
set trunk_step 90.0                 ;# um between trunk buffers
set trunk_layers M6-M7
set trunk_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L     ;# drives the whole H
# Taps start at the outline's tap cell and weaken from there to balance.
set tap_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tap_cells [lrange $tap_cells [lsearch -exact $tap_cells $tap_cell] end]   ;# strongest first
set leaf_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_gate_cell ICGx4_ASAP7_75t_L        ;# one a macro, straight off its tap
set sram_gate_offset {2.0 3.0}            ;# um from the clock pin, away from the macro and down
set gate_cell ICGx4_ASAP7_75t_L
set gate_loads 36                   ;# registers a gate copy drives directly; 40 and 64 broke the 60 ps clock slew at TT
set gate_span 48.0                  ;# um, width plus height of their cluster
set clock_delay_cell BUFx4_ASAP7_75t_L
set balance_step 27.0               ;# ps, one delay buffer at SS
set balance_fine 6.0                ;# ps left to a weaker tap cell
set balance_rounds 16
set clock_max_skew 40                 ;# ps, for the tree builder
set clock_max_slew 60                 ;# ps at SS, at register clock pins

# TIMING REPAIR
# Setup repair chooses between LVT and SLVT, and RVT serves hold alone. With RVT open to it, the first
# placement at 0.8 ns gave its slack beyond the target to 44,000 RVT cells, which missed by 65 ps on the
# global routes. The margin covers part of the step from placement to global routes. On the derivative's
# regions, at 10 ps the middle engine's key select and hash word select missed by 1.8 to 78 ps on the global
# routes in six placements while the other engines held +4 to +25 ps, and at 20 ps no end failed (run 067),
# so it keeps 20 ps.
set setup_dont_use {*_ASAP7_75t_R}

# Before routing, 2 ps of hold covers the routed hold slack falling below the placement estimate (5th
# percentile 1.1 ps, run 038). The ECO round's margins cover the flow timer's optimism against OpenSTA at
# the register data pins of the first layout at 0.8 ns (run 050). It was at most 0.35 ps of hold at FF, so
# hold keeps 0.5 ps, and at most 0.88 ps of setup at SS, on an input port whose budget counts from another
# register at the mean clock arrival, so setup keeps 1.5 ps (release 1.2's layouts gave 0.32 and 1.16 ps,
# run 044). The narrow layout's first build gave 0.23 ps of hold and 0.31 ps of setup (run 055), and the
# 256-key layout's 0.49 ps of hold and 0.30 ps of setup (run 059), so every layout keeps these margins.
# The ECO trial's spare flop, one more sink on a leaf clock, took 1.05 ps from the worst setup
# end of run 044.
set hold_margin 2.0                 ;# ps kept in hand at every hold end, at both corners
set eco_setup_margin [setting FLOW_ECO_SETUP_MARGIN 1.5]
set eco_hold_margin [setting FLOW_ECO_HOLD_MARGIN 0.5]

# FINISH
# Each threshold voltage needs fillers of its own implant.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]   ;# left out of written netlists

# STAGES
proc read_libraries {{corners {}}} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    set ::loaded_corners $corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  suppress_message STA 1212
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  # M8 and M9 carry only the grid; the platform gives them no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

proc open_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::out_dir/$name.odb
  read_sdc $::sdc_file
  set_layer_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  run_hook timer_options
}

# Clocks propagate through the built tree, and the constraints are read again so that port budgets
# count from the registers' mean arrival. A routed design is timed from a SPEF file of OpenROAD's extraction
# (flow/parasitics.tcl), the one that sign-off uses; the kit has one set of rules, so it serves every corner.
proc time_with_tree {parasitics {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  set_propagated_clock [all_clocks]
  if {[string match *.spef $parasitics]} {
    if {[info exists ::loaded_corners]} {
      foreach corner $::loaded_corners {
        read_spef -corner $corner $parasitics
      }
    } else {
      read_spef $parasitics
    }
  } else {
    estimate_parasitics $parasitics
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(clock_trunk_[0-9]+|clock_root|clock_h_[0-9]+)_net$} [$net getName]]} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}

# A stage ends with the tool's own checks where the make include names a folder of hooks.
proc run_hook {name} {
  set hook [file join [setting FLOW_HOOKS ""] $name.tcl]
  if {[setting FLOW_HOOKS ""] ne "" && [file exists $hook]} {
    source $hook
  }
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SPEED GRADES
source [file join $flow_dir grades.tcl]
