# Lingcod-AGG, revision B: a metal-only change of the kit-update ECO.
# The base's targets, judged on the updated kit's views.
# Implementation paths and lists stay in signoff/lingcod_agg_revb.toml.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the estimate of 32,000

[limits]
ir_drop_pct = 3                    # static drop on each rail, flat block

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Corners of the updated kit. Their Liberty and extraction rules are derived
# from the installed kit at build time, so the configuration gives each one
# its lib and rcx.

[[corner]]
name = "slow_1p08V_125C_update"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C_update"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C_update"
role = "fast"
rc = "min"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz register ring
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["bb0_*", "bb1_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput at the Ethernet port, from the workload run

[[goal]]
figure = "bench_tx_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rx_beats_per_cycle"
min = 1.0

# Outline, fixed at RTL freeze: 52% utilization at 5:1

[[goal]]
figure = "die_area_um2"
max = 4490000.0
