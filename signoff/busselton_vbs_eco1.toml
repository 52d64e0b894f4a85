include = "signoff/busselton_vbs.limits.toml"
name = "busselton_vbs_eco1"
# release 1.2: the mixed-quad change as a functional ECO on the routed block of release 1.1
design = "eco/design.json"
# the constraint audit of one mode took about 85 minutes at this size, and timed out at
# 60 under a CI run on the same machine (run r09)
patience = 5

[files]
synth = "build/eco/synth/busselton_vbs.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Against the routed block of release 1.1. The change adds cells and removes the
# logic that it replaces, and its new registers join the clock tree; every other
# start cell keeps its place, and the ports, pins and outline stay.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco1_*", "*_eco1_copy*"]
reason = "cells of the mixed-quad logic and the clock-gate copies of its registers"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# derived library set: 80 ps data and 45 ps clock transition caps
[[corner]]
name = "SS"
lib = ["build/libs/SS/asap7sc7p5t_*.lib"]

[[corner]]
name = "TT"
lib = ["build/libs/TT/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF"
lib = ["build/libs/FF/asap7sc7p5t_*.lib"]

[[macro]]
name = "fakeregfile_64x64"
lib = { SS = "build/libs/SS/fakeregfile_64x64.lib", TT = "build/libs/TT/fakeregfile_64x64.lib", FF = "build/libs/FF/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lib = { SS = "build/libs/SS/fakeram_256x64.lib", TT = "build/libs/TT/fakeram_256x64.lib", FF = "build/libs/FF/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched by location after placement"

# drivers and loads, as the constraints state them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shift mode: the tester drives and samples at half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, released through the two-stage synchronizer in u_clocks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer, and rst_n is held high while shifting"

# targets of the ECO: the size of the change, no start cell moved, the margins, the
# bench figures of release 1.1 and its area and power goals
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "bench_tile_cycles"
max = 91

[[goal]]
figure = "bench_first_warp_cycles"
max = 108

[[goal]]
figure = "cell_area_um2"
max = 16500

[[goal]]
figure = "power_mw"
max = 258.9
