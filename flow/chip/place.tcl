# Chip placement: global placement, design repair, detailed placement, timing and a
# global route for congestion

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

set out_dir $::env(CHIP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [chip_setting CHIP_THREADS 4]

read_db $out_dir/pdn.odb
read_chip_libs {slow fast}
set block [ord::get_db_block]

# Constraints
set sdc_file [chip_setting CHIP_SDC ""]
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  error "place: no chip SDC ($sdc_file)"
}
read_sdc $sdc_file

# Wire estimates per micron as correlated with extracted routes on this kit (the settings
# of the OpenROAD flow scripts' platform), because the technology LEF's sheet figures
# leave out coupling and vias. Averaging the LEF's layers with -layers also stops the
# timing-driven placer's rebuffering (RSZ-2008, wire step options empty).
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4
set_dont_use [dont_use_cells]

# Signals route on Metal2 to Metal5; Metal1 serves only for pin access
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# One tie cell for each tied pin: the SRAM wrappers tie whole buses (B_DIN, B_BM) to
# constants, and a shared tie cell breaks the SRAM pins' slew limit
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Global placement
set start [clock seconds]
set density [chip_setting CHIP_PLACE_DENSITY 0.62]
global_placement -density $density -timing_driven -routability_driven
stage_log "global placement [expr {[clock seconds] - $start}] s"

# Top scan chains by location, from the pads of scan_in[7:4] to those of scan_out[7:4].
# The constraints are read again, since they treat the new lockup latches apart.
set chains {}
foreach index {4 5 6 7} {
  lappend chains [list "core_scan_in\\\[$index\\\]" "core_scan_out\\\[$index\\\]"]
}
stitch_scan_chains $chains {clk_core clk_sample clk_spi} $report_dir/scan_chains.txt
read_sdc $sdc_file

# Repair and legalization
set start [clock seconds]
estimate_parasitics -placement
repair_design_all -slew_margin 20 -cap_margin 20

# Setup repair before legalization: the placer alone leaves weak drivers on nets that
# cross the L.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose
stage_log "repair and detailed placement [expr {[clock seconds] - $start}] s"

# Timing after placement: setup from the slow corner, hold from the fast one
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/place_hold.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 \
  > $report_dir/place_unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_drv.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_stage $out_dir/place.odb
write_def $out_dir/place.def

# Global route for congestion
# Capacity is held back on the crowded lower layers. The adjustments are set only now,
# because the placer reads them too and would spread the cells out.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt \
  -verbose
stage_log "global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
