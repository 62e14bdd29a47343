# Shared part of the 1.2 GHz grade's configurations: modes, macros,
# crossings and scan

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mdp_parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_parser_shift.sdc"]

# Candidate store banks
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# Time bus into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_time.capture_gray*"]
reason = "Gray-coded time count, one bit changes per tod_clk cycle; one two-stage synchronizer per bit"

# Time valid bit into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_time.time_valid*"]
reason = "single time-valid bit, cleared by the time reset and set after it, with a two-stage synchronizer of its own; it forces the core-side time to 0 while low"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tod_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on their own clocks in assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the pin reaches the clock gates' enables directly; the pin is held during shift, and the scan multiplexers block its other paths"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the tod_clk and core_clk flip-flops on a scan chain and carry shift data alone"
