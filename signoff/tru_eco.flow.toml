# Top ECO flow: modes, built files, scan, the ECO slice and the frozen start

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

[files]
synth = "build/eco/tree/build/tru/1_synth.v"
odb = "build/eco/tru/8_final.odb"
gds = "build/eco/tru/8_final.gds"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, their links into the slices' chains and the clock gates' test enable are added after synthesis; stitching rewires each slice's scan_in pins to the top's flops, and with scan_en at 0 a slice reads its scan_in pins nowhere"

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
lef = "build/eco/tru_slice/final/tru_slice.lef"
gds = "build/eco/tru_slice/8_final.gds"
lib = { slow = "build/eco/tru_slice/final/tru_slice_ss.lib", typical = "build/eco/tru_slice/final/tru_slice_tt.lib", fast = "build/eco/tru_slice/final/tru_slice_ff.lib" }

# Clock-domain crossings between clk and cfg_clk, and the asynchronous
# resets (the implementation plan, section on clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["done_reg", "request_reg", "port_ready_reg", "interface_ready_reg"]
reason = "the register port's four-phase handshake and its link after a reset: the request and interface_ready (cfg_clk), the done and port_ready (clk) each reach the other domain through a two-flop tru_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode: with test_mode at 1 each reset synchronizer passes its raw reset on (rtl/tru_reset_sync.sv, sync_rst_n = test_mode ? async_rst_n : second_stage), so that the tester drives the registers' resets from the pins; the tester holds both resets steady while it shifts and captures, and the functional mode judges the synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg", "u_core_reset_to_cfg.first_stage_reg", "u_core_reset_to_cfg.second_stage_reg"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage_reg", "u_cfg_reset_sync.second_stage_reg", "u_cfg_reset_to_core.first_stage_reg", "u_cfg_reset_to_core.second_stage_reg"]
reason = "the register port's reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_wdata[*]_reg", "request_addr[*]_reg"]
reason = "the cfg_clk side loads the access only as it raises the request and holds it until it raises the next one, which follows the done of this access or a reset after which port_ready has fallen and risen again; the core loads it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["done_rdata[*]_reg"]
reason = "the core side loads the read data only as it takes a new request, so it is held from the done until the next request rises; after a reset of either domain port_ready stays low, and no request is taken, until the cfg_clk side has been cleared; the cfg_clk side loads it when the synchronized done arrives"

[[crossing]]
scheme = "static"
from = ["u_slice*.evt_parked"]
reason = "SLOTS = 8: the slices tie evt_parked to 0 (listed under [[allow]] in the slice's configuration), so the parked counters never see it change"

# The top's own layout is the frozen one; only the slices' views and GDS
# come from the slice's ECO
[frozen]
start = "build/tru/8_final.odb"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the late change lies inside the slices (the interface specification, Change 1) and leaves their pins and port timing as they were, so the top's cells and wires stay as frozen"
