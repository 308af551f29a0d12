# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pins on tracks
# The kit macros' M4 pins sit off the routing grid, and an off-grid pin
# costs the detailed router many passes. Each macro is moved by at most
# half a pitch, toward the core's inside, so that its first data pin lies
# on an M4 track in y and an M5 track in x.
proc track_shift {position offset pitch low high} {
    set below [expr {($position - $offset) % $pitch}]
    if {$below == 0} {
        return 0
    }
    set above [expr {$pitch - $below}]
    if {($below <= $above && $low - $below >= 0) || $high + $above > 0} {
        return [expr {-$below}]
    }
    return $above
}

proc place_macro_at {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    set pin [$inst findITerm {rd_out[0]}]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm {rdata_out[0]}]
    }
    if {$pin eq "NULL"} {
        utl::error FLW 4 "Macro [$inst getName] has no first read data pin."
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set track_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set pitch_x [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
    set pitch_y [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
    set dx [track_shift $pin_x [lindex $track_x 0] $pitch_x \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$box xMax] - [$core xMax]}]]
    set dy [track_shift $pin_y [lindex $track_y 0] $pitch_y \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$box yMax] - [$core yMax]}]]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus FIRM
}

# Keep-out around every macro
# tapcell cuts the rows within this distance of a macro. An instance halo
# would do the same, but global placement then stalls at 18% overflow.
set macro_halo 2.0

# Buffer macros
# Every kit macro has its pins on its left edge (M4), and MY turns them east.
# Bank b lane l holds bits 64l+63:64l of every word whose index is b mod 4.
# The four banks of one lane share its write data and its read mux, so they
# sit around one channel: two on each side, one above the other, pins facing
# the channel. Lanes run west to east from the west edge, backs abutting,
# and the block is flush with the north edge. A 10 um channel leaves 6 um of
# rows, about 500 um2 a lane, against some 110 um2 for five hold buffers on
# each of the four macros' 75 inputs.
set buffer_channel 10.0

# Neither rows nor lanes abut. A macro's lowest pin lies 48 nm above its
# edge, which is closer than the wide-metal spacing on M4 to the obstruction
# of a macro abutting below, so the rows stand four M4 pitches apart. The
# lanes stand as far apart at their backs, since each macro moves by up to
# half a pitch onto the tracks and two abutting macros could then overlap.
set buffer_row_gap 0.192
set buffer_lane_gap 0.192
set buffer_regexp {bank\\?\[([0-9])\\?\].*lane\\?\[([0-9])\\?\]}

set buffer_macros [macros_of fakeram_256x64]
set first [lindex $buffer_macros 0]
set ram_width [expr {[[$first getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$first getMaster] getHeight] / double($dbu)}]
set lane_pitch [expr {2.0 * $ram_width + $buffer_channel + $buffer_lane_gap}]

foreach inst $buffer_macros {
    if {![regexp $buffer_regexp [$inst getName] -> bank lane]} {
        utl::error FLW 1 "Buffer macro [$inst getName] names no bank and lane."
    }
    set lane_left [expr {$core_left + $lane * $lane_pitch}]
    set y [expr {$core_top - (1 + $bank / 2) * $ram_height - ($bank / 2) * $buffer_row_gap}]
    if {$bank % 2 == 0} {
        place_macro_at $inst $lane_left $y MY
    } else {
        place_macro_at $inst [expr {$lane_left + $ram_width + $buffer_channel}] $y R0
    }
}

# Translation macros
# The four TLB ways are read together, so they face one channel in two
# columns: ways 0 and 1 on the west side turned east, ways 2 and 3 on the
# east edge. The miss table tops the west column and the walk cache the east
# one. The cluster stands above a strip along the south edge, where the
# walker meets the AR and R pins.
set tlb_channel 10.0
set tlb_south 16.2
set tlb_regexp {way\\?\[([0-9])\\?\]}

set tlb_macros {}
set walk_cache {}
foreach inst [macros_of fakeregfile_64x64] {
    if {[string match *walk* [$inst getName]]} {
        lappend walk_cache $inst
    } else {
        lappend tlb_macros $inst
    }
}
set miss_table [macros_of fakeregfile_32x46]
if {[llength $tlb_macros] != 4 || [llength $walk_cache] != 1 || [llength $miss_table] != 1} {
    utl::error FLW 2 "Expected four TLB ways, one walk cache and one miss table."
}

set first [lindex $tlb_macros 0]
set rf_width [expr {[[$first getMaster] getWidth] / double($dbu)}]
set rf_height [expr {[[$first getMaster] getHeight] / double($dbu)}]
set east_x [expr {$core_right - $rf_width}]
set west_x [expr {$east_x - $tlb_channel - $rf_width}]

foreach inst $tlb_macros {
    if {![regexp $tlb_regexp [$inst getName] -> way]} {
        utl::error FLW 3 "TLB macro [$inst getName] names no way."
    }
    set y [expr {$core_bottom + $tlb_south + ($way % 2) * ($rf_height + $buffer_row_gap)}]
    if {$way < 2} {
        place_macro_at $inst $west_x $y MY
    } else {
        place_macro_at $inst $east_x $y R0
    }
}
# The macros of a column stand apart as the buffer rows do.
# The miss table is narrower than the column. Its pin edge stays on the
# channel, since a pin set back from the channel in a notch between two
# macros could not be reached by the detailed router.
place_macro_at [lindex $walk_cache 0] $east_x [expr {$core_bottom + $tlb_south + 2 * ($rf_height + $buffer_row_gap)}] R0
set miss_width [expr {[[[lindex $miss_table 0] getMaster] getWidth] / double($dbu)}]
place_macro_at [lindex $miss_table 0] [expr {$west_x + $rf_width - $miss_width}] [expr {$core_bottom + $tlb_south + 2 * ($rf_height + $buffer_row_gap)}] MY
