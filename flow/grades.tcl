# One layout serves two parts: 1g25 (1.25 GHz, the grade that the layout closes at) and 1g125 (1.125 GHz).
# The slower part keeps the file names of the releases before the faster one (constraints/pzu_func.sdc).
set grade [setting GRADE 1g25]

proc grade_name {grade} {
  switch -- $grade {
    1g25 { return pzu_1g25 }
    1g125 { return pzu }
  }
  error "unknown speed grade '$grade': 1g25 or 1g125"
}

proc grade_sdc {grade mode} {
  set file $::root_dir/constraints/[grade_name $grade]_$mode.sdc
  if {![file exists $file]} {
    error "grade $grade has no constraints for mode $mode: [file tail $file] is missing"
  }
  return $file
}

# A delivered SDC is named after the part: the 128-key parts by grade, the derivative by its top.
proc view_sdc_name {grade} {
  if {$::top_module ne "pzu"} {
    return $::top_module
  }
  return [grade_name $grade]
}
