include = ["signoff/hog_135.limits.toml", "signoff/hog_block.toml"]
design = "design_135.json"

[vars]
layout = "build/flow/results/ihp-sg13g2/hog/eco"
synth = "build/synth"

[files]
synth = "$synth/hog.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_135.sdc", "constraints/hog_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hog_shift.sdc"]

# TARGETS OF RELEASE 1.4
# The project's targets at this grade, beyond the locked limits: setup after OCV and uncertainty, hold in both modes,
# the workload's power at the typical corner and the cycles per window of release 1.3 (the specification's plan for
# 135 MHz).
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 34.9

[[goal]]
figure = "bench_window_cycles"
min = 440
max = 445
