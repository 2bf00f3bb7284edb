# prach_fde_1100: the specification's limits for the 1.1 GHz speed grade
# The same block, outline and pins as prach_fde; the core clock runs at
# 1.1 GHz at SS, and everything not named here is as for 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
# Added to each memory's own Liberty power, clock-pin energy included, so the
# drop is judged at no less than the specification's 3 mW and 2 mW a memory,
# scaled with the clock to 3.3 and 2.2 mW.
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram7_128x64 = 2.2

[timing]
max_delay_ns = 0.909                # crossings and asynchronous inputs: one core period

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz, period rounded down
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional ports
[[timing.port]]
name = "s_axis_smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "occ_strobe"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_bin_tready"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_bin_t*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "txp_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "txp_out_*"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput: all eight streams leave within 100 us of the occasion's last sample.
# The bench paces samples by clock cycle, more densely than 1.1 GHz needs, and
# 100,000 cycles is 91 us at 1.1 GHz.
[[goal]]
figure = "bench_drain_cycles"
max = 100000

# Outline fixed at RTL freeze and kept: core 303.480 x 189.540 um at 52% utilization
# and 1.6:1, die 307.800 x 193.860 um
[[goal]]
figure = "die_area_um2"
min = 59670.0
max = 59670.2
