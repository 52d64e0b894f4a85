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
# written from the ECO stage's list of the cells it removed (reports/eco1_removed.txt)
except = [
  "_075087_",
  "_076564_",
  "_078550_",
  "_079188_",
  "_079190_",
  "_079217_",
  "_079233_",
  "_079244_",
  "_079249_",
  "_079250_",
  "_079253_",
  "_083527_",
  "_083782_",
  "_083910_",
  "_086488_",
  "_098781_",
  "_098976_",
  "_099169_",
  "_099526_",
  "_109925_",
  "_109927_",
  "_109934_",
  "_109937_",
  "_109959_",
  "_110171_",
  "_110520_",
  "_118142_",
  "_118147_",
  "_118149_",
  "_118151_",
  "_118153_",
  "_118174_",
  "_119060_",
  "_119062_",
  "_121642_",
  "_121770_",
  "_121898_",
  "_122026_",
  "hold118777",
  "hold118778",
  "hold119057",
  "hold119058",
  "hold119952",
  "hold119953",
  "hold120048",
  "hold120049",
  "hold120355",
  "hold120697",
  "hold120704",
  "hold130655",
  "hold130737",
  "hold131079",
  "hold131426",
  "hold131615",
  "input74125",
  "input74156",
  "input74332",
  "load_slew76157",
  "rebuffer104965",
  "rebuffer105733",
  "rebuffer105812",
  "rebuffer105813",
  "rebuffer105968",
  "rebuffer105973",
  "rebuffer106027",
  "rebuffer106028",
  "rebuffer106029",
  "rebuffer106030",
  "rebuffer107573",
  "rebuffer108032",
  "rebuffer108038",
  "rebuffer114709",
  "rebuffer114710",
  "rebuffer116053",
  "rebuffer116054",
  "rebuffer11812",
  "rebuffer12092",
  "rebuffer127671",
  "rebuffer127672",
  "rebuffer24606",
  "rebuffer26426",
  "rebuffer26621",
  "rebuffer26622",
  "rebuffer26985",
  "rebuffer27580",
  "rebuffer3792",
  "rebuffer56518",
  "rebuffer64890",
  "rebuffer64892",
  "rebuffer68180",
  "rebuffer78770",
  "rebuffer78771",
  "rebuffer78898",
  "rebuffer86105",
  "rebuffer96686",
  "rebuffer96687",
  "rebuffer96946",
  "remap111846",
  "remap114005",
  "remap129695",
  "u_writer.u_input.chunk*stored*124*",
  "u_writer.u_input.chunk*stored*252*",
  "u_writer.u_input.chunk*stored*380*",
  "u_writer.u_input.chunk*stored*508*",
  "u_writer.u_skid_first.chunk*stored*124*",
  "u_writer.u_skid_first.chunk*stored*252*",
  "u_writer.u_skid_first.chunk*stored*380*",
  "u_writer.u_skid_first.chunk*stored*508*",
  "u_writer.u_skid_second.chunk*stored*124*",
  "u_writer.u_skid_second.chunk*stored*252*",
  "u_writer.u_skid_second.chunk*stored*380*",
  "u_writer.u_skid_second.chunk*stored*508*"
]
reason = "cells of the logic that the mixed-quad change replaces: the old cones of the changed registers and the writer's input and skid registers of reserved bit 124"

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

# bits 127:124 of an input quad are reserved and ignored; the change stores its
# flag in record bit 124 in place of the input's, so nothing reads in_data[124+128j]
[[allow]]
what = "unread_input"
names = ["in_data[124]", "in_data[252]", "in_data[380]", "in_data[508]"]
reason = "reserved input bits, ignored as the interface states; the record keeps the mixed flag in bit 124"

# The selects of lane 0's first rank are constant from reset on, and synthesis
# drops them (release 1.1 does too). The checker then takes them as free and
# finds the rank slots they feed different; the project's equivalence proof shows the ECO netlist
# equal to the patched RTL through its synthesis (make eco-equiv).
[[retimed]]
registers = ["u_compactor.stage2_place_a[0][0]", "u_compactor.stage2_place_b[0][0]", "u_compactor.stage2_place_f[0][0]"]
reason = "synthesis drops these registers, constant from reset on; what they feed rests on the random runs"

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
