# HAKONE-HOG

HAKONE-HOG is the pedestrian and cyclist detector of an automotive camera SoC.
It takes 8x8-pixel cell histograms of a VGA image pyramid at octave levels,
builds two intermediate scales per octave, normalizes 2x2-cell blocks and
scores every 48x96-pixel window against two linear templates, at 30 frames a
second. This repository holds the block `hog`, hardened flat in IHP SG13G2 with
seven 512x64 SRAMs, from RTL to layout. The main layout is signed off at two
speed grades, as `hog` with the compute clock at 120 MHz and as `hog_135` at
135 MHz. A compact layout of the same netlist, 13% smaller, is signed off as
`hog_compact` at 120 MHz.

![routed layout](runs/img/hog_routed.png)

## Targets and results

Release 1.5 (commit `89a4514`, runs R11 and R12, records in `runs/`) is **signed off** in all three
configurations: `make release` from a clean clone at that commit, beside the locked limits, gave SIGNOFF PASS for
`hog`, `hog_135` and `hog_compact` under the release bars, 30 checks each with the record among them, in 65 minutes
(`runs/release_1_5.rst`). The main layout's figures are release 1.4's to the last digit. Figures of the sign-off
command unless a make target is named.

| Target | Limit | `hog` (120 MHz) | `hog_135` (135 MHz) | `hog_compact` (120 MHz) |
|---|---|---|---|---|
| Setup of `clk`, slow corner with 5% OCV and uncertainty | +0.40 ns at 120 MHz, +0.10 ns at 135 MHz | +1.131 ns | +0.233 ns | +1.009 ns |
| Hold, fast corner, both modes | 0 ns | +0.056 ns | +0.056 ns | +0.047 ns |
| Register file read ports, one cycle, per port at both corners | +1.0 ns at 120 MHz, +0.25 ns at 135 MHz | +2.141 to +2.235 ns setup, +0.336 ns hold (`make rf-ports`) | +1.243 to +1.337 ns setup, +0.336 ns hold | +1.778 to +1.828 ns setup, +0.374 ns hold (`make rf-ports LAYOUT=compact`) |
| Power on the workload, typical corner | 31.0 mW at 120 MHz, 34.9 mW at 135 MHz | 30.158 mW | 33.823 mW | 29.726 mW |
| I/O budgets (3.3, 4.2, 5.5 and 4.5 ns) | met at both corners | every port (`ports.txt` of the grade's hand-off) | every port | every port |
| Frame of the VGA pyramid (octaves 0 to 2) | at most 4,000,000 cycles | 3,700,793 cycles | the same | the same |
| Cycles per window, steady state | 440 to 445 at four columns | 443 | 443 | 443 |
| Clock spread of the `clk` registers, slow corner | 0.3 ns (`make report-cts`) | 0.251 ns, 1.733 ns insertion | the same tree | 0.279 ns, 1.810 ns insertion |
| SRAM clock lead over its read registers, slow corner | at least 0.3 ns by the flow | 0.314 to 0.575 ns | the same | 0.357 to 0.582 ns |
| Register file clock-gate share | at least 95% | 99.8% (`make gate-share`) | the same | the same netlist |
| Cells | about 30,000 | 30,041 logic cells, 40,646 placed with 1,056 spares | the same | the same netlist, 44,243 placed with 990 spares |
| Die area | at most 3,301,000 um2; 2,870,000 um2 for the derivative | 3,300,992 um2 | the same | 2,868,098 um2 |
| Outline | 1.25:1; 52% starting utilization, the derivative's own 60% | 2,030.88 x 1,625.40 um, 54.6% routed | the same | 1,892.16 x 1,515.78 um, 59.9% starting, 64.1% routed |
| Keep-out, pin edges, signal layers Metal1 to Metal5 | as the specification | held (`make check-floorplan`, `make check-handoff`) | the same | held |
| Scan chains | four, balanced | 1,524 to 1,529 flops, shift simulation passes | the same | 1,523 to 1,527 flops, shift simulation passes |
| Static IR drop | at most 3% per rail | 0.17% | 0.20% | 0.12% |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 27 of 30, 19 of 20; 99.7% and 99.2% | 26 of 30, 18 of 20 | 27 of 30, 19 of 20; 99.7% and 99.2% |
| DRC (kit deck, no waiver), LVS | clean | clean; extra rules and density not run (open) | the same layout | clean; extra rules and density not run (open) |

## Releases

| Release | Commit | What it changed | Record |
|---|---|---|---|
| 1.5 | `89a4514` | a compact layout of the same netlist, `hog_compact`, 13% smaller, beside the main layout | `runs/release_1_5.rst` |
| 1.4 | `c6cd372` | new base layout with `CTRL.TEMPLATE_OFF` in the RTL, signed off at 120 and 135 MHz | `runs/release_1_4.rst` |
| 1.3 | `6e42784` | spare cells, and `CTRL.TEMPLATE_OFF` made in metal on them | `runs/release_1_3.rst` |
| 1.2 | `25784ca` | clock gates on the register groups, 35.5 to 26.1 mW | `runs/release_1_2.rst` |
| 1.1 | `6077c75` | band B placed by the data flow, register file between the columns | `runs/release_1_1.rst` |
| 1.0 | `7a06142` | first signed-off layout | `runs/release_1_0.rst` |

### Rebuilding an earlier release

The sign-off command compares a checkout with the locked files in the lock
folder beside it (`signoff help project`). An earlier release's locked files
differ from today's, so a rebuild takes that commit's own copies. In an empty
folder, with `LOCK` set to the lock folder that the command reads for a
checkout named `hog` there:

    git clone <this repository> hog && cd hog && git checkout $COMMIT
    mkdir -p "$LOCK"
    git archive $COMMIT $FILES tests/cases/oct0_short tests/cases/oct1_short tests/cases/oct2_oct1 \
      tests/cases/oct2_pair tests/cases/oct2_single tests/cases/rows_bad tests/cases/vga tests/cases/vga_thresh \
      | tar -x -C "$LOCK"
    signoff lock      # LOCK PASS: 35 files
    make release

| Release | `COMMIT` | `FILES` | Tried once | Record |
|---|---|---|---|---|
| 1.4 | `c6cd372` | `tb/hog_tb.sv signoff/hog.limits.toml signoff/hog_135.limits.toml` | SIGNOFF PASS for `hog` and `hog_135` | `runs/release_1_4_rebuild.rst` |
| 1.3 | `6e42784` | `tb/hog_tb.sv signoff/hog.limits.toml signoff/hog_eco.limits.toml` | SIGNOFF PASS for `hog` and `hog_eco` | `runs/release_1_3_rebuild.rst` |

Each was tried once in a folder of its own, with a fresh clone and an empty
build folder.

## State

Closed: the specification with the plan of each grade and of the compact derivative, the interface document, the
review table (`doc/design_review.rst`), the reference model and its cases, the RTL at four columns, the testbench,
mutants and coverage, the four-state check, constraints by mode for each grade, and the flow from synthesis to GDS
with scan chains, spare cells, clock trees, routing and a repair on the routed layout's corner timing, for both
layouts. `make signoff` builds both layouts side by side from a clean checkout, runs the project's checks on each at
its grades and the sign-off command on `hog`, `hog_135` and `hog_compact`. `make handoff` writes one set of views
per layout (`LAYOUT=compact` for the derivative) and each grade's SDC and port reports.

Open, with figures in the run records:

- The kit's extra DRC rules are not run, as in every release, and the density rules fail without fill (`make
  density`, run R11g: Activ 27.3% and Metal1 to Metal5 12.9% to 25.0% against 35%). The block is delivered unfilled,
  and the integration notes give the chip's fill these figures. The derivative reads 2 to 3 points more on each
  layer (run R12g: Activ 29.5%, Metal1 to Metal5 15.2% to 27.8%).
- The read multiplexers still have cells driving over 40 fF.
- At 135 MHz the locked bench leaves two more mutants than at 120 MHz (26 of 30 and 18 of 20, above the bars):
  the resampler's fetch group without reset, and the drain's clear of its channel count. The front harness's runs
  `cell_reset` and `cell_clear` catch both (`make resampler-bad`, `tb/README.rst`); the locked bench stays as it is,
  so sign-off's count at 135 MHz does not change.
- The first global route overflows by 30,717 tracks in the main layout and 33,238 in the derivative, above release
  1.1's 28,785. The router clears both.
- The derivative's routed repair keeps 0.12 ns of hold in hand for bank 5's data pins, which its timing without
  the 5% derates misjudges by 0.06 ns. That pads other short paths too: 3,142 hold cells against R12b's 708. A repair
  that times hold with sign-off's derates would need fewer.

The block is flat, so the check of flat timing across a hierarchy does not apply.

## Use

    make test        # what CI runs (.ci/run): model, bench and mutants, unit harnesses, four-state check, flow to global placement
    make units       # the unit harnesses alone (make units-bad and make activity-bad run them on broken RTL copies)
    make signoff     # both layouts to GDS, their checks, hand-off views and the sign-off command on all three configurations
    make release     # make signoff under the release bars, its figures compared with runs/signoff.csv
    make handoff     # GDS, LEF, Liberty, netlist, DEF, SPEF, stand-alone SDC and port reports of the final layout
    make eco LAYOUT=compact  # the compact layout alone, in build/flow_compact; LAYOUT=compact works for every layout target
    make congestion-regions CONGESTION_ODB=... # a first global route's overflow, wire and nets by floorplan region
    make equivalence-release # the RTL proved equal to release 1.3's
    make report-groups GROUPS_ODB=... # worst setup path of each endpoint group (GRADE=120 or 135)
    make rf-ports GRADE=120  # read ports against a grade's targets (135 by default, 120 with LAYOUT=compact)
    make template-cases      # the cases with CTRL.TEMPLATE_OFF set, derived by the model
    make help        # every target

The project needs the `signoff` command, Verilator, OpenROAD with OpenSTA and
OpenROAD-flow-scripts, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, layout, equivalence and simulation tools listed
in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the physical plan), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, vector generator, register-file cycle model |
| `tb/`, `tests/` | top-level testbench, vector cases, unit harnesses, check inputs that must fail |
| `constraints/` | SDC for the functional and scan shift modes, and the compute clock of each grade |
| `flow/` | floorplan generator, hooks and settings of the layout flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `runs/` | table of runs, their records and pictures |
