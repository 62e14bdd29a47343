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
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
