include = "signoff/plaster_acl.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"                # the flow's work folder; CI builds in its own

[files]
synth = "$flow/results/asap7/plaster_acl/base/1_2_yosys.v"
odb = "$flow/results/asap7/plaster_acl/base/6_final.odb"
gds = "$flow/results/asap7/plaster_acl/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "acl_tree"
lef = "$flow/results/asap7/acl_tree/base/acl_tree.lef"
gds = "$flow/results/asap7/acl_tree/base/6_final.gds"
lib = { slow = "$flow/results/asap7/acl_tree/base/acl_tree_slow.lib", fast = "$flow/results/asap7/acl_tree/base/acl_tree_fast.lib", typical = "$flow/results/asap7/acl_tree/base/acl_tree_typical.lib" }

[[macro]]
name = "acl_merge"
lef = "$flow/results/asap7/acl_merge/base/acl_merge.lef"
gds = "$flow/results/asap7/acl_merge/base/6_final.gds"
lib = { slow = "$flow/results/asap7/acl_merge/base/acl_merge_slow.lib", fast = "$flow/results/asap7/acl_merge/base/acl_merge_fast.lib", typical = "$flow/results/asap7/acl_merge/base/acl_merge_typical.lib" }

# Scan ports in functional mode, which the specification leaves open
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/plaster_acl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plaster_acl.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
