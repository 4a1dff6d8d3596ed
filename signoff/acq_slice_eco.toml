# Sign-off of the slice after the late kit update
# The kit-update ECO's layout is judged under the updated kit, with the frozen slice's limits, modes,
# ports and macros (the shared settings) and the measures of the ECO as its own targets.
include = ["signoff/acq_slice.limits.toml", "signoff/acq_slice.shared.toml"]
design = "designs/acq_slice.json"

[files]
synth = "build/acq_slice/1_synth.v"
def = "build/acq_slice/eco/6_final.def"
gds = "build/acq_slice/eco/final.gds"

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
# may be resized or added, which the placement item would count, so it is left to the ECO's measure.
[frozen]
start = "build/acq_slice/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The ECO's measures
# At most 10% of the standard-cell instances change: added, removed, resized or moved.
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 10.0
