include = ["signoff/egress_scheduler.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4

# -D final=build/flow/4_place judges the logic checks on an earlier database
[vars]
final = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egress_scheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egress_scheduler.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan, so the RTL has the scan ports with scan_out tied low"

# bench figures: the three-flow shares and the pops of a refilled queue
[[goal]]
figure = "bench_three_flow_share_pct"
min = 80.0

[[goal]]
figure = "bench_refill_pop_gap_cycles"
max = 2

# register map
[[allow]]
what = "constant_output"
names = ["reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has bits above 29, and bits not listed read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest written field is CREDIT's [27:12]; bits 28 and 29 are read-only infinite flags"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "in shift test_mode bypasses every reset synchronizer and local stage, so both resets drive the synchronous clears of their flops directly; the tester holds them steady from before the first shift edge to after the last"
[[crossing]]
scheme = "synchroniser"
from = ["registers.request_synchronizer.data_in", "registers.seen"]
reason = "the register access request toggle into clk and its acknowledge toggle back into reg_clk, each through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["register_port_reset.stages", "register_reset.stages"]
reason = "register port reset, asserted asynchronously and released through the reg_clk reset synchronizer and its local stage"

[[crossing]]
scheme = "reset"
from = ["register_port_reset.stages"]
to = ["register_reset_core.stages"]
reason = "the register port's reset into the core side of the handshake: it clears the clk stages at once and is released through them; their output reaches the access strobe only through the decoded register, so every destination of an access sees a reset in the same cycle"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.stages", "register_file_reset.stages", "match_reset.stages", "egress[*].dispatch_reset.stages", "egress[*].match_reset.stages", "ingress[*].queue_reset.stages", "ingress[*].return_reset.stages", "ingress[*].match_reset.stages", "ingress[*].ready_reset.stages"]
reason = "core reset: it clears the clk synchronizer and every local stage at once, and is released through the synchronizer, whose output the local stages load; a stage's output reaches other flops only as their synchronous clear, or through a clk register (the register access strobe)"

[[crossing]]
scheme = "qualified"
from = ["registers.write_in", "registers.wdata_in", "registers.address_in"]
reason = "access fields held in reg_clk from the request toggle until the acknowledge returns, and sampled in clk only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data"]
to = ["reg_rdata"]
reason = "read data held in clk from the access until the next request, and loaded into reg_rdata in reg_clk by a clock gate that the synchronized acknowledge enables"
