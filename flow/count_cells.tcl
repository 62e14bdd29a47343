# Cell count of a netlist

lassign $argv netlist
set channel [open $netlist]
set text [read $channel]
close $channel

set total 0
set flops 0
set macros 0
array set flavour {L 0 R 0 SL 0}
foreach {match cell} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
    if {$cell in {module input output inout wire assign reg}} continue
    if {[string match fakeram* $cell]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} continue
    incr total
    incr flavour($vt)
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        incr flops
    }
}
puts [format "cells %d (flip-flops and latches %d), macros %d" $total $flops $macros]
foreach vt {L R SL} {
    puts [format "  %-3s %6d  %5.1f%%" $vt $flavour($vt) [expr {$total ? 100.0 * $flavour($vt) / $total : 0}]]
}
