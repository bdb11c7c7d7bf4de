include = "signoff/plaster_acl.limits.toml"
design = "designs/plaster_acl_b1.json"

[vars]
flow = "build/flow"                # the flow's work folder; CI builds in its own

# The ECO script writes the B1 variant from A0's routed database, and the
# netlist to prove it against is synthesised from the B1 RTL copy.
[files]
synth = "$flow/results/asap7/plaster_acl/b1/1_2_yosys.v"
odb = "$flow/results/asap7/plaster_acl/b1/6_final.odb"
gds = "$flow/results/asap7/plaster_acl/b1/6_final.gds"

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
lef = "$flow/results/asap7/acl_tree/b1/acl_tree.lef"
gds = "$flow/results/asap7/acl_tree/b1/6_final.gds"
lib = { slow = "$flow/results/asap7/acl_tree/b1/acl_tree_slow.lib", fast = "$flow/results/asap7/acl_tree/b1/acl_tree_fast.lib", typical = "$flow/results/asap7/acl_tree/b1/acl_tree_typical.lib" }

[[macro]]
name = "acl_merge"
lef = "$flow/results/asap7/acl_merge/b1/acl_merge.lef"
gds = "$flow/results/asap7/acl_merge/b1/6_final.gds"
lib = { slow = "$flow/results/asap7/acl_merge/b1/acl_merge_slow.lib", fast = "$flow/results/asap7/acl_merge/b1/acl_merge_fast.lib", typical = "$flow/results/asap7/acl_merge/b1/acl_merge_typical.lib" }

# Scan ports in functional mode, which the specification leaves open. The
# outputs get all but 10 ps of the cycle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.01]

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

# Inputs that the slave does not read, as the interface specification says:
# registers are 32-bit words at offsets 0x00 to 0x24 decoded from haddr[7:2],
# bursts are taken beat by beat, protection is ignored, and htrans[1] alone
# tells an active transfer from an idle or busy one.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]",
         "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
         "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]",
         "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]",
         "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
         "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]",
         "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes haddr[7:2] and ignores the upper bits, bursts and protection (interface specification, Register interface and AHB ports)"

# Clock-domain crossings between hclk and clk. Each direction is a toggle
# handshake: the request or acknowledge toggle passes through a two-stage
# acl_sync, and the data beside it is held by its sender until the other
# side has taken it on the synchronised toggle.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.command_request_h", "u_ahb_slave.counter_request_h", "u_ahb_slave.copy_ack_h",
        "u_update_engine.command_ack_c", "u_update_engine.counter_ack_c", "u_status.copy_request_c"]
gated_by = ["u_reset_core.core_reset", "u_reset_core.host_hold_c", "u_reset_host.core_hold_h",
            "u_reset_host.u_sync_core_reset.stage2", "u_reset_host.u_sync_core_up.stage2",
            "u_reset_host.u_sync_core_request.stage2", "u_reset_core.u_sync_hreset.stage2"]
reason = "handshake toggles of the command, counter and status copy, each through a two-stage acl_sync, cleared while either side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.core_reset", "u_reset_core.core_up", "u_reset_host.core_hold_h",
        "u_reset_host.u_sync_hreset.stage2"]
reason = "reset handshake between the core and host reset controllers, each flag through a two-stage acl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.command_word", "u_ahb_slave.data*"]
to = ["u_update_engine.command_address", "u_update_engine.command_kind", "u_update_engine.command_slot",
      "u_update_engine.command_tree", "u_update_engine.command_data"]
reason = "the command is held in the slave while busy shows, and the update engine takes it on the synchronised command request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.counter_word"]
to = ["u_update_engine.counter_address"]
reason = "the counter number is held in the slave until done shows, and the update engine takes it on the synchronised counter request"

[[crossing]]
scheme = "qualified"
from = ["u_update_engine.snapshot"]
to = ["u_ahb_slave.counter_value"]
reason = "the snapshot is held in the core until the next request, and the slave takes it on the synchronised counter acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_transfer"]
to = ["u_ahb_slave.status_copy"]
reason = "the status word is held in the transfer register during a copy, and the slave takes it on the synchronised copy request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.clear_transfer"]
to = ["u_status.status_transfer", "u_status.status_word"]
reason = "the write-one-to-clear mask is held in the slave with its copy acknowledge, and the core applies it on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each reset pin reaches only two-stage reset synchronisers (acl_reset_sync) in the domains that it resets"

# B1 is a metal-only change of A0's routed database: every cell keeps its
# master and place, and only spare cells are wired in above M1.
[frozen]
start = "$flow/results/asap7/plaster_acl/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]

# The command has no figure for spare cells wired in, so the limit of 30 gates
# for each change is met by the RTL change and is yet to be counted on the
# ECO's database.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
