include = "signoff/stettler.limits.toml"
name = "stettler-patch"
design = "eco/design.json"
patience = 3                       # flat, about 50,000 cells and ten macros

# The Makefile passes its flow folder
[vars]
flow = "build/flow"

# The patched RTL's own synthesis, and the layout of the functional ECO on release 1.1's database (make patch-eco)
[files]
synth = "$flow/results/asap7/stettler/patch/1_2_yosys.v"
odb = "$flow/results/asap7/stettler/patch/6_final.odb"
gds = "$flow/results/asap7/stettler/patch/6_final.gds"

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
