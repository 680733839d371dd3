# Chip: fill, supply connections, final database, DEF and netlists, then timing on
# extracted parasitics

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 8]

read_db $out_dir/eco_sized.odb
read_chip_libs {slow fast}

set sdc_file [chip_setting CHIP_SDC ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  error "finish: no chip SDC ($sdc_file)"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Fill
# Plain fill only. The kit's decap cells break the Metal1 spacing rule (M1.b) beside
# routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# The supplies' ports are the ring nets' ports, on the supply pads
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Hand-off files, written before extraction, which drops the router's patches
write_stage $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/final_pg.v

# Extraction with the kit's OpenRCX rules at nominal. Sign-off reads it with the
# capacitance unit at 1.12 pF for the slow corner and 0.88 pF for the fast one, and so do
# the reports here and the later timing steps, from the copies final_slow.spef and
# final_fast.spef. The hand-off SPEF stays nominal.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
write_corner_spefs $out_dir/final.spef
read_corner_spefs $out_dir/final.spef

# Reports
report_design_area
report_insertion $report_dir/final_insertion.txt
report_clock_skew -scenes slow -digits 3 > $report_dir/final_skew_slow.rpt
report_clock_skew -scenes fast -hold -digits 3 > $report_dir/final_skew_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt

# Register to register alone, apart from the pads' own delays
group_path -name reg_to_reg -from [all_registers] -to [all_registers]
report_checks -path_delay max -scenes slow -path_group reg_to_reg -format full_clock_expanded \
  -digits 3 > $report_dir/final_reg_to_reg_slow.rpt
report_checks -path_delay min -scenes fast -path_group reg_to_reg -format full_clock_expanded \
  -digits 3 > $report_dir/final_reg_to_reg_fast.rpt

set channel [open $report_dir/final_summary.txt w]
puts $channel "cells [llength [get_cells *]]"
foreach scene {slow fast} side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set scene_object [sta::find_scene $scene]
  puts $channel "${check}_wns_$scene [sta::format_time [sta::worst_slack_scene $scene_object $side] 3]"
  puts $channel "${check}_tns_$scene [sta::format_time [sta::total_negative_slack_scene_cmd $scene_object $side] 3]"
}
foreach side {max min} {
  set path [lindex [find_timing_paths -path_group reg_to_reg -path_delay $side -sort_by_slack] 0]
  if {$path ne ""} {
    puts $channel "reg_to_reg_[expr {$side eq "max" ? "setup" : "hold"}]_wns [sta::format_time [$path slack] 3]"
  }
}
puts $channel "max_slew_violations [sta::max_slew_violation_count]"
puts $channel "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $channel "max_fanout_violations [sta::max_fanout_violation_count]"
puts $channel "antenna_violations [check_antennas]"
close $channel
puts [exec cat $report_dir/final_summary.txt]
