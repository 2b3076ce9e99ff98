include = "signoff/chandalar_rxe.limits.toml"
design = "$src/design.json"

[vars]
src = "."                            # -D src=FOLDER judges a copy of the sources (make bench-before-repair)
flow = "build/flow"                  # -D flow=FOLDER judges another build of the flow

[files]
synth = "$flow/1_synth.v"
def = "$flow/final/chandalar_rxe.def"
gds = "$flow/final/chandalar_rxe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties their outputs low"

[[allow]]
what = "constant_output"
names = [
  "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_awaddr[52]", "axi_awaddr[53]",
  "axi_awaddr[54]", "axi_awaddr[55]", "axi_awaddr[56]", "axi_awaddr[57]", "axi_awaddr[58]", "axi_awaddr[59]",
  "axi_awaddr[60]", "axi_awaddr[61]", "axi_awaddr[62]", "axi_awaddr[63]", "atom_addr[52]", "atom_addr[53]",
  "atom_addr[54]", "atom_addr[55]", "atom_addr[56]", "atom_addr[57]", "atom_addr[58]", "atom_addr[59]",
  "atom_addr[60]", "atom_addr[61]", "atom_addr[62]", "atom_addr[63]", "atom_opcode[2]", "atom_opcode[3]",
  "atom_opcode[4]", "atom_opcode[5]", "atom_opcode[6]", "atom_opcode[7]"
]
reason = "the burst size, type, cache and protection attributes are fixed, physical addresses have 52 bits on 64-bit ports, and atomic opcodes use two bits"

# release 1.4: the 1.1 GHz speed grade
[[goal]]
figure = "period_ns"
max = 0.909

# power of the workload run at TT at 909 ps, no more energy a cycle than release 1.3's 73.04 pJ
# allows (the specification's derived sizes and margins estimate 77.2 mW)
[[goal]]
figure = "power_mw"
max = 80

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "clock_power_mw"
