# Placed cells by class

set db_file $::env(CLASS_DB)
set netlist_file $::env(CLASS_NETLIST)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the masters of the synthesized netlist
set channel [open $netlist_file]
set text [read $channel]
close $channel
array set synthesized {}
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $text] {
    if {$master ni {module input output inout wire assign}} {
        set synthesized($name) $master
    }
}
unset text
if {![array size synthesized]} {
    error "cell classes: no instances in $netlist_file"
}
puts "cell classes: [array size synthesized] instances in the synthesized netlist"

# Classes in table order: name, instance name pattern, master pattern
# The patterns follow the names that each stage gives: the tree builder
# (clkbuf_), port buffering in the clock tree stage (port_buffer), slew and
# load repair (load_slew), setup repair (rebuffer, remap), hold repair
# (hold), tapcell (TAP_, PHY_EDGE_), the scan stitch (scan_lockup_), the
# chain reorder (scan_tail_inverter_, scan_port_buffer_), the buffers of
# the core reset bypass's held inputs (core_bypass_buffer_) and the spare
# cell groups (spare_). The classes by master alone leave the spares out.
# Synthesized cells are named _N_ or by their RTL register, and the tie
# cells that repair splits off are named after their load.
set classes {
    {logic}                        {^(_\d+_|u_\S+\.\S+)$}   {^(?!SDF|DFF|DLL|DHL|ICG|TIE|TAPCELL|FILLER|DECAP|fakeram)}
    {scan flip-flops}              {^(?!spare_)}            {^SDF}
    {plain flip-flops}             {^(?!spare_)}            {^DFF}
    {clock gates}                  {^(?!spare_)}            {^ICG}
    {lockup latches}               {^scan_lockup_\d+$}      {^DLL}
    {clock tree buffers}           {^clkbuf_}               {^(BUF|INV|CKINV)}
    {port buffers}                 {^port_(split_)?buffer_?\d+$} {^BUF}
    {reset bypass buffers}         {^core_bypass_buffer_\w+$} {^BUF}
    {scan chain ends}              {^scan_(tail_inverter|port_buffer)_\d+$} {^(BUF|INV)}
    {slew and load repair buffers} {^load_slew\d+$}         {^(BUF|INV|HB)}
    {setup repair buffers}         {^rebuffer\d+$}          {^(BUF|INV|HB|CKINV)}
    {setup repair logic}           {^remap\d+$}             {^(?!SDF|DFF|DLL|DHL|ICG|TIE|TAPCELL|FILLER|DECAP|BUF|HB)}
    {hold buffers}                 {^hold\d+$}              {^(BUF|HB)}
    {spare cells}                  {^spare_}                {.}
    {taps and end caps}            {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} {^TAPCELL}
    {fill and decap}               {^FILLER_}               {^(FILLER|DECAP)}
    {macros}                       {^(?!spare_)}            {^fakeram_256x64$}
    {other}                        {^(?!spare_)}            {^TIE}
}
# Classes whose cells can be compared with the synthesized netlist
set compared {logic {scan flip-flops} {plain flip-flops} {clock gates}}

foreach {class name_pattern master_pattern} $classes {
    set count($class) 0
    set slvt($class) 0
    set lvt($class) 0
    set resized($class) 0
    set area($class) 0.0
}
array set other_masters {}
set unplaced {}
set kept 0

# Put every instance in exactly one class
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set found {}
    foreach {class name_pattern master_pattern} $classes {
        if {[regexp -- $name_pattern $name] && [regexp -- $master_pattern $master]} {
            lappend found $class
        }
    }
    if {[llength $found] != 1} {
        lappend unplaced "$name ($master): [expr {[llength $found] ? [join $found {, }] : {no class}}]"
        continue
    }
    set class [lindex $found 0]
    incr count($class)
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt($class)
    } elseif {[string match *_ASAP7_75t_L $master]} {
        incr lvt($class)
    }
    set master_db [$inst getMaster]
    set area($class) [expr {$area($class) + double([$master_db getWidth]) * [$master_db getHeight] / $dbu / $dbu}]
    if {$class eq "other"} {
        incr other_masters($master)
    }

    # Count the cells that keep a synthesized name, and those that changed
    # master since synthesis (the scan swap aside)
    set plain [string map {\\ {}} $name]
    if {[info exists synthesized($plain)] && $class ne "macros"} {
        incr kept
        set before [regsub {^DFFHQNx} $synthesized($plain) SDFHx]
        if {$class in $compared && $before ne $master} {
            incr resized($class)
        }
    }
}
if {[llength $unplaced]} {
    puts "cell classes: [llength $unplaced] instances in no class or in several"
    foreach line [lrange $unplaced 0 19] {
        puts "  $line"
    }
    error "cell classes: unclassified instances"
}

# Print the table
set rule "[string repeat = 28]  [string repeat = 7]  [string repeat = 7]  [string repeat = 9]  [string repeat = 7]  [string repeat = 7]"
puts ""
puts $rule
puts [format "%-28s  %7s  %7s  %9s  %7s  %7s" Class Count Resized "Area um2" LVT SLVT]
puts $rule
set total 0
set total_area 0.0
set total_slvt 0
set total_lvt 0
foreach {class name_pattern master_pattern} $classes {
    set shown [expr {$class in $compared ? $resized($class) : ""}]
    puts [format "%-28s  %7d  %7s  %9.1f  %7d  %7d" $class $count($class) $shown $area($class) $lvt($class) $slvt($class)]
    incr total $count($class)
    incr total_slvt $slvt($class)
    incr total_lvt $lvt($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts $rule
puts [format "%-28s  %7d  %7s  %9.1f  %7d  %7d" total $total "" $total_area $total_lvt $total_slvt]
puts $rule
puts ""
foreach master [lsort [array names other_masters]] {
    puts "other: $other_masters($master) $master"
}

# Relate the table to the cell counts of the records
set physical [expr {$count(taps and end caps) + $count(fill and decap) + $count(macros)}]
set physical_area [expr {$area(taps and end caps) + $area(fill and decap) + $area(macros)}]
puts [format "placed cells, all but taps, end caps, fill and macros: %d, %.1f um2, of which %d spare cells, %.1f um2" \
    [expr {$total - $physical}] [expr {$total_area - $physical_area}] $count(spare cells) $area(spare cells)]
set synthesized_cells [llength [lsearch -all -regexp -not [lmap name [array names synthesized] {set synthesized($name)}] {^fakeram}]]
puts "standard cells in the synthesized netlist: $synthesized_cells, of which $kept keep their name in the layout"
