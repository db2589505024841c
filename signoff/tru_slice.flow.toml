# Slice flow: modes, built files and scan

[[mode]]
name = "func"
sdc = ["constraints/tru_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_slice_shift.sdc"]

[files]
synth = "build/tru_slice/1_synth.v"
odb = "build/tru_slice/5_place.odb"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added after synthesis"
