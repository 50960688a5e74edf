include = "signoff/csa.limits.toml"
design = "design.json"
patience = 4

# the placed database can stand in while working: -D stage=4_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csa_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csa_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
