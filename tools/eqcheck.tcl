# Equivalence of the synthesized netlist with the RTL

lassign $argv kit_file synth_dir netlist out_dir starts_per_beat threads
set rtl_files [lmap file [lrange $argv 6 end] {file normalize $file}]
source $kit_file

# Copy the inputs one folder below the real output folder, since eqcheck
# refuses inputs in its working folder and paths through links.
set out_dir [file normalize $out_dir]
set inputs [file join $out_dir in]
file delete -force $inputs
file mkdir $inputs

# Reference from the RTL, netlist and stages from synthesis
set sram_lib [lsearch -inline $kit(macro_libs) */fakeram_256x64.lib]
set library_words {}
foreach lib [concat $kit(libs,SS) [list $sram_lib]] {
    lappend library_words --lib $lib
}
# A netlist with stitched chains drives scan_out, which the RTL ties low:
# take the scan outputs off both designs and hold scan_en at 0, so that the
# check compares functional mode.
set text [read [set handle [open $netlist]]]
close $handle
set scanned [regexp {SDFH} $text]
set remove_words {}
if {$scanned} {
    set remove_words {--remove-port scan_out}
    regsub {,\s*scan_out\s*,} $text {,} text
    regsub {,\s*scan_out\s*\)} $text {)} text
    regsub {\(\s*scan_out\s*,} $text {(} text
    regsub -all {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
}
set handle [open [file join $inputs net.v] w]
puts -nonewline $handle $text
close $handle

puts "eqcheck: writing the reference"
exec gatesyn ref --top mdp_parser -G STARTS_PER_BEAT=$starts_per_beat \
    {*}$library_words --threads $threads {*}$remove_words \
    -o [file join $inputs ref.v] --findings [file join $inputs findings.txt] \
    {*}$rtl_files 2>@stderr
file copy [file join $synth_dir stages] [file join $inputs stages]

# Job
set libraries [lmap lib [concat $kit(libs,SS) [list $sram_lib]] {format '%s' $lib}]
set job [open [file join $out_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'mdp_parser'"
puts $job "verilog_design2_top: 'mdp_parser'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'tod_clk'\]"
# Two clocks: glitches on clocks and resets are left to the crossing check.
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
if {$scanned} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "budget_wall_s: 900"
puts $job "log_file: 'eqcheck.log'"
close $job

puts "eqcheck: proving $netlist"
cd $out_dir
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message]} {
    puts "eqcheck: failed ($message)"
    exit 1
}
puts "eqcheck: equivalent"
