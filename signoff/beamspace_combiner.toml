include = "signoff/beamspace_combiner.limits.toml"
design = "designs/beamspace_combiner.json"
patience = 4

[files]
synth = "build/beamspace_combiner/1_synth.v"
odb = "build/beamspace_combiner/6_final.odb"
gds = "build/beamspace_combiner/6_final.gds"

# The register map decodes whole 32-bit words, so the byte offset within a
# word is never read, and the slave answers only OKAY (2'b00) or SLVERR
# (2'b10), so bit 0 of each response is constant 0 (AXI4-Lite has no
# EXOKAY).
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register map decodes 32-bit words; the byte offset within a word has no reader"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose bit 0 is 0"

# The RTL ties the top's scan outputs low; the partitions' chains and the
# top's own 16 are stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The reset_skew run's neighbours: other skews and offsets, either
# polarization ahead, no strobe for the next symbol, and the same on all four
# carriers at once. The bench already has the twelve runs that sign-off
# allows, so this one counts for coverage and mutants only.
[[extra_bench]]
top = "beamspace_combiner_tb"
files = ["tb/beamspace_combiner_tb.sv"]
plusargs = ["+test=reset_skew_sweep"]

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

# Source points on the M9 straps under each bump pad (flow/top/bump_sites.py --write)
[power.sources]
VDD = [
  ["M9", 12.500, 6.500],
  ["M9", 12.500, 10.500],
  ["M9", 12.500, 14.500],
  ["M9", 12.500, 18.500],
  ["M9", 12.500, 56.500],
  ["M9", 12.500, 60.500],
  ["M9", 12.500, 64.500],
  ["M9", 12.500, 68.500],
  ["M9", 12.500, 106.500],
  ["M9", 12.500, 110.500],
  ["M9", 12.500, 114.500],
  ["M9", 12.500, 118.500],
  ["M9", 12.500, 156.500],
  ["M9", 12.500, 160.500],
  ["M9", 12.500, 164.500],
  ["M9", 12.500, 168.500],
  ["M9", 12.500, 206.500],
  ["M9", 12.500, 210.500],
  ["M9", 12.500, 214.500],
  ["M9", 12.500, 218.500],
  ["M9", 12.500, 256.500],
  ["M9", 12.500, 260.500],
  ["M9", 12.500, 264.500],
  ["M9", 12.500, 268.500],
  ["M9", 12.500, 306.500],
  ["M9", 12.500, 310.500],
  ["M9", 12.500, 314.500],
  ["M9", 12.500, 318.500],
  ["M9", 17.700, 6.500],
  ["M9", 17.700, 10.500],
  ["M9", 17.700, 14.500],
  ["M9", 17.700, 18.500],
  ["M9", 17.700, 56.500],
  ["M9", 17.700, 60.500],
  ["M9", 17.700, 64.500],
  ["M9", 17.700, 68.500],
  ["M9", 17.700, 106.500],
  ["M9", 17.700, 110.500],
  ["M9", 17.700, 114.500],
  ["M9", 17.700, 118.500],
  ["M9", 17.700, 156.500],
  ["M9", 17.700, 160.500],
  ["M9", 17.700, 164.500],
  ["M9", 17.700, 168.500],
  ["M9", 17.700, 206.500],
  ["M9", 17.700, 210.500],
  ["M9", 17.700, 214.500],
  ["M9", 17.700, 218.500],
  ["M9", 17.700, 256.500],
  ["M9", 17.700, 260.500],
  ["M9", 17.700, 264.500],
  ["M9", 17.700, 268.500],
  ["M9", 17.700, 306.500],
  ["M9", 17.700, 310.500],
  ["M9", 17.700, 314.500],
  ["M9", 17.700, 318.500],
  ["M9", 59.300, 6.500],
  ["M9", 59.300, 10.500],
  ["M9", 59.300, 14.500],
  ["M9", 59.300, 18.500],
  ["M9", 59.300, 56.500],
  ["M9", 59.300, 60.500],
  ["M9", 59.300, 64.500],
  ["M9", 59.300, 68.500],
  ["M9", 59.300, 106.500],
  ["M9", 59.300, 110.500],
  ["M9", 59.300, 114.500],
  ["M9", 59.300, 118.500],
  ["M9", 59.300, 156.500],
  ["M9", 59.300, 160.500],
  ["M9", 59.300, 164.500],
  ["M9", 59.300, 168.500],
  ["M9", 59.300, 206.500],
  ["M9", 59.300, 210.500],
  ["M9", 59.300, 214.500],
  ["M9", 59.300, 218.500],
  ["M9", 59.300, 256.500],
  ["M9", 59.300, 260.500],
  ["M9", 59.300, 264.500],
  ["M9", 59.300, 268.500],
  ["M9", 59.300, 306.500],
  ["M9", 59.300, 310.500],
  ["M9", 59.300, 314.500],
  ["M9", 59.300, 318.500],
  ["M9", 64.500, 6.500],
  ["M9", 64.500, 10.500],
  ["M9", 64.500, 14.500],
  ["M9", 64.500, 18.500],
  ["M9", 64.500, 56.500],
  ["M9", 64.500, 60.500],
  ["M9", 64.500, 64.500],
  ["M9", 64.500, 68.500],
  ["M9", 64.500, 106.500],
  ["M9", 64.500, 110.500],
  ["M9", 64.500, 114.500],
  ["M9", 64.500, 118.500],
  ["M9", 64.500, 156.500],
  ["M9", 64.500, 160.500],
  ["M9", 64.500, 164.500],
  ["M9", 64.500, 168.500],
  ["M9", 64.500, 206.500],
  ["M9", 64.500, 210.500],
  ["M9", 64.500, 214.500],
  ["M9", 64.500, 218.500],
  ["M9", 64.500, 256.500],
  ["M9", 64.500, 260.500],
  ["M9", 64.500, 264.500],
  ["M9", 64.500, 268.500],
  ["M9", 64.500, 306.500],
  ["M9", 64.500, 310.500],
  ["M9", 64.500, 314.500],
  ["M9", 64.500, 318.500],
  ["M9", 106.100, 6.500],
  ["M9", 106.100, 10.500],
  ["M9", 106.100, 14.500],
  ["M9", 106.100, 18.500],
  ["M9", 106.100, 56.500],
  ["M9", 106.100, 60.500],
  ["M9", 106.100, 64.500],
  ["M9", 106.100, 68.500],
  ["M9", 106.100, 106.500],
  ["M9", 106.100, 110.500],
  ["M9", 106.100, 114.500],
  ["M9", 106.100, 118.500],
  ["M9", 106.100, 156.500],
  ["M9", 106.100, 160.500],
  ["M9", 106.100, 164.500],
  ["M9", 106.100, 168.500],
  ["M9", 106.100, 206.500],
  ["M9", 106.100, 210.500],
  ["M9", 106.100, 214.500],
  ["M9", 106.100, 218.500],
  ["M9", 106.100, 256.500],
  ["M9", 106.100, 260.500],
  ["M9", 106.100, 264.500],
  ["M9", 106.100, 268.500],
  ["M9", 106.100, 306.500],
  ["M9", 106.100, 310.500],
  ["M9", 106.100, 314.500],
  ["M9", 106.100, 318.500],
  ["M9", 111.300, 6.500],
  ["M9", 111.300, 10.500],
  ["M9", 111.300, 14.500],
  ["M9", 111.300, 18.500],
  ["M9", 111.300, 56.500],
  ["M9", 111.300, 60.500],
  ["M9", 111.300, 64.500],
  ["M9", 111.300, 68.500],
  ["M9", 111.300, 106.500],
  ["M9", 111.300, 110.500],
  ["M9", 111.300, 114.500],
  ["M9", 111.300, 118.500],
  ["M9", 111.300, 156.500],
  ["M9", 111.300, 160.500],
  ["M9", 111.300, 164.500],
  ["M9", 111.300, 168.500],
  ["M9", 111.300, 206.500],
  ["M9", 111.300, 210.500],
  ["M9", 111.300, 214.500],
  ["M9", 111.300, 218.500],
  ["M9", 111.300, 256.500],
  ["M9", 111.300, 260.500],
  ["M9", 111.300, 264.500],
  ["M9", 111.300, 268.500],
  ["M9", 111.300, 306.500],
  ["M9", 111.300, 310.500],
  ["M9", 111.300, 314.500],
  ["M9", 111.300, 318.500],
  ["M9", 116.500, 6.500],
  ["M9", 116.500, 10.500],
  ["M9", 116.500, 14.500],
  ["M9", 116.500, 18.500],
  ["M9", 116.500, 56.500],
  ["M9", 116.500, 60.500],
  ["M9", 116.500, 64.500],
  ["M9", 116.500, 68.500],
  ["M9", 116.500, 106.500],
  ["M9", 116.500, 110.500],
  ["M9", 116.500, 114.500],
  ["M9", 116.500, 118.500],
  ["M9", 116.500, 156.500],
  ["M9", 116.500, 160.500],
  ["M9", 116.500, 164.500],
  ["M9", 116.500, 168.500],
  ["M9", 116.500, 206.500],
  ["M9", 116.500, 210.500],
  ["M9", 116.500, 214.500],
  ["M9", 116.500, 218.500],
  ["M9", 116.500, 256.500],
  ["M9", 116.500, 260.500],
  ["M9", 116.500, 264.500],
  ["M9", 116.500, 268.500],
  ["M9", 116.500, 306.500],
  ["M9", 116.500, 310.500],
  ["M9", 116.500, 314.500],
  ["M9", 116.500, 318.500],
  ["M9", 158.100, 6.500],
  ["M9", 158.100, 10.500],
  ["M9", 158.100, 14.500],
  ["M9", 158.100, 18.500],
  ["M9", 158.100, 56.500],
  ["M9", 158.100, 60.500],
  ["M9", 158.100, 64.500],
  ["M9", 158.100, 68.500],
  ["M9", 158.100, 106.500],
  ["M9", 158.100, 110.500],
  ["M9", 158.100, 114.500],
  ["M9", 158.100, 118.500],
  ["M9", 158.100, 156.500],
  ["M9", 158.100, 160.500],
  ["M9", 158.100, 164.500],
  ["M9", 158.100, 168.500],
  ["M9", 158.100, 206.500],
  ["M9", 158.100, 210.500],
  ["M9", 158.100, 214.500],
  ["M9", 158.100, 218.500],
  ["M9", 158.100, 256.500],
  ["M9", 158.100, 260.500],
  ["M9", 158.100, 264.500],
  ["M9", 158.100, 268.500],
  ["M9", 158.100, 306.500],
  ["M9", 158.100, 310.500],
  ["M9", 158.100, 314.500],
  ["M9", 158.100, 318.500],
  ["M9", 163.300, 6.500],
  ["M9", 163.300, 10.500],
  ["M9", 163.300, 14.500],
  ["M9", 163.300, 18.500],
  ["M9", 163.300, 56.500],
  ["M9", 163.300, 60.500],
  ["M9", 163.300, 64.500],
  ["M9", 163.300, 68.500],
  ["M9", 163.300, 106.500],
  ["M9", 163.300, 110.500],
  ["M9", 163.300, 114.500],
  ["M9", 163.300, 118.500],
  ["M9", 163.300, 156.500],
  ["M9", 163.300, 160.500],
  ["M9", 163.300, 164.500],
  ["M9", 163.300, 168.500],
  ["M9", 163.300, 206.500],
  ["M9", 163.300, 210.500],
  ["M9", 163.300, 214.500],
  ["M9", 163.300, 218.500],
  ["M9", 163.300, 256.500],
  ["M9", 163.300, 260.500],
  ["M9", 163.300, 264.500],
  ["M9", 163.300, 268.500],
  ["M9", 163.300, 306.500],
  ["M9", 163.300, 310.500],
  ["M9", 163.300, 314.500],
  ["M9", 163.300, 318.500],
  ["M9", 168.500, 6.500],
  ["M9", 168.500, 10.500],
  ["M9", 168.500, 14.500],
  ["M9", 168.500, 18.500],
  ["M9", 168.500, 56.500],
  ["M9", 168.500, 60.500],
  ["M9", 168.500, 64.500],
  ["M9", 168.500, 68.500],
  ["M9", 168.500, 106.500],
  ["M9", 168.500, 110.500],
  ["M9", 168.500, 114.500],
  ["M9", 168.500, 118.500],
  ["M9", 168.500, 156.500],
  ["M9", 168.500, 160.500],
  ["M9", 168.500, 164.500],
  ["M9", 168.500, 168.500],
  ["M9", 168.500, 206.500],
  ["M9", 168.500, 210.500],
  ["M9", 168.500, 214.500],
  ["M9", 168.500, 218.500],
  ["M9", 168.500, 256.500],
  ["M9", 168.500, 260.500],
  ["M9", 168.500, 264.500],
  ["M9", 168.500, 268.500],
  ["M9", 168.500, 306.500],
  ["M9", 168.500, 310.500],
  ["M9", 168.500, 314.500],
  ["M9", 168.500, 318.500],
  ["M9", 210.100, 6.500],
  ["M9", 210.100, 10.500],
  ["M9", 210.100, 14.500],
  ["M9", 210.100, 18.500],
  ["M9", 210.100, 56.500],
  ["M9", 210.100, 60.500],
  ["M9", 210.100, 64.500],
  ["M9", 210.100, 68.500],
  ["M9", 210.100, 106.500],
  ["M9", 210.100, 110.500],
  ["M9", 210.100, 114.500],
  ["M9", 210.100, 118.500],
  ["M9", 210.100, 156.500],
  ["M9", 210.100, 160.500],
  ["M9", 210.100, 164.500],
  ["M9", 210.100, 168.500],
  ["M9", 210.100, 206.500],
  ["M9", 210.100, 210.500],
  ["M9", 210.100, 214.500],
  ["M9", 210.100, 218.500],
  ["M9", 210.100, 256.500],
  ["M9", 210.100, 260.500],
  ["M9", 210.100, 264.500],
  ["M9", 210.100, 268.500],
  ["M9", 210.100, 306.500],
  ["M9", 210.100, 310.500],
  ["M9", 210.100, 314.500],
  ["M9", 210.100, 318.500],
  ["M9", 215.300, 6.500],
  ["M9", 215.300, 10.500],
  ["M9", 215.300, 14.500],
  ["M9", 215.300, 18.500],
  ["M9", 215.300, 56.500],
  ["M9", 215.300, 60.500],
  ["M9", 215.300, 64.500],
  ["M9", 215.300, 68.500],
  ["M9", 215.300, 106.500],
  ["M9", 215.300, 110.500],
  ["M9", 215.300, 114.500],
  ["M9", 215.300, 118.500],
  ["M9", 215.300, 156.500],
  ["M9", 215.300, 160.500],
  ["M9", 215.300, 164.500],
  ["M9", 215.300, 168.500],
  ["M9", 215.300, 206.500],
  ["M9", 215.300, 210.500],
  ["M9", 215.300, 214.500],
  ["M9", 215.300, 218.500],
  ["M9", 215.300, 256.500],
  ["M9", 215.300, 260.500],
  ["M9", 215.300, 264.500],
  ["M9", 215.300, 268.500],
  ["M9", 215.300, 306.500],
  ["M9", 215.300, 310.500],
  ["M9", 215.300, 314.500],
  ["M9", 215.300, 318.500],
  ["M9", 256.900, 6.500],
  ["M9", 256.900, 10.500],
  ["M9", 256.900, 14.500],
  ["M9", 256.900, 18.500],
  ["M9", 256.900, 56.500],
  ["M9", 256.900, 60.500],
  ["M9", 256.900, 64.500],
  ["M9", 256.900, 68.500],
  ["M9", 256.900, 106.500],
  ["M9", 256.900, 110.500],
  ["M9", 256.900, 114.500],
  ["M9", 256.900, 118.500],
  ["M9", 256.900, 156.500],
  ["M9", 256.900, 160.500],
  ["M9", 256.900, 164.500],
  ["M9", 256.900, 168.500],
  ["M9", 256.900, 206.500],
  ["M9", 256.900, 210.500],
  ["M9", 256.900, 214.500],
  ["M9", 256.900, 218.500],
  ["M9", 256.900, 256.500],
  ["M9", 256.900, 260.500],
  ["M9", 256.900, 264.500],
  ["M9", 256.900, 268.500],
  ["M9", 256.900, 306.500],
  ["M9", 256.900, 310.500],
  ["M9", 256.900, 314.500],
  ["M9", 256.900, 318.500],
  ["M9", 262.100, 6.500],
  ["M9", 262.100, 10.500],
  ["M9", 262.100, 14.500],
  ["M9", 262.100, 18.500],
  ["M9", 262.100, 56.500],
  ["M9", 262.100, 60.500],
  ["M9", 262.100, 64.500],
  ["M9", 262.100, 68.500],
  ["M9", 262.100, 106.500],
  ["M9", 262.100, 110.500],
  ["M9", 262.100, 114.500],
  ["M9", 262.100, 118.500],
  ["M9", 262.100, 156.500],
  ["M9", 262.100, 160.500],
  ["M9", 262.100, 164.500],
  ["M9", 262.100, 168.500],
  ["M9", 262.100, 206.500],
  ["M9", 262.100, 210.500],
  ["M9", 262.100, 214.500],
  ["M9", 262.100, 218.500],
  ["M9", 262.100, 256.500],
  ["M9", 262.100, 260.500],
  ["M9", 262.100, 264.500],
  ["M9", 262.100, 268.500],
  ["M9", 262.100, 306.500],
  ["M9", 262.100, 310.500],
  ["M9", 262.100, 314.500],
  ["M9", 262.100, 318.500],
  ["M9", 267.300, 6.500],
  ["M9", 267.300, 10.500],
  ["M9", 267.300, 14.500],
  ["M9", 267.300, 18.500],
  ["M9", 267.300, 56.500],
  ["M9", 267.300, 60.500],
  ["M9", 267.300, 64.500],
  ["M9", 267.300, 68.500],
  ["M9", 267.300, 106.500],
  ["M9", 267.300, 110.500],
  ["M9", 267.300, 114.500],
  ["M9", 267.300, 118.500],
  ["M9", 267.300, 156.500],
  ["M9", 267.300, 160.500],
  ["M9", 267.300, 164.500],
  ["M9", 267.300, 168.500],
  ["M9", 267.300, 206.500],
  ["M9", 267.300, 210.500],
  ["M9", 267.300, 214.500],
  ["M9", 267.300, 218.500],
  ["M9", 267.300, 256.500],
  ["M9", 267.300, 260.500],
  ["M9", 267.300, 264.500],
  ["M9", 267.300, 268.500],
  ["M9", 267.300, 306.500],
  ["M9", 267.300, 310.500],
  ["M9", 267.300, 314.500],
  ["M9", 267.300, 318.500],
  ["M9", 308.900, 6.500],
  ["M9", 308.900, 10.500],
  ["M9", 308.900, 14.500],
  ["M9", 308.900, 18.500],
  ["M9", 308.900, 56.500],
  ["M9", 308.900, 60.500],
  ["M9", 308.900, 64.500],
  ["M9", 308.900, 68.500],
  ["M9", 308.900, 106.500],
  ["M9", 308.900, 110.500],
  ["M9", 308.900, 114.500],
  ["M9", 308.900, 118.500],
  ["M9", 308.900, 156.500],
  ["M9", 308.900, 160.500],
  ["M9", 308.900, 164.500],
  ["M9", 308.900, 168.500],
  ["M9", 308.900, 206.500],
  ["M9", 308.900, 210.500],
  ["M9", 308.900, 214.500],
  ["M9", 308.900, 218.500],
  ["M9", 308.900, 256.500],
  ["M9", 308.900, 260.500],
  ["M9", 308.900, 264.500],
  ["M9", 308.900, 268.500],
  ["M9", 308.900, 306.500],
  ["M9", 308.900, 310.500],
  ["M9", 308.900, 314.500],
  ["M9", 308.900, 318.500],
  ["M9", 314.100, 6.500],
  ["M9", 314.100, 10.500],
  ["M9", 314.100, 14.500],
  ["M9", 314.100, 18.500],
  ["M9", 314.100, 56.500],
  ["M9", 314.100, 60.500],
  ["M9", 314.100, 64.500],
  ["M9", 314.100, 68.500],
  ["M9", 314.100, 106.500],
  ["M9", 314.100, 110.500],
  ["M9", 314.100, 114.500],
  ["M9", 314.100, 118.500],
  ["M9", 314.100, 156.500],
  ["M9", 314.100, 160.500],
  ["M9", 314.100, 164.500],
  ["M9", 314.100, 168.500],
  ["M9", 314.100, 206.500],
  ["M9", 314.100, 210.500],
  ["M9", 314.100, 214.500],
  ["M9", 314.100, 218.500],
  ["M9", 314.100, 256.500],
  ["M9", 314.100, 260.500],
  ["M9", 314.100, 264.500],
  ["M9", 314.100, 268.500],
  ["M9", 314.100, 306.500],
  ["M9", 314.100, 310.500],
  ["M9", 314.100, 314.500],
  ["M9", 314.100, 318.500],
  ["M9", 319.300, 6.500],
  ["M9", 319.300, 10.500],
  ["M9", 319.300, 14.500],
  ["M9", 319.300, 18.500],
  ["M9", 319.300, 56.500],
  ["M9", 319.300, 60.500],
  ["M9", 319.300, 64.500],
  ["M9", 319.300, 68.500],
  ["M9", 319.300, 106.500],
  ["M9", 319.300, 110.500],
  ["M9", 319.300, 114.500],
  ["M9", 319.300, 118.500],
  ["M9", 319.300, 156.500],
  ["M9", 319.300, 160.500],
  ["M9", 319.300, 164.500],
  ["M9", 319.300, 168.500],
  ["M9", 319.300, 206.500],
  ["M9", 319.300, 210.500],
  ["M9", 319.300, 214.500],
  ["M9", 319.300, 218.500],
  ["M9", 319.300, 256.500],
  ["M9", 319.300, 260.500],
  ["M9", 319.300, 264.500],
  ["M9", 319.300, 268.500],
  ["M9", 319.300, 306.500],
  ["M9", 319.300, 310.500],
  ["M9", 319.300, 314.500],
  ["M9", 319.300, 318.500],
  ["M9", 355.700, 6.500],
  ["M9", 355.700, 10.500],
  ["M9", 355.700, 14.500],
  ["M9", 355.700, 18.500],
  ["M9", 355.700, 56.500],
  ["M9", 355.700, 60.500],
  ["M9", 355.700, 64.500],
  ["M9", 355.700, 68.500],
  ["M9", 355.700, 106.500],
  ["M9", 355.700, 110.500],
  ["M9", 355.700, 114.500],
  ["M9", 355.700, 118.500],
  ["M9", 355.700, 156.500],
  ["M9", 355.700, 160.500],
  ["M9", 355.700, 164.500],
  ["M9", 355.700, 168.500],
  ["M9", 355.700, 206.500],
  ["M9", 355.700, 210.500],
  ["M9", 355.700, 214.500],
  ["M9", 355.700, 218.500],
  ["M9", 355.700, 256.500],
  ["M9", 355.700, 260.500],
  ["M9", 355.700, 264.500],
  ["M9", 355.700, 268.500],
  ["M9", 355.700, 306.500],
  ["M9", 355.700, 310.500],
  ["M9", 355.700, 314.500],
  ["M9", 355.700, 318.500],
  ["M9", 360.900, 6.500],
  ["M9", 360.900, 10.500],
  ["M9", 360.900, 14.500],
  ["M9", 360.900, 18.500],
  ["M9", 360.900, 56.500],
  ["M9", 360.900, 60.500],
  ["M9", 360.900, 64.500],
  ["M9", 360.900, 68.500],
  ["M9", 360.900, 106.500],
  ["M9", 360.900, 110.500],
  ["M9", 360.900, 114.500],
  ["M9", 360.900, 118.500],
  ["M9", 360.900, 156.500],
  ["M9", 360.900, 160.500],
  ["M9", 360.900, 164.500],
  ["M9", 360.900, 168.500],
  ["M9", 360.900, 206.500],
  ["M9", 360.900, 210.500],
  ["M9", 360.900, 214.500],
  ["M9", 360.900, 218.500],
  ["M9", 360.900, 256.500],
  ["M9", 360.900, 260.500],
  ["M9", 360.900, 264.500],
  ["M9", 360.900, 268.500],
  ["M9", 360.900, 306.500],
  ["M9", 360.900, 310.500],
  ["M9", 360.900, 314.500],
  ["M9", 360.900, 318.500],
  ["M9", 366.100, 6.500],
  ["M9", 366.100, 10.500],
  ["M9", 366.100, 14.500],
  ["M9", 366.100, 18.500],
  ["M9", 366.100, 56.500],
  ["M9", 366.100, 60.500],
  ["M9", 366.100, 64.500],
  ["M9", 366.100, 68.500],
  ["M9", 366.100, 106.500],
  ["M9", 366.100, 110.500],
  ["M9", 366.100, 114.500],
  ["M9", 366.100, 118.500],
  ["M9", 366.100, 156.500],
  ["M9", 366.100, 160.500],
  ["M9", 366.100, 164.500],
  ["M9", 366.100, 168.500],
  ["M9", 366.100, 206.500],
  ["M9", 366.100, 210.500],
  ["M9", 366.100, 214.500],
  ["M9", 366.100, 218.500],
  ["M9", 366.100, 256.500],
  ["M9", 366.100, 260.500],
  ["M9", 366.100, 264.500],
  ["M9", 366.100, 268.500],
  ["M9", 366.100, 306.500],
  ["M9", 366.100, 310.500],
  ["M9", 366.100, 314.500],
  ["M9", 366.100, 318.500],
  ["M9", 407.700, 6.500],
  ["M9", 407.700, 10.500],
  ["M9", 407.700, 14.500],
  ["M9", 407.700, 18.500],
  ["M9", 407.700, 56.500],
  ["M9", 407.700, 60.500],
  ["M9", 407.700, 64.500],
  ["M9", 407.700, 68.500],
  ["M9", 407.700, 106.500],
  ["M9", 407.700, 110.500],
  ["M9", 407.700, 114.500],
  ["M9", 407.700, 118.500],
  ["M9", 407.700, 156.500],
  ["M9", 407.700, 160.500],
  ["M9", 407.700, 164.500],
  ["M9", 407.700, 168.500],
  ["M9", 407.700, 206.500],
  ["M9", 407.700, 210.500],
  ["M9", 407.700, 214.500],
  ["M9", 407.700, 218.500],
  ["M9", 407.700, 256.500],
  ["M9", 407.700, 260.500],
  ["M9", 407.700, 264.500],
  ["M9", 407.700, 268.500],
  ["M9", 407.700, 306.500],
  ["M9", 407.700, 310.500],
  ["M9", 407.700, 314.500],
  ["M9", 407.700, 318.500],
  ["M9", 412.900, 6.500],
  ["M9", 412.900, 10.500],
  ["M9", 412.900, 14.500],
  ["M9", 412.900, 18.500],
  ["M9", 412.900, 56.500],
  ["M9", 412.900, 60.500],
  ["M9", 412.900, 64.500],
  ["M9", 412.900, 68.500],
  ["M9", 412.900, 106.500],
  ["M9", 412.900, 110.500],
  ["M9", 412.900, 114.500],
  ["M9", 412.900, 118.500],
  ["M9", 412.900, 156.500],
  ["M9", 412.900, 160.500],
  ["M9", 412.900, 164.500],
  ["M9", 412.900, 168.500],
  ["M9", 412.900, 206.500],
  ["M9", 412.900, 210.500],
  ["M9", 412.900, 214.500],
  ["M9", 412.900, 218.500],
  ["M9", 412.900, 256.500],
  ["M9", 412.900, 260.500],
  ["M9", 412.900, 264.500],
  ["M9", 412.900, 268.500],
  ["M9", 412.900, 306.500],
  ["M9", 412.900, 310.500],
  ["M9", 412.900, 314.500],
  ["M9", 412.900, 318.500],
  ["M9", 418.100, 6.500],
  ["M9", 418.100, 10.500],
  ["M9", 418.100, 14.500],
  ["M9", 418.100, 18.500],
  ["M9", 418.100, 56.500],
  ["M9", 418.100, 60.500],
  ["M9", 418.100, 64.500],
  ["M9", 418.100, 68.500],
  ["M9", 418.100, 106.500],
  ["M9", 418.100, 110.500],
  ["M9", 418.100, 114.500],
  ["M9", 418.100, 118.500],
  ["M9", 418.100, 156.500],
  ["M9", 418.100, 160.500],
  ["M9", 418.100, 164.500],
  ["M9", 418.100, 168.500],
  ["M9", 418.100, 206.500],
  ["M9", 418.100, 210.500],
  ["M9", 418.100, 214.500],
  ["M9", 418.100, 218.500],
  ["M9", 418.100, 256.500],
  ["M9", 418.100, 260.500],
  ["M9", 418.100, 264.500],
  ["M9", 418.100, 268.500],
  ["M9", 418.100, 306.500],
  ["M9", 418.100, 310.500],
  ["M9", 418.100, 314.500],
  ["M9", 418.100, 318.500],
  ["M9", 459.700, 6.500],
  ["M9", 459.700, 10.500],
  ["M9", 459.700, 14.500],
  ["M9", 459.700, 18.500],
  ["M9", 459.700, 56.500],
  ["M9", 459.700, 60.500],
  ["M9", 459.700, 64.500],
  ["M9", 459.700, 68.500],
  ["M9", 459.700, 106.500],
  ["M9", 459.700, 110.500],
  ["M9", 459.700, 114.500],
  ["M9", 459.700, 118.500],
  ["M9", 459.700, 156.500],
  ["M9", 459.700, 160.500],
  ["M9", 459.700, 164.500],
  ["M9", 459.700, 168.500],
  ["M9", 459.700, 206.500],
  ["M9", 459.700, 210.500],
  ["M9", 459.700, 214.500],
  ["M9", 459.700, 218.500],
  ["M9", 459.700, 256.500],
  ["M9", 459.700, 260.500],
  ["M9", 459.700, 264.500],
  ["M9", 459.700, 268.500],
  ["M9", 459.700, 306.500],
  ["M9", 459.700, 310.500],
  ["M9", 459.700, 314.500],
  ["M9", 459.700, 318.500],
  ["M9", 464.900, 6.500],
  ["M9", 464.900, 10.500],
  ["M9", 464.900, 14.500],
  ["M9", 464.900, 18.500],
  ["M9", 464.900, 56.500],
  ["M9", 464.900, 60.500],
  ["M9", 464.900, 64.500],
  ["M9", 464.900, 68.500],
  ["M9", 464.900, 106.500],
  ["M9", 464.900, 110.500],
  ["M9", 464.900, 114.500],
  ["M9", 464.900, 118.500],
  ["M9", 464.900, 156.500],
  ["M9", 464.900, 160.500],
  ["M9", 464.900, 164.500],
  ["M9", 464.900, 168.500],
  ["M9", 464.900, 206.500],
  ["M9", 464.900, 210.500],
  ["M9", 464.900, 214.500],
  ["M9", 464.900, 218.500],
  ["M9", 464.900, 256.500],
  ["M9", 464.900, 260.500],
  ["M9", 464.900, 264.500],
  ["M9", 464.900, 268.500],
  ["M9", 464.900, 306.500],
  ["M9", 464.900, 310.500],
  ["M9", 464.900, 314.500],
  ["M9", 464.900, 318.500],
  ["M9", 506.500, 6.500],
  ["M9", 506.500, 10.500],
  ["M9", 506.500, 14.500],
  ["M9", 506.500, 18.500],
  ["M9", 506.500, 56.500],
  ["M9", 506.500, 60.500],
  ["M9", 506.500, 64.500],
  ["M9", 506.500, 68.500],
  ["M9", 506.500, 106.500],
  ["M9", 506.500, 110.500],
  ["M9", 506.500, 114.500],
  ["M9", 506.500, 118.500],
  ["M9", 506.500, 156.500],
  ["M9", 506.500, 160.500],
  ["M9", 506.500, 164.500],
  ["M9", 506.500, 168.500],
  ["M9", 506.500, 206.500],
  ["M9", 506.500, 210.500],
  ["M9", 506.500, 214.500],
  ["M9", 506.500, 218.500],
  ["M9", 506.500, 256.500],
  ["M9", 506.500, 260.500],
  ["M9", 506.500, 264.500],
  ["M9", 506.500, 268.500],
  ["M9", 506.500, 306.500],
  ["M9", 506.500, 310.500],
  ["M9", 506.500, 314.500],
  ["M9", 506.500, 318.500],
  ["M9", 511.700, 6.500],
  ["M9", 511.700, 10.500],
  ["M9", 511.700, 14.500],
  ["M9", 511.700, 18.500],
  ["M9", 511.700, 56.500],
  ["M9", 511.700, 60.500],
  ["M9", 511.700, 64.500],
  ["M9", 511.700, 68.500],
  ["M9", 511.700, 106.500],
  ["M9", 511.700, 110.500],
  ["M9", 511.700, 114.500],
  ["M9", 511.700, 118.500],
  ["M9", 511.700, 156.500],
  ["M9", 511.700, 160.500],
  ["M9", 511.700, 164.500],
  ["M9", 511.700, 168.500],
  ["M9", 511.700, 206.500],
  ["M9", 511.700, 210.500],
  ["M9", 511.700, 214.500],
  ["M9", 511.700, 218.500],
  ["M9", 511.700, 256.500],
  ["M9", 511.700, 260.500],
  ["M9", 511.700, 264.500],
  ["M9", 511.700, 268.500],
  ["M9", 511.700, 306.500],
  ["M9", 511.700, 310.500],
  ["M9", 511.700, 314.500],
  ["M9", 511.700, 318.500],
  ["M9", 516.900, 6.500],
  ["M9", 516.900, 10.500],
  ["M9", 516.900, 14.500],
  ["M9", 516.900, 18.500],
  ["M9", 516.900, 56.500],
  ["M9", 516.900, 60.500],
  ["M9", 516.900, 64.500],
  ["M9", 516.900, 68.500],
  ["M9", 516.900, 106.500],
  ["M9", 516.900, 110.500],
  ["M9", 516.900, 114.500],
  ["M9", 516.900, 118.500],
  ["M9", 516.900, 156.500],
  ["M9", 516.900, 160.500],
  ["M9", 516.900, 164.500],
  ["M9", 516.900, 168.500],
  ["M9", 516.900, 206.500],
  ["M9", 516.900, 210.500],
  ["M9", 516.900, 214.500],
  ["M9", 516.900, 218.500],
  ["M9", 516.900, 256.500],
  ["M9", 516.900, 260.500],
  ["M9", 516.900, 264.500],
  ["M9", 516.900, 268.500],
  ["M9", 516.900, 306.500],
  ["M9", 516.900, 310.500],
  ["M9", 516.900, 314.500],
  ["M9", 516.900, 318.500],
  ["M9", 558.500, 6.500],
  ["M9", 558.500, 10.500],
  ["M9", 558.500, 14.500],
  ["M9", 558.500, 18.500],
  ["M9", 558.500, 56.500],
  ["M9", 558.500, 60.500],
  ["M9", 558.500, 64.500],
  ["M9", 558.500, 68.500],
  ["M9", 558.500, 106.500],
  ["M9", 558.500, 110.500],
  ["M9", 558.500, 114.500],
  ["M9", 558.500, 118.500],
  ["M9", 558.500, 156.500],
  ["M9", 558.500, 160.500],
  ["M9", 558.500, 164.500],
  ["M9", 558.500, 168.500],
  ["M9", 558.500, 206.500],
  ["M9", 558.500, 210.500],
  ["M9", 558.500, 214.500],
  ["M9", 558.500, 218.500],
  ["M9", 558.500, 256.500],
  ["M9", 558.500, 260.500],
  ["M9", 558.500, 264.500],
  ["M9", 558.500, 268.500],
  ["M9", 558.500, 306.500],
  ["M9", 558.500, 310.500],
  ["M9", 558.500, 314.500],
  ["M9", 558.500, 318.500],
  ["M9", 563.700, 6.500],
  ["M9", 563.700, 10.500],
  ["M9", 563.700, 14.500],
  ["M9", 563.700, 18.500],
  ["M9", 563.700, 56.500],
  ["M9", 563.700, 60.500],
  ["M9", 563.700, 64.500],
  ["M9", 563.700, 68.500],
  ["M9", 563.700, 106.500],
  ["M9", 563.700, 110.500],
  ["M9", 563.700, 114.500],
  ["M9", 563.700, 118.500],
  ["M9", 563.700, 156.500],
  ["M9", 563.700, 160.500],
  ["M9", 563.700, 164.500],
  ["M9", 563.700, 168.500],
  ["M9", 563.700, 206.500],
  ["M9", 563.700, 210.500],
  ["M9", 563.700, 214.500],
  ["M9", 563.700, 218.500],
  ["M9", 563.700, 256.500],
  ["M9", 563.700, 260.500],
  ["M9", 563.700, 264.500],
  ["M9", 563.700, 268.500],
  ["M9", 563.700, 306.500],
  ["M9", 563.700, 310.500],
  ["M9", 563.700, 314.500],
  ["M9", 563.700, 318.500],
  ["M9", 568.900, 6.500],
  ["M9", 568.900, 10.500],
  ["M9", 568.900, 14.500],
  ["M9", 568.900, 18.500],
  ["M9", 568.900, 56.500],
  ["M9", 568.900, 60.500],
  ["M9", 568.900, 64.500],
  ["M9", 568.900, 68.500],
  ["M9", 568.900, 106.500],
  ["M9", 568.900, 110.500],
  ["M9", 568.900, 114.500],
  ["M9", 568.900, 118.500],
  ["M9", 568.900, 156.500],
  ["M9", 568.900, 160.500],
  ["M9", 568.900, 164.500],
  ["M9", 568.900, 168.500],
  ["M9", 568.900, 206.500],
  ["M9", 568.900, 210.500],
  ["M9", 568.900, 214.500],
  ["M9", 568.900, 218.500],
  ["M9", 568.900, 256.500],
  ["M9", 568.900, 260.500],
  ["M9", 568.900, 264.500],
  ["M9", 568.900, 268.500],
  ["M9", 568.900, 306.500],
  ["M9", 568.900, 310.500],
  ["M9", 568.900, 314.500],
  ["M9", 568.900, 318.500],
]
VSS = [
  ["M9", 30.700, 31.500],
  ["M9", 30.700, 35.500],
  ["M9", 30.700, 39.500],
  ["M9", 30.700, 43.500],
  ["M9", 30.700, 81.500],
  ["M9", 30.700, 85.500],
  ["M9", 30.700, 89.500],
  ["M9", 30.700, 93.500],
  ["M9", 30.700, 131.500],
  ["M9", 30.700, 135.500],
  ["M9", 30.700, 139.500],
  ["M9", 30.700, 143.500],
  ["M9", 30.700, 181.500],
  ["M9", 30.700, 185.500],
  ["M9", 30.700, 189.500],
  ["M9", 30.700, 193.500],
  ["M9", 30.700, 231.500],
  ["M9", 30.700, 235.500],
  ["M9", 30.700, 239.500],
  ["M9", 30.700, 243.500],
  ["M9", 30.700, 281.500],
  ["M9", 30.700, 285.500],
  ["M9", 30.700, 289.500],
  ["M9", 30.700, 293.500],
  ["M9", 35.900, 31.500],
  ["M9", 35.900, 35.500],
  ["M9", 35.900, 39.500],
  ["M9", 35.900, 43.500],
  ["M9", 35.900, 81.500],
  ["M9", 35.900, 85.500],
  ["M9", 35.900, 89.500],
  ["M9", 35.900, 93.500],
  ["M9", 35.900, 131.500],
  ["M9", 35.900, 135.500],
  ["M9", 35.900, 139.500],
  ["M9", 35.900, 143.500],
  ["M9", 35.900, 181.500],
  ["M9", 35.900, 185.500],
  ["M9", 35.900, 189.500],
  ["M9", 35.900, 193.500],
  ["M9", 35.900, 231.500],
  ["M9", 35.900, 235.500],
  ["M9", 35.900, 239.500],
  ["M9", 35.900, 243.500],
  ["M9", 35.900, 281.500],
  ["M9", 35.900, 285.500],
  ["M9", 35.900, 289.500],
  ["M9", 35.900, 293.500],
  ["M9", 41.100, 31.500],
  ["M9", 41.100, 35.500],
  ["M9", 41.100, 39.500],
  ["M9", 41.100, 43.500],
  ["M9", 41.100, 81.500],
  ["M9", 41.100, 85.500],
  ["M9", 41.100, 89.500],
  ["M9", 41.100, 93.500],
  ["M9", 41.100, 131.500],
  ["M9", 41.100, 135.500],
  ["M9", 41.100, 139.500],
  ["M9", 41.100, 143.500],
  ["M9", 41.100, 181.500],
  ["M9", 41.100, 185.500],
  ["M9", 41.100, 189.500],
  ["M9", 41.100, 193.500],
  ["M9", 41.100, 231.500],
  ["M9", 41.100, 235.500],
  ["M9", 41.100, 239.500],
  ["M9", 41.100, 243.500],
  ["M9", 41.100, 281.500],
  ["M9", 41.100, 285.500],
  ["M9", 41.100, 289.500],
  ["M9", 41.100, 293.500],
  ["M9", 82.700, 31.500],
  ["M9", 82.700, 35.500],
  ["M9", 82.700, 39.500],
  ["M9", 82.700, 43.500],
  ["M9", 82.700, 81.500],
  ["M9", 82.700, 85.500],
  ["M9", 82.700, 89.500],
  ["M9", 82.700, 93.500],
  ["M9", 82.700, 131.500],
  ["M9", 82.700, 135.500],
  ["M9", 82.700, 139.500],
  ["M9", 82.700, 143.500],
  ["M9", 82.700, 181.500],
  ["M9", 82.700, 185.500],
  ["M9", 82.700, 189.500],
  ["M9", 82.700, 193.500],
  ["M9", 82.700, 231.500],
  ["M9", 82.700, 235.500],
  ["M9", 82.700, 239.500],
  ["M9", 82.700, 243.500],
  ["M9", 82.700, 281.500],
  ["M9", 82.700, 285.500],
  ["M9", 82.700, 289.500],
  ["M9", 82.700, 293.500],
  ["M9", 87.900, 31.500],
  ["M9", 87.900, 35.500],
  ["M9", 87.900, 39.500],
  ["M9", 87.900, 43.500],
  ["M9", 87.900, 81.500],
  ["M9", 87.900, 85.500],
  ["M9", 87.900, 89.500],
  ["M9", 87.900, 93.500],
  ["M9", 87.900, 131.500],
  ["M9", 87.900, 135.500],
  ["M9", 87.900, 139.500],
  ["M9", 87.900, 143.500],
  ["M9", 87.900, 181.500],
  ["M9", 87.900, 185.500],
  ["M9", 87.900, 189.500],
  ["M9", 87.900, 193.500],
  ["M9", 87.900, 231.500],
  ["M9", 87.900, 235.500],
  ["M9", 87.900, 239.500],
  ["M9", 87.900, 243.500],
  ["M9", 87.900, 281.500],
  ["M9", 87.900, 285.500],
  ["M9", 87.900, 289.500],
  ["M9", 87.900, 293.500],
  ["M9", 93.100, 31.500],
  ["M9", 93.100, 35.500],
  ["M9", 93.100, 39.500],
  ["M9", 93.100, 43.500],
  ["M9", 93.100, 81.500],
  ["M9", 93.100, 85.500],
  ["M9", 93.100, 89.500],
  ["M9", 93.100, 93.500],
  ["M9", 93.100, 131.500],
  ["M9", 93.100, 135.500],
  ["M9", 93.100, 139.500],
  ["M9", 93.100, 143.500],
  ["M9", 93.100, 181.500],
  ["M9", 93.100, 185.500],
  ["M9", 93.100, 189.500],
  ["M9", 93.100, 193.500],
  ["M9", 93.100, 231.500],
  ["M9", 93.100, 235.500],
  ["M9", 93.100, 239.500],
  ["M9", 93.100, 243.500],
  ["M9", 93.100, 281.500],
  ["M9", 93.100, 285.500],
  ["M9", 93.100, 289.500],
  ["M9", 93.100, 293.500],
  ["M9", 134.700, 31.500],
  ["M9", 134.700, 35.500],
  ["M9", 134.700, 39.500],
  ["M9", 134.700, 43.500],
  ["M9", 134.700, 81.500],
  ["M9", 134.700, 85.500],
  ["M9", 134.700, 89.500],
  ["M9", 134.700, 93.500],
  ["M9", 134.700, 131.500],
  ["M9", 134.700, 135.500],
  ["M9", 134.700, 139.500],
  ["M9", 134.700, 143.500],
  ["M9", 134.700, 181.500],
  ["M9", 134.700, 185.500],
  ["M9", 134.700, 189.500],
  ["M9", 134.700, 193.500],
  ["M9", 134.700, 231.500],
  ["M9", 134.700, 235.500],
  ["M9", 134.700, 239.500],
  ["M9", 134.700, 243.500],
  ["M9", 134.700, 281.500],
  ["M9", 134.700, 285.500],
  ["M9", 134.700, 289.500],
  ["M9", 134.700, 293.500],
  ["M9", 139.900, 31.500],
  ["M9", 139.900, 35.500],
  ["M9", 139.900, 39.500],
  ["M9", 139.900, 43.500],
  ["M9", 139.900, 81.500],
  ["M9", 139.900, 85.500],
  ["M9", 139.900, 89.500],
  ["M9", 139.900, 93.500],
  ["M9", 139.900, 131.500],
  ["M9", 139.900, 135.500],
  ["M9", 139.900, 139.500],
  ["M9", 139.900, 143.500],
  ["M9", 139.900, 181.500],
  ["M9", 139.900, 185.500],
  ["M9", 139.900, 189.500],
  ["M9", 139.900, 193.500],
  ["M9", 139.900, 231.500],
  ["M9", 139.900, 235.500],
  ["M9", 139.900, 239.500],
  ["M9", 139.900, 243.500],
  ["M9", 139.900, 281.500],
  ["M9", 139.900, 285.500],
  ["M9", 139.900, 289.500],
  ["M9", 139.900, 293.500],
  ["M9", 181.500, 31.500],
  ["M9", 181.500, 35.500],
  ["M9", 181.500, 39.500],
  ["M9", 181.500, 43.500],
  ["M9", 181.500, 81.500],
  ["M9", 181.500, 85.500],
  ["M9", 181.500, 89.500],
  ["M9", 181.500, 93.500],
  ["M9", 181.500, 131.500],
  ["M9", 181.500, 135.500],
  ["M9", 181.500, 139.500],
  ["M9", 181.500, 143.500],
  ["M9", 181.500, 181.500],
  ["M9", 181.500, 185.500],
  ["M9", 181.500, 189.500],
  ["M9", 181.500, 193.500],
  ["M9", 181.500, 231.500],
  ["M9", 181.500, 235.500],
  ["M9", 181.500, 239.500],
  ["M9", 181.500, 243.500],
  ["M9", 181.500, 281.500],
  ["M9", 181.500, 285.500],
  ["M9", 181.500, 289.500],
  ["M9", 181.500, 293.500],
  ["M9", 186.700, 31.500],
  ["M9", 186.700, 35.500],
  ["M9", 186.700, 39.500],
  ["M9", 186.700, 43.500],
  ["M9", 186.700, 81.500],
  ["M9", 186.700, 85.500],
  ["M9", 186.700, 89.500],
  ["M9", 186.700, 93.500],
  ["M9", 186.700, 131.500],
  ["M9", 186.700, 135.500],
  ["M9", 186.700, 139.500],
  ["M9", 186.700, 143.500],
  ["M9", 186.700, 181.500],
  ["M9", 186.700, 185.500],
  ["M9", 186.700, 189.500],
  ["M9", 186.700, 193.500],
  ["M9", 186.700, 231.500],
  ["M9", 186.700, 235.500],
  ["M9", 186.700, 239.500],
  ["M9", 186.700, 243.500],
  ["M9", 186.700, 281.500],
  ["M9", 186.700, 285.500],
  ["M9", 186.700, 289.500],
  ["M9", 186.700, 293.500],
  ["M9", 191.900, 31.500],
  ["M9", 191.900, 35.500],
  ["M9", 191.900, 39.500],
  ["M9", 191.900, 43.500],
  ["M9", 191.900, 81.500],
  ["M9", 191.900, 85.500],
  ["M9", 191.900, 89.500],
  ["M9", 191.900, 93.500],
  ["M9", 191.900, 131.500],
  ["M9", 191.900, 135.500],
  ["M9", 191.900, 139.500],
  ["M9", 191.900, 143.500],
  ["M9", 191.900, 181.500],
  ["M9", 191.900, 185.500],
  ["M9", 191.900, 189.500],
  ["M9", 191.900, 193.500],
  ["M9", 191.900, 231.500],
  ["M9", 191.900, 235.500],
  ["M9", 191.900, 239.500],
  ["M9", 191.900, 243.500],
  ["M9", 191.900, 281.500],
  ["M9", 191.900, 285.500],
  ["M9", 191.900, 289.500],
  ["M9", 191.900, 293.500],
  ["M9", 233.500, 31.500],
  ["M9", 233.500, 35.500],
  ["M9", 233.500, 39.500],
  ["M9", 233.500, 43.500],
  ["M9", 233.500, 81.500],
  ["M9", 233.500, 85.500],
  ["M9", 233.500, 89.500],
  ["M9", 233.500, 93.500],
  ["M9", 233.500, 131.500],
  ["M9", 233.500, 135.500],
  ["M9", 233.500, 139.500],
  ["M9", 233.500, 143.500],
  ["M9", 233.500, 181.500],
  ["M9", 233.500, 185.500],
  ["M9", 233.500, 189.500],
  ["M9", 233.500, 193.500],
  ["M9", 233.500, 231.500],
  ["M9", 233.500, 235.500],
  ["M9", 233.500, 239.500],
  ["M9", 233.500, 243.500],
  ["M9", 233.500, 281.500],
  ["M9", 233.500, 285.500],
  ["M9", 233.500, 289.500],
  ["M9", 233.500, 293.500],
  ["M9", 238.700, 31.500],
  ["M9", 238.700, 35.500],
  ["M9", 238.700, 39.500],
  ["M9", 238.700, 43.500],
  ["M9", 238.700, 81.500],
  ["M9", 238.700, 85.500],
  ["M9", 238.700, 89.500],
  ["M9", 238.700, 93.500],
  ["M9", 238.700, 131.500],
  ["M9", 238.700, 135.500],
  ["M9", 238.700, 139.500],
  ["M9", 238.700, 143.500],
  ["M9", 238.700, 181.500],
  ["M9", 238.700, 185.500],
  ["M9", 238.700, 189.500],
  ["M9", 238.700, 193.500],
  ["M9", 238.700, 231.500],
  ["M9", 238.700, 235.500],
  ["M9", 238.700, 239.500],
  ["M9", 238.700, 243.500],
  ["M9", 238.700, 281.500],
  ["M9", 238.700, 285.500],
  ["M9", 238.700, 289.500],
  ["M9", 238.700, 293.500],
  ["M9", 243.900, 31.500],
  ["M9", 243.900, 35.500],
  ["M9", 243.900, 39.500],
  ["M9", 243.900, 43.500],
  ["M9", 243.900, 81.500],
  ["M9", 243.900, 85.500],
  ["M9", 243.900, 89.500],
  ["M9", 243.900, 93.500],
  ["M9", 243.900, 131.500],
  ["M9", 243.900, 135.500],
  ["M9", 243.900, 139.500],
  ["M9", 243.900, 143.500],
  ["M9", 243.900, 181.500],
  ["M9", 243.900, 185.500],
  ["M9", 243.900, 189.500],
  ["M9", 243.900, 193.500],
  ["M9", 243.900, 231.500],
  ["M9", 243.900, 235.500],
  ["M9", 243.900, 239.500],
  ["M9", 243.900, 243.500],
  ["M9", 243.900, 281.500],
  ["M9", 243.900, 285.500],
  ["M9", 243.900, 289.500],
  ["M9", 243.900, 293.500],
  ["M9", 280.300, 31.500],
  ["M9", 280.300, 35.500],
  ["M9", 280.300, 39.500],
  ["M9", 280.300, 43.500],
  ["M9", 280.300, 81.500],
  ["M9", 280.300, 85.500],
  ["M9", 280.300, 89.500],
  ["M9", 280.300, 93.500],
  ["M9", 280.300, 131.500],
  ["M9", 280.300, 135.500],
  ["M9", 280.300, 139.500],
  ["M9", 280.300, 143.500],
  ["M9", 280.300, 181.500],
  ["M9", 280.300, 185.500],
  ["M9", 280.300, 189.500],
  ["M9", 280.300, 193.500],
  ["M9", 280.300, 231.500],
  ["M9", 280.300, 235.500],
  ["M9", 280.300, 239.500],
  ["M9", 280.300, 243.500],
  ["M9", 280.300, 281.500],
  ["M9", 280.300, 285.500],
  ["M9", 280.300, 289.500],
  ["M9", 280.300, 293.500],
  ["M9", 285.500, 31.500],
  ["M9", 285.500, 35.500],
  ["M9", 285.500, 39.500],
  ["M9", 285.500, 43.500],
  ["M9", 285.500, 81.500],
  ["M9", 285.500, 85.500],
  ["M9", 285.500, 89.500],
  ["M9", 285.500, 93.500],
  ["M9", 285.500, 131.500],
  ["M9", 285.500, 135.500],
  ["M9", 285.500, 139.500],
  ["M9", 285.500, 143.500],
  ["M9", 285.500, 181.500],
  ["M9", 285.500, 185.500],
  ["M9", 285.500, 189.500],
  ["M9", 285.500, 193.500],
  ["M9", 285.500, 231.500],
  ["M9", 285.500, 235.500],
  ["M9", 285.500, 239.500],
  ["M9", 285.500, 243.500],
  ["M9", 285.500, 281.500],
  ["M9", 285.500, 285.500],
  ["M9", 285.500, 289.500],
  ["M9", 285.500, 293.500],
  ["M9", 290.700, 31.500],
  ["M9", 290.700, 35.500],
  ["M9", 290.700, 39.500],
  ["M9", 290.700, 43.500],
  ["M9", 290.700, 81.500],
  ["M9", 290.700, 85.500],
  ["M9", 290.700, 89.500],
  ["M9", 290.700, 93.500],
  ["M9", 290.700, 131.500],
  ["M9", 290.700, 135.500],
  ["M9", 290.700, 139.500],
  ["M9", 290.700, 143.500],
  ["M9", 290.700, 181.500],
  ["M9", 290.700, 185.500],
  ["M9", 290.700, 189.500],
  ["M9", 290.700, 193.500],
  ["M9", 290.700, 231.500],
  ["M9", 290.700, 235.500],
  ["M9", 290.700, 239.500],
  ["M9", 290.700, 243.500],
  ["M9", 290.700, 281.500],
  ["M9", 290.700, 285.500],
  ["M9", 290.700, 289.500],
  ["M9", 290.700, 293.500],
  ["M9", 332.300, 31.500],
  ["M9", 332.300, 35.500],
  ["M9", 332.300, 39.500],
  ["M9", 332.300, 43.500],
  ["M9", 332.300, 81.500],
  ["M9", 332.300, 85.500],
  ["M9", 332.300, 89.500],
  ["M9", 332.300, 93.500],
  ["M9", 332.300, 131.500],
  ["M9", 332.300, 135.500],
  ["M9", 332.300, 139.500],
  ["M9", 332.300, 143.500],
  ["M9", 332.300, 181.500],
  ["M9", 332.300, 185.500],
  ["M9", 332.300, 189.500],
  ["M9", 332.300, 193.500],
  ["M9", 332.300, 231.500],
  ["M9", 332.300, 235.500],
  ["M9", 332.300, 239.500],
  ["M9", 332.300, 243.500],
  ["M9", 332.300, 281.500],
  ["M9", 332.300, 285.500],
  ["M9", 332.300, 289.500],
  ["M9", 332.300, 293.500],
  ["M9", 337.500, 31.500],
  ["M9", 337.500, 35.500],
  ["M9", 337.500, 39.500],
  ["M9", 337.500, 43.500],
  ["M9", 337.500, 81.500],
  ["M9", 337.500, 85.500],
  ["M9", 337.500, 89.500],
  ["M9", 337.500, 93.500],
  ["M9", 337.500, 131.500],
  ["M9", 337.500, 135.500],
  ["M9", 337.500, 139.500],
  ["M9", 337.500, 143.500],
  ["M9", 337.500, 181.500],
  ["M9", 337.500, 185.500],
  ["M9", 337.500, 189.500],
  ["M9", 337.500, 193.500],
  ["M9", 337.500, 231.500],
  ["M9", 337.500, 235.500],
  ["M9", 337.500, 239.500],
  ["M9", 337.500, 243.500],
  ["M9", 337.500, 281.500],
  ["M9", 337.500, 285.500],
  ["M9", 337.500, 289.500],
  ["M9", 337.500, 293.500],
  ["M9", 342.700, 31.500],
  ["M9", 342.700, 35.500],
  ["M9", 342.700, 39.500],
  ["M9", 342.700, 43.500],
  ["M9", 342.700, 81.500],
  ["M9", 342.700, 85.500],
  ["M9", 342.700, 89.500],
  ["M9", 342.700, 93.500],
  ["M9", 342.700, 131.500],
  ["M9", 342.700, 135.500],
  ["M9", 342.700, 139.500],
  ["M9", 342.700, 143.500],
  ["M9", 342.700, 181.500],
  ["M9", 342.700, 185.500],
  ["M9", 342.700, 189.500],
  ["M9", 342.700, 193.500],
  ["M9", 342.700, 231.500],
  ["M9", 342.700, 235.500],
  ["M9", 342.700, 239.500],
  ["M9", 342.700, 243.500],
  ["M9", 342.700, 281.500],
  ["M9", 342.700, 285.500],
  ["M9", 342.700, 289.500],
  ["M9", 342.700, 293.500],
  ["M9", 384.300, 31.500],
  ["M9", 384.300, 35.500],
  ["M9", 384.300, 39.500],
  ["M9", 384.300, 43.500],
  ["M9", 384.300, 81.500],
  ["M9", 384.300, 85.500],
  ["M9", 384.300, 89.500],
  ["M9", 384.300, 93.500],
  ["M9", 384.300, 131.500],
  ["M9", 384.300, 135.500],
  ["M9", 384.300, 139.500],
  ["M9", 384.300, 143.500],
  ["M9", 384.300, 181.500],
  ["M9", 384.300, 185.500],
  ["M9", 384.300, 189.500],
  ["M9", 384.300, 193.500],
  ["M9", 384.300, 231.500],
  ["M9", 384.300, 235.500],
  ["M9", 384.300, 239.500],
  ["M9", 384.300, 243.500],
  ["M9", 384.300, 281.500],
  ["M9", 384.300, 285.500],
  ["M9", 384.300, 289.500],
  ["M9", 384.300, 293.500],
  ["M9", 389.500, 31.500],
  ["M9", 389.500, 35.500],
  ["M9", 389.500, 39.500],
  ["M9", 389.500, 43.500],
  ["M9", 389.500, 81.500],
  ["M9", 389.500, 85.500],
  ["M9", 389.500, 89.500],
  ["M9", 389.500, 93.500],
  ["M9", 389.500, 131.500],
  ["M9", 389.500, 135.500],
  ["M9", 389.500, 139.500],
  ["M9", 389.500, 143.500],
  ["M9", 389.500, 181.500],
  ["M9", 389.500, 185.500],
  ["M9", 389.500, 189.500],
  ["M9", 389.500, 193.500],
  ["M9", 389.500, 231.500],
  ["M9", 389.500, 235.500],
  ["M9", 389.500, 239.500],
  ["M9", 389.500, 243.500],
  ["M9", 389.500, 281.500],
  ["M9", 389.500, 285.500],
  ["M9", 389.500, 289.500],
  ["M9", 389.500, 293.500],
  ["M9", 394.700, 31.500],
  ["M9", 394.700, 35.500],
  ["M9", 394.700, 39.500],
  ["M9", 394.700, 43.500],
  ["M9", 394.700, 81.500],
  ["M9", 394.700, 85.500],
  ["M9", 394.700, 89.500],
  ["M9", 394.700, 93.500],
  ["M9", 394.700, 131.500],
  ["M9", 394.700, 135.500],
  ["M9", 394.700, 139.500],
  ["M9", 394.700, 143.500],
  ["M9", 394.700, 181.500],
  ["M9", 394.700, 185.500],
  ["M9", 394.700, 189.500],
  ["M9", 394.700, 193.500],
  ["M9", 394.700, 231.500],
  ["M9", 394.700, 235.500],
  ["M9", 394.700, 239.500],
  ["M9", 394.700, 243.500],
  ["M9", 394.700, 281.500],
  ["M9", 394.700, 285.500],
  ["M9", 394.700, 289.500],
  ["M9", 394.700, 293.500],
  ["M9", 431.100, 31.500],
  ["M9", 431.100, 35.500],
  ["M9", 431.100, 39.500],
  ["M9", 431.100, 43.500],
  ["M9", 431.100, 81.500],
  ["M9", 431.100, 85.500],
  ["M9", 431.100, 89.500],
  ["M9", 431.100, 93.500],
  ["M9", 431.100, 131.500],
  ["M9", 431.100, 135.500],
  ["M9", 431.100, 139.500],
  ["M9", 431.100, 143.500],
  ["M9", 431.100, 181.500],
  ["M9", 431.100, 185.500],
  ["M9", 431.100, 189.500],
  ["M9", 431.100, 193.500],
  ["M9", 431.100, 231.500],
  ["M9", 431.100, 235.500],
  ["M9", 431.100, 239.500],
  ["M9", 431.100, 243.500],
  ["M9", 431.100, 281.500],
  ["M9", 431.100, 285.500],
  ["M9", 431.100, 289.500],
  ["M9", 431.100, 293.500],
  ["M9", 436.300, 31.500],
  ["M9", 436.300, 35.500],
  ["M9", 436.300, 39.500],
  ["M9", 436.300, 43.500],
  ["M9", 436.300, 81.500],
  ["M9", 436.300, 85.500],
  ["M9", 436.300, 89.500],
  ["M9", 436.300, 93.500],
  ["M9", 436.300, 131.500],
  ["M9", 436.300, 135.500],
  ["M9", 436.300, 139.500],
  ["M9", 436.300, 143.500],
  ["M9", 436.300, 181.500],
  ["M9", 436.300, 185.500],
  ["M9", 436.300, 189.500],
  ["M9", 436.300, 193.500],
  ["M9", 436.300, 231.500],
  ["M9", 436.300, 235.500],
  ["M9", 436.300, 239.500],
  ["M9", 436.300, 243.500],
  ["M9", 436.300, 281.500],
  ["M9", 436.300, 285.500],
  ["M9", 436.300, 289.500],
  ["M9", 436.300, 293.500],
  ["M9", 441.500, 31.500],
  ["M9", 441.500, 35.500],
  ["M9", 441.500, 39.500],
  ["M9", 441.500, 43.500],
  ["M9", 441.500, 81.500],
  ["M9", 441.500, 85.500],
  ["M9", 441.500, 89.500],
  ["M9", 441.500, 93.500],
  ["M9", 441.500, 131.500],
  ["M9", 441.500, 135.500],
  ["M9", 441.500, 139.500],
  ["M9", 441.500, 143.500],
  ["M9", 441.500, 181.500],
  ["M9", 441.500, 185.500],
  ["M9", 441.500, 189.500],
  ["M9", 441.500, 193.500],
  ["M9", 441.500, 231.500],
  ["M9", 441.500, 235.500],
  ["M9", 441.500, 239.500],
  ["M9", 441.500, 243.500],
  ["M9", 441.500, 281.500],
  ["M9", 441.500, 285.500],
  ["M9", 441.500, 289.500],
  ["M9", 441.500, 293.500],
  ["M9", 483.100, 31.500],
  ["M9", 483.100, 35.500],
  ["M9", 483.100, 39.500],
  ["M9", 483.100, 43.500],
  ["M9", 483.100, 81.500],
  ["M9", 483.100, 85.500],
  ["M9", 483.100, 89.500],
  ["M9", 483.100, 93.500],
  ["M9", 483.100, 131.500],
  ["M9", 483.100, 135.500],
  ["M9", 483.100, 139.500],
  ["M9", 483.100, 143.500],
  ["M9", 483.100, 181.500],
  ["M9", 483.100, 185.500],
  ["M9", 483.100, 189.500],
  ["M9", 483.100, 193.500],
  ["M9", 483.100, 231.500],
  ["M9", 483.100, 235.500],
  ["M9", 483.100, 239.500],
  ["M9", 483.100, 243.500],
  ["M9", 483.100, 281.500],
  ["M9", 483.100, 285.500],
  ["M9", 483.100, 289.500],
  ["M9", 483.100, 293.500],
  ["M9", 488.300, 31.500],
  ["M9", 488.300, 35.500],
  ["M9", 488.300, 39.500],
  ["M9", 488.300, 43.500],
  ["M9", 488.300, 81.500],
  ["M9", 488.300, 85.500],
  ["M9", 488.300, 89.500],
  ["M9", 488.300, 93.500],
  ["M9", 488.300, 131.500],
  ["M9", 488.300, 135.500],
  ["M9", 488.300, 139.500],
  ["M9", 488.300, 143.500],
  ["M9", 488.300, 181.500],
  ["M9", 488.300, 185.500],
  ["M9", 488.300, 189.500],
  ["M9", 488.300, 193.500],
  ["M9", 488.300, 231.500],
  ["M9", 488.300, 235.500],
  ["M9", 488.300, 239.500],
  ["M9", 488.300, 243.500],
  ["M9", 488.300, 281.500],
  ["M9", 488.300, 285.500],
  ["M9", 488.300, 289.500],
  ["M9", 488.300, 293.500],
  ["M9", 493.500, 31.500],
  ["M9", 493.500, 35.500],
  ["M9", 493.500, 39.500],
  ["M9", 493.500, 43.500],
  ["M9", 493.500, 81.500],
  ["M9", 493.500, 85.500],
  ["M9", 493.500, 89.500],
  ["M9", 493.500, 93.500],
  ["M9", 493.500, 131.500],
  ["M9", 493.500, 135.500],
  ["M9", 493.500, 139.500],
  ["M9", 493.500, 143.500],
  ["M9", 493.500, 181.500],
  ["M9", 493.500, 185.500],
  ["M9", 493.500, 189.500],
  ["M9", 493.500, 193.500],
  ["M9", 493.500, 231.500],
  ["M9", 493.500, 235.500],
  ["M9", 493.500, 239.500],
  ["M9", 493.500, 243.500],
  ["M9", 493.500, 281.500],
  ["M9", 493.500, 285.500],
  ["M9", 493.500, 289.500],
  ["M9", 493.500, 293.500],
  ["M9", 535.100, 31.500],
  ["M9", 535.100, 35.500],
  ["M9", 535.100, 39.500],
  ["M9", 535.100, 43.500],
  ["M9", 535.100, 81.500],
  ["M9", 535.100, 85.500],
  ["M9", 535.100, 89.500],
  ["M9", 535.100, 93.500],
  ["M9", 535.100, 131.500],
  ["M9", 535.100, 135.500],
  ["M9", 535.100, 139.500],
  ["M9", 535.100, 143.500],
  ["M9", 535.100, 181.500],
  ["M9", 535.100, 185.500],
  ["M9", 535.100, 189.500],
  ["M9", 535.100, 193.500],
  ["M9", 535.100, 231.500],
  ["M9", 535.100, 235.500],
  ["M9", 535.100, 239.500],
  ["M9", 535.100, 243.500],
  ["M9", 535.100, 281.500],
  ["M9", 535.100, 285.500],
  ["M9", 535.100, 289.500],
  ["M9", 535.100, 293.500],
  ["M9", 540.300, 31.500],
  ["M9", 540.300, 35.500],
  ["M9", 540.300, 39.500],
  ["M9", 540.300, 43.500],
  ["M9", 540.300, 81.500],
  ["M9", 540.300, 85.500],
  ["M9", 540.300, 89.500],
  ["M9", 540.300, 93.500],
  ["M9", 540.300, 131.500],
  ["M9", 540.300, 135.500],
  ["M9", 540.300, 139.500],
  ["M9", 540.300, 143.500],
  ["M9", 540.300, 181.500],
  ["M9", 540.300, 185.500],
  ["M9", 540.300, 189.500],
  ["M9", 540.300, 193.500],
  ["M9", 540.300, 231.500],
  ["M9", 540.300, 235.500],
  ["M9", 540.300, 239.500],
  ["M9", 540.300, 243.500],
  ["M9", 540.300, 281.500],
  ["M9", 540.300, 285.500],
  ["M9", 540.300, 289.500],
  ["M9", 540.300, 293.500],
  ["M9", 581.900, 31.500],
  ["M9", 581.900, 35.500],
  ["M9", 581.900, 39.500],
  ["M9", 581.900, 43.500],
  ["M9", 581.900, 81.500],
  ["M9", 581.900, 85.500],
  ["M9", 581.900, 89.500],
  ["M9", 581.900, 93.500],
  ["M9", 581.900, 131.500],
  ["M9", 581.900, 135.500],
  ["M9", 581.900, 139.500],
  ["M9", 581.900, 143.500],
  ["M9", 581.900, 181.500],
  ["M9", 581.900, 185.500],
  ["M9", 581.900, 189.500],
  ["M9", 581.900, 193.500],
  ["M9", 581.900, 231.500],
  ["M9", 581.900, 235.500],
  ["M9", 581.900, 239.500],
  ["M9", 581.900, 243.500],
  ["M9", 581.900, 281.500],
  ["M9", 581.900, 285.500],
  ["M9", 581.900, 289.500],
  ["M9", 581.900, 293.500],
  ["M9", 587.100, 31.500],
  ["M9", 587.100, 35.500],
  ["M9", 587.100, 39.500],
  ["M9", 587.100, 43.500],
  ["M9", 587.100, 81.500],
  ["M9", 587.100, 85.500],
  ["M9", 587.100, 89.500],
  ["M9", 587.100, 93.500],
  ["M9", 587.100, 131.500],
  ["M9", 587.100, 135.500],
  ["M9", 587.100, 139.500],
  ["M9", 587.100, 143.500],
  ["M9", 587.100, 181.500],
  ["M9", 587.100, 185.500],
  ["M9", 587.100, 189.500],
  ["M9", 587.100, 193.500],
  ["M9", 587.100, 231.500],
  ["M9", 587.100, 235.500],
  ["M9", 587.100, 239.500],
  ["M9", 587.100, 243.500],
  ["M9", 587.100, 281.500],
  ["M9", 587.100, 285.500],
  ["M9", 587.100, 289.500],
  ["M9", 587.100, 293.500],
  ["M9", 592.300, 31.500],
  ["M9", 592.300, 35.500],
  ["M9", 592.300, 39.500],
  ["M9", 592.300, 43.500],
  ["M9", 592.300, 81.500],
  ["M9", 592.300, 85.500],
  ["M9", 592.300, 89.500],
  ["M9", 592.300, 93.500],
  ["M9", 592.300, 131.500],
  ["M9", 592.300, 135.500],
  ["M9", 592.300, 139.500],
  ["M9", 592.300, 143.500],
  ["M9", 592.300, 181.500],
  ["M9", 592.300, 185.500],
  ["M9", 592.300, 189.500],
  ["M9", 592.300, 193.500],
  ["M9", 592.300, 231.500],
  ["M9", 592.300, 235.500],
  ["M9", 592.300, 239.500],
  ["M9", 592.300, 243.500],
  ["M9", 592.300, 281.500],
  ["M9", 592.300, 285.500],
  ["M9", 592.300, 289.500],
  ["M9", 592.300, 293.500],
]
