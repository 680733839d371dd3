# Flat timing of the chip with the partition's own netlist and parasitics in place, or with
# the partition by its Liberty view for the comparison at the boundary (sta)

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow procs.tcl]

set script_label flat
source [file join [file dirname [info script]] sta_inputs.tcl]

# Cells, SRAMs and pads of one corner, both netlists linked as one design, the chip
# constraints of SIGNOFF_MODE with propagated clocks, and each level's parasitics. The
# chip parasitics may be "none" while the chip is not routed yet.
#   FLAT_LIBERTY     kit (the default) or platform: the standard cells' Liberty
#   FLAT_PARASITICS  nominal (the default), or corner: each SPEF's copy at sign-off's
#                    scaling for the corner, which the finish stages keep beside it
#   FLAT_PARTITION   netlist (the default), or view: the partition by its Liberty view
#                    FLAT_CORR_VIEWS/mahlab_corr_CORNER.lib, as the chip's sign-off reads it
# Returns the partition's instance; ::flat_inputs names the files that were read.
proc read_flat_design {corner} {
  sta::set_thread_count [script_setting FLAT_THREADS 4]
  set liberty [script_setting FLAT_LIBERTY kit]
  set parasitics [script_setting FLAT_PARASITICS nominal]
  set partition [script_setting FLAT_PARTITION netlist]
  if {$parasitics ni {nominal corner} || $partition ni {netlist view}} {
    error "flat: FLAT_PARASITICS '$parasitics' or FLAT_PARTITION '$partition' is unknown"
  }
  switch -- $liberty {
    kit {set libs [corner_libs $corner]}
    platform {set libs [concat [signoff_cells_lib $corner] [corner_libs $corner {srams pads}]]}
    default {error "flat: FLAT_LIBERTY must be kit or platform, not '$liberty'"}
  }
  if {$partition eq "view"} {
    lappend libs [file join [script_setting FLAT_CORR_VIEWS] mahlab_corr_$corner.lib]
  }
  if {$parasitics eq "corner"} {
    define_corners $corner
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      error "flat: no Liberty $lib"
    }
    if {$parasitics eq "corner"} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
  set ::flat_inputs [dict create cells_liberty [lindex $libs 0] \
    cells_revision [liberty_revision [lindex $libs 0]] partition $partition]
  if {$partition eq "view"} {
    dict set ::flat_inputs corr_view [lindex $libs end]
  }

  set chip_netlist [script_file FLAT_CHIP_NETLIST]
  set netlists [list $chip_netlist]
  if {$partition eq "netlist"} {
    set netlists [list [script_file FLAT_CORR_NETLIST] $chip_netlist]
  }
  set text [captured {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design mahlab_chip
  }]
  check_link $text "the netlists do not link cleanly"

  set corr_instance [script_setting FLAT_CORR_INSTANCE u_core/u_corr]
  set corr_cell [get_cells -quiet $corr_instance]
  if {[llength $corr_cell] != 1 || [get_property $corr_cell ref_name] ne "mahlab_corr"} {
    error "flat: no instance $corr_instance of mahlab_corr"
  }

  # The same checks as the flow: a constraint that matches nothing stops the run
  read_constraints [file join $::project_root constraints mahlab_chip.sdc]
  set_propagated_clock [all_clocks]

  # Parasitics after the constraints, so that the SDC's loads are not read against
  # wires that are already annotated. Estimated chip wires have no corner copies.
  set chip_spef [script_setting FLAT_CHIP_SPEF]
  set chip_estimated [script_setting FLAT_CHIP_SPEF_ESTIMATED 0]
  set text [captured {
    if {$chip_spef ne "none"} {
      set chip_parasitics $parasitics
      if {$chip_estimated} {
        set chip_parasitics nominal
      }
      dict set ::flat_inputs chip_spef [read_level_spef [script_file FLAT_CHIP_SPEF] $corner $chip_parasitics {}]
    }
    if {$partition eq "netlist"} {
      dict set ::flat_inputs corr_spef [read_level_spef [script_file FLAT_CORR_SPEF] $corner $parasitics \
        [list -path $corr_instance]]
    }
  }]
  # A SPEF line that the netlists do not match is counted as a miss, and the run goes
  # on so that the figures can still be read
  set ::parasitic_warnings 0
  set ::parasitic_note ""
  if {[regexp {Error} $text]} {
    puts -nonewline $text
    error "flat: the parasitics can not be read"
  }
  if {[regexp {Warning} $text]} {
    puts -nonewline $text
    set ::parasitic_warnings [regexp -all {Warning} $text]
    set ::parasitic_note "$::parasitic_warnings SPEF lines do not match the netlists"
    set clashes {}
    foreach {-> name} [regexp -all -inline {pin (\S+):\S+ not found} $text] {
      if {[llength [get_cells -quiet $name]] && [llength [get_nets -quiet $name]]} {
        lappend clashes $name
      }
    }
    if {[llength $clashes]} {
      append ::parasitic_note ": [llength [lsort -unique $clashes]] instances have a net's name (such as\
        [lindex $clashes 0]), so the SPEF's nodes on those nets read as pins of the instances"
    }
  }
  return $corr_instance
}

# One level's parasitics: the nominal file, or its copy at sign-off's scaling for the
# corner (the typical corner reads the nominal file, as sign-off does). Returns the file
# and the capacitance unit that its header gives.
# The session holds one corner, and both levels are read without -corner: with it, the
# partition's file took the place of the chip's, and 35,332 chip drivers were left
# without parasitics.
proc read_level_spef {spef_file corner parasitics options} {
  if {$parasitics eq "corner" && [dict exists $::spef_corner_units $corner]} {
    set spef_file [corner_spef $spef_file $corner]
  }
  read_spef {*}$options $spef_file
  return [list $spef_file [spef_capacitance_unit $spef_file]]
}

# The revision line of a Liberty file's header
proc liberty_revision {lib_file} {
  set channel [open $lib_file]
  set header [read $channel 4000]
  close $channel
  if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $header -> revision]} {
    return unknown
  }
  return $revision
}

# Drivers without parasitics, and those among them that drive a load. The listing
# gives each driver one space in, and the loads below a partly annotated driver two.
# Chip ports and the pads' outside pins drive only the bond pad and the board, whose
# load the SDC sets, so they are left out.
proc parasitic_gaps {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set partial 0
  set loaded {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set section full
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {$section eq "full" && [regexp {^ (\S.*)$} $line -> name]} {
      if {[llength [get_ports -quiet $name]]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "flat: unannotated driver $name is not in the design"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_ports -quiet [get_full_name $net]]]} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && ([$other is_load] || [$other is_hierarchical])} {
          lappend loaded $name
          break
        }
      }
    }
  }
  return [list $unannotated $partial $loaded]
}

# The rest runs only when this file is the script itself
if {[info exists ::flat_library]} {
  return
}

set corner [script_setting FLAT_CORNER]
set mode [script_setting SIGNOFF_MODE]
set report_file [script_setting FLAT_REPORT]
set summary_file [script_setting FLAT_SUMMARY]
set boundary_file [script_setting FLAT_BOUNDARY]
file mkdir [file dirname $report_file]
set start [clock seconds]
set corr_instance [read_flat_design $corner]
set partition [dict get $::flat_inputs partition]

# Constraint checks, as in the flow
set unclean [string trim [captured {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}]]

# Without chip parasitics every chip net is a gap, so only the counts are kept
if {[script_setting FLAT_CHIP_SPEF] eq "none"} {
  set text [captured {report_parasitic_annotation}]
  regexp {Found (\d+) unannotated} $text -> unannotated
  regexp {Found (\d+) partially} $text -> partial
  set loaded_gaps {}
} else {
  lassign [parasitic_gaps] unannotated partial loaded_gaps
}

# Path classes, by the register instances of each level. Paths inside the top also
# start and end at the chip ports. On the partition's view, the paths into the partition
# end at its input pins, and there is no path inside it.
set boundary_in [get_pins $corr_instance/* -filter "direction == input"]
set boundary_out [get_pins $corr_instance/* -filter "direction == output"]
set corr_registers {}
set top_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {$name eq $corr_instance || [string first $corr_instance/ $name] == 0} {
    lappend corr_registers $register
  } else {
    lappend top_registers $register
  }
}
set into [expr {$partition eq "view" ? "-to" : "-through"}]
set classes [list \
  into_partition [list $into $boundary_in] \
  out_of_partition [list -through $boundary_out]]
if {$partition eq "netlist"} {
  lappend classes inside_partition [list -from $corr_registers -to $corr_registers]
}
lappend classes inside_top [list -from [concat $top_registers [all_inputs]] -to [concat $top_registers [all_outputs]]]

# Worst path of a class: slack, startpoint and endpoint
proc worst_path {delay arguments {digits 3}} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {none - -}
  }
  return [list [format %.${digits}f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set summary [dict create mode $mode corner $corner partition $partition \
  cells_liberty [dict get $::flat_inputs cells_liberty] cells_revision [dict get $::flat_inputs cells_revision] \
  chip_netlist [script_setting FLAT_CHIP_NETLIST] chip_spef [script_setting FLAT_CHIP_SPEF] \
  corr_netlist [script_setting FLAT_CORR_NETLIST] corr_spef [script_setting FLAT_CORR_SPEF] \
  setup_wns [format %.3f [worst_slack -max]] setup_tns [format %.3f [total_negative_slack -max]] \
  hold_wns [format %.3f [worst_slack -min]] hold_tns [format %.3f [total_negative_slack -min]] \
  setup_violations [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
  hold_violations [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
  unclean_constraint_lines [expr {$unclean eq "" ? 0 : [llength [split $unclean "\n"]]}] \
  unannotated_drivers $unannotated loaded_unannotated_drivers [llength $loaded_gaps] \
  partially_annotated_drivers $partial parasitic_warnings $::parasitic_warnings]
foreach {class arguments} $classes {
  foreach {delay check} {max setup min hold} {
    lassign [worst_path $delay $arguments] slack from to
    dict set summary ${class}_${check} $slack
    dict set summary ${class}_${check}_from $from
    dict set summary ${class}_${check}_to $to
  }
}
foreach {key level} {chip_spef chip corr_spef corr} {
  if {[dict exists $::flat_inputs $key]} {
    lassign [dict get $::flat_inputs $key] spef_file unit
    dict set summary ${level}_spef_read $spef_file
    dict set summary ${level}_spef_unit $unit
  }
}
if {$partition eq "view"} {
  dict set summary corr_view [dict get $::flat_inputs corr_view]
}

# Worst setup and hold through each boundary pin, to set the flat layout beside the chip
# on the partition's view pin by pin
set channel [open $boundary_file.tmp w]
foreach pin [concat $boundary_in $boundary_out] {
  set direction [get_property $pin direction]
  set through [expr {$direction eq "input" ? $into : "-through"}]
  foreach {delay check} {max setup min hold} {
    puts $channel [join [concat [list [get_full_name $pin] $direction $check] \
      [worst_path $delay [list $through $pin] 4]] "\t"]
  }
}
close $channel
file rename -force $boundary_file.tmp $boundary_file
dict set summary run_time_s [expr {[clock seconds] - $start}]

# Report: summary, then the worst paths of every class and of every path group
set channel [open $report_file w]
puts $channel "Flat timing, mode $mode, corner $corner"
if {[dict get $summary chip_spef] eq "none"} {
  puts $channel "Development run: the chip netlist has no parasitics, only the partition's."
} elseif {[script_setting FLAT_CHIP_SPEF_ESTIMATED 0]} {
  puts $channel "Development run: the chip's wires are estimated from placement."
}
puts $channel ""
dict for {key value} $summary {
  puts $channel [format "%-36s %s" $key $value]
}
if {$::parasitic_note ne ""} {
  puts $channel "\nParasitics: $::parasitic_note"
}
if {$unclean ne ""} {
  puts $channel "\nConstraint check\n$unclean"
}
if {[llength $loaded_gaps]} {
  puts $channel "\nLoaded drivers without parasitics (first 50)"
  foreach name [lrange $loaded_gaps 0 49] {
    puts $channel "  $name"
  }
}
foreach {class arguments} $classes {
  foreach delay {max min} {
    puts $channel "\n[string repeat = 80]\n$class, path_delay $delay\n[string repeat = 80]"
    puts $channel [captured {
      report_checks -path_delay $delay {*}$arguments -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }]
  }
}
foreach delay {max min} {
  puts $channel "\n[string repeat = 80]\nAll path groups, path_delay $delay\n[string repeat = 80]"
  puts $channel [captured {
    report_checks -path_delay $delay -group_path_count 2 -format full_clock_expanded -digits 3
  }]
}
close $channel

set channel [open $summary_file.tmp w]
dict for {key value} $summary {
  puts $channel "$key\t$value"
}
close $channel
file rename -force $summary_file.tmp $summary_file
puts "flat: $mode $corner setup [dict get $summary setup_wns] hold [dict get $summary hold_wns],\
  [dict get $summary run_time_s] s"
