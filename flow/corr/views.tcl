# Correlator partition: views of the routed layout for the top, one corner a session

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set build_dir $::env(CORR_BUILD)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The views are timed as sign-off times the partition, with the flow platform's cell
# Liberty and the extraction at sign-off's scaling (nominal at the typical corner).
# Only one corner is loaded: with slow and fast in one session, write_timing_model gave
# the fast view the slow corner's delays (2.17 ns from clk to code_rd, for 0.95).
# No input drivers in the views (see the partition SDC), and the tree's latency counts
set timing_view 1
set ::clock_tree_built 1
set_thread_count 4
read_db $build_dir/final.odb
define_corners $corner
read_liberty -corner $corner [signoff_cells_lib $corner]
read_constraints $project_root/constraints/mahlab_corr.sdc
set_wire_parasitics
if {[get_scenes] ne [list $corner]} {
  error "views: the session holds the corners [get_scenes], not $corner alone"
}
set spef_file $build_dir/final.spef
if {[dict exists $spef_corner_units $corner]} {
  set spef_file [corner_spef $spef_file $corner]
}
read_spef -corner $corner $spef_file

lassign [dict get $corner_suffix $corner] suffix
set view_file $view_dir/mahlab_corr_$corner.lib
write_timing_model -library_name mahlab_corr_$suffix -cell_name mahlab_corr $view_file.tmp

# Input checks with the partition's derates
# write_timing_model sets the SDC's derates aside, so the setup and hold margins of the
# inputs lack the partition's own 5% OCV, and the top never applies it to them. At the
# fast corner that is 42 to 61 ps of hold margin. Each margin is timed again as the model
# times it (input delay 0 on the ideal clock edge, no uncertainty), with the derates and
# then without them. The figure without them must be the model's; the one with them
# replaces it.
set clock [get_clocks clk_core]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not $inputs [get_ports clk]]
set_input_delay -clock clk_core 0.0 $inputs

proc input_margins {inputs period} {
  set margins [dict create]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {delay check} {min hold max setup} {
        set slack ""
        foreach path_end [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1] {
          if {$slack eq "" || [get_property $path_end slack] < $slack} {
            set slack [get_property $path_end slack]
          }
        }
        if {$slack ne ""} {
          set margin [expr {$check eq "hold" ? -$slack : $period - $slack}]
          dict set margins "[get_name $port] $edge $check" $margin
        }
      }
    }
  }
  return $margins
}

set derated [input_margins $inputs $period]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set underated [input_margins $inputs $period]

# The model's scalar checks, each under its pin and timing type, rewritten in place
set channel [open $view_file.tmp]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set port ""
set check ""
set edge ""
set replaced {}
set added {hold {} setup {}}
set deviation 0.0
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)} $line -> port]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    set check [lindex [regexp -inline {^(setup|hold)_rising$} $timing_type] 1]
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$edge ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    set key "$port $edge $check"
    if {$check eq "" || ![dict exists $underated $key] || ![dict exists $derated $key]} {
      error "views: the model's check '$key' was not found again in the session"
    }
    set difference [expr {abs([dict get $underated $key] - $value)}]
    if {$difference > 0.001} {
      error "views: the check '$key' times at [format %.5f [dict get $underated $key]] ns\
        without the derates, not at the model's $value ns"
    }
    set deviation [expr {max($deviation, $difference)}]
    set line "$head[format %.5f [dict get $derated $key]]$tail"
    lappend replaced $key
    dict lappend added $check [expr {[dict get $derated $key] - $value}]
    set edge ""
  }
  lappend text $line
}
if {[llength $replaced] != [dict size $derated] || [llength [lsort -unique $replaced]] != [llength $replaced]} {
  error "views: [dict size $derated] input checks timed, [llength $replaced] found in the model"
}
set channel [open $view_file.tmp w]
puts $channel [join $text "\n"]
close $channel
file rename -force $view_file.tmp $view_file
stage_log "views: [llength $replaced] input checks timed again without the derates, within\
  [format %.5f $deviation] ns of the model"
foreach check {hold setup} {
  set values [lsort -real [dict get $added $check]]
  stage_log "views: $check margins of [llength $values] input checks up by [format %.4f [lindex $values 0]]\
    to [format %.4f [lindex $values end]] ns with the partition's derates"
}

# Every layer up to TopMetal1 is blocked over the partition, whose supply pins are the
# TopMetal1 straps
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mahlab_corr.lef
}
stage_log "views of final.odb at corner $corner, parasitics [file tail $spef_file], cells' Liberty\
  [signoff_cells_lib $corner]"
