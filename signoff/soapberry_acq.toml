include = "signoff/soapberry_acq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/soapberry_acq/1_synth.v"
def = "build/soapberry_acq/final.def"
gds = "build/soapberry_acq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soapberry_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soapberry_acq_shift.sdc"]

# Port budgets beyond the specification's
# The tester drives and samples the scan ports; in functional mode they are held to 1.5 ns outside so
# that scan paths are repaired with the rest. Every port is driven and loaded like the channel
# processor's buffers.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_slice"
lef = "build/acq_slice/views/acq_slice.lef"
gds = "build/acq_slice/final.gds"
lib = { slow = "build/acq_slice/views/acq_slice_slow.lib", typical = "build/acq_slice/views/acq_slice_typ.lib", fast = "build/acq_slice/views/acq_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched by location in the layout"
