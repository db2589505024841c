# Top flow: modes, built files and scan

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

[files]
synth = "build/tru/1_synth.v"
odb = "build/tru/5_place.odb"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, their links into the slices' chains and the clock gates' test enable are added after synthesis"

# Scan ports carry no functional data. Outside shift the SDC leaves the
# tester 100 ps of the core cycle from the mean clock arrival.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The slice as a hard block, by its abstract and its timing views
[[macro]]
name = "tru_slice"
lef = "build/tru_slice/tru_slice.lef"
lib = { slow = "build/tru_slice/tru_slice_ss.lib", typical = "build/tru_slice/tru_slice_tt.lib", fast = "build/tru_slice/tru_slice_ff.lib" }
