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

# The top is built on a copy of the partition's LEF whose supply straps are
# cut into pieces, so that the drop solver feeds the partition's current in
# along them (flow/top/supply_pins.py).
[[macro]]
name = "beam_partition"
lef = "build/beamspace_combiner/partition/beam_partition.lef"
gds = "build/beam_partition/13_final.gds"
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

# Bump sites on the M9 straps, one a rail every 50 um (flow/top/bump_sites.py --write)
[power.sources]
VDD = [
  ["M9", 12.500, 12.500],
  ["M9", 12.500, 62.500],
  ["M9", 12.500, 112.500],
  ["M9", 12.500, 162.500],
  ["M9", 12.500, 212.500],
  ["M9", 12.500, 262.500],
  ["M9", 62.500, 12.500],
  ["M9", 62.500, 62.500],
  ["M9", 62.500, 112.500],
  ["M9", 62.500, 162.500],
  ["M9", 62.500, 212.500],
  ["M9", 62.500, 262.500],
  ["M9", 112.500, 12.500],
  ["M9", 112.500, 62.500],
  ["M9", 112.500, 112.500],
  ["M9", 112.500, 162.500],
  ["M9", 112.500, 212.500],
  ["M9", 112.500, 262.500],
  ["M9", 162.500, 12.500],
  ["M9", 162.500, 62.500],
  ["M9", 162.500, 112.500],
  ["M9", 162.500, 162.500],
  ["M9", 162.500, 212.500],
  ["M9", 162.500, 262.500],
  ["M9", 212.500, 12.500],
  ["M9", 212.500, 62.500],
  ["M9", 212.500, 112.500],
  ["M9", 212.500, 162.500],
  ["M9", 212.500, 212.500],
  ["M9", 212.500, 262.500],
  ["M9", 262.500, 12.500],
  ["M9", 262.500, 62.500],
  ["M9", 262.500, 112.500],
  ["M9", 262.500, 162.500],
  ["M9", 262.500, 212.500],
  ["M9", 262.500, 262.500],
  ["M9", 312.500, 12.500],
  ["M9", 312.500, 62.500],
  ["M9", 312.500, 112.500],
  ["M9", 312.500, 162.500],
  ["M9", 312.500, 212.500],
  ["M9", 312.500, 262.500],
  ["M9", 362.500, 12.500],
  ["M9", 362.500, 62.500],
  ["M9", 362.500, 112.500],
  ["M9", 362.500, 162.500],
  ["M9", 362.500, 212.500],
  ["M9", 362.500, 262.500],
  ["M9", 412.500, 12.500],
  ["M9", 412.500, 62.500],
  ["M9", 412.500, 112.500],
  ["M9", 412.500, 162.500],
  ["M9", 412.500, 212.500],
  ["M9", 412.500, 262.500],
  ["M9", 462.500, 12.500],
  ["M9", 462.500, 62.500],
  ["M9", 462.500, 112.500],
  ["M9", 462.500, 162.500],
  ["M9", 462.500, 212.500],
  ["M9", 462.500, 262.500],
  ["M9", 512.500, 12.500],
  ["M9", 512.500, 62.500],
  ["M9", 512.500, 112.500],
  ["M9", 512.500, 162.500],
  ["M9", 512.500, 212.500],
  ["M9", 512.500, 262.500],
  ["M9", 562.500, 12.500],
  ["M9", 562.500, 62.500],
  ["M9", 562.500, 112.500],
  ["M9", 562.500, 162.500],
  ["M9", 562.500, 212.500],
  ["M9", 562.500, 262.500],
]
VSS = [
  ["M9", 37.500, 37.500],
  ["M9", 37.500, 87.500],
  ["M9", 37.500, 137.500],
  ["M9", 37.500, 187.500],
  ["M9", 37.500, 237.500],
  ["M9", 37.500, 287.500],
  ["M9", 87.500, 37.500],
  ["M9", 87.500, 87.500],
  ["M9", 87.500, 137.500],
  ["M9", 87.500, 187.500],
  ["M9", 87.500, 237.500],
  ["M9", 87.500, 287.500],
  ["M9", 137.500, 37.500],
  ["M9", 137.500, 87.500],
  ["M9", 137.500, 137.500],
  ["M9", 137.500, 187.500],
  ["M9", 137.500, 237.500],
  ["M9", 137.500, 287.500],
  ["M9", 187.500, 37.500],
  ["M9", 187.500, 87.500],
  ["M9", 187.500, 137.500],
  ["M9", 187.500, 187.500],
  ["M9", 187.500, 237.500],
  ["M9", 187.500, 287.500],
  ["M9", 237.500, 37.500],
  ["M9", 237.500, 87.500],
  ["M9", 237.500, 137.500],
  ["M9", 237.500, 187.500],
  ["M9", 237.500, 237.500],
  ["M9", 237.500, 287.500],
  ["M9", 287.500, 37.500],
  ["M9", 287.500, 87.500],
  ["M9", 287.500, 137.500],
  ["M9", 287.500, 187.500],
  ["M9", 287.500, 237.500],
  ["M9", 287.500, 287.500],
  ["M9", 337.500, 37.500],
  ["M9", 337.500, 87.500],
  ["M9", 337.500, 137.500],
  ["M9", 337.500, 187.500],
  ["M9", 337.500, 237.500],
  ["M9", 337.500, 287.500],
  ["M9", 387.500, 37.500],
  ["M9", 387.500, 87.500],
  ["M9", 387.500, 137.500],
  ["M9", 387.500, 187.500],
  ["M9", 387.500, 237.500],
  ["M9", 387.500, 287.500],
  ["M9", 437.500, 37.500],
  ["M9", 437.500, 87.500],
  ["M9", 437.500, 137.500],
  ["M9", 437.500, 187.500],
  ["M9", 437.500, 237.500],
  ["M9", 437.500, 287.500],
  ["M9", 487.500, 37.500],
  ["M9", 487.500, 87.500],
  ["M9", 487.500, 137.500],
  ["M9", 487.500, 187.500],
  ["M9", 487.500, 237.500],
  ["M9", 487.500, 287.500],
  ["M9", 537.500, 37.500],
  ["M9", 537.500, 87.500],
  ["M9", 537.500, 137.500],
  ["M9", 537.500, 187.500],
  ["M9", 537.500, 237.500],
  ["M9", 537.500, 287.500],
  ["M9", 587.500, 37.500],
  ["M9", 587.500, 87.500],
  ["M9", 587.500, 137.500],
  ["M9", 587.500, 187.500],
  ["M9", 587.500, 237.500],
  ["M9", 587.500, 287.500],
]
