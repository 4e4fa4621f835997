# Starling-FIE pipe partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                       # twice the pipe's estimate of 24,000 instances

[limits]
ir_drop_pct = 1.0                   # the pipe's share of the 2% per rail; the top holds the other 1.0
clock_slew_ps = 50                  # clock nets at most 50 ps

[power]
macro_mw.fakeram_256x64 = 4.0       # each SRAM taken at 4 mW

[routing]
top_layer = "M6"                    # pipes route on M1-M6; M7 belongs to the top
top_supply_layer = "M6"             # M8-M9 power is the top's

[timing]
max_slew_ns = 0.090                 # signal nets; the SDC also sets 50 ps on clock paths
max_fanout = 20

[[timing.clock]]
name = "core_clk"
modes = ["func_fresh", "func_aged"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift_fresh", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Outline at RTL freeze: the routed pipe at 54% utilization, 126.684 x 132.570 um
[[goal]]
figure = "die_area_um2"
max = 16800.0
