# Chip: the final layout's timing in one sign-off mode (SIGNOFF_MODE) on the finish stage's
# extraction, read with sign-off's capacitance scaling (1.12 pF slow, 0.88 pF fast), with
# the standard cells' Liberty named by FINAL_LIBERTY:
#   kit       the kit's own files (revision 0.1.4), which the flow's repairs read
#   platform  the flow platform's files (revision 0.1.3), which sign-off reads
# The repairs stay on the kit's later and slower revision; the platform's figures are the
# flow's prediction of sign-off. With FINAL_TIMING_TABLE=1 the session reads no layout and
# writes the table of every mode and Liberty from the figure files of the other sessions.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
set modes {func shift bist}
set liberties {kit platform}
set keys {setup_wns_slow hold_wns_slow setup_wns_fast hold_wns_fast}

proc figure_file {liberty mode} {
  return $::report_dir/final_timing_${liberty}_$mode.txt
}

if {[chip_setting FINAL_TIMING_TABLE 0]} {
  set figures [dict create]
  foreach liberty $liberties {
    foreach mode $modes {
      set file_name [figure_file $liberty $mode]
      if {![file exists $file_name]} {
        error "final timing: no figures of $liberty $mode ($file_name)"
      }
      set channel [open $file_name]
      foreach line [split [read $channel] "\n"] {
        if {$line eq ""} {
          continue
        }
        if {[llength $line] != 2 || [lindex $line 0] ni $keys
            || ![regexp {^-?[0-9]+\.[0-9]+$} [lindex $line 1]]} {
          error "final timing: unparsed line in $file_name: $line"
        }
        dict set figures $liberty:$mode:[lindex $line 0] [lindex $line 1]
      }
      close $channel
    }
  }
  set channel [open $report_dir/final_timing.rpt w]
  puts $channel "Chip final layout: worst slack by sign-off mode on the finish stage's extraction"
  puts $channel "(C x1.12 slow, x0.88 fast), standard cells' Liberty from the kit (0.1.4, read by"
  puts $channel "the repairs) and from the flow platform (0.1.3, read by sign-off), in ns"
  puts $channel [format "%-6s %-5s %-6s %10s %10s" mode corner check kit platform]
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set key ${check}_wns_$corner
        set row [list $mode $corner $check]
        foreach liberty $liberties {
          if {![dict exists $figures $liberty:$mode:$key]} {
            error "final timing: no $key in [figure_file $liberty $mode]"
          }
          lappend row [dict get $figures $liberty:$mode:$key]
        }
        puts $channel [format "%-6s %-5s %-6s %10s %10s" {*}$row]
      }
    }
  }
  close $channel
  puts [exec cat $report_dir/final_timing.rpt]
  exit 0
}

set mode [chip_setting SIGNOFF_MODE ""]
if {$mode ni $modes} {
  error "final timing: SIGNOFF_MODE must be one of $modes, not '$mode'"
}
set liberty [chip_setting FINAL_LIBERTY ""]
if {$liberty ni $liberties} {
  error "final timing: FINAL_LIBERTY must be one of $liberties, not '$liberty'"
}
set_thread_count [chip_setting CHIP_THREADS 4]

read_db $out_dir/final.odb
# The SRAMs' and pads' views are the kit's with either cells' Liberty, as in sign-off
read_chip_libs {slow fast} $liberty

set sdc_file [chip_setting CHIP_SDC ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  error "final timing: no chip SDC ($sdc_file)"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The corner copies of the nominal SPEF that the finish stage wrote
read_corner_spefs $out_dir/final.spef

set prefix $report_dir/final_timing_${liberty}_$mode
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > ${prefix}_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -digits 3 > ${prefix}_hold_fast.rpt

set channel [open [figure_file $liberty $mode] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set slack [sta::worst_slack_scene $scene $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "final timing: no $check slack at $corner in $mode ($slack)"
    }
    puts $channel "${check}_wns_$corner [sta::format_time $slack 4]"
  }
}
close $channel
puts [exec cat [figure_file $liberty $mode]]
