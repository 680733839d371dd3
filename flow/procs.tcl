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

# Legalization of a few cells
# Every other placed cell is locked, so detailed_placement moves only the given cells, and
# is placed again after it
proc legalize_cells {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Clock tree rules
# Read back from a database, the tree's non-default rules make the detailed router count
# their double spacing against the cells' own pins: the unchanged chip showed 4,422
# violations (3,744 of them Metal1 spacing at clock buffers) and none without the rules.
# They are taken off for the router and put back after it, and the wires keep their width.
proc remove_tree_rules {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

proc restore_tree_rules {rules} {
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# Access points of changed cells
# A cell keeps its pin access points through swapMaster and through a move, and the
# global router places the cell's pins by them. For a resized or moved cell they can lie in
# another routing cell than the pins that the detailed router later reaches, and the next
# session reads back routes that miss those pins (RSZ-0074 once repair builds a tree from
# one). The points are cleared, so the global router takes the pins' shapes, and the
# detailed router finds new points. Swapping a cell onto its own master marks its nets for
# the incremental global route again, since a route made during repair from the old points
# would otherwise stand.
proc clear_access_points {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst swapMaster [$inst getMaster]
  }
}
