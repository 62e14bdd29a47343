# SRAM clock helpers

# Flip-flop that drives a pin, through buffers and inverters
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Rising core_clk arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 2 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram clocks: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Offset of each SRAM's clock from the mean of the registers that drive it
proc sram_offsets {} {
    set offsets {}
    foreach entry [fakeram_instances] {
        lassign $entry name inst
        set arrivals {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set flop [driving_flop $iterm]
            if {$flop ne ""} {
                lappend arrivals [clock_arrival [get_pins [$flop getName]/CLK]]
            }
        }
        set sram_arrival [clock_arrival [get_pins [$inst getName]/clk]]
        set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend offsets [list $inst $sram_arrival $register_mean [llength $arrivals]]
    }
    return $offsets
}
