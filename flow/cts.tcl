# Clock tree

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] setup_repair.tcl]
open_corner_stage 4_place 0

# Buffer test_mode at the core reset bypass
# The bypass sits among the reset loads, about 160 um from the west pins,
# and its test_mode and test_off inputs are held in both modes. The
# sign-off's timer still reads their slew and merges it into the bypass
# output, where it slowed the shift-mode reset path by about 3 ps more than
# the layout's timer saw. A buffer beside each input keeps both slews short.
foreach pin_name {A1 B1} {
    set pin [get_pins u_core_reset.u_bypass/$pin_name]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name core_bypass_buffer_$pin_name -net_name core_bypass_$pin_name]
    set_dont_touch $buffer
    puts "flow: [get_full_name $pin] buffered by [get_full_name $buffer]"
}

# Keep the reset bypass cells as instantiated
# Repair may rebuild their cones into a form that case analysis on
# test_mode no longer cuts.
foreach inst [[block] getInsts] {
    if {[string match *.u_bypass [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        puts "flow: keeping [$inst getName]"
    }
}

# Buffer the ports that meet logic
# Every switching port must reach the logic through a buffer. Ports that
# already drive only buffers, inverters and hold cells, or outputs that an
# inverter drives, are left as they are; clocks get the tree's root buffer.
proc buffer_like {iterm} {
    regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]
}
set clock_ports {core_clk tod_clk}
set port_reach [expr {[info exists ::env(FLOW_PORT_BUFFER_REACH)] ? $::env(FLOW_PORT_BUFFER_REACH) : ""}]
set buffered 0
set split 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue

    # Give an output port whose net also feeds the block's own cells a
    # buffer and a net of its own. A timing view written with the port on
    # that net counts the clock insertion twice on the other loads' paths
    # (rec_lane_valid[0] is buffered from the rec_valid net).
    if {[$bterm getIoType] eq "OUTPUT"} {
        set internal 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr internal
            }
        }
        if {$internal} {
            incr split
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_split_buffer_$split]
            set box [$bterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            # The port keeps a net of its own name, so that a netlist
            # reader cannot join it to the block's net again.
            set port_name [$bterm getName]
            $net rename port_split_source_$split
            set port_net [odb::dbNet_create [block] $port_name]
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            set_dont_touch [get_cells [$buffer getName]]
            set_dont_touch [get_nets [$port_net getName]]
            puts "flow: [$bterm getName] split from [$net getName] with [$buffer getName]"
            continue
        }
    }
    set plain 1
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
            if {![buffer_like $iterm]} {
                set plain 0
            }
        }
    }
    # With FLOW_PORT_BUFFER_REACH set (an outline sets it, in um), an input
    # whose buffers lie farther than that from its pin gets a port buffer
    # too. A timing view gives an input its whole wire as one pin
    # capacitance, so the top's driver would read that wire lumped where
    # the block's own timing reads it spread out: the 2:1 outline's
    # core_rst_n ran 68 um to its first buffer, and its views read the
    # shift-mode reset bound 2.05 ps under the sign-off at TT.
    if {$plain && $port_reach ne "" && [$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            set reach [expr {max($reach, $distance)}]
        }
        if {[microns $reach] > $port_reach} {
            set plain 0
            puts [format "flow: %s reaches its first buffer over %.1f um, buffered at its pin" [$bterm getName] [microns $reach]]
        }
    }
    # Keep a port that already meets only buffers and inverters as it is,
    # since setup repair may otherwise rebuild those cells into logic.
    if {$plain} {
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
        continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
    # Keep the buffer and the port's own net, which setup repair would
    # otherwise rebuild around the port.
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr buffered
}
puts "flow: buffered $buffered ports"

# Build the trees
# The SRAM clock pins stay on core_clk, so the tree builder takes them as
# sinks of the register tree and balances them with the bank registers.
# The check below holds each SRAM to the registers that write it.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cluster_options {}
if {$::env(FLOW_CLOCK_CLUSTER_SPAN) ne ""} {
    lappend cluster_options -sink_clustering_max_diameter $::env(FLOW_CLOCK_CLUSTER_SPAN)
}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -max_slew $::env(FLOW_CLOCK_SLEW) \
    -max_skew $::env(FLOW_CLOCK_SKEW) \
    -apply_ndr half \
    {*}$cluster_options

# Keep the spare flip-flops out of repair
# They are left free until the tree is built, since the tree builder
# stops on a sink that it may not touch.
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time with the tree
# Read the constraints again with the tree built, so that the port
# delays count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_balance.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
report_stage_timing 5_cts_tree

# Repair slew and load with margin for routing, then setup, then hold at
# both corners
repair_all_nets $::env(FLOW_SLEW_MARGIN)
repair_setup_misses $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -setup_margin $::env(FLOW_HOLD_SETUP_MARGIN)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clocks.tcl]
report_stage_timing 5_cts
save_layout 5_cts
write_verilog [file join $flow_run 5_cts.v]
puts "flow: wrote 5_cts.v"
