include = ["signoff/acq_core_deep.limits.toml", "signoff/acq_core_deep.sources.toml"]
design = "design_deep.json"

# Time-outs
# A release run signs off both cores side by side, and the mutant check then
# runs its bench runs on a machine loaded about twice over: the deep core's
# longest run (holdoff, 10 to 11 s alone in that run) took up to 30 s under a
# mutant, close to the check's time-out for it. Three times every time-out
# keeps a factor of two and more over the slowest run measured in a release
# run (runs/release_2_0.rst); no run is shortened and nothing it checks changes.
patience = 3

[vars]
flow = "build/acq_core_deep"

[files]
synth = "$flow/synth/acq_core_deep.v"
def = "$flow/results/ihp-sg13g2/acq_core_deep/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/acq_core_deep/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through acq_reset_sync in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.reg_req", "u_core.u_ctrl.reg_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through acq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_addr", "u_core.u_regs.reg_write", "u_core.u_regs.reg_wdata"]
reason = "held stable while the request is up; loaded in clk only after u_ctrl.u_req_sync sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.reg_rdata", "u_core.u_ctrl.reg_error"]
reason = "held stable while the acknowledge is up; loaded in pclk only after u_regs.u_ack_sync sees it"

# Power window from the workload run

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Workload power, the specification's target for both cores

[[goal]]
figure = "power_mw"
max = 30.0

# The outline's die-area goal (2372.64 x 1583.82 um, fixed at the release 2.0
# RTL freeze) stands in signoff/acq_core_deep.limits.toml.

# Clock tree and hold margins of the release targets: skew of the register
# clock arrivals and of the port registers, and fast-corner hold in both modes

[[goal]]
figure = "clock_skew_ns"
max = 0.10

[[goal]]
figure = "port_skew_ns"
max = 0.06

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Planted fault of the four-state reset check

[[fault]]
name = "tlast_no_reset"
patch = "tests/faults/tlast_no_reset.patch"
command = "make xcheck CORE=acq_core_deep"
says = "unknown clk-domain control output"

# Planted faults of the TRIG_BOTH logic

[[fault]]
name = "trig_both_ignored"
patch = "tests/faults/trig_both_ignored.patch"
fails = "bench"

[[fault]]
name = "trig_both_late"
patch = "tests/faults/trig_both_late.patch"
fails = "bench"

[[fault]]
name = "trig_both_unread"
patch = "tests/faults/trig_both_unread.patch"
fails = "bench"

[[fault]]
name = "trig_both_no_reset"
patch = "tests/faults/trig_both_no_reset.patch"
fails = "bench"
