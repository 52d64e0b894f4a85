include = "signoff/busselton_vbs.limits.toml"
design = "design.json"
# the constraint audit of one mode took about 85 minutes at this size, and timed out at
# 60 under a CI run on the same machine (run r09)
patience = 5

[files]
synth = "build/synth/busselton_vbs.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

# Bits 127:124 of an input quad are reserved and ignored. The writer stores the
# mixed flag in record bit 124 in place of the input's and 0 in bits 127:125, so
# nothing reads in_data[124+128j] to in_data[127+128j].
[[allow]]
what = "unread_input"
names = ["in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]",
         "in_data[252]", "in_data[253]", "in_data[254]", "in_data[255]",
         "in_data[380]", "in_data[381]", "in_data[382]", "in_data[383]",
         "in_data[508]", "in_data[509]", "in_data[510]", "in_data[511]"]
reason = "reserved input bits 127:124 of each quad, ignored as the interface states; the stored record keeps the mixed flag in bit 124 and 0 in bits 127:125"

# The selects of lane 0's first rank are constant from reset on, and synthesis
# drops their registers. The rtl check then takes them as free and finds the
# rank slots they feed different; make equiv proves the routed netlist equal
# to the RTL through its synthesis.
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

# area and power targets of release 1.1, against release 1.0's 17,719.8 um2 and 258.9 mW
[[goal]]
figure = "cell_area_um2"
max = 16500

[[goal]]
figure = "power_mw"
max = 258.9
