# Functional core_clk period

# The period of the speed grade, in ps. It also bounds the Gray time bits,
# the reset pins and the lockup latches in both modes, and sets the scan
# ports' share in func.
set core_period 833
