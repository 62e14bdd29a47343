# Connectivity of the start database for the functional ECO

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START_DB)
set dump [open $::env(ECO_DUMP) w]

# Write the pin directions of every master
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $dump "M [$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}

# Write the ports, the cells and their connections
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "B [$bterm getName] [$net getName] [$bterm getIoType]"
}
foreach inst [[block] getInsts] {
    puts $dump "I [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
}
close $dump
puts "eco: wrote the connectivity of [llength [[block] getInsts]] cells to $::env(ECO_DUMP)"
