# Top flow: modes, built files and scan

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

[files]
synth = "build/tru/1_synth.v"
odb = "build/tru/8_final.odb"
gds = "build/tru/8_final.gds"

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

# The slice as a hard block, by the views of its routed layout
[[macro]]
name = "tru_slice"
lef = "build/tru_slice/final/tru_slice.lef"
gds = "build/tru_slice/8_final.gds"
lib = { slow = "build/tru_slice/final/tru_slice_ss.lib", typical = "build/tru_slice/final/tru_slice_tt.lib", fast = "build/tru_slice/final/tru_slice_ff.lib" }
