include = "signoff/hog.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hog.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hog_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hog_shift.sdc"]
