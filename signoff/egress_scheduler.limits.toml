# egress scheduler: targets of the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals M1 to M7, M8 and M9 for power

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[timing]
max_slew_ns = 0.1              # data nets; clock nets 60 ps in the SDC

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# clocks, scan shift
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ports, functional mode
[[timing.port]]
name = ["ing_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["gnt_*", "ufc_*", "rdo_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_egress_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 10.0
