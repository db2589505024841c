# Slice flow: modes, built files and scan

[[mode]]
name = "func"
sdc = ["constraints/tru_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_slice_shift.sdc"]

[files]
synth = "build/tru_slice/1_synth.v"
odb = "build/tru_slice/8_final.odb"
gds = "build/tru_slice/8_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added after synthesis"

# Port budgets derived in constraints/tru_slice.sdc from the top's
# register stage under the slice
[[timing.port]]
name = "*"
input_ns = [0.015, 0.015]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ret_*", "rsq_*", "fbr_*", "evt_*", "ctl_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.010, 0.15]
output_ns = [-0.030, 0.12]

[[timing.port]]
name = ["iss_*", "rf_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ret_*", "rsq_*", "fbr_*", "evt_*", "ctl_*", "rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.010, 3.0]
output_ns = [-0.030, 3.0]

[[timing.port]]
name = ["iss_*", "rf_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# With eight slots the fallback queue holds every quad in flight, so no
# quad is ever parked and synthesis ties the parked event low (the
# implementation plan, section on the slot count).
[[allow]]
what = "constant_output"
names = ["evt_parked"]
reason = "SLOTS = 8: the 64-entry fallback queue holds every quad in flight, so the parking path is switched off and evt_parked is constant 0"
