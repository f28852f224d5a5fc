# Release 1.0: the layout that make builds from rtl/ and the flow
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_pin.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
