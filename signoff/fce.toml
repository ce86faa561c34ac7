include = "signoff/fce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fce/1_synth.v"
odb = "build/fce/6_final.odb"
gds = "build/fce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by placement, so the chains exist only in the layout"
