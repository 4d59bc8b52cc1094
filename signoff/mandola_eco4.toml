include = ["signoff/mandola.limits.toml", "signoff/mandola.sources.toml"]
design = "build/eco4/design.json"
patience = 4

[files]
synth = "build/eco4/synth.v"
odb = "build/eco4/final.odb"
gds = "build/eco4/final.gds"

# FROZEN
# ECO 4 starts from release 1.6's final database and is made in metal alone: no cell is added, removed, resized or
# moved, the base layers and the masks from V4 up stay as they are, and the clock tree keeps its cells and places. The
# spare flop that the ECO takes into use (the egress side's phase kept through a NoC reset) becomes a sink of the NoC
# clock's register tree at the leaf of ECO 3's flop beside it.
[frozen]
start = "build/eco3/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
except = ["spare_9_SDFHx1_1"]
reason = "spare flop taken into use by ECO 4 joins the NoC clock's register tree at the leaf of ECO 3's flop beside it (phase_kept)"

# GOALS OF THE ECO
# The netlist patch rewires 18 nets (plan, section ECO 4), and every cell stays as it is.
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

[[goal]]
figure = "nets_rerouted"
max = 18

# NOT EXISTS runs at the NOT IN rate and latency (interface specification, Throughput and latency).
[[goal]]
figure = "bench_not_exists_probe_rows_per_cycle"
min = 1.0

[[goal]]
figure = "bench_not_exists_mean_chain_length"
min = 1.45
max = 1.55

[[goal]]
figure = "bench_not_exists_latency_cycles"
max = 10

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "each ingress beat is complete on its own, so tlast carries nothing (interface specification, Ports)"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]"]
reason = "bits 105 to 123 of an ingress beat carry no field and are ignored (interface specification, Ingress beats)"

# FUNCTION
[[mutants.keep]]
module = "mandola_reset_sync"
reason = "its kit cells assert the reset asynchronously, and s_axis_tready must fall within the same time step; in the instrumented reading it fell late and reset_both failed with no mutant on"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_continuation_fifo.read_gray", "u_continuation_fifo.write_gray", "u_continuation_fifo.write_pointer[2]",
        "u_reorder_core.commit_gray", "u_reorder_core.commit_pointer[7]", "u_reorder_noc.release_gray"]
reason = "Gray pointers into two-stage synchronizers; synthesis merges a Gray count's top bit with the binary count's, and which name it keeps follows the netlist (release 1.4 with one result multiplexer: write_pointer[2] and commit_pointer[7])"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "core reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_noc_reset_sync.u_first", "u_noc_reset_sync.u_second"]
reason = "NoC reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["noc_side_clear_q", "u_core_reset_sync.u_second"]
reason = "each domain's clear is carried into the other through a two-stage synchronizer (interface specification, Resets)"

# Test mode bypasses the reset synchronizers, so in scan shift the tester holds both resets high while the chains
# shift and the clocks run.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_noc_n"]
reason = "resets held static by the tester in scan shift, with the synchronizers bypassed by test_mode"

[[crossing]]
scheme = "qualified"
from = ["u_reorder_core.slot_more", "u_reorder_core.slot_empty"]
reason = "slot flags are written before the commit pointer passes their slot and read only behind the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from = ["u_continuation_fifo.g_entry[*].stored"]
reason = "FIFO words are written before the write pointer moves and read only behind the synchronized write pointer"

# PORTS
# Scan and test pins are timed against half the period of their chain's clock, as from a tester.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

# The stream budgets of functional operation are kept in scan shift.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
