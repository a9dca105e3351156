include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/1_synth.v"
odb = "build/beam_partition/6_final.odb"
gds = "build/beam_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/beam_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/beam_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
