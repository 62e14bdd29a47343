# Hand-off abstract

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file join $handoff_dir work]
file mkdir $work_dir
read_db [file join $flow_run 8_fill.odb]

set block [block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Write the abstract
set raw_path [file join $work_dir mdp_parser_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_path

# Find the supply pin layer
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getRoutingLevel]
        }
    }
}
if {![llength $supply_layers]} {
    error "handoff: the block has no supply pins"
}
set supply_level [tcl::mathfunc::max {*}$supply_layers]
if {[tcl::mathfunc::min {*}$supply_layers] != $supply_level} {
    error "handoff: the supply pins lie on more than one layer"
}

# Obstruct every routing layer below the supply pins
# The signals use M1 to M7, and M8 holds the block's own straps, so the
# top may cross the block on no layer under M9. The stock abstract also
# blocks the threshold implant layers and the whole of M9 over the supply
# pins, which tells the top nothing and hides the pins.
set obstruction {}
lappend obstruction "  OBS"
set box "     RECT  0 0 $die_width $die_height ;"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} continue
    lappend obstruction "    LAYER [$layer getName] ;" $box
}
lappend obstruction "  END"

# Replace the stock obstructions
set channel [open $raw_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
    error "handoff: no obstruction section in $raw_path"
}
set removed [lsearch -all -inline -regexp [lrange $lines $first $last] {^\s*LAYER}]
puts "handoff: stock obstructions on [llength $removed] layers: [lmap line $removed { lindex $line 1 }]"
set lines [lreplace $lines $first $last {*}$obstruction]

# Allow only the mirror about the x axis
# R0 and MX keep the payload pins on the west edge and the record pins on
# the east edge, which the two instances need.
set lines [lsearch -all -inline -not -regexp $lines {^\s*SYMMETRY\s}]
set size_line [lsearch -regexp $lines {^\s*SIZE\s}]
if {$size_line < 0} {
    error "handoff: no SIZE statement in $raw_path"
}
set lines [linsert $lines [expr {$size_line + 1}] "  SYMMETRY X ;"]

set path [file join $handoff_dir mdp_parser.lef]
set channel [open $path.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $path.new $path
puts "handoff: wrote the abstract, [expr {[llength $obstruction] / 2 - 1}] layers obstructed under the supply pins on [[$tech findRoutingLayer $supply_level] getName], die $die_width by $die_height um"
