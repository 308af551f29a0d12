# Global and detailed routing
source flow/settings.tcl

read_libraries {slow fast}
read_db $::env(IN)
source $rc_script
# SLVT stays for the clock tree alone, to keep standby leakage down.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set ::clock_tree_built 1
read_sdc $sdc_func

set report_dir [file dirname $::env(OUT)]

# Layers
# Signals use M2 to M7 and clocks M4 to M7, while M8 and M9 carry only
# power. M2 loses the most to the rails and to pin access, so it keeps half
# of its tracks back from global routing.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_route_layer 0.2

# Global route
# It stops with an error on any overflow.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair on routed estimates
# The repaired cells are legalized and their nets routed again before the
# detailed router starts.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected
# to pass as it stands. A miss stops the flow rather than being left for
# sign-off.
if {[check_antennas -report_file $report_dir/antennas_global.rpt]} {
    utl::error FLW 20 "Antenna violations after global routing, see $report_dir/antennas_global.rpt."
}

# Detailed route
# The router's result depends on its thread count, so the count is fixed
# and a rerun on another machine gives the same wires. Markers that outlast
# 20 passes have not cleared in later ones on this block, so the router
# stops there. What remains is written to the report and left for the
# sign-off DRC, which fails on it.
set_thread_count 12
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1

set violations [detailed_route_num_drvs]
set file [open $report_dir/route_violations.txt w]
puts $file "routing violations $violations"
close $file
if {$violations} {
    utl::warn FLW 21 "$violations routing violations remain, see $report_dir/route_drc.rpt."
}
if {[check_antennas -report_file $report_dir/antennas.rpt]} {
    utl::warn FLW 22 "Antenna violations after detailed routing, see $report_dir/antennas.rpt."
}

report_design_area
write_db $::env(OUT)
