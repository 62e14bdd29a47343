# Scan flip-flop swap

# Replace each DFFHQNx1..3 by the SDFH of the same drive and flavour,
# keeping its name and connections, and join its scan enable to scan_en.
# The master cannot be swapped in place because the pin lists differ.
set db [ord::get_db]
set block [block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Check that no plain flip-flop is left
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan swap: $left flip-flops left without scan"
}
puts "scan swap: $swapped flip-flops replaced"
