# Chip ECO, last step: cells whose extracted load is over their capacitance limit get the
# next larger drive of the same function. The ECO's own repair judges a touched net on its
# Steiner estimate and antenna diodes come after it, so a few loads end just over a limit.
# SIZING_STEP=find extracts and lists the cells, SIZING_STEP=apply sizes and routes them,
# since extraction rewrites the wires that the router would then stop on (DRT-1010).
# A larger drive is faster, so it can take hold slack from the paths that it starts: the
# find step times each sized cell's outputs at the fast corner with the new cell, and lists
# every endpoint that then reads less than the ECO's hold margin with the delay cell that
# brings it back above the margin; the apply step puts that delay cell ahead of the
# endpoint. (In the layout of 65d79fc a code store flop sized from sdfrbpq_1 to _2 lost
# 0.113 ns of hold on its scan hop and missed by 0.025 ns at sign-off's Liberty.)

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 8]

# A delay cell ahead of a load pin (further insert_buffer options in args), returned as
# the timer's instance; insert_buffer appends a number to the name given
proc insert_delay {pin cell name args} {
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net {*}$args
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_cells -quiet -of_objects $driver]
  if {[llength $inst] != 1 || ![string match "*${name}*" [get_full_name $inst]]} {
    error "eco sizing: no cell $name ahead of [get_full_name $pin]"
  }
  return $inst
}

# The lists that the find step hands to the apply step, one Tcl list a line
proc write_list {file items} {
  set channel [open $file w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc read_list {file} {
  if {![file exists $file]} {
    error "eco sizing: no list $file"
  }
  set channel [open $file]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

set step [chip_setting SIZING_STEP ""]
if {$step ni {find apply}} {
  error "eco sizing: SIZING_STEP must be find or apply, not '$step'"
}
set list_file $out_dir/eco_sizing.txt
set hold_file $out_dir/eco_sizing_hold.txt
set hold_margin [chip_setting ECO_HOLD_MARGIN 0.06]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

read_db $out_dir/eco.odb
read_chip_libs {slow fast}
set block [ord::get_db_block]

if {$step eq "find"} {
  set sdc_file [chip_setting CHIP_SDC ""]
  if {$sdc_file eq "" || ![file exists $sdc_file]} {
    error "eco sizing: no chip SDC ($sdc_file)"
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Extraction as sign-off reads it: nominal rules, capacitance x1.12 at the slow corner
  set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  set spef_file $out_dir/eco_sizing.spef
  write_spef $spef_file
  set corner_files [write_corner_spefs $spef_file]
  read_spef -corner slow [dict get $corner_files slow]
  read_spef -corner fast [dict get $corner_files fast]
  file delete $spef_file {*}[dict values $corner_files]

  # Violators at the slow corner. Pads face the board and keep their own entries in the
  # sign-off configuration; every other line of the section must be a standard cell's pin.
  set report $report_dir/eco_sizing_drv.rpt
  report_check_types -max_capacitance -violators > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set section 0
  set sizes {}
  set sta_insts {}
  foreach line $lines {
    if {[string match "max capacitance*" $line]} {
      set section 1
      continue
    }
    if {!$section || [regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name pin]} {
      error "eco sizing: unread line in $report: $line"
    }
    # The report gives the timer's name; the database escapes the brackets of a bus bit
    set sta_inst [sta::find_instance $name]
    if {$sta_inst in {NULL {}}} {
      error "eco sizing: no instance $name"
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> function drive]} {
      error "eco sizing: no larger drive for $master ($name)"
    }
    set larger ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $drive && [[ord::get_db] findMaster ${function}_$candidate] ne "NULL"} {
        set larger ${function}_$candidate
        break
      }
    }
    if {$larger eq ""} {
      error "eco sizing: no larger drive for $master ($name)"
    }
    lappend sizes [list $name $master $larger]
    lappend sta_insts $sta_inst
  }
  write_list $list_file $sizes
  stage_log "[llength $sizes] cells over their capacitance limit: $sizes"

  # Hold after sizing, in func, whose checks at the fast corner include the scan data pins.
  # A delay cell placed here has no wire yet; the apply step places it beside its endpoint.
  foreach size $sizes sta_inst $sta_insts {
    replace_cell $sta_inst [lindex $size 2]
  }
  set endpoints {}
  foreach sta_inst $sta_insts {
    foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
      foreach path_end [find_timing_paths -through $pin -path_delay min -slack_max $hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path_end pin]]
        if {$endpoint ni $endpoints} {
          lappend endpoints $endpoint
        }
      }
    }
  }
  unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
  set holds {}
  set index 0
  foreach endpoint $endpoints {
    set pin [sta::find_pin $endpoint]
    set before [get_property $pin slack_min]
    set name sizing_hold_[incr index]
    set delay_inst [insert_delay $pin [lindex $delay_cells 0] $name]
    set chosen ""
    foreach cell $delay_cells {
      replace_cell $delay_inst $cell
      if {[get_property $pin slack_min] >= $hold_margin} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      error "eco sizing: no delay cell brings $endpoint from $before ns above $hold_margin ns of hold"
    }
    set setup [get_property $pin slack_max]
    if {$setup < 0} {
      error "eco sizing: $chosen ahead of $endpoint takes its setup to $setup ns"
    }
    lappend holds [list $endpoint $chosen]
    stage_log "hold after sizing: $endpoint $before ns, $chosen ahead of it gives\
      [get_property $pin slack_min] ns (setup $setup ns)"
  }
  set_dont_use [dont_use_cells]
  write_list $hold_file $holds
  stage_log "[llength $holds] endpoints below $hold_margin ns of hold after sizing get a delay cell"
  exit
}

# Apply: size, legalize with every other cell locked, and route the touched nets again
set sizes [read_list $list_file]
set holds [read_list $hold_file]

global_route -start_incremental
set resized {}
foreach size $sizes {
  if {$size eq ""} {
    continue
  }
  lassign $size name master larger
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco sizing: $name is not a $master"
  }
  $inst swapMaster [[ord::get_db] findMaster $larger]
  lappend resized $inst
}

# Delay cells ahead of the endpoints that sizing took below the hold margin, each at its
# endpoint's pin
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach hold $holds {
  if {$hold eq ""} {
    continue
  }
  lassign $hold endpoint cell
  set pin [sta::find_pin $endpoint]
  if {$pin in {NULL {}}} {
    error "eco sizing: no pin $endpoint"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "eco sizing: no location for $endpoint"
  }
  set inst [insert_delay $pin $cell sizing_hold_[incr index] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  lappend resized [sta::sta_to_db_inst $inst]
}

clear_access_points $resized
legalize_cells $resized

set nets {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set tree_rules [remove_tree_rules]
set drc_file $report_dir/eco_sizing_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
# A rerouted net can break the antenna rule (the layout of aee5bee after sizing one
# flop). This is the last step that routes, so its repair also takes every net within 5%
# of the limit, for the kit's stricter deck.
set rounds [antenna_rounds $drc_file 5]
stage_log "antenna rounds $rounds"
restore_tree_rules $tree_rules
set antennas [check_antennas -report_file $report_dir/eco_sizing_antennas.rpt]

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
stage_log "[expr {[llength $resized] - [llength $holds]}] cells sized, [llength $holds] delay cells for hold,\
  [llength $nets] nets routed again, $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "eco sizing: $violations router and $antennas antenna violations"
}
write_stage $out_dir/eco_sized.odb
