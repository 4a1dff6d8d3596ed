# Sign-off of the slice after the late kit update
# The kit-update ECO's layout is judged under the updated kit, with the frozen slice's limits, modes,
# ports and macros (the shared settings). The ECO leaves the slice unchanged (see below).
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

# No frozen comparison and no change measure
# The slice meets every limit under the updated kit as frozen, so its ECO adds, removes, resizes and moves
# no cell, and its final layout is the frozen layout itself, which a frozen comparison cannot judge. The
# ECO stage shows the slice unchanged instead: its own count (build/acq_slice/eco/reports/7_eco_changes.rpt:
# 0 cells added, removed, resized or moved, 0 of 6 macros moved) and the step that compares the two DEFs
# byte for byte and XORs the two GDS files (build/acq_slice/eco/reports/7_eco_unchanged.rpt), which fails
# the ECO on any change. The locked limits, the outline goal among them, still apply.
