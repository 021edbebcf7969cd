include = ["signoff/acq_core.limits.toml", "signoff/acq_core.sources.toml"]
design = "design.json"

# Time-outs
# A release run signs off both cores side by side, and the mutant check then
# runs its bench runs on a machine loaded about twice over: the deep core's
# longest run (holdoff, 10 to 11 s alone in that run) took up to 30 s under a
# mutant, close to the check's time-out for it. Three times every time-out
# keeps a factor of two and more over the slowest run measured in a release
# run (runs/release_2_0.rst); no run is shortened and nothing it checks changes.
patience = 3

[vars]
flow = "build/acq_core"

[files]
synth = "$flow/synth/acq_core.v"
def = "$flow/results/ihp-sg13g2/acq_core/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/acq_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
from = ["u_regs.reg_req", "u_ctrl.reg_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through acq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_addr", "u_regs.reg_write", "u_regs.reg_wdata"]
reason = "held stable while the request is up; loaded in clk only after u_ctrl.u_req_sync sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.reg_rdata", "u_ctrl.reg_error"]
reason = "held stable while the acknowledge is up; loaded in pclk only after u_regs.u_ack_sync sees it"

# Power window from the workload run

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Release 1.1: workload power of the register-level clock gates, the
# specification's target for this release

[[goal]]
figure = "power_mw"
max = 30.0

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

# Planted faults of the stall path and of the assertion step

[[fault]]
name = "stall_flag_stuck_low"
patch = "tests/faults/stall_flag_stuck_low.patch"
command = "make stall-bench"
says = "ring: stall 0 in cycle"

[[fault]]
name = "stall_window_length"
patch = "tests/faults/stall_window_length.patch"
command = "make stall-bench"
says = "STALL_PEAK 48"

[[fault]]
name = "stall_no_freeze"
patch = "tests/faults/stall_no_freeze.patch"
command = "make stall-bench"
says = "clock edges at the edge after the flag"

[[fault]]
name = "assertion_condition"
patch = "tests/faults/assertion_condition.patch"
command = "make assert-bench"
says = "an assertion of the RTL failed"

[[fault]]
name = "gate_counter_clear"
patch = "tests/faults/gate_counter_clear.patch"
command = "make assert-bench"
says = "an assertion of the RTL failed"

# Planted faults of the register-level gates that change power only, which the
# bench cannot see and the RTL's assertions catch

[[fault]]
name = "tap_strobe_stuck"
patch = "tests/faults/tap_strobe_stuck.patch"
command = "make assert-bench"
says = "an assertion of the RTL failed"

[[fault]]
name = "peak_gate_wide"
patch = "tests/faults/peak_gate_wide.patch"
command = "make assert-bench"
says = "an assertion of the RTL failed"

# Planted fault of the four-state reset check

[[fault]]
name = "tlast_no_reset"
patch = "tests/faults/tlast_no_reset.patch"
command = "make xcheck"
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
