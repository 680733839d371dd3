# One unit's share of a window, by block, register group and kind of power (sta)

source [file join [file dirname [info script]] window_power.tcl]

set unit_prefix "[script_setting POWER_SPLIT_UNIT]/"
set split_file [script_setting POWER_SPLIT_RESULT]

# Generate indices are dropped, so the ten tracks count as one block
proc merged_name {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc add_to {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0 0.0 0}
  }
  set result {}
  foreach sum [lrange $sums($key) 0 3] value $values {
    lappend result [expr {$sum + $value}]
  }
  lappend result [expr {[lindex $sums($key) 4] + 1}]
  set sums($key) $result
}

# Leaf cells of the unit
set flops {}
set cells_by_power {}
foreach instance [get_cells -hierarchical "${unit_prefix}*" -filter "is_hierarchical == 0"] {
  set name [string range [get_full_name $instance] [string length $unit_prefix] end]
  set cell [get_property $instance ref_name]
  set values [lrange [sta::instance_power $instance $scene] 0 3]

  set parts [split [merged_name $name] /]
  set block [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(unit level)"}]

  set kind logic
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set kind "clock network"
    }
  }
  if {$kind ne "logic"} {
    add_to by_kind $kind $values
    continue
  }
  add_to by_block $block $values
  if {[string match sg13g2_*df* $cell]} {
    set kind flop
    lappend flops $instance
    add_to by_register [merged_name $name] $values
  } else {
    lappend cells_by_power [list $name $cell [lindex $values 3]]
  }
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dly* $cell]} {
    set kind buffer
  }
  add_to by_kind $kind $values
  add_to by_cell $cell $values
}

if {![array exists by_kind]} {
  error "split: no cell under $unit_prefix"
}

# Clock pin share of the flops, as their internal power with every other pin still
foreach instance $flops {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ne "internal" && [lindex [split [get_full_name $pin] /] end] ne "CLK"} {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}
foreach instance $flops {
  set name [string range [get_full_name $instance] [string length $unit_prefix] end]
  add_to clock_pin [merged_name $name] [lrange [sta::instance_power $instance $scene] 0 3]
}

set channel [open $split_file w]
foreach table {by_block by_kind by_cell by_register clock_pin} {
  foreach key [array names $table] {
    lassign [set ${table}($key)] internal switching leakage total count
    puts $channel [join [list $table $key $count $internal $switching $leakage $total] "\t"]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 2 $cells_by_power] 0 59] {
  lassign $entry name cell total
  puts $channel [join [list top_cell "$name ($cell)" 1 0 0 0 $total] "\t"]
}
close $channel
puts "split: [llength $flops] flops under $unit_prefix"
