include = "signoff/stettler.limits.toml"
name = "stettler-patch"
design = "eco/design.json"
patience = 3                       # flat, about 50,000 cells and ten macros

# The Makefile passes its flow folder
[vars]
flow = "build/flow"

# The patched RTL's own synthesis, and the functional ECO on release 1.1's routed database after its hold repair
# (make patch-eco)
[files]
synth = "$flow/results/asap7/stettler/patch/1_2_yosys.v"
odb = "$flow/results/asap7/stettler/patch_final/6_final.odb"
gds = "$flow/results/asap7/stettler/patch_final/6_final.gds"

# ECO
# The patch changes logic, so only the layout is frozen: every existing cell keeps its place, the clock tree, the
# pins and the outline stay, and so do the layers that no signal route reaches. The signal layers M1 to M7 are
# routed again (flow/patch_eco.tcl), so they are not frozen.
[frozen]
start = "$flow/results/asap7/stettler/eco/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
# The old gates of the changed cones, which the edit removes (eco/cone_patch.py's list)
except = ["_72005_", "_72006_", "_72007_", "_72031_", "_72032_", "_72033_", "_72057_", "_72058_", "_72059_", "_72492_", "_72493_", "_72494_", "_72495_", "_72514_", "_72515_", "_72516_", "_72517_"]
reason = "functional ECO of release 1.2 on release 1.1's placement and clock tree: new cells beside their registers, the old gates of the changed cones removed, no existing cell moved, every signal net routed again from the global route"

# ECO TARGETS
# Set from the cone copy on the global route, before the routed database was edited. It finds the 15 changed
# read-pipeline flops and clock-gate enables and needs 18 new gates for them, so 36 bounds the logic, with room for
# as many antenna diodes as new gates.
[[goal]]
figure = "cells_added"
max = 36

# The 17 old gates of those cones, and nothing else that the sweep can free
[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_moved"
max = 0

# The hold ECO's threshold swap may run again after the reroute
[[goal]]
figure = "cells_resized"
max = 10

# Every signal net is routed again on the frozen placement and tree: the 78,591 routed signal nets of release 1.1
# and the new ones.
[[goal]]
figure = "nets_rerouted"
max = 79000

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
