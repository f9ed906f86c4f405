FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# LAYOUTS
# One netlist has two layouts: the main one (base), signed off as hog and hog_135, and the compact derivative
# (compact), signed off as hog_compact. Each has its own flow folder, and LAYOUT picks the one that a target works on.
# Each layout's runs repeat exactly only at its own thread count, and make signoff builds both side by side.
LAYOUTS := base compact
LAYOUT ?= base
LAYOUT_NAME := $(if $(filter base,$(LAYOUT)),hog,hog_$(LAYOUT))
THREADS := $(if $(filter base,$(LAYOUT)),8,6)
.DEFAULT_GOAL := help

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BUILD := build

# CONSTRAINT FILES
# The functional constraints are written once, and each grade's clock file gives them the compute clock. Reports read
# the two joined, one folder a grade beside the shift constraints that both grades share. The flow closes to the
# 135 MHz grade, and GRADE picks the grade of a report.
GRADES := 120 135
FLOW_GRADE := 135
GRADE ?= $(if $(filter base,$(LAYOUT)),$(FLOW_GRADE),120)
LAYOUT_GRADES := $(if $(filter base,$(LAYOUT)),$(GRADES),120)
CONSTRAINTS_DIR := $(BUILD)/constraints
SDC_FUNC := $(CONSTRAINTS_DIR)/$(GRADE)/hog_func.sdc
SDC_SHIFT := $(CONSTRAINTS_DIR)/$(GRADE)/hog_shift.sdc
SDC_FLOW := $(CONSTRAINTS_DIR)/$(FLOW_GRADE)/hog_func.sdc
SDC_ALL := $(foreach grade,$(GRADES),$(CONSTRAINTS_DIR)/$(grade)/hog_func.sdc $(CONSTRAINTS_DIR)/$(grade)/hog_shift.sdc)

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/$(if $(filter base,$(LAYOUT)),flow,flow_$(LAYOUT))
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/hog/base
EQ_DIR := $(BUILD)/equivalence$(if $(filter base,$(LAYOUT)),,_$(LAYOUT))
GLOBAL_PLACED := $(FLOW_DIR)/hog_global_placed
PLACED := $(FLOW_DIR)/hog_placed
IMAGE := runs/img/$(LAYOUT_NAME)_placed.png

include tools/tools.mk

$(CONSTRAINTS_DIR)/%/hog_func.sdc: constraints/clocks_%.sdc constraints/hog_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(CONSTRAINTS_DIR)/%/hog_shift.sdc: constraints/hog_shift.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: constraints

constraints: $(SDC_ALL)

.PHONY: help synth floorplan global-place place report-place image early equivalence check-design check-design-bad \
  check-floorplan check-floorplan-bad ci-flow

help:
	@echo "synth                synthesize the RTL of design.json into $(SYNTH_DIR)/hog.v"
	@echo "floorplan            outline, macros, pins, scan flops and power grid"
	@echo "global-place         global placement, exported to $(GLOBAL_PLACED).def and .v"
	@echo "place                detailed placement, exported to $(PLACED).def and .v"
	@echo "report-place         worst paths at both corners and global-route congestion of the placement"
	@echo "image                picture of the placement in $(IMAGE)"
	@echo "check-design         constraints, endpoints, macros, supplies and legality of the placement"
	@echo "check-design-bad     the layout check on a broken layout and SDC, which must fail"
	@echo "check-floorplan      outline, utilization, keep-out, pin sides, macro orientation, layers and scan chains of FLOORPLAN_DEF"
	@echo "check-floorplan-bad  the floorplan check on a broken layout, which must fail"
	@echo "check-spares         spare cells of the routed layout against their places at legalization, and every"
	@echo "                     register's distance to the nearest spare cluster"
	@echo "check-spares-bad     the spare check on a copy of SPARE_DEF with the weight memory's clusters alone, which must fail"
	@echo "early                early sign-off of the placed DEF"
	@echo "equivalence          equivalence of the placed netlist and the RTL"
	@echo "equivalence-release  equivalence of RELEASE_RTL and the RTL of release RELEASE (with RELEASE_PATCH applied),"
	@echo "                     with RELEASE_FREE registers cut"
	@echo "equivalence-release-bad    the release equivalence on an RTL copy with one reset value changed, which must fail"
	@echo "scan-sim             scan shift simulation through every chain of $(SCAN_NETLIST)"
	@echo "scan-sim-bad         the scan shift simulation on a copy with one link cut, which must fail"
	@echo "cts                  clock trees and the repair after them"
	@echo "report-cts           insertion delay and spread of the clock trees at both corners"
	@echo "global-route         global route with repair and antenna diodes"
	@echo "route                detailed route and fill cells"
	@echo "finish               final reports and GDS of the routed layout"
	@echo "eco                  hold repair on the routed layout's extraction, GDS, exported to $(ROUTED).def and .v"
	@echo "image-routed         picture of the routed design in $(ROUTED_IMAGE)"
	@echo "image-units          picture of the routed design's cells coloured by unit in $(UNITS_IMAGE)"
	@echo "report-route         slack of the routed design in both modes at both corners, from its corner extraction"
	@echo "report-groups        worst setup path of each endpoint group of GROUPS_ODB at the slow corner (GRADE 120 or 135)"
	@echo "rf-measure           wire and load of the read multiplexers, added cells and first-route congestion of MEASURE_ODB"
	@echo "resampler-measure    cells, wire to the bank registers and first-route overflow share of the resampler in RESAMPLER_ODB"
	@echo "resampler-measure-bad the resampler measurement on a copy without bank 1's read registers, which must fail"
	@echo "congestion-regions   first-route overflow, wire and crossing nets of CONGESTION_ODB by region of the floorplan"
	@echo "correlation          worst endpoints of the flow's timing against the sign-off run in SIGNOFF_OUT"
	@echo "power-units          power of the sign-off run in SIGNOFF_OUT by unit, beside POWER_REFERENCE if given"
	@echo "power-groups         power of the sign-off run in SIGNOFF_OUT by register group and clock gate, with the"
	@echo "                     saving of each gate in POWER_CANDIDATES on the workload's activity"
	@echo "power-groups-bad     the power measurement on a power table that lacks one flop, which must fail"
	@echo "bench-time           CPU time of the bench runs of BENCH_CANDIDATE against BENCH_REFERENCE, at most 10% more"
	@echo "bench-time-bad       the bench time comparison of one bench with itself under half the limit, which must fail"
	@echo "handoff              GDS, LEF, Liberty at both corners, netlist, DEF and SPEF of HANDOFF_LAYOUT in $(HANDOFF_VIEWS),"
	@echo "                     and each grade's stand-alone SDC and port reports in $(HANDOFF_VIEWS)/grade_*"
	@echo "check-handoff        pins, directions, corners and stand-alone SDC of the hand-off views"
	@echo "check-handoff-bad    the hand-off check on broken copies of the views, which must fail"
	@echo "ci-flow              synthesis through detailed placement, then the checks and equivalence"
	@echo "ci-flow-compact      the same for the compact layout, without the checks on broken inputs"
	@echo "units                unit harnesses of the front end, the control path and the scoring engine"
	@echo "units-bad            the unit harnesses on an RTL copy with two ring checks broken, which must fail"
	@echo "activity-bad         the unit harnesses on four RTL copies, each with one activity gate shut a cycle early,"
	@echo "                     which must each report a stale read behind that gate"
	@echo "resampler-bad        the cuts inside a resampler cell on two RTL copies that keep cell state, which must fail"
	@echo "reset-release-bad    both resets released together on an RTL copy whose slave forwards before sampling, which must fail"
	@echo "hreset-queued-bad    hresetn with a transfer queued, on an RTL copy that loads the hold registers at accept, which must fail"
	@echo "refill-bad           six columns with one spare register file slot, in the cycle model and two RTL copies, which must fail"
	@echo "signoff              both layouts to GDS side by side, the project's own checks, then the sign-off command"
	@echo "layouts              both layouts to GDS side by side (make eco LAYOUT=base and LAYOUT=compact), logs in $(BUILD)/layout_*.log"
	@echo "layout-checks        the project's checks and hand-off views of one routed layout (LAYOUT)"
	@echo "                     (SIGNOFF_ARGS=--record writes runs/signoff.csv)"
	@echo "density              the kit's density rules on the routed layout, after make signoff"
	@echo "release              make signoff under the release bars, comparing the figures with runs/signoff.csv"
	@echo "template-cases       the cases with CTRL.TEMPLATE_OFF set, derived by the model from oct2_single"
	@echo "template-bad         the bench on three broken copies of the RTL's TEMPLATE_OFF, which must fail"

synth: $(SYNTH_DIR)/hog.v

# --resampler-region channel or west holds the resampler in band A during global placement. The floorplan does not
# depend on this variable, so a change needs a fresh BUILD.
FLOORPLAN_ARGS ?=

$(FLOORPLAN_DIR)/floorplan.mk: $(SYNTH_DIR)/hog.v flow/floorplan.py
	python3 flow/floorplan.py --netlist $< --platform $(PLATFORM_DIR) --out $(FLOORPLAN_DIR) --layout $(LAYOUT) \
	  $(FLOORPLAN_ARGS)
	rm -f $(RESULTS)/2_1_floorplan.odb

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/hog.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	cp -p $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FLOW)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	cp -p $< $@

# SRAM VIEWS OF THE FLOW
# The SRAM's Liberty limits A_DOUT's load to 6.4e-14, written in farads where the library's unit is pF, so the flow
# read a limit that no wire meets. The repairs then kept the smallest buffer at every read data pin and never rebuilt
# those nets, which left the weight SRAM's read path behind one small buffer on a long wire. The flow and its routed
# repair read copies with the limit as 0.064 pF, the 64 fF that sign-off holds, and every report reads the kit's views.
FLOW_LIB_DIR := $(BUILD)/flow_libs
FLOW_SRAM_LIBS := $(FLOW_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib $(FLOW_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
FLOW_SLOW_LIBS := $(word 1,$(SLOW_LIBS)) $(word 1,$(FLOW_SRAM_LIBS))
FLOW_FAST_LIBS := $(word 1,$(FAST_LIBS)) $(word 2,$(FLOW_SRAM_LIBS))

$(FLOW_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(FLOW_LIB_DIR)
	sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@
	grep -q 'max_capacitance : 0.064 ;' $@

$(FLOW_DIR)/hooks.stamp: flow/config.mk flow/scan_swap.tcl $(FLOW_SRAM_LIBS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_1_floorplan.odb
	touch $@

floorplan: $(FLOORPLAN_DIR)/floorplan.mk $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/hooks.stamp
	$(ORFS) $(ORFS_KEEP) floorplan

global-place: floorplan
	$(ORFS) $(ORFS_KEEP) $(abspath $(RESULTS))/3_3_place_gp.odb
	$(call export_layout,$(RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACED))

place: floorplan
	$(ORFS) $(ORFS_KEEP) place
	$(call export_layout,$(RESULTS)/3_place.odb,$(PLACED))

report-place:
	$(call report_layout,$(RESULTS)/3_place.odb,$(FLOW_DIR)/reports_place)
	cat $(FLOW_DIR)/reports_place/worst_*.rpt $(FLOW_DIR)/reports_place/?ns_*.rpt

image:
	mkdir -p $(dir $(IMAGE))
	IMAGE_DEF=$(PLACED).def IMAGE_PNG=$(IMAGE) IMAGE_LEFS="$(LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail -n 20 $(FLOW_DIR)/image.log; exit 1; }
	ls -l $(IMAGE)

check-design: constraints
	$(call check_layout,$(RESULTS)/3_place.odb,$(SDC_FUNC),1)
	$(call check_layout,$(RESULTS)/3_place.odb,$(SDC_SHIFT),1)

check-design-bad:
	BREAK_FROM=$(RESULTS)/3_3_place_gp.odb BREAK_TO=$(BUILD)/broken_layout.odb $(PNR_RUN) \
	  tests/cases/layout/break_layout.tcl > $(BUILD)/broken_layout.log 2>&1
	! ( $(call check_layout,$(BUILD)/broken_layout.odb,tests/cases/layout/bad.sdc,0) )
	grep -q 'FAIL constraint matches nothing' $(BUILD)/broken_layout.odb.bad.sdc.check.log
	grep -q 'FAIL .* unconstrained endpoints' $(BUILD)/broken_layout.odb.bad.sdc.check.log
	grep -q 'FAIL macros .* overlap' $(BUILD)/broken_layout.odb.bad.sdc.check.log
	grep -q 'FAIL macro .* off the manufacturing grid' $(BUILD)/broken_layout.odb.bad.sdc.check.log
	grep -q 'FAIL macro .* has orientation R180' $(BUILD)/broken_layout.odb.bad.sdc.check.log
	grep -q 'FAIL supply pin .* is not on a POWER net' $(BUILD)/broken_layout.odb.bad.sdc.check.log

FLOORPLAN_DEF ?= $(PLACED).def

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config flow/config.mk --layout $(LAYOUT) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json --lef $(LEFS)

check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def --config tests/cases/floorplan/bad_config.mk \
	  --floorplan tests/cases/floorplan/bad_floorplan.json --lef $(LEFS) > $(BUILD)/check_floorplan_bad.log
	cat $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL outline (0.00, 0.00) to (2000.00, 1600.00) is not the frozen' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL keep-out' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL orientation' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL pin side' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL routing layers' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL utilization' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL chain 0: .* on hclk follows .* on clk with no lockup latch' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL chain 0: ends on the synchronizer' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL chain 0: scan_out\[0\] is not driven from its last flop' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL chain 1: scan_in\[1\] drives no net' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL chains: 1 scan flops are in no chain' $(BUILD)/check_floorplan_bad.log

# SPARE CELLS
# The routed layout is checked against the spare list that the flow takes at legalization, and for reach. The CI flow
# checks its detailed placement for reach alone: before legalization a register can still stand over a macro, where
# the nearest cluster's cells cannot go (run R13's global placement had one 283 um from its cluster). The bad copy
# keeps only the weight memory's clusters in band B, so that the input's registers in band A lie out of reach.
# Removing the input's cluster alone left them 240 um from their neighbours' clusters on the layout of run R11,
# inside the reach.
SPARE_DEF ?= $(FLOW_DIR)/hog_routed.def
SPARE_LIST := $(RESULTS)/spare_cells.tsv
SPARE_REACH := 250
SPARE_BAD_KEEP := weights
SPARE_BAD := $(BUILD)/spares_bad

.PHONY: check-spares check-spares-bad

check-spares:
	python3 scripts/check_spares.py --def $(SPARE_DEF) --list $(SPARE_LIST) --lef $(LEFS) --reach $(SPARE_REACH)

check-spares-bad:
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	awk '!/^ *- spare_/ || /^ *- spare_$(SPARE_BAD_KEEP)_/' $(SPARE_DEF) > $(SPARE_BAD)/layout.def
	grep -q '^ *- spare_$(SPARE_BAD_KEEP)_' $(SPARE_BAD)/layout.def
	! grep -q '^ *- spare_input_' $(SPARE_BAD)/layout.def
	! python3 scripts/check_spares.py --def $(SPARE_BAD)/layout.def --lef $(LEFS) --reach $(SPARE_REACH) \
	  > $(SPARE_BAD)/check.log
	grep -q '^FAIL register u_input/.* lies .* over $(SPARE_REACH) um' $(SPARE_BAD)/check.log
	grep -c '^FAIL register' $(SPARE_BAD)/check.log

early:
	signoff run signoff/$(LAYOUT_NAME).toml --early $(PLACED).def

equivalence:
	$(call equivalence,$(PLACED).v)

# RELEASE EQUIVALENCE
# Release 1.3 is the RTL of 6e42784 with that commit's change patch applied, which this RTL holds as logic. Registers
# that a later change renames or retimes are listed in RELEASE_RENAME and RELEASE_FREE.
RELEASE ?= 6e42784
RELEASE_PATCH ?= eco/rtl.patch
RELEASE_RTL ?= $(RTL_FILES)
RELEASE_FREE ?=
RELEASE_RENAME ?=
RELEASE_DIR ?= $(BUILD)/equivalence_release
RELEASE_COPIES := $(BUILD)/release_copies

.PHONY: equivalence-release equivalence-release-bad

equivalence-release: $(SDC_FLOW)
	$(call equivalence_release,$(RELEASE_RTL),$(RELEASE_DIR),$(RELEASE_FREE))

# The copy resets cfg_gain1 to 0x4001, which a read of the register shows. A free pattern that names no register
# must stop the check as well.
equivalence-release-bad:
	rm -rf $(RELEASE_COPIES)/bad
	mkdir -p $(RELEASE_COPIES)/bad
	cp -r rtl $(RELEASE_COPIES)/bad/rtl
	sed -i "s/cfg_gain1 <= 16'h4000;/cfg_gain1 <= 16'h4001;/" $(RELEASE_COPIES)/bad/rtl/hog_regs.sv
	test "$$(diff -r rtl $(RELEASE_COPIES)/bad/rtl | grep -c '^>')" -eq 1
	! $(MAKE) --no-print-directory equivalence-release RELEASE_DIR=$(RELEASE_COPIES)/bad_check \
	  RELEASE_RTL="$(patsubst rtl/%,$(RELEASE_COPIES)/bad/rtl/%,$(RTL_FILES))" > $(RELEASE_COPIES)/bad.log 2>&1
	grep '^keys\|^release equivalence' $(RELEASE_COPIES)/bad.log
	grep -q '^release equivalence: FAIL, not equivalent to $(RELEASE)' $(RELEASE_COPIES)/bad.log
	! $(MAKE) --no-print-directory equivalence-release RELEASE_DIR=$(RELEASE_COPIES)/unmatched_check \
	  RELEASE_FREE='u_regs/cfg_gain1* u_regs/no_such_register*' > $(RELEASE_COPIES)/unmatched.log 2>&1
	grep '^FAIL' $(RELEASE_COPIES)/unmatched.log
	grep -q '^FAIL free register pattern u_regs/no_such_register\* names no register' $(RELEASE_COPIES)/unmatched.log

# The checks on broken inputs run once, with the main layout, and the compact layout repeats the checks of its own
# placement.
CI_BAD_CHECKS := $(filter base,$(LAYOUT))

ci-flow: constraints synth global-place place
	$(call check_layout,$(RESULTS)/3_3_place_gp.odb,$(SDC_FUNC),0)
	$(call check_layout,$(RESULTS)/3_3_place_gp.odb,$(SDC_SHIFT),0)
	python3 scripts/check_floorplan.py --def $(GLOBAL_PLACED).def --config flow/config.mk --layout $(LAYOUT) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json --lef $(LEFS)
	$(if $(CI_BAD_CHECKS),$(MAKE) --no-print-directory check-floorplan-bad)
	$(if $(CI_BAD_CHECKS),$(MAKE) --no-print-directory check-design-bad)
	python3 scripts/check_spares.py --def $(PLACED).def --lef $(LEFS) --reach $(SPARE_REACH)
	$(if $(CI_BAD_CHECKS),$(MAKE) --no-print-directory check-spares-bad SPARE_DEF=$(PLACED).def)
	signoff run signoff/$(LAYOUT_NAME).toml --early $(GLOBAL_PLACED).def
	$(call equivalence,$(GLOBAL_PLACED).v)

.PHONY: model-check bench test

model-check:
	python3 model/hog_model.py --selftest
	python3 model/hog_model.py $(patsubst %/config.hex,%,$(wildcard tests/cases/*/config.hex))
	python3 model/refill_model.py
	$(MAKE) --no-print-directory template-cases TEMPLATE_CASES=$(BUILD)/template_cases
	diff -r $(BUILD)/template_cases $(TEMPLATE_CASES_COMMITTED)
	for value in $(TEMPLATE_VALUES); do \
	  python3 model/hog_model.py --template-off $$value $(TEMPLATE_CASES_COMMITTED)/oct2_single_off$$value || exit 1; \
	done

bench:
	signoff run signoff/hog.toml --only lock,design,bench,coverage,mutants

test: model-check bench template-bad units units-bad activity-bad resampler-bad refill-bad reset-release-bad hreset-queued-bad xcheck ci-flow ci-flow-compact gate-share gate-share-bad

.PHONY: ci-flow-compact

ci-flow-compact: synth
	$(MAKE) --no-print-directory ci-flow LAYOUT=compact

# UNIT HARNESSES
UNITS_BAD := $(BUILD)/units_bad

.PHONY: units units-bad

units:
	FRONT_BUILD=$(abspath $(BUILD))/front tests/units/front/run.sh
	ENGINE_BUILD=$(abspath $(BUILD))/engine tests/units/engine/run.sh

# The copy counts scale-1 ring rows down with an inverted release in the feature plane, and starts a
# scale-2 item on the scale-0 ring's state in the sequencer. The top-level bench cannot see either.
units-bad:
	rm -rf $(UNITS_BAD)
	mkdir -p $(UNITS_BAD)
	cp -r rtl $(UNITS_BAD)/rtl
	sed -i "s/- 4'(seq_release\[scale\]);/- 4'((scale == 1) ? ~seq_release[scale] : seq_release[scale]);/" \
	  $(UNITS_BAD)/rtl/hog_feature_plane.sv
	perl -0pi -e "s/if \(scale == 2'\(s\)\) begin(\s*)scale_ring_ok/if ({1'b0, scale[0]} == 2'(s)) begin\1scale_ring_ok/" \
	  $(UNITS_BAD)/rtl/hog_sequencer.sv
	grep -q '~seq_release\[scale\]' $(UNITS_BAD)/rtl/hog_feature_plane.sv
	grep -q "{1'b0, scale\[0\]} == 2'(s)" $(UNITS_BAD)/rtl/hog_sequencer.sv
	! UNIT_RTL=$(abspath $(UNITS_BAD))/rtl FRONT_BUILD=$(abspath $(UNITS_BAD))/front tests/units/front/run.sh \
	  > $(UNITS_BAD)/front.log 2>&1
	grep '^FAIL tb_front frames.1' $(UNITS_BAD)/front.log
	grep -q 'fp_ring_full\[1\] is 1 with' $(UNITS_BAD)/front/tb_front.frames.1.log
	! UNIT_RTL=$(abspath $(UNITS_BAD))/rtl ENGINE_BUILD=$(abspath $(UNITS_BAD))/engine ENGINE_COLUMNS=4 \
	  tests/units/engine/run.sh > $(UNITS_BAD)/engine.log 2>&1
	grep ': FAIL' $(UNITS_BAD)/engine.log
	[ "$$(grep -c ': FAIL' $(UNITS_BAD)/engine.log)" -eq 1 ]
	grep -q '^n4_slow_scales_oct2_oct1: FAIL' $(UNITS_BAD)/engine.log
	grep -q 'read of scale 2 slot .* which holds no row' $(UNITS_BAD)/engine/run_n4_slow_scales_oct2_oct1.log

# RESAMPLER CUTS
# Each copy of the RTL keeps one register of the resampler's open cell over a cut, which the cut
# runs of the front harness must report at the first write after a cut inside a cell.
RESAMPLER_BAD := $(BUILD)/resampler_bad
RESAMPLER_FAULTS := group channel
RESAMPLER_TARGETS := $(addprefix resampler-bad-,$(RESAMPLER_FAULTS))

# The reset branch of fetch_group_q is dropped, and rst_n leaves the fetch group as it was.
RESAMPLER_EDIT_group := $$reset = 1 if /if \(!rst_n\) begin/; $$reset = 0 if /end else/; \
  $$_ = "" if $$reset && /fetch_group_q <= /
RESAMPLER_CHECK_group := [ "$$(grep -c "fetch_group_q <= 2'd0;" $(RESAMPLER_BAD)/group/rtl/hog_resampler.sv)" -eq 1 ]
RESAMPLER_CUT_group := reset

# The clear branch of the wheel control never fires, and a clear leaves the channel count as it was.
RESAMPLER_EDIT_channel := $$n++ if /end else if \(ctl_clear\) begin/; \
  s/else if \(ctl_clear\)/else if (1\x27b0)/ if $$n == 2 && /end else if \(ctl_clear\) begin/
RESAMPLER_CHECK_channel := grep -A 3 "end else if (1'b0) begin" $(RESAMPLER_BAD)/channel/rtl/hog_resampler.sv \
  | grep -q "channel_q <= 3'd0;"
RESAMPLER_CUT_channel := clear

.PHONY: resampler-bad $(RESAMPLER_TARGETS)

resampler-bad: $(RESAMPLER_TARGETS)

$(RESAMPLER_TARGETS): resampler-bad-%:
	rm -rf $(RESAMPLER_BAD)/$*
	mkdir -p $(RESAMPLER_BAD)/$*
	cp -r rtl $(RESAMPLER_BAD)/$*/rtl
	perl -pi -e '$(RESAMPLER_EDIT_$*)' $(RESAMPLER_BAD)/$*/rtl/hog_resampler.sv
	! cmp -s rtl/hog_resampler.sv $(RESAMPLER_BAD)/$*/rtl/hog_resampler.sv
	[ "$$(diff rtl/hog_resampler.sv $(RESAMPLER_BAD)/$*/rtl/hog_resampler.sv | grep -c '^[<>]')" -le 2 ]
	$(RESAMPLER_CHECK_$*)
	! UNIT_RTL=$(abspath $(RESAMPLER_BAD))/$*/rtl FRONT_BUILD=$(abspath $(RESAMPLER_BAD))/$*/front \
	  FRONT_RUNS="tb_front.cell_$(RESAMPLER_CUT_$*).1 tb_front.cell_$(RESAMPLER_CUT_$*).2" tests/units/front/run.sh \
	  > $(RESAMPLER_BAD)/$*/run.log 2>&1
	[ "$$(grep -c '^FAIL tb_front cell_$(RESAMPLER_CUT_$*)\.[12] ' $(RESAMPLER_BAD)/$*/run.log)" -eq 2 ]
	for seed in 1 2; do \
	  grep -m 1 '^ERROR resampler write 1 after the $(RESAMPLER_CUT_$*) 1 (fetch group 1, channel [1-7]) at' \
	    $(RESAMPLER_BAD)/$*/front/tb_front.cell_$(RESAMPLER_CUT_$*).$$seed.log || exit 1; \
	done

# RESET RELEASE WITHOUT THE SAMPLED WAIT
# The copy lets a transfer leave S_WAIT before the slave's synchronizers have sampled the compute side, and both resets
# released together must then fail the control harness's reset_release run.
RELEASE_BAD := $(BUILD)/reset_release_bad

.PHONY: reset-release-bad

reset-release-bad:
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)
	cp -r rtl $(RELEASE_BAD)/rtl
	perl -pi -e 's/if \(!sampled\) begin/if (1'"'"'b0) begin/; s/\(state_q == S_WAIT\) && sampled && /(state_q == S_WAIT) \&\& /' \
	  $(RELEASE_BAD)/rtl/hog_ahb_slave.sv
	[ "$$(diff rtl/hog_ahb_slave.sv $(RELEASE_BAD)/rtl/hog_ahb_slave.sv | grep -c '^>')" -eq 2 ]
	! UNIT_RTL=$(abspath $(RELEASE_BAD))/rtl FRONT_BUILD=$(abspath $(RELEASE_BAD))/front \
	  FRONT_RUNS="tb_control.reset_release.1" tests/units/front/run.sh > $(RELEASE_BAD)/run.log 2>&1
	grep '^FAIL tb_control reset_release.1 ' $(RELEASE_BAD)/run.log
	grep -m 1 'after the write of .* answered ERROR' $(RELEASE_BAD)/front/tb_control.reset_release.1.log

# HOLD REGISTERS LOADED AT ACCEPT
# The copy loads the hold registers from the address phase itself, as before the address registers, and hresetn in
# the middle of a transfer with the next address phase on the bus must then fail the run hreset_queued.
QUEUED_BAD := $(BUILD)/hreset_queued_bad

.PHONY: hreset-queued-bad

hreset-queued-bad:
	rm -rf $(QUEUED_BAD)
	mkdir -p $(QUEUED_BAD)
	cp -r rtl $(QUEUED_BAD)/rtl
	perl -0pi -e 's/(address_word_q <= ahb_haddr\[12:2\];)/$$1\n      hold_write_q <= ahb_hwrite;\n      hold_addr_q <= ahb_haddr[12:2];/; s/\n      hold_write_q <= address_write_q;\n      hold_addr_q <= address_word_q;//' \
	  $(QUEUED_BAD)/rtl/hog_ahb_slave.sv
	[ "$$(diff rtl/hog_ahb_slave.sv $(QUEUED_BAD)/rtl/hog_ahb_slave.sv | grep -c '^[<>]')" -eq 4 ]
	! UNIT_RTL=$(abspath $(QUEUED_BAD))/rtl FRONT_BUILD=$(abspath $(QUEUED_BAD))/front \
	  FRONT_RUNS="tb_control.hreset_queued.1" tests/units/front/run.sh > $(QUEUED_BAD)/run.log 2>&1
	grep '^FAIL tb_control hreset_queued.1 ' $(QUEUED_BAD)/run.log
	grep -m 1 'so the queued write took effect' $(QUEUED_BAD)/front/tb_control.hreset_queued.1.log

# REFILL WITH ONE SPARE SLOT
# The cycle model and two RTL copies give six columns a single spare slot. The copy that also allows 33 refill stall
# cycles must fail the six-column rate run alone, and the copy that keeps the 2-cycle bound must fail its assertion.
REFILL_BAD := $(BUILD)/refill_bad
REFILL_SLOTS_EDIT := s/\(columns >= 6\) \? columns \+ 2 : columns \+ 1/columns + 1/
REFILL_LIMIT_EDIT := s/REFILL_STALL_LIMIT = 2;/REFILL_STALL_LIMIT = (NUM_COLUMNS <= 5) ? 2 : 33;/

.PHONY: refill-bad

refill-bad:
	rm -rf $(REFILL_BAD)
	mkdir -p $(REFILL_BAD)
	! python3 model/refill_model.py --columns 6 --prep 21 --spare 1 > $(REFILL_BAD)/model.log
	grep '^ 6  21 FAIL a group takes 2123 cycles' $(REFILL_BAD)/model.log
	for copy in rate assertion; do \
	  cp -r rtl $(REFILL_BAD)/$$copy || exit 1; \
	  perl -pi -e '$(REFILL_SLOTS_EDIT)' $(REFILL_BAD)/$$copy/hog_pkg.sv || exit 1; \
	  ! cmp -s rtl/hog_pkg.sv $(REFILL_BAD)/$$copy/hog_pkg.sv || exit 1; \
	done
	perl -pi -e '$(REFILL_LIMIT_EDIT)' $(REFILL_BAD)/rate/hog_sequencer.sv
	! cmp -s rtl/hog_sequencer.sv $(REFILL_BAD)/rate/hog_sequencer.sv
	! UNIT_RTL=$(abspath $(REFILL_BAD))/rate ENGINE_BUILD=$(abspath $(REFILL_BAD))/rate_engine ENGINE_COLUMNS=6 \
	  tests/units/engine/run.sh > $(REFILL_BAD)/rate.log 2>&1
	[ "$$(grep -c ': FAIL' $(REFILL_BAD)/rate.log)" -eq 1 ]
	grep '^n6_rate_oct1_short: FAIL' $(REFILL_BAD)/rate.log
	grep -m 1 'took 2123 cycles, allowed 1760 to 1782' $(REFILL_BAD)/rate_engine/run_n6_rate_oct1_short.log
	! UNIT_RTL=$(abspath $(REFILL_BAD))/assertion ENGINE_BUILD=$(abspath $(REFILL_BAD))/assertion_engine \
	  ENGINE_COLUMNS=6 ENGINE_CASES=oct2_pair tests/units/engine/run.sh > $(REFILL_BAD)/assertion.log 2>&1
	grep '^n6_oct2_pair: FAIL' $(REFILL_BAD)/assertion.log
	grep -m 1 'hog_sequencer.sv:[0-9]*: Assertion failed' $(REFILL_BAD)/assertion_engine/run_n6_oct2_pair.log

# ACTIVITY GATE FAULTS
# Each copy of the RTL shuts one activity gate a cycle early, so that it misses the last load of its
# registers, and the harness must report a stale read behind that gate and behind no other.
ACTIVITY_BAD := $(BUILD)/activity_bad
ACTIVITY_FAULTS := bank0 bank1 bank2 cell
ACTIVITY_TARGETS := $(addprefix activity-bad-,$(ACTIVITY_FAULTS))

# The bank read registers load in the read cycle itself, before the macro's data arrives.
activity_bank_edit = s/\| scale_read_q\[scale\]\)/| ((scale == $(1)) ? (bank_cs_q[2 * scale] & ~bank_we_q[2 * scale]) \
  | (bank_cs_q[2 * scale + 1] & ~bank_we_q[2 * scale + 1]) : scale_read_q[scale]))/

ACTIVITY_FILE_bank0 := hog_feature_plane.sv
ACTIVITY_EDIT_bank0 := $(call activity_bank_edit,0)
ACTIVITY_GATE_bank0 := u_feature_plane.g_scale[0].u_bank_gate
ACTIVITY_HARNESS_bank0 := front

ACTIVITY_FILE_bank1 := hog_feature_plane.sv
ACTIVITY_EDIT_bank1 := $(call activity_bank_edit,1)
ACTIVITY_GATE_bank1 := u_feature_plane.g_scale[1].u_bank_gate
ACTIVITY_HARNESS_bank1 := front

ACTIVITY_FILE_bank2 := hog_feature_plane.sv
ACTIVITY_EDIT_bank2 := $(call activity_bank_edit,2)
ACTIVITY_GATE_bank2 := u_feature_plane.g_scale[2].u_bank_gate
ACTIVITY_HARNESS_bank2 := front

# The cell term falls in the cycle that loads the cell's last byte, where it should fall after it.
ACTIVITY_FILE_cell := hog_resampler.sv
ACTIVITY_EDIT_cell := s/\(cell_open_q \|/((cell_open_q & ~write_pending_q & ~(wheel_q[2] & byte_due_q & byte_last_q)) |/
ACTIVITY_GATE_cell := u_resampler.u_cell_gate
ACTIVITY_HARNESS_cell := front

activity_run_front = UNIT_RTL=$(abspath $(1))/rtl FRONT_BUILD=$(abspath $(1))/front FRONT_RUNS=tb_front.clear.1 \
  tests/units/front/run.sh
activity_log_front = $(1)/front/tb_front.clear.1.log

.PHONY: activity-bad $(ACTIVITY_TARGETS)

activity-bad: $(ACTIVITY_TARGETS)

$(ACTIVITY_TARGETS): activity-bad-%:
	rm -rf $(ACTIVITY_BAD)/$*
	mkdir -p $(ACTIVITY_BAD)/$*
	cp -r rtl $(ACTIVITY_BAD)/$*/rtl
	perl -pi -e '$(ACTIVITY_EDIT_$*)' $(ACTIVITY_BAD)/$*/rtl/$(ACTIVITY_FILE_$*)
	! cmp -s rtl/$(ACTIVITY_FILE_$*) $(ACTIVITY_BAD)/$*/rtl/$(ACTIVITY_FILE_$*)
	! $(call activity_run_$(ACTIVITY_HARNESS_$*),$(ACTIVITY_BAD)/$*) > $(ACTIVITY_BAD)/$*/run.log 2>&1
	grep -F -m 1 'stale read behind $(ACTIVITY_GATE_$*) at' $(call activity_log_$(ACTIVITY_HARNESS_$*),$(ACTIVITY_BAD)/$*)
	! grep 'stale read behind' $(call activity_log_$(ACTIVITY_HARNESS_$*),$(ACTIVITY_BAD)/$*) \
	  | grep -v -F 'behind $(ACTIVITY_GATE_$*) at'

.PHONY: gate-share gate-share-bad

gate-share: $(SYNTH_DIR)/hog.v
	python3 scripts/gate_share.py --netlist $< --module hog_operand_rf --lib $(word 1,$(SLOW_LIBS))

gate-share-bad:
	! python3 scripts/gate_share.py --netlist tests/cases/gate_share/ungated.v --lib $(word 1,$(SLOW_LIBS)) \
	  > $(BUILD)/gate_share_bad.log
	grep -q 'FAIL clock-gate share 50.0%' $(BUILD)/gate_share_bad.log

# SCAN
SCAN_NETLIST ?= $(PLACED).v
SCAN_SIM_DIR := $(FLOW_DIR)/scan_sim
PDK_ROOT ?= /opt/pdk
IHP_PDK ?= $(PDK_ROOT)/ihp-sg13g2

.PHONY: scan-sim scan-sim-bad

$(FLOW_DIR)/hooks.stamp: flow/scan_stitch.tcl flow/global_place_post.tcl

scan-sim:
	python3 scripts/scan_sim/scan_sim.py --netlist $(SCAN_NETLIST) --pdk $(IHP_PDK) --out $(SCAN_SIM_DIR)
	$(call scan_simulation,$(SCAN_SIM_DIR))

# One flop of the copy takes a constant in place of its neighbour's output, so its chain must fail.
scan-sim-bad:
	mkdir -p $(BUILD)/scan_sim_bad
	awk '/\.SCD\(/ && ++links == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'\''b0)") } 1' $(SCAN_NETLIST) \
	  > $(BUILD)/scan_sim_bad/cut.v
	! cmp -s $(SCAN_NETLIST) $(BUILD)/scan_sim_bad/cut.v
	python3 scripts/scan_sim/scan_sim.py --netlist $(BUILD)/scan_sim_bad/cut.v --pdk $(IHP_PDK) --out $(BUILD)/scan_sim_bad
	! ( $(call scan_simulation,$(BUILD)/scan_sim_bad) )
	grep -q 'passed no marker' $(BUILD)/scan_sim_bad/sim.log

# CLOCK TREES AND ROUTING
CTS_DB := $(RESULTS)/4_cts.odb
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTED_DB := $(RESULTS)/5_route.odb

.PHONY: cts global-route route report-cts report-cts-bad

$(FLOW_DIR)/hooks.stamp: flow/cts_repair.tcl flow/read_port_aim.tcl flow/sram_reads.tcl flow/pdn.tcl flow/rows.tcl \
  flow/fastroute.tcl

cts: floorplan
	$(ORFS) $(ORFS_KEEP) cts

global-route: floorplan
	$(ORFS) $(ORFS_KEEP) $(abspath $(GRT_DB))

route: floorplan
	$(ORFS) $(ORFS_KEEP) route

# insertion delay, skew, clock net fanout and SRAM clock lead on the final layout and its extraction, one corner a session
report-cts: constraints
	rm -f $(FLOW_DIR)/clock_tree.rpt
	status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final_$$corner.spef \
	    CLOCK_SDC=$(SDC_FUNC) CLOCK_REPORT=$(FLOW_DIR)/clock_tree.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) flow/clock_report.tcl > $(FLOW_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	done; cat $(FLOW_DIR)/clock_tree.rpt; exit $$status

# the placement before the tree has one clock net for every register, so the fanout limit must fail
report-cts-bad: constraints
	rm -f $(BUILD)/clock_tree_bad.rpt
	! CLOCK_CORNER=slow CLOCK_LIBS="$(SLOW_LIBS)" CLOCK_ODB=$(RESULTS)/3_place.odb CLOCK_SPEF= CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_REPORT=$(BUILD)/clock_tree_bad.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/clock_report.tcl > $(BUILD)/clock_tree_bad.log 2>&1
	grep '^FAIL' $(BUILD)/clock_tree_bad.rpt | head -n 5
	grep -q '^FAIL clock net clk drives' $(BUILD)/clock_tree_bad.rpt

.PHONY: xcheck

xcheck:
	python3 scripts/xcheck

# FINAL LAYOUT
ROUTED := $(FLOW_DIR)/hog_routed
ROUTED_IMAGE := runs/img/$(LAYOUT_NAME)_routed.png

.PHONY: finish image-routed report-route

finish: floorplan
	$(ORFS) $(ORFS_KEEP) finish

# ROUTED REPAIR
# Hold into the SRAM data pins erodes in detailed routing, so it is repaired once more on the extracted wires of the
# routed layout, with the changes routed and filled again. The result is the flow's variant eco. The compact layout
# keeps 0.12 ns of hold in hand, since on its first layout (run R12b) sign-off read the hold into bank 5's data pins
# 0.06 ns under the repair's figure, against 0.015 ns on the main layout.
FINAL := $(FLOW_DIR)/results/ihp-sg13g2/hog/eco
ECO_HOLD_MARGIN := $(if $(filter base,$(LAYOUT)),0.05,0.12)
ECO_SETUP_MARGIN := 0.5
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

# CORNER PARASITICS
# Sign-off times the slow corner on 1.12 times the extracted capacitance and the fast corner on 0.88 times it. The
# repair extracts with rules scaled alike, and every report of the final layout reads the SPEF of its own corner.
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SLOW_CAP_SCALE := 1.12
FAST_CAP_SCALE := 0.88
CORNER_RULES := $(BUILD)/corner_rules

$(CORNER_RULES)/slow.rules $(CORNER_RULES)/fast.rules: $(RC_RULES) flow/corner_parasitics.py Makefile
	mkdir -p $(CORNER_RULES)
	python3 flow/corner_parasitics.py rules $(RC_RULES) $(CORNER_RULES)/slow.rules $(SLOW_CAP_SCALE)
	python3 flow/corner_parasitics.py rules $(RC_RULES) $(CORNER_RULES)/fast.rules $(FAST_CAP_SCALE)

.PHONY: eco

eco: finish
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds
	$(call export_layout,$(FINAL)/6_final.odb,$(ROUTED))

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb tools/routed_repair.tcl $(FLOW_SRAM_LIBS) $(CORNER_RULES)/slow.rules $(CORNER_RULES)/fast.rules
	rm -rf $(FINAL)
	mkdir -p $(FINAL)
	$(call routed_repair,$<,$(FINAL)/6_1_fill.odb)
	cp $(<:.odb=.sdc) $(FINAL)/6_1_fill.sdc
	cp $(<:.odb=.sdc) $(FINAL)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	python3 flow/corner_parasitics.py spef $(FINAL)/6_final.spef $(FINAL)/6_final_slow.spef $(SLOW_CAP_SCALE)
	python3 flow/corner_parasitics.py spef $(FINAL)/6_final.spef $(FINAL)/6_final_fast.spef $(FAST_CAP_SCALE)

image-routed:
	mkdir -p $(dir $(ROUTED_IMAGE))
	IMAGE_DEF=$(ROUTED).def IMAGE_PNG=$(ROUTED_IMAGE) IMAGE_LEFS="$(LEFS)" IMAGE_WIDTH=460 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/image_routed.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/image_routed.log; exit 1; }
	ls -l $(ROUTED_IMAGE)

UNITS_IMAGE := runs/img/$(LAYOUT_NAME)_units.png

.PHONY: image-units

image-units:
	python3 flow/image_units.py --def $(ROUTED).def --lef $(LEFS) --png $(UNITS_IMAGE)
	ls -l $(UNITS_IMAGE)

report-route: constraints
	rm -f $(FLOW_DIR)/route_timing.txt
	for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  REPORT_LIBS="$$libs" REPORT_ODB=$(FINAL)/6_final.odb REPORT_SDC=$(CONSTRAINTS_DIR)/$(GRADE)/hog_$$mode.sdc \
	    REPORT_SPEF=$(FINAL)/6_final_$$corner.spef REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_FILE=$(FLOW_DIR)/route_timing.txt \
	    $(PNR_RUN) flow/report_route.tcl > $(FLOW_DIR)/route_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/route_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(FLOW_DIR)/route_timing.txt

.PHONY: correlation

# the 20 worst setup endpoints at the slow corner and hold endpoints at the fast corner in functional mode, the flow's
# timing of the final layout against that of a sign-off run in SIGNOFF_OUT
SIGNOFF_OUT ?= $(BUILD)/signoff/hog
CORRELATION := $(FLOW_DIR)/correlation

correlation: constraints
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)
	for check in setup hold; do \
	  if [ $$check = setup ]; then corner=slow; libs="$(SLOW_LIBS)"; so=slow_1p08V_125C; \
	  else corner=fast; libs="$(FAST_LIBS)"; so=fast_1p32V_m40C; fi; \
	  REPORT_LIBS="$$libs" REPORT_ODB=$(FINAL)/6_final.odb REPORT_SDC=$(SDC_FUNC) REPORT_SPEF=$(FINAL)/6_final_$$corner.spef \
	    REPORT_CHECK=$$check REPORT_COUNT=3000 REPORT_FILE=$(CORRELATION)/$$check.tsv \
	    $(PNR_RUN) flow/endpoint_slack.tcl > $(CORRELATION)/$$check.log 2>&1 || { tail -n 20 $(CORRELATION)/$$check.log; exit 1; }; \
	  python3 scripts/correlation.py --check $$check --flow $(CORRELATION)/$$check.tsv \
	    --signoff $(SIGNOFF_OUT)/timing/func/$$so/sta.tsv --title "$$check, $$corner corner" || exit 1; \
	done

.PHONY: power-units

# POWER_REFERENCE: the instances.tsv of an earlier run's power check
POWER_REFERENCE ?=

power-units:
	python3 scripts/power_units.py $(SIGNOFF_OUT)/power/instances.tsv $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

# POWER BY REGISTER GROUP
# The workload runs once more on the RTL with every signal's activity written as SAIF, which gives the share of
# cycles in which each candidate gate's enable is high. The stand-in models of the SRAM and the clock gate cell are
# those of the unit harnesses.
POWER_GROUPS_DIR := $(BUILD)/power_groups
POWER_CANDIDATES ?= scripts/power_groups/candidates.csv
WORKLOAD_SAIF := $(POWER_GROUPS_DIR)/workload.saif
SAIF_MODELS := tests/units/front/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tests/units/front/sg13g2_slgcp_1.sv

# BENCH TIME
# CPU time of the bench runs of two sign-off outputs, one run at a time and alternating, so that both see the same
# machine. BENCH_REFERENCE holds the earlier release's bench, BENCH_CANDIDATE this one's.
BENCH_REFERENCE ?=
BENCH_CANDIDATE ?= $(SIGNOFF_OUT)

.PHONY: bench-time bench-time-bad

bench-time:
	python3 scripts/bench_time.py --reference $(BENCH_REFERENCE) --candidate $(BENCH_CANDIDATE) --repeats 3

# A bench compared with itself under a limit of half its time must fail.
bench-time-bad:
	! python3 scripts/bench_time.py --reference $(BENCH_CANDIDATE) --candidate $(BENCH_CANDIDATE) --repeats 1 \
	  --limit 0.5 > $(BUILD)/bench_time_bad.log
	grep -q '^FAIL bench CPU time' $(BUILD)/bench_time_bad.log

.PHONY: power-groups power-groups-bad

$(WORKLOAD_SAIF): $(RTL_FILES) tb/hog_tb.sv scripts/power_groups/saif_main.cpp
	rm -rf $(POWER_GROUPS_DIR)/obj
	mkdir -p $(POWER_GROUPS_DIR)
	verilator --cc --exe --build -j $(THREADS) --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --prefix Vbench --top-module hog_tb -o bench --Mdir $(POWER_GROUPS_DIR)/obj \
	  $(SAIF_MODELS) $(RTL_FILES) tb/hog_tb.sv scripts/power_groups/saif_main.cpp \
	  > $(POWER_GROUPS_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_GROUPS_DIR)/build.log; exit 1; }
	$(POWER_GROUPS_DIR)/obj/bench +test=workload +seed=1 +saif=$@.part > $(POWER_GROUPS_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(POWER_GROUPS_DIR)/workload.log
	mv $@.part $@

power-groups: $(WORKLOAD_SAIF)
	python3 scripts/power_groups/power_groups.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(SIGNOFF_OUT)/layout/final.v --saif $< \
	  --candidates $(POWER_CANDIDATES) --out $(POWER_GROUPS_DIR)/groups.txt

# The copy of the power table lacks one flop of the sequencer's queue, so the measurement must stop.
power-groups-bad: $(WORKLOAD_SAIF)
	mkdir -p $(POWER_GROUPS_DIR)/bad
	awk -F'\t' '!($$1 ~ /^u_sequencer\/queue/ && ++cut == 1)' $(SIGNOFF_OUT)/power/instances.tsv \
	  > $(POWER_GROUPS_DIR)/bad/instances.tsv
	! cmp -s $(SIGNOFF_OUT)/power/instances.tsv $(POWER_GROUPS_DIR)/bad/instances.tsv
	! python3 scripts/power_groups/power_groups.py --instances $(POWER_GROUPS_DIR)/bad/instances.tsv \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(SIGNOFF_OUT)/layout/final.v --saif $< \
	  --candidates $(POWER_CANDIDATES) --out $(POWER_GROUPS_DIR)/bad/groups.txt > $(POWER_GROUPS_DIR)/bad/run.log
	grep -q '^FAIL 1 cells of the netlist have no power' $(POWER_GROUPS_DIR)/bad/run.log

.PHONY: rf-ports rf-ports-bad

# per-port slack of the register file's read ports at both corners, on the routed layout and its corner extraction,
# against the setup that the grade's targets ask of every port
RF_SETUP_TARGET_120 := 1.0
RF_SETUP_TARGET_135 := 0.25
RF_PORTS := $(FLOW_DIR)/rf_ports_$(GRADE).txt

rf-ports: constraints
	rm -f $(RF_PORTS)
	status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  REPORT_LIBS="$$libs" REPORT_ODB=$(FINAL)/6_final.odb REPORT_SDC=$(SDC_FUNC) REPORT_SPEF=$(FINAL)/6_final_$$corner.spef \
	    REPORT_CORNER=$$corner REPORT_SETUP_TARGET=$(RF_SETUP_TARGET_$(GRADE)) REPORT_FILE=$(RF_PORTS) \
	    $(PNR_RUN) flow/report_rf_ports.tcl > $(FLOW_DIR)/rf_ports_$(GRADE)_$$corner.log 2>&1 || status=1; \
	done; cat $(RF_PORTS); exit $$status

rf-ports-bad: constraints
	rm -f $(BUILD)/rf_ports_bad.txt
	! REPORT_LIBS="$(SLOW_LIBS)" REPORT_ODB=$(FINAL)/6_final.odb REPORT_SDC=tests/cases/rf_ports/tight.sdc REPORT_SPEF= \
	  REPORT_CORNER=slow REPORT_FILE=$(BUILD)/rf_ports_bad.txt $(PNR_RUN) flow/report_rf_ports.tcl > $(BUILD)/rf_ports_bad.log 2>&1
	cat $(BUILD)/rf_ports_bad.txt
	grep -q '^FAIL slow  *port 0' $(BUILD)/rf_ports_bad.txt

.PHONY: report-groups report-groups-bad

# worst setup path of each endpoint group at the slow corner, on GROUPS_ODB with its SPEF, or with placement estimates
# where none is given; GROUPS_PROPAGATED=1 once the clock tree is built
GROUPS_ODB ?= $(RESULTS)/3_place.odb
GROUPS_SPEF ?=
GROUPS_PROPAGATED ?= 0
GROUPS_OUT ?= $(FLOW_DIR)/endpoint_groups_$(GRADE).tsv
report_groups = GROUPS_ODB=$(GROUPS_ODB) GROUPS_SDC=$(SDC_FUNC) GROUPS_LIBS="$(SLOW_LIBS)" GROUPS_SPEF=$(GROUPS_SPEF) \
  GROUPS_CORNER=slow GROUPS_PROPAGATED=$(GROUPS_PROPAGATED) GROUPS_OUT=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/endpoint_groups.tcl > $(1:.tsv=.log) 2>&1

report-groups: constraints
	rm -f $(GROUPS_OUT)
	$(call report_groups,$(GROUPS_OUT)) || { tail -n 20 $(GROUPS_OUT:.tsv=.log); exit 1; }
	column -t -s "$$(printf '\t')" $(GROUPS_OUT)

# a group whose registers the layout lacks must stop the report
report-groups-bad: constraints
	rm -f $(BUILD)/groups_bad.tsv
	! GROUPS_EXTRA='{no_such_group {} {u_detect/no_such_register*}}' $(call report_groups,$(BUILD)/groups_bad.tsv)
	grep -q 'group no_such_group: no register matches' $(BUILD)/groups_bad.log

.PHONY: rf-measure

# wire length and load of the read multiplexers per port, cells added after synthesis against their regions, and
# the first global route's congestion, on MEASURE_ODB (with its SPEF, or estimated wires where none is given)
MEASURE_DIR ?= $(FLOW_DIR)/rf_measure
MEASURE_ODB ?= $(FINAL)/6_final.odb
MEASURE_SPEF ?= $(FINAL)/6_final_slow.spef
MEASURE_ROUTE_ODB ?= $(RESULTS)/4_cts.odb
MEASURE_TITLE ?= routed layout

rf-measure: constraints
	rm -rf $(MEASURE_DIR)
	mkdir -p $(MEASURE_DIR)
	MEASURE_LIBS="$(SLOW_LIBS)" MEASURE_ODB=$(MEASURE_ODB) MEASURE_SDC=$(SDC_FUNC) MEASURE_SPEF=$(MEASURE_SPEF) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_OUT=$(MEASURE_DIR)/read_ports.tsv $(PNR_RUN) flow/rf_measure.tcl \
	  > $(MEASURE_DIR)/read_ports.log 2>&1 || { tail -n 20 $(MEASURE_DIR)/read_ports.log; exit 1; }
	ROUTE_ODB=$(MEASURE_ROUTE_ODB) ROUTE_REPORT=$(MEASURE_DIR)/first_route.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOG_ROOT=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR_RUN) flow/first_route.tcl \
	  > $(MEASURE_DIR)/first_route.log 2>&1 || { tail -n 20 $(MEASURE_DIR)/first_route.log; exit 1; }
	python3 flow/rf_measure.py --measurement $(MEASURE_DIR)/read_ports.tsv --netlist $(SYNTH_DIR)/hog.v \
	  --congestion $(MEASURE_DIR)/first_route.rpt --route-log $(MEASURE_DIR)/first_route.log \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json --title "$(MEASURE_TITLE)" --report $(MEASURE_DIR)/read_ports.txt \
	  --png $(MEASURE_DIR)/read_nets.png

.PHONY: resampler-measure resampler-measure-bad

# where the resampler's cells lie, the wire of its nets and of its paths to each bank's registers, and its part in the
# overflow of a global route stopped after its first pass, on RESAMPLER_ODB (a clock tree database); with
# RESAMPLER_REFERENCE, the figures of an earlier layout beside them
RESAMPLER_DIR ?= $(FLOW_DIR)/resampler_measure
RESAMPLER_ODB ?= $(RESULTS)/4_cts.odb
RESAMPLER_TITLE ?= clock tree layout
RESAMPLER_REFERENCE ?=
RESAMPLER_FIGURES = python3 flow/resampler_measure.py --wire $(RESAMPLER_DIR)/wire.csv \
  --congestion $(RESAMPLER_DIR)/first_route.rpt --route-log $(RESAMPLER_DIR)/measure.log \
  --floorplan $(FLOORPLAN_DIR)/floorplan.json --lef $(word 3,$(LEFS))

resampler-measure:
	rm -rf $(RESAMPLER_DIR)
	mkdir -p $(RESAMPLER_DIR)
	MEASURE_LIBS="$(SLOW_LIBS)" ROUTE_ODB=$(RESAMPLER_ODB) ROUTE_REPORT=$(RESAMPLER_DIR)/first_route.rpt \
	  MEASURE_WIRE=$(RESAMPLER_DIR)/wire.csv MEASURE_OUT=$(RESAMPLER_DIR)/layout.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOG_ROOT=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR_RUN) flow/resampler_measure.tcl \
	  > $(RESAMPLER_DIR)/measure.log 2>&1 || { tail -n 20 $(RESAMPLER_DIR)/measure.log; exit 1; }
	$(RESAMPLER_FIGURES) --layout $(RESAMPLER_DIR)/layout.tsv --title "$(RESAMPLER_TITLE)" \
	  --json $(RESAMPLER_DIR)/figures.json --report $(RESAMPLER_DIR)/figures.txt \
	  $(if $(RESAMPLER_REFERENCE),--reference $(RESAMPLER_REFERENCE))

# a copy of the measured layout whose bank 1 read registers have lost their names must fail
resampler-measure-bad:
	sed -e 's/bank_rdata_q\\\[1\\\]/bank_rdata_saved\\[1\\]/g' -e 's/g_scale\\\[0\\\]\.rdata_q\\\[1\\\]/g_scale\\[0\\].saved_q\\[1\\]/g' \
	  $(RESAMPLER_DIR)/layout.tsv > $(BUILD)/resampler_bad.tsv
	! cmp -s $(RESAMPLER_DIR)/layout.tsv $(BUILD)/resampler_bad.tsv
	! $(RESAMPLER_FIGURES) --layout $(BUILD)/resampler_bad.tsv --title bad --json $(BUILD)/resampler_bad.json \
	  --report $(BUILD)/resampler_bad.txt > $(BUILD)/resampler_bad.log 2>&1
	cat $(BUILD)/resampler_bad.log
	grep -q '^FAIL no registers match .*bank_rdata_q..1' $(BUILD)/resampler_bad.log

.PHONY: congestion-regions congestion-regions-bad

# the overflow that the first global route pass leaves, the global route wire and the nets that cross each region of
# the floorplan (channels, east strip, pin strips, bands), by unit, on CONGESTION_ODB (a clock tree database)
CONGESTION_ODB ?= $(RESULTS)/4_cts.odb
CONGESTION_FLOORPLAN ?= $(FLOORPLAN_DIR)/floorplan.json
CONGESTION_DIR ?= $(FLOW_DIR)/congestion_regions
CONGESTION_TITLE ?= clock tree layout
CONGESTION_FIGURES = python3 flow/congestion_regions.py --segments $(CONGESTION_DIR)/segments.txt \
  --table $(CONGESTION_DIR)/route.tsv --route-log $(CONGESTION_DIR)/route.log --lef $(word 2,$(LEFS)) $(word 3,$(LEFS))

congestion-regions:
	rm -rf $(CONGESTION_DIR)
	mkdir -p $(CONGESTION_DIR)
	ROUTE_ODB=$(CONGESTION_ODB) ROUTE_REPORT=$(CONGESTION_DIR)/first_route.rpt ROUTE_SEGMENTS=$(CONGESTION_DIR)/segments.txt \
	  ROUTE_TABLE=$(CONGESTION_DIR)/route.tsv PLATFORM_DIR=$(PLATFORM_DIR) HOG_ROOT=$(CURDIR) MIN_ROUTING_LAYER=Metal2 \
	  MAX_ROUTING_LAYER=Metal5 $(PNR_RUN) flow/congestion_regions.tcl > $(CONGESTION_DIR)/route.log 2>&1 \
	  || { tail -n 20 $(CONGESTION_DIR)/route.log; exit 1; }
	$(CONGESTION_FIGURES) --congestion $(CONGESTION_DIR)/first_route.rpt --floorplan $(CONGESTION_FLOORPLAN) \
	  --title "$(CONGESTION_TITLE)" --json $(CONGESTION_DIR)/regions.json --report $(CONGESTION_DIR)/regions.txt

# a floorplan without bank 3 and a report with a line of no known form must each stop the figures
congestion-regions-bad:
	python3 -c 'import json, sys; plan = json.load(sys.stdin); del plan["macros"][sys.argv[1]]; json.dump(plan, sys.stdout)' \
	  u_feature_plane/u_bank3/u_macro < $(CONGESTION_FLOORPLAN) > $(CONGESTION_DIR)/bad_floorplan.json
	! $(CONGESTION_FIGURES) --congestion $(CONGESTION_DIR)/first_route.rpt --floorplan $(CONGESTION_DIR)/bad_floorplan.json \
	  --title bad --json $(CONGESTION_DIR)/bad.json --report $(CONGESTION_DIR)/bad.txt > $(CONGESTION_DIR)/bad_floorplan.log 2>&1
	cat $(CONGESTION_DIR)/bad_floorplan.log
	grep -q '^FAIL the floorplan has no macro in slot bank3$$' $(CONGESTION_DIR)/bad_floorplan.log
	sed '3a\  overflow: 1' $(CONGESTION_DIR)/first_route.rpt > $(CONGESTION_DIR)/bad_route.rpt
	! cmp -s $(CONGESTION_DIR)/first_route.rpt $(CONGESTION_DIR)/bad_route.rpt
	! $(CONGESTION_FIGURES) --congestion $(CONGESTION_DIR)/bad_route.rpt --floorplan $(CONGESTION_FLOORPLAN) \
	  --title bad --json $(CONGESTION_DIR)/bad.json --report $(CONGESTION_DIR)/bad.txt > $(CONGESTION_DIR)/bad_route.log 2>&1
	cat $(CONGESTION_DIR)/bad_route.log
	grep -q '^FAIL unparsed line in .*bad_route.rpt:   overflow: 1$$' $(CONGESTION_DIR)/bad_route.log

.PHONY: signoff release

# the whole block from the RTL to GDS in both layouts, the project's own checks on each layout at its grades, then
# the sign-off command on the main layout at 120 MHz (hog) and 135 MHz (hog_135) and on the compact layout (hog_compact)
# The three runs of the sign-off command go side by side, on a share of the cores each. Recording writes
# runs/signoff.csv, so recorded runs go one at a time.
SIGNOFF_CONFIGS := hog hog_135 hog_compact
SIGNOFF_JOBS := 5

signoff: layouts
	$(MAKE) --no-print-directory check-floorplan-bad gate-share gate-share-bad xcheck
	for layout in $(LAYOUTS); do $(MAKE) --no-print-directory layout-checks LAYOUT=$$layout || exit 1; done
ifneq ($(findstring --record,$(SIGNOFF_ARGS)),)
	for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || exit 1; done
else
	status=0; runs=""; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$$config.log 2>&1 & \
	  runs="$$runs $$!"; \
	done; for run in $$runs; do wait $$run || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do grep -h '^PASS\|^FAIL\|^SIGNOFF\|^ERROR' $(BUILD)/signoff_$$config.log; done; \
	exit $$status
endif

# LAYOUTS SIDE BY SIDE
# One synthesis serves both layouts, which are then built at once, each at its own thread count. Each build is a
# make of its own without parallel jobs, because the layout flow's stages are not safe to run in parallel.
.PHONY: layouts layout-checks

layouts: constraints synth $(FLOW_SRAM_LIBS) $(CORNER_RULES)/slow.rules $(CORNER_RULES)/fast.rules
	status=0; builds=""; for layout in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory eco LAYOUT=$$layout > $(BUILD)/layout_$$layout.log 2>&1 & builds="$$builds $$!"; \
	done; for build in $$builds; do wait $$build || status=1; done; \
	for layout in $(LAYOUTS); do echo "layout $$layout:"; tail -n 12 $(BUILD)/layout_$$layout.log; done; exit $$status

# the project's checks on one layout's routed result, with its hand-off views, at each grade of the layout
layout-checks:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(ROUTED).def
	$(MAKE) --no-print-directory check-spares check-spares-bad rf-ports-bad report-cts report-cts-bad
	$(MAKE) --no-print-directory scan-sim scan-sim-bad SCAN_NETLIST=$(ROUTED).v
	for grade in $(LAYOUT_GRADES); do $(MAKE) --no-print-directory rf-ports GRADE=$$grade || exit 1; done
	$(MAKE) --no-print-directory handoff
	for grade in $(LAYOUT_GRADES); do $(MAKE) --no-print-directory check-handoff-bad GRADE=$$grade || exit 1; done

# the release: make signoff under the release bars, which compare the figures with those of runs/signoff.csv
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

# HAND-OFF VIEWS
# The layout's views serve both grades and stand in HANDOFF_VIEWS. Each grade's folder holds its stand-alone SDC and
# port reports beside links to those views, and the checks read that folder.
HANDOFF_LAYOUT ?= $(FINAL)
HANDOFF_VIEWS := $(BUILD)/$(if $(filter base,$(LAYOUT)),handoff,handoff_$(LAYOUT))
HANDOFF_DIR := $(HANDOFF_VIEWS)/grade_$(GRADE)
HANDOFF_RUN := $(BUILD)/$(if $(filter base,$(LAYOUT)),handoff_run,handoff_run_$(LAYOUT))
HANDOFF_GRADE_RUN := $(HANDOFF_RUN)/grade_$(GRADE)
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_BAD_SDC := $(BUILD)/handoff_bad_sdc
HANDOFF_BAD_HOLD := $(BUILD)/handoff_bad_hold
HANDOFF_CHECK = python3 scripts/check_handoff.py --libs $(SLOW_LIBS) --constraints $(dir $(SDC_FUNC))
HANDOFF_COMPARE = python3 scripts/compare_sdc.py --odb $(HANDOFF_LAYOUT)/6_final.odb --slow-libs $(SLOW_LIBS) \
  --fast-libs $(FAST_LIBS) --constraints $(dir $(SDC_FUNC)) --notes doc/integration.rst --runner "$(PNR_RUN)"
LIMITS = $(if $(filter base,$(LAYOUT)),$(if $(filter 120,$(GRADE)),signoff/hog.limits.toml,signoff/hog_$(GRADE).limits.toml),signoff/$(LAYOUT_NAME).limits.toml)

.PHONY: handoff handoff-grade check-handoff check-handoff-bad

# The timing models are written one corner a session, because with both corners loaded the fast model kept the slow
# minimum period of each clock. They are written from a copy of the SDC without set_driving_cell, so that the level
# above adds its own driver to the arcs and not the block's assumed one as well.
# The models are written with the constraints of the grade that the flow closes to, and serve both grades.
# The stand-alone SDC of each mode takes the clock arrivals of its reference registers at the fast corner from a first
# session and those at the slow corner from a second one, which writes the file.
handoff: constraints
	rm -rf $(HANDOFF_VIEWS) $(HANDOFF_RUN)
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_RUN)
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_VIEWS)/hog.gds
	cp $(HANDOFF_LAYOUT)/6_final.spef $(HANDOFF_VIEWS)/hog.spef
	cp $(HANDOFF_LAYOUT)/6_final_slow.spef $(HANDOFF_VIEWS)/hog_slow.spef
	cp $(HANDOFF_LAYOUT)/6_final_fast.spef $(HANDOFF_VIEWS)/hog_fast.spef
	python3 scripts/check_spares.py --def $(HANDOFF_LAYOUT)/6_final.def --lef $(LEFS) --reach $(SPARE_REACH) \
	  --map $(HANDOFF_VIEWS)/spares.txt > $(HANDOFF_RUN)/spares.log || { cat $(HANDOFF_RUN)/spares.log; exit 1; }
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FLOW) > $(HANDOFF_RUN)/views.sdc
	! grep -q set_driving_cell $(HANDOFF_RUN)/views.sdc
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; physical=1; else libs="$(FAST_LIBS)"; physical=0; fi; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_PHYSICAL=$$physical VIEW_ODB=$(HANDOFF_LAYOUT)/6_final.odb \
	    VIEW_SDC=$(HANDOFF_RUN)/views.sdc VIEW_SPEF=$(HANDOFF_LAYOUT)/6_final_$$corner.spef VIEW_DIR=$(HANDOFF_VIEWS) \
	    VIEW_RUN=$(HANDOFF_RUN) $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_RUN)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_RUN)/views_$$corner.log; exit 1; }; \
	done
	grep -h '^keep-out' $(HANDOFF_RUN)/views_slow.log
	for grade in $(LAYOUT_GRADES); do $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || exit 1; done

# a grade's stand-alone SDC, port reports and checks, beside links to the views
handoff-grade: constraints
	rm -rf $(HANDOFF_DIR) $(HANDOFF_GRADE_RUN)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_GRADE_RUN)
	for file in $(HANDOFF_VIEWS)/*; do if [ -f $$file ]; then ln -s ../$$(basename $$file) $(HANDOFF_DIR)/; fi; done
	for mode in func shift; do for corner in fast slow; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  SDC_LIBS="$$libs" SDC_CORNER=$$corner SDC_ODB=$(HANDOFF_LAYOUT)/6_final.odb \
	    SDC_SPEF=$(HANDOFF_LAYOUT)/6_final_$$corner.spef SDC_SOURCE=$(CONSTRAINTS_DIR)/$(GRADE)/hog_$$mode.sdc \
	    SDC_LATENCY=$(HANDOFF_GRADE_RUN)/latency_$$mode.txt SDC_OUT=$(HANDOFF_DIR)/hog_$$mode.sdc \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_GRADE_RUN)/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_GRADE_RUN)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  REPORT_LIBS="$$libs" REPORT_ODB=$(HANDOFF_LAYOUT)/6_final.odb REPORT_SDC=$(SDC_FUNC) \
	    REPORT_SPEF=$(HANDOFF_LAYOUT)/6_final_$$corner.spef REPORT_CORNER=$$corner \
	    REPORT_SETUP_TARGET=$(RF_SETUP_TARGET_$(GRADE)) REPORT_FILE=$(HANDOFF_DIR)/rf_ports.txt \
	    $(PNR_RUN) flow/report_rf_ports.tcl > $(HANDOFF_GRADE_RUN)/rf_ports_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_GRADE_RUN)/rf_ports_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    REPORT_LIBS="$$libs" REPORT_ODB=$(HANDOFF_LAYOUT)/6_final.odb REPORT_SDC=$(CONSTRAINTS_DIR)/$(GRADE)/hog_$$mode.sdc \
	      REPORT_SPEF=$(HANDOFF_LAYOUT)/6_final_$$corner.spef REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	      REPORT_FILE=$(HANDOFF_GRADE_RUN)/ports.tsv $(PNR_RUN) flow/report_ports.tcl \
	      > $(HANDOFF_GRADE_RUN)/ports_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(HANDOFF_GRADE_RUN)/ports_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(HANDOFF_DIR)/rf_ports.txt
	python3 flow/port_table.py $(HANDOFF_GRADE_RUN)/ports.tsv --limits $(LIMITS) --interface doc/interface.rst \
	  --out $(HANDOFF_DIR)/ports.txt
	$(MAKE) --no-print-directory check-handoff

check-handoff: constraints
	$(HANDOFF_CHECK) $(HANDOFF_DIR)
	$(HANDOFF_COMPARE) --work $(HANDOFF_GRADE_RUN)/sdc_compare $(HANDOFF_DIR)

# The first broken copy takes the slow model as its fast one, turns det_valid into an input and blocks the keep-out
# in its LEF, keeps the block's own functional SDC, and drops the output delays on clk and misnames a pin in its shift
# SDC. The second takes a fast model written in a session with both corners loaded. The port report must fail on an
# SDC that asks 7.5 ns for the histogram inputs and leaves the detection outputs without a delay, and on an interface
# document without the row of ahb_htrans[0]. The SDC comparison must fail on a functional SDC with the detection
# outputs' -max delay 1 ns later, the hold exception of the acknowledge synchronizer dropped and no delay on
# det_ready, on a shift SDC with a misspelled command, on a missing shift SDC, and on a functional SDC with the
# histogram inputs' -min delay 0.2 ns earlier and the AHB outputs' 0.2 ns later, whose hold slack at the fast corner
# moves by more than the bound of the integration notes while its setup slack does not.
check-handoff-bad: constraints
	rm -rf $(HANDOFF_BAD) $(BUILD)/handoff_bad_session $(BUILD)/handoff_bad_ports
	mkdir -p $(HANDOFF_BAD) $(BUILD)/handoff_bad_session $(BUILD)/handoff_bad_ports
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_BAD)/
	ln -s $(abspath $(HANDOFF_DIR))/* $(BUILD)/handoff_bad_session/
	rm $(HANDOFF_BAD)/hog_fast.lib $(HANDOFF_BAD)/hog.lef $(HANDOFF_BAD)/hog_func.sdc $(HANDOFF_BAD)/hog_shift.sdc \
	  $(HANDOFF_BAD)/spares.txt
	sed 's/^spare_input_0 /spare_gone_0 /' $(HANDOFF_DIR)/spares.txt > $(HANDOFF_BAD)/spares.txt
	grep -q '^spare_gone_0 ' $(HANDOFF_BAD)/spares.txt
	rm $(BUILD)/handoff_bad_session/hog_fast.lib
	cp $(HANDOFF_DIR)/hog_slow.lib $(HANDOFF_BAD)/hog_fast.lib
	sed '/PIN det_valid$$/,/END det_valid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' $(HANDOFF_RUN)/hog_abstract.lef \
	  > $(HANDOFF_BAD)/hog.lef
	cp $(SDC_FUNC) $(HANDOFF_BAD)/hog_func.sdc
	sed -e '/^set_output_delay .*scan_out/d' -e 's/u_sync_ack/u_sync_acknowledge/' $(HANDOFF_DIR)/hog_shift.sdc \
	  > $(HANDOFF_BAD)/hog_shift.sdc
	grep -q u_sync_acknowledge $(HANDOFF_BAD)/hog_shift.sdc
	! grep -q '^set_output_delay .*scan_out' $(HANDOFF_BAD)/hog_shift.sdc
	! $(HANDOFF_CHECK) $(HANDOFF_BAD) > $(HANDOFF_BAD).log
	cat $(HANDOFF_BAD).log
	grep -q '^FAIL clock-to-output: worst late' $(HANDOFF_BAD).log
	grep -q '^FAIL direction of det_valid: output in hog.v, input in hog.lef' $(HANDOFF_BAD).log
	grep -q '^FAIL hog.lef obstructs Metal1 inside the north-east keep-out' $(HANDOFF_BAD).log
	grep -q '^FAIL hog.lef obstructs TopMetal1 inside the north-east keep-out' $(HANDOFF_BAD).log
	grep -q '^FAIL hog.lef obstructs TopMetal2 inside the north-east keep-out beyond its supply grid' $(HANDOFF_BAD).log
	grep -q "^FAIL hog_func.sdc needs more than the netlist and the Liberty files .* 'source " $(HANDOFF_BAD).log
	grep -q '^FAIL hog_func.sdc gives [0-9]* port delays that are not numbers' $(HANDOFF_BAD).log
	grep -q '^FAIL hog_shift.sdc: warning in a fresh session: .*u_sync_acknowledge' $(HANDOFF_BAD).log
	grep -q '^FAIL hog_shift.sdc: [0-9]* unconstrained endpoints in a fresh session' $(HANDOFF_BAD).log
	grep -q '^FAIL spares.txt lists 1 cells that hog.def lacks, such as spare_gone_0' $(HANDOFF_BAD).log
	VIEW_SLOW_LIBS="$(SLOW_LIBS)" VIEW_FAST_LIBS="$(FAST_LIBS)" VIEW_ODB=$(HANDOFF_LAYOUT)/6_final.odb \
	  VIEW_SDC=$(HANDOFF_RUN)/views.sdc VIEW_SLOW_SPEF=$(HANDOFF_LAYOUT)/6_final_slow.spef \
	  VIEW_FAST_SPEF=$(HANDOFF_LAYOUT)/6_final_fast.spef VIEW_LIB=$(BUILD)/handoff_bad_session/hog_fast.lib \
	  $(PNR_RUN) tests/cases/handoff/both_corners.tcl > $(BUILD)/handoff_bad_session.log 2>&1 \
	  || { tail -n 20 $(BUILD)/handoff_bad_session.log; exit 1; }
	! $(HANDOFF_CHECK) $(BUILD)/handoff_bad_session > $(BUILD)/handoff_bad_session.check.log
	cat $(BUILD)/handoff_bad_session.check.log
	grep -q '^FAIL minimum period of clk' $(BUILD)/handoff_bad_session.check.log
	sed -e 's/-max 3.300 $$hist_inputs/-max 7.500 $$hist_inputs/' -e '/^set_output_delay .*$$det_outputs$$/d' $(SDC_FUNC) \
	  > $(BUILD)/handoff_bad_ports/tight.sdc
	grep -q -- '-max 7.500 $$hist_inputs' $(BUILD)/handoff_bad_ports/tight.sdc
	! grep -q '^set_output_delay .*$$det_outputs$$' $(BUILD)/handoff_bad_ports/tight.sdc
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  REPORT_LIBS="$$libs" REPORT_ODB=$(HANDOFF_LAYOUT)/6_final.odb REPORT_SDC=$(BUILD)/handoff_bad_ports/tight.sdc \
	    REPORT_SPEF=$(HANDOFF_LAYOUT)/6_final_$$corner.spef REPORT_MODE=func REPORT_CORNER=$$corner \
	    REPORT_FILE=$(BUILD)/handoff_bad_ports/ports.tsv $(PNR_RUN) flow/report_ports.tcl \
	    > $(BUILD)/handoff_bad_ports/ports_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/handoff_bad_ports/ports_$$corner.log; exit 1; }; \
	done
	! python3 flow/port_table.py $(BUILD)/handoff_bad_ports/ports.tsv --limits $(LIMITS) \
	  --interface doc/interface.rst --out $(BUILD)/handoff_bad_ports/ports.txt > /dev/null
	grep '^FAIL' $(BUILD)/handoff_bad_ports/ports.txt | head -n 8
	grep -q '^FAIL func hist_valid: setup slack -' $(BUILD)/handoff_bad_ports/ports.txt
	grep -q '^FAIL func det_valid: no timed setup path' $(BUILD)/handoff_bad_ports/ports.txt
	grep -q '^FAIL func det_valid: no constrained delay against the 4.200 ns budget' $(BUILD)/handoff_bad_ports/ports.txt
	sed '/^``ahb_htrans\[0\]``/,/bit 1 alone decides$$/d' doc/interface.rst > $(BUILD)/handoff_bad_ports/interface.rst
	! grep -q '^``ahb_htrans\[0\]' $(BUILD)/handoff_bad_ports/interface.rst
	test "$$(diff doc/interface.rst $(BUILD)/handoff_bad_ports/interface.rst | grep -c '^<')" -eq 3
	! python3 flow/port_table.py $(HANDOFF_GRADE_RUN)/ports.tsv --limits $(LIMITS) \
	  --interface $(BUILD)/handoff_bad_ports/interface.rst --out $(BUILD)/handoff_bad_ports/unlisted.txt > /dev/null
	grep '^FAIL' $(BUILD)/handoff_bad_ports/unlisted.txt
	test "$$(grep -c '^FAIL' $(BUILD)/handoff_bad_ports/unlisted.txt)" -eq 2
	grep -q '^FAIL func ahb_htrans\[0\]: unconnected, not listed among the unused and constant ports' \
	  $(BUILD)/handoff_bad_ports/unlisted.txt
	rm -rf $(HANDOFF_BAD_SDC)
	mkdir -p $(HANDOFF_BAD_SDC)
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_BAD_SDC)/
	rm $(HANDOFF_BAD_SDC)/hog_func.sdc $(HANDOFF_BAD_SDC)/hog_shift.sdc
	awk '/^set_output_delay -clock clk -max .*det_valid/ { $$5 = sprintf("%.3f", $$5 + 1) } 1' \
	  $(HANDOFF_DIR)/hog_func.sdc | sed -e '/^set_false_path -hold -from \[get_cells u_regs\/ack_q\*\]/d' \
	  -e '/^set_input_delay .*{det_ready}\]$$/d' \
	  > $(HANDOFF_BAD_SDC)/hog_func.sdc
	test "$$(diff $(HANDOFF_DIR)/hog_func.sdc $(HANDOFF_BAD_SDC)/hog_func.sdc | grep -c '^[<>]')" -eq 5
	cp $(HANDOFF_DIR)/hog_shift.sdc $(HANDOFF_BAD_SDC)/hog_shift.sdc
	echo 'set_ouput_delay -clock clk -max 1.000 [get_ports {det_valid}]' >> $(HANDOFF_BAD_SDC)/hog_shift.sdc
	! $(HANDOFF_COMPARE) --work $(HANDOFF_BAD_SDC)/compare $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD_SDC).log
	cat $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: output delay -max against clk: [0-9.]* ns in hog_func.sdc, [0-9.]* ns from the block.s 4.200 ns' \
	  $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: output delay -max .* and the slow arrival at .*, on 65 ports (det_data' $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: exception of the block.s constraints missing from hog_func.sdc: set_false_path -hold .*ack_q' \
	  $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: input delay -max against clk is in the block.s constraints only, on 1 port (det_ready)' \
	  $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: setup slack of det_ready: [0-9.]* ns with the block.s constraints, no path with hog_func.sdc' \
	  $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL func: setup slack at the slow corner with hog_func.sdc less than with the block.s constraints beyond the [0-9.]* ns' \
	  $(HANDOFF_BAD_SDC).log
	grep -q '^FAIL shift: the session of shift_alone_slow ended with 1' $(HANDOFF_BAD_SDC).log
	rm $(HANDOFF_BAD_SDC)/hog_shift.sdc
	! $(HANDOFF_COMPARE) --modes shift --work $(HANDOFF_BAD_SDC)/compare $(HANDOFF_BAD_SDC) \
	  > $(HANDOFF_BAD_SDC).missing.log
	cat $(HANDOFF_BAD_SDC).missing.log
	grep -q '^FAIL cannot compare the SDC files: missing .*/hog_shift.sdc' $(HANDOFF_BAD_SDC).missing.log
	rm -rf $(HANDOFF_BAD_HOLD)
	mkdir -p $(HANDOFF_BAD_HOLD)
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_BAD_HOLD)/
	rm $(HANDOFF_BAD_HOLD)/hog_func.sdc
	awk '/^set_input_delay -clock clk -min .*hist_valid/ { $$5 = sprintf("%.3f", $$5 - 0.2) } \
	  /^set_output_delay -clock hclk -min .*ahb_hresp/ { $$5 = sprintf("%.3f", $$5 + 0.2) } 1' \
	  $(HANDOFF_DIR)/hog_func.sdc > $(HANDOFF_BAD_HOLD)/hog_func.sdc
	test "$$(diff $(HANDOFF_DIR)/hog_func.sdc $(HANDOFF_BAD_HOLD)/hog_func.sdc | grep -c '^[<>]')" -eq 4
	! $(HANDOFF_COMPARE) --modes func --work $(HANDOFF_BAD_HOLD)/compare $(HANDOFF_BAD_HOLD) > $(HANDOFF_BAD_HOLD).log
	cat $(HANDOFF_BAD_HOLD).log
	grep -q '^FAIL func: hold slack at the fast corner with hog_func.sdc less than with the block.s constraints beyond the [0-9.]* ns of the integration notes on 69 ports (hist_data' \
	  $(HANDOFF_BAD_HOLD).log
	grep -q '^FAIL func: hold slack at the fast corner with hog_func.sdc more than with the block.s constraints beyond its 0.001 ns rounding on 34 ports (ahb_hrdata' \
	  $(HANDOFF_BAD_HOLD).log
	! grep -q '^FAIL func: setup slack' $(HANDOFF_BAD_HOLD).log

# TEMPLATE_OFF CASES
# The bench checks CTRL.TEMPLATE_OFF against cases that hold the input of oct2_single with the model's records for each
# value that it runs. They are committed in tests/cases/template_off, and model-check derives them again and compares.
TEMPLATE_VALUES := 1 2
TEMPLATE_CASES_COMMITTED := tests/cases/template_off
TEMPLATE_CASES ?= $(TEMPLATE_CASES_COMMITTED)
TEMPLATE_BAD := $(BUILD)/template_bad
SIM_MODELS := $(addprefix $(IHP_PDK)/libs.ref/,sg13g2_sram/verilog/$(SRAM).v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v)

.PHONY: template-cases template-bad

template-cases:
	rm -rf $(TEMPLATE_CASES)
	for value in $(TEMPLATE_VALUES); do \
	  python3 model/hog_model.py --template-off $$value --derive $(TEMPLATE_CASES)/oct2_single_off$$value \
	    tests/cases/oct2_single || exit 1; \
	done

# bad copy folder, plusargs, message that the run must print
define template_bad_bench
{ echo +define+FUNCTIONAL; for file in $(SIM_MODELS) $(RTL_FILES:%=$(1)/%) tb/hog_tb.sv; do echo $$file; done; } \
  > $(1)/files.f
$(call FOUR_STATE_SIM,$(1)/files.f,hog_tb,,,$(2) +eco_cases=$(TEMPLATE_CASES_COMMITTED) +period_ns=8.333) \
  > $(1)/bench.log 2>&1 || true
grep '^BENCH FAIL' $(1)/bench.log | head -n 3
grep -q '^BENCH FAIL: $(3)' $(1)/bench.log
! grep -q '^BENCH PASS' $(1)/bench.log
endef

TEMPLATE_BAD_READBACK := CTRL reads 00000000, expected 00000006
TEMPLATE_BAD_OTHER := record [0-9a-f]*, expected [0-9a-f]*
TEMPLATE_BAD_WITHDRAWN := record [0-9a-f]* withdrawn or changed after TEMPLATE_OFF

# Three broken copies of the RTL: CTRL reads without TEMPLATE_OFF, the field turns off the other template's records,
# and a record on offer is withdrawn once its template is turned off. Each must fail the run that holds its check.
template-bad:
	rm -rf $(TEMPLATE_BAD)
	for copy in readback other_template withdrawn; do mkdir -p $(TEMPLATE_BAD)/$$copy && cp -r rtl $(TEMPLATE_BAD)/$$copy/; done
	sed -i '/read_data\[2:1\] = template_off_q;/d' $(TEMPLATE_BAD)/readback/rtl/hog_regs.sv
	! grep -q 'read_data\[2:1\]' $(TEMPLATE_BAD)/readback/rtl/hog_regs.sv
	sed -i 's/!template_off\[scan_template\]/!template_off[!scan_template]/' $(TEMPLATE_BAD)/other_template/rtl/hog_detect.sv
	grep -q '!template_off\[!scan_template\]' $(TEMPLATE_BAD)/other_template/rtl/hog_detect.sv
	sed -i 's/end else if (det_ready) begin/end else if (det_ready || template_off[out_template]) begin/' \
	  $(TEMPLATE_BAD)/withdrawn/rtl/hog_detect.sv
	grep -q 'det_ready || template_off\[out_template\]' $(TEMPLATE_BAD)/withdrawn/rtl/hog_detect.sv
	$(call template_bad_bench,$(TEMPLATE_BAD)/readback,+test=reset_core +seed=6,$(TEMPLATE_BAD_READBACK))
	$(call template_bad_bench,$(TEMPLATE_BAD)/other_template,+test=reset_both +seed=8,$(TEMPLATE_BAD_OTHER))
	$(call template_bad_bench,$(TEMPLATE_BAD)/withdrawn,+test=enable +seed=9,$(TEMPLATE_BAD_WITHDRAWN))

# DENSITY
# The kit's density rules on the routed layout, which has no fill. Sign-off leaves them out, so they run here from a
# copy of its configuration. They fail until the layout is filled (runs/r10a_density.rst).
DENSITY_DIR := $(BUILD)/density

.PHONY: density

density:
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	sed 's/^extra_rules = false$$/&\ndensity = true/' signoff/hog_block.toml > $(DENSITY_DIR)/hog_block.toml
	grep -q '^density = true$$' $(DENSITY_DIR)/hog_block.toml
	sed 's|"signoff/hog_block.toml"|"$(DENSITY_DIR)/hog_block.toml"|' signoff/$(LAYOUT_NAME).toml > $(DENSITY_DIR)/$(LAYOUT_NAME).toml
	grep -q '"$(DENSITY_DIR)/hog_block.toml"' $(DENSITY_DIR)/$(LAYOUT_NAME).toml
	signoff run $(DENSITY_DIR)/$(LAYOUT_NAME).toml --only drc -j 4 --out $(DENSITY_DIR)/signoff
