# Standard-cell power of one simulated run at the typical corner
source flow/settings.tcl

proc stop {message} {
    puts "POWER ERROR: $message"
    exit 1
}

set result_channel [open $::env(POWER_RESULT) w]

proc result {args} {
    puts $::result_channel [join $args " "]
}

# Text of a report, through a file, since OpenROAD's reports bypass
# with_output_to_variable
proc report_text {args} {
    set file $::env(POWER_RESULT).part
    {*}$args > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    return $text
}

# Design
read_libraries typical
if {$::env(POWER_SPEF) ne ""} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design $design_name
} else {
    read_db $::env(POWER_ODB)
}

# The constraints are read with the tree flag off. With it on, every port
# budget measures the mean clock arrival over all registers, which takes
# minutes and changes no figure of power: budgets move timing, never slews
# or loads.
set ::clock_tree_built 0
read_sdc $sdc_func

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    result parasitics $::env(POWER_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
    result parasitics placement estimate from $::env(POWER_ODB)
}

# Clocks
# Before the tree, a clock port or gate drives all its registers straight
# and its slew runs to nanoseconds. That would swell each register's
# clock-pin power, and the timer caps a pin's toggle rate at one over its
# slew, which drops most edges of a busy gated clock. So every pin on those
# nets takes 60 ps, the largest clock-pin slew that sign-off accepts at the
# typical corner.
set clock_nets {}
set untreed {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        lappend clock_nets $net
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 16} {
            lappend untreed [get_full_name $source]
        }
    }
}
if {[llength $untreed]} {
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
        lappend clock_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    }
    set_assigned_transition 60 [get_pins -of_objects $clock_nets]
    result clocks propagated, no tree at [join $untreed ", "], clock pins at 60 ps
} else {
    result clocks propagated through the tree
}
set_propagated_clock [all_clocks]

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set annotation [report_text report_activity_annotation]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    stop "unreadable activity annotation: $annotation"
}
# The vcd row is left out when no pin matched the scope.
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
result annotated $annotated [expr {$annotated + $unannotated}]

# Power
set design_report [report_text report_power -digits 6]
puts $design_report
set rows [split $design_report "\n"]
foreach group {Sequential Combinational Clock Macro Total} {
    set row [lsearch -inline -regexp $rows "^\\s*$group\\s"]
    if {![regexp {^\s*\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $row -> internal switching leakage total]
            || ![string is double -strict $total]} {
        stop "no $group row in the power report"
    }
    result group $group $total
}

# The three macro types count apart, since the target covers standard cells.
set macros [get_cells -quiet -filter "ref_name == fakeram_256x64 || ref_name == fakeregfile_64x64 || ref_name == fakeregfile_32x46"]
if {[llength $macros] == 0} {
    stop "no macro instance found"
}
set macro_rows 0
set macro_total 0.0
foreach line [split [report_text report_power -digits 6 -instances $macros] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
            && [string is double -strict $total]} {
        set macro_total [expr {$macro_total + $total}]
        incr macro_rows
    }
}
if {$macro_rows != [llength $macros]} {
    stop "the instance report gave $macro_rows rows for [llength $macros] macros"
}
result macros [llength $macros] $macro_total

# Clock gates
# Each gate with its output rate, its enable's share of time high, the net
# on its enable and the first sink behind it, found through the tree's
# buffers, which names the logic that it clocks.
proc first_sink {pin} {
    set drivers [list $pin]
    for {set depth 0} {$depth < 12 && [llength $drivers]} {incr depth} {
        set next {}
        foreach driver $drivers {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -quiet -of_objects $load]
                if {$cell eq ""} {
                    continue
                }
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    return [get_full_name $cell]
                }
            }
        }
        set drivers $next
    }
    return "-"
}

foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set gclk [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set ena [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    lassign [get_property $gclk activity] gclk_rate gclk_duty gclk_origin
    lassign [get_property $ena activity] ena_rate ena_duty ena_origin
    result gate [get_full_name $gate] [format %.4g [expr {$gclk_rate / 2e6}]] [format %.4f $ena_duty] \
        [get_full_name [get_nets -of_objects $ena]] [first_sink $gclk]
}

# Standard-cell power by register group
# Instances are grouped by their name up to the first index or cell suffix,
# which keeps the RTL register names that synthesis gave them. Cells that
# the flow adds (clock tree, port and repair buffers) lose their numbers.
set macro_names {}
foreach macro $macros {
    dict set macro_names [get_full_name $macro] 1
}
set groups {}
foreach line [split [report_text report_power -digits 6 -instances [get_cells *]] "\n"] {
    if {![regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name]
            || ![string is double -strict $total]} {
        continue
    }
    if {[dict exists $macro_names [string map {\\ {}} $name]]} {
        continue
    }
    regsub {(\\?\[|\$).*} $name {} group
    if {[string match _* $group]} {
        set group "(unnamed cells)"
    }
    regsub {(_[0-9].*|[0-9]+)$} $group {} group
    if {![dict exists $groups $group]} {
        dict set groups $group 0.0
    }
    dict set groups $group [expr {[dict get $groups $group] + $total}]
}
foreach {group total} [lsort -stride 2 -index 1 -real -decreasing $groups] {
    result register_group $group $total
}

close $result_channel
