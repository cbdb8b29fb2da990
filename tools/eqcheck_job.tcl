lassign $argv netlist folder

# eqcheck refuses paths through links and inputs in its own folder, so every path is made real and the
# inputs go one level below the folder where it runs.
set folder [file normalize $folder]
file mkdir $folder
set folder [exec realpath $folder]
set inputs $folder/in
file delete -force $inputs
file mkdir $inputs

set lib_dir [exec realpath $::env(SYNTH_LIB_DIR)]
set platform_dir [exec realpath $::env(FLOW_HOME)/platforms/asap7]
set text [read [set channel [open $netlist]]]
close $channel

# LIBRARIES
# Only the threshold flavours that the netlist uses, then the SRAM views.
set libs {}
foreach {tag vt} {L LVT R RVT SL SLVT} {
  if {![regexp "_ASAP7_75t_$tag\[ (\]" $text]} continue
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120
                 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
set top $::env(EQUIV_TOP)
foreach master $::env(EQUIV_MACROS) {
  lappend libs $platform_dir/lib/NLDM/$master.lib
}

# REFERENCE
# The RTL ties scan_out low and layout stitches the chains to it, so the port is left out of both designs.
set parameters {}
if {[info exists ::env(EQUIV_ENGINES)] && $::env(EQUIV_ENGINES) ne ""} {
  lappend parameters -G NUM_ENGINES=$::env(EQUIV_ENGINES)
}
set lib_words [concat {*}[lmap lib $libs { list --lib $lib }]]
exec $::env(SYNTH_TOOL) ref --top $top {*}$lib_words {*}$parameters --remove-port scan_out \
  --findings $inputs/ref.found -o $inputs/ref.v {*}$::env(EQUIV_RTL) 2>@stderr

# NETLIST COPIES
proc copy_without_scan_out {text file} {
  set header_end [string first ");" $text]
  set header [regsub -all {,\s*scan_out\M} [string range $text 0 $header_end-1] {}]
  set body [string range $text $header_end end]
  set body [regsub {\moutput\s+(\[[0-9]+:[0-9]+\])\s*scan_out\s*;} $body {wire \1 scan_out;}]
  set channel [open $file w]
  puts -nonewline $channel $header$body
  close $channel
}
copy_without_scan_out $text $inputs/pzu.v

# A netlist can stand as the golden design in place of the RTL (EQUIV_GOLDEN); the macros stay boxes.
set golden in/ref.v
if {[info exists ::env(EQUIV_GOLDEN)] && $::env(EQUIV_GOLDEN) ne ""} {
  set channel [open $::env(EQUIV_GOLDEN)]
  copy_without_scan_out [read $channel] $inputs/golden.v
  close $channel
  set golden in/golden.v
}

# Physical-only cells carry no logic.
set ignored [lsort -unique [regexp -all -inline {\m(?:TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+} $text]]

# Synthesis stages beside the netlist guide the search. A layout netlist has none beside it, and is given
# synthesis's through EQUIV_STAGES.
set hints {}
set stages [file dirname [file normalize $netlist]]/stages
if {[info exists ::env(EQUIV_STAGES)] && $::env(EQUIV_STAGES) ne ""} {
  set stages [file normalize $::env(EQUIV_STAGES)]
}
if {[file isdirectory $stages]} {
  file copy $stages $inputs/stages
  lappend hints in/stages
}

# JOB
proc quoted {items} {
  return "\[[join [lmap item $items { string cat '$item' }] {, }]\]"
}
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$golden', 'in/ref.v.boxes'\]"
puts $job {  - ['in/pzu.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: [expr {$golden eq {in/ref.v} ? {true} : {false}}]"
puts $job {clock: ['core_clk', 'axi_clk']}
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[llength $ignored]} {
  puts $job "ignored_cells: [quoted $ignored]"
}
if {[llength $hints]} {
  puts $job "hints: [quoted $hints]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
