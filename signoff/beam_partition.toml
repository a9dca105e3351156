include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/1_synth.v"
odb = "build/beam_partition/13_final.odb"
gds = "build/beam_partition/13_final.gds"

# The plan gives every partition the test-mode input, but the partition has no
# clock mux or bypass of its own (its clock gates open on scan_en), so nothing
# reads it inside.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the test-mode input of the plan's partition interface has no reader inside the partition"

# The RTL ties the scan outputs low; the chains are stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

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

# Partition port budgets, the project's own (derived in flow/sdc/beam_partition.func.sdc).
# Ready inputs come first: their driver is a flop at the far side of one channel.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = "relay_out_ready"
modes = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = "relay_in_ready"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
