include = "signoff/mandola.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mandola/synth.v"
odb = "build/mandola/final.odb"
gds = "build/mandola/final.gds"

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

# FUNCTION
[[mutants.keep]]
module = "mandola_reset_sync"
reason = "its kit cells assert the reset asynchronously, and s_axis_tready must fall within the same time step; in the instrumented reading it fell late and reset_both failed with no mutant on"
