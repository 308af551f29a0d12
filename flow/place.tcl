# Placement of the floorplanned block
source flow/settings.tcl
source flow/scan.tcl

read_libraries slow
read_db $::env(IN)
read_sdc $sdc_func
source $rc_script
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# The cells fill only about a third of the free core. A target density of
# 0.7 keeps each unit compact: against 0.45 it cut the routed wire length
# by 14% with no global routing overflow.
global_placement -timing_driven -density 0.7 -pad_left 1 -pad_right 1

# Scan chains
scan_stitch

# Repair at SS
# The case analysis holds scan_en low, and repair_design leaves a constant
# net alone, so it is lifted while the 6,000 scan enable loads get their
# buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design

# The constraints give each scan port the clock of its chain, which they
# find by tracing from the port, so they are read again now that the chains
# exist. This also restores the case analysis. The ports' earlier delays go
# first, clock by clock, since a delay on another clock would stay beside
# the new one and unset_input_delay without -clock removes nothing.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [get_ports scan_in*]
    unset_output_delay -clock $clock [get_ports scan_out*]
}
read_sdc $sdc_func
repair_timing -setup -repair_tns 100

# repair_timing takes out buffers that it finds idle, and with scan_en held
# low the long wires into the first flop of each chain look idle, so their
# slew is repaired once more.
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair and stitching added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
write_db $::env(OUT)

# Reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 3

# Half-perimeter wire length of the signal nets
set dbu [$block getDbUnitsPerMicron]
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] >= 0} {
        set length [expr {$length + [$box dx] + [$box dy]}]
    }
}
utl::report [format "Signal wire length (half perimeter) %.0f um" [expr {double($length) / $dbu}]]

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
utl::report "Placed standard cells $cells"
