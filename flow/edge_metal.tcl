# Metal near the die edges

set db_file $::env(EDGE_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges [list south [$die yMin] north [$die yMax] west [$die xMin] east [$die xMax]]

# Record the nearest shape of each layer, kind and edge
proc note {kind layer box} {
    global edges nearest
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach {edge at} $edges {
        switch $edge {
            south { set gap [expr {$y0 - $at}] }
            north { set gap [expr {$at - $y1}] }
            west { set gap [expr {$x0 - $at}] }
            east { set gap [expr {$at - $x1}] }
        }
        set key "$layer,$kind,$edge"
        if {![info exists nearest($key)] || $gap < $nearest($key)} {
            set nearest($key) $gap
        }
    }
}

# Walk the supply straps and rails
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            note power [[$box getTechLayer] getName] $box
        }
    }
}

# Walk the signal routing
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        note signal [[$shape getTechLayer] getName] $shape
    }
}

# Walk the block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            note pin [[$box getTechLayer] getName] $box
        }
    }
}

# Print the nearest approach per layer and kind, in um
puts [format "edge: %-5s %-7s %9s %9s %9s %9s" layer kind south north west east]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    foreach kind {power signal pin} {
        if {![info exists nearest($name,$kind,south)]} continue
        set row [list $name $kind]
        foreach edge {south north west east} {
            lappend row [format %.3f [expr {double($nearest($name,$kind,$edge)) / $dbu}]]
        }
        puts [format "edge: %-5s %-7s %9s %9s %9s %9s" {*}$row]
    }
}
