# Scan chain order by clock leaf

# The chains are stitched by location before the clock tree exists, so
# about half of the neighbours on a chain end up under different leaf
# buffers. Their shift paths then lose the common-path credit and need
# hold buffers. Once the tree is built, the flops are cut into chains
# again leaf by leaf and rewired, with the same ports, lockup latches and
# lengths.
source [file join [file dirname [info script]] scan_common.tcl]
set block [block]
set chain_count $::env(FLOW_SCAN_CHAINS)

proc scan_input {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [$inst findITerm D]
    }
    return [$inst findITerm SI]
}

proc scan_output {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [net_of [$inst findITerm Q] "[$inst getName]_q"]
    }
    return [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc flop_count {members} {
    llength [lsearch -all -not [lmap inst $members {[$inst getMaster] getName}] DLL*]
}

# Collect the flops and lockup latches with their clocks and leaves
set flops {}
set latches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set flop [string match SDFH* $master]
    # Spare flip-flops stay off the chains until a change uses one
    if {$flop && [string match spare_* [$inst getName]]} continue
    if {!$flop && ![string match scan_lockup_* [$inst getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan reorder: no clock port found for [$inst getName]"
    }
    set clock_of($inst) $source
    lassign [center $inst] x y
    if {$flop} {
        dict lappend flops $source [list $inst $x $y [leaf_of $inst]]
    } else {
        dict set latches $source $inst
    }
}
set total 0
dict for {source members} $flops {
    incr total [llength $members]
}

# Find the net that feeds each chain from its scan_in port, through the
# port buffer and any repair buffers or inverter pairs. The new first
# element takes the same net, so the polarity is kept.
proc chain_head {port} {
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DLL)} $master]} {
                    return $net
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan reorder: no scan input behind [$port getName]"
}

# Find the pin or port that the last element of each chain feeds on the
# way to its scan_out port, with the inverters between that pin and the
# port. Repair may have merged the end of that path with a buffer or an
# inverter that also drives functional loads, so the walk stops at the
# first net with another load and the chain is cut only behind it.
proc input_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc chain_tail {port} {
    set sink $port
    set inversions 0
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DLL)} $master]} {
            return [list $sink $inversions]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            error "scan reorder: [$port getName] is driven through $master"
        }
        if {[input_loads $net] > 1} {
            return [list $sink $inversions]
        }
        set sink [$driver findITerm A]
        incr inversions [regexp {INV} $master]
        set net [$sink getNet]
    }
    error "scan reorder: no chain end before [$port getName]"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [chain_head [$block findBTerm "scan_in\[$chain\]"]]
    lappend tails [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
}

# Put each leaf's flops together along a path
# A chain is a band of flops by height, as stitched, so that its wires
# stay short. It runs east through the leaves in the southern half of its
# band and back west through the northern ones, so that both ends stay
# near the scan pins on the west edge, and takes the flops of each leaf
# one after another.
# Group flops by leaf, and split a leaf where its flops lie more than
# 10 um apart in x, so that no group drags the chain back and forth.
proc leaf_groups {members} {
    set leaves {}
    foreach member $members {
        dict lappend leaves [lindex $member 3] $member
    }
    set rows {}
    dict for {leaf flops} $leaves {
        set group {}
        set last_x {}
        foreach member [concat [lsort -real -index 1 $flops] {{}}] {
            set x [lindex $member 1]
            if {[llength $group] && ($x eq "" || $x - $last_x > 10.0)} {
                set sum_x 0.0
                set sum_y 0.0
                foreach flop $group {
                    set sum_x [expr {$sum_x + [lindex $flop 1]}]
                    set sum_y [expr {$sum_y + [lindex $flop 2]}]
                }
                set count [llength $group]
                lappend rows [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
                set group {}
            }
            if {$x ne ""} {
                lappend group $member
                set last_x $x
            }
        }
    }
    return $rows
}

proc serpentine {members} {
    set groups [lsort -real -index 2 [leaf_groups $members]]
    set half [expr {[llength $members] / 2}]
    set south {}
    set north {}
    set count 0
    foreach group $groups {
        if {$count < $half} {
            lappend south $group
        } else {
            lappend north $group
        }
        incr count [llength [lindex $group 3]]
    }
    set path {}
    foreach group [lsort -real -index 1 $south] {
        lappend path {*}[lsort -real -index 1 [lindex $group 3]]
    }
    foreach group [lsort -real -decreasing -index 1 $north] {
        lappend path {*}[lsort -real -decreasing -index 1 [lindex $group 3]]
    }
    return $path
}

# Take the flop nearest a lockup latch to feed it
# The tree gives each latch a leaf of its own, so no flop shares it.
proc take_feeder {members_name latch} {
    upvar $members_name members
    lassign [center $latch] latch_x latch_y
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
        set distance [expr {abs([lindex $member 1] - $latch_x) + abs([lindex $member 2] - $latch_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set taken [lindex $members $best]
    set members [lreplace $members $best $best]
    return $taken
}

# Lead chain 0 with the flops of the other clocks
# As stitched, chain 0 starts on core_clk, crosses through a lockup latch
# into each other clock and back, so that both of its ends stay on
# core_clk.
set core [dict get $flops core_clk]
set lead [list [lindex [take_feeder core [dict get $latches core_clk]] 0] [dict get $latches core_clk]]
dict for {source members} $flops {
    if {$source eq "core_clk"} continue
    if {![dict exists $latches $source]} {
        error "scan reorder: no lockup latch on $source"
    }
    set latch [dict get $latches $source]
    set feeder [take_feeder members $latch]
    foreach member [serpentine $members] {
        lappend lead [lindex $member 0]
    }
    lappend lead [lindex $feeder 0] $latch
}

# Cut the core_clk flops into bands by height, one for each chain
set ordered [lsort -real -index 2 $core]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    if {$chain == 0} {
        set length [expr {$length - [flop_count $lead]}]
    }
    set members [lmap member [serpentine [lrange $ordered $start [expr {$start + $length - 1}]]] {lindex $member 0}]
    incr start $length
    if {$chain == 0} {
        set members [concat $lead $members]
    }

    # Move a first stage off the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $moved]]
    }
    lappend chains $members
}
if {$start != [llength $ordered]} {
    error "scan reorder: [llength $ordered] core_clk flops, $start placed on chains"
}

# Unhook the old chains
# Buffers that repair put on the old shift paths are removed once they
# drive nothing.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_unread $input
    }
}

set old_nets {}
foreach members $chains {
    foreach inst $members {
        set iterm [scan_input $inst]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] $net
            $iterm disconnect
        }
    }
}
# The buffers at the scan_out ports are kept from repair, so lift that
# while their inputs move to the new chain ends.
set kept {}
foreach tail $tails {
    set sink [lindex $tail 0]
    dict set old_nets [[$sink getNet] getName] [$sink getNet]
    if {[$sink getTypeName] eq "dbBTerm"} {
        [$sink getNet] setDoNotTouch 0
    } elseif {[[$sink getInst] isDoNotTouch]} {
        [$sink getInst] setDoNotTouch 0
        lappend kept [$sink getInst]
    }
    $sink disconnect
}

# Put a cell between a chain end and its sink, at the sink
proc tail_cell {master name input sink} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {[$sink getTypeName] eq "dbITerm"} {
        $inst setLocation {*}[[$sink getInst] getLocation]
    } else {
        set box [$sink getBBox]
        $inst setLocation [$box xMin] [$box yMin]
    }
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    [$inst findITerm Y] connect $output
    return [list $inst $output]
}

# Wire the new chains and write the chain file
set shared 0
set pairs 0
set port_buffers {}
set report [open [file join $flow_run scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set feed [lindex $heads $chain]
    puts $report "chain $chain [flop_count $members]"
    set previous ""
    foreach inst $members {
        [scan_input $inst] connect $feed
        set feed [scan_output $inst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $report "  lockup [$inst getName] on $clock_of($inst)"
            set previous ""
        } else {
            puts $report "  [$inst getName] $clock_of($inst)"
            if {$previous ne ""} {
                incr pairs
                if {[leaf_of $previous] eq [leaf_of $inst]} {
                    incr shared
                }
            }
            set previous $inst
        }
    }
    # Give a port cut from a shared net a buffer of its own, and keep the
    # polarity with an inverter where the cut leaves an odd number of them
    # in front of the port.
    lassign [lindex $tails $chain] sink inversions
    if {[$sink getTypeName] eq "dbBTerm"} {
        lassign [tail_cell BUFx2_ASAP7_75t_R scan_port_buffer_$chain $feed $sink] buffer feed
        lappend port_buffers $buffer $feed
        puts "scan reorder: chain $chain ends through [$buffer getName]"
    } elseif {$inversions % 2} {
        lassign [tail_cell INVx2_ASAP7_75t_R scan_tail_inverter_$chain $feed $sink] inverter feed
        puts "scan reorder: chain $chain ends through [$inverter getName]"
    }
    $sink connect $feed
}
close $report
foreach object [concat $kept $port_buffers] {
    $object setDoNotTouch 1
}
dict for {name net} $old_nets {
    if {[$block findNet $name] ne "NULL"} {
        remove_unread $net
    }
}

set lengths [lmap members $chains {flop_count $members}]
puts "scan reorder: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $shared of $pairs neighbours share a clock leaf"
