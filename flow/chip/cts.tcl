# Chip clock tree: a buffered trunk from the clock pad to the root gates, the tree
# builder below them, then setup and hold repair with the tree in place

source [file join [file dirname [info script]] views.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 8]

read_db $out_dir/place.odb
read_chip_libs {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sdc_file [chip_setting CHIP_SDC ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  error "cts: no chip SDC ($sdc_file)"
}
read_sdc $sdc_file

# Same wire figures as placement
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use [dont_use_cells]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc microns {x y} {
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# A buf_16 at (x, y) in front of the given loads; returns its input pin. The trunk uses no
# cell of the tree builder's list, because the builder skips every net that already holds
# one of its own buffers. Names carry no hierarchy, since insert_buffer adds the module's
# own and the SPEF writer would add it a second time.
proc trunk_buffer {loads x y name {cell sg13g2_buf_16}} {
  set net [[lindex $loads 0] getNet]
  set pins {}
  foreach iterm $loads {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location [microns $x $y] -buffer_name $name -net_name ${name}_net
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  lappend ::trunk_cells $buffer
  return [$buffer findITerm A]
}

# Groups of at most eight sinks, cut along y, each with a buffer at its centre
proc buffer_groups {sinks prefix} {
  if {![llength $sinks]} {
    return {}
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [pin_xy $a] 1] - [lindex [pin_xy $b] 1]}
  }}} $sinks]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set inputs {}
  set index 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    lassign [centroid $group] x y
    lappend inputs [trunk_buffer $group $x $y ${prefix}_[incr index]]
  }
  return $inputs
}

set corr {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mahlab_corr"} {
    set corr $inst
  }
}
if {$corr eq ""} {
  error "cts: no partition instance"
}
set corr_box [$corr getBBox]

# Partition root gate
# The root gate is a weak cell (slgcp_1) and the partition pin is a heavy load, so the
# gate moves beside the pin and a buf_16 drives the pin. The partition's own tree then
# starts as early as the trunk allows.
set corr_clk [$corr findITerm clk]
set corr_gate [[[$corr_clk getNet] getFirstOutput] getInst]
lassign [pin_xy $corr_clk] corr_clk_x corr_clk_y
$corr_gate setLocation [expr {[$corr_box xMin] - 15 * $dbu}] $corr_clk_y
$corr_gate setPlacementStatus PLACED
set ::trunk_cells {}
trunk_buffer [list $corr_clk] [expr {[$corr_box xMin] - 8 * $dbu}] $corr_clk_y corr_clk_buffer

# Trunk
# The pad's sinks are the unit root gates, the sequencer's leaf gates, the test clock
# muxes and a few free-running registers. West of the partition's east edge they are fed
# from the end of a three-buffer line from the pad. Those in the east arm are reached over
# the partition's north edge, since the partition blocks every signal layer. Sinks with a
# second gate level below them (root gates and the test clock muxes) are grouped apart
# from the rest, whose groups are delayed after the tree is built. The partition's root
# gate, with the partition's own tree of 1.8 ns behind it, has a buffer of its own at the
# trunk's end, since the latest register of the chip is in the partition.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set sinks [dict create west_deep {} west_shallow {} west_registers {} west_partition {} \
  east_deep {} east_shallow {} east_registers {} east_partition {}]
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $pad_pin} {
    continue
  }
  lassign [pin_xy $iterm] x y
  set side [expr {$x > [$corr_box xMax] ? "east" : "west"}]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $corr_gate} {
    set kind partition
  } elseif {[string match sg13g2_mux2* $master]} {
    set kind deep
  } elseif {[string match sg13g2_slgcp* $master]} {
    set kind shallow
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_slgcp* [[[$load getInst] getMaster] getName]]} {
        set kind deep
      }
    }
  } else {
    set kind registers
  }
  dict lappend sinks ${side}_$kind $iterm
}

set tree_roots {}
set west_x [expr {[$corr_box xMin] - 20 * $dbu}]
set east_loads {}
set west_loads {}
foreach side {west east} {
  set loads [buffer_groups [dict get $sinks ${side}_deep] trunk_${side}_deep]
  set partition [buffer_groups [dict get $sinks ${side}_partition] trunk_${side}_partition]
  set shallow [buffer_groups [dict get $sinks ${side}_shallow] trunk_${side}_shallow]
  lassign [centroid [dict get $sinks ${side}_registers]] x y
  if {$side eq "west"} {
    set x [expr {min($x, $west_x)}]
  }
  lappend shallow [trunk_buffer [dict get $sinks ${side}_registers] $x $y trunk_${side}_registers]
  lappend tree_roots [lindex $::trunk_cells end]
  set ${side}_loads [concat $loads $partition $shallow]
  set deep_inputs($side) $loads
  set shallow_inputs($side) $shallow
}

lassign [centroid [concat {*}[dict values [dict filter $sinks key east_*]]]] east_x east_y
lassign [centroid [concat {*}[dict values [dict filter $sinks key west_*]]]] x west_y
set west_x [expr {min($x, $west_x)}]
set north_y [expr {[$corr_box yMax] + 30 * $dbu}]
set east_input [trunk_buffer $east_loads $east_x $north_y trunk_north_2]
set east_input [trunk_buffer [list $east_input] [expr {($east_x + $west_x) / 2}] $north_y trunk_north_1]
set east_input [trunk_buffer [list $east_input] $west_x $north_y trunk_north_0]

lassign [pin_xy $pad_pin] pad_x pad_y
set loads [concat $west_loads [list $east_input]]
foreach fraction {0.66 0.33} index {2 1} {
  set x [expr {$pad_x + $fraction * ($west_x - $pad_x)}]
  set y [expr {$pad_y + $fraction * ($west_y - $pad_y)}]
  set loads [list [trunk_buffer $loads $x $y trunk_$index]]
}
trunk_buffer $loads [expr {$pad_x + 20 * $dbu}] $pad_y trunk_0
detailed_placement
foreach inst $::trunk_cells {
  puts "flow: trunk [$inst getName] at [microns {*}[$inst getLocation]]"
}

# Every clock net below the trunk goes to the tree builder, through the root and leaf
# gates and the test clock muxes. The trunk's own nets stay as they are.
set trunk_nets {}
set queue {}
foreach inst $::trunk_cells {
  lappend trunk_nets [[$inst findITerm X] getNet]
  lappend queue [$inst findITerm X]
}
set clock_nets {}
foreach inst $tree_roots {
  lappend clock_nets [[[$inst findITerm X] getNet] getName]
}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set net [$driver getNet]
  if {$net ni $trunk_nets && [$net getName] ni $clock_nets} {
    lappend clock_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp* $master]} {
      lappend queue [$inst findITerm GCLK]
    } elseif {[$iterm isInputSignal] && [string match sg13g2_mux2* $master]} {
      lappend queue [$inst findITerm X]
    }
  }
}
stage_log "[llength $trunk_nets] trunk nets, [llength $clock_nets] nets for the tree builder"

# Tree
# Leaf clusters take at most eight sinks, the kit's fanout limit, and buffers stand up to
# 200 um apart, which gave the shortest insertion of the distances tried (50 to 200).
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -clk_nets [join $clock_nets " "] -repair_clock_nets \
  -dont_use_dummy_load
stage_log "clock tree [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_placement
stage_log "legalization of the tree [expr {[clock seconds] - $start}] s"

# The chip's constraints name no clock latency, but they are read again so that every
# later stage starts from the same state as this one
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion $report_dir/cts_insertion_tree.txt

# Balance
# A shallow group reaches its registers one gate level earlier than the deep groups on
# its side, so buf_2 stages go in front of it until its registers' mean insertion is
# within 0.1 ns of theirs.
proc clock_sinks {driver} {
  set found {}
  set queue [list $driver]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf|slgcp|mux2)} $master]} {
          lappend queue $load
        } elseif {![$load isBlock]} {
          lappend found [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

sta::worst_slack_cmd max
foreach side {west east} {
  set deep {}
  foreach input $deep_inputs($side) {
    lappend deep {*}[clock_sinks [$input getInst]]
  }
  set target [mean_arrival $deep]
  foreach input $shallow_inputs($side) {
    set group [$input getInst]
    set pins [clock_sinks $group]
    set stages 0
    while {[mean_arrival $pins] < $target - 0.1 && $stages < 24} {
      lassign [$group getLocation] x y
      set input [trunk_buffer [list $input] $x $y "[lindex [split [$group getName] /] end]_delay" \
        sg13g2_buf_2]
      incr stages
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    stage_log "[$group getName]: $stages delay stages, mean [format %.3f [mean_arrival $pins]] ns against [format %.3f $target] ns"
  }
}
detailed_placement
estimate_parasitics -placement
report_insertion $report_dir/cts_insertion_balanced.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# Setup at the slow corner and hold at the fast one. The hold margin covers the step from
# placement estimates to extracted wires.
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
stage_log "timing repair [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_placement
check_placement -verbose
global_connect
stage_log "detailed placement [expr {[clock seconds] - $start}] s"

write_stage $out_dir/cts.odb

# Reports with the tree and placement estimates
estimate_parasitics -placement
report_insertion $report_dir/cts_insertion.txt
report_clock_skew -scenes slow -digits 3 > $report_dir/cts_skew_slow.rpt
report_clock_skew -scenes fast -hold -digits 3 > $report_dir/cts_skew_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

# Paths across the partition's edge, which the tree has to balance
set corr_cell [get_full_name [get_cells -hierarchical -filter "ref_name == mahlab_corr"]]
set corr_inputs [get_pins $corr_cell/* -filter "direction == input && name != clk"]
report_checks -to $corr_inputs -path_delay max -scenes slow -format full_clock_expanded -digits 3 \
  > $report_dir/cts_partition_paths.rpt
report_checks -to $corr_inputs -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  >> $report_dir/cts_partition_paths.rpt
report_checks -from [get_pins $corr_cell/clk] -path_delay max -scenes slow -format full_clock_expanded \
  -digits 3 >> $report_dir/cts_partition_paths.rpt
report_checks -from [get_pins $corr_cell/clk] -path_delay min -scenes fast -format full_clock_expanded \
  -digits 3 >> $report_dir/cts_partition_paths.rpt

set channel [open $report_dir/cts_summary.txt w]
puts $channel "cells [llength [get_cells *]]"
puts $channel "clock_buffers [llength [get_cells -hierarchical {clkbuf_* *trunk_* *corr_clk_buffer*}]]"
foreach scene {slow fast} side {max min} {
  set wns [sta::worst_slack_scene [sta::find_scene $scene] $side]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  puts $channel "[expr {$side eq "max" ? "setup" : "hold"}]_wns_$scene [sta::format_time $wns 3]"
  puts $channel "[expr {$side eq "max" ? "setup" : "hold"}]_tns_$scene [sta::format_time $tns 3]"
}
close $channel
puts [exec cat $report_dir/cts_summary.txt]
