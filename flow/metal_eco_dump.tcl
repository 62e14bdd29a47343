# Connectivity and places of the base for the metal-only ECO

source [file join [file dirname [info script]] common.tcl]
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $::env(METAL_ECO_START)
set dump [open $::env(METAL_ECO_DUMP) w]

# Write the pin directions of every master
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $dump "M [$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}

# Write the ports, the cells with their centres, and their connections
# Fill, taps and end caps hold no logic and are left out.
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "B [$bterm getName] [$net getName] [$bterm getIoType]"
}
set cells 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set box [$inst getBBox]
    puts $dump "I [$inst getName] $master [$inst getPlacementStatus]"
    puts $dump [format "L %s %.3f %.3f" [$inst getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
    incr cells
}
close $dump
puts "metal eco: wrote the connectivity of $cells cells to $::env(METAL_ECO_DUMP)"
