# Sign-off of the top after the late kit update
# The kit-update ECO's layout is judged under the updated kit, with the frozen top's limits, modes,
# ports, crossings and feed points (the shared settings), the slices' ECO views, and the measures of
# the ECO as its own targets.
include = ["signoff/soapberry_acq.limits.toml", "signoff/soapberry_acq.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/soapberry_acq/1_synth.v"
def = "build/soapberry_acq/eco/6_final.def"
gds = "build/soapberry_acq/eco/final.gds"

# The slices after their ECO, with views written under the updated kit and the slice ECO's own run
[[macro]]
name = "acq_slice"
lef = "build/acq_slice/eco/views/acq_slice.lef"
gds = "build/acq_slice/eco/final.gds"
lib = { slow = "build/acq_slice/eco/views/acq_slice_slow.lib", typical = "build/acq_slice/eco/views/acq_slice_typ.lib", fast = "build/acq_slice/eco/views/acq_slice_fast.lib" }
report = "build/signoff/acq_slice_eco/report.json"

# The updated kit
# The cell abstracts lack the banned cells and the technology has the raised wire capacitance; each
# corner reads the Liberty without the banned cells and the extraction rules with the raised capacitance.
[platform]
lef = ["build/kit_update/lef/sg13g2_tech.lef", "build/kit_update/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# What the ECO may not change
# Ports, logic, clock tree, pin shapes and order, and the outline stay as in the frozen layout; cells
# may be resized, added or moved in the rows, which the ECO's measure counts.
[frozen]
start = "build/soapberry_acq/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The ECO's measures
# At most 10% of the standard-cell instances change: added, removed, resized or moved.
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 10.0
