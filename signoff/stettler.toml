include = "signoff/stettler.limits.toml"
design = "design.json"
patience = 3                       # flat, about 50,000 cells and ten macros

# The Makefile passes its flow folder
[vars]
flow = "build/flow"

# The layout is the hold ECO's, which swaps cells on the routed database (make eco)
[files]
synth = "$flow/results/asap7/stettler/base/1_2_yosys.v"
odb = "$flow/results/asap7/stettler/eco/6_final.odb"
gds = "$flow/results/asap7/stettler/eco/6_final.gds"

# ECO
# The hold ECO swaps cells to a slower flavour of the same footprint, so every place, pin and wire of the routed
# database stays
[frozen]
start = "$flow/results/asap7/stettler/base/6_final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "hold repair on the routed database by threshold swaps, which must leave the layout as it was"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# Flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added to the placed database, after synthesis"

# MACROS
# The kit ships an empty stub for the 64x256 and write models that OR the data into the word.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_left_tlast", "s_right_tlast", "s_plane_tlast", "s_plane_tuser[1]"]
reason = "row and frame boundaries come from the configuration alone, so the interface ignores tlast and the informational first-plane flag"
