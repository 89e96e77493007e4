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
# routed again by the fallback (flow/patch_eco.tcl, ECO_ROUTE_MODE=once), so they are not frozen.
[frozen]
start = "$flow/results/asap7/stettler/eco/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "functional ECO of release 1.2 on release 1.1's placement and clock tree: new cells beside their registers, no existing cell moved, every signal net routed again from the global route after the incremental route failed"

# ECO TARGETS
# Set from the patch before the routed database was edited. The cone copy finds the nine changed read-pipeline flops
# and needs at most one or two gates each (10 cells on the placed database), so 20 bounds the logic, with room for as
# many antenna diodes as new gates.
[[goal]]
figure = "cells_added"
max = 20

# The nine old D gates, and nothing else that the sweep can free
[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

# The hold ECO's threshold swap may run again after the reroute
[[goal]]
figure = "cells_resized"
max = 10

# 23 nets change pins. The incremental route's bound was 400: the router also rips up neighbours and clock nets in
# the clips that it opens; one changed net on a small block took 6 others with it, 3 of them clock nets, and sixteen
# nets for each changed one gives 368. The incremental route did not converge (runs/, Functional ECO, runs 7 and 8),
# and the fallback routes every signal net again on the frozen placement and tree. Its bound was written before it
# ran: every signal net may change, the 78,591 routed signal nets of release 1.1 and the 10 new ones, so 79,000.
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
