# Metal-only ECO patch
# A spare buffer of group 10 goes in front of the D pin of
# u_store.g_bank[3].u_bank.second_word[29], 0.8 um away. The function is
# kept and the register has over 300 ps of setup slack and 90 ps of hold,
# so the timing estimate must pass the change.
set metal_eco_nets {metal_eco_probe}
set metal_eco_connect {
    {spare_g10_BUFx4_1 A _25365_}
    {spare_g10_BUFx4_1 Y metal_eco_probe}
    {{u_store.g_bank\[3\].u_bank.second_word\[29\]$_DFF_P_} D metal_eco_probe}
}
set metal_eco_disconnect {
}
