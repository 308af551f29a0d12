# Clock arrivals of the routed block against the insertion cap and the skew schedule
source flow/settings.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file [env_or IN build/pnr/6_final.odb]
set spef_dir [env_or SPEF_DIR build/handoff]
set schedule_file [env_or SCHEDULE doc/skew_schedule.rst]
set report_file [env_or OUT build/pnr/clock_check.rpt]
set work_dir [file rootname $report_file]

set insertion_limit 350.0
set schedule_window 80.0
set port_window 45.0
set corner_tags {slow ss typical tt fast ff}
set schedule_groups {nominal TLB buffer walker}

# Schedule table
# The first simple table whose header holds Group, SS (ps) and FF (ps)
# gives one target arrival a group and corner.
proc read_schedule {file_name groups} {
    if {![file readable $file_name]} {
        error "$file_name cannot be read"
    }
    set channel [open $file_name]
    set lines [split [read $channel] "\n"]
    close $channel

    set border {^ *=+( +=+)+ *$}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![regexp $border [lindex $lines $i]]} continue
        set spans {}
        set start 0
        while {[regexp -start $start -indices {=+} [lindex $lines $i] span]} {
            lappend spans $span
            set start [expr {[lindex $span 1] + 1}]
        }
        set header [lmap span $spans {string trim [string range [lindex $lines [expr {$i + 1}]] {*}$span]}]
        set group_column [lsearch -exact $header Group]
        set ss_column [lsearch -exact $header "SS (ps)"]
        set ff_column [lsearch -exact $header "FF (ps)"]
        if {$group_column < 0 || $ss_column < 0 || $ff_column < 0} {
            continue
        }
        if {![regexp $border [lindex $lines [expr {$i + 2}]]]} {
            error "the schedule table in $file_name has no rule under its header"
        }

        set targets {}
        for {set row [expr {$i + 3}]} {$row < [llength $lines]} {incr row} {
            set line [lindex $lines $row]
            if {[regexp $border $line]} {
                break
            }
            if {[string trim $line] eq ""} continue
            # The last column runs to the end of the line.
            set cells {}
            set last [expr {[llength $spans] - 1}]
            for {set column 0} {$column <= $last} {incr column} {
                set span [lindex $spans $column]
                if {$column == $last} {
                    set span [list [lindex $span 0] end]
                }
                lappend cells [string trim [string range $line {*}$span]]
            }
            set group [lindex $cells $group_column]
            if {$group eq ""} {
                error "a row of the schedule table in $file_name names no group: $line"
            }
            foreach tag {ss ff} column [list $ss_column $ff_column] {
                set value [lindex $cells $column]
                if {![string is double -strict $value]} {
                    error "group $group has no number for [string toupper $tag] in $file_name: '$value'"
                }
                dict set targets $group $tag $value
            }
        }
        if {$row >= [llength $lines]} {
            error "the schedule table in $file_name has no closing rule"
        }
        foreach group $groups {
            if {![dict exists $targets $group]} {
                error "the schedule table in $file_name has no row for group $group"
            }
        }
        return $targets
    }
    error "$file_name holds no table with the columns Group, SS (ps) and FF (ps)"
}

# Group of a wclk sink
# Buffer macros, TLB ways and the two walker macros are told apart by kit
# macro and instance name, as the floorplan does. Every flop is nominal.
proc sink_group {pin} {
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    set name [get_full_name $instance]
    switch -- $master {
        fakeram_256x64 {
            return buffer
        }
        fakeregfile_64x64 {
            if {[string match *walk* $name]} {
                return walker
            }
            return TLB
        }
        fakeregfile_32x46 {
            return walker
        }
    }
    return nominal
}

# Clock pins of the macros on a clock
# A register file's write clock has no clock-to-output arc, so OpenSTA does
# not count it among the registers' clock pins.
proc macro_clock_pins {clock} {
    set pins {}
    foreach inst [get_cells -quiet -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $inst] {
            set port [get_lib_pins -quiet */[get_property $inst ref_name]/[get_property $pin lib_pin_name]]
            if {![llength $port] || ![get_property [lindex $port 0] is_clock]} continue
            if {[get_property $pin is_register_clock]} continue
            if {[get_name $clock] in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Session for one corner and mode
if {[info exists ::env(CLOCK_CHECK_CORNER)]} {
    set corner $::env(CLOCK_CHECK_CORNER)
    set mode $::env(CLOCK_CHECK_MODE)
    set tag [dict get $corner_tags $corner]
    set result_file $work_dir/$mode.$tag.tcl
    set result [open $result_file w]

    # Clock-path slew limits as the SDC sets them
    set ::clock_slew_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            lappend ::clock_slew_limits [lindex $args end-1]
        }
        sdc_set_max_transition {*}$args
    }

    read_libraries $corner
    read_db $db_file
    set spef_file $spef_dir/${design_name}_$tag.spef
    if {![file readable $spef_file]} {
        puts $result [list fail "$spef_file cannot be read"]
        close $result
        exit 1
    }
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc [set sdc_$mode]
    set_propagated_clock [all_clocks]

    # Clock tree pins, from each clock's source through buffers and gates
    set tree_pins {}
    set visited {}
    foreach clock [all_clocks] {
        set nets {}
        foreach source [get_property $clock sources] {
            lappend nets {*}[get_nets -quiet [get_full_name $source]]
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || $net eq ""} continue
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} continue
            dict set visited $net_name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    lappend tree_pins $pin
                    continue
                }
                lappend tree_pins $pin
                # The tree goes on only through buffers, inverters and clock
                # gates. Every other cell on a clock net is a sink, macros
                # included, whose outputs are data.
                if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property [$pin instance] ref_name]]} continue
                foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
                    lappend tree_pins $output
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }

    if {[llength $::clock_slew_limits]} {
        set slew_limit [tcl::mathfunc::min {*}$::clock_slew_limits]
        set worst_slew 0.0
        set worst_pin ""
        set over 0
        foreach pin $tree_pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        puts $result [list slew $mode $tag [llength $tree_pins] $worst_slew $worst_pin $slew_limit]
        if {$over} {
            puts $result [list fail "$over of [llength $tree_pins] clock tree pins over the SDC's $slew_limit ps in $mode at [string toupper $tag], worst $worst_pin at [format %.1f $worst_slew] ps"]
        }
    } else {
        puts $result [list slew $mode $tag [llength $tree_pins] {} {} {}]
    }

    # Worst ten slews at register and macro clock pins, which sign-off
    # holds to its limit at TT, and on the rest of the tree, for the record
    set register_pins {}
    set slews {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
        puts $result [list worst_slew $mode $tag sink {*}$entry]
    }
    set slews {}
    foreach pin $tree_pins {
        if {[dict exists $register_pins [get_full_name $pin]]} continue
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
        puts $result [list worst_slew $mode $tag tree {*}$entry]
    }

    # Insertion of each clock at every corner, for the integration notes
    if {$mode eq "func"} {
        foreach clock [all_clocks] {
            set lates {}
            foreach pin [concat [all_registers -clock $clock -clock_pins] [macro_clock_pins $clock]] {
                set late [get_property $pin arrival_max_rise]
                if {[string is double -strict $late] && abs($late) < 1e6} {
                    lappend lates $late
                }
            }
            if {[llength $lates]} {
                puts $result [list insertion [get_name $clock] $tag [llength $lates] [tcl::mathfunc::min {*}$lates] \
                    [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [tcl::mathfunc::max {*}$lates]]
            }
        }
    }

    # Arrivals are judged in the functional mode at SS and FF. The mode's
    # clocks and tree are the same in scan shift.
    if {$mode eq "func" && $tag in {ss ff}} {
        set targets [read_schedule $schedule_file $schedule_groups]

        # Arrival at each sink
        # Insertion is the late arrival. The schedule and the port window
        # take the midpoint of early and late, as sign-off does.
        set arrivals {}
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            foreach pin [concat [all_registers -clock $clock -clock_pins] [macro_clock_pins $clock]] {
                set late [get_property $pin arrival_max_rise]
                set early [get_property $pin arrival_min_rise]
                if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
                    puts $result [list fail "[get_full_name $pin] has no $clock_name arrival"]
                    continue
                }
                dict set arrivals $clock_name [get_full_name $pin] [list $early $late [sink_group $pin]]
            }
        }

        # wclk: cap and schedule
        if {![dict exists $arrivals wclk]} {
            puts $result [list fail "no wclk sink has an arrival"]
        } else {
            set group_times {}
            dict for {name times} [dict get $arrivals wclk] {
                lassign $times early late group
                set middle [expr {($early + $late) / 2.0}]
                dict lappend group_times $group $middle
                if {$late > $insertion_limit} {
                    puts $result [list fail "$name arrives at [format %.1f $late] ps at [string toupper $tag], over $insertion_limit"]
                }
                if {$group ni $schedule_groups} continue
                set target [dict get $targets $group $tag]
                if {abs($middle - $target) > $schedule_window} {
                    puts $result [list fail "$name ($group) arrives at [format %.1f $middle] ps at [string toupper $tag], [format %.1f [expr {$middle - $target}]] from its schedule of $target"]
                }
            }
            foreach group $schedule_groups {
                set target [dict get $targets $group $tag]
                if {$tag eq "ss" && $target > $insertion_limit - $schedule_window} {
                    puts $result [list fail "group $group is scheduled at $target ps at SS, above [expr {$insertion_limit - $schedule_window}]"]
                }
                if {![dict exists $group_times $group]} {
                    puts $result [list fail "group $group has no wclk sink"]
                    continue
                }
                set times [dict get $group_times $group]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $result [list group $group $tag [llength $times] \
                    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $target]
            }
        }

        # Port registers against their clock's mean register arrival
        set port_pins {}
        set inputs {}
        foreach port [all_inputs] {
            if {![sta::is_clock_src [sta::get_port_pin $port]]} {
                lappend inputs $port
            }
        }
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
            dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
        }
        foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
            dict set port_pins [get_full_name $pin] 1
        }
        dict for {clock_name pins} $arrivals {
            set times {}
            dict for {name times_of} $pins {
                lassign $times_of early late group
                if {$group eq "nominal"} {
                    lappend times [expr {($early + $late) / 2.0}]
                }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set worst 0.0
            set worst_pin ""
            set count 0
            dict for {name times_of} $pins {
                if {![dict exists $port_pins $name]} continue
                lassign $times_of early late group
                incr count
                set off [expr {abs(($early + $late) / 2.0 - $mean)}]
                if {$off > $worst} {
                    set worst $off
                    set worst_pin $name
                }
                if {$off > $port_window} {
                    puts $result [list fail "port register $name is [format %.1f $off] ps from the mean $clock_name arrival at [string toupper $tag]"]
                }
            }
            puts $result [list port $clock_name $tag $count $mean $worst $worst_pin]
        }
    }

    close $result
    exit 0
}

# Driver: one session a corner and mode, then the table
file mkdir $work_dir
set failures {}
if {[catch {read_schedule $schedule_file $schedule_groups} message]} {
    lappend failures "schedule: $message"
}
set rows {}
foreach mode {func shift} {
    foreach {corner tag} $corner_tags {
        set ::env(CLOCK_CHECK_CORNER) $corner
        set ::env(CLOCK_CHECK_MODE) $mode
        set log $work_dir/$mode.$tag.log
        set result_file $work_dir/$mode.$tag.tcl
        file delete $result_file
        if {[catch {exec openroad -no_init -no_splash -exit [info script] > $log 2>@1} message]} {
            lappend failures "$mode session at [string toupper $tag] failed, see $log"
        }
        if {![file readable $result_file]} {
            lappend failures "$mode session at [string toupper $tag] left no result"
            continue
        }
        set channel [open $result_file]
        foreach line [split [read $channel] "\n"] {
            if {$line eq ""} continue
            if {[lindex $line 0] eq "fail"} {
                lappend failures [lindex $line 1]
            } else {
                lappend rows $line
            }
        }
        close $channel
    }
}
unset ::env(CLOCK_CHECK_CORNER) ::env(CLOCK_CHECK_MODE)

# FF targets by the schedule's rule
# Each FF target is the SS target scaled by the ratio of the nominal group's
# mean arrival at FF to that at SS, and the table gives it to the whole ps.
set rule_rows {}
set means {}
foreach row $rows {
    if {[lindex $row 0] ne "group"} continue
    lassign $row kind group tag count low mean high target
    dict set means $group $tag $mean
}
if {![dict exists $means nominal ss] || ![dict exists $means nominal ff]} {
    lappend failures "the FF rule needs the nominal group's mean at SS and FF"
} elseif {![catch {read_schedule $schedule_file $schedule_groups} targets]} {
    set ratio [expr {[dict get $means nominal ff] / [dict get $means nominal ss]}]
    foreach group $schedule_groups {
        set rule [expr {[dict get $targets $group ss] * $ratio}]
        set table [dict get $targets $group ff]
        lappend rule_rows [list $group $ratio $rule $table]
        if {abs($table - $rule) > 1.0} {
            lappend failures "group $group has an FF target of $table ps, but the rule gives [format %.1f $rule] ps (ratio [format %.3f $ratio])"
        }
    }
}

# Table
set report [open $report_file w]
foreach channel [list stdout $report] {
    puts $channel [format "%-8s %-3s %6s %8s %8s %8s %8s" group corner sinks min mean max target]
    foreach row $rows {
        if {[lindex $row 0] ne "group"} continue
        lassign $row kind group tag count low mean high target
        puts $channel [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $group [string toupper $tag] $count $low $mean $high $target]
    }
    puts $channel ""
    puts $channel [format "%-8s %8s %8s %8s  %s" group ratio rule table "(FF target, ps)"]
    foreach row $rule_rows {
        lassign $row group ratio rule table
        puts $channel [format "%-8s %8.3f %8.1f %8.1f" $group $ratio $rule $table]
    }
    puts $channel ""
    puts $channel [format "%-8s %-6s %6s %8s %8s %8s  %s" clock corner sinks min mean max "(late arrival)"]
    foreach row $rows {
        if {[lindex $row 0] ne "insertion"} continue
        lassign $row kind clock_name tag count low mean high
        puts $channel [format "%-8s %-6s %6d %8.1f %8.1f %8.1f" $clock_name [string toupper $tag] $count $low $mean $high]
    }
    puts $channel ""
    puts $channel [format "%-8s %-6s %6s %8s %8s  %s" clock corner ports mean worst "register"]
    foreach row $rows {
        if {[lindex $row 0] ne "port"} continue
        lassign $row kind clock_name tag count mean worst pin
        puts $channel [format "%-8s %-6s %6d %8.1f %8.1f  %s" $clock_name [string toupper $tag] $count $mean $worst $pin]
    }
    puts $channel ""
    puts $channel [format "%-6s %-6s %6s %8s %8s  %s" mode corner pins worst limit pin]
    foreach row $rows {
        if {[lindex $row 0] ne "slew"} continue
        lassign $row kind mode tag count worst pin limit
        if {$limit eq ""} {
            puts $channel [format "%-6s %-6s %6d  the SDC sets no clock-path transition" $mode [string toupper $tag] $count]
        } else {
            puts $channel [format "%-6s %-6s %6d %8.1f %8.1f  %s" $mode [string toupper $tag] $count $worst $limit $pin]
        }
    }
    puts $channel ""
    foreach {kind title} {sink "worst register and macro clock pins" tree "worst other clock tree pins"} {
        puts $channel [format "%-6s %-6s %8s  %s" mode corner slew $title]
        foreach row $rows {
            if {[lindex $row 0] ne "worst_slew" || [lindex $row 1] ne "func" || [lindex $row 3] ne $kind} continue
            lassign $row word mode tag pin_kind slew pin
            puts $channel [format "%-6s %-6s %8.1f  %s" $mode [string toupper $tag] $slew $pin]
        }
        puts $channel ""
    }
    puts $channel ""
    foreach failure $failures {
        puts $channel "FAIL $failure"
    }
    puts $channel [expr {[llength $failures] ? "FAIL" : "PASS"}]
}
close $report
if {[llength $failures]} {
    exit 1
}
