# Chip ECO on the routed database: one sign-off mode a session (SIGNOFF_MODE), timed on
# extracted parasitics, repaired, placed and routed incrementally

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 4]
set start [clock seconds]

set mode [chip_setting SIGNOFF_MODE ""]
if {$mode ni {func shift bist}} {
  error "eco: SIGNOFF_MODE must be func, shift or bist, not '$mode'"
}
set session [chip_setting ECO_SESSION $mode]
set input_db [chip_setting ECO_INPUT ""]
set output_db [chip_setting ECO_OUTPUT ""]
set figure_file $report_dir/eco_$session.txt
file delete -force $figure_file

read_db $input_db
read_chip_libs {slow fast}
set block [ord::get_db_block]

# Names
# The SPEF names instances and nets alike, so an instance named like a net (the clock
# trunk's delay stages) takes a suffix. The netlist that finish writes keeps the names.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
stage_log "$renamed instances renamed apart from nets"

# Constraints of this session's mode
set sdc_file [chip_setting CHIP_SDC ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  error "eco: no chip SDC ($sdc_file)"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use [dont_use_cells]

# New wires are estimated per micron as at global route
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -resistance 2.07e-3 -capacitance 1.73e-4
}

# Parasitics
# The extraction is the finish stage's, with the kit's OpenRCX rules at nominal. Sign-off
# reads it with the capacitance unit at 1.12 pF for the slow corner and 0.88 pF for the fast
# one, so the corner copies here carry the same units. Extraction rewrites the wires that it
# reads, and the detailed router then stops on them (DRT-1010), so a session that extracts
# only reports, and a repair session reads the copies that an earlier session wrote.
set spef_file [chip_setting ECO_SPEF ""]
set extract [chip_setting ECO_EXTRACT 0]
if {$extract && $output_db ne ""} {
  error "eco: a session either extracts or repairs"
}
if {$extract} {
  set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
  write_corner_spefs $spef_file
}
read_corner_spefs $spef_file

# Figures of the mode at both corners, kept as "stage key value" lines
proc record_figures {stage} {
  set channel [open $::figure_file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      puts $channel "$stage ${check}_wns_$corner [sta::format_time [sta::worst_slack_scene $scene $side] 3]"
      puts $channel "$stage ${check}_tns_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]"
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts $channel "$stage ${check}_endpoints_$corner $failing"
    }
  }
  puts $channel "$stage slew_violations [sta::max_slew_violation_count]"
  puts $channel "$stage capacitance_violations [sta::max_capacitance_violation_count]"
  puts $channel "$stage fanout_violations [sta::max_fanout_violation_count]"
  puts $channel "$stage cells [llength [$::block getInsts]]"
  close $channel
}

# The fanout count crashes unless a fanout report has run first in the session
proc report_paths {stage} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 3 > $::report_dir/eco_${::session}_${stage}_setup_slow.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -digits 3 > $::report_dir/eco_${::session}_${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/eco_${::session}_${stage}_drv.rpt
}

# Summary of every session of the stage, written by its last session
proc read_figures {session} {
  set file_name $::report_dir/eco_$session.txt
  if {![file exists $file_name]} {
    error "eco: no figures of session $session ($file_name)"
  }
  set figures [dict create]
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      dict set figures [lindex $line 0]:[lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
  return $figures
}

proc write_summary {repair_sessions} {
  set channel [open $::report_dir/eco.rpt w]
  puts $channel "Chip ECO: sign-off modes timed on extracted parasitics (slow corner C x1.12, fast x0.88)"
  puts $channel ""
  puts $channel [format "%-6s %-5s %-6s %10s %10s %6s   %10s %10s %6s" mode corner check \
    "WNS before" "TNS before" count "WNS after" "TNS after" count]
  foreach mode {func shift bist} {
    set before [read_figures ${mode}_before]
    set after [read_figures ${mode}_after]
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set row [list $mode $corner $check]
        foreach figures [list $before $after] {
          foreach key {wns tns endpoints} {
            lappend row [dict get $figures timing:${check}_${key}_$corner]
          }
        }
        puts $channel [format "%-6s %-5s %-6s %10s %10s %6s   %10s %10s %6s" {*}$row]
      }
    }
  }
  set between [read_figures shift_after_func]
  puts $channel ""
  set first [read_figures func_between]
  puts $channel "func after its first session: setup WNS [dict get $first timing:setup_wns_slow],\
    TNS [dict get $first timing:setup_tns_slow] (slow), [dict get $first timing:slew_violations] slew and\
    [dict get $first timing:capacitance_violations] capacitance violators"
  puts $channel "shift between the func and shift sessions:\
    hold WNS [dict get $between timing:hold_wns_slow] (slow), [dict get $between timing:hold_wns_fast] (fast),\
    setup WNS [dict get $between timing:setup_wns_slow] (slow)"
  set shifted [read_figures func_after_shift]
  puts $channel "func between the shift and final sessions: setup WNS [dict get $shifted timing:setup_wns_slow],\
    TNS [dict get $shifted timing:setup_tns_slow] (slow), hold WNS [dict get $shifted timing:hold_wns_fast] (fast)"
  set electrical [read_figures func_after_final]
  puts $channel "func between the two final sessions: setup WNS [dict get $electrical timing:setup_wns_slow],\
    hold WNS [dict get $electrical timing:hold_wns_fast] (fast), [dict get $electrical timing:slew_violations] slew and\
    [dict get $electrical timing:capacitance_violations] capacitance violators"
  puts $channel ""
  set before [read_figures func_before]
  set after [read_figures func_after]
  puts $channel [format "%-24s %8s %8s" "func, both corners" before after]
  foreach key {slew_violations capacitance_violations fanout_violations cells} {
    puts $channel [format "%-24s %8s %8s" $key [dict get $before timing:$key] [dict get $after timing:$key]]
  }
  puts $channel ""
  set keys {cells_added cells_resized cells_removed nets_rerouted hold_calls electrical_sram_inputs
    electrical_sram_outputs electrical_signal_nets electrical_clock_nets electrical_clock_buffers
    router_violations antenna_violations antenna_rounds sram_diodes corr_diodes sram_ratio_before
    sram_ratio_after seconds}
  set row {}
  foreach session $repair_sessions {
    lappend row [format %8s $session]
  }
  puts $channel [format "%-20s %s" "repair session" [join $row]]
  foreach key $keys {
    set row {}
    foreach session $repair_sessions {
      lappend row [format %8s [dict get [read_figures $session] eco:$key]]
    }
    puts $channel [format "%-20s %s" $key [join $row]]
  }
  puts $channel ""
  set total 0
  foreach file_name [glob $::report_dir/eco_*.txt] {
    incr total [dict get [read_figures [string range [file rootname [file tail $file_name]] 4 end]] eco:seconds]
  }
  puts $channel "run time of the stage $total s, summed over its sessions"
  close $channel
  puts [exec cat $::report_dir/eco.rpt]
}

if {$output_db eq ""} {
  report_paths timing
  record_figures timing
  set channel [open $figure_file a]
  puts $channel "eco seconds [expr {[clock seconds] - $start}]"
  close $channel
  puts [exec cat $figure_file]
  set summary [chip_setting ECO_SUMMARY ""]
  if {$summary ne ""} {
    write_summary $summary
  }
  exit
}

# Snapshot of every instance and of every signal net's pins, to find what repair touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# repair_design estimates the nets that it touches on Steiner trees, and repair_timing, on a
# routed design, on their global routes, from which it also builds its buffer trees. The
# other nets keep their extracted parasitics. The incremental start does not read the
# saved global routes back, so they are read here. Without them repair_timing found an
# empty route for every net that the session had not routed again, passed over most of
# them and stopped where a load shared its driver's routing cell (RSZ-0074).
set repair_start [clock seconds]
global_route -start_incremental
if {![grt::have_routes]} {
  error "eco: no global routes saved in $input_db"
}
est::set_parasitics_src placement

# Electrical repair
# repair_design judges a net on its Steiner estimate, which reads under the limit on the
# long nets where the extraction is over it, so the final func session mends those pins
# directly. An SRAM input over 90% of the macro's slew limit gets a buffer beside it, an
# SRAM output over 90% of its load limit a buffer that takes its loads, and a cell's net
# over 90% of the cells' slew limit a buffer at its driver. A clock net with more than eight
# loads, or with a register clock pin over 0.19 ns at the slow corner (the typical corner
# reads about 1.35 to 1.75 times less, against its limit of 150 ps), is split by location
# among copies of its buffer or buffers behind it.
set sram_slew_limit 0.5952
set cell_slew_limit 2.507
set sram_load_limit 0.064
set clock_slew_limit 0.19

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_load {net_name} {
  sta::redirect_string_begin
  report_net -scene slow -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "eco: no load in the report of $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# A point 4 um outside the macro edge that is nearest to the pin
proc beside_macro {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set margin [expr {4 * [$::block getDbUnitsPerMicron]}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  return [microns $x $y]
}

proc microns {x y} {
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc sta_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# Groups of at most eight loads spanning at most 150 um (half perimeter), by halving the
# longer side of the group's box
proc split_loads {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {150 * [$::block getDbUnitsPerMicron]}]
  if {[llength $iterms] <= 8 && $dx + $dy <= $span || [llength $iterms] == 1} {
    return [list $iterms]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc distance {point iterms} {
  lassign $point px py
  lassign [centre $iterms] x y
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# The driver keeps the group nearest to it, if that group lies within 100 um, and a copy of
# the driver, on the same input net, takes each other group. Where the input net would pass
# eight loads, where its driver is not a buffer at least as strong as the copy, or where the
# driver is far from every group, each group gets a buffer of the same cell behind the
# driver instead. (Copies on the output of a clock gate, sg13g2_slgcp_1, left it driving
# 0.2 pF of wire to three leaf buffers across the solver: 1.04 ns at the slow corner, and
# 3.59 ns of insertion at map 0's read registers in the layout of 57aaec7.)
proc split_clock_net {net} {
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [split_loads $loads]
  if {[llength $groups] < 2 && [distance [$driver getLocation] [lindex $groups 0]] <= 100 * [$::block getDbUnitsPerMicron]} {
    return 0
  }
  set origin [$driver getLocation]
  set groups [lsort -command [list apply {{origin a b} {
    expr {[distance $origin $a] - [distance $origin $b]}
  }} $origin] $groups]
  set input_net [[$driver findITerm A] getNet]
  set input_loads 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr input_loads
    }
  }
  set near [expr {[distance $origin [lindex $groups 0]] <= 100 * [$::block getDbUnitsPerMicron]}]
  set strong 0
  set input_driver [$input_net getFirstOutput]
  if {$input_driver ne "NULL" && [regexp {^sg13g2_buf_(\d+)$} [[[$input_driver getInst] getMaster] getName] -> input_drive]
      && [regexp {^sg13g2_buf_(\d+)$} [$master getName] -> drive] && $input_drive >= $drive} {
    set strong 1
  }
  set copy [expr {$near && $strong && $input_loads + [llength $groups] - 1 <= 8}]
  if {$copy} {
    set groups [lrange $groups 1 end]
  }
  foreach group $groups {
    set name clock_split_[incr ::clock_splits]
    lassign [centre $group] x y
    if {$copy} {
      set inst [odb::dbInst_create $::block $master $name]
      [$inst findITerm A] connect $input_net
      set new_net [odb::dbNet_create $::block ${name}_net]
      $new_net setSigType CLOCK
      [$inst findITerm X] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      set pins {}
      foreach iterm $group {
        lappend pins [sta_pin $iterm]
      }
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell [$master getName] \
        -location [microns $x $y] -buffer_name $name -net_name ${name}_net
    }
  }
  stage_log "clock net [$net getName]: [llength $loads] loads in [llength $groups] new groups\
    ([expr {$copy ? "copies of" : "buffers behind"}] [$driver getName])"
  return [llength $groups]
}

set electrical [chip_setting ECO_ELECTRICAL 0]
if {$electrical && $mode eq "shift"} {
  error "eco: electrical repair runs in func"
}
set electrical_counts [dict create sram_inputs 0 sram_outputs 0 signal_nets 0 clock_nets 0 clock_buffers 0]
if {$electrical} {
  set sram_inputs {}
  set sram_outputs {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > 0.9 * $sram_slew_limit} {
          lappend sram_inputs $iterm
        }
      } elseif {[$iterm isOutputSignal] && [net_load [get_full_name [get_nets -of_objects [sta_pin $iterm]]]] > 0.9 * $sram_load_limit} {
        lappend sram_outputs $iterm
      }
    }
  }

  set signal_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"
        || ![string match CORE* [[[$driver getInst] getMaster] getType]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > 0.9 * $cell_slew_limit} {
          lappend signal_nets $net
          break
        }
      }
    }
  }

  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $clock_nets} {
        lappend clock_nets [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8 && $net ni $clock_nets} {
      lappend clock_nets $net
    }
  }

  set index 0
  foreach iterm $sram_inputs {
    set name sram_input_[incr index]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list [sta_pin $iterm]] \
      -buffer_cell sg13g2_buf_4 -location [beside_macro $iterm] -buffer_name $name -net_name ${name}_net
  }
  set index 0
  foreach iterm $sram_outputs {
    set name sram_output_[incr index]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [sta_loads [$iterm getNet]] \
      -buffer_cell sg13g2_buf_4 -location [beside_macro $iterm] -buffer_name $name -net_name ${name}_net
  }
  set index 0
  foreach net $signal_nets {
    set name signal_slew_[incr index]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -net [$net getName] -load_pins [sta_loads $net] -buffer_cell sg13g2_buf_4 \
      -location [microns $x $y] -buffer_name $name -net_name ${name}_net
  }
  set ::clock_splits 0
  set split_nets 0
  foreach net $clock_nets {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [split_clock_net $net]} {
      incr split_nets
    } else {
      stage_log "clock net [$net getName] not split (driver [[$driver getMaster] getName])"
    }
  }
  dict set electrical_counts sram_inputs [llength $sram_inputs]
  dict set electrical_counts sram_outputs [llength $sram_outputs]
  dict set electrical_counts signal_nets [llength $signal_nets]
  dict set electrical_counts clock_nets $split_nets
  dict set electrical_counts clock_buffers $::clock_splits
  stage_log "electrical repair: $electrical_counts"
}

# Slew, capacitance and setup are judged in func and bist alike, whose constraints are the
# same. Hold is repaired in every mode, with a margin of 0.06 ns: at 0.03 ns the layout of
# bd786a5 kept +0.009 ns in the flow and +0.036 ns at sign-off in shift at the fast corner,
# below the 0.05 ns that the chip is to keep.
# A session after the electrical repair sizes cells only. Rebuffering there stopped on
# RSZ-0074 when these sessions were set up (run chip_signoff_eco), before the sessions read
# their global routes back, and it has not been tried since.
set setup_options {}
if {![chip_setting ECO_SETUP_BUFFERING 1]} {
  lappend setup_options -skip_buffering
}
if {$mode ne "shift"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin [chip_setting ECO_SETUP_MARGIN 0.0] -max_passes 4 {*}$setup_options
}

# Hold repair may take the delay cells, which the other repairs leave alone. With buffers
# alone, one call left the shift mode's SPI request paths at -0.48 ns (RSZ-0064), so it
# is called again while any hold check fails, at most three times.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
set hold_calls 0
while {$hold_calls < 3} {
  repair_timing -hold -hold_margin [chip_setting ECO_HOLD_MARGIN 0.06]
  incr hold_calls
  if {[sta::worst_slack_cmd min] >= 0} {
    break
  }
}
set_dont_use [dont_use_cells]
stage_log "repair [expr {[clock seconds] - $repair_start}] s"

# Antenna diodes
source [file join [file dirname [info script]] sram_antennas.tcl]

# Repair can buffer a net into the partition and leave the diode that routing put at the
# partition's input on the driver's side, so an input whose net has no diode gets one
set corr_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mahlab_corr"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [has_diode $net]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    add_diode corr_antenna_${session}_[incr corr_diodes] $net $x $y
  }
}

# An SRAM input at or above the threshold gets a diode beside the macro. The ratios are
# read on the wires that the session started from, and the router wires the diode with
# the rest of the net.
set sram_before [sram_antenna_ratios]
set sram_diodes [dict create]
proc place_sram_diodes {ratios} {
  set dbu [$::block getDbUnitsPerMicron]
  set placed {}
  dict for {pin ratio} $ratios {
    if {[lindex $ratio 0] < $::sram_antenna_threshold || [dict exists $::sram_diodes $pin]} {
      continue
    }
    set iterm [sram_iterm $pin]
    lassign [beside_macro $iterm] x y
    set name sram_antenna_${::session}_[expr {[dict size $::sram_diodes] + 1}]
    add_diode $name [$iterm getNet] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set ::sram_diodes $pin $name
    lappend placed $pin
  }
  return $placed
}
place_sram_diodes $sram_before
stage_log "antenna diodes: [dict size $sram_diodes] at SRAM inputs, $corr_diodes at partition inputs"

# Placement. Only new and resized cells move. Hold repair legalizes the whole block and
# can move other cells too.
set new_cells {}
set resized_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend new_cells $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  } elseif {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $inst
  }
}
clear_access_points [concat $resized_cells $moved_cells]
legalize_cells [concat $new_cells $resized_cells]
stage_log "[llength $moved_cells] cells moved by repair"
set added [llength $new_cells]
set resized [llength $resized_cells]
set removed [expr {[dict size $masters_before] - ([llength [$block getInsts]] - $added)}]

# Wires of every net whose pins changed go, and the global router routes those nets again
set rerouted 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_${session}_congestion.rpt
stage_log "$added cells added, $resized resized, $removed removed, $rerouted nets routed again"

set tree_rules [remove_tree_rules]

# Detailed route, with antenna repair at most four times
set route_start [clock seconds]
set drc_file $report_dir/eco_${session}_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1

# A net that this session routed again can bring an SRAM input over the threshold. Its
# diode is placed and routed in one more incremental round, with every other cell locked.
set late [dict filter [sram_antenna_ratios] script {pin ratio} {
  expr {[lindex $ratio 0] >= $sram_antenna_threshold && ![dict exists $sram_diodes $pin]}
}]
if {[dict size $late]} {
  global_route -start_incremental
  place_sram_diodes $late
  legalize_cells [lmap pin [dict keys $late] {$block findInst [dict get $sram_diodes $pin]}]
  foreach pin [dict keys $late] {
    set wire [[[sram_iterm $pin] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
}
stage_log "[dict size $late] SRAM inputs over the threshold after the first detailed route"

set rounds [antenna_rounds $drc_file]
set antennas [check_antennas -report_file $report_dir/eco_${session}_antennas.rpt]
stage_log "detailed route [expr {[clock seconds] - $route_start}] s, antenna rounds $rounds"

restore_tree_rules $tree_rules

# SRAM input ratios on the new wires
set sram_after [sram_antenna_ratios]
set channel [open $report_dir/eco_${session}_sram_antennas.rpt w]
puts $channel "SRAM inputs at a cumulative antenna ratio of $sram_antenna_floor or more, before and after\
  this session (limit $sram_antenna_limit, diode from $sram_antenna_threshold)"
puts $channel [format "%-40s %-30s %8s %-9s %8s %-9s %s" pin net before layer after layer diode]
set worst_before 0.0
set worst_after 0.0
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $sram_before] [dict keys $sram_after]]]] {
  set iterm [sram_iterm $pin]
  set before [expr {[dict exists $sram_before $pin] ? [dict get $sram_before $pin] : {- -}}]
  set after [dict get [net_sram_ratios [$iterm getNet] 0] $pin]
  set diode [expr {[dict exists $sram_diodes $pin] ? [dict get $sram_diodes $pin] : "-"}]
  puts $channel [format "%-40s %-30s %8s %-9s %8.1f %-9s %s" $pin [[$iterm getNet] getName] \
    [expr {[lindex $before 0] eq "-" ? "-" : [format %.1f [lindex $before 0]]}] [lindex $before 1] \
    [lindex $after 0] [lindex $after 1] $diode]
  if {[lindex $before 0] ne "-"} {
    set worst_before [expr {max($worst_before, [lindex $before 0])}]
  }
  set worst_after [expr {max($worst_after, [lindex $after 0])}]
}
close $channel
stage_log "SRAM input antenna ratio at most [format %.1f $worst_before] before, [format %.1f $worst_after] after"

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

set channel [open $figure_file a]
puts $channel "eco cells_added $added"
puts $channel "eco cells_resized $resized"
puts $channel "eco cells_removed $removed"
puts $channel "eco nets_rerouted $rerouted"
puts $channel "eco router_violations $violations"
puts $channel "eco antenna_violations $antennas"
puts $channel "eco antenna_rounds $rounds"
puts $channel "eco hold_calls $hold_calls"
puts $channel "eco sram_diodes [dict size $sram_diodes]"
puts $channel "eco corr_diodes $corr_diodes"
puts $channel "eco sram_ratio_before [format %.1f $worst_before]"
puts $channel "eco sram_ratio_after [format %.1f $worst_after]"
dict for {key value} $electrical_counts {
  puts $channel "eco electrical_$key $value"
}
close $channel

write_stage $output_db

set channel [open $figure_file a]
puts $channel "eco seconds [expr {[clock seconds] - $start}]"
close $channel
puts [exec cat $figure_file]

if {$violations > 0} {
  error "eco: $violations router violations remain (see $drc_file)"
}
