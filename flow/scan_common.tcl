# Scan chain helpers

# Port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Driver of a data pin, through buffers and inverters: a port name or a flop
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage samples a reset pin or a flop of another
# clock. Such a flop must not end a chain.
set asynchronous_inputs {core_rst_n tod_rst_n}
proc first_stage {inst} {
    global clock_of asynchronous_inputs
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "port"} {
        return [expr {$source in $asynchronous_inputs}]
    }
    if {$kind eq "flop" && $clock_of($source) ne $clock_of($inst)} {
        return 1
    }
    return 0
}
