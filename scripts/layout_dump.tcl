# Die, core, instances by unit and signal pins of a database, as text for the picture
read_db $::env(IN)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Cells to mark, such as those of an ECO, as glob patterns in MARK
set marks {}
if {[info exists ::env(MARK)]} {
    set marks $::env(MARK)
}

# Instances, grouped by their top-level unit (translation units one level deeper)
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAP* [$master getName]]} {
        set kind tap
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    set parts [split $name "."]
    if {[llength $parts] < 2} {
        set unit _
    } elseif {[lindex $parts 0] eq "u_xlat" && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
    foreach pattern $marks {
        if {[string match $pattern $name]} {
            puts $out "mark $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            break
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
