include = ["signoff/vce.limits.toml", "signoff/vce.common.toml"]
design = "design.json"

[files]
synth = "build/vce/synth/vce.v"
def = "build/vce/final/vce.def"
gds = "build/vce/final/vce.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vce_func.sdc", "constraints/vce_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_shift.sdc", "constraints/vce_scan.sdc"]
