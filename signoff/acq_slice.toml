include = "signoff/acq_slice.limits.toml"
design = "designs/acq_slice.json"

[files]
synth = "build/acq_slice/1_synth.v"
def = "build/acq_slice/final.def"
gds = "build/acq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
