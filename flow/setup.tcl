# Technology setup

lassign $argv out_dir
if {$out_dir ne ""} { set out_dir [file normalize $out_dir] }
set vts [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $vts]} {
    puts stderr "usage: tclsh flow/setup.tcl OUT_DIR VT..."
    exit 2
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform lef]
set lib_dir [file join $platform lib NLDM]

# The 256x128 shape is withdrawn by the memory release, but the platform
# still ships its views. Drop it here so that no stage can read it.
set withdrawn {fakeram_256x128}

proc need {path} {
    if {![file exists $path]} {
        puts stderr "setup: missing $path"
        exit 1
    }
    return $path
}

# Find the cell libraries
set tech_lef [need [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs {}
set tap_cells {}
foreach vt $vts {
    set tag [string map {VT {}} $vt]
    lappend cell_lefs [need [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]]
    lappend tap_cells TAPCELL_ASAP7_75t_$tag
}

set corner_names {SS TT FF}
foreach corner $corner_names {
    set libs($corner) {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain -directory $lib_dir \
                asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} {
                puts stderr "setup: no $group $vt $corner library"
                exit 1
            }
            # Take the first release where the kit has two (SIMPLE RVT FF).
            lappend libs($corner) [lindex $found 0]
        }
    }
}

# Build the macro list
set macros {}
foreach lef [lsort [glob -directory $lef_dir {fake{ram,regfile}*.lef}]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "setup: leaving out withdrawn macro $name"
        continue
    }
    set lib [file join $lib_dir $name.lib]
    if {![file exists $lib]} {
        puts "setup: leaving out $name, which has no Liberty view"
        continue
    }
    lappend macros $name
}

# Copy the macro views
set macro_dir [file join $out_dir macros]
file delete -force $macro_dir
file mkdir $macro_dir
set macro_lefs {}
set macro_libs {}
foreach name $macros {
    file copy [file join $lef_dir $name.lef] [file join $macro_dir $name.lef]
    file copy [file join $lib_dir $name.lib] [file join $macro_dir $name.lib]
    lappend macro_lefs [file join $macro_dir $name.lef]
    lappend macro_libs [file join $macro_dir $name.lib]
}

proc write_file {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

# Write the macro list
write_file [file join $out_dir macros.txt] "[join $macros \n]\n"

# Write the Tcl view
set text ""
append text "set kit(platform) [list $platform]\n"
append text "set kit(vts) [list $vts]\n"
append text "set kit(tech_lef) [list $tech_lef]\n"
append text "set kit(cell_lefs) [list $cell_lefs]\n"
append text "set kit(macros) [list $macros]\n"
append text "set kit(macro_lefs) [list $macro_lefs]\n"
append text "set kit(macro_libs) [list $macro_libs]\n"
foreach corner $corner_names {
    append text "set kit(libs,$corner) [list $libs($corner)]\n"
}
append text "set kit(site) asap7sc7p5t\n"
append text "set kit(tap_cells) [list $tap_cells]\n"
append text "set kit(tracks) [list [file join $platform openRoad make_tracks.tcl]]\n"
append text "set kit(rc) [list [file join $platform setRC.tcl]]\n"
append text "set kit(rcx_rules) [list [file join $platform rcx_patterns.rules]]\n"
write_file [file join $out_dir kit.tcl] $text

# Write the make view
set text ""
append text "KIT_TECH_LEF := $tech_lef\n"
append text "KIT_CELL_LEFS := $cell_lefs\n"
append text "KIT_MACROS := $macros\n"
append text "KIT_MACRO_LEFS := $macro_lefs\n"
append text "KIT_MACRO_LIBS := $macro_libs\n"
foreach corner $corner_names {
    append text "KIT_LIBS_$corner := $libs($corner)\n"
}
write_file [file join $out_dir kit.mk] $text

puts "setup: [llength $vts] threshold flavours, [llength $macros] macros in [file normalize $out_dir]"
