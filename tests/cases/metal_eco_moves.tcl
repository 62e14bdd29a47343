# Metal-only ECO patch
# The moves have no function. Two groups of input pins, near x = 101 um
# and x = 301 um above the SRAM row, go to the outputs of neighbouring
# cells, and a new net joins an inverter at x = 152 um to a load at
# x = 303 um. The inverter's old net is left without a driver.
set metal_eco_nets {metal_eco_probe}
set metal_eco_connect {
    {_51759_ A _23011_}
    {_51768_ A _23131_}
    {_51674_ B1 _23216_}
    {_53614_ A _25100_}
    {_53662_ A _25154_}
    {_53706_ B1 _25071_}
    {_51774_ Y metal_eco_probe}
    {_53665_ A metal_eco_probe}
}
set metal_eco_disconnect {
}
