# Correlator partition: fill, supply connections, final database, DEF and netlist, then
# timing on extracted parasitics

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

set build_dir $::env(CORR_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set sdc_file $project_root/constraints/mahlab_corr.sdc
set ::clock_tree_built 1
open_stage $build_dir/routed.odb {slow fast} $sdc_file cells

# Fill
# Plain fill only. The kit's decap cells break the Metal1 spacing rule (M1.b) beside
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Hand-off files, written before extraction, which drops the router's patches
write_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build_dir/final_pg.v

# Extraction with the kit's OpenRCX rules at nominal. Sign-off reads it with the
# capacitance unit at 1.12 pF for the slow corner and 0.88 pF for the fast one. Both
# copies are kept for the views and the flat timing, and the reports here read them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
write_corner_spefs $build_dir/final.spef
read_corner_spefs $build_dir/final.spef

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes slow > $report_dir/final_clock_slow.rpt
report_clock_latency -scenes slow >> $report_dir/final_clock_slow.rpt

set channel [open $report_dir/final_summary.txt w]
puts $channel "cells [llength [get_cells *]]"
puts $channel "insertion_mean_slow [format %.3f [mean_clock_arrival clk_core slow]]"
puts $channel "setup_wns_slow [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]"
puts $channel "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3]"
puts $channel "hold_wns_fast [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]"
puts $channel "hold_tns_fast [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min] 3]"
close $channel

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout capacitance slew} \
  -format full_clock_expanded > $report_dir/final_setup_slow.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded \
  > $report_dir/final_hold_fast.rpt
