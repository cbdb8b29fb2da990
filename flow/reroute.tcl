# Router markers that a detailed route leaves on nets it did not mend (two Lef58EolKeepOut markers on M6
# beside the high data SRAM's pins in the derivative's layout, run 068, which sign-off's routing check
# rejects): those nets lose their wires and are routed again, a few rounds at most. Returns the markers left.
proc drc_markers {drc_file} {
  return [regexp -all -line {^violation type:} [read [open $drc_file]]]
}

proc reroute_marked_nets {drc_file rounds} {
  set block [ord::get_db_block]
  set markers [drc_markers $drc_file]
  for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
    set named [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read [open $drc_file]]] {
      dict set named $name 1
    }
    global_route -start_incremental
    foreach name [dict keys $named] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        error "router marker names net $name, which the design does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::rerouted_nets [$net getName]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    set markers [drc_markers $drc_file]
    puts "Reroute round $round: [dict size $named] nets named by router markers, $markers markers left"
  }
  return $markers
}
set rerouted_nets {}
