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
RTL commit `8c986b2` (four columns), the last change to the RTL. The design is
**not signed off**: the first full sign-off run (R04) passed every check but
DRC, which had not finished, and electrical, whose miss was then fixed at the
cost of a 6 ps hold miss (R04b). The open items are in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame of the VGA pyramid (octaves 0 to 2) | at most 4,000,000 cycles | 3,700,793 cycles | bench `workload` |
| Cycles per window, steady state | 440 to 445 at four columns | 443 | bench `workload` |
| Compute clock `clk`, setup, slow corner with 5% OCV | 8.333 ns | +0.541 ns (R04), +0.112 ns (R04b) | R04 |
| Hold, fast corner | 0 ns | +0.026 ns (R04), **-0.006 ns** (R04b) | R04 |
| Scan shift at 40 ns, setup and hold | 0 ns | +2.76 ns, +0.026 ns (R04) | R04 |
| Register file read ports, one cycle, both corners | 0 ns | setup at least +1.05 ns, hold at least +0.30 ns per port | `make rf-ports` |
| Register file clock-gate share | at least 95% | 99.8% | `make gate-share` |
| Cells | about 30,000 | 29,863 logic cells (32,401 with buffers and ties) | R03 |
| Outline | rectangle 1.25:1, 52% starting utilization | 2,030.88 x 1,625.40 um (1.249:1), 53% placed | R04 |
| North-east keep-out 200 x 200 um | no cells, only TopMetal2 | held | `make check-floorplan` |
| Pin edges | `hist_*` west, `det_*` and `ahb_*` south | held | `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | held; routed with 0 overflow and 0 router faults | R04 |
| Static IR drop | at most 3% per rail | 0.17% VDD, 0.16% VSS | R04 |
| Power on the workload | -- | 35.4 mW (typical corner) | R04 |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 27 of 30 and control passing; coverage passing | R04 |
| DRC (kit deck, no waiver) | clean | not finished on the final layout | open |

## State

Closed: the specification and interface document, the review table
(`doc/design_review.rst`), the bit-exact reference model and its vector cases,
the full-size RTL at four columns, the self-checking testbench (nine runs,
about 40 s), mutants and coverage, the four-state check of the control
outputs, constraints for both modes, and the flow from synthesis to GDS with
scan chains, clock trees and routing. CI (`make test`) holds the model, bench,
coverage, mutants, four-state check and the flow through global placement with its
equivalence, early sign-off and floorplan checks; a run from a clean clone took
9 minutes.

Open: the 6 ps hold miss into an SRAM data pin after routing (a post-route
hold ECO is not written yet), the kit's DRC deck on the final layout, the
and the sign-off record (`runs/signoff.csv`). The RTL is frozen at `8c986b2`
(`runs/rtl_freeze.rst`). The block is flat,
so the check of flat timing across a hierarchy does not apply.

## Use

    make test        # what CI runs (.ci/run): model, bench and mutants, four-state check, flow to global placement
    make signoff     # the block to GDS, the project's own checks, then the sign-off command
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
