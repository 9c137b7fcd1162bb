include = "signoff/scrx_band.limits.toml"
design = "designs/scrx_band.json"

[files]
synth = "build/synth/scrx_band/synth.v"
def = "build/flow/scrx_band/final.def"
gds = "build/flow/scrx_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scrx_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrx_band.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Every band port is registered inside the band; the top's flops and the channel take 60% of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[coverage.exclude]]
module = "band_merge"
text = ["if (count_next < 3'(DEPTH)) begin"]
reason = "the two-entry buffer never overflows, because each lane yields at most one entry every two cycles and one entry leaves every cycle"

# The band's unit test catches a lane clock gate that never closes, which no bench can see at the ports
[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
command = "python3 tests/unit/band/run.py --only tail"
says = "edges through a closed gate"
