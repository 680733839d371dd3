# Chip clock tree: gates at their loads with groups of eight below them, a trunk from the
# clock pad to the root gates, then setup and hold repair with the tree in place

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
set clock_wire_cap_ff 0.145
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance [expr {$clock_wire_cap_ff * 1e-3}]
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

proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# A buffer at (x, y) in front of the given loads; returns its input pin. Names carry no
# hierarchy, since insert_buffer adds the module's own and the SPEF writer would add it a
# second time.
set clock_cells {}
proc clock_buffer {loads x y name cell} {
  set net [[lindex $loads 0] getNet]
  set pins {}
  foreach iterm $loads {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
    -location [microns $x $y] -buffer_name $name -net_name ${name}_net
  set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  lappend ::clock_cells $buffer
  return [$buffer findITerm A]
}

# Load of a clock net driven from (x, y), in fF: the pins' capacitance and a Steiner
# estimate of the wire, the half perimeter of the pins and the driver times a factor
# that grows with the number of loads (1.0 up to two, 1.42 for eight)
proc pin_cap_ff {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property [$pin liberty_port] capacitance] * 1e3}]
}

proc net_load_ff {loads x y} {
  set cap 0.0
  set x_list [list $x]
  set y_list [list $y]
  foreach iterm $loads {
    set cap [expr {$cap + [pin_cap_ff $iterm]}]
    lassign [pin_xy $iterm] px py
    lappend x_list $px
    lappend y_list $py
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$x_list] - [tcl::mathfunc::min {*}$x_list] \
    + [tcl::mathfunc::max {*}$y_list] - [tcl::mathfunc::min {*}$y_list]}]
  set pins [llength $x_list]
  set factor [expr {$pins <= 3 ? 1.0 : 1.0 + 0.07 * ($pins - 3)}]
  if {$pins > 9} {
    set factor [expr {0.5 + 0.33 * sqrt($pins)}]
  }
  return [expr {$cap + $factor * $half_perimeter / $::dbu * $::clock_wire_cap_ff}]
}

# Driver for a load: the smallest buffer that keeps the typical-corner edge at a
# register near 0.12 ns, which leaves room under the sign-off clock slew limit.
# A gate (slgcp_1) drives the lightest nets itself, and twice that load where the loads
# are buffers, since only the registers' clock pins have a slew limit of their own.
set driver_limits {
  sg13g2_buf_2 50.0
  sg13g2_buf_4 100.0
  sg13g2_buf_8 200.0
}

proc driver_for {load_ff {smallest gate} {gate_limit 25.0}} {
  if {$smallest eq "gate" && $load_ff <= $gate_limit} {
    return gate
  }
  set allowed [expr {$smallest eq "gate"}]
  foreach {cell limit} $::driver_limits {
    if {$cell eq $smallest} {
      set allowed 1
    }
    if {$allowed && $load_ff <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# Sinks in groups of at most eight, by cutting each set in two along x or y. The cut is
# the one with the smallest sum of the two halves' half perimeters that needs no more
# groups than the set as a whole, so that the groups follow clusters of registers (a
# unit's registers placed beside each map, say) rather than equal counts.
proc sink_groups {sinks} {
  set count [llength $sinks]
  if {$count <= 8} {
    return [list $sinks]
  }
  set groups [expr {($count + 7) / 8}]
  set best_cost Inf
  foreach axis {0 1} {
    set sorted [lsort -command [list compare_axis $axis] $sinks]
    set points [lmap iterm $sorted {pin_xy $iterm}]
    set prefix [box_costs $points]
    set suffix [lreverse [box_costs [lreverse $points]]]
    for {set first 1} {$first < $count} {incr first} {
      if {($first + 7) / 8 + ($count - $first + 7) / 8 != $groups} {
        continue
      }
      set cost [expr {[lindex $prefix [expr {$first - 1}]] + [lindex $suffix $first]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [lrange $sorted 0 [expr {$first - 1}]] [lrange $sorted $first end]]
      }
    }
  }
  return [concat [sink_groups [lindex $best 0]] [sink_groups [lindex $best 1]]]
}

# Half perimeter of the first one, two, ... points
proc box_costs {points} {
  lassign [lindex $points 0] min_x min_y
  set max_x $min_x
  set max_y $min_y
  set costs {}
  foreach point $points {
    lassign $point x y
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
    lappend costs [expr {$max_x - $min_x + $max_y - $min_y}]
  }
  return $costs
}

proc compare_axis {axis a b} {
  set delta [expr {[lindex [pin_xy $a] $axis] - [lindex [pin_xy $b] $axis]}]
  return [expr {$delta < 0 ? -1 : ($delta > 0 ? 1 : 0)}]
}

# Levels of buffer groups until at most eight inputs are left on the driver's net;
# returns those inputs. The first level may start at buf_2, the ones above at buf_4.
proc buffer_levels {sinks prefix} {
  set smallest sg13g2_buf_2
  set level 0
  while {[llength $sinks] > 8} {
    set inputs {}
    set index 0
    foreach group [sink_groups $sinks] {
      lassign [centroid $group] x y
      set cell [driver_for [net_load_ff $group $x $y] $smallest]
      lappend inputs [clock_buffer $group $x $y ${prefix}_${level}_[incr index] $cell]
    }
    set sinks $inputs
    set smallest sg13g2_buf_4
    incr level
  }
  return $sinks
}

# Clock loads of a net: registers and SRAM clock pins, and gates or test clock muxes
proc clock_loads {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [master_name $iterm]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_mux2* $master]} {
      lappend gates $iterm
    } elseif {![[$iterm getInst] isBlock] || [string match RM_* $master]} {
      lappend registers $iterm
    }
  }
  return [list $registers $gates]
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
set corr_clk [$corr findITerm clk]
set corr_gate [[[$corr_clk getNet] getFirstOutput] getInst]

# Clock gates and test clock muxes by level, from the pad's net down. A leaf drives only
# registers, a root also drives gates.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set leaves {}
set roots {}
set queue [lindex [clock_loads [$pad_pin getNet]] 1]
while {[llength $queue]} {
  set queue [lassign $queue input]
  set inst [$input getInst]
  if {$inst eq $corr_gate} {
    continue
  }
  set output [expr {[string match sg13g2_mux2* [master_name $input]] ? "X" : "GCLK"}]
  lassign [clock_loads [[$inst findITerm $output] getNet]] registers gates
  if {[llength $gates]} {
    lappend roots [$inst findITerm $output]
    lappend queue {*}$gates
  } else {
    lappend leaves [$inst findITerm $output]
  }
}
stage_log "[llength $roots] root gates and clock muxes, [llength $leaves] leaf gates"

# Leaf gates
# Each leaf gate moves to the centroid of its registers. Up to eight registers hang on
# the gate itself, or on one buffer beside it where the load is too heavy for the gate.
# More registers go in groups of at most eight behind small buffers, each at its group's
# centre, and the gate drives up to eight of those (a second level above more than 64).
set leaf_index 0
set direct 0
foreach output $leaves {
  set gate [$output getInst]
  set registers [lindex [clock_loads [$output getNet]] 0]
  if {![llength $registers]} {
    continue
  }
  lassign [centroid $registers] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lassign [pin_xy $output] x y
  incr leaf_index
  set inputs [buffer_levels $registers clk_leaf_$leaf_index]
  set gate_limit [expr {[llength $registers] > 8 ? 50.0 : 25.0}]
  set cell [driver_for [net_load_ff $inputs $x $y] gate $gate_limit]
  if {$cell eq "gate"} {
    incr direct
  } else {
    clock_buffer $inputs $x $y clk_leaf_${leaf_index}_gate $cell
  }
}
stage_log "$direct of $leaf_index leaf gates drive their loads themselves"

# Root gates and test clock muxes
# A root gate (slgcp_1) is too weak for a long wire, so it moves to the centroid of its
# loads (leaf gates, the unit's own registers and SRAM clock pins), and the trunk's buf_16
# covers the distance instead. The test clock muxes stay beside their pads. The loads get
# the same groups of at most eight as the registers below a leaf gate, and a buffer beside
# the root drives the top level when the root cannot.
set root_index 0
foreach output $roots {
  set root [$output getInst]
  lassign [clock_loads [$output getNet]] registers gates
  set loads [concat $registers $gates]
  if {[string match sg13g2_slgcp* [[$root getMaster] getName]]} {
    lassign [centroid $loads] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
  }
  lassign [pin_xy $output] x y
  incr root_index
  set inputs [buffer_levels $loads clk_root_$root_index]
  set gate_limit [expr {[llength $loads] > 8 ? 50.0 : 25.0}]
  set cell [driver_for [net_load_ff $inputs $x $y] gate $gate_limit]
  if {$cell ne "gate"} {
    clock_buffer $inputs $x $y clk_root_${root_index}_gate $cell
  }
  stage_log "[$root getName]: [llength $gates] gates, [llength $registers] registers"
}

# Partition root gate
# The root gate is a weak cell (slgcp_1) and the partition pin is a heavy load, so the
# gate moves beside the pin and a buf_16 drives the pin. The partition's own tree then
# starts as early as the trunk allows.
lassign [pin_xy $corr_clk] corr_clk_x corr_clk_y
$corr_gate setLocation [expr {[$corr_box xMin] - 15 * $dbu}] $corr_clk_y
$corr_gate setPlacementStatus PLACED
set trunk_cells {}
proc trunk_buffer {loads x y name {cell sg13g2_buf_16}} {
  set input [clock_buffer $loads $x $y $name $cell]
  lappend ::trunk_cells [$input getInst]
  return $input
}
trunk_buffer [list $corr_clk] [expr {[$corr_box xMin] - 8 * $dbu}] $corr_clk_y corr_clk_buffer

# Groups of at most eight trunk sinks, cut along y, each with a buffer at its centre: a
# buf_16 where the insertion counts, or the smallest buffer from buf_4 up for a group
# that is delayed anyway
proc trunk_groups {sinks prefix {sized 0}} {
  if {![llength $sinks]} {
    return {}
  }
  set sorted [lsort -command [list compare_axis 1] $sinks]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set inputs {}
  set index 0
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    lassign [centroid $group] x y
    set cell sg13g2_buf_16
    if {$sized} {
      set cell [driver_for [net_load_ff $group $x $y] sg13g2_buf_4]
    }
    lappend inputs [trunk_buffer $group $x $y ${prefix}_[incr index] $cell]
  }
  return $inputs
}

# Trunk
# The pad's sinks are the unit root gates, the sequencer's leaf gates, the test clock
# muxes and a few free-running registers, these in groups of at most eight. West of the
# partition's east edge they are fed from the end of a three-buffer line from the pad. Those in the east arm are reached over
# the partition's north edge, since the partition blocks every signal layer. Sinks with a
# second gate level below them (root gates and the test clock muxes) are grouped apart
# from the rest, whose groups are delayed after the tree is built. The partition's root
# gate, with the partition's own tree of 1.8 ns behind it, has a buffer of its own at the
# trunk's end, since the latest register of the chip is in the partition.
set root_insts [lmap output $roots {$output getInst}]
set sinks [dict create west_deep {} west_shallow {} west_registers {} west_partition {} \
  east_deep {} east_shallow {} east_registers {} east_partition {}]
foreach iterm [[$pad_pin getNet] getITerms] {
  if {$iterm eq $pad_pin} {
    continue
  }
  lassign [pin_xy $iterm] x y
  set side [expr {$x > [$corr_box xMax] ? "east" : "west"}]
  set inst [$iterm getInst]
  if {$inst eq $corr_gate} {
    set kind partition
  } elseif {$inst in $root_insts} {
    set kind deep
  } elseif {[string match sg13g2_slgcp* [master_name $iterm]]} {
    set kind shallow
  } else {
    set kind registers
  }
  dict lappend sinks ${side}_$kind $iterm
}

set west_x [expr {[$corr_box xMin] - 20 * $dbu}]
set east_loads {}
set west_loads {}
foreach side {west east} {
  set loads [trunk_groups [dict get $sinks ${side}_deep] trunk_${side}_deep]
  set partition [trunk_groups [dict get $sinks ${side}_partition] trunk_${side}_partition]
  set shallow [trunk_groups [dict get $sinks ${side}_shallow] trunk_${side}_shallow 1]
  set registers [buffer_levels [dict get $sinks ${side}_registers] clk_free_$side]
  lassign [centroid $registers] x y
  if {$side eq "west"} {
    set x [expr {min($x, $west_x)}]
  }
  set cell [driver_for [net_load_ff $registers $x $y] sg13g2_buf_4]
  lappend shallow [trunk_buffer $registers $x $y trunk_${side}_registers $cell]
  set ${side}_loads [concat $loads $partition $shallow]
  set deep_inputs($side) $loads
  set shallow_inputs($side) $shallow
}

lassign [centroid [concat {*}[dict values [dict filter $sinks key east_*]]]] east_x east_y
lassign [centroid [concat {*}[dict values [dict filter $sinks key west_*]]]] x west_y
set west_x [expr {min($x, $west_x)}]
set north_y [expr {[$corr_box yMax] + 30 * $dbu}]
# Buffers of the two lines that drive one wire each are buf_8, which is enough for about
# 500 um and takes half a buf_16's internal power on every cycle
set east_input [trunk_buffer $east_loads $east_x $north_y trunk_north_2]
set east_input [trunk_buffer [list $east_input] [expr {($east_x + $west_x) / 2}] $north_y trunk_north_1 \
  sg13g2_buf_8]
set east_input [trunk_buffer [list $east_input] $west_x $north_y trunk_north_0 sg13g2_buf_8]

lassign [pin_xy $pad_pin] pad_x pad_y
set loads [concat $west_loads [list $east_input]]
foreach fraction {1.0 0.5} index {2 1} {
  set x [expr {$pad_x + $fraction * ($west_x - $pad_x)}]
  set y [expr {$pad_y + $fraction * ($west_y - $pad_y)}]
  set cell [expr {$index == 2 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set loads [list [trunk_buffer $loads $x $y trunk_$index $cell]]
}
trunk_buffer $loads [expr {$pad_x + 20 * $dbu}] $pad_y trunk_0 sg13g2_buf_8

set start [clock seconds]
detailed_placement
stage_log "legalization of the tree [expr {[clock seconds] - $start}] s"
foreach inst $trunk_cells {
  puts "flow: trunk [$inst getName] at [microns {*}[$inst getLocation]]"
}
set buffer_count [dict create]
foreach inst $clock_cells {
  dict incr buffer_count [[$inst getMaster] getName]
}
stage_log "own clock buffers: $buffer_count"

# The chip's constraints name no clock latency, but they are read again so that every
# later stage starts from the same state as this one
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion $report_dir/cts_insertion_tree.txt

# Balance
# A shallow group reaches its registers one gate level earlier than the deep groups on
# its side, so stages go in front of it until its registers' mean insertion is within
# 0.05 ns of theirs. These stages toggle on every clock cycle, so the gap is taken by
# delay cells while it is more than 0.3 ns (sd3 about 0.65 ns at the slow corner, sd2
# 0.35 ns, sd1 0.25 ns, each for about twice a buf_2's switching energy) and the rest by
# buf_2 stages of about 0.1 ns.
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
    while {[set gap [expr {$target - 0.05 - [mean_arrival $pins]}]] > 0 && $stages < 24} {
      lassign [$group getLocation] x y
      if {$gap > 0.8} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$gap > 0.45} {
        set cell sg13g2_dlygate4sd2_1
      } elseif {$gap > 0.3} {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_buf_2
      }
      set input [trunk_buffer [list $input] $x $y "[lindex [split [$group getName] /] end]_delay" $cell]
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
repair_design_all -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
stage_log "setup repair [expr {[clock seconds] - $start}] s"

# Hold repair with buffers first, then with the kit's two shorter delay cells for any
# endpoint that one round leaves (RSZ-0064). With delay cells from the start, the repair
# stacked them at the root of the scan enable's tree. A delay cell is 2.6 times slower at
# the slow corner than at the fast one, a buffer 2.4 times, so the clock gates' test
# enables lost 0.3 ns of setup.
set start [clock seconds]
repair_timing -hold -hold_margin 0.05
set delay_cells [get_lib_cells {*/sg13g2_dlygate4sd1_1 */sg13g2_dlygate4sd2_1}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
set_dont_use $delay_cells
stage_log "hold repair [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_placement

# Scan enable into the clock gates
# Setup repair leaves the gates' test enables behind, and hold repair delays the scan
# enable at the root of its tree, so an early root gate can miss setup on it. The buf_1
# stages that placement put in the scan enable's tree on such paths become buf_4, and hold
# is repaired once more with buffers.
estimate_parasitics -placement
set sized {}
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 200 \
    -slack_max 0.05] {
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] eq "sg13g2_buf_1" && ![string match hold* [file tail $name]]
        && $name ni $sized} {
      replace_cell $inst sg13g2_buf_4
      lappend sized $name
    }
  }
}
stage_log "[llength $sized] scan enable buffers sized up"
if {[llength $sized]} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05
  detailed_placement
}

check_placement -verbose
global_connect
stage_log "detailed placement [expr {[clock seconds] - $start}] s"

write_stage $out_dir/cts.odb

# Reports with the tree and placement estimates. The estimates are also written out
# (cts_estimated_slow.spef and _fast, the same wires), for the analyses' development runs.
estimate_parasitics -placement -spef_file $out_dir/cts_estimated.spef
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

# Clock buffers and the largest fanout of a clock net, from the pad through buffers, delay
# cells, gates and muxes
set largest_fanout 0
set tree_buffers [dict create]
set queue [list [$pad_pin getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set master [master_name $iterm]
    set output [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : "X"}]
    if {[regexp {^sg13g2_(buf|dlygate|slgcp|mux2)} $master] && [[$iterm getMTerm] getName] ne "S"} {
      lappend queue [[[$iterm getInst] findITerm $output] getNet]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      dict incr tree_buffers $master
    }
  }
  set largest_fanout [expr {max($largest_fanout, $fanout)}]
}

set largest_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set largest_slew [expr {max($largest_slew, $slew)}]
  }
}

set channel [open $report_dir/cts_summary.txt w]
puts $channel "cells [llength [get_cells *]]"
puts $channel "clock_buffers [tcl::mathop::+ {*}[dict values $tree_buffers]] ($tree_buffers)"
puts $channel "clock_fanout_max $largest_fanout"
puts $channel "register_clock_slew_max [format %.3f $largest_slew]"
foreach scene {slow fast} side {max min} {
  set wns [sta::worst_slack_scene [sta::find_scene $scene] $side]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  puts $channel "[expr {$side eq "max" ? "setup" : "hold"}]_wns_$scene [sta::format_time $wns 3]"
  puts $channel "[expr {$side eq "max" ? "setup" : "hold"}]_tns_$scene [sta::format_time $tns 3]"
}
close $channel
puts [exec cat $report_dir/cts_summary.txt]
