SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# SYNTHESIS
# output folder, RTL files
define synthesize
rm -rf $(1)
mkdir -p $(1)
$(SYNTH_EXE) tools/synth.tcl $(1) $(PLATFORM_DIR) $(SDC_FLOW) $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }
grep -h '^logic cells\|FLOW-040' $(1)/synth.log
endef

$(SYNTH_DIR)/hog.v: $(RTL_FILES) $(SDC_FLOW) tools/synth.tcl design.json
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# LAYOUT
# The flow's own synthesis step is skipped: the netlist and SDC are copied into its results beforehand.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) HOG_BUILD=$(abspath $(BUILD)) HOG_SDC=$(abspath $(SDC_FLOW)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  HOG_FLOORPLAN=$(abspath $(FLOORPLAN_DIR))
ORFS_KEEP = -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# database, output stem
define export_layout
EXPORT_ODB=$(1) EXPORT_DEF=$(2).def EXPORT_NETLIST=$(2).v $(PNR_RUN) flow/export.tcl > $(2).export.log 2>&1 \
  || { tail -n 20 $(2).export.log; exit 1; }
endef

# database, SDC, legal placement required
define check_layout
CHECK_ODB=$(1) CHECK_SDC=$(2) CHECK_LEGAL=$(3) CHECK_LIBS="$(SLOW_LIBS)" $(PNR_RUN) flow/check_design.tcl \
  > $(1).$(notdir $(2)).check.log 2>&1; status=$$?; grep -h '^FAIL\|failures$$' $(1).$(notdir $(2)).check.log; \
  exit $$status
endef

# database, report folder
define report_layout
REPORT_ODB=$(1) REPORT_SDC=$(1:.odb=.sdc) REPORT_DIR=$(2) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) HOG_ROOT=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  $(PNR_RUN) flow/report_place.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# ROUTED REPAIR
# routed database, repaired database
define routed_repair
ECO_ODB=$(1) ECO_OUT=$(2) ECO_SDC=$(SDC_FLOW) SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(FILL_CELLS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLOW_RULES=$(CORNER_RULES)/slow.rules ECO_FAST_RULES=$(CORNER_RULES)/fast.rules \
  $(PNR_RUN) tools/routed_repair.tcl > $(2).log 2>&1 \
  || { tail -n 30 $(2).log; exit 1; }
grep -h '^before\|^after\|RCX-09' $(2).log
endef

# EQUIVALENCE
# The RTL ties scan_out low and the layout drives it from the chains, so both sides drop that output.
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with the
# inputs one folder below.
define equivalence
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
$(SYNTH_EXE) ref --top hog --lib $(word 1,$(SLOW_LIBS)) --lib $(word 2,$(SLOW_LIBS)) -o $(EQ_DIR)/in/ref.v \
  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
python3 tools/remove_ports.py $(1) $(EQ_DIR)/in/net.v --port scan_out
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
python3 tools/eqcheck_job.py --findings $(EQ_DIR)/in/ref.findings $(foreach lib,$(SLOW_LIBS),--lib $(realpath $(lib))) \
  --clock clk --clock hclk --constant scan_en=0 > $(EQ_DIR)/job.yaml
cd "$$(realpath $(EQ_DIR))" && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 5 eqcheck.log; \
  exit $$status
endef

# RELEASE EQUIVALENCE
# The release's RTL, taken from git with its own file list, is the golden, and the netlist of the RTL files given is
# the candidate. Clock gates count as the enables of their flip-flops, so a register group that moves behind a gate
# with its old enable still proves. Registers that match a free pattern are cut into inputs of both designs, and
# their next state is no longer compared.
# RTL files, work folder, free register patterns
define equivalence_release
rm -rf $(2)
mkdir -p $(2)/release $(2)/in
git archive $(RELEASE) rtl design.json | tar -x -C $(2)/release
$(if $(RELEASE_PATCH),git show $(RELEASE):$(RELEASE_PATCH) | patch -d $(2)/release -p1 --forward --fuzz=0 \
  --no-backup-if-mismatch --reject-file=- > $(2)/release_patch.log || { cat $(2)/release_patch.log; exit 1; })
cd $(2)/release && $(SYNTH_EXE) ref --top hog --lib $(word 1,$(SLOW_LIBS)) --lib $(word 2,$(SLOW_LIBS)) \
  -o ../golden.v --findings ../in/ref.findings \
  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") > ../ref.log 2>&1 \
  || { tail -n 20 ../ref.log; exit 1; }
$(call synthesize,$(2)/synth,$(1))
$(if $(strip $(3)),python3 tools/cut_registers.py --golden $(2)/golden.v $(2)/in/ref.v \
  --candidate $(2)/synth/hog.v $(2)/in/net.v --ladder $(2)/synth/stages/ladder.txt --top hog \
  $(foreach pattern,$(3),--pattern '$(pattern)') $(foreach rename,$(RELEASE_RENAME),--rename '$(rename)'),cp $(2)/golden.v $(2)/in/ref.v && cp $(2)/synth/hog.v $(2)/in/net.v)
cp $(2)/golden.v.boxes $(2)/in/ref.v.boxes
cp -r $(2)/synth/stages $(2)/in/stages
python3 tools/eqcheck_job.py --findings $(2)/in/ref.findings $(foreach lib,$(SLOW_LIBS),--lib $(realpath $(lib))) \
  --clock clk --clock hclk --constant scan_en=0 --constant test_mode=0 --clock-gates as_enables > $(2)/job.yaml
echo "keys: golden release $(RELEASE)$(if $(RELEASE_PATCH), with its $(RELEASE_PATCH)), clock gates read as enables, scan_en=0, test_mode=0, free registers: $(or $(strip $(3)),none), renamed: $(or $(strip $(RELEASE_RENAME)),none)"
cd "$$(realpath $(2))" && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 1 eqcheck.log; \
  case $$status in \
    0) echo "release equivalence: PASS against $(RELEASE)" ;; \
    1) echo "release equivalence: FAIL, not equivalent to $(RELEASE)" ;; \
    *) echo "release equivalence: FAIL, no proof (exit $$status)" ;; \
  esac; exit $$status
endef

# TOOL PRESENCE
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SIMULATION
# folder prepared by scripts/scan_sim/scan_sim.py
define scan_simulation
$(SIM_EXE) sim -f $(1)/files.f --top scan_tb +notimingchecks --seed 1 > $(1)/sim.log 2>&1; status=$$?; \
  grep -h '^chain\|^ERROR\|scan shift passed' $(1)/sim.log | head -n 30; \
  [ $$status -eq 0 ] && grep -q '^scan shift passed' $(1)/sim.log
endef

# FOUR-STATE SIMULATION
# file list, top, random-start seed (empty for unknown registers), module to randomize, extra options
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --timescale 1ns/1ps -nospecify \
  $(if $(3),--two-state=random:$(3) --two-state-module $(4)) $(5)
