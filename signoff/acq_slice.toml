include = ["signoff/acq_slice.limits.toml", "signoff/acq_slice.shared.toml"]
design = "designs/acq_slice.json"

[files]
synth = "build/acq_slice/1_synth.v"
def = "build/acq_slice/6_final.def"
gds = "build/acq_slice/final.gds"
