include = ["signoff/hog_compact.limits.toml", "signoff/hog_block.toml"]
design = "design.json"

[vars]
layout = "build/flow_compact/results/ihp-sg13g2/hog/eco"
synth = "build/synth"

[files]
synth = "$synth/hog.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks_120.sdc", "constraints/hog_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hog_shift.sdc"]

# TARGETS OF RELEASE 1.5
# The derivative keeps the 120 MHz grade's targets beyond the locked limits: setup after OCV and uncertainty, hold in
# both modes, the workload's power at the typical corner and the cycles per window (the specification's plan for the
# compact derivative).
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "bench_window_cycles"
min = 440
max = 445
