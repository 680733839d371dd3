# Chip views: kit cells, pads, bond pad, SRAMs and the partition's abstract

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set sram_dir $kit_dir/sg13g2_sram
set sram_macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set clock_period_ns 8.5106

# Liberty corners: cells, SRAMs and pads. The SRAMs are characterized at -55 C only for
# the fast corner, which stands in for -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}

# The standard cells' Liberty comes from the kit (revision 0.1.4), which the flow reads,
# or from the flow platform (revision 0.1.3), which sign-off reads (flow/chip/final_timing.tcl)
proc corner_libs {corner {cells_liberty kit}} {
  lassign [dict get $::corner_views $corner] cells srams pads
  switch -- $cells_liberty {
    kit {set cells_lib $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib}
    platform {set cells_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib}
    default {error "flow: no standard-cell Liberty '$cells_liberty'"}
  }
  if {![file exists $cells_lib]} {
    error "flow: no standard-cell Liberty $cells_lib"
  }
  set libs [list $cells_lib]
  foreach macro $::sram_macros {
    lappend libs $::sram_dir/lib/${macro}_$srams.lib
  }
  lappend libs $::kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
  return $libs
}

# Cells that repair must not pick: the kit's exclusion list, delay cells (kept for hold
# repair) and pads
proc dont_use_cells {} {
  set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/synth_exclude.cells]
  set cells [lsearch -all -inline -not [split [read $channel] "\n "] {}]
  close $channel
  return [concat $cells sg13g2_dlygate4sd* sg13g2_IOPad*]
}

proc write_stage {db_file} {
  write_db $db_file.tmp
  file rename -force $db_file.tmp $db_file
}

proc stage_log {text} {
  puts "flow: $text"
}

set chip_netlist $::env(CHIP_NETLIST)
set corr_lef $::env(CORR_LEF)

# The kit ships no bond pad LEF of its own, so the flow platform's is read in place
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

proc read_chip_lefs {} {
  read_lef $::tech_lef
  read_lef $::stdcell_lef
  foreach macro $::sram_macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
  read_lef $::io_lef
  read_lef $::bondpad_lef
  read_lef $::corr_lef
}

# Timing views by corner. The partition's Liberty comes from its own abstract.
proc read_chip_libs {corners {cells_liberty kit}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner $cells_liberty] {
      read_liberty -corner $corner $lib
    }
    set variable CORR_LIB_[string toupper $corner]
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "flow: no $corner timing view of the partition ($variable)"
    }
    read_liberty -corner $corner $::env($variable)
  }
}

# repair_design leaves a net alone while case analysis holds it constant, and the SDC
# holds test_mode (and scan_en in func and bist): the test_mode pad then drove 86 pins
# across the chip unbuffered, with a 4.3 ns edge against the pad's 1.2 ns limit. The
# held ports are set free for the repair and held again at the same value after it.
# Placement and the tree stage call this. The routed stages call repair_design itself, as
# they have since the ECO's last session stopped on RSZ-0074 on the layout of 291680c. That
# stop came from global routes that the session had not read back, not from the wider
# repair.
proc repair_design_all {args} {
  set held {}
  foreach port {test_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design {*}$args
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

proc antenna_diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Antenna repair on a detailed-routed block. With a margin, one round first repairs every
# net within that share of the limit: the kit's stricter antenna deck reads a cumulative
# ratio up to half a percent above the router's checker (200.4 against 199.5 and 200.2
# against 199.6 at two standard-cell gates of the layout of bd786a5). repair_antennas
# -ratio_margin left those nets alone on the routed database, so the round lowers each
# layer's cumulative area ratio in the database's rules for its own call and puts the
# kit's values back after it. Then up to four rounds repair what the checker finds at the
# kit's limits. The margin round leaves the check to repair_antennas, which checks the
# nets itself, and each later round checks once before its repair. A round routes again
# only when its repair added a diode. Returns the number of rounds that routed.
proc antenna_rounds {drc_file {margin 0}} {
  set rounds 0
  if {$margin > 0} {
    set rules {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getRoutingLevel] > 0 && [$layer hasDefaultAntennaRule]} {
        set rule [$layer getDefaultAntennaRule]
        set car [$rule getCAR]
        if {$car > 0} {
          lappend rules $rule $car
          $rule setCAR [expr {$car * (1.0 - $margin / 100.0)}]
        }
      }
    }
    if {![llength $rules]} {
      error "antenna_rounds: no cumulative area ratio in the technology's rules"
    }
    set before [antenna_diode_count]
    repair_antennas sg13g2_antennanp -iterations 1
    foreach {rule car} $rules {
      $rule setCAR $car
    }
    set added [expr {[antenna_diode_count] - $before}]
    stage_log "antenna repair within $margin% of the limit: $added diodes"
    if {$added > 0} {
      detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
      incr rounds
    }
  }
  set repairs 0
  while {$repairs < 4 && [check_antennas]} {
    set before [antenna_diode_count]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    set added [expr {[antenna_diode_count] - $before}]
    stage_log "antenna repair: $added diodes"
    if {$added == 0} {
      break
    }
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    incr repairs
  }
  return [expr {$rounds + $repairs}]
}

proc chip_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Insertion from the core side of the clock pad (clk_core) or from the clock port, to
# every clock pin, as the latest arrival at the slow corner. A partition register adds
# the partition's own tree, which its view gives as the clk pin's longest clock tree path.
proc corr_tree_latency {} {
  set channel [open $::env(CORR_LIB_SLOW)]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "flow: no clock tree path in $::env(CORR_LIB_SLOW)"
  }
  return $latency
}

proc report_insertion {file_name} {
  sta::worst_slack_cmd max
  set pad_arrival [get_property [get_pins u_pad_clk/p2c] arrival_max_rise]
  set corr_latency [corr_tree_latency]
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set master [get_property [$pin instance] ref_name]
    if {$master eq "mahlab_corr"} {
      set kind partition
      set arrival [expr {$arrival + $corr_latency}]
    } elseif {[string match RM_IHPSG13* $master]} {
      set kind sram
    } else {
      set kind register
    }
    if {$clock eq "clk_core"} {
      set arrival [expr {$arrival - $pad_arrival}]
    }
    dict lappend groups "$clock $kind" [list $arrival [get_full_name $pin]]
  }

  set channel [open $file_name w]
  puts $channel [format "%-26s %6s %7s %7s %7s  %s" sinks count mean min max "latest pin"]
  foreach group [lsort [dict keys $groups]] {
    set pins [lsort -real -index 0 [dict get $groups $group]]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [lindex $pin 0]}]
    }
    puts $channel [format "%-26s %6d %7.3f %7.3f %7.3f  %s" $group [llength $pins] \
      [expr {$sum / [llength $pins]}] [lindex $pins 0 0] [lindex $pins end 0] [lindex $pins end 1]]
  }
  puts $channel "clk_core from u_pad_clk/p2c ([format %.3f $pad_arrival] ns after the port),\
    the others from their ports; partition registers include its own tree ($corr_latency ns)"
  close $channel
  puts [exec cat $file_name]
}
