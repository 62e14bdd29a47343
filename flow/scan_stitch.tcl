# Scan chain stitching

set db [ord::get_db]
set block [block]
set chain_count $::env(FLOW_SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

source [file join [file dirname [info script]] scan_common.tcl]

# Collect the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    lassign [center $inst] x y
    dict lappend domains $source [list $inst $x $y]
}
dict for {source flops} $domains {
    puts "scan stitch: [llength $flops] flops on $source"
}

dict for {source flops} $domains {
    foreach flop $flops {
        set clock_of([lindex $flop 0]) $source
    }
}
set first_stages 0
dict for {source flops} $domains {
    foreach flop $flops {
        incr first_stages [first_stage [lindex $flop 0]]
    }
}
puts "scan stitch: $first_stages synchronizer first stages"

# Share the flops out in balanced chains
# The core_clk flops are cut into bands by height, one band per chain, and
# each band runs east along its lower half and back west along its upper
# half, so that both ends lie near the scan pins on the west edge. The
# flops of other clocks go into chain 0 behind its first flop, so that
# both of its ends, and every port, stay on core_clk.
set core [lsort -real -index 2 [dict get $domains core_clk]]
set leading {}
dict for {source flops} $domains {
    if {$source ne "core_clk"} {
        lappend leading {*}[lsort -real -index 2 $flops]
    }
}
set total [expr {[llength $core] + [llength $leading]}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    if {$chain == 0} {
        set length [expr {$length - [llength $leading]}]
    }
    set band [lrange $core $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {[llength $band] / 2}]
    set members [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    lappend members {*}[lsort -real -decreasing -index 1 [lrange $band $half end]]
    if {$chain == 0} {
        set members [linsert $members 1 {*}$leading]
    }
    set members [lmap member $members {lindex $member 0}]

    # Move a first stage off the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $moved]]
    }
    lappend chains $members
}

# Remove a net that nothing reads, with the tie cell or buffers behind it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            lappend inputs [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
        } else {
            error "scan stitch: [$net getName] is left driven by [$inst getName] ($master)"
        }
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ne "NULL"} {
            remove_unread $input
        }
    }
}

# Wire the chains
set latches 0
set report [open [file join $flow_run scan_chains_placed.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous ""
    set feed [$scan_in getNet]
    if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $feed
    }
    puts $report "chain $chain [llength $members]"
    foreach inst $members {
        # Put a lockup latch where the chain changes clock
        if {$previous ne "" && $clock_of($previous) ne $clock_of($inst)} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set feed [odb::dbNet_create $block "scan_lockup_$latches\_q"]
            [$latch findITerm Q] connect $feed
            set box [$previous getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            puts $report "  lockup [$latch getName] on $clock_of($previous)"
            incr latches
        }
        [$inst findITerm SI] connect $feed
        set feed [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
        puts $report "  [$inst getName] $clock_of($inst)"
        set previous $inst
    }

    # Join the chain's last output to its scan_out port, and drop the tie
    # cell and buffers that held the port low once nothing else reads them.
    # A net left behind would keep the port's name and read as a second
    # driver of the port in a netlist written from the layout.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_unread $tied
    }
    $scan_out connect $feed
}
close $report

set lengths [lmap members $chains {llength $members}]
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
