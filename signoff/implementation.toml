patience = 3

[vars]
build = "build/prach_fde"
layout = "$build/final/prach_fde.def"

[files]
synth = "$build/synth/prach_fde.v"
def = "$layout"
gds = "$build/final/prach_fde.gds"

# OCCASION-DONE TEST
# The test of the OCC_DONE event, a bench of its own top beside the locked one
[[extra_bench]]
top = "occ_done_tb"
files = ["tb/occ_done_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=back2back", "+test=mode1", "+test=core_reset", "+test=clear_edge +offset=-1", "+test=clear_edge +offset=0", "+test=clear_edge +offset=1"]

# REFUSED-WRITE TEST
# Writes and reads across the release of presetn alone and of both resets,
# and across a fall of presetn during traffic, over four pclk phases against clk
[[extra_bench]]
top = "reset_write_tb"
files = ["tb/reset_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=presetn +pclk_phase_ns=0.9", "+test=both +pclk_phase_ns=0.9", "+test=assert +pclk_phase_ns=0.9", "+test=presetn +pclk_phase_ns=3.25", "+test=both +pclk_phase_ns=3.25", "+test=assert +pclk_phase_ns=3.25", "+test=presetn +pclk_phase_ns=5.6", "+test=both +pclk_phase_ns=5.6", "+test=assert +pclk_phase_ns=5.6", "+test=presetn +pclk_phase_ns=8.35", "+test=both +pclk_phase_ns=8.35", "+test=assert +pclk_phase_ns=8.35"]

# PENDING-REQUEST TEST
# Memory commands and configuration copies pending when presetn falls, with
# presetn at its minimum length at 100 and 25 MHz pclk. The runs with presetn
# 2 ns short of the minimum are the only ones in which a request outlives the
# core's view of the reset in the RTL, so they alone can see the guard. The
# core_copy runs give rst_n alone 1 ns after a START_BIN write, at 20 and
# 100 MHz pclk; only the 20 MHz run can see a stale copy, because at 100 MHz
# the filters' history clear outlasts the copy that follows the reset.
[[extra_bench]]
top = "reset_request_tb"
files = ["tb/reset_request_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=memory", "+test=config", "+test=memory +pclk_ns=40", "+test=config +pclk_ns=40", "+test=memory +reset_ns=38", "+test=config +reset_ns=38", "+test=memory +pclk_ns=40 +reset_ns=158", "+test=config +pclk_ns=40 +reset_ns=158", "+test=core_copy +pclk_ns=50", "+test=core_copy"]

# FAULTS OF THE OCCASION-DONE LOGIC
# Each is planted in rtl/ of a copy of the project, and the occasion-done
# test must fail on it.
[[fault]]
name = "occ_done_any_stream"
build = "python3 tests/cases/occ_done_faults.py any_stream"
command = "bash tools/sim/occ_done_test.sh"
says = "OCC DONE TEST FAIL"

[[fault]]
name = "occ_done_clear_wins"
build = "python3 tests/cases/occ_done_faults.py clear_wins"
command = "bash tools/sim/occ_done_test.sh"
says = "OCC DONE TEST FAIL"

[[fault]]
name = "occ_done_reset_keeps"
build = "python3 tests/cases/occ_done_faults.py reset_keeps"
command = "bash tools/sim/occ_done_test.sh"
says = "OCC DONE TEST FAIL"

[[fault]]
name = "occ_done_no_clear"
build = "python3 tests/cases/occ_done_faults.py no_clear"
command = "bash tools/sim/occ_done_test.sh"
says = "OCC DONE TEST FAIL"

[[fault]]
name = "occ_done_not_read"
build = "python3 tests/cases/occ_done_faults.py not_read"
command = "bash tools/sim/occ_done_test.sh"
says = "OCC DONE TEST FAIL"

# FAULTS OF THE REFUSAL
# Each is planted in rtl/ of a copy of the project, and the refused-write test
# must fail on it.
[[fault]]
name = "reset_write_no_refusal"
build = "python3 tests/cases/reset_write_faults.py no_refusal"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_read_refused"
build = "python3 tests/cases/reset_write_faults.py read_refused"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_late_refusal"
build = "python3 tests/cases/reset_write_faults.py late_refusal"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_refused_lands"
build = "python3 tests/cases/reset_write_faults.py refused_lands"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_ctrl_ahead"
build = "python3 tests/cases/reset_write_faults.py ctrl_ahead"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_core_reset_term"
build = "python3 tests/cases/reset_write_faults.py core_reset_term"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_abandon_okay"
build = "python3 tests/cases/reset_write_faults.py abandon_okay"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_unregistered"
build = "python3 tests/cases/reset_write_faults.py unregistered"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

[[fault]]
name = "reset_write_idle_kept"
build = "python3 tests/cases/reset_write_faults.py idle_kept"
command = "bash tools/sim/reset_write_test.sh"
says = "RESET WRITE TEST FAIL"

# FAULTS OF THE CROSSING RESETS
# Each is planted in rtl/ of a copy of the project, and the reset-split test
# must fail on it. The first two take one crossing synchronizer back to the
# cell that asserts at once.
[[fault]]
name = "reset_split_core_pclk_at_once"
build = "python3 tests/cases/reset_split_faults.py core_pclk_at_once"
command = "bash tools/sim/reset_split_test.sh"
says = "RESET SPLIT TEST FAIL"

[[fault]]
name = "reset_split_apb_clk_at_once"
build = "python3 tests/cases/reset_split_faults.py apb_clk_at_once"
command = "bash tools/sim/reset_split_test.sh"
says = "RESET SPLIT TEST FAIL"

# A command that the response abandons still leaves WAIT and raises mem_req
# in the cycle before prst
[[fault]]
name = "reset_split_request_after_abandon"
build = "python3 tests/cases/reset_split_faults.py request_after_abandon"
command = "bash tools/sim/reset_split_test.sh"
says = "RESET SPLIT TEST FAIL"

# FAULTS OF THE REQUEST GUARD
# Each is planted in rtl/ of a copy of the project, and the pending-request
# test must fail on it. The first ties the copy guard of cfg_cdc to 1. The
# access guard has no fault here: since the memory state reads prst_next,
# mem_req falls a whole pclk cycle before even the runs 2 ns under the
# minimum reset end, so no run of the test can see that guard at the ports.
[[fault]]
name = "reset_request_no_copy_guard"
build = "python3 tests/cases/reset_request_faults.py no_copy_guard"
command = "bash tools/sim/reset_request_test.sh"
says = "RESET REQUEST TEST FAIL"

# The copy request survives a core reset, and the core's guards clear on
# presetn alone
[[fault]]
name = "reset_request_core_keeps_request"
build = "python3 tests/cases/reset_request_faults.py core_keeps_request"
command = "bash tools/sim/reset_request_test.sh"
says = "RESET REQUEST TEST FAIL"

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

[[coverage.exclude]]
module = "reset_sync_clocked"
text = ["assign rst = scan_mode"]
reason = "scan_mode is 0 in functional use and in every bench run; the scan bench covers the bypass"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.mem_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.cfg_valid", "u_cfg_cdc.core_busy", "u_cfg_cdc.core_events", "u_cfg_cdc.core_filt_run", "u_cfg_cdc.mem_ack"]
reason = "request and acknowledge levels of the two handshakes, and status levels, each held for several cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset_core_pclk.stage"]
modes = ["func"]
reason = "core reset pin into the pclk domain, asserted and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage", "u_reset_core.held"]
modes = ["func"]
reason = "core reset pin into its own domain's synchronizer, asserted at once at its clear and released through its two stages"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted and released through a two-stage synchronizer in each clock domain"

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
# Feed points on the M9 straps under 16 um pads every 50 um on each rail,
# written by scripts/power_sources.py (make power-sources)
[power]
sources.VDD = [["M9", 29.760, 17.800], ["M9", 29.760, 19.400], ["M9", 29.760, 21.000], ["M9", 29.760, 22.600], ["M9", 29.760, 24.200], ["M9", 29.760, 25.800], ["M9", 29.760, 27.400], ["M9", 29.760, 29.000], ["M9", 29.760, 30.600], ["M9", 29.760, 32.200], ["M9", 19.520, 17.800], ["M9", 19.520, 19.400], ["M9", 19.520, 21.000], ["M9", 19.520, 22.600], ["M9", 19.520, 24.200], ["M9", 19.520, 25.800], ["M9", 19.520, 27.400], ["M9", 19.520, 29.000], ["M9", 19.520, 30.600], ["M9", 19.520, 32.200], ["M9", 29.760, 67.800], ["M9", 29.760, 69.400], ["M9", 29.760, 71.000], ["M9", 29.760, 72.600], ["M9", 29.760, 74.200], ["M9", 29.760, 75.800], ["M9", 29.760, 77.400], ["M9", 29.760, 79.000], ["M9", 29.760, 80.600], ["M9", 29.760, 82.200], ["M9", 19.520, 67.800], ["M9", 19.520, 69.400], ["M9", 19.520, 71.000], ["M9", 19.520, 72.600], ["M9", 19.520, 74.200], ["M9", 19.520, 75.800], ["M9", 19.520, 77.400], ["M9", 19.520, 79.000], ["M9", 19.520, 80.600], ["M9", 19.520, 82.200], ["M9", 29.760, 117.800], ["M9", 29.760, 119.400], ["M9", 29.760, 121.000], ["M9", 29.760, 122.600], ["M9", 29.760, 124.200], ["M9", 29.760, 125.800], ["M9", 29.760, 127.400], ["M9", 29.760, 129.000], ["M9", 29.760, 130.600], ["M9", 29.760, 132.200], ["M9", 19.520, 117.800], ["M9", 19.520, 119.400], ["M9", 19.520, 121.000], ["M9", 19.520, 122.600], ["M9", 19.520, 124.200], ["M9", 19.520, 125.800], ["M9", 19.520, 127.400], ["M9", 19.520, 129.000], ["M9", 19.520, 130.600], ["M9", 19.520, 132.200], ["M9", 29.760, 167.800], ["M9", 29.760, 169.400], ["M9", 29.760, 171.000], ["M9", 29.760, 172.600], ["M9", 29.760, 174.200], ["M9", 29.760, 175.800], ["M9", 29.760, 177.400], ["M9", 29.760, 179.000], ["M9", 29.760, 180.600], ["M9", 29.760, 182.200], ["M9", 19.520, 167.800], ["M9", 19.520, 169.400], ["M9", 19.520, 171.000], ["M9", 19.520, 172.600], ["M9", 19.520, 174.200], ["M9", 19.520, 175.800], ["M9", 19.520, 177.400], ["M9", 19.520, 179.000], ["M9", 19.520, 180.600], ["M9", 19.520, 182.200], ["M9", 80.960, 17.800], ["M9", 80.960, 19.400], ["M9", 80.960, 21.000], ["M9", 80.960, 22.600], ["M9", 80.960, 24.200], ["M9", 80.960, 25.800], ["M9", 80.960, 27.400], ["M9", 80.960, 29.000], ["M9", 80.960, 30.600], ["M9", 80.960, 32.200], ["M9", 70.720, 17.800], ["M9", 70.720, 19.400], ["M9", 70.720, 21.000], ["M9", 70.720, 22.600], ["M9", 70.720, 24.200], ["M9", 70.720, 25.800], ["M9", 70.720, 27.400], ["M9", 70.720, 29.000], ["M9", 70.720, 30.600], ["M9", 70.720, 32.200], ["M9", 80.960, 67.800], ["M9", 80.960, 69.400], ["M9", 80.960, 71.000], ["M9", 80.960, 72.600], ["M9", 80.960, 74.200], ["M9", 80.960, 75.800], ["M9", 80.960, 77.400], ["M9", 80.960, 79.000], ["M9", 80.960, 80.600], ["M9", 80.960, 82.200], ["M9", 70.720, 67.800], ["M9", 70.720, 69.400], ["M9", 70.720, 71.000], ["M9", 70.720, 72.600], ["M9", 70.720, 74.200], ["M9", 70.720, 75.800], ["M9", 70.720, 77.400], ["M9", 70.720, 79.000], ["M9", 70.720, 80.600], ["M9", 70.720, 82.200], ["M9", 80.960, 117.800], ["M9", 80.960, 119.400], ["M9", 80.960, 121.000], ["M9", 80.960, 122.600], ["M9", 80.960, 124.200], ["M9", 80.960, 125.800], ["M9", 80.960, 127.400], ["M9", 80.960, 129.000], ["M9", 80.960, 130.600], ["M9", 80.960, 132.200], ["M9", 70.720, 117.800], ["M9", 70.720, 119.400], ["M9", 70.720, 121.000], ["M9", 70.720, 122.600], ["M9", 70.720, 124.200], ["M9", 70.720, 125.800], ["M9", 70.720, 127.400], ["M9", 70.720, 129.000], ["M9", 70.720, 130.600], ["M9", 70.720, 132.200], ["M9", 80.960, 167.800], ["M9", 80.960, 169.400], ["M9", 80.960, 171.000], ["M9", 80.960, 172.600], ["M9", 80.960, 174.200], ["M9", 80.960, 175.800], ["M9", 80.960, 177.400], ["M9", 80.960, 179.000], ["M9", 80.960, 180.600], ["M9", 80.960, 182.200], ["M9", 70.720, 167.800], ["M9", 70.720, 169.400], ["M9", 70.720, 171.000], ["M9", 70.720, 172.600], ["M9", 70.720, 174.200], ["M9", 70.720, 175.800], ["M9", 70.720, 177.400], ["M9", 70.720, 179.000], ["M9", 70.720, 180.600], ["M9", 70.720, 182.200], ["M9", 132.160, 17.800], ["M9", 132.160, 19.400], ["M9", 132.160, 21.000], ["M9", 132.160, 22.600], ["M9", 132.160, 24.200], ["M9", 132.160, 25.800], ["M9", 132.160, 27.400], ["M9", 132.160, 29.000], ["M9", 132.160, 30.600], ["M9", 132.160, 32.200], ["M9", 121.920, 17.800], ["M9", 121.920, 19.400], ["M9", 121.920, 21.000], ["M9", 121.920, 22.600], ["M9", 121.920, 24.200], ["M9", 121.920, 25.800], ["M9", 121.920, 27.400], ["M9", 121.920, 29.000], ["M9", 121.920, 30.600], ["M9", 121.920, 32.200], ["M9", 132.160, 67.800], ["M9", 132.160, 69.400], ["M9", 132.160, 71.000], ["M9", 132.160, 72.600], ["M9", 132.160, 74.200], ["M9", 132.160, 75.800], ["M9", 132.160, 77.400], ["M9", 132.160, 79.000], ["M9", 132.160, 80.600], ["M9", 132.160, 82.200], ["M9", 121.920, 67.800], ["M9", 121.920, 69.400], ["M9", 121.920, 71.000], ["M9", 121.920, 72.600], ["M9", 121.920, 74.200], ["M9", 121.920, 75.800], ["M9", 121.920, 77.400], ["M9", 121.920, 79.000], ["M9", 121.920, 80.600], ["M9", 121.920, 82.200], ["M9", 132.160, 117.800], ["M9", 132.160, 119.400], ["M9", 132.160, 121.000], ["M9", 132.160, 122.600], ["M9", 132.160, 124.200], ["M9", 132.160, 125.800], ["M9", 132.160, 127.400], ["M9", 132.160, 129.000], ["M9", 132.160, 130.600], ["M9", 132.160, 132.200], ["M9", 121.920, 117.800], ["M9", 121.920, 119.400], ["M9", 121.920, 121.000], ["M9", 121.920, 122.600], ["M9", 121.920, 124.200], ["M9", 121.920, 125.800], ["M9", 121.920, 127.400], ["M9", 121.920, 129.000], ["M9", 121.920, 130.600], ["M9", 121.920, 132.200], ["M9", 132.160, 167.800], ["M9", 132.160, 169.400], ["M9", 132.160, 171.000], ["M9", 132.160, 172.600], ["M9", 132.160, 174.200], ["M9", 132.160, 175.800], ["M9", 132.160, 177.400], ["M9", 132.160, 179.000], ["M9", 132.160, 180.600], ["M9", 132.160, 182.200], ["M9", 121.920, 167.800], ["M9", 121.920, 169.400], ["M9", 121.920, 171.000], ["M9", 121.920, 172.600], ["M9", 121.920, 174.200], ["M9", 121.920, 175.800], ["M9", 121.920, 177.400], ["M9", 121.920, 179.000], ["M9", 121.920, 180.600], ["M9", 121.920, 182.200], ["M9", 173.120, 17.800], ["M9", 173.120, 19.400], ["M9", 173.120, 21.000], ["M9", 173.120, 22.600], ["M9", 173.120, 24.200], ["M9", 173.120, 25.800], ["M9", 173.120, 27.400], ["M9", 173.120, 29.000], ["M9", 173.120, 30.600], ["M9", 173.120, 32.200], ["M9", 173.120, 67.800], ["M9", 173.120, 69.400], ["M9", 173.120, 71.000], ["M9", 173.120, 72.600], ["M9", 173.120, 74.200], ["M9", 173.120, 75.800], ["M9", 173.120, 77.400], ["M9", 173.120, 79.000], ["M9", 173.120, 80.600], ["M9", 173.120, 82.200], ["M9", 173.120, 117.800], ["M9", 173.120, 119.400], ["M9", 173.120, 121.000], ["M9", 173.120, 122.600], ["M9", 173.120, 124.200], ["M9", 173.120, 125.800], ["M9", 173.120, 127.400], ["M9", 173.120, 129.000], ["M9", 173.120, 130.600], ["M9", 173.120, 132.200], ["M9", 173.120, 167.800], ["M9", 173.120, 169.400], ["M9", 173.120, 171.000], ["M9", 173.120, 172.600], ["M9", 173.120, 174.200], ["M9", 173.120, 175.800], ["M9", 173.120, 177.400], ["M9", 173.120, 179.000], ["M9", 173.120, 180.600], ["M9", 173.120, 182.200], ["M9", 224.320, 17.800], ["M9", 224.320, 19.400], ["M9", 224.320, 21.000], ["M9", 224.320, 22.600], ["M9", 224.320, 24.200], ["M9", 224.320, 25.800], ["M9", 224.320, 27.400], ["M9", 224.320, 29.000], ["M9", 224.320, 30.600], ["M9", 224.320, 32.200], ["M9", 224.320, 67.800], ["M9", 224.320, 69.400], ["M9", 224.320, 71.000], ["M9", 224.320, 72.600], ["M9", 224.320, 74.200], ["M9", 224.320, 75.800], ["M9", 224.320, 77.400], ["M9", 224.320, 79.000], ["M9", 224.320, 80.600], ["M9", 224.320, 82.200], ["M9", 224.320, 117.800], ["M9", 224.320, 119.400], ["M9", 224.320, 121.000], ["M9", 224.320, 122.600], ["M9", 224.320, 124.200], ["M9", 224.320, 125.800], ["M9", 224.320, 127.400], ["M9", 224.320, 129.000], ["M9", 224.320, 130.600], ["M9", 224.320, 132.200], ["M9", 224.320, 167.800], ["M9", 224.320, 169.400], ["M9", 224.320, 171.000], ["M9", 224.320, 172.600], ["M9", 224.320, 174.200], ["M9", 224.320, 175.800], ["M9", 224.320, 177.400], ["M9", 224.320, 179.000], ["M9", 224.320, 180.600], ["M9", 224.320, 182.200], ["M9", 275.520, 17.800], ["M9", 275.520, 19.400], ["M9", 275.520, 21.000], ["M9", 275.520, 22.600], ["M9", 275.520, 24.200], ["M9", 275.520, 25.800], ["M9", 275.520, 27.400], ["M9", 275.520, 29.000], ["M9", 275.520, 30.600], ["M9", 275.520, 32.200], ["M9", 275.520, 67.800], ["M9", 275.520, 69.400], ["M9", 275.520, 71.000], ["M9", 275.520, 72.600], ["M9", 275.520, 74.200], ["M9", 275.520, 75.800], ["M9", 275.520, 77.400], ["M9", 275.520, 79.000], ["M9", 275.520, 80.600], ["M9", 275.520, 82.200], ["M9", 275.520, 117.800], ["M9", 275.520, 119.400], ["M9", 275.520, 121.000], ["M9", 275.520, 122.600], ["M9", 275.520, 124.200], ["M9", 275.520, 125.800], ["M9", 275.520, 127.400], ["M9", 275.520, 129.000], ["M9", 275.520, 130.600], ["M9", 275.520, 132.200], ["M9", 275.520, 167.800], ["M9", 275.520, 169.400], ["M9", 275.520, 171.000], ["M9", 275.520, 172.600], ["M9", 275.520, 174.200], ["M9", 275.520, 175.800], ["M9", 275.520, 177.400], ["M9", 275.520, 179.000], ["M9", 275.520, 180.600], ["M9", 275.520, 182.200]]
sources.VSS = [["M9", 55.360, 17.800], ["M9", 55.360, 19.400], ["M9", 55.360, 21.000], ["M9", 55.360, 22.600], ["M9", 55.360, 24.200], ["M9", 55.360, 25.800], ["M9", 55.360, 27.400], ["M9", 55.360, 29.000], ["M9", 55.360, 30.600], ["M9", 55.360, 32.200], ["M9", 45.120, 17.800], ["M9", 45.120, 19.400], ["M9", 45.120, 21.000], ["M9", 45.120, 22.600], ["M9", 45.120, 24.200], ["M9", 45.120, 25.800], ["M9", 45.120, 27.400], ["M9", 45.120, 29.000], ["M9", 45.120, 30.600], ["M9", 45.120, 32.200], ["M9", 55.360, 67.800], ["M9", 55.360, 69.400], ["M9", 55.360, 71.000], ["M9", 55.360, 72.600], ["M9", 55.360, 74.200], ["M9", 55.360, 75.800], ["M9", 55.360, 77.400], ["M9", 55.360, 79.000], ["M9", 55.360, 80.600], ["M9", 55.360, 82.200], ["M9", 45.120, 67.800], ["M9", 45.120, 69.400], ["M9", 45.120, 71.000], ["M9", 45.120, 72.600], ["M9", 45.120, 74.200], ["M9", 45.120, 75.800], ["M9", 45.120, 77.400], ["M9", 45.120, 79.000], ["M9", 45.120, 80.600], ["M9", 45.120, 82.200], ["M9", 55.360, 117.800], ["M9", 55.360, 119.400], ["M9", 55.360, 121.000], ["M9", 55.360, 122.600], ["M9", 55.360, 124.200], ["M9", 55.360, 125.800], ["M9", 55.360, 127.400], ["M9", 55.360, 129.000], ["M9", 55.360, 130.600], ["M9", 55.360, 132.200], ["M9", 45.120, 117.800], ["M9", 45.120, 119.400], ["M9", 45.120, 121.000], ["M9", 45.120, 122.600], ["M9", 45.120, 124.200], ["M9", 45.120, 125.800], ["M9", 45.120, 127.400], ["M9", 45.120, 129.000], ["M9", 45.120, 130.600], ["M9", 45.120, 132.200], ["M9", 55.360, 167.800], ["M9", 55.360, 169.400], ["M9", 55.360, 171.000], ["M9", 55.360, 172.600], ["M9", 55.360, 174.200], ["M9", 55.360, 175.800], ["M9", 55.360, 177.400], ["M9", 55.360, 179.000], ["M9", 55.360, 180.600], ["M9", 55.360, 182.200], ["M9", 45.120, 167.800], ["M9", 45.120, 169.400], ["M9", 45.120, 171.000], ["M9", 45.120, 172.600], ["M9", 45.120, 174.200], ["M9", 45.120, 175.800], ["M9", 45.120, 177.400], ["M9", 45.120, 179.000], ["M9", 45.120, 180.600], ["M9", 45.120, 182.200], ["M9", 106.560, 17.800], ["M9", 106.560, 19.400], ["M9", 106.560, 21.000], ["M9", 106.560, 22.600], ["M9", 106.560, 24.200], ["M9", 106.560, 25.800], ["M9", 106.560, 27.400], ["M9", 106.560, 29.000], ["M9", 106.560, 30.600], ["M9", 106.560, 32.200], ["M9", 96.320, 17.800], ["M9", 96.320, 19.400], ["M9", 96.320, 21.000], ["M9", 96.320, 22.600], ["M9", 96.320, 24.200], ["M9", 96.320, 25.800], ["M9", 96.320, 27.400], ["M9", 96.320, 29.000], ["M9", 96.320, 30.600], ["M9", 96.320, 32.200], ["M9", 106.560, 67.800], ["M9", 106.560, 69.400], ["M9", 106.560, 71.000], ["M9", 106.560, 72.600], ["M9", 106.560, 74.200], ["M9", 106.560, 75.800], ["M9", 106.560, 77.400], ["M9", 106.560, 79.000], ["M9", 106.560, 80.600], ["M9", 106.560, 82.200], ["M9", 96.320, 67.800], ["M9", 96.320, 69.400], ["M9", 96.320, 71.000], ["M9", 96.320, 72.600], ["M9", 96.320, 74.200], ["M9", 96.320, 75.800], ["M9", 96.320, 77.400], ["M9", 96.320, 79.000], ["M9", 96.320, 80.600], ["M9", 96.320, 82.200], ["M9", 106.560, 117.800], ["M9", 106.560, 119.400], ["M9", 106.560, 121.000], ["M9", 106.560, 122.600], ["M9", 106.560, 124.200], ["M9", 106.560, 125.800], ["M9", 106.560, 127.400], ["M9", 106.560, 129.000], ["M9", 106.560, 130.600], ["M9", 106.560, 132.200], ["M9", 96.320, 117.800], ["M9", 96.320, 119.400], ["M9", 96.320, 121.000], ["M9", 96.320, 122.600], ["M9", 96.320, 124.200], ["M9", 96.320, 125.800], ["M9", 96.320, 127.400], ["M9", 96.320, 129.000], ["M9", 96.320, 130.600], ["M9", 96.320, 132.200], ["M9", 106.560, 167.800], ["M9", 106.560, 169.400], ["M9", 106.560, 171.000], ["M9", 106.560, 172.600], ["M9", 106.560, 174.200], ["M9", 106.560, 175.800], ["M9", 106.560, 177.400], ["M9", 106.560, 179.000], ["M9", 106.560, 180.600], ["M9", 106.560, 182.200], ["M9", 96.320, 167.800], ["M9", 96.320, 169.400], ["M9", 96.320, 171.000], ["M9", 96.320, 172.600], ["M9", 96.320, 174.200], ["M9", 96.320, 175.800], ["M9", 96.320, 177.400], ["M9", 96.320, 179.000], ["M9", 96.320, 180.600], ["M9", 96.320, 182.200], ["M9", 147.520, 17.800], ["M9", 147.520, 19.400], ["M9", 147.520, 21.000], ["M9", 147.520, 22.600], ["M9", 147.520, 24.200], ["M9", 147.520, 25.800], ["M9", 147.520, 27.400], ["M9", 147.520, 29.000], ["M9", 147.520, 30.600], ["M9", 147.520, 32.200], ["M9", 147.520, 67.800], ["M9", 147.520, 69.400], ["M9", 147.520, 71.000], ["M9", 147.520, 72.600], ["M9", 147.520, 74.200], ["M9", 147.520, 75.800], ["M9", 147.520, 77.400], ["M9", 147.520, 79.000], ["M9", 147.520, 80.600], ["M9", 147.520, 82.200], ["M9", 147.520, 117.800], ["M9", 147.520, 119.400], ["M9", 147.520, 121.000], ["M9", 147.520, 122.600], ["M9", 147.520, 124.200], ["M9", 147.520, 125.800], ["M9", 147.520, 127.400], ["M9", 147.520, 129.000], ["M9", 147.520, 130.600], ["M9", 147.520, 132.200], ["M9", 147.520, 167.800], ["M9", 147.520, 169.400], ["M9", 147.520, 171.000], ["M9", 147.520, 172.600], ["M9", 147.520, 174.200], ["M9", 147.520, 175.800], ["M9", 147.520, 177.400], ["M9", 147.520, 179.000], ["M9", 147.520, 180.600], ["M9", 147.520, 182.200], ["M9", 198.720, 17.800], ["M9", 198.720, 19.400], ["M9", 198.720, 21.000], ["M9", 198.720, 22.600], ["M9", 198.720, 24.200], ["M9", 198.720, 25.800], ["M9", 198.720, 27.400], ["M9", 198.720, 29.000], ["M9", 198.720, 30.600], ["M9", 198.720, 32.200], ["M9", 198.720, 67.800], ["M9", 198.720, 69.400], ["M9", 198.720, 71.000], ["M9", 198.720, 72.600], ["M9", 198.720, 74.200], ["M9", 198.720, 75.800], ["M9", 198.720, 77.400], ["M9", 198.720, 79.000], ["M9", 198.720, 80.600], ["M9", 198.720, 82.200], ["M9", 198.720, 117.800], ["M9", 198.720, 119.400], ["M9", 198.720, 121.000], ["M9", 198.720, 122.600], ["M9", 198.720, 124.200], ["M9", 198.720, 125.800], ["M9", 198.720, 127.400], ["M9", 198.720, 129.000], ["M9", 198.720, 130.600], ["M9", 198.720, 132.200], ["M9", 198.720, 167.800], ["M9", 198.720, 169.400], ["M9", 198.720, 171.000], ["M9", 198.720, 172.600], ["M9", 198.720, 174.200], ["M9", 198.720, 175.800], ["M9", 198.720, 177.400], ["M9", 198.720, 179.000], ["M9", 198.720, 180.600], ["M9", 198.720, 182.200], ["M9", 249.920, 17.800], ["M9", 249.920, 19.400], ["M9", 249.920, 21.000], ["M9", 249.920, 22.600], ["M9", 249.920, 24.200], ["M9", 249.920, 25.800], ["M9", 249.920, 27.400], ["M9", 249.920, 29.000], ["M9", 249.920, 30.600], ["M9", 249.920, 32.200], ["M9", 249.920, 67.800], ["M9", 249.920, 69.400], ["M9", 249.920, 71.000], ["M9", 249.920, 72.600], ["M9", 249.920, 74.200], ["M9", 249.920, 75.800], ["M9", 249.920, 77.400], ["M9", 249.920, 79.000], ["M9", 249.920, 80.600], ["M9", 249.920, 82.200], ["M9", 249.920, 117.800], ["M9", 249.920, 119.400], ["M9", 249.920, 121.000], ["M9", 249.920, 122.600], ["M9", 249.920, 124.200], ["M9", 249.920, 125.800], ["M9", 249.920, 127.400], ["M9", 249.920, 129.000], ["M9", 249.920, 130.600], ["M9", 249.920, 132.200], ["M9", 249.920, 167.800], ["M9", 249.920, 169.400], ["M9", 249.920, 171.000], ["M9", 249.920, 172.600], ["M9", 249.920, 174.200], ["M9", 249.920, 175.800], ["M9", 249.920, 177.400], ["M9", 249.920, 179.000], ["M9", 249.920, 180.600], ["M9", 249.920, 182.200]]
