include = "signoff/surigao_rss.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/surigao_rss.v"
def = "build/flow/results/asap7/surigao_rss/base/6_final.def"
gds = "build/flow/results/asap7/surigao_rss/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
