# Setup repair buffers some nets with two inverters in a row. Where the first drives only the second, the
# pair becomes one buffer of the second's drive and threshold voltage: the same function in one cell.
set buffer_for_drive {1 BUFx2 2 BUFx2 3 BUFx3 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 11 BUFx12f 13 BUFx12f}
set merged_pairs 0
foreach second [[ord::get_db_block] getInsts] {
  if {![regexp {^INVx([0-9]+)_ASAP7_75t_(\w+)$} [[$second getMaster] getName] -> drive vt]} {
    continue
  }
  set between [[$second findITerm A] getNet]
  set out [[$second findITerm Y] getNet]
  if {$between eq "NULL" || $out eq "NULL" || [llength [$between getBTerms]] > 0 || [$between getSigType] eq "CLOCK"} {
    continue
  }
  set loads 0
  set first ""
  foreach iterm [$between getITerms] {
    if {[$iterm isOutputSignal]} {
      set first [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$first eq "" || $loads != 1 || ![string match INVx* [[$first getMaster] getName]]} {
    continue
  }
  if {[$first isDoNotTouch] || [$second isDoNotTouch] || ![dict exists $buffer_for_drive $drive]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $buffer_for_drive $drive]_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    continue
  }
  $first swapMaster $master
  odb::dbInst_destroy $second
  [$first findITerm Y] disconnect
  odb::dbNet_destroy $between
  [$first findITerm Y] connect $out
  incr merged_pairs
}
puts "Inverter pairs: $merged_pairs made single buffers"
