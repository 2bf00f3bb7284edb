set clk_period 909                      ;# 1.1 GHz, rounded down
set pclk_period 10000
source constraints/common.sdc
source constraints/func_interfaces.sdc
