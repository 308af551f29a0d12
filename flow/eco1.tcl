# Functional ECO of release 1.1 on the 1.0 routed database, run at commit 4378df4
# The change adds gates and one flop, places them in free sites next to
# their loads with every 1.0 cell locked, and routes again only the nets
# whose pins changed. The final stage then fills, streams and extracts.
# The stage reads the database before fill, so that the final stage fills
# around the new cells as it does for release 1.0.
source flow/settings.tcl

read_libraries {slow fast}
read_db $::env(IN)
source $rc_script
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]
set change_tag eco1

# The router keeps the 1.0 guides and routes again only what changes.
global_route -start_incremental

# Registers by their RTL name
# Instance names carry escaped brackets and the suffix of the Yosys flop
# type they were mapped from.
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set registers $register $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 50 "No register $name in the database."
    }
    return [dict get $::registers $name]
}

proc registers_matching {pattern} {
    set found {}
    foreach name [lsort -dictionary [dict keys $::registers $pattern]] {
        lappend found $name
    }
    if {$found eq {}} {
        utl::error FLW 51 "No register matches $pattern."
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 52 "[$inst getName]/$pin is not connected."
    }
    return [$iterm getNet]
}

# Every 1.0 flop has only QN, so a register's value is the inverse of it.
proc register_qn {name} {
    return [pin_net [register $name] QN]
}

# New cells and nets
# Each new cell is named after its change and gets the flavor that the
# 1.0 logic uses.
set new_insts {}
set new_nets {}
set touched_nets {}
set anchors {}
set serial 0

proc new_net {} {
    set name "$::change_tag\_net_[incr ::serial]"
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    dict set ::touched_nets $name $net
    return $net
}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# gate CELL PIN NET ... OUTPUT_PIN: a new cell whose output drives a new net
proc gate {cell args} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 53 "No master ${cell}_ASAP7_75t_L."
    }
    set inst [odb::dbInst_create $::block $master "$::change_tag\_cell_[incr ::serial]"]
    lappend ::new_insts $inst
    set output [lindex $args end]
    foreach {pin net} [lrange $args 0 end-1] {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set out_net [new_net]
    [$inst findITerm $output] connect $out_net
    return $out_net
}

# Moves a flop's D pin onto a new net and returns the old one
proc take_d {name} {
    set inst [register $name]
    set iterm [$inst findITerm D]
    set old_net [$iterm getNet]
    touch $old_net
    $iterm disconnect
    return [list $iterm $old_net]
}

# Resets
# The synchronizer outputs already drive the roots of wide buffer trees,
# so the new loads hang on a buffer of their own.
set wclk_reset_root [register_qn u_rst_w_wrst.u_sync.chain\[1\]]
set pixel_reset_root [register_qn u_rst_w_prst.u_sync.chain\[1\]]

# F2: held disable
# A disable seen while a frame runs is held in a new flop until the frame
# state is idle. The working configuration's valid and enable reach the
# frame logic through it: valid | held and enable & ~held, which gives
# stop = valid & ~enable | held and lets no frame start while it is held.
# The scan path keeps the raw outputs.
set valid_n [register_qn u_cfg_cdc.w_cfg_valid]
set enable_n [register_qn u_cfg_cdc.w_cfg_shadow\[114\]]

set held_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set held [odb::dbInst_create $block $held_master "u_ctrl.disable_held\$_SDFF_PN0_"]
lappend new_insts $held
set held_n [new_net]
[$held findITerm QN] connect $held_n

set held_q [gate INVx1 A $held_n Y]
set valid_seen_n [gate AND2x2 A $valid_n B $held_n Y]
set enable_seen_n [gate OR2x2 A $enable_n B $held_q Y]

# Loads on the frame logic move to the held versions
# The valid flag's own next state reads it too, and must keep the raw
# value. A load is moved when no register of the configuration crossing
# lies in its fan-out. A buffer or inverter that feeds both sides is
# copied onto the new net, and its loads are split the same way.
proc endpoint_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc fanout_endpoints {iterm} {
    set inst [$iterm getInst]
    if {[endpoint_of $inst]} {
        return [list [$inst getName]]
    }
    set found {}
    set seen {}
    set queue [list $inst]
    while {$queue ne {}} {
        set queue [lassign $queue current]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[endpoint_of $next]} {
                    dict set found [$next getName] 1
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

proc excluded {names pattern} {
    set hits 0
    foreach name $names {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            incr hits
        }
    }
    return $hits
}

# A buffer or inverter whose loads are only scan inputs belongs to the
# scan path.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return 0
    }
    foreach load [[$out getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] ne "SI" && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc move_loads {from to pattern} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $::new_insts $inst] >= 0} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI" || [scan_only $iterm]} {
            continue
        }
        set endpoints [fanout_endpoints $iterm]
        set hits [excluded $endpoints $pattern]
        if {$hits == 0} {
            $iterm disconnect
            $iterm connect $to
            incr moved
        } elseif {$hits < [llength $endpoints]} {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                utl::error FLW 56 "[$inst getName] feeds both sides of $pattern and is not a buffer."
            }
            set cell [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
            set copy_out [gate $cell A $to Y]
            incr moved [move_loads [[$inst findITerm Y] getNet] $copy_out $pattern]
        }
    }
    touch $from
    return $moved
}

set moved_valid [move_loads $valid_n $valid_seen_n u_cfg_cdc.*]
set moved_enable [move_loads $enable_n $enable_seen_n u_cfg_cdc.*]
if {$moved_valid == 0 || $moved_enable == 0} {
    utl::error FLW 54 "Valid or enable of the configuration has no functional load."
}
utl::report "F2: $moved_valid valid loads and $moved_enable enable loads moved behind the held disable"

# Held disable: ~reset & (frame state not idle) & stop
set frame_idle [gate AND3x1 \
    A [register_qn u_ctrl.frame_state\[0\]] \
    B [register_qn u_ctrl.frame_state\[1\]] \
    C [register_qn u_ctrl.frame_state\[2\]] Y]
set wclk_reset [gate BUFx2 A $wclk_reset_root Y]
set held_set [gate NOR3x1 A $wclk_reset B $frame_idle C $valid_seen_n Y]
set held_d [gate AND2x2 A $held_set B $enable_seen_n Y]
[$held findITerm D] connect $held_d

# The new flop joins the leaf clock net of the frame state register.
set frame_state_clock [pin_net [register u_ctrl.frame_state\[0\]] CLK]
[$held findITerm CLK] connect $frame_state_clock
touch $frame_state_clock

# F1: a first pair that ends its line stays in the pixel FIFO
# When the packer waits for a frame's first pair and the pair at the
# FIFO's head carries both sof and eol, the read pointer holds its value
# (or takes the reset), whatever the 1.0 pop logic says.
# Each read pointer register gets one new load, a buffer placed beside it,
# so that its 1.0 loads keep their timing. The selects of both polarities
# come from the buffers of the three address bits.
set read_registers [concat [registers_matching u_fifo.rd_bin*] [registers_matching u_fifo.rd_gray*]]
set read_q {}
foreach name $read_registers {
    dict set read_q $name [gate BUFx2 A [register_qn $name] Y]
    dict set anchors [lindex $new_insts end] [register $name]
}
set read_bit {}
set read_bit_n {}
foreach bit {0 1 2} {
    set select [gate INVx1 A [dict get $read_q u_fifo.rd_bin\[$bit\]] Y]
    dict set read_bit $bit $select
    dict set read_bit_n $bit [gate INVx1 A $select Y]
}

# One-pair line flag of each entry, low active
set entry_flag {}
for {set entry 0} {$entry < 8} {incr entry} {
    lappend entry_flag [gate OR2x2 \
        A [register_qn u_fifo.storage\[$entry\]\[64\]] \
        B [register_qn u_fifo.storage\[$entry\]\[65\]] Y]
}

# Entry at the read pointer
set level $entry_flag
foreach bit {0 1 2} {
    set select [dict get $read_bit $bit]
    set select_n [dict get $read_bit_n $bit]
    set next_level {}
    foreach {even odd} $level {
        lappend next_level [gate AO22x1 A1 $odd A2 $select B1 $even B2 $select_n Y]
    }
    set level $next_level
}
set head_flag_n [lindex $level 0]

# The packer state is one-hot, and bit 3 is S_WAIT_SOF.
set wait_sof_n [register_qn u_packer.state\[3\]]
set hold_read [gate NOR2x1 A $wait_sof_n B $head_flag_n Y]
set hold_read_n [gate INVx1 A $hold_read Y]

set pixel_reset [gate BUFx2 A $pixel_reset_root Y]
foreach name $read_registers {
    lassign [take_d $name] iterm old_d
    set kept [gate NOR3x1 A [dict get $read_q $name] B $wclk_reset C $pixel_reset Y]
    set new_d [gate AO22x1 A1 $hold_read A2 $kept B1 $hold_read_n B2 $old_d Y]
    $iterm connect $new_d
}
utl::report "F1: [llength $read_registers] read pointer registers hold on a one-pair first line"

# F4: the frame's end releases both halves of the slot table
# In the cycle of frame_stop a slot with work in flight (LOOK 2, QUEUED 3,
# WAIT 4) keeps its phase and becomes an orphan, and every other slot goes
# EMPTY. Otherwise the 1.0 next state stands. The 1.0 next state already
# gives EMPTY on a frame start or a flush in that cycle.
# frame_stop fans out to 80 new pins, so each group of four slots gets a
# buffer and an inverter of its own.
set frame_stop_root [register_qn u_ctrl.frame_stop]

set slots 0
foreach name [registers_matching u_xlat.u_prefetch.orphan*] {
    regexp {orphan\[(\d+)\]} $name -> slot
    if {$slots % 4 == 0} {
        set frame_stop_n [gate BUFx4 A $frame_stop_root Y]
        set frame_stop [gate INVx2 A $frame_stop_n Y]
    }
    set phase_pins {}
    set phase_d {}
    foreach bit {0 1 2} {
        lassign [take_d u_xlat.u_prefetch.phase\[$slot\]\[$bit\]] iterm net
        lappend phase_pins $iterm
        lappend phase_d $net
    }
    lassign $phase_d d0 d1 d2
    lassign [take_d $name] orphan_pin orphan_d

    set d2_n [gate INVx1 A $d2 Y]
    set look_or_queued [gate AND2x2 A $d1 B $d2_n Y]
    set low_zero [gate NOR2x1 A $d1 B $d0 Y]
    set stop_wait [gate AND2x2 A $frame_stop B $d2 Y]

    [lindex $phase_pins 0] connect [gate OA21x2 A1 $frame_stop_n A2 $look_or_queued B $d0 Y]
    [lindex $phase_pins 1] connect [gate OA21x2 A1 $frame_stop_n A2 $d2_n B $d1 Y]
    [lindex $phase_pins 2] connect [gate OA21x2 A1 $frame_stop_n A2 $low_zero B $d2 Y]

    # The late phase bits reach the orphan flag through two gates.
    $orphan_pin connect [gate AO222x2 A1 $low_zero A2 $stop_wait B1 $frame_stop B2 $look_or_queued \
        C1 $frame_stop_n C2 $orphan_d Y]
    incr slots
}
if {$slots != 16} {
    utl::error FLW 55 "Found $slots slots, not 16."
}
utl::report "F4: $slots slots released at the frame's end"

global_connect
utl::report "[llength $new_insts] cells and [llength $new_nets] nets added"

# First places
# Each new cell starts at the mean place of the 1.0 cells on its nets,
# leaving out wide nets such as the clock. Cells that reach only new cells
# follow the ones that they connect to, over a few passes.
set spots {}
foreach inst $new_insts {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
    }
    dict set spots $inst $neighbours
}
# A buffer that takes a 1.0 output's new loads starts on its driver.
set placed {}
dict for {inst anchor} $anchors {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $anchors $inst]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $spots $inst] {
            if {[lsearch -exact $new_insts $other] >= 0 && ![dict exists $placed $other]} {
                continue
            }
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
if {[dict size $placed] != [llength $new_insts]} {
    utl::error FLW 57 "[expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour."
}

# Legalization of the new cells
# The 1.0 cells are locked while the placer runs, so that only the new
# cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Routing of the change
# Every net with a new or moved pin loses its wires.
set rerouted 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::report "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco1.rpt

# Clock nets' non-default rule
# The tree's root nets carry the double-spacing rule of the clock tree.
# Read back from the database, their 1.0 wires break that spacing next to
# the rails at the pins' access vias, where the 1.0 route left no marker,
# and the router rips them up. An untouched net loses its rule while the
# router runs and gets it back after. Touched nets keep their rule.
set ndr_held {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
        lappend ndr_held $net $rule
        $net setNonDefaultRule NULL
    }
}
utl::report "[expr {[llength $ndr_held] / 2}] untouched nets keep their wires without the clock rule"

# Copies of the untouched wires
# The router writes every net back when it ends, and a net whose clock rule
# was off while it ran comes back with every segment tapered. Each
# untouched net's 1.0 wire is copied into a wire of no net, which the router
# does not see, to be put back where the router kept its shapes.
proc wire_data {wire} {
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return [lsort $shapes]
}

set saved_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set saved_wires [$net getName] [list $net $copy]
}
utl::report "[dict size $saved_wires] untouched wires copied"

set route_args [list -output_drc $report_dir/eco1_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    utl::warn FLW 58 "Detailed route stopped: $message"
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
set violations [detailed_route_num_drvs]
foreach {net rule} $ndr_held {
    $net setNonDefaultRule $rule
}

# Untouched wires
# A wire with its 1.0 shapes gets its 1.0 data back. A wire whose shapes
# the router changed to make room for the change is kept and listed.
set restored 0
set moved {}
dict for {name entry} $saved_wires {
    lassign $entry net copy
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_data $wire] eq [wire_data $copy]} {
        odb::dbWire_destroy $copy
    } elseif {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
        odb::dbWire_destroy $wire
        $copy attach $net
        incr restored
    } else {
        lappend moved $name
        odb::dbWire_destroy $copy
    }
}
utl::report "$restored untouched wires restored to their 1.0 data, [llength $moved] moved by the router"
if {$violations} {
    utl::warn FLW 59 "$violations routing violations remain after the ECO, see $report_dir/eco1_drc.rpt."
}

# Record of the change
set channel [open $report_dir/eco1_change.rpt w]
puts $channel "cells added [llength $new_insts]"
puts $channel "nets added [llength $new_nets]"
puts $channel "nets routed again $rerouted"
puts $channel "untouched nets moved by the router [llength $moved]"
puts $channel "untouched wires restored to their 1.0 data $restored"
foreach name $moved {
    puts $channel "moved $name"
}
foreach inst $new_insts {
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel

write_db $::env(OUT)
