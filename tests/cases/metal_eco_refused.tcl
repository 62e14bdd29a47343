# Metal-only ECO patch
# The first spare inverter of a group is named, but release 1.3 places
# no spare cells.
set metal_eco_nets {}
set metal_eco_connect {
    {_51759_ A _23011_}
    {spare_0_inv_0 A _23216_}
}
set metal_eco_disconnect {}
