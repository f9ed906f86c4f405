# HAKONE-HOG

HAKONE-HOG is the pedestrian and cyclist detector of an automotive camera SoC.
It takes 8x8-pixel cell histograms of a VGA image pyramid at octave levels,
builds two intermediate scales per octave, normalizes 2x2-cell blocks and
scores every 48x96-pixel window against two linear templates, at 30 frames a
second. This repository holds the block `hog`, hardened flat in IHP SG13G2 at
120 MHz with seven 512x64 SRAMs, from RTL to layout.

![routed layout](runs/img/hog_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`), on
RTL commit `8c986b2` (four columns, frozen) and the layout that `make signoff`
builds at commit `18f71b1`. The block is **signed off**: `make signoff` from a
clean clone at `18f71b1` ended with SIGNOFF PASS in 34 minutes (run R05, with
the figures recorded in `runs/signoff.csv`). A second `make signoff` from a
clean clone at `b8e8675` ended with SIGNOFF PASS in 32 minutes and the same
figures, and CI (`.ci/run`, empty HOME) from a clean clone there took 9 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame of the VGA pyramid (octaves 0 to 2) | at most 4,000,000 cycles | 3,700,793 cycles | bench `workload` |
| Cycles per window, steady state | 440 to 445 at four columns | 443 | bench `workload` |
| Compute clock `clk`, setup, slow corner with 5% OCV | 8.333 ns | +0.112 ns | R05 |
| Hold, fast corner, both modes | 0 ns | +0.088 ns | R05 |
| Scan shift at 40 ns, setup | 0 ns | +18.3 ns (clk), +16.8 ns (hclk) | R05 |
| Register file read ports, one cycle, both corners | 0 ns | setup at least +0.54 ns, hold at least +0.31 ns per port | R05, `make rf-ports` |
| Register file clock-gate share | at least 95% | 99.8% | `make gate-share` |
| Cells | about 30,000 | 29,863 logic cells (32,401 with buffers and ties) | R03 |
| Outline | rectangle 1.25:1, 52% starting utilization | 2,030.88 x 1,625.40 um (1.249:1), 53% placed, 53.8% routed | R05 |
| North-east keep-out 200 x 200 um | no cells, only TopMetal2 | held | R05, `make check-floorplan` |
| Pin edges | `hist_*` west, `det_*` and `ahb_*` south | held | R05, `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | held; routed with 0 overflow and 0 router faults | R05 |
| Scan chains | four, balanced | 1,500 to 1,501 flops each, shift simulation passes | R05 |
| Static IR drop | at most 3% per rail | 0.12% VDD, 0.13% VSS | R05 |
| Power on the workload | -- | 35.5 mW (typical corner) | R05 |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 27 of 30 (90%) and 20 of 20 of the control logic; 99.7% of lines, 99.2% of branches. Of the 3 survivors, the unit harnesses catch 2 and 1 cannot change an output (`tb/README.rst`) | R05, `make units-bad` |
| DRC (kit deck, no waiver), LVS | clean | main deck and LVS clean; extra rules see below | R05 |

## State

Closed: the specification and interface document, the review table
(`doc/design_review.rst`), the bit-exact reference model and its vector cases,
the full-size RTL at four columns, the self-checking testbench (nine runs,
about 40 s), mutants and coverage, the four-state check of the control
outputs, constraints for both modes, and the flow from synthesis to GDS with
scan chains, clock trees, routing and a hold repair on the routed layout
(`make eco`). `make signoff` rebuilds the block from a clean checkout, runs
the project's own checks (floorplan and chains on the routed layout, clock
trees, read ports, scan shift, hand-off views, each also on a broken input)
and then the sign-off command. `make handoff` writes the GDS, LEF, Liberty at
both corners, netlist, SPEF and SDC (`doc/integration.rst`). CI (`make test`)
holds the model, bench, coverage, mutants, unit harnesses, four-state check
and the flow through global placement with its equivalence, early sign-off and
floorplan checks; a run from a clean clone at `d8c03eb` took 14 minutes.

Open: the kit's extra DRC rules. A release of a block over 10,000 cells
leaves them out, and so does the sign-off configuration. On the R05 layout
all of them but the latch-up rules LU.c and LU.c1 ended clean, and those two
had not ended when the sign-off command's 180-minute time-out stopped them.
The flow's own timer reads setup about 0.39 ns better than the sign-off
command on the register file's read path, so setup changes are judged at
sign-off (`runs/r05_routed_repair.rst`). The RTL is frozen at `8c986b2`
(`runs/rtl_freeze.rst`). The block is flat, so the check of flat timing
across a hierarchy does not apply.

## Use

    make test        # what CI runs (.ci/run): model, bench and mutants, unit harnesses, four-state check, flow to global placement
    make units       # the unit harnesses alone (make units-bad runs them on a broken RTL copy, which must fail)
    make signoff     # the block to GDS, the project's own checks, the hand-off views, then the sign-off command
    make handoff     # GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of the final layout
    make help        # the flow's targets

The project needs the `signoff` command, Verilator, OpenROAD and
OpenROAD-flow-scripts, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, layout, equivalence and simulation tools listed
in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the physical plan), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, vector generator, register-file cycle model |
| `tb/`, `tests/` | top-level testbench, vector cases, unit harnesses, check inputs that must fail |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan generator, hooks and settings of the layout flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | table of runs, their records and pictures |
