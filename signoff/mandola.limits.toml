# Mandola-HJP, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 instances, as a ceiling

[limits]
ir_drop_pct = 3.0              # per rail, at the slow corner

[routing]
top_layer = "M7"               # seven-layer stack: nothing on M8 or M9
top_supply_layer = "M7"

[power]
corner = "SS"                  # every target is at SS, 0.63 V, 100 C
# Each SRAM macro is taken at 3 mW at full rate. This figure is added to the power that the macro's
# Liberty view gives at the workload, about 2.3 mW from its clock pin at 800 MHz (1.345 pJ an edge),
# so 0.8 mW more reads each single-port macro at 3.1 mW. The two-clock register file reads about
# 5.0 mW from its Liberty view alone, above the 3 mW, so it has no entry here: an entry must be
# above zero, and any entry would be added on top of that 5.0 mW.
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram_256x128 = 0.8

[timing]
max_delay_ns = 1.0             # crossings between clk_core and clk_noc, within one NoC period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = "s_axis_*"              # ingress: the HBM-side fabric is across the die
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "m_axis_*"              # egress: the NoC router is adjacent
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_probe_rows_per_cycle"   # sustained workload, mean chain length 1.5
min = 1.0

[[goal]]
figure = "bench_mean_chain_length"      # entries read per probe row in that workload
min = 1.45
max = 1.55

[[goal]]
figure = "bench_latency_cycles"         # ingress handshake to its result row in the reorder buffer, single-entry chain
max = 10

# OUTLINE
# Fixed at RTL freeze: die 205.20 x 146.88 um around a 200.88 x 142.56 um core (1.4:1, 46% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 30139.0
max = 30141.0
