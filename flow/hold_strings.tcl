# Hold repair strings buffers one after another. Each pair of hold buffers in a row, where the first drives
# only the second, becomes one HB3 delay cell of the same threshold voltage: about the delay of the two
# BUFx2 at SS and 3 ps less at FF, in one cell and 60% of their area. Hold repair runs again after it.
set merged_holds 0
foreach second [[ord::get_db_block] getInsts] {
  if {![string match hold* [$second getName]] || ![regexp {^BUFx2_ASAP7_75t_(\w+)$} [[$second getMaster] getName] -> vt]} {
    continue
  }
  set between [[$second findITerm A] getNet]
  if {$between eq "NULL" || [llength [$between getBTerms]] > 0} {
    continue
  }
  set first ""
  set loads 0
  foreach iterm [$between getITerms] {
    if {[$iterm isOutputSignal]} {
      set first [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$first eq "" || $loads != 1 || ![string match hold* [$first getName]]
      || [[$first getMaster] getName] ne [[$second getMaster] getName]} {
    continue
  }
  set out [[$second findITerm Y] getNet]
  $first swapMaster [[ord::get_db] findMaster HB3xp67_ASAP7_75t_$vt]
  odb::dbInst_destroy $second
  [$first findITerm Y] disconnect
  odb::dbNet_destroy $between
  [$first findITerm Y] connect $out
  incr merged_holds
}
puts "Hold strings: $merged_holds buffer pairs made single delay cells"
