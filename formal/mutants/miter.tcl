# ARGUMENTS
# mode is free or functional, observe is outputs, kre_busy_seen or kre_busy,
# and keep names the kept top-level instances with commas, or is "all".
lassign $argv out gate_root reset_min mode observe keep
set here [file dirname [file normalize [info script]]]
set models {ICGx1_ASAP7_75t_L fakeram7_128x64 fakeram7_64x256 fakeram7_64x28}
set files [concat [lmap model $models {format rtl/sim/%s.sv $model}] $::env(RTL_FILES)]

set options [list --keep-hierarchy --ignore-assertions]
if {$keep ne "all"} {
  foreach model [lrange $models 1 end] {
    lappend options --blackboxed-module $model
  }
}

set checkers {}
if {$observe eq "kre_busy_seen"} {
  lappend checkers $here/kre_busy_seen.sv
}

# ONE SIDE OF THE MITER
# Every top-level instance outside the sub-assembly is cut out, so that its
# outputs become free inputs and its inputs become compared outputs. The
# macros are cut the same way.
proc side {name root} {
  global files options checkers keep observe

  yosys design -reset
  set sources [lmap file $files {file join $root $file}]
  yosys read_slang {*}$options {*}$sources {*}$checkers --top pzu
  yosys hierarchy -top pzu

  if {$keep ne "all"} {
    set cut [list pzu/t:pzu_*]
    foreach instance [split $keep ,] {
      lappend cut pzu/$instance %d
    }
    yosys select -set cut {*}$cut
    yosys expose -evert @cut
    yosys hierarchy -top pzu
  }

  yosys proc
  yosys flatten
  if {$keep ne "all"} {
    yosys expose -evert pzu/t:fakeram7_*
  }

  if {$observe eq "kre_busy_seen"} {
    yosys delete -port pzu/kre_busy
    yosys expose pzu/w:u_kre_busy_seen.seen
  }
  if {$observe eq "kre_busy"} {
    yosys delete -port pzu/o:* pzu/kre_busy %d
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
# Inputs that the environment leaves open change freely in every step.
yosys read_verilog -formal -sv $here/proof.sv
yosys chparam -set MIN_CYCLES $reset_min -set FUNCTIONAL [expr {$mode eq "functional"}] proof
yosys hierarchy -top proof
yosys proc
yosys flatten
yosys setundef -undriven -anyseq
yosys clk2fflogic
yosys setundef -zero -init
yosys opt_clean
yosys stat
yosys write_rtlil $out
