include = "signoff/knoll_smem.limits.toml"
design = "designs/knoll_smem.json"
patience = 4

[files]
synth = "build/flow/knoll_smem/results/asap7/knoll_smem/base/1_2_yosys.v"
odb = "build/flow/knoll_smem/results/asap7/knoll_smem/base/6_final.odb"
gds = "build/flow/knoll_smem/results/asap7/knoll_smem/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knoll_smem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knoll_smem.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

# the hardened partition, by the routed partition's views, one corner per session
[[macro]]
name = "smem_bank"
lef = "build/flow/smem_bank/results/asap7/smem_bank/base/final/smem_bank.lef"
gds = "build/flow/smem_bank/results/asap7/smem_bank/base/6_final.gds"
lib = { slow = "build/flow/smem_bank/results/asap7/smem_bank/base/final/smem_bank_slow.lib", typical = "build/flow/smem_bank/results/asap7/smem_bank/base/final/smem_bank_typical.lib", fast = "build/flow/smem_bank/results/asap7/smem_bank/base/final/smem_bank_fast.lib" }

# scan data ports in functional mode, timed like the local ports
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# asynchronous reset inputs, each into its two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and synchronized for assertion and release"

# scan chains are stitched after placement; in functional mode the test inputs are held low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; scan_en and scan_mode are test inputs, low in functional mode"

# AXI4-Lite control port (interface specification, control register port): the slave decodes word offsets and
# ignores bits 1:0 of the byte address, and answers only OKAY (0) or SLVERR (2), so bit 0 of each response is 0
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the control port decodes word offsets and ignores bits 1:0 of the byte address"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bumps on a 50 um array centred on the 725.44 x 281.88 um die, 14 columns by 5 rows, VDD where column plus row is
# even (counted from the lower left bump at 37.72, 40.94). Each 16 um pad feeds the M9 straps of its net under it,
# here at their four crossings with M8 under the pad. make top-ir-early checks the list against the die and writes
# it afresh (build/ir/early/sources.toml) when the die changes.
sources.VDD = [
  ["M9", 36.156, 239.378], ["M9", 36.156, 245.628], ["M9", 42.406, 239.378], ["M9", 42.406, 245.628],
  ["M9", 136.156, 239.378], ["M9", 136.156, 245.628], ["M9", 142.406, 239.378], ["M9", 142.406, 245.628],
  ["M9", 236.156, 239.378], ["M9", 236.156, 245.628], ["M9", 242.406, 239.378], ["M9", 242.406, 245.628],
  ["M9", 336.156, 239.378], ["M9", 336.156, 245.628], ["M9", 342.406, 239.378], ["M9", 342.406, 245.628],
  ["M9", 436.156, 239.378], ["M9", 436.156, 245.628], ["M9", 442.406, 239.378], ["M9", 442.406, 245.628],
  ["M9", 536.156, 239.378], ["M9", 536.156, 245.628], ["M9", 542.406, 239.378], ["M9", 542.406, 245.628],
  ["M9", 636.156, 239.378], ["M9", 636.156, 245.628], ["M9", 642.406, 239.378], ["M9", 642.406, 245.628],
  ["M9", 86.156, 189.378], ["M9", 86.156, 195.628], ["M9", 92.406, 189.378], ["M9", 92.406, 195.628],
  ["M9", 186.156, 189.378], ["M9", 186.156, 195.628], ["M9", 192.406, 189.378], ["M9", 192.406, 195.628],
  ["M9", 286.156, 189.378], ["M9", 286.156, 195.628], ["M9", 292.406, 189.378], ["M9", 292.406, 195.628],
  ["M9", 386.156, 189.378], ["M9", 386.156, 195.628], ["M9", 392.406, 189.378], ["M9", 392.406, 195.628],
  ["M9", 486.156, 189.378], ["M9", 486.156, 195.628], ["M9", 492.406, 189.378], ["M9", 492.406, 195.628],
  ["M9", 586.156, 189.378], ["M9", 586.156, 195.628], ["M9", 592.406, 189.378], ["M9", 592.406, 195.628],
  ["M9", 686.156, 189.378], ["M9", 686.156, 195.628], ["M9", 692.406, 189.378], ["M9", 692.406, 195.628],
  ["M9", 36.156, 139.378], ["M9", 36.156, 145.628], ["M9", 42.406, 139.378], ["M9", 42.406, 145.628],
  ["M9", 136.156, 139.378], ["M9", 136.156, 145.628], ["M9", 142.406, 139.378], ["M9", 142.406, 145.628],
  ["M9", 236.156, 139.378], ["M9", 236.156, 145.628], ["M9", 242.406, 139.378], ["M9", 242.406, 145.628],
  ["M9", 336.156, 139.378], ["M9", 336.156, 145.628], ["M9", 342.406, 139.378], ["M9", 342.406, 145.628],
  ["M9", 436.156, 139.378], ["M9", 436.156, 145.628], ["M9", 442.406, 139.378], ["M9", 442.406, 145.628],
  ["M9", 536.156, 139.378], ["M9", 536.156, 145.628], ["M9", 542.406, 139.378], ["M9", 542.406, 145.628],
  ["M9", 636.156, 139.378], ["M9", 636.156, 145.628], ["M9", 642.406, 139.378], ["M9", 642.406, 145.628],
  ["M9", 86.156, 89.378], ["M9", 86.156, 95.628], ["M9", 92.406, 89.378], ["M9", 92.406, 95.628],
  ["M9", 186.156, 89.378], ["M9", 186.156, 95.628], ["M9", 192.406, 89.378], ["M9", 192.406, 95.628],
  ["M9", 286.156, 89.378], ["M9", 286.156, 95.628], ["M9", 292.406, 89.378], ["M9", 292.406, 95.628],
  ["M9", 386.156, 89.378], ["M9", 386.156, 95.628], ["M9", 392.406, 89.378], ["M9", 392.406, 95.628],
  ["M9", 486.156, 89.378], ["M9", 486.156, 95.628], ["M9", 492.406, 89.378], ["M9", 492.406, 95.628],
  ["M9", 586.156, 89.378], ["M9", 586.156, 95.628], ["M9", 592.406, 89.378], ["M9", 592.406, 95.628],
  ["M9", 686.156, 89.378], ["M9", 686.156, 95.628], ["M9", 692.406, 89.378], ["M9", 692.406, 95.628],
  ["M9", 36.156, 39.378], ["M9", 36.156, 45.628], ["M9", 42.406, 39.378], ["M9", 42.406, 45.628],
  ["M9", 136.156, 39.378], ["M9", 136.156, 45.628], ["M9", 142.406, 39.378], ["M9", 142.406, 45.628],
  ["M9", 236.156, 39.378], ["M9", 236.156, 45.628], ["M9", 242.406, 39.378], ["M9", 242.406, 45.628],
  ["M9", 336.156, 39.378], ["M9", 336.156, 45.628], ["M9", 342.406, 39.378], ["M9", 342.406, 45.628],
  ["M9", 436.156, 39.378], ["M9", 436.156, 45.628], ["M9", 442.406, 39.378], ["M9", 442.406, 45.628],
  ["M9", 536.156, 39.378], ["M9", 536.156, 45.628], ["M9", 542.406, 39.378], ["M9", 542.406, 45.628],
  ["M9", 636.156, 39.378], ["M9", 636.156, 45.628], ["M9", 642.406, 39.378], ["M9", 642.406, 45.628],
]
sources.VSS = [
  ["M9", 83.031, 236.253], ["M9", 83.031, 242.503], ["M9", 89.281, 236.253], ["M9", 89.281, 242.503],
  ["M9", 183.031, 236.253], ["M9", 183.031, 242.503], ["M9", 189.281, 236.253], ["M9", 189.281, 242.503],
  ["M9", 283.031, 236.253], ["M9", 283.031, 242.503], ["M9", 289.281, 236.253], ["M9", 289.281, 242.503],
  ["M9", 383.031, 236.253], ["M9", 383.031, 242.503], ["M9", 389.281, 236.253], ["M9", 389.281, 242.503],
  ["M9", 483.031, 236.253], ["M9", 483.031, 242.503], ["M9", 489.281, 236.253], ["M9", 489.281, 242.503],
  ["M9", 583.031, 236.253], ["M9", 583.031, 242.503], ["M9", 589.281, 236.253], ["M9", 589.281, 242.503],
  ["M9", 683.031, 236.253], ["M9", 683.031, 242.503], ["M9", 689.281, 236.253], ["M9", 689.281, 242.503],
  ["M9", 33.031, 186.253], ["M9", 33.031, 192.503], ["M9", 39.281, 186.253], ["M9", 39.281, 192.503],
  ["M9", 133.031, 186.253], ["M9", 133.031, 192.503], ["M9", 139.281, 186.253], ["M9", 139.281, 192.503],
  ["M9", 233.031, 186.253], ["M9", 233.031, 192.503], ["M9", 239.281, 186.253], ["M9", 239.281, 192.503],
  ["M9", 333.031, 186.253], ["M9", 333.031, 192.503], ["M9", 339.281, 186.253], ["M9", 339.281, 192.503],
  ["M9", 433.031, 186.253], ["M9", 433.031, 192.503], ["M9", 439.281, 186.253], ["M9", 439.281, 192.503],
  ["M9", 533.031, 186.253], ["M9", 533.031, 192.503], ["M9", 539.281, 186.253], ["M9", 539.281, 192.503],
  ["M9", 633.031, 186.253], ["M9", 633.031, 192.503], ["M9", 639.281, 186.253], ["M9", 639.281, 192.503],
  ["M9", 83.031, 136.253], ["M9", 83.031, 142.503], ["M9", 89.281, 136.253], ["M9", 89.281, 142.503],
  ["M9", 183.031, 136.253], ["M9", 183.031, 142.503], ["M9", 189.281, 136.253], ["M9", 189.281, 142.503],
  ["M9", 283.031, 136.253], ["M9", 283.031, 142.503], ["M9", 289.281, 136.253], ["M9", 289.281, 142.503],
  ["M9", 383.031, 136.253], ["M9", 383.031, 142.503], ["M9", 389.281, 136.253], ["M9", 389.281, 142.503],
  ["M9", 483.031, 136.253], ["M9", 483.031, 142.503], ["M9", 489.281, 136.253], ["M9", 489.281, 142.503],
  ["M9", 583.031, 136.253], ["M9", 583.031, 142.503], ["M9", 589.281, 136.253], ["M9", 589.281, 142.503],
  ["M9", 683.031, 136.253], ["M9", 683.031, 142.503], ["M9", 689.281, 136.253], ["M9", 689.281, 142.503],
  ["M9", 33.031, 86.253], ["M9", 33.031, 92.503], ["M9", 39.281, 86.253], ["M9", 39.281, 92.503],
  ["M9", 133.031, 86.253], ["M9", 133.031, 92.503], ["M9", 139.281, 86.253], ["M9", 139.281, 92.503],
  ["M9", 233.031, 86.253], ["M9", 233.031, 92.503], ["M9", 239.281, 86.253], ["M9", 239.281, 92.503],
  ["M9", 333.031, 86.253], ["M9", 333.031, 92.503], ["M9", 339.281, 86.253], ["M9", 339.281, 92.503],
  ["M9", 433.031, 86.253], ["M9", 433.031, 92.503], ["M9", 439.281, 86.253], ["M9", 439.281, 92.503],
  ["M9", 533.031, 86.253], ["M9", 533.031, 92.503], ["M9", 539.281, 86.253], ["M9", 539.281, 92.503],
  ["M9", 633.031, 86.253], ["M9", 633.031, 92.503], ["M9", 639.281, 86.253], ["M9", 639.281, 92.503],
  ["M9", 83.031, 36.253], ["M9", 83.031, 42.503], ["M9", 89.281, 36.253], ["M9", 89.281, 42.503],
  ["M9", 183.031, 36.253], ["M9", 183.031, 42.503], ["M9", 189.281, 36.253], ["M9", 189.281, 42.503],
  ["M9", 283.031, 36.253], ["M9", 283.031, 42.503], ["M9", 289.281, 36.253], ["M9", 289.281, 42.503],
  ["M9", 383.031, 36.253], ["M9", 383.031, 42.503], ["M9", 389.281, 36.253], ["M9", 389.281, 42.503],
  ["M9", 483.031, 36.253], ["M9", 483.031, 42.503], ["M9", 489.281, 36.253], ["M9", 489.281, 42.503],
  ["M9", 583.031, 36.253], ["M9", 583.031, 42.503], ["M9", 589.281, 36.253], ["M9", 589.281, 42.503],
  ["M9", 683.031, 36.253], ["M9", 683.031, 42.503], ["M9", 689.281, 36.253], ["M9", 689.281, 42.503],
]
