# Floorplan and scan target check
#
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with FLOW_KIT (the technology setup), CHECK_DEF (a placed DEF) and
# CHECK_FLOW_SCRIPT (the floorplan script whose settings are held).

source $::env(FLOW_KIT)
set def_file $::env(CHECK_DEF)
set flow_script $::env(CHECK_FLOW_SCRIPT)

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "ok   $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Targets of the specification
# The 2:1 derivative (CHECK_OUTLINE=2x1) has its own aspect, macro rows and
# regions.
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "4.35x1"}]
set target_aspect 4.5
set aspect_tolerance 0.2
if {$outline eq "2x1"} {
    set target_aspect 2.0
    set aspect_tolerance 0.04
}
set utilization_low 0.47
set utilization_high 0.60
# The smaller outline (CHECK_OUTLINE=compact) keeps the row and the core's
# aspect, and its utilization window comes with its size (CHECK_UTILIZATION).
if {$outline eq "compact"} {
    lassign $::env(CHECK_UTILIZATION) utilization_low utilization_high
}
set density_limit 0.65
set macro_count 16
set macro_master fakeram_256x64
set pin_channel 10.0
set chain_count 16
set top_signal_layer 7

# Read the placed design
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $def_file
set block [[[ord::get_db] getChip] getBlock]
set dbu [[ord::get_db] getDbuPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, aspect %.2f (target %.1f)" $core_width $core_height $aspect $target_aspect]

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2; allowed %.0f%% to %.0f%%)" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

# Macro rows and regions of the outline
set script_dir [file dirname [info script]]
if {$outline eq "2x1"} {
    source [file join $script_dir check_macro_rows_2x1.tcl]
} else {
    source [file join $script_dir check_macro_row.tcl]
}

# Keep-outs: no cell in a pin channel or on a macro
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    foreach channel $channels {
        lassign $channel cx0 cx1 cy0 cy1
        if {$x1 > $cx0 + 0.001 && $x0 < $cx1 - 0.001 && $y1 > $cy0 + 0.001 && $y0 < $cy1 - 0.001} {
            incr intruders
        }
    }
    foreach ram $rams {
        lassign $ram rx0 ry0 rx1 ry1
        if {$x1 > $rx0 + 0.001 && $x0 < $rx1 - 0.001 && $y1 > $ry0 + 0.001 && $y0 < $ry1 - 0.001} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell in a pin channel or on a macro ($intruders found)"

# Density by region
foreach region $regions {
    lassign $region label x0 x1 y0 y1
    set used 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set ox [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
        set oy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
        if {$ox > 0 && $oy > 0} {
            set used [expr {$used + $ox * $oy}]
        }
    }
    set density [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
    verdict [expr {$density <= $density_limit}] [format "%-22s density %.1f%% (limit %.0f%%)" $label [expr {100 * $density}] [expr {100 * $density_limit}]]
}

# Pin sides and layers
set west_ok 1
set east_ok 1
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set east [string match rec_* $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set bx0 [um [$box xMin]]
            set bx1 [um [$box xMax]]
            if {$east} {
                if {abs($bx1 - $die_x1) > 0.01 || $layer ni {M4 M6}} {
                    set east_ok 0
                    puts "     $name on $layer at x $bx0..$bx1"
                }
            } else {
                if {abs($bx0 - $die_x0) > 0.01 || $layer ne "M4"} {
                    set west_ok 0
                    puts "     $name on $layer at x $bx0..$bx1"
                }
            }
        }
    }
}
verdict $west_ok "payload, clocks, resets, time and scan pins on the west edge on M4"
verdict $east_ok "record pins on the east edge on M4 and M6"

# Routing layers of the flow
set layer_text [exec grep -E {set_routing_layers} $flow_script]
set layers_ok [regexp -- {-signal M(\d+)-M(\d+)} $layer_text -> low high]
if {$layers_ok} {
    set layers_ok [expr {$low >= 1 && $high <= $top_signal_layer}]
}
if {[regexp -- {-clock M(\d+)-M(\d+)} $layer_text -> clock_low clock_high]} {
    set layers_ok [expr {$layers_ok && $clock_high <= $top_signal_layer}]
}
verdict $layers_ok "flow routes signals and clocks at or below M$top_signal_layer ([string trim $layer_text])"

# Next scan input behind a net, through buffers and inverters that
# placement repair may have put on it: {iterm 0}, or {NULL 1} at the
# chain's own scan output.
proc scan_successor {net out_port} {
    set nets [list $net]
    set found {}
    set ended 0
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $out_port} {
                    set ended 1
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] == 1 && !$ended} {
        return [list [lindex $found 0] 0]
    }
    return [list NULL $ended]
}

# Scan chains
# A spare flip-flop is used once a change moves its D pin off the group's
# tie net. Only then does it join a chain, so it counts apart from the
# flops of the design.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            return 1
        }
    }
    return 0
}

set flops {}
set spares {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        verdict 0 "[$inst getName] is a flip-flop without scan ($master)"
    }
    if {![string match SDF* $master]} continue
    dict set flops [$inst getName] 0
    if {[string match spare_* [$inst getName]]} {
        set data [[$inst findITerm D] getNet]
        dict set spares [$inst getName] [expr {$data ne "NULL" && ![tie_net $data]}]
    }
}
set lengths {}
set chains_ok 1
set unused_on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [scan_successor $net "scan_out\[$chain\]"] next ended
        if {$next eq "NULL"} break
        set inst [$next getInst]
        set name [$inst getName]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[dict get $flops $name]} {
                set chains_ok 0
                puts "     $name is on two chains"
                break
            }
            dict set flops $name 1
            if {[dict exists $spares $name] && ![dict get $spares $name]} {
                lappend unused_on_chain "$name on chain $chain"
            } else {
                incr length
            }
            set last $name
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} break
    }
    if {!$ended} {
        set chains_ok 0
        puts "     chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *first_stage* $last]} {
        set chains_ok 0
        puts "     chain $chain ends on a synchronizer first stage ($last)"
    }
    lappend lengths $length
}
verdict $chains_ok "$chain_count chains from scan_in to scan_out, none ending on a synchronizer first stage"

# Chain membership, the spares apart
set unchained 0
set used_count 0
set used_unchained {}
dict for {name chained} $flops {
    if {[dict exists $spares $name]} {
        if {[dict get $spares $name]} {
            incr used_count
            if {!$chained} {
                lappend used_unchained $name
            }
        }
    } elseif {!$chained} {
        incr unchained
    }
}
set unused_count [expr {[dict size $spares] - $used_count}]
verdict [expr {$unchained == 0}] \
    "every scan flip-flop on a chain ([expr {[dict size $flops] - [dict size $spares]}] flops, $unchained left out)"
foreach line [lrange $unused_on_chain 0 9] {
    puts "     $line"
}
verdict [expr {[llength $unused_on_chain] == 0}] \
    "every unused spare flip-flop off the chains ($unused_count unused, [llength $unused_on_chain] on a chain)"
foreach name [lrange $used_unchained 0 9] {
    puts "     $name"
}
verdict [expr {[llength $used_unchained] == 0}] \
    "every used spare flip-flop on a chain ($used_count used, [llength $used_unchained] left out)"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] "chains balanced within one flop, used spares counted (lengths [lsort -unique -integer $lengths])"

if {$failures} {
    puts "floorplan check FAILED ($failures)"
    exit 1
}
puts "floorplan check passed"
