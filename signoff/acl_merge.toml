include = "signoff/acl_merge.limits.toml"
design = "designs/acl_merge.json"

[files]
synth = "build/flow/results/asap7/acl_merge/base/1_2_yosys.v"
odb = "build/flow/results/asap7/acl_merge/base/6_final.odb"
gds = "build/flow/results/asap7/acl_merge/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Model only, for the rest of the design around the bench
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Model only, for the rest of the design around the bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/acl_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_merge.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
