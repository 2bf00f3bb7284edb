set clk_period 1000
set pclk_period 10000
source constraints/common.sdc
source constraints/func_interfaces.sdc
