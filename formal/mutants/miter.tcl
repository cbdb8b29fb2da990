# ARGUMENTS
# mode is free or functional, observe is outputs, kre_busy_seen, kre_busy,
# port:PATTERN, site:WIRE or under:WIRE, keep names the kept top-level
# instances with commas, or is "all", and datapath is keep or cut.
# port:PATTERN compares only the outputs whose names match PATTERN.
# site:WIRE proves that the freeze site WIRE (a path below the unit) is 1 in
# every step of the original. under:WIRE compares the outputs and the next
# state for one step from any state in which that wire of the original is 1.
# The two together prove a mutant equal from reset.
lassign $argv out gate_root reset_min mode observe keep datapath
set here [file dirname [file normalize [info script]]]
set cells {ICGx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set macros {fakeram7_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28}
set files [concat [lmap model [concat $cells $macros] {format rtl/sim/%s.sv $model}] $::env(RTL_FILES)]

# The derivative's top holds the unit as u_pzu, whose instances are named from there.
set top $::env(RTL_TOP)
set scope [expr {$top eq "pzu" ? "" : "u_pzu."}]

set options [list --keep-hierarchy --ignore-assertions]
if {$keep ne "all"} {
  foreach model $macros {
    lappend options --blackboxed-module $model
  }
}

set checkers {}
if {$observe eq "kre_busy_seen"} {
  lappend checkers $here/kre_busy_seen.sv
}
regexp {^(port|site|under):(.+)$} $observe -> observe target
if {$observe in {site under}} {
  lappend checkers $here/freeze_sites.sv
}

# ONE SIDE OF THE MITER
# Every top-level instance outside the sub-assembly is cut out, so that its
# outputs become free inputs and its inputs become compared outputs. The
# macros are cut the same way.
proc side {name root} {
  global files options checkers keep observe top scope datapath target

  yosys design -reset
  set sources [lmap file $files {file join $root $file}]
  yosys read_slang {*}$options {*}$sources {*}$checkers --top $top
  yosys hierarchy -top $top

  if {$top ne "pzu"} {
    yosys setattr -mod -set keep_hierarchy 1 * $top %d pzu\$* %d
    yosys flatten
    yosys setattr -mod -unset keep_hierarchy *
  }

  if {$keep ne "all"} {
    set cut [list $top/t:pzu_*]
    foreach instance [split $keep ,] {
      lappend cut $top/$scope$instance %d
    }
    yosys select -set cut {*}$cut
    yosys expose -evert @cut
    yosys hierarchy -top $top
  }

  # Cut instances below the top are kept whole until they are cut.
  set boxes {}
  if {$datapath eq "cut" || $observe eq "under"} {
    lappend boxes pzu_aes_sbox
  }
  if {$observe eq "under"} {
    lappend boxes pzu_clock_gate
  }

  yosys proc
  foreach box $boxes {
    yosys setattr -mod -set keep_hierarchy 1 $box*
  }
  yosys flatten
  # The site is observed on the original only.
  if {$observe in {site under}} {
    yosys cd $top
    yosys rename -output $scope$target site
    if {$name eq "gate"} {
      yosys connect -set site 1'b1
    }
    yosys cd
  }
  if {$keep ne "all"} {
    yosys expose -evert $top/t:fakeram7_*
  }

  # DATAPATH CUT
  # Every register behind a clock gate holds data and has no reset, so each
  # one is cut like an instance: its output becomes a free input shared by
  # both copies, and its data and gated clock are compared. The S-boxes are
  # cut as instances, which takes most of the logic out of the proof.
  # Under a site, every register and clock gate is cut, so that the check
  # covers one step from any state.
  foreach box $boxes {
    yosys expose -evert $top/t:$box*
  }
  if {$observe eq "under"} {
    yosys opt_clean
    yosys expose -evert-dff $top/t:\$dff
  } elseif {$datapath eq "cut"} {
    yosys opt_clean
    yosys select -set gated $top/t:\$dff $top/w:core_clk %co:+\[CLK\] %d
    yosys expose -evert-dff @gated
  }

  # OBSERVED OUTPUTS
  # A check fails here when what it observes is not found.
  if {$observe eq "kre_busy_seen"} {
    yosys delete -port $top/kre_busy
    yosys select -assert-count 1 $top/w:${scope}u_kre_busy_seen.seen
    yosys expose $top/w:${scope}u_kre_busy_seen.seen
  }
  if {$observe eq "kre_busy"} {
    yosys delete -port $top/o:* $top/kre_busy %d
  }
  if {$observe eq "port"} {
    yosys delete -port $top/o:* $top/o:$target %d
    yosys select -assert-any $top/o:*
  }
  if {$observe in {site under}} {
    yosys select -assert-count 1 $top/o:site
  }

  yosys rename $top $name
  yosys design -stash $name
}

side gold [pwd]
side gate $gate_root

# MITER
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
if {$observe eq "site"} {
  yosys miter -equiv -flatten -make_outputs gold gate miter
  yosys delete -port miter/o:* miter/o:gold_site %d
  yosys add -assert gold_site miter
  yosys delete miter/c:* miter/t:\$assert %ci* %d
} elseif {$observe eq "under"} {
  yosys miter -equiv -flatten -make_assert -make_outcmp -make_outputs gold gate miter
  yosys add -assume gold_site miter
} else {
  yosys miter -equiv -flatten -make_assert -make_outcmp gold gate miter
}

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
