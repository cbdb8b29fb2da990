source [file join [file dirname [info script]] config.tcl]

read_libraries
read_db $out_dir/1_floorplan.odb
set_layer_parasitics

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 run to the die edge: they are the block's supply pins, and abutted instances continue them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset spacing} $strap_plan {
  if {$layer in {M8 M9}} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing \
      -extend_to_boundary
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# M5 straps cross the SRAMs' M4 supply stripes and reach the core grid's M6.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set tall_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $short_macros && $master ni $tall_macros} {
    lappend tall_macros $master
  }
}

lassign $macro_strap_plan layer width pitch offset
define_pdn_grid -name sram -macro -cells $tall_macros -grid_over_pg_pins -voltage_domains CORE -halo $halo
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A 6 um SRAM is crossed by a single core M6 strap of one net, which then carried its whole current.
# Such SRAMs get M6 straps of their own, fed from the core grid's M7.
define_pdn_grid -name short_sram -macro -cells $short_macros -grid_over_pg_pins -voltage_domains CORE -halo $halo
foreach {layer width pitch offset} $short_macro_strap_plan {
  add_pdn_stripe -grid short_sram -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid short_sram -layers {M4 M5}
add_pdn_connect -grid short_sram -layers {M5 M6}
add_pdn_connect -grid short_sram -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
