# Chip ECO, last step: cells whose extracted load is over their capacitance limit get the
# next larger drive of the same function. The ECO's own repair judges a touched net on its
# Steiner estimate and antenna diodes come after it, so a few loads end just over a limit.
# SIZING_STEP=find extracts and lists the cells, SIZING_STEP=apply sizes and routes them,
# since extraction rewrites the wires that the router would then stop on (DRT-1010).

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 8]

set step [chip_setting SIZING_STEP ""]
if {$step ni {find apply}} {
  error "eco sizing: SIZING_STEP must be find or apply, not '$step'"
}
set list_file $out_dir/eco_sizing.txt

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
  }
  set channel [open $list_file w]
  foreach size $sizes {
    puts $channel $size
  }
  close $channel
  stage_log "[llength $sizes] cells over their capacitance limit: $sizes"
  exit
}

# Apply: size, legalize with every other cell locked, and route the touched nets again
if {![file exists $list_file]} {
  error "eco sizing: no list $list_file"
}
set channel [open $list_file]
set sizes [split [string trim [read $channel]] "\n"]
close $channel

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
stage_log "[llength $resized] cells sized, [llength $nets] nets routed again, $violations router violations,\
  $antennas antenna violations"
if {$violations || $antennas} {
  error "eco sizing: $violations router and $antennas antenna violations"
}
write_stage $out_dir/eco_sized.odb
