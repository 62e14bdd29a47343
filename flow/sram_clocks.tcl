# SRAM clock balance

source [file join [file dirname [info script]] sram_common.tcl]

# Compare each SRAM with the registers that drive its inputs
# A late SRAM clock eats the hold margin of the macro inputs at the fast
# corner, so the SRAM may lead its registers by the offset but trail them
# only by the smaller late limit.
set sram_limit $::env(FLOW_SRAM_CLOCK_OFFSET)
set sram_late_limit $::env(FLOW_SRAM_CLOCK_LATE)
set worst_offset 0.0
set latest_offset -1e9
set report [open [file join $flow_run reports sram_clocks.rpt] w]
puts $report [format "%-58s %9s %9s %9s %5s" SRAM "SRAM ps" "regs ps" "offset" regs]
foreach entry [sram_offsets] {
    lassign $entry inst sram_arrival register_mean count
    set offset [expr {$sram_arrival - $register_mean}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
    if {$offset > $latest_offset} {
        set latest_offset $offset
    }
    puts $report [format "%-58s %9.1f %9.1f %9.1f %5d" [$inst getName] $sram_arrival $register_mean $offset $count]
}
close $report
puts [format "flow: SRAM clocks within %.1f ps of their registers, at most %.1f ps after them" $worst_offset $latest_offset]
if {abs($worst_offset) > $sram_limit} {
    error "sram clocks: an SRAM clock is [format %.1f $worst_offset] ps from its registers, over $sram_limit ps"
}
if {$latest_offset > $sram_late_limit} {
    error "sram clocks: an SRAM clock comes [format %.1f $latest_offset] ps after its registers, over $sram_late_limit ps"
}

# Compare the gated branches with the free tree
# Registers behind each clock gate are found through the tree's buffers,
# and a sample of them is held against the mean of a sample of all
# registers.
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] && [llength $found] < 16} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set free_arrivals {}
set step 0
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr step] % 200 == 0} {
        set pin [get_pins [$inst getName]/CLK]
        with_output_to_variable text {report_arrival -scene SS -digits 2 $pin}
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend free_arrivals [expr {($early + $late) / 2.0}]
        }
    }
}
set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
set report [open [file join $flow_run reports clock_gates.rpt] w]
puts $report [format "%-50s %9s %9s %5s" "clock gate" "regs ps" "offset" regs]
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set arrivals [lmap flop [gated_registers $inst] {clock_arrival [get_pins [$flop getName]/CLK]}]
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-50s %9.1f %9.1f %5d" [$inst getName] $mean [expr {$mean - $free_mean}] [llength $arrivals]]
}
puts $report [format "%-50s %9.1f %9s %5d" "all registers (sample)" $free_mean "" [llength $free_arrivals]]
close $report
