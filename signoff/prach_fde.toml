include = "signoff/prach_fde.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/prach_fde"
layout = "$build/final/prach_fde.def"

[files]
synth = "$build/synth/prach_fde.v"
def = "$layout"
gds = "$build/final/prach_fde.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORTS NOT NAMED BY THE LIMITS
# Clocks, resets and test pins in func, and every functional port in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word aligned, so the two byte-address bits are ignored"

# COVERAGE
[[coverage.exclude]]
module = "apb_regs"
text = ["default: begin"]
reason = "the memory handshake state has three codes, and no input leads to the fourth"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst = scan_mode"]
reason = "scan_mode is 0 in functional use and in every bench run; the scan bench covers the bypass"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.mem_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.cfg_valid", "u_cfg_cdc.core_busy", "u_cfg_cdc.core_events", "u_cfg_cdc.core_filt_run", "u_cfg_cdc.mem_ack"]
reason = "request and acknowledge levels of the two handshakes, and status levels, each held for several cycles of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted at once and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_*"]
reason = "configuration copy held stable from the request until the acknowledge; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.mem_data", "u_apb_regs.mem_row", "u_apb_regs.mem_macro", "u_apb_regs.mem_write"]
reason = "memory request fields held stable until the acknowledge; the core uses them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.mem_err", "u_cfg_cdc.mem_rdata"]
reason = "read data and status loaded before the acknowledge rises and held until the next request; the APB side takes them on the synchronized acknowledge"

# POWER
# Feed points 50 um apart on each rail's M9 straps, written by scripts/power_sources.py (make power-sources)
[power]
sources.VDD = [["M9", 29.760, 27.151], ["M9", 29.760, 77.151], ["M9", 29.760, 127.151], ["M9", 29.760, 177.151], ["M9", 80.960, 27.151], ["M9", 80.960, 77.151], ["M9", 80.960, 127.151], ["M9", 80.960, 177.151], ["M9", 132.160, 27.151], ["M9", 132.160, 77.151], ["M9", 132.160, 127.151], ["M9", 132.160, 177.151], ["M9", 183.360, 27.151], ["M9", 183.360, 77.151], ["M9", 183.360, 127.151], ["M9", 183.360, 177.151], ["M9", 234.560, 27.151], ["M9", 234.560, 77.151], ["M9", 234.560, 127.151], ["M9", 234.560, 177.151], ["M9", 285.760, 27.151], ["M9", 285.760, 77.151], ["M9", 285.760, 127.151], ["M9", 285.760, 177.151]]
sources.VSS = [["M9", 55.360, 27.151], ["M9", 55.360, 77.151], ["M9", 55.360, 127.151], ["M9", 55.360, 177.151], ["M9", 106.560, 27.151], ["M9", 106.560, 77.151], ["M9", 106.560, 127.151], ["M9", 106.560, 177.151], ["M9", 157.760, 27.151], ["M9", 157.760, 77.151], ["M9", 157.760, 127.151], ["M9", 157.760, 177.151], ["M9", 208.960, 27.151], ["M9", 208.960, 77.151], ["M9", 208.960, 127.151], ["M9", 208.960, 177.151], ["M9", 260.160, 27.151], ["M9", 260.160, 77.151], ["M9", 260.160, 127.151], ["M9", 260.160, 177.151], ["M9", 301.120, 27.151], ["M9", 301.120, 77.151], ["M9", 301.120, 127.151], ["M9", 301.120, 177.151]]
