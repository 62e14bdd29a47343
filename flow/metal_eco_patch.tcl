# Metal-only ECO patch

source [file join [file dirname [info script]] common.tcl]
set report_dir [file join $flow_run reports]
file mkdir $report_dir
set patched_path [file join $flow_run patched.def]
set touched_path [file join $flow_run touched_nets.txt]
file delete -force $patched_path $touched_path
set start_time [clock milliseconds]

# Read the patch in a safe interpreter
# The patch may only set its three lists. Evaluated apart from the layout
# session, it can call no database command, so it can neither add, remove
# nor move a cell, whatever it holds.
set patch_path $::env(METAL_ECO_PATCH)
set settings {metal_eco_nets metal_eco_connect metal_eco_disconnect}
set channel [open $patch_path]
set patch_text [read $channel]
close $channel
set reader [interp create -safe]
set reader_vars [$reader eval {info vars}]
if {[catch {$reader eval $patch_text} message]} {
    error "metal eco: refused $patch_path, which does more than set its lists: $message"
}
foreach name [$reader eval {info vars}] {
    if {$name ni $reader_vars && $name ni $settings} {
        error "metal eco: refused $patch_path, which sets $name (only $settings are known)"
    }
}
foreach name $settings {
    set $name {}
    if {[$reader eval [list info exists $name]]} {
        set $name [$reader eval [list set $name]]
    }
}
interp delete $reader
puts "metal eco: patch $patch_path: [llength $metal_eco_nets] new nets,\
    [llength $metal_eco_connect] connections, [llength $metal_eco_disconnect] disconnections"

# Read the start layout
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $::env(METAL_ECO_START)

# Record every cell of the start
proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [cell_record $inst]
}

# Give names the escaped brackets that the database keeps
# A name parsed from an unbraced list element loses its backslashes.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_iterm {inst_name pin} {
    set inst [[block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "metal eco: refused, no instance $inst_name in the layout"
    }
    set master [$inst getMaster]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: refused, master [$master getName] of $inst_name has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "metal eco: refused, $inst_name/$pin is a supply pin"
    }
    return $iterm
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

# Check the new nets
set new_nets {}
foreach name $metal_eco_nets {
    set name [db_name $name]
    if {[[block] findNet $name] ne "NULL"} {
        error "metal eco: refused, new net $name exists in the layout"
    }
    if {$name in $new_nets} {
        error "metal eco: refused, new net $name is named twice"
    }
    lappend new_nets $name
}

# Check the moves before any change
set moves {}
set named_pins {}
foreach entry $metal_eco_connect {
    if {[llength $entry] != 3} {
        error "metal eco: refused, connection '$entry' is not {INST PIN NET}"
    }
    lassign $entry inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    set net_name [db_name $net_name]
    set net [[block] findNet $net_name]
    if {$net eq "NULL" && $net_name ni $new_nets} {
        error "metal eco: refused, no net $net_name for $inst_name/$pin"
    }
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        error "metal eco: refused, $net_name is a supply or special net"
    }
    if {$iterm in $named_pins} {
        error "metal eco: refused, $inst_name/$pin is named twice"
    }
    lappend named_pins $iterm
    lappend moves [list $iterm $net_name]
}
foreach entry $metal_eco_disconnect {
    if {[llength $entry] != 2} {
        error "metal eco: refused, disconnection '$entry' is not {INST PIN}"
    }
    lassign $entry inst_name pin
    set iterm [find_iterm $inst_name $pin]
    if {$iterm in $named_pins} {
        error "metal eco: refused, $inst_name/$pin is named twice"
    }
    lappend named_pins $iterm
    lappend moves [list $iterm {}]
}

# Record the pins of every net that a move reaches
set start_pins [dict create]
foreach move $moves {
    lassign $move iterm net_name
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && ![dict exists $start_pins [$old_net getName]]} {
        dict set start_pins [$old_net getName] [pin_list $old_net]
    }
    if {$net_name ne "" && ![dict exists $start_pins $net_name]} {
        set net [[block] findNet $net_name]
        dict set start_pins $net_name [expr {$net eq "NULL" ? {} : [pin_list $net]}]
    }
}

# Create the new nets
foreach name $new_nets {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
}

# Move the pins
foreach move $moves {
    lassign $move iterm net_name
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net_name ne ""} {
        $iterm connect [[block] findNet $net_name]
    }
}

# Find the touched nets
# A net is touched when its set of pins changed, so a move onto the net
# that a pin is on already touches nothing.
set touched {}
dict for {name pins} $start_pins {
    set net [[block] findNet $name]
    if {[pin_list $net] ne $pins} {
        lappend touched $name
    }
}
set touched [lsort $touched]
foreach name $new_nets {
    if {$name ni $touched} {
        error "metal eco: refused, new net $name gets no pin"
    }
}

# Check the drivers of the touched nets
foreach name $touched {
    set net [[block] findNet $name]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "PIN/[$bterm getName]"
        }
    }
    if {[llength $drivers] > 1} {
        error "metal eco: refused, net $name would have [llength $drivers] drivers: $drivers"
    }
    if {![llength $drivers] && [llength [pin_list $net]]} {
        puts "metal eco: warning, net $name is left without a driver"
    }
}

# Check that every cell stays as it was
set cell_count [llength [[block] getInsts]]
if {$cell_count != [dict size $start_cells]} {
    error "metal eco: refused, the patch changes the cell count from [dict size $start_cells] to $cell_count"
}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal eco: refused, the patch adds cell $name"
    }
    if {[cell_record $inst] ne [dict get $start_cells $name]} {
        error "metal eco: refused, the patch moves or changes cell $name"
    }
}
puts "metal eco: [llength $new_nets] nets created, [llength $moves] pins moved, [dict size $start_cells] cells unchanged"

# Remove the wiring of the touched nets
set report [open [file join $report_dir patch.rpt] w]
foreach name $touched {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set before [dict get $start_pins $name]
    set after [pin_list $net]
    set lost {}
    foreach pin $before {
        if {$pin ni $after} {
            lappend lost $pin
        }
    }
    set gained {}
    foreach pin $after {
        if {$pin ni $before} {
            lappend gained $pin
        }
    }
    puts $report "$name: [llength $before] pins, now [llength $after]; lost {$lost}; gained {$gained}"
}
close $report

# Write the patched layout and the touched nets
write_def $patched_path
set channel [open $touched_path w]
foreach name $touched {
    puts $channel $name
}
close $channel
puts "metal eco: [llength $touched] touched nets written to $touched_path"
puts "metal eco: patch step took [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
