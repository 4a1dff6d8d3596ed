include = ["signoff/soapberry_acq.limits.toml", "signoff/soapberry_acq.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/soapberry_acq/1_synth.v"
def = "build/soapberry_acq/6_final.def"
gds = "build/soapberry_acq/final.gds"

# The slices, with the slice's own sign-off run on the original kit
# The levels check reads that run; the slice's ECO run has the same GDS and is the ECO top's.
[[macro]]
name = "acq_slice"
lef = "build/acq_slice/views/acq_slice.lef"
gds = "build/acq_slice/final.gds"
lib = { slow = "build/acq_slice/views/acq_slice_slow.lib", typical = "build/acq_slice/views/acq_slice_typ.lib", fast = "build/acq_slice/views/acq_slice_fast.lib" }
report = "build/signoff/acq_slice/report.json"
