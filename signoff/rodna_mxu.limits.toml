# Rodna-MXU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                     # a ceiling at twice the planned 16,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.5                 # the top's share of the 2.5% per rail; each tile has 1.0%

[routing]
top_layer = "M7"                  # signals up to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725               # 983.04 MHz, eight times 122.88 MS/s
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                  # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Operand streams: the adjacent operand buffer
[[timing.port]]
name = ["opa_*", "opb_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Result stream: the cluster result buffer across a channel
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10.0

# Control registers
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port against the 100 MHz shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: cycles between consecutive 64-update passes
[[goal]]
figure = "bench_pass_cycles"
max = 72

# Deasserted res_ready to the last operand beat accepted, worst run
[[goal]]
figure = "bench_max_stall_cycles"
max = 4

# Outline frozen at RTL freeze: 390.960 x 355.590 um (139,021.47 um2)
[[goal]]
figure = "die_area_um2"
max = 139022
