# Timing ECO on the routed database: repair the last setup misses and thin hold, and route the change
source flow/settings.tcl

# Extraction session
# extract_parasitics drops the router's patches from the database in
# memory, so the routed database is extracted in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $::env(ECO_EXTRACT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}

proc extract_corners {db spef} {
    set ::env(ECO_EXTRACT) $db
    set ::env(ECO_SPEF) $spef
    if {[catch {exec openroad -no_init -no_splash -exit [info script] > $spef.log 2>@1}]} {
        utl::error FLW 43 "Extraction of $db failed, see $spef.log."
    }
    unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

read_libraries {slow fast}
read_db $::env(IN)
source $rc_script
# SLVT stays for the clock tree alone, to keep standby leakage down.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]

# Hold target
# The stage repairs only real misses. A trial that repaired the r08 routed
# database whenever hold was under 8 ps (to a margin of 10 ps) placed 74
# hold buffers, and the detailed router then left 1,730 and 1,668 markers
# after its first two passes of about 50 minutes each, mostly M1 and M2
# spacing, so the margin repair is held back until that is understood.
set hold_target 0.0
set hold_margin 10

# Parasitics, read once for each corner as sign-off does
extract_corners $::env(IN) $report_dir/eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "Before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Hold margin by threshold voltage
# Chip-level flat timing reads hold a few ps worse than the block alone, so
# LVT cells on hold paths under the margin become RVT, one at a time. The two
# flavors share one layout apart from the implant, so no wire moves. A cell
# is tried only where every pin has room in setup at SS for the slower
# flavor, and a swap is undone if it lowers the worst setup or hold slack.
# The RVT flop has a longer setup time, which the room at its inputs covers.
set hold_swap_margin 8.0
set swap_setup_room 40.0
set swaps {}

# A pin slack query between a swap of a scan chain's first flop and the next
# reading can leave a stale entry in OpenSTA's worst-slack record, zero minus
# the latest arrival at that SI pin (run r11). A reading that has fallen is
# therefore taken again after a full timing update before it undoes a swap.
proc worst_slacks {setup_floor hold_floor} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup < $setup_floor || $hold < $hold_floor} {
        sta::find_timing_cmd 1
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    }
    return [list $setup $hold]
}

for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_swap_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[string match *_ASAP7_75t_L $master] && ![string match ICG* $master]} {
                dict set candidates [get_full_name $cell] $master
            }
        }
    }
    set count [llength $swaps]
    dict for {name master} $candidates {
        set setup_room INF
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && ($setup_room eq "INF" || $pin_slack < $setup_room)} {
                set setup_room $pin_slack
            }
        }
        set flavor [get_lib_cells -quiet */[string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
        if {$flavor eq "" || $setup_room eq "INF" || $setup_room < $swap_setup_room} {
            continue
        }
        replace_cell [get_cells $name] [lindex $flavor 0]
        lassign [worst_slacks $setup_before $hold_before] setup_swapped hold_swapped
        if {$setup_swapped < $setup_before || $hold_swapped < $hold_before} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
            continue
        }
        set hold_before $hold_swapped
        lappend swaps $name $master
    }
    if {[llength $swaps] == $count} {
        break
    }
}
if {[lindex [worst_slacks $setup_before -INF] 0] < $setup_before} {
    utl::error FLW 44 "Setup fell below its value before the threshold swap."
}
# Hold margin by delay cells
# A hold path that stays under the margin after the threshold swaps, such
# as a scan input's short path to the first flop of its chain, gets its
# BUFx2 cells swapped to HB2xp67 of the same flavor, one at a time, until it
# reaches the margin. The delay cell has the same size, and its pins hold
# the bars of BUFx2's pins that the router lands on, so a cell is swapped
# only where every routed via on its pins lies on the delay cell's pin too.
# No wire moves. The platform bars the xp cells from synthesis and repair,
# which is why this stage places them itself.
set delay_margin 5.0
set delay_swaps {}

proc pin_boxes {master_name term_name} {
    set boxes {}
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        return $boxes
    }
    set mterm [$master findMTerm $term_name]
    if {$mterm eq "NULL"} {
        return $boxes
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Every via on the cell's signal pins, in the master's coordinates, must lie
# on a pin box of the new master.
proc access_kept {inst new_master} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set boxes [pin_boxes $new_master [[$iterm getMTerm] getName]]
        set wire [$net getWire]
        if {$wire eq "NULL" || ![llength $boxes]} {
            return 0
        }
        set iterator [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        set kept 1
        set landed 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2 - [$box xMin]}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2 - [$box yMin]}]
                if {$x < 0 || $x > $width || $y < 0 || $y > $height} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[[$via getBottomLayer] getName] ne "M1"} {
                    continue
                }
                if {$orient in {MY R180}} {
                    set x [expr {$width - $x}]
                }
                if {$orient in {MX R180}} {
                    set y [expr {$height - $y}]
                }
                set inside 0
                foreach pin_box $boxes {
                    lassign $pin_box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set inside 1
                    }
                }
                set kept [expr {$kept && $inside}]
                incr landed
            }
        }
        odb::delete_dbWirePathItr $iterator
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $path_shape
        if {!$kept || !$landed} {
            return 0
        }
    }
    return 1
}

# Candidates are gathered first, since a swap invalidates the paths found.
set delay_candidates {}
foreach path_end [find_timing_paths -path_delay min -slack_max $delay_margin \
        -group_path_count 100 -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1 && [regexp {^BUFx2_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    lappend delay_candidates [[$path_end path] pin] $cells
}

set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]
foreach {endpoint cells} $delay_candidates {
    foreach cell $cells {
        if {[get_property $endpoint slack_min] >= $delay_margin} {
            break
        }
        set master [get_property $cell ref_name]
        if {![regexp {^BUFx2_ASAP7_75t_(L|R)$} $master match flavor]} {
            continue
        }
        set delay_master HB2xp67_ASAP7_75t_$flavor
        set inst [$block findInst [get_full_name $cell]]
        set library_cell [get_lib_cells -quiet */$delay_master]
        if {$inst eq "NULL" || $library_cell eq "" || ![access_kept $inst $delay_master]} {
            continue
        }
        set hold_floor [sta::time_sta_ui [sta::worst_slack_cmd min]]
        replace_cell $cell [lindex $library_cell 0]
        lassign [worst_slacks $setup_floor $hold_floor] setup_swapped hold_swapped
        if {$setup_swapped < $setup_floor || $hold_swapped < $hold_floor} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
        }
        lappend delay_swaps [get_full_name $cell] $master
    }
}

set channel [open $report_dir/eco_vt_swaps.rpt w]
foreach {name master} $swaps {
    puts $channel "$name $master"
}
foreach {name master} $delay_swaps {
    puts $channel "$name $master delay"
}
close $channel
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::report [format "After [expr {[llength $swaps] / 2}] LVT to RVT swaps and [expr {[llength $delay_swaps] / 2}] delay cell swaps: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= 0 && $hold_before >= $hold_target} {
    utl::report "Setup is met and hold is above $hold_target ps, so the database is written without new routing."
    write_db $::env(OUT)
    exit
}

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Legalization of new and resized cells only
# Every other cell is locked while the placer runs, so no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Detailed route of the change
# The router's first pass covers the whole block even for a small change,
# so it runs at the routing stage's fixed thread count. On a routed block it
# can stop with DRT-1231, a pin with no access point, on nets that the ECO
# did not touch. Those nets lose their wires too and the router runs once
# more.
set_thread_count 12
set route_args [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    utl::warn FLW 40 "Detailed route stopped: $message"
    set stuck [regexp -all -inline {[Nn]et '?([^' ]+)'?} $message]
    foreach {match name} $stuck {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route {*}$route_args
}
# Markers left here go on to the sign-off DRC, as after routing.
set violations [detailed_route_num_drvs]
if {$violations} {
    utl::warn FLW 41 "$violations routing violations remain after the ECO, see $report_dir/eco_drc.rpt."
}
if {[check_antennas -report_file $report_dir/eco_antennas.rpt]} {
    utl::warn FLW 42 "Antenna violations after the ECO, see $report_dir/eco_antennas.rpt."
}
write_db $::env(OUT)

# Timing after the ECO
extract_corners $::env(OUT) $report_dir/eco_after.spef
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "After the ECO: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
    $setup_after $setup_before $hold_after $hold_before]
report_tns -max
report_tns -min
