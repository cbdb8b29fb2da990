# Usage: yosys -p "tcl formal/mutants/miter.tcl OUT GATE_ROOT RESET_MIN OBSERVE INSTANCE..."
# RTL_FILES holds the design's file list. OBSERVE is "all" or "kre_busy_seen".

lassign $argv out gate_root reset_min observe
set keep [lrange $argv 4 end]
set here [file dirname [file normalize [info script]]]
set models {ICGx1_ASAP7_75t_L fakeram7_128x64 fakeram7_64x256 fakeram7_64x28}
set files [concat [lmap model $models {format rtl/sim/%s.sv $model}] $::env(RTL_FILES)]

set checkers {}
if {$observe eq "kre_busy_seen"} {
  lappend checkers $here/kre_busy_seen.sv
}

# SUB-ASSEMBLY FROM ONE SOURCE TREE
# Every top-level instance outside the keep list is cut out, so that its
# outputs become free inputs and its inputs become compared outputs. The key
# macros are cut the same way.
proc side {name root} {
  global files checkers keep observe

  yosys design -reset
  set sources [lmap file $files {file join $root $file}]
  yosys read_slang --keep-hierarchy \
    --blackboxed-module fakeram7_128x64 --blackboxed-module fakeram7_64x256 --blackboxed-module fakeram7_64x28 {*}$sources {*}$checkers --top pzu
  yosys hierarchy -top pzu

  set cut [list pzu/t:pzu_*]
  foreach instance $keep {
    lappend cut "pzu/$instance" %d
  }
  yosys select -set cut {*}$cut
  yosys select -list @cut
  yosys expose -evert @cut
  yosys hierarchy -top pzu
  yosys proc
  yosys flatten
  yosys expose -evert pzu/t:fakeram7_*

  if {$observe eq "kre_busy_seen"} {
    yosys delete -port pzu/kre_busy
    yosys expose pzu/w:u_kre_busy_seen.seen
  }

  yosys rename pzu $name
  yosys design -stash $name
}

side gold [pwd]
side gate $gate_root

# MITER
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_assert -make_outcmp gold gate miter

# ENVIRONMENT
# Both copies start from the same all-zero state, with the reset pipeline low.
# Inputs left open in the environment change freely in every step.
yosys read_verilog -formal -sv $here/proof.sv
yosys chparam -set MIN_CYCLES $reset_min proof
yosys hierarchy -top proof
yosys proc
yosys flatten
yosys setundef -undriven -anyseq
yosys clk2fflogic
yosys setundef -zero -init
yosys opt_clean
yosys stat
yosys write_rtlil $out
