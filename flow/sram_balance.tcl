# SRAM clock pull-in

source [file join [file dirname [info script]] sram_common.tcl]

# Clock gate in front of an SRAM's clock pin, through the tree's buffers
proc sram_gate {inst} {
    set net [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Hang each bank's SRAM gate one level further up the tree while its
# macros trail the registers that drive them by more than the late limit.
# The tree builder balances the gate's four macros with the whole tree,
# while their input registers sit behind gates of their own and come
# earlier, which a late macro clock turns into hold paths at FF.
set late_limit $::env(FLOW_SRAM_CLOCK_LATE)
set lead_limit $::env(FLOW_SRAM_CLOCK_OFFSET)
set moved_gates {}
for {set round 0} {$round < 3} {incr round} {
    set late {}
    foreach entry [sram_offsets] {
        lassign $entry inst sram_arrival register_mean
        set offset [expr {$sram_arrival - $register_mean}]
        set gate [sram_gate $inst]
        if {$gate eq ""} {
            error "sram balance: no clock gate in front of [$inst getName]"
        }
        set name [$gate getName]
        if {![dict exists $late $name] || $offset > [lindex [dict get $late $name] 1]} {
            dict set late $name [list $gate $offset]
        }
    }
    set moved 0
    dict for {name entry} $late {
        lassign $entry gate offset
        if {$offset <= $late_limit} continue
        set clock_pin [$gate findITerm CLK]
        set leaf [$clock_pin getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {![regexp {^(BUF|CKBUF|CLKBUF)} [[$buffer getMaster] getName]]} {
            puts "flow: $name trails by [format %.1f $offset] ps, but its clock comes from [$buffer getName], not a buffer"
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        puts "flow: $name trails by [format %.1f $offset] ps, moved from [$leaf getName] to [$parent getName]"
        dict set moved_gates $name 1
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# Try the other branches of the parent for a gate that now leads too far
# A level of the tree is worth about 40 ps, so a gate that trailed by a
# little more than the late limit can come out leading by more than the
# offset. Its clock pin then takes the leaf of the parent whose arrival
# puts all its macros inside both limits with the smallest offset, if one
# does, and stays on the parent otherwise.
proc gate_offsets {} {
    set offsets {}
    foreach entry [sram_offsets] {
        lassign $entry inst sram_arrival register_mean
        dict lappend offsets [[sram_gate $inst] getName] [expr {$sram_arrival - $register_mean}]
    }
    return $offsets
}
dict for {name offsets} [gate_offsets] {
    if {![dict exists $moved_gates $name] || [tcl::mathfunc::min {*}$offsets] >= -$lead_limit} continue
    set clock_pin [[[block] findInst $name] findITerm CLK]
    set parent [$clock_pin getNet]
    set best ""
    set best_offset Inf
    foreach iterm [$parent getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|CKBUF|CLKBUF)} [[$buffer getMaster] getName]]} continue
        set leaf [[$buffer findITerm Y] getNet]
        $clock_pin disconnect
        $clock_pin connect $leaf
        estimate_parasitics -placement
        set trial [dict get [gate_offsets] $name]
        set low [tcl::mathfunc::min {*}$trial]
        set high [tcl::mathfunc::max {*}$trial]
        if {$low >= -$lead_limit && $high <= $late_limit && max(-$low, $high) < $best_offset} {
            set best $leaf
            set best_offset [expr {max(-$low, $high)}]
        }
        $clock_pin disconnect
        $clock_pin connect $parent
    }
    if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        puts "flow: $name leads by [format %.1f [expr {-[tcl::mathfunc::min {*}$offsets]}]] ps on [$parent getName], moved to [$best getName] (within [format %.1f $best_offset] ps)"
    } else {
        puts "flow: $name leads by [format %.1f [expr {-[tcl::mathfunc::min {*}$offsets]}]] ps on [$parent getName], and no leaf below it does better"
    }
    estimate_parasitics -placement
}
