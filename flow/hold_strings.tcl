# Hold repair strings buffers one after another, also behind an input's port buffer. Each pair of such
# buffers (BUFx2 or BUFx4) in a row, where the first drives only the second and the second drives one pin,
# becomes one HB3 delay cell of the slower threshold voltage of the two, in one cell and at most 60% of
# their area. HB3 is slower than two BUFx2 at every corner, so no end loses hold. Its weak output took
# 180 ps at SS to drive the 12 to 16 page table entries behind an input at 0.8 ns, so pairs that drive
# more than one pin stay. The cell keeps the first one's place and name, so a port keeps a buffer of its own.
set merged_holds 0
foreach second [[ord::get_db_block] getInsts] {
  if {![regexp {^(hold|input)[0-9]} [$second getName]] || ![regexp {^BUFx[24]_ASAP7_75t_(\w+)$} [[$second getMaster] getName] -> second_vt]} {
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
  if {$first eq "" || $loads != 1 || ![regexp {^(hold|input)[0-9]} [$first getName]]
      || ![regexp {^BUFx[24]_ASAP7_75t_(\w+)$} [[$first getMaster] getName] -> first_vt]
      || [$first isDoNotTouch] || [$second isDoNotTouch]} {
    continue
  }
  set vt SL
  foreach slower {R L} {
    if {$slower in [list $first_vt $second_vt]} {
      set vt $slower
      break
    }
  }
  set out [[$second findITerm Y] getNet]
  if {$out eq "NULL" || [llength [$out getBTerms]] + [llength [$out getITerms]] > 2} {
    continue
  }
  $first swapMaster [[ord::get_db] findMaster HB3xp67_ASAP7_75t_$vt]
  odb::dbInst_destroy $second
  [$first findITerm Y] disconnect
  odb::dbNet_destroy $between
  [$first findITerm Y] connect $out
  incr merged_holds
}
puts "Hold strings: $merged_holds buffer pairs made single delay cells"
