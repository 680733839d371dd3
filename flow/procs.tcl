# Procedures shared by the layout stages of both levels

# Sign-off's standard-cell Liberty for a corner of common.tcl: the flow platform's copy
# (revision 0.1.3), where synthesis and the repairs read the kit's own (revision 0.1.4)
proc signoff_cells_lib {corner} {
  lassign [dict get $::corner_suffix $corner] cells
  set lib_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  if {![file exists $lib_file]} {
    error "flow: no standard-cell Liberty $lib_file"
  }
  return $lib_file
}

# Corner parasitics
# Sign-off reads the nominal extraction with the capacitance unit at 1.12 pF for the slow
# corner and 0.88 pF for the fast one. Both copies are written beside the nominal file as
# NAME_slow.spef and NAME_fast.spef, and their paths are returned as a corner list.
set spef_corner_units {slow 1.12 fast 0.88}

proc write_corner_spefs {spef_file} {
  set channel [open $spef_file]
  set text [read $channel]
  close $channel
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
    error "parasitics: no single '*C_UNIT 1 PF' line in $spef_file"
  }
  set files {}
  foreach {corner unit} $::spef_corner_units {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled
    set corner_file [file rootname $spef_file]_$corner.spef
    set channel [open $corner_file.tmp w]
    puts -nonewline $channel $scaled
    close $channel
    file rename -force $corner_file.tmp $corner_file
    lappend files $corner $corner_file
  }
  return $files
}

# Reads the corner copies of spef_file, written by write_corner_spefs, one per corner
proc read_corner_spefs {spef_file {options {}}} {
  foreach corner [dict keys $::spef_corner_units] {
    read_spef -corner $corner {*}$options [corner_spef $spef_file $corner]
  }
}

# The path of one corner's copy of spef_file, once its header shows sign-off's unit for
# that corner
proc corner_spef {spef_file corner} {
  set corner_file [file rootname $spef_file]_$corner.spef
  if {![file exists $corner_file]} {
    error "parasitics: no $corner_file"
  }
  set unit [spef_capacitance_unit $corner_file]
  if {$unit != [dict get $::spef_corner_units $corner]} {
    error "parasitics: $corner_file has '*C_UNIT $unit PF', not sign-off's\
      [dict get $::spef_corner_units $corner] PF for the $corner corner"
  }
  return $corner_file
}

# The capacitance unit in a SPEF header, in pF
proc spef_capacitance_unit {spef_file} {
  set channel [open $spef_file]
  set unit ""
  while {$unit eq "" && [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*C_UNIT (\S+) PF$} $line -> unit
  }
  close $channel
  if {![string is double -strict $unit]} {
    error "parasitics: no capacitance unit in pF in the header of $spef_file"
  }
  return $unit
}
