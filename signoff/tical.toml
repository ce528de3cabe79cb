include = "signoff/tical.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/flow/base/results/asap7/tical/base/1_2_yosys.v"
odb = "build/flow/base/results/asap7/tical/base/6_final.odb"

[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]
