include = "signoff/beamspace_combiner.limits.toml"
design = "designs/beamspace_combiner.json"
patience = 4

[files]
synth = "build/beamspace_combiner/1_synth.v"
odb = "build/beamspace_combiner/6_final.odb"
gds = "build/beamspace_combiner/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/beamspace_combiner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/beamspace_combiner.shift.sdc"]

[[macro]]
name = "beam_partition"
lef = "build/beam_partition/abstract/beam_partition.lef"
gds = "build/beam_partition/6_final.gds"
lib = { slow = "build/beam_partition/abstract/beam_partition_SS.lib", typical = "build/beam_partition/abstract/beam_partition_TT.lib", fast = "build/beam_partition/abstract/beam_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Budgets of the ports that the locked limits do not name, the project's own.
[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
