# Standard-cell power of one window of the workload, from the activity of every net (sta)

set ::flat_library 1
source [file join [file dirname [info script]] .. .. scripts flat_timing.tcl]

set activity_file [script_file POWER_ACTIVITY]
set result_file [script_setting POWER_RESULT]
read_flat_design typ

# Nets by the names that the simulation gives them
set nets [dict create]
foreach net [get_nets -hierarchical *] {
  dict set nets [get_full_name $net] $net
}

# Each net's toggle density (per ns) and duty goes onto every cell pin of the net
set per_second [expr {1.0 / [sta::time_ui_sta 1.0]}]
set annotated [dict create]
set unknown 0
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name density duty
  if {![dict exists $nets $name]} {
    incr unknown
    continue
  }
  foreach pin [get_pins -quiet -of_objects [dict get $nets $name]] {
    if {![$pin is_hierarchical]} {
      sta::set_power_pin_activity $pin [expr {$density * $per_second}] $duty
      dict set annotated $pin 1
    }
  }
}
close $channel

# Share of connected cell pins with an activity of their own. Liberty's internal pins
# (the flops' IQ and IQN, the clock gate's latch) have no net of the netlist.
set connected 0
set covered 0
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[physical_cell [get_property $instance ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] ne "internal" && [llength [get_nets -quiet -of_objects $pin]]} {
      incr connected
      if {[dict exists $annotated $pin]} {
        incr covered
      }
    }
  }
}

report_power -format json -digits 6 > $result_file.json

# Standard-cell power by unit: the clock network (tree buffers, gates and muxes) as one,
# and every other cell by the first two levels of its name. A pin of the clock network
# carries a clock once the arrivals are found.
# POWER_INSTANCES, when set, names a file that gets every instance's power and kind
# (cell, clock, sram or pad) for the power report.
captured {report_worst_slack -max}
set scene [sta::cmd_scene]
set units [dict create]
set instance_file [script_setting POWER_INSTANCES none]
if {$instance_file ne "none"} {
  set instance_channel [open $instance_file w]
}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  set cell [get_property $instance ref_name]
  if {[physical_cell $cell]} {
    continue
  }
  set kind cell
  if {[string match RM_* $cell]} {
    set kind sram
  } elseif {[string match sg13g2_IOPad* $cell]} {
    set kind pad
  }
  if {$kind eq "cell"} {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set kind clock
      }
    }
  }
  if {$instance_file ne "none"} {
    puts $instance_channel "[get_full_name $instance]\t$cell\t$kind\t[lindex [sta::instance_power $instance $scene] 3]"
  }
  if {$kind in {sram pad}} {
    continue
  }
  set unit [expr {$kind eq "clock" ? "clock network" : ""}]
  set parts [split [get_full_name $instance] /]
  if {$unit eq "" && [llength $parts] == 1} {
    set unit "chip top"
  } elseif {$unit eq ""} {
    set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] /]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  dict set units $unit [expr {[dict get $units $unit] + [lindex [sta::instance_power $instance $scene] 3]}]
}
if {$instance_file ne "none"} {
  close $instance_channel
}
set channel [open $result_file.units w]
dict for {unit power} $units {
  puts $channel "$unit\t$power"
}
close $channel
set channel [open $result_file w]
puts $channel "annotated_pins\t$covered"
puts $channel "connected_pins\t$connected"
puts $channel "unknown_nets\t$unknown"
puts $channel "parasitic_warnings\t$::parasitic_warnings"
close $channel
puts "power: $covered of $connected connected pins annotated, $unknown nets not in the design"
