source [file join [file dirname [file normalize [info script]]] config.tcl]

set views_dir [setting VIEWS_OUT $root_dir/build/views]
set lef_file $views_dir/$top_module.lef
file mkdir $views_dir

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $out_dir/final.odb

# CLOCK PINS
foreach clock_port {core_clk axi_clk} {
  [[ord::get_db_block] findBTerm $clock_port] setSigType CLOCK
}

# ABSTRACT
# Only the pin wires run in the margin between the die and the rows, so shapes are kept in detail that far
# in and the rest of each busy layer is closed.
write_abstract_lef -edge_detail $core_margin $lef_file.part
file rename -force $lef_file.part $lef_file
