BUILD ?= build
DESIGN ?= design.json
NUM_CORES ?= 8
BENCH_THREADS ?= $(NUM_CORES)
# top parameters other than the RTL's defaults, as NAME VALUE pairs
TOP_PARAMS ?=
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW ?= flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: help tech synth floorplan place equivalence early bench floorplan-check ci signoff clean FORCE
.DEFAULT_GOAL := help

include tools/tools.mk

json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
TOP := $(call json,top)
RTL := $(call json,files)

# Some tools refuse a path through a link, and build may be one.
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
TECH_DIR := $(BUILD_REAL)/tech
SYNTH_DIR := $(BUILD_REAL)/synth
LAYOUT_DIR := $(BUILD_REAL)/layout
EQ_DIR := $(BUILD_REAL)/equivalence
SIGNOFF_DIR := $(BUILD_REAL)/signoff
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(LAYOUT_DIR)/6_place
MARGINS_TCL := flow/tech/margins.tcl

# release 1.1: the ECO's patches, its patched copy and its layout (doc/eco1.rst)
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DIR := $(BUILD_REAL)/eco1
ECO_SRC := $(BUILD)/eco1/src
ECO_DESIGN := $(BUILD)/eco1/design.json
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_LAYOUT)/2_finish
ECO_CONFIG := signoff/sge_eco1.toml
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage
# reruns when the content of its inputs changes and not when their dates do.
# Its temporary file is the shell's own, so that two makes that look at one stamp side by side (CI's
# parallel steps) do not take each other's file.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

help:
	@echo "make synth | floorplan | place | equivalence | early | bench | ci | signoff  (results in $(BUILD))"
	@echo "release 1.1 ECO: make eco | eco-bench | eco-checks | eco-paths | eco-picture; 1.0 alone: make signoff-1.0 | handoff-1.0 | xprop-1.0"
	@echo "views: make handoff | compare-lef; proofs: make prove-lane-credit"
	@echo "DDR5-8000 grade: make grade-place | grade-layout | grade-bench | grade-equivalence | grade-early | grade-checks; readings: make bench-clocks CORE_PERIOD_NS=0.8 MC_PERIOD_NS=1.0 | throughput | grade-timing | grade-picture"
	@echo "release 1.3: make eco2 | grade-eco2 | eco2-bench | grade-eco2-bench | eco2-equivalence | eco2-xprop | eco2-checks | grade-eco2-checks | eco2-handoff | grade-eco2-handoff | eco2-compare-lef | grade-eco2-compare-lef"
	@echo "release 1.4 compact: make compact-place | compact-floorplan-check | compact-equivalence | compact-early | compact | compact-checks | compact-handoff | compact-compare-pins | compact-units | compact-pictures | compact-region-case"
	@echo "release 1.5 spares: make compact-eco3 | compact-eco3-spares | compact-eco3-spare-cases | compact-eco3-floorplan-check | compact-eco3-equivalence | compact-eco3-early | compact-eco3-checks | compact-eco3-handoff | compact-eco3-compare-lef | compact-eco3-picture"
	@echo "release 1.6 fix: make eco4-bench | eco4-synth | compact-eco4 | compact-eco4-spares | compact-eco4-spare-cases | compact-eco4-equivalence | compact-eco4-early | compact-eco4-floorplan-check | compact-eco4-checks | compact-eco4-handoff | compact-eco4-compare-lef | compact-eco4-mask-layers | compact-eco4-picture"

# technology set-up
TECH_INPUTS := flow/tech/kit.tcl flow/tech/dont_use.tcl flow/tech/rc.tcl flow/tech/rc_fitted.tcl

$(TECH_DIR)/inputs.sha: FORCE
	@$(call stamp,$(TECH_INPUTS),$(FLOW_HOME) $(PDK_ROOT))

# The set-up reaches every stage through its environment (tech.sh), under the flow's usual names.
$(TECH_DIR)/tech.sh: $(TECH_DIR)/inputs.sha
	@echo "tech: flow/tech/kit.tcl into $(TECH_DIR)"
	@tclsh flow/tech/kit.tcl $(TECH_DIR)

tech: $(TECH_DIR)/tech.sh

# wire values per layer fitted to a routed, extracted layout, into flow/tech/rc_fitted.tcl
FIT_LAYOUT ?= $(FINAL).odb
FIT_SPEF ?= $(basename $(FIT_LAYOUT)).spef
FIT_RUN ?=
.PHONY: fit-rc
fit-rc: $(TECH_DIR)/tech.sh
	@test -n "$(FIT_RUN)" || { echo "fit-rc: FIT_RUN names no run"; exit 2; }
	@mkdir -p $(BUILD_REAL)/checks
	@$(call run_check,flow/tech/fit_rc.tcl,$(BUILD_REAL)/checks/fit_rc.log,LAYOUT=$(FIT_LAYOUT) SPEF=$(FIT_SPEF) \
	  RUN=$(FIT_RUN) OUTPUT=$(CURDIR)/flow/tech/rc_fitted.tcl)

# synthesis
SYNTH_INPUTS := $(DESIGN) $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(MARGINS_TCL) $(TECH_DIR)/tech.sh

# NO_SYNTHESIS=1 lays out a netlist synthesized by another build (SYNTH_DIR names its folder), as the
# DDR5-8000 grade lays out release 1.1's.
ifeq ($(NO_SYNTHESIS),)
$(SYNTH_DIR)/inputs.sha: $(TECH_DIR)/tech.sh FORCE
	@$(call stamp,$(SYNTH_INPUTS),$(TOP) $(TOP_PARAMS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(run_synthesis)
else
$(SYNTH_NETLIST):
	@echo "make: $@ is not built, and this build does not synthesize"; exit 1
endif

synth: $(SYNTH_NETLIST)

# layout stages, each from the database of the one before
# A grade's build names its own settings, read after flow/settings.tcl, and its own locked limits.
# PIN_REFERENCE_DEF names a layout whose pins the floorplan takes as they are.
GRADE_SETTINGS ?=
LIMITS_TOML ?=
PIN_REFERENCE_DEF ?=
export GRADE_SETTINGS LIMITS_TOML PIN_REFERENCE_DEF
LAYOUT_INPUTS := $(FLOW)/settings.tcl $(GRADE_SETTINGS) $(FLOW)/common.tcl $(FLOW)/stage_check.tcl $(MARGINS_TCL) \
  $(FUNC_SDC) $(SHIFT_SDC) $(LIMITS_TOML) $(PIN_REFERENCE_DEF) $(TECH_DIR)/tech.sh tools/tools.mk

define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(3) $(TECH_DIR)/tech.sh FORCE
	@test -f $(2) || { echo "make: $(2) is not written yet"; exit 1; }
	@$$(call stamp,$(2) $(3) $(LAYOUT_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(call run_layout,$(2),,$(LAYOUT_DIR)/$(1).log)
	$(if $(4),$$(call run_layout,$(FLOW)/stage_check.tcl,$(LAYOUT_DIR)/$(1).odb,$(LAYOUT_DIR)/$(1).check.log,$(4)))
endef

# The last argument names the checks of flow/stage_check.tcl that the stage must pass.
$(eval $(call layout_stage,1_floorplan,$(FLOW)/floorplan.tcl,$(SYNTH_NETLIST),))
$(eval $(call layout_stage,2_scan_swap,$(FLOW)/scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_pdn,$(FLOW)/pdn.tcl,$(LAYOUT_DIR)/2_scan_swap.odb,macros supplies))
$(eval $(call layout_stage,4_global_place,$(FLOW)/global_place.tcl,$(LAYOUT_DIR)/3_pdn.odb,))
$(eval $(call layout_stage,5_scan_stitch,$(FLOW)/scan_stitch.tcl,$(LAYOUT_DIR)/4_global_place.odb,))
$(eval $(call layout_stage,6_place,$(FLOW)/place.tcl,$(LAYOUT_DIR)/5_scan_stitch.odb,constraints macros supplies))

floorplan: $(LAYOUT_DIR)/3_pdn.odb

place: $(PLACED).odb

# placed netlist and equivalence
$(PLACED).v: $(PLACED).odb
	$(call run_layout,$(FLOW)/write_netlist.tcl,$(PLACED).odb,$(PLACED).netlist.log)

$(BUILD_REAL)/equivalence.sha: $(PLACED).v FORCE
	@$(call stamp,$(PLACED).v $(RTL) $(EQUIVALENCE_FILES) $(TECH_DIR)/tech.sh,$(TOP_PARAMS) $(TOOL_VERSIONS))

$(EQ_DIR)/passed: $(BUILD_REAL)/equivalence.sha
	$(call run_equivalence,$(PLACED).v)
	cp $< $@

equivalence: $(EQ_DIR)/passed

# sign-off: constraints and taps on the placed layout, and the testbench on the RTL
early: $(PLACED).odb
	signoff run signoff/sge.toml -j $(NUM_CORES) --early $(PLACED).def --out $(SIGNOFF_DIR)/early

bench:
	signoff run signoff/sge.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

FLOORPLAN_CHECK ?= checks/floorplan.tcl
floorplan-check: $(PLACED).odb
	@test -f $(FLOORPLAN_CHECK) || { echo "floorplan-check: $(FLOORPLAN_CHECK) is not written yet"; exit 1; }
	$(call run_layout,$(FLOORPLAN_CHECK),$(PLACED).odb,$(LAYOUT_DIR)/floorplan_check.log)

# Every step runs, so that one report shows all that fails.
# The benches of releases 1.0 to 1.2 and release 1.1's constraints on its synthesized netlist run in make signoff
# alone: their inputs are the locked bench and patches and the RTL frozen at release 1.0, which no commit changes.
# The patched benches of releases 1.3 and 1.6, whose patches a commit can change, run with coverage and mutants in
# CI_BENCH_STEPS; they need only the patched sources, so they start first and run beside the builds, with
# CI_BENCH_THREADS each. The steps of CI_STEPS build and check in turn; those of CI_SIGNOFF_STEPS, which mostly run
# the sign-off command on what the first built, then go CI_JOBS at a time counting the benches still running, each
# with its log in $(BUILD_REAL)/ci. They keep every core busy in any order, so by default all go at once, and none
# is left to run alone at the end. The first steps build the compact to its final database and releases 1.5 and 1.6
# on it, so that the checks of both fixes can go side by side.
CI_BENCH_STEPS := eco4-bench eco2-bench grade-eco2-bench
CI_BENCH_THREADS ?= 3
CI_STEPS := prove-lane-credit synth place equivalence floorplan-check check-xprop check-scan check-slvt check-gating \
  grade-place grade-equivalence grade-floorplan-check grade-check-scan \
  eco2-equivalence eco2-xprop grade-eco2-design \
  compact-place compact-equivalence compact-floorplan-check compact-region-case compare-pins-cases \
  eco4-synth compact-eco4-layout
CI_SIGNOFF_STEPS := compact-eco4-ci compact-eco3-ci early grade-early compact-early eco2-early grade-eco2-early
CI_JOBS ?= 7
ci:
	@passed=0; failed=0; ci_start=$$SECONDS; mkdir -p $(BUILD_REAL)/ci; \
	run_logged() { \
	  log=$(BUILD_REAL)/ci/$$1.log; rm -f $$log.status; \
	  ( start=$$SECONDS; if $(MAKE) --no-print-directory "$$@" > $$log 2>&1; then code=0; else code=$$?; fi; \
	    echo "$$code $$((SECONDS - start))" > $$log.status ) & \
	}; \
	$(MAKE) --no-print-directory eco2-src eco4-src grade-eco2-design; \
	for step in $(CI_BENCH_STEPS); do run_logged $$step BENCH_THREADS=$(CI_BENCH_THREADS); done; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	for step in $(CI_SIGNOFF_STEPS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(CI_JOBS) ]; do wait -n || true; done; \
	  run_logged $$step; \
	done; wait; \
	for step in $(CI_BENCH_STEPS) $(CI_SIGNOFF_STEPS); do \
	  log=$(BUILD_REAL)/ci/$$step.log; read code seconds < $$log.status || { code=none; seconds=?; }; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF) ' $$log || tail -n 5 $$log; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result="FAILED (exit $$code)"; fi; \
	  echo "ci: $$step $$result in $$seconds s, beside other steps, log $$log"; \
	done; \
	echo "$$passed passed, $$failed failed in $$((SECONDS - ci_start)) s"; \
	test $$failed -eq 0

# the chain to GDS and the whole sign-off, outside CI
FINAL := $(LAYOUT_DIR)/10_finish
$(eval $(call layout_stage,7_cts,$(FLOW)/cts.tcl,$(PLACED).odb,))
$(eval $(call layout_stage,8_route,$(FLOW)/route.tcl,$(LAYOUT_DIR)/7_cts.odb,))
$(eval $(call layout_stage,9_eco,$(FLOW)/eco.tcl,$(LAYOUT_DIR)/8_route.odb,))
$(eval $(call layout_stage,10_finish,$(FLOW)/finish.tcl,$(LAYOUT_DIR)/9_eco.odb,constraints macros supplies))

$(FINAL).gds.sha: $(FINAL).odb FORCE
	@test -f $(FLOW)/gds.py || { echo "make: $(FLOW)/gds.py is not written yet"; exit 1; }
	@$(call stamp,$(FINAL).def $(FLOW)/gds.py $(TECH_DIR)/tech.sh,)

$(FINAL).gds: $(FINAL).gds.sha
	@echo "gds: $(FLOW)/gds.py, log $(FINAL).gds.log"
	@source $(TECH_DIR)/tech.sh && python3 $(FLOW)/gds.py $(FINAL).def $@ > $(FINAL).gds.log 2>&1 \
	  || { tail -20 $(FINAL).gds.log; exit 1; }

# the whole sign-off of release 1.0, of the 1.1 ECO, of the DDR5-8000 grade, of both 1.3 parts, of the 1.4
# compact, of its 1.5 spares and of its 1.6 fix, then the four-state reset check on release 1.0's final netlist and
# the project's checks on the final layouts of the 1.1 ECO, the grade, both 1.3 parts, the compact, its spares and
# its fix;
# SIGNOFF_ARGS=--record renews runs/signoff.csv. Each step's result is summed up at the end.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = signoff/sge.toml $(ECO_CONFIG) $(GRADE_CONFIG) $(ECO2_CONFIG) $(GRADE_ECO2_CONFIG) $(COMPACT_CONFIG) \
  $(COMPACT_ECO3_CONFIG) $(COMPACT_ECO4_CONFIG)
SIGNOFF_CHECKS := xprop-1.0 eco-checks grade-checks eco2-checks grade-eco2-checks compact-checks compact-eco3-checks \
  compact-eco4-checks
# The sign-off runs, then the checks, go SIGNOFF_JOBS at a time, each with its own log in $(CHECK_DIR); the layouts
# are all built before the first starts. Two sign-off runs of 8 threads each outgrew the machine's 47 GB (run
# signoff-7), and two of 6 peaked at 43 GB (run signoff-8), so a run takes SIGNOFF_THREADS threads.
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 6
signoff: $(FINAL).gds $(ECO_FINAL).gds grade-layout eco2 grade-eco2 grade-eco2-design compact compact-eco3 eco4-synth compact-eco4
	@status=0; summary=""; mkdir -p $(CHECK_DIR); \
	for step in $(SIGNOFF_CONFIGS) $(SIGNOFF_CHECKS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_JOBS) ]; do wait -n || true; done; \
	  log=$(CHECK_DIR)/signoff_$$(basename $$step .toml).out; rm -f $$log.status; \
	  echo "signoff: $$step started at $$(date -u +%H:%M:%S), log $$log"; \
	  case $$step in \
	    *.toml) ( if signoff run $$step -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $$log 2>&1; then echo 0; else echo $$?; fi > $$log.status ) & ;; \
	    *) ( if $(MAKE) --no-print-directory $$step > $$log 2>&1; then echo 0; else echo $$?; fi > $$log.status ) & ;; \
	  esac; \
	done; wait; \
	for step in $(SIGNOFF_CONFIGS) $(SIGNOFF_CHECKS); do \
	  log=$(CHECK_DIR)/signoff_$$(basename $$step .toml).out; code=$$(cat $$log.status 2>/dev/null || echo none); \
	  echo "==== $$step, exit $$code, log $$log"; \
	  case $$step in \
	    *.toml) grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF) ' $$log || tail -n 5 $$log; \
	      verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $$log | tail -n 1); \
	      case "$$code $$verdict" in \
	        "0 PASS") result=passed ;; \
	        *" ") result="FAILED, no verdict line, exit $$code"; status=1 ;; \
	        *) result="SIGNOFF $$verdict, exit $$code, not signed off"; status=1 ;; \
	      esac ;; \
	    *) tail -n 20 $$log; \
	      if [ "$$code" = 0 ]; then result=passed; else result="FAILED, exit $$code"; status=1; fi ;; \
	  esac; \
	  summary="$$summary  $$step: $$result"$$'\n'; \
	done; \
	printf 'signoff: sign-off of the eight configurations and the own checks:\n%s' "$$summary"; \
	echo "signoff: ended with status $$status"; exit $$status

# the project's checks beside sign-off, each with its result: passed, FAILED or not applicable with the reason
OWN_CHECKS := check-xprop check-scan check-slvt check-gating check-skew check-clock-slew check-idle-power \
  check-correlation check-margins
OWN_CHECK_ARGS ?=
.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECK_DIR); failed=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	  log=$(CHECK_DIR)/$$check.out; \
	  if $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS) > $$log 2>&1; then \
	    reason=$$(sed -n "s/^$$check: not applicable: //p" $$log); \
	    result=$${reason:+not applicable, $$reason}; result=$${result:-passed}; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  cat $$log; summary="$$summary  $$check: $$result"$$'\n'; \
	done; \
	printf 'own checks:\n%s' "$$summary"; test $$failed -eq 0

# release 1.0 alone: its sign-off and the project's checks on its final layout
.PHONY: signoff-1.0
signoff-1.0: $(FINAL).gds
	@status=0; signoff run signoff/sge.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks \
	  OWN_CHECK_ARGS="SCAN_NETLIST=$(FINAL).v SLVT_NETLIST=$(FINAL).v GATING_NETLIST=$(FINAL).v" || status=1; \
	echo "signoff: own checks and sign-off command ended with status $$status"; exit $$status

$(FINAL).v: $(FINAL).odb

# four-state reset check on release 1.0's final netlist, at its clocks (909 and 1,250 ps, the check's default)
.PHONY: xprop-1.0
xprop-1.0: $(FINAL).v
	@$(MAKE) --no-print-directory check-xprop CHECK_DIR=$(BUILD_REAL)/checks-1.0 XPROP_SOURCES=$(FINAL).v

# release 1.1: a functional ECO on the 1.0 final layout
# The patches of eco/ are applied to a copy of the RTL and bench, which is
# synthesized by the 1.0 script. The smallest edit that gives the changed
# registers the new netlist's logic is made on the 1.0 final database, and
# only the edit is placed and routed.
.PHONY: eco eco-src eco-synth eco-bench eco-checks

$(ECO_DIR)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(DESIGN) $(ECO_PATCHES) eco/design.py,)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	@echo "eco: $(ECO_PATCHES) onto a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 eco/design.py $(DESIGN) $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

# the synthesis rule of 1.0, on the copy, in its own build folder
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) BUILD=$(BUILD)/eco1 NUM_CORES=$(NUM_CORES)

# The scan outputs are left out: synthesis ties them low, and the chains drive them in the layout.
$(ECO_LAYOUT)/cones.sha: $(FINAL).v eco-synth FORCE
	@$(call stamp,$(FINAL).v $(ECO_SYNTH) $(FLOW)/eco_cones.py $(TECH_DIR)/tech.sh,)

$(ECO_LAYOUT)/cones.tcl: $(ECO_LAYOUT)/cones.sha
	@echo "eco: changed points and the logic that mends them, log $(ECO_LAYOUT)/cones.log"
	@source $(TECH_DIR)/tech.sh && python3 $(FLOW)/eco_cones.py --leave='scan_out*' $(FINAL).v $(ECO_SYNTH) $(ECO_LAYOUT) $$SS_LIB_FILES \
	  > $(ECO_LAYOUT)/cones.log 2>&1 || { cat $(ECO_LAYOUT)/cones.log; exit 1; }
	@cat $(ECO_LAYOUT)/cones.log

define run_eco
	@echo "layout: $(1), log $(2)"
	@$(call run_check,$(1),$(2),RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports START_DB=$(FINAL).odb \
	  CONES_TCL=$(ECO_LAYOUT)/cones.tcl SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) MARGINS_TCL=$(MARGINS_TCL) FLOW_HOME=$(FLOW_HOME))
	@if grep -E '$(PNR_STOP)' $(2); then echo "layout: constraints name what is not there"; exit 1; fi
	@grep -h '^eco ' $(2)
endef

$(ECO_LAYOUT)/1_patch.sha: $(ECO_LAYOUT)/cones.tcl $(FINAL).odb FORCE
	@$(call stamp,$(ECO_LAYOUT)/cones.tcl $(FINAL).odb $(FLOW)/eco1_patch.tcl $(LAYOUT_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(ECO_LAYOUT)/1_patch.odb: $(ECO_LAYOUT)/1_patch.sha
	$(call run_eco,$(FLOW)/eco1_patch.tcl,$(ECO_LAYOUT)/1_patch.log)

$(ECO_FINAL).sha: $(ECO_LAYOUT)/1_patch.odb FORCE
	@$(call stamp,$(ECO_LAYOUT)/1_patch.odb $(FLOW)/eco1_finish.tcl $(LAYOUT_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(ECO_FINAL).odb: $(ECO_FINAL).sha
	$(call run_eco,$(FLOW)/eco1_finish.tcl,$(ECO_FINAL).log)

$(ECO_FINAL).gds.sha: $(ECO_FINAL).odb FORCE
	@$(call stamp,$(ECO_FINAL).def $(FLOW)/gds.py $(TECH_DIR)/tech.sh,)

$(ECO_FINAL).gds: $(ECO_FINAL).gds.sha
	@echo "gds: $(FLOW)/gds.py, log $(ECO_FINAL).gds.log"
	@source $(TECH_DIR)/tech.sh && python3 $(FLOW)/gds.py $(ECO_FINAL).def $@ > $(ECO_FINAL).gds.log 2>&1 \
	  || { tail -20 $(ECO_FINAL).gds.log; exit 1; }

$(ECO_FINAL).v: $(ECO_FINAL).odb

eco: $(ECO_FINAL).gds

# the worst paths through the ECO's cells, and a picture of them
.PHONY: eco-paths eco-picture
ECO_NEW_CELLS := $(ECO_LAYOUT)/reports/eco1_finish_new_cells.txt
eco-paths: $(ECO_FINAL).odb
	@$(call run_check,$(FLOW)/eco1_paths.tcl,$(ECO_LAYOUT)/reports/eco1_paths.rpt,FINAL=$(ECO_FINAL) SDC_FILE=$(FUNC_SDC) \
	  NEW_CELLS=$(ECO_NEW_CELLS))
	@grep -v '^\[' $(ECO_LAYOUT)/reports/eco1_paths.rpt | grep -E 'eco paths|VIOLATED|MET|slack' | head -20

eco-picture: $(ECO_FINAL).odb
	@mkdir -p $(ECO_DIR)/pictures && rm -f $(ECO_DIR)/pictures/eco.png
	source $(TECH_DIR)/tech.sh && DEF=$(ECO_FINAL).def NEW_CELLS=$(ECO_NEW_CELLS) PICTURE_DIR=$(ECO_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_eco.tcl > $(ECO_DIR)/pictures.log 2>&1
	@test -s $(ECO_DIR)/pictures/eco.png || { grep '^picture:' $(ECO_DIR)/pictures.log; exit 1; }

# a routed layout timed at a faster grade's clocks, with its failing paths sorted by class and lever.
# The parasitics are extracted afresh as sign-off extracts them, because the router's own SPEF
# reads about 10% more capacitance; GRADE_SPEF names a SPEF to read instead.
.PHONY: grade-timing
GRADE_LAYOUT ?= $(ECO_FINAL)
GRADE_SDC ?= constraints/ddr5_8000/func.sdc
GRADE_SPEF ?=
GRADE_DIR ?= $(BUILD_REAL)/grade
GRADE_PARASITICS = $(or $(GRADE_SPEF),$(GRADE_DIR)/$(notdir $(GRADE_LAYOUT)).spef)
grade-timing: $(GRADE_LAYOUT).odb
	@mkdir -p $(GRADE_DIR)
	@if [ -z "$(GRADE_SPEF)" ]; then \
	  echo "grade timing: extraction of $(GRADE_LAYOUT).def, log $(GRADE_DIR)/extract.log"; \
	  source $(TECH_DIR)/tech.sh && DEF=$(GRADE_LAYOUT).def SPEF=$(GRADE_PARASITICS) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(FLOW)/grade_extract.tcl > $(GRADE_DIR)/extract.log 2>&1 \
	    || { tail -5 $(GRADE_DIR)/extract.log; exit 1; }; \
	fi
	@echo "grade timing: $(GRADE_SDC) on $(GRADE_PARASITICS), log $(GRADE_DIR)/grade_timing.log"
	@$(call run_check,$(FLOW)/grade_timing.tcl,$(GRADE_DIR)/grade_timing.log,GRADE_DB=$(GRADE_LAYOUT).odb \
	  GRADE_SPEF=$(GRADE_PARASITICS) SDC_FILE=$(GRADE_SDC) REPORT_DIR=$(GRADE_DIR))
	@if grep -E '$(PNR_STOP)' $(GRADE_DIR)/grade_timing.log; then echo "grade timing: constraints name what is not there"; exit 1; fi
	@cat $(GRADE_DIR)/summary.rpt

# the registers at both ends of each failing path of grade-timing, marked by class on the layout
.PHONY: grade-picture
grade-picture: grade-timing
	@mkdir -p $(GRADE_DIR)/pictures && rm -f $(GRADE_DIR)/pictures/grade.png
	@source $(TECH_DIR)/tech.sh && DEF=$(GRADE_LAYOUT).def PATHS=$(GRADE_DIR)/setup_paths_ss.tsv PICTURE_DIR=$(GRADE_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_grade.tcl > $(GRADE_DIR)/pictures.log 2>&1
	@test -s $(GRADE_DIR)/pictures/grade.png || { grep '^picture:' $(GRADE_DIR)/pictures.log; exit 1; }
	@grep '^picture:' $(GRADE_DIR)/pictures.log

# the ECO's bench on the patched copy, for CI
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/eco1-bench

# Verilator builds a bench as the sign-off bench check does, with the kit's clock gate modelled
# by its function: $(call build_bench,FOLDER,TOP,FILES)
BENCH_CLOCK_GATE := tests/clock_gate_model.sv
build_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --Mdir $(1)/obj -o bench \
  --top-module $(2) $(BENCH_CLOCK_GATE) $(sort $(wildcard models/*.sv)) $(3) > $(1)/build.log 2>&1

# every run of a bench at a stated clock pair, on the release 1.1 copy unless DESIGN_BENCH names another design
# Sign-off gives each run the period of the first clock only, so this runs outside it.
CORE_PERIOD_NS ?= 0.909
MC_PERIOD_NS ?= 1.25
DESIGN_BENCH ?= $(ECO_DESIGN)
BENCH_RUN_SECONDS ?= 300
BENCH_CLOCKS_DIR := $(BUILD_REAL)/bench-clocks
BENCH_RUNS_DIR := $(BENCH_CLOCKS_DIR)/core$(CORE_PERIOD_NS)-mc$(MC_PERIOD_NS)
BENCH_TOP = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_BENCH)
BENCH_SOURCES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  print(" ".join(["-I" + i for i in d["inc"] + b["inc"]] + d["files"] + b["files"]))' $(DESIGN_BENCH)
BENCH_PLUSARGS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_BENCH)
.PHONY: bench-clocks

bench-clocks: $(filter $(ECO_DESIGN),$(DESIGN_BENCH))
	@test -f $(DESIGN_BENCH) || { echo "bench-clocks: $(DESIGN_BENCH) does not exist"; exit 1; }
	@python3 -c 'import sys; sys.exit(not all(float(p) > 0 for p in sys.argv[1:]))' $(CORE_PERIOD_NS) $(MC_PERIOD_NS) 2> /dev/null \
	  || { echo "bench-clocks: CORE_PERIOD_NS '$(CORE_PERIOD_NS)' and MC_PERIOD_NS '$(MC_PERIOD_NS)' must be periods in ns"; exit 1; }
	@top=$$($(BENCH_TOP)) && sources=$$($(BENCH_SOURCES)) && runs=$$($(BENCH_PLUSARGS)) && test -n "$$runs" \
	  || { echo "bench-clocks: $(DESIGN_BENCH) names no bench or no runs"; exit 1; }; \
	rm -rf $(BENCH_RUNS_DIR) && mkdir -p $(BENCH_RUNS_DIR); \
	echo "bench-clocks: $(DESIGN_BENCH) at core_clk $(CORE_PERIOD_NS) ns and mc_clk $(MC_PERIOD_NS) ns, logs in $(BENCH_RUNS_DIR)"; \
	built=1; $(call build_bench,$(BENCH_CLOCKS_DIR),$$top,$$sources) || built=0; \
	if [ $$built -eq 0 ]; then grep -m 5 '%Error' $(BENCH_CLOCKS_DIR)/build.log; echo "bench-clocks: build failed, see $(BENCH_CLOCKS_DIR)/build.log"; fi; \
	passed=0; failed=0; \
	while IFS= read -r arguments; do \
	  name=$${arguments#+}; name=$${name// +/,}; log=$(BENCH_RUNS_DIR)/run.$$name.log; status=0; \
	  if [ $$built -eq 1 ]; then \
	    timeout $(BENCH_RUN_SECONDS) $(BENCH_CLOCKS_DIR)/obj/bench $$arguments +period_ns=$(CORE_PERIOD_NS) +mc_period_ns=$(MC_PERIOD_NS) \
	      < /dev/null > $$log 2>&1 || status=$$?; \
	  else echo "not built" > $$log; status=1; fi; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); reason=""; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); reason=" (last line: $$last)"; \
	    if [ $$status -eq 124 ]; then reason=" (timed out after $(BENCH_RUN_SECONDS) s)"; \
	    elif [ $$status -ne 0 ]; then reason=" (exit $$status, last line: $$last)"; fi; \
	  fi; \
	  figures=$$(sed -n 's/^FIGURE //p' $$log | paste -s -d ' '); \
	  echo "$$name $$result$${figures:+ $$figures}$$reason"; \
	done <<< "$$runs"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# block interval of the 1.1 workload and the busy cycles of each unit a block, at each
# pair of core_clk:mc_clk periods in ns; THROUGHPUT_ARGS adds run options
THROUGHPUT_PAIRS ?= 0.909:1.25 0.8:1.0 0.833:1.111
THROUGHPUT_ARGS ?=
THROUGHPUT_DIR := $(BUILD_REAL)/throughput
.PHONY: throughput
throughput: eco-src
	@rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	@echo "throughput: probe on $(ECO_DESIGN), log $(THROUGHPUT_DIR)/build.log"
	@$(call build_bench,$(THROUGHPUT_DIR),throughput_probe_tb,$(ECO_RTL) $(ECO_BENCH) tests/throughput_probe_tb.sv) \
	  || { grep -m 10 '%Error' $(THROUGHPUT_DIR)/build.log; exit 1; }
	@failed=0; : > $(THROUGHPUT_DIR)/table.txt; for pair in $(THROUGHPUT_PAIRS); do \
	  log=$(THROUGHPUT_DIR)/workload_$${pair/:/_}.log; \
	  $(THROUGHPUT_DIR)/obj/bench +test=workload +period_ns=$${pair%:*} +mc_period_ns=$${pair#*:} $(THROUGHPUT_ARGS) \
	    > $$log 2>&1 && grep '^THROUGHPUT ' $$log >> $(THROUGHPUT_DIR)/table.txt \
	    || { grep -E -m 5 '^(PROBE FAIL|ERROR|BENCH FAIL)' $$log; echo "throughput: $$pair failed, log $$log"; failed=1; }; \
	done; \
	printf '%-12s %8s %6s %6s %6s | %6s %6s %6s %6s %7s %6s | %s\n' pair interval ns margin steady \
	  front merger issue reads scatter packer bound; \
	awk '{ bound = $$27; for (i = 28; i <= NF; i++) bound = bound " " $$i; \
	  printf "%-12s %8s %6s %6s %6s | %6s %6s %6s %6s %7s %6s | %s\n", $$3 "/" $$5, $$7, $$9, $$11, $$13, \
	    $$15, $$17, $$19, $$21, $$23, $$25, bound }' $(THROUGHPUT_DIR)/table.txt; \
	echo "throughput: core cycles a block, read beats converted from mc_clk; steady is the rate at the merger"; \
	test $$failed -eq 0

# the project's checks on the ECO layout
eco-checks: $(ECO_FINAL).gds
	@$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO_DIR)/checks \
	  OWN_CHECK_ARGS='CHECK_DIR=$(ECO_DIR)/checks XPROP_SOURCES=$(ECO_FINAL).v SCAN_NETLIST=$(ECO_FINAL).v \
	  SLVT_NETLIST=$(ECO_FINAL).v GATING_NETLIST=$(ECO_FINAL).v ROUTED=$(ECO_FINAL) POWER_BENCH="$(ECO_BENCH)"'

# pictures of the placed and the routed layout, drawn by OpenROAD
.PHONY: pictures
pictures: $(PLACED).odb $(FINAL).odb
	mkdir -p $(BUILD_REAL)/pictures/place $(BUILD_REAL)/pictures/route
	source $(TECH_DIR)/tech.sh && DEF=$(PLACED).def PICTURE_DIR=$(BUILD_REAL)/pictures/place \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture.tcl > $(BUILD_REAL)/pictures.log 2>&1
	source $(TECH_DIR)/tech.sh && DEF=$(FINAL).def PICTURE_DIR=$(BUILD_REAL)/pictures/route \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_route.tcl >> $(BUILD_REAL)/pictures.log 2>&1
# The window exits with 0 even after an error, so the rule looks for the picture.
	rm -f $(BUILD_REAL)/pictures/route/macros.png
	source $(TECH_DIR)/tech.sh && DEF=$(FINAL).def PICTURE_DIR=$(BUILD_REAL)/pictures/route \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_macros.tcl >> $(BUILD_REAL)/pictures.log 2>&1
	@test -s $(BUILD_REAL)/pictures/route/macros.png || { grep '^picture:' $(BUILD_REAL)/pictures.log; exit 1; }

clean:
	rm -rf $(BUILD_REAL)/tech $(BUILD_REAL)/synth $(BUILD_REAL)/layout $(BUILD_REAL)/equivalence $(BUILD_REAL)/signoff

# project checks beside sign-off
.PHONY: check-scan check-xprop check-slvt check-gating
CHECK_DIR := $(BUILD_REAL)/checks
SCAN_NETLIST ?= $(PLACED).v
XPROP_SOURCES ?= $(RTL)
# clock periods of the four-state reset run, as +period_ns and +mc_period_ns
XPROP_ARGS ?=
# mc_clk offsets in ps to run alone (every offset when empty), the seed of the release times,
# and the simulator processes, one thread each, since a process gains nothing from more
XPROP_OFFSETS ?=
XPROP_SEED ?= 1
XPROP_PROCESSES ?= $(NUM_CORES)
SLVT_NETLIST ?= $(PLACED).v
GATING_NETLIST ?= $(SYNTH_NETLIST)

check-scan: $(SCAN_NETLIST)
	@FLOW_HOME=$(FLOW_HOME) SIMULATE='$(call simulate,$(CHECK_DIR)/scan/files.f,scan_shift_tb)' \
	  tclsh checks/scan_shift.tcl $< $(CHECK_DIR)/scan

check-xprop: $(XPROP_SOURCES)
	@FLOW_HOME=$(FLOW_HOME) SIMULATE='$(let NUM_CORES,1,$(call simulate,$(CHECK_DIR)/xprop/files.f,reset_x_tb))' \
	  XPROP_ARGS='$(XPROP_ARGS)' XPROP_OFFSETS='$(XPROP_OFFSETS)' XPROP_SEED='$(XPROP_SEED)' XPROP_PROCESSES='$(XPROP_PROCESSES)' \
	  tclsh checks/reset_x.tcl $(CHECK_DIR)/xprop $^

# The bench's workload in four states on a netlist that starts unknown: both resets are released together
# with every synchronizer unknown, and every block is then checked in full.
RESET_BLOCK_NETLIST ?= $(PLACED).v
RESET_BLOCK_BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN))
RESET_BLOCK_ARGS ?=
.PHONY: check-reset-block
check-reset-block: $(RESET_BLOCK_NETLIST)
	@FLOW_HOME=$(FLOW_HOME) SIMULATE='$(call simulate,$(CHECK_DIR)/reset_block/files.f,sge_tb) +test=workload $(RESET_BLOCK_ARGS)' \
	  tclsh checks/reset_block.tcl $(CHECK_DIR)/reset_block $(RESET_BLOCK_NETLIST) $(RESET_BLOCK_BENCH)

check-slvt: $(SLVT_NETLIST)
	@tclsh checks/slvt_share.tcl $<

check-gating: $(GATING_NETLIST)
	@tclsh checks/clock_gating.tcl $<

# lane credit proof on a patched copy of the scatter unit, which must end PASS
LANE_CREDIT_DIR := $(BUILD_REAL)/formal/lane_credit
LANE_CREDIT_RTL ?= rtl/sge_scatter.sv
LANE_CREDIT_PATCHES ?= tests/formal/lane_credit.patch
.PHONY: prove-lane-credit

prove-lane-credit:
	@command -v sby > /dev/null || { echo "prove-lane-credit: sby is not installed"; exit 1; }
	@rm -rf $(LANE_CREDIT_DIR) && mkdir -p $(LANE_CREDIT_DIR)/rtl
	@cp $(LANE_CREDIT_RTL) $(LANE_CREDIT_DIR)/rtl/sge_scatter.sv
	@for file in $(LANE_CREDIT_PATCHES); do \
	  patch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(LANE_CREDIT_DIR) < $$file \
	    || { echo "prove-lane-credit: $$file does not apply"; exit 1; }; \
	done
	@cp tests/formal/lane_credit.sby tests/formal/clock_gate_stub.sv $(LANE_CREDIT_DIR)
	@start=$$SECONDS; status=0; \
	(cd $(LANE_CREDIT_DIR) && sby -f lane_credit.sby > sby.log 2>&1) || status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' $(LANE_CREDIT_DIR)/sby.log; \
	echo "prove-lane-credit: sby status $$status in $$((SECONDS - start)) s, log $(LANE_CREDIT_DIR)/sby.log"; \
	test $$status -eq 0 && grep -qx 'PASS.*' $(LANE_CREDIT_DIR)/lane_credit/status

# post-route checks beside sign-off, on the final layout and its extracted parasitics by default
.PHONY: check-skew check-clock-slew check-idle-power check-correlation check-margins
ROUTED ?= $(FINAL)
ROUTED_SPEF ?= $(ROUTED).spef
SKEW_SDC ?= $(FUNC_SDC)
SLEW_SDC ?= $(wildcard constraints/*.sdc)
POWER_NETLIST ?= $(ROUTED).v
# bench files in place of those of design.json, and a design description in place of design.json, for the power check
POWER_BENCH ?=
POWER_DESIGN ?=
CORRELATION_RC ?= $(TECH_DIR)/rc.tcl
CORRELATION_ESTIMATE ?= placement
MARGIN_STAGES ?= synthesis=$(SYNTH_NETLIST) floorplan=$(LAYOUT_DIR)/3_pdn.odb place=$(PLACED).odb \
  cts=$(LAYOUT_DIR)/7_cts.odb grt=$(LAYOUT_DIR)/8_route.odb

check-skew: $(ROUTED).odb $(TECH_DIR)/tech.sh
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,checks/clock_skew.tcl,$(CHECK_DIR)/skew.log,LAYOUT=$< SPEF=$(ROUTED_SPEF) SDC=$(SKEW_SDC))

check-clock-slew: $(ROUTED).odb $(TECH_DIR)/tech.sh
	@test -n "$(SLEW_SDC)" || { echo "check-clock-slew: SLEW_SDC names no constraints"; exit 2; }
	@mkdir -p $(CHECK_DIR)
	@measured=0; for sdc in $(SLEW_SDC); do \
	  status=0; ( $(call run_check,checks/clock_slew.tcl,$(CHECK_DIR)/clock_slew_$$(basename $$sdc .sdc).log,LAYOUT=$< SPEF=$(ROUTED_SPEF) SDC=$$sdc) ) || status=$$?; \
	  if [ $$status -eq 0 ]; then measured=1; elif [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	if [ $$measured -eq 0 ]; then echo "check-clock-slew: not applicable: no SDC of $(SLEW_SDC) sets a clock-path slew limit"; fi

check-idle-power: $(POWER_NETLIST) $(ROUTED).odb $(TECH_DIR)/tech.sh
	@FLOW_HOME=$(FLOW_HOME) POWER_BENCH='$(POWER_BENCH)' POWER_DESIGN='$(POWER_DESIGN)' SIMULATE_ACTIVITY='$(call simulate_activity,$(CHECK_DIR)/power/files.f,power_window_tb,power_window_tb.bench.dut)' \
	  tclsh checks/power_windows.tcl $(POWER_NETLIST) $(CHECK_DIR)/power
	@$(call run_check,checks/idle_power.tcl,$(CHECK_DIR)/power/power.log,LAYOUT=$(ROUTED).odb SPEF=$(ROUTED_SPEF) SDC=$(FUNC_SDC) ACTIVITY=$(CHECK_DIR)/power)

check-correlation: $(ROUTED).odb $(TECH_DIR)/tech.sh
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,checks/rc_correlation.tcl,$(CHECK_DIR)/correlation.log,LAYOUT=$< SPEF=$(ROUTED_SPEF) SDC=$(FUNC_SDC) RC=$(CORRELATION_RC) ESTIMATE=$(CORRELATION_ESTIMATE))

check-margins: $(ROUTED).odb $(TECH_DIR)/tech.sh
	@source $(TECH_DIR)/tech.sh && TOP=$(TOP) LAYOUT_TOOL='$(layout_tool)' tclsh checks/stage_margins.tcl $(MARGINS_TCL) \
	  $(CHECK_DIR)/margins $(FUNC_SDC) $(ROUTED_SPEF) $(MARGIN_STAGES) final=$<

# hand-off views: timing models at SS, TT and FF, abstract, netlist, parasitics,
# constraints and GDS, with the models' check and the integration figures; those of
# release 1.1 from the ECO's final layout in build/handoff, those of 1.0 in build/handoff-1.0
HANDOFF_FINAL ?= $(ECO_FINAL)
HANDOFF_DIR ?= $(BUILD_REAL)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sge_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_MODELS) $(HANDOFF_DIR)/sge.lef $(HANDOFF_DIR)/sge.v $(HANDOFF_DIR)/sge.spef \
  $(HANDOFF_DIR)/sge_func.sdc $(HANDOFF_DIR)/sge_shift.sdc $(HANDOFF_DIR)/sge.gds
MODEL_SDC := $(HANDOFF_DIR)/model/func.sdc
.PHONY: handoff check-liberty integration-figures

handoff: $(HANDOFF_VIEWS) check-liberty integration-figures
	@ls -l $(HANDOFF_VIEWS)

$(MODEL_SDC): $(FUNC_SDC) $(FLOW)/model_sdc.tcl
	@tclsh $(FLOW)/model_sdc.tcl $< $@

# one session a corner
$(HANDOFF_DIR)/sge_%.lib: $(HANDOFF_FINAL).odb $(MODEL_SDC) $(FLOW)/handoff.tcl
	@echo "handoff: timing model at $*, log $(HANDOFF_DIR)/model_$*.log"
	@$(call run_check,$(FLOW)/handoff.tcl,$(HANDOFF_DIR)/model_$*.log,FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* MODEL_SDC=$(MODEL_SDC))

$(HANDOFF_DIR)/sge.lef: $(HANDOFF_FINAL).odb $(FLOW)/handoff_abstract.tcl
	@mkdir -p $(@D)
	@echo "handoff: abstract, log $(HANDOFF_DIR)/abstract.log"
	@$(call run_check,$(FLOW)/handoff_abstract.tcl,$(HANDOFF_DIR)/abstract.log,FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR))

define handoff_sdc
$(HANDOFF_DIR)/sge_$(1).sdc: $(2) $(HANDOFF_FINAL).odb $(FLOW)/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff: $(1) constraints, log $(HANDOFF_DIR)/sdc_$(1).log"
	@$$(call run_check,$(FLOW)/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$(1).log,FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) SDC_FILE=$(2))
endef
$(eval $(call handoff_sdc,func,$(FUNC_SDC)))
$(eval $(call handoff_sdc,shift,$(SHIFT_SDC)))

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_DIR)/sge.v: $(HANDOFF_FINAL).v
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_DIR)/sge.spef: $(HANDOFF_FINAL).odb
	@mkdir -p $(@D) && cp $(HANDOFF_FINAL).spef $@
$(HANDOFF_DIR)/sge.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D) && cp $< $@

# each corner's model against the block's own timing; LIBERTY_DIR takes another set of models
LIBERTY_DIR ?= $(HANDOFF_DIR)
check-liberty: $(HANDOFF_MODELS) $(HANDOFF_DIR)/sge.lef $(HANDOFF_DIR)/sge.v $(MODEL_SDC)
	@mkdir -p $(HANDOFF_DIR)/check
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  ( $(call run_check,checks/liberty_model.tcl,$(HANDOFF_DIR)/check/block_$$corner.log,SIDE=block CORNER=$$corner \
	    FIGURES_DIR=$(HANDOFF_DIR)/check LAYOUT=$(HANDOFF_FINAL).odb SPEF=$(HANDOFF_FINAL).spef SDC=$(MODEL_SDC)) ) || { failed=1; continue; }; \
	  ( $(call run_check,checks/liberty_model.tcl,$(HANDOFF_DIR)/check/model_$$corner.log,SIDE=model CORNER=$$corner \
	    FIGURES_DIR=$(HANDOFF_DIR)/check LIBERTY=$(LIBERTY_DIR)/sge_$$corner.lib LEF=$(HANDOFF_DIR)/sge.lef NETLIST=$(HANDOFF_DIR)/sge.v) ) || failed=1; \
	done; exit $$failed

# figures of the integration notes, from the final layout and the hand-off constraints
POWER_LOG ?= $(ECO_DIR)/checks/power/power.log
integration-figures: $(HANDOFF_DIR)/sge_func.sdc $(HANDOFF_FINAL).odb
	@$(call run_check,$(FLOW)/integration_figures.tcl,$(HANDOFF_DIR)/integration.log,FINAL=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR) \
	  FIGURES_FILE=$(HANDOFF_DIR)/integration.txt POWER_LOG=$(POWER_LOG))
	@cat $(HANDOFF_DIR)/integration.txt

.PHONY: handoff-1.0 compare-lef
handoff-1.0: $(FINAL).gds
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(FINAL) HANDOFF_DIR=$(BUILD_REAL)/handoff-1.0 \
	  POWER_LOG=$(CHECK_DIR)/power/power.log

# the abstracts of both releases, line by line, without their first line, which names the layout
compare-lef: $(HANDOFF_DIR)/sge.lef
	@test -f $(BUILD_REAL)/handoff-1.0/sge.lef || { echo "compare-lef: make handoff-1.0 first"; exit 1; }
	@if diff <(tail -n +2 $(BUILD_REAL)/handoff-1.0/sge.lef) <(tail -n +2 $(HANDOFF_DIR)/sge.lef) > $(HANDOFF_DIR)/lef.diff; then \
	  echo "compare-lef: the 1.0 and 1.1 abstracts are equal but for their first line"; \
	else echo "compare-lef: the abstracts differ, $$(grep -c '^[<>]' $(HANDOFF_DIR)/lef.diff) lines, see $(HANDOFF_DIR)/lef.diff"; fi

# release 1.2: the DDR5-8000 grade
# Release 1.1's RTL and synthesized netlist, laid out by the release scripts in a build folder of its own
# (build/ddr5_8000) with the grade's constraints, stage margins, settings and locked limits as their inputs.
# Nothing is synthesized again. The pins are release 1.0's as placed, which release 1.1 kept and which no
# later stage moves, so CI reaches them without routing; sign-off's frozen check holds them to the 1.1 layout.
GRADE_BUILD := $(BUILD)/ddr5_8000
GRADE_REAL := $(BUILD_REAL)/ddr5_8000
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/sge_ddr5_8000.toml
GRADE_FUNC_SDC := constraints/ddr5_8000/func.sdc
GRADE_SHIFT_SDC := constraints/ddr5_8000/shift.sdc
GRADE_MARGINS := flow/tech/margins_ddr5_8000.tcl
GRADE_SETTINGS_TCL := flow/settings_ddr5_8000.tcl
GRADE_LIMITS := signoff/sge_ddr5_8000.limits.toml
GRADE_CORE_NS := 0.8
GRADE_MC_NS := 1.0
GRADE_LAYOUT_DIR := $(GRADE_REAL)/layout
GRADE_PLACED := $(GRADE_LAYOUT_DIR)/6_place
GRADE_FINAL := $(GRADE_LAYOUT_DIR)/10_finish
GRADE_CHECK_DIR := $(GRADE_REAL)/checks
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth NO_SYNTHESIS=1 \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) MARGINS_TCL=$(GRADE_MARGINS) GRADE_SETTINGS=$(GRADE_SETTINGS_TCL) \
  LIMITS_TOML=$(GRADE_LIMITS) PIN_REFERENCE_DEF=$(PLACED).def NUM_CORES=$(NUM_CORES)
.PHONY: grade-design grade-place grade-equivalence grade-early grade-floorplan-check grade-check-scan grade-bench \
  grade-layout grade-checks

# the design description: release 1.1's with the grade's periods, every run at both
$(GRADE_REAL)/design.sha: $(ECO_DESIGN) FORCE
	@$(call stamp,$(ECO_DESIGN) flow/grade_design.py,$(GRADE_CORE_NS) $(GRADE_MC_NS) $(GRADE_FUNC_SDC))

$(GRADE_DESIGN): $(GRADE_REAL)/design.sha
	@python3 flow/grade_design.py $(ECO_DESIGN) $(GRADE_CORE_NS) $(GRADE_MC_NS) $(GRADE_FUNC_SDC) $@

grade-design: $(GRADE_DESIGN)

grade-place: $(GRADE_DESIGN) eco-synth $(PLACED).odb
	@$(GRADE_MAKE) place

grade-equivalence: grade-place
	@$(GRADE_MAKE) equivalence

grade-early: grade-place
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) --early $(GRADE_PLACED).def --out $(GRADE_REAL)/signoff/early

grade-floorplan-check: grade-place
	@$(GRADE_MAKE) floorplan-check

grade-check-scan: grade-place
	@$(GRADE_MAKE) check-scan CHECK_DIR=$(GRADE_CHECK_DIR)

grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(GRADE_REAL)/signoff/bench

grade-layout: $(GRADE_DESIGN) eco-synth $(PLACED).odb
	@$(GRADE_MAKE) $(GRADE_FINAL).gds

# the project's checks on the grade's final layout, at the grade's clocks and on its own workload
grade-checks: grade-layout
	@$(GRADE_MAKE) own-checks CHECK_DIR=$(GRADE_CHECK_DIR) \
	  OWN_CHECK_ARGS='CHECK_DIR=$(GRADE_CHECK_DIR) XPROP_SOURCES=$(GRADE_FINAL).v \
	  XPROP_ARGS="+period_ns=$(GRADE_CORE_NS) +mc_period_ns=$(GRADE_MC_NS)" SCAN_NETLIST=$(GRADE_FINAL).v \
	  SLVT_NETLIST=$(GRADE_FINAL).v GATING_NETLIST=$(GRADE_FINAL).v ROUTED=$(GRADE_FINAL) POWER_BENCH="$(ECO_BENCH)" \
	  POWER_DESIGN=$(GRADE_DESIGN) SLEW_SDC="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)"'

# the grade's views, from its final layout and its own constraints, each timing model held to the grade's timing
GRADE_HANDOFF_DIR := $(GRADE_REAL)/handoff
.PHONY: grade-handoff grade-compare-lef
grade-handoff: grade-layout
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(GRADE_FINAL) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) POWER_LOG=$(GRADE_CHECK_DIR)/power/power.log

# the grade's abstract against release 1.1's, line by line without the first line, which names the layout
grade-compare-lef: $(HANDOFF_DIR)/sge.lef
	@test -f $(GRADE_HANDOFF_DIR)/sge.lef || { echo "grade-compare-lef: make grade-handoff first"; exit 1; }
	@if diff <(tail -n +2 $(HANDOFF_DIR)/sge.lef) <(tail -n +2 $(GRADE_HANDOFF_DIR)/sge.lef) > $(GRADE_HANDOFF_DIR)/lef.diff; then \
	  echo "grade-compare-lef: the 1.1 and DDR5-8000 abstracts are equal but for their first line"; \
	else echo "grade-compare-lef: the abstracts differ in $$(grep -c '^[<>]' $(GRADE_HANDOFF_DIR)/lef.diff) lines, see $(GRADE_HANDOFF_DIR)/lef.diff"; exit 1; fi

# the grade's final layout, macros coloured by role as for release 1.0, and its SLVT cells
.PHONY: grade-pictures
grade-pictures: grade-layout
	@mkdir -p $(GRADE_REAL)/pictures && rm -f $(GRADE_REAL)/pictures/macros.png
	@source $(GRADE_REAL)/tech/tech.sh && DEF=$(GRADE_FINAL).def PICTURE_DIR=$(GRADE_REAL)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_macros.tcl > $(GRADE_REAL)/pictures.log 2>&1
	@test -s $(GRADE_REAL)/pictures/macros.png || { grep '^picture:' $(GRADE_REAL)/pictures.log; exit 1; }
	@rm -f $(GRADE_REAL)/pictures/slvt.png
	@source $(GRADE_REAL)/tech/tech.sh && DEF=$(GRADE_FINAL).def PICTURE_DIR=$(GRADE_REAL)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_slvt.tcl >> $(GRADE_REAL)/pictures.log 2>&1
	@test -s $(GRADE_REAL)/pictures/slvt.png || { grep '^picture:' $(GRADE_REAL)/pictures.log; exit 1; }
	@grep '^picture:' $(GRADE_REAL)/pictures.log

# leakage by threshold-voltage flavour on release 1.1's final layout and the grade's, with the change between them
.PHONY: grade-leakage
GRADE_LEAKAGE_DIR := $(GRADE_REAL)/leakage
LEAKAGE_CORNERS ?= ss tt
grade-leakage: $(ECO_FINAL).odb grade-layout $(TECH_DIR)/tech.sh
	@mkdir -p $(GRADE_LEAKAGE_DIR)
	@echo "grade leakage: $(ECO_FINAL) against $(GRADE_FINAL) at $(LEAKAGE_CORNERS), log $(GRADE_LEAKAGE_DIR)/leakage.log"
	@$(call run_check,$(FLOW)/grade_leakage.tcl,$(GRADE_LEAKAGE_DIR)/leakage.log,BASE_DB=$(ECO_FINAL).odb \
	  BASE_SPEF=$(ECO_FINAL).spef BASE_SDC=$(FUNC_SDC) GRADE_DB=$(GRADE_FINAL).odb GRADE_SPEF=$(GRADE_FINAL).spef \
	  GRADE_SDC=$(GRADE_FUNC_SDC) CORNERS='$(LEAKAGE_CORNERS)' REPORT=$(GRADE_LEAKAGE_DIR)/leakage.rpt)
	@if grep -E '$(PNR_STOP)' $(GRADE_LEAKAGE_DIR)/leakage.log; then echo "grade leakage: constraints name what is not there"; exit 1; fi
	@cat $(GRADE_LEAKAGE_DIR)/leakage.rpt

# release 1.3: the reset release ECO (eco2)
# The patches of eco/ are applied after release 1.1's to a copy, which is synthesized by the release
# script. One ECO script makes the smallest edit that gives the changed and the new registers the new
# netlist's logic, on release 1.1's final database (sge-eco2) and on the grade's (sge_ddr5_8000-eco2).
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_RUNS := eco/eco2_runs
ECO2_DIR := $(BUILD_REAL)/eco2
ECO2_SRC := $(BUILD)/eco2/src
ECO2_DESIGN := $(BUILD)/eco2/design.json
ECO2_SYNTH := $(ECO2_DIR)/synth/$(TOP).v
ECO2_CONFIG := signoff/sge_eco2.toml
ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN))
ECO2_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_DESIGN))
.PHONY: eco2-src eco2-synth eco2-bench eco2-equivalence

$(ECO2_DIR)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(DESIGN) $(ECO2_PATCHES) $(ECO2_RUNS) eco/design.py,)

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha
	@echo "eco2: $(ECO2_PATCHES) onto a copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 eco/design.py $(DESIGN) $(ECO2_SRC) $@ $(ECO2_RUNS)

eco2-src: $(ECO2_DESIGN)

eco2-synth: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO2_DESIGN) BUILD=$(BUILD)/eco2 NUM_CORES=$(NUM_CORES)

# the synthesized netlist against the patched RTL, for CI
eco2-equivalence: eco2-synth
	@$(MAKE) --no-print-directory synth-equivalence DESIGN=$(ECO2_DESIGN) BUILD=$(BUILD)/eco2 NUM_CORES=$(NUM_CORES)

.PHONY: synth-equivalence
synth-equivalence: EQ_DIR := $(BUILD_REAL)/equivalence-synth
synth-equivalence: $(SYNTH_NETLIST)
	$(call run_equivalence,$(SYNTH_NETLIST))

# the grade's 1.3 design description: release 1.3's with the grade's periods, every run at both
GRADE_ECO2_DESIGN := $(GRADE_BUILD)/eco2/design.json
GRADE_ECO2_CONFIG := signoff/sge_ddr5_8000_eco2.toml
.PHONY: grade-eco2-design grade-eco2-bench

$(GRADE_REAL)/eco2/design.sha: $(ECO2_DESIGN) FORCE
	@$(call stamp,$(ECO2_DESIGN) flow/grade_design.py,$(GRADE_CORE_NS) $(GRADE_MC_NS) $(GRADE_FUNC_SDC))

$(GRADE_ECO2_DESIGN): $(GRADE_REAL)/eco2/design.sha
	@python3 flow/grade_design.py $(ECO2_DESIGN) $(GRADE_CORE_NS) $(GRADE_MC_NS) $(GRADE_FUNC_SDC) $@

grade-eco2-design: $(GRADE_ECO2_DESIGN)

# the 1.3 bench with coverage and mutants on the patched copy at each part's clocks, for CI
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) -j $(BENCH_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco2-bench

grade-eco2-bench: $(GRADE_ECO2_DESIGN)
	signoff run $(GRADE_ECO2_CONFIG) -j $(BENCH_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(GRADE_REAL)/signoff/eco2-bench

# the four-state reset check on the synthesized 1.3 netlist at a few offsets of each part's clocks, among
# them offsets where release 1.1's and the grade's final netlists fail (run xprop-1), for CI
.PHONY: eco2-xprop
eco2-xprop: eco2-synth
	@$(MAKE) --no-print-directory check-xprop XPROP_SOURCES=$(ECO2_SYNTH) XPROP_OFFSETS="25 325 475" CHECK_DIR=$(ECO2_DIR)/ci-xprop-6400
	@$(MAKE) --no-print-directory check-xprop XPROP_SOURCES=$(ECO2_SYNTH) XPROP_OFFSETS="0 125 375" CHECK_DIR=$(ECO2_DIR)/ci-xprop-8000 \
	  XPROP_ARGS="+period_ns=$(GRADE_CORE_NS) +mc_period_ns=$(GRADE_MC_NS)"

# constraints of the ECO levels, which CI does not place, on their synthesized netlists
.PHONY: eco-early eco2-early grade-eco2-early
eco-early: eco-synth
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --early $(ECO_SYNTH) --out $(SIGNOFF_DIR)/eco1-early

eco2-early: eco2-synth
	signoff run $(ECO2_CONFIG) -j $(NUM_CORES) --early $(ECO2_SYNTH) --out $(SIGNOFF_DIR)/eco2-early

grade-eco2-early: eco2-synth $(GRADE_ECO2_DESIGN)
	signoff run $(GRADE_ECO2_CONFIG) -j $(NUM_CORES) --early $(ECO2_SYNTH) --out $(GRADE_REAL)/signoff/eco2-early

# release 1.3: the ECO's layout on both parts
# eco_cones.py and the eco2 scripts make the edit on a start database: release 1.1's final layout into
# build/eco2/layout, and the grade's into build/ddr5_8000/eco2/layout through the grade's make, with its
# set-up, constraints and margins. ECO2_START names the start without its suffix. A make that is called
# with the new netlist already in place sets ECO2_NETLIST_STEP empty.
ECO2_START ?= $(ECO_FINAL)
ECO2_LAYOUT ?= $(ECO2_DIR)/layout
ECO2_NETLIST ?= $(ECO2_SYNTH)
ECO2_NETLIST_STEP ?= eco2-synth
ECO2_FINAL = $(ECO2_LAYOUT)/2_finish
GRADE_ECO2_LAYOUT := $(GRADE_REAL)/eco2/layout
.PHONY: eco2 eco2-layout grade-eco2

# The scan outputs are left out: synthesis ties them low, and the chains drive them in the layout.
$(ECO2_LAYOUT)/cones.sha: $(ECO2_START).v $(ECO2_NETLIST_STEP) FORCE
	@$(call stamp,$(ECO2_START).v $(ECO2_NETLIST) $(FLOW)/eco_cones.py $(TECH_DIR)/tech.sh,eco2)

$(ECO2_LAYOUT)/cones.tcl: $(ECO2_LAYOUT)/cones.sha
	@echo "eco2: changed points, new registers and the logic that mends them, log $(ECO2_LAYOUT)/cones.log"
	@source $(TECH_DIR)/tech.sh && python3 $(FLOW)/eco_cones.py --leave='scan_out*' --prefix=eco2 $(ECO2_START).v $(ECO2_NETLIST) \
	  $(ECO2_LAYOUT) $$SS_LIB_FILES > $(ECO2_LAYOUT)/cones.log 2>&1 || { cat $(ECO2_LAYOUT)/cones.log; exit 1; }
	@cat $(ECO2_LAYOUT)/cones.log

define run_eco2
	@echo "layout: $(1), log $(2)"
	@$(call run_check,$(1),$(2),RESULTS_DIR=$(ECO2_LAYOUT) REPORTS_DIR=$(ECO2_LAYOUT)/reports START_DB=$(ECO2_START).odb \
	  CONES_TCL=$(ECO2_LAYOUT)/cones.tcl SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) MARGINS_TCL=$(MARGINS_TCL) FLOW_HOME=$(FLOW_HOME))
	@if grep -E '$(PNR_STOP)' $(2); then echo "layout: constraints name what is not there"; exit 1; fi
	@grep -h '^eco ' $(2)
endef

$(ECO2_LAYOUT)/1_patch.sha: $(ECO2_LAYOUT)/cones.tcl $(ECO2_START).odb FORCE
	@$(call stamp,$(ECO2_LAYOUT)/cones.tcl $(ECO2_START).odb $(FLOW)/eco2_patch.tcl $(LAYOUT_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(ECO2_LAYOUT)/1_patch.odb: $(ECO2_LAYOUT)/1_patch.sha
	$(call run_eco2,$(FLOW)/eco2_patch.tcl,$(ECO2_LAYOUT)/1_patch.log)

$(ECO2_FINAL).sha: $(ECO2_LAYOUT)/1_patch.odb FORCE
	@$(call stamp,$(ECO2_LAYOUT)/1_patch.odb $(FLOW)/eco2_finish.tcl $(LAYOUT_INPUTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(ECO2_FINAL).odb: $(ECO2_FINAL).sha
	$(call run_eco2,$(FLOW)/eco2_finish.tcl,$(ECO2_FINAL).log)

$(ECO2_FINAL).gds.sha: $(ECO2_FINAL).odb FORCE
	@$(call stamp,$(ECO2_FINAL).def $(FLOW)/gds.py $(TECH_DIR)/tech.sh,)

$(ECO2_FINAL).gds: $(ECO2_FINAL).gds.sha
	@echo "gds: $(FLOW)/gds.py, log $(ECO2_FINAL).gds.log"
	@source $(TECH_DIR)/tech.sh && python3 $(FLOW)/gds.py $(ECO2_FINAL).def $@ > $(ECO2_FINAL).gds.log 2>&1 \
	  || { tail -20 $(ECO2_FINAL).gds.log; exit 1; }

$(ECO2_FINAL).v $(ECO2_FINAL).def: $(ECO2_FINAL).odb

eco2-layout: $(ECO2_FINAL).gds

# DDR5-6400: release 1.1's final layout
eco2: eco2-layout

# DDR5-8000: the grade's final layout
grade-eco2: grade-layout $(ECO2_NETLIST_STEP)
	@$(GRADE_MAKE) eco2-layout ECO2_START=$(GRADE_FINAL) ECO2_LAYOUT=$(GRADE_ECO2_LAYOUT) ECO2_NETLIST=$(ECO2_SYNTH) ECO2_NETLIST_STEP=

# the project's checks on both 1.3 final layouts, each at its part's clocks and on the 1.3 workload
.PHONY: eco2-checks grade-eco2-checks
eco2-checks: eco2
	@$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO2_DIR)/checks OWN_CHECKS="$(OWN_CHECKS) check-reset-block" \
	  OWN_CHECK_ARGS='CHECK_DIR=$(ECO2_DIR)/checks XPROP_SOURCES=$(ECO2_FINAL).v SCAN_NETLIST=$(ECO2_FINAL).v \
	  SLVT_NETLIST=$(ECO2_FINAL).v GATING_NETLIST=$(ECO2_FINAL).v ROUTED=$(ECO2_FINAL) POWER_BENCH="$(ECO2_BENCH)" \
	  RESET_BLOCK_NETLIST=$(ECO2_FINAL).v RESET_BLOCK_BENCH="$(ECO2_BENCH)"'

GRADE_ECO2_FINAL := $(GRADE_ECO2_LAYOUT)/2_finish
GRADE_ECO2_CHECK_DIR := $(GRADE_REAL)/eco2/checks
grade-eco2-checks: grade-eco2
	@$(GRADE_MAKE) own-checks CHECK_DIR=$(GRADE_ECO2_CHECK_DIR) OWN_CHECKS="$(OWN_CHECKS) check-reset-block" \
	  ECO2_START=$(GRADE_FINAL) ECO2_LAYOUT=$(GRADE_ECO2_LAYOUT) ECO2_NETLIST=$(ECO2_SYNTH) ECO2_NETLIST_STEP= \
	  OWN_CHECK_ARGS='CHECK_DIR=$(GRADE_ECO2_CHECK_DIR) XPROP_SOURCES=$(GRADE_ECO2_FINAL).v \
	  XPROP_ARGS="+period_ns=$(GRADE_CORE_NS) +mc_period_ns=$(GRADE_MC_NS)" SCAN_NETLIST=$(GRADE_ECO2_FINAL).v \
	  SLVT_NETLIST=$(GRADE_ECO2_FINAL).v GATING_NETLIST=$(GRADE_ECO2_FINAL).v ROUTED=$(GRADE_ECO2_FINAL) POWER_BENCH="$(ECO2_BENCH)" \
	  POWER_DESIGN=$(GRADE_ECO2_DESIGN) SLEW_SDC="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
	  RESET_BLOCK_NETLIST=$(GRADE_ECO2_FINAL).v RESET_BLOCK_BENCH="$(ECO2_BENCH)" \
	  RESET_BLOCK_ARGS="+period_ns=$(GRADE_CORE_NS) +mc_period_ns=$(GRADE_MC_NS)"'

# hand-off views of both 1.3 parts, each abstract compared with its start's
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
GRADE_ECO2_HANDOFF_DIR := $(GRADE_REAL)/eco2/handoff
.PHONY: eco2-handoff grade-eco2-handoff eco2-compare-lef grade-eco2-compare-lef
eco2-handoff: eco2
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
	  POWER_LOG=$(ECO2_DIR)/checks/power/power.log

grade-eco2-handoff: grade-eco2
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(GRADE_ECO2_FINAL) HANDOFF_DIR=$(GRADE_ECO2_HANDOFF_DIR) \
	  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) POWER_LOG=$(GRADE_ECO2_CHECK_DIR)/power/power.log

# an abstract against its start's, line by line without the first line, which names the layout: $(call compare_lef,START,NEW,NAME)
define compare_lef
	@test -f $(1) || { echo "$(3): $(1) is not built; make the start's hand-off first"; exit 1; }
	@test -f $(2) || { echo "$(3): $(2) is not built"; exit 1; }
	@if diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > $(dir $(2))lef.diff; then \
	  echo "$(3): $(2) equals $(1) but for its first line"; \
	else echo "$(3): the abstracts differ in $$(grep -c '^[<>]' $(dir $(2))lef.diff) lines, see $(dir $(2))lef.diff"; exit 1; fi
endef

eco2-compare-lef:
	$(call compare_lef,$(HANDOFF_DIR)/sge.lef,$(ECO2_HANDOFF_DIR)/sge.lef,eco2-compare-lef)

grade-eco2-compare-lef:
	$(call compare_lef,$(GRADE_HANDOFF_DIR)/sge.lef,$(GRADE_ECO2_HANDOFF_DIR)/sge.lef,grade-eco2-compare-lef)

# each 1.3 final layout with the ECO's cells and their nets marked
.PHONY: eco2-pictures
eco2-pictures: eco2 grade-eco2
	@for part in $(ECO2_LAYOUT):DDR5-6400 $(GRADE_ECO2_LAYOUT):DDR5-8000; do \
	  title="release 1.3 ECO, $${part#*:}"; part=$${part%:*}; \
	  mkdir -p $$part/pictures && rm -f $$part/pictures/eco.png; \
	  source $(TECH_DIR)/tech.sh && PICTURE_TITLE="$$title" DEF=$$part/2_finish.def NEW_CELLS=$$part/reports/eco2_finish_new_cells.txt PICTURE_DIR=$$part/pictures \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_eco.tcl > $$part/pictures.log 2>&1; \
	  test -s $$part/pictures/eco.png || { grep '^picture:' $$part/pictures.log; exit 1; }; \
	  echo "picture: $$part/pictures/eco.png"; \
	done

# release 1.4: the compact derivative
# Release 1.3's synthesized netlist, laid out afresh by the release scripts in a die of at most 35,200 um2,
# in a build folder of its own (build/compact) with the compact's settings and locked limits. Nothing is
# synthesized again. The pins keep release 1.0's edges and order (which releases 1.1 and 1.3 kept), their
# places scaled along each edge to the smaller outline.
COMPACT_BUILD := $(BUILD)/compact
COMPACT_REAL := $(BUILD_REAL)/compact
COMPACT_CONFIG := signoff/sge_compact.toml
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_LIMITS := signoff/sge_compact.limits.toml
COMPACT_LAYOUT_DIR := $(COMPACT_REAL)/layout
COMPACT_PLACED := $(COMPACT_LAYOUT_DIR)/6_place
COMPACT_FINAL := $(COMPACT_LAYOUT_DIR)/10_finish
COMPACT_CHECK_DIR := $(COMPACT_REAL)/checks
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) DESIGN=$(ECO2_DESIGN) SYNTH_DIR=$(ECO2_DIR)/synth NO_SYNTHESIS=1 \
  GRADE_SETTINGS=$(COMPACT_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) PIN_REFERENCE_DEF=$(PLACED).def NUM_CORES=$(NUM_CORES)
.PHONY: compact compact-floorplan compact-global-place compact-place compact-equivalence compact-early compact-floorplan-check \
  compact-check-scan compact-checks compact-handoff compact-compare-pins compact-units compact-pictures

compact-floorplan: eco2-synth $(PLACED).odb
	@$(COMPACT_MAKE) floorplan

compact-global-place: eco2-synth $(PLACED).odb
	@$(COMPACT_MAKE) $(COMPACT_LAYOUT_DIR)/4_global_place.odb

compact-place: eco2-synth $(PLACED).odb
	@$(COMPACT_MAKE) place

compact-equivalence: compact-place
	@$(COMPACT_MAKE) equivalence

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(NUM_CORES) --early $(COMPACT_PLACED).def --out $(COMPACT_REAL)/signoff/early

compact-floorplan-check: compact-place
	@$(COMPACT_MAKE) floorplan-check

compact-check-scan: compact-place
	@$(COMPACT_MAKE) check-scan CHECK_DIR=$(COMPACT_CHECK_DIR)

compact: eco2-synth $(PLACED).odb
	@$(COMPACT_MAKE) $(COMPACT_FINAL).gds

# the cell area of each unit in each region of the compact's placed layout, for the floorplan's budgets
COMPACT_UNITS_DB ?= $(COMPACT_PLACED).odb
compact-units: compact-place
	@$(COMPACT_MAKE) unit-areas UNIT_AREAS_DB=$(COMPACT_UNITS_DB)

# the project's checks on the compact's final layout, at release 1.3's clocks and on its workload, and its
# Liberty check, which needs the hand-off models
compact-checks: compact
	@status=0; $(COMPACT_MAKE) own-checks CHECK_DIR=$(COMPACT_CHECK_DIR) OWN_CHECKS="$(OWN_CHECKS) check-reset-block" \
	  OWN_CHECK_ARGS='CHECK_DIR=$(COMPACT_CHECK_DIR) XPROP_SOURCES=$(COMPACT_FINAL).v SCAN_NETLIST=$(COMPACT_FINAL).v \
	  SLVT_NETLIST=$(COMPACT_FINAL).v GATING_NETLIST=$(COMPACT_FINAL).v ROUTED=$(COMPACT_FINAL) POWER_BENCH="$(ECO2_BENCH)" \
	  RESET_BLOCK_NETLIST=$(COMPACT_FINAL).v RESET_BLOCK_BENCH="$(ECO2_BENCH)"' || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	echo "compact-checks: own checks and the Liberty check ended with status $$status"; exit $$status

# the compact's views, from its final layout, each timing model held to the compact's own timing
COMPACT_HANDOFF_DIR := $(COMPACT_REAL)/handoff
compact-handoff: compact
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(COMPACT_FINAL) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
	  POWER_LOG=$(COMPACT_CHECK_DIR)/power/power.log

# the compact's pins against release 1.3's abstract: the same pins, each on the same edge and in the same order
compact-compare-pins:
	@test -f $(ECO2_HANDOFF_DIR)/sge.lef || { echo "compact-compare-pins: make eco2-handoff first"; exit 1; }
	@test -f $(COMPACT_HANDOFF_DIR)/sge.lef || { echo "compact-compare-pins: make compact-handoff first"; exit 1; }
	@python3 checks/compare_pins.py $(ECO2_HANDOFF_DIR)/sge.lef $(COMPACT_HANDOFF_DIR)/sge.lef | tee $(COMPACT_HANDOFF_DIR)/pins.txt

# the compact's final layout, macros coloured by role as for release 1.0
compact-pictures: compact
	@mkdir -p $(COMPACT_REAL)/pictures && rm -f $(COMPACT_REAL)/pictures/macros.png
	@source $(COMPACT_REAL)/tech/tech.sh && DEF=$(COMPACT_FINAL).def PICTURE_DIR=$(COMPACT_REAL)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_macros.tcl > $(COMPACT_REAL)/pictures.log 2>&1
	@test -s $(COMPACT_REAL)/pictures/macros.png || { grep '^picture:' $(COMPACT_REAL)/pictures.log; exit 1; }
	@echo "picture: $(COMPACT_REAL)/pictures/macros.png"

# the cell area of each unit in each region of a database, and each region's density
UNIT_AREAS_DB ?= $(PLACED).odb
.PHONY: unit-areas
unit-areas: $(UNIT_AREAS_DB) $(TECH_DIR)/tech.sh
	@$(call run_check,$(FLOW)/unit_areas.tcl,$(basename $(UNIT_AREAS_DB)).units.log,STAGE_DB=$(UNIT_AREAS_DB) GRADE_SETTINGS=$(GRADE_SETTINGS))
	@grep -v -e '^\[' -e '^generated-by' -e '^read ' $(basename $(UNIT_AREAS_DB)).units.log

# checks/compare_pins.py on its cases: the scaled abstract passes, a swapped pair and a pin on another edge fail
.PHONY: compare-pins-cases
compare-pins-cases:
	@cases=tests/cases/compare_pins; failed=0; \
	for case in scaled:0 swapped:1 moved:1; do \
	  status=0; python3 checks/compare_pins.py $$cases/reference.lef $$cases/$${case%:*}.lef > /dev/null || status=$$?; \
	  if [ $$status -eq $${case#*:} ]; then echo "compare-pins-cases: $${case%:*} exit $$status, as wanted"; \
	  else echo "compare-pins-cases: $${case%:*} exit $$status, wanted $${case#*:}"; failed=1; fi; \
	done; exit $$failed

# the floorplan check on a case that must fail: the compact with its return FIFO in the south band
.PHONY: compact-region-case
compact-region-case: eco2-synth $(PLACED).odb
	@status=0; $(COMPACT_MAKE) floorplan-check BUILD=$(BUILD)/compact-south GRADE_SETTINGS=tests/cases/settings_compact_south.tcl \
	  > $(BUILD_REAL)/compact-south.log 2>&1 || status=$$?; \
	grep -h -E '^(PASS|FAIL) (channel|west|east|band) density' $(BUILD_REAL)/compact-south/layout/floorplan_check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL band density' $(BUILD_REAL)/compact-south/layout/floorplan_check.log; then \
	  echo "compact-region-case: the check fails on the band, as wanted"; \
	else echo "compact-region-case: the check did not fail on the band (status $$status), log $(BUILD_REAL)/compact-south.log"; exit 1; fi

# release 1.5: spare groups in the compact's routed layout (doc/eco3.rst)
# flow/eco3_plan.py derives the groups from release 1.4's final DEF, eco3_patch.tcl places them and ties their
# inputs, and eco3_finish.tcl routes the tie nets with every wire of the start held, then fills. Where the router
# finds a spare pin shut in by the start's wires, or leaves a marker at a spare cell or tie net, that cell's sites
# are avoided and the groups planned again. The passes start from flow/eco3_avoid.txt, the list that the last
# build ended with, so that a build of the same start needs one pass.
COMPACT_ECO3_DIR := $(COMPACT_REAL)/eco3
COMPACT_ECO3_FINAL := $(COMPACT_ECO3_DIR)/2_finish
COMPACT_ECO3_CONFIG := signoff/sge_compact_eco3.toml
COMPACT_ECO3_CHECK_DIR := $(COMPACT_ECO3_DIR)/checks
COMPACT_ECO3_PASSES ?= 12
SPARES_SETTINGS ?= flow/spares.json
ECO3_ENV = GRADE_SETTINGS=$(COMPACT_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) RESULTS_DIR=$(COMPACT_ECO3_DIR) \
  REPORTS_DIR=$(COMPACT_ECO3_DIR)/reports START_DB=$(COMPACT_FINAL).odb SPARES_TCL=$(COMPACT_ECO3_DIR)/spares.tcl \
  SDC_FILE=$(FUNC_SDC)
.PHONY: compact-eco3 compact-eco3-equivalence compact-eco3-early compact-eco3-checks compact-eco3-handoff \
  compact-eco3-compare-lef compact-eco3-picture compact-eco3-spares compact-eco3-spare-cases compact-eco3-floorplan-check

# release 1.4's final database, without its GDS
.PHONY: compact-final
compact-final: eco2-synth $(PLACED).odb
	@$(COMPACT_MAKE) $(COMPACT_FINAL).odb

$(COMPACT_ECO3_FINAL).sha: compact-final FORCE
	@$(call stamp,$(COMPACT_FINAL).def $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_SETTINGS) $(FLOW)/eco3_avoid.txt $(FLOW)/eco3_plan.py \
	  $(FLOW)/eco3_patch.tcl $(FLOW)/eco3_finish.tcl $(FLOW)/settings.tcl $(COMPACT_SETTINGS) $(FLOW)/common.tcl \
	  $(FUNC_SDC) $(COMPACT_REAL)/tech/tech.sh,$(TOOL_VERSIONS) $(NUM_CORES) $(COMPACT_ECO3_PASSES))

$(COMPACT_ECO3_FINAL).odb: $(COMPACT_ECO3_FINAL).sha
	@mkdir -p $(COMPACT_ECO3_DIR)/reports && cp $(FLOW)/eco3_avoid.txt $(COMPACT_ECO3_DIR)/avoid.txt && rm -f $(COMPACT_ECO3_DIR)/2_finish.pass*.log
	@source $(COMPACT_REAL)/tech/tech.sh && lefs="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" && dir=$(COMPACT_ECO3_DIR) && \
	for pass in $$(seq 1 $(COMPACT_ECO3_PASSES)); do \
	  echo "eco3: pass $$pass: plan, patch and route, logs in $$dir"; rm -f $$dir/reports/eco3_drc.rpt; \
	  python3 $(FLOW)/eco3_plan.py $(COMPACT_FINAL).def $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_SETTINGS) $$dir/avoid.txt \
	    $$dir $$lefs > $$dir/plan.log 2>&1 || { tail -n 5 $$dir/plan.log; exit 1; }; \
	  env $(ECO3_ENV) $(layout_tool) $(FLOW)/eco3_patch.tcl > $$dir/1_patch.log 2>&1 || { tail -n 5 $$dir/1_patch.log; exit 1; }; \
	  if env $(ECO3_ENV) $(layout_tool) $(FLOW)/eco3_finish.tcl > $$dir/2_finish.log 2>&1; then \
	    grep -h -e '^plan: [0-9]* groups' -e '^plan: .* avoided' -e '^eco3 ' $$dir/plan.log $$dir/1_patch.log $$dir/2_finish.log; \
	    cmp -s $$dir/avoid.txt $(FLOW)/eco3_avoid.txt || echo "eco3: $$dir/avoid.txt differs from $(FLOW)/eco3_avoid.txt, which it can renew"; \
	    exit 0; \
	  fi; \
	  cp $$dir/2_finish.log $$dir/2_finish.pass$$pass.log; \
	  python3 $(FLOW)/eco3_plan.py avoid $$dir/spares.tcl $$dir/2_finish.log $$dir/reports/eco3_drc.rpt $$lefs > $$dir/avoid.new || exit 1; \
	  test -s $$dir/avoid.new || { tail -n 20 $$dir/2_finish.log; echo "eco3: pass $$pass failed on no spare cell"; exit 1; }; \
	  cat $$dir/avoid.new >> $$dir/avoid.txt; \
	  echo "eco3: pass $$pass: $$(grep -c 'No access point for spare_' $$dir/2_finish.log) spare pins shut in, $$(grep -c 'violation type' $$dir/reports/eco3_drc.rpt 2>/dev/null) markers; $$(wc -l < $$dir/avoid.txt) cell sites avoided"; \
	done; echo "eco3: spare cells still shut in or beside markers after $(COMPACT_ECO3_PASSES) passes"; exit 1

$(COMPACT_ECO3_FINAL).def $(COMPACT_ECO3_FINAL).v $(COMPACT_ECO3_FINAL).spef: $(COMPACT_ECO3_FINAL).odb

$(COMPACT_ECO3_FINAL).gds.sha: $(COMPACT_ECO3_FINAL).odb FORCE
	@$(call stamp,$(COMPACT_ECO3_FINAL).def $(FLOW)/gds.py $(COMPACT_REAL)/tech/tech.sh,)

$(COMPACT_ECO3_FINAL).gds: $(COMPACT_ECO3_FINAL).gds.sha
	@echo "gds: $(FLOW)/gds.py, log $(COMPACT_ECO3_FINAL).gds.log"
	@source $(COMPACT_REAL)/tech/tech.sh && python3 $(FLOW)/gds.py $(COMPACT_ECO3_FINAL).def $@ > $(COMPACT_ECO3_FINAL).gds.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO3_FINAL).gds.log; exit 1; }

compact-eco3: $(COMPACT_ECO3_FINAL).gds

# the spare check on the final DEF, with the hold-buffer blockages of the compact's floorplan
SPARES_OPTIONS = --settings $(SPARES_SETTINGS) --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS
compact-eco3-spares: $(COMPACT_ECO3_FINAL).def
	@source $(COMPACT_REAL)/tech/tech.sh && python3 checks/spares.py $< $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_OPTIONS)

# the check on the good DEF and on two bad copies of it, each of which must fail on its own item
compact-eco3-spare-cases: $(COMPACT_ECO3_FINAL).def
	@source $(COMPACT_REAL)/tech/tech.sh || exit 1; cases=tests/cases/spares; out=$(COMPACT_ECO3_DIR)/cases; failed=0; mkdir -p $$out; \
	for case in good:0: group_removed:1:group_count output_connected:1:outputs_open; do \
	  name=$${case%%:*}; wanted=$$(echo $$case | cut -d: -f2); item=$$(echo $$case | cut -d: -f3 | tr _ ' '); def=$<; \
	  if [ $$name != good ]; then def=$$out/$$name.def; python3 $$cases/make_case.py $$name $< $$def \
	    || { echo "compact-eco3-spare-cases: $$name could not be made"; failed=1; continue; }; fi; \
	  status=0; python3 checks/spares.py $$def $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_OPTIONS) > $$out/$$name.log || status=$$?; \
	  if [ $$status -eq $$wanted ] && { [ -z "$$item" ] || grep -q "^FAIL $$item:" $$out/$$name.log; }; then \
	    echo "compact-eco3-spare-cases: $$name exit $$status$${item:+, $$item fails}, as wanted"; \
	  else echo "compact-eco3-spare-cases: $$name exit $$status, wanted $$wanted$${item:+ with $$item failing}, log $$out/$$name.log"; failed=1; fi; \
	done; exit $$failed

# equivalence of the ECO's final netlist, spare cells and all, with the RTL
EQ_NETLIST ?=
.PHONY: equivalence-of
equivalence-of: $(EQ_NETLIST)
	$(call run_equivalence,$(EQ_NETLIST))

compact-eco3-equivalence: $(COMPACT_ECO3_FINAL).v
	@$(COMPACT_MAKE) equivalence-of EQ_NETLIST=$(COMPACT_ECO3_FINAL).v EQ_DIR=$(COMPACT_ECO3_DIR)/equivalence

# constraints and taps of the placed spares, before their tie nets are routed
compact-eco3-early: $(COMPACT_ECO3_FINAL).odb
	signoff run $(COMPACT_ECO3_CONFIG) -j $(NUM_CORES) -D stage=1_patch --early $(COMPACT_ECO3_DIR)/1_patch.def \
	  --out $(COMPACT_ECO3_DIR)/signoff/early

# The floorplan check on the ECO's final layout, with its own utilization, each region held to its density in
# release 1.4's final layout, measured first by the same check, plus the spares' cap.
COMPACT_ECO3_SETTINGS := flow/settings_compact_eco3.tcl
compact-eco3-floorplan-check: $(COMPACT_ECO3_FINAL).odb
	@source $(COMPACT_REAL)/tech/tech.sh && rm -f $(COMPACT_ECO3_DIR)/floorplan_start.txt && \
	env GRADE_SETTINGS=$(COMPACT_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) STAGE_DB=$(COMPACT_FINAL).odb NETLIST=$(ECO2_SYNTH) \
	  FLOORPLAN_FIGURES=$(COMPACT_ECO3_DIR)/floorplan_start.txt $(layout_tool) $(FLOORPLAN_CHECK) > $(COMPACT_ECO3_DIR)/floorplan_start.log 2>&1; \
	test $$(wc -l < $(COMPACT_ECO3_DIR)/floorplan_start.txt) -eq 4 \
	  || { echo "compact-eco3-floorplan-check: no region densities of the start, see $(COMPACT_ECO3_DIR)/floorplan_start.log"; exit 1; }
	@source $(COMPACT_REAL)/tech/tech.sh && status=0; \
	env GRADE_SETTINGS=$(COMPACT_ECO3_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) STAGE_DB=$(COMPACT_ECO3_FINAL).odb NETLIST=$(ECO2_SYNTH) \
	  FLOORPLAN_BASELINE=$(COMPACT_ECO3_DIR)/floorplan_start.txt $(layout_tool) $(FLOORPLAN_CHECK) > $(COMPACT_ECO3_DIR)/floorplan_check.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL|INFO)' $(COMPACT_ECO3_DIR)/floorplan_check.log | grep -v '^PASS scan chain'; \
	grep -q '^[0-9]* passed, 0 failed' $(COMPACT_ECO3_DIR)/floorplan_check.log && [ $$status -eq 0 ] \
	  || { echo "compact-eco3-floorplan-check: failed, log $(COMPACT_ECO3_DIR)/floorplan_check.log"; exit 1; }

# the ECO's final layout with its spare groups ringed, macros coloured by role as for release 1.4
compact-eco3-picture: $(COMPACT_ECO3_FINAL).def
	@mkdir -p $(COMPACT_ECO3_DIR)/pictures && rm -f $(COMPACT_ECO3_DIR)/pictures/spares.png
	@source $(COMPACT_REAL)/tech/tech.sh && DEF=$(COMPACT_ECO3_FINAL).def PICTURE_DIR=$(COMPACT_ECO3_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_spares.tcl > $(COMPACT_ECO3_DIR)/pictures.log 2>&1
	@test -s $(COMPACT_ECO3_DIR)/pictures/spares.png || { grep '^picture:' $(COMPACT_ECO3_DIR)/pictures.log; exit 1; }
	@echo "picture: $(COMPACT_ECO3_DIR)/pictures/spares.png"

# the ECO's views, each timing model held to its own timing, and its abstract against release 1.4's
COMPACT_ECO3_HANDOFF_DIR := $(COMPACT_ECO3_DIR)/handoff
compact-eco3-handoff: compact-eco3
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(COMPACT_ECO3_FINAL) HANDOFF_DIR=$(COMPACT_ECO3_HANDOFF_DIR) \
	  POWER_LOG=$(COMPACT_ECO3_CHECK_DIR)/power/power.log

# release 1.4's abstract is written afresh beside the ECO's, so that this step never waits on compact-checks
compact-eco3-compare-lef: compact-final
	@$(MAKE) --no-print-directory HANDOFF_FINAL=$(COMPACT_FINAL) HANDOFF_DIR=$(COMPACT_ECO3_DIR)/start_handoff \
	  $(COMPACT_ECO3_DIR)/start_handoff/sge.lef
	$(call compare_lef,$(COMPACT_ECO3_DIR)/start_handoff/sge.lef,$(COMPACT_ECO3_HANDOFF_DIR)/sge.lef,compact-eco3-compare-lef)

# CI's steps of release 1.5, in one job, since each needs the ECO's layout: the compact's final database, the ECO
# without its GDS, the spare check and its cases, equivalence with the RTL and the sign-off command's early check
.PHONY: compact-eco3-ci
compact-eco3-ci:
	@status=0; for step in compact-eco3-spares compact-eco3-spare-cases compact-eco3-equivalence compact-eco3-early; do \
	  start=$$SECONDS; if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; status=1; fi; \
	  echo "compact-eco3-ci: $$step $$result in $$((SECONDS - start)) s"; \
	done; exit $$status

# the project's checks on the final layout with the spares, at release 1.3's clocks and on its workload (the margin
# check times release 1.4's stages, which the spares start from, against this final layout), then the spare check,
# the floorplan check, the views with their Liberty check, and the abstract against release 1.4's
compact-eco3-checks: compact-eco3
	@status=0; $(COMPACT_MAKE) own-checks CHECK_DIR=$(COMPACT_ECO3_CHECK_DIR) OWN_CHECKS="$(OWN_CHECKS) check-reset-block" \
	  OWN_CHECK_ARGS='CHECK_DIR=$(COMPACT_ECO3_CHECK_DIR) XPROP_SOURCES=$(COMPACT_ECO3_FINAL).v \
	  SCAN_NETLIST=$(COMPACT_ECO3_FINAL).v SLVT_NETLIST=$(COMPACT_ECO3_FINAL).v GATING_NETLIST=$(COMPACT_ECO3_FINAL).v \
	  ROUTED=$(COMPACT_ECO3_FINAL) POWER_BENCH="$(ECO2_BENCH)" \
	  RESET_BLOCK_NETLIST=$(COMPACT_ECO3_FINAL).v RESET_BLOCK_BENCH="$(ECO2_BENCH)"' || status=1; \
	for step in compact-eco3-spares compact-eco3-floorplan-check compact-eco3-handoff compact-eco3-compare-lef; do \
	  echo "compact-eco3-checks: $$step"; $(MAKE) --no-print-directory $$step || { echo "compact-eco3-checks: $$step FAILED"; status=1; }; \
	done; \
	echo "compact-eco3-checks: own checks, spare and floorplan checks, views and abstract ended with status $$status"; exit $$status

# release 1.6: the first metal-only fix on the compact's spare cells (doc/eco4.rst)
# The patches of eco/ are applied after release 1.3's to a copy, which is synthesized by the release script;
# that netlist is the sign-off's files.synth, against which the fixed layout's netlist is compared.
ECO4_PATCHES := $(ECO2_PATCHES) eco/eco4_rtl.patch eco/eco4_bench.patch
ECO4_RUNS := eco/eco4_runs
ECO4_DIR := $(BUILD_REAL)/eco4
ECO4_SRC := $(BUILD)/eco4/src
ECO4_DESIGN := $(BUILD)/eco4/design.json
ECO4_SYNTH := $(ECO4_DIR)/synth/$(TOP).v
ECO4_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO4_DESIGN))
COMPACT_ECO4_CONFIG := signoff/sge_compact_eco4.toml
.PHONY: eco4-src eco4-synth eco4-equivalence eco4-bench

$(ECO4_DIR)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(DESIGN) $(ECO4_PATCHES) $(ECO4_RUNS) eco/design.py,)

$(ECO4_DESIGN): $(ECO4_DIR)/src.sha
	@echo "eco4: $(ECO4_PATCHES) onto a copy in $(ECO4_SRC)"
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC) && cp -r rtl tb $(ECO4_SRC)/
	@for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 eco/design.py $(DESIGN) $(ECO4_SRC) $@ $(ECO4_RUNS)

eco4-src: $(ECO4_DESIGN)

eco4-synth: $(ECO4_DESIGN)
	@$(MAKE) --no-print-directory synth DESIGN=$(ECO4_DESIGN) BUILD=$(BUILD)/eco4 NUM_CORES=$(NUM_CORES)

# the synthesized netlist against the patched RTL
eco4-equivalence: eco4-synth
	@$(MAKE) --no-print-directory synth-equivalence DESIGN=$(ECO4_DESIGN) BUILD=$(BUILD)/eco4 NUM_CORES=$(NUM_CORES)

# the 1.6 bench with coverage and mutants on the patched copy, for CI
eco4-bench: $(ECO4_DESIGN)
	signoff run $(COMPACT_ECO4_CONFIG) -j $(BENCH_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_DIR)/eco4-bench

# the fix on release 1.5's final database
# eco4_patch.tcl connects the listed spare pins and moves the listed pins, and takes out the wires of every
# net whose pins change; eco4_finish.tcl routes those nets and the new ones with every other wire held, on
# the layers that the fix may change, and stops if any held wire changed or the router left a marker.
COMPACT_ECO4_DIR := $(COMPACT_REAL)/eco4
COMPACT_ECO4_FINAL := $(COMPACT_ECO4_DIR)/2_finish
COMPACT_ECO4_CHECK_DIR := $(COMPACT_ECO4_DIR)/checks
ECO4_SPARES := flow/eco4_spares.txt
ECO4_SIGNAL_LAYERS := M2-M5
ECO4_CLOCK_LAYERS := M4-M5
ECO4_ENV = GRADE_SETTINGS=$(COMPACT_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) RESULTS_DIR=$(COMPACT_ECO4_DIR) \
  REPORTS_DIR=$(COMPACT_ECO4_DIR)/reports START_DB=$(COMPACT_ECO3_FINAL).odb ECO4_SPARES=$(ECO4_SPARES) \
  ECO4_SIGNAL_LAYERS=$(ECO4_SIGNAL_LAYERS) ECO4_CLOCK_LAYERS=$(ECO4_CLOCK_LAYERS) SDC_FILE=$(FUNC_SDC)
.PHONY: compact-eco4

$(COMPACT_ECO4_DIR)/1_patch.sha: $(COMPACT_ECO3_FINAL).odb FORCE
	@$(call stamp,$(COMPACT_ECO3_FINAL).def $(ECO4_SPARES) $(FLOW)/eco4_patch.tcl $(FLOW)/settings.tcl $(COMPACT_SETTINGS) \
	  $(FLOW)/common.tcl $(COMPACT_REAL)/tech/tech.sh,$(TOOL_VERSIONS) $(NUM_CORES))

$(COMPACT_ECO4_DIR)/1_patch.odb: $(COMPACT_ECO4_DIR)/1_patch.sha
	@echo "eco4 patch: $(ECO4_SPARES) on $(COMPACT_ECO3_FINAL).odb, log $(COMPACT_ECO4_DIR)/1_patch.log"
	@mkdir -p $(COMPACT_ECO4_DIR)/reports && source $(COMPACT_REAL)/tech/tech.sh && \
	  env $(ECO4_ENV) $(layout_tool) $(FLOW)/eco4_patch.tcl > $(COMPACT_ECO4_DIR)/1_patch.log 2>&1 \
	  || { tail -n 5 $(COMPACT_ECO4_DIR)/1_patch.log; exit 1; }
	@grep -h '^eco4 ' $(COMPACT_ECO4_DIR)/1_patch.log

$(COMPACT_ECO4_DIR)/1_patch.def $(COMPACT_ECO4_DIR)/1_patch.v: $(COMPACT_ECO4_DIR)/1_patch.odb

$(COMPACT_ECO4_FINAL).sha: $(COMPACT_ECO4_DIR)/1_patch.odb FORCE
	@$(call stamp,$(COMPACT_ECO4_DIR)/1_patch.def $(FLOW)/eco4_finish.tcl $(FLOW)/settings.tcl $(COMPACT_SETTINGS) \
	  $(FLOW)/common.tcl $(FUNC_SDC) $(COMPACT_REAL)/tech/tech.sh,$(TOOL_VERSIONS) $(NUM_CORES) $(ECO4_SIGNAL_LAYERS) $(ECO4_CLOCK_LAYERS))

$(COMPACT_ECO4_FINAL).odb: $(COMPACT_ECO4_FINAL).sha
	@echo "eco4 finish: route the changed and new nets, log $(COMPACT_ECO4_DIR)/2_finish.log"
	@source $(COMPACT_REAL)/tech/tech.sh && env $(ECO4_ENV) $(layout_tool) $(FLOW)/eco4_finish.tcl \
	  > $(COMPACT_ECO4_DIR)/2_finish.log 2>&1 || { grep '^eco4 ' $(COMPACT_ECO4_DIR)/2_finish.log; tail -n 5 $(COMPACT_ECO4_DIR)/2_finish.log; exit 1; }
	@grep -h '^eco4 ' $(COMPACT_ECO4_DIR)/2_finish.log

$(COMPACT_ECO4_FINAL).def $(COMPACT_ECO4_FINAL).v $(COMPACT_ECO4_FINAL).spef: $(COMPACT_ECO4_FINAL).odb

$(COMPACT_ECO4_FINAL).gds.sha: $(COMPACT_ECO4_FINAL).odb FORCE
	@$(call stamp,$(COMPACT_ECO4_FINAL).def $(FLOW)/gds.py $(COMPACT_REAL)/tech/tech.sh,)

$(COMPACT_ECO4_FINAL).gds: $(COMPACT_ECO4_FINAL).gds.sha
	@echo "gds: $(FLOW)/gds.py, log $(COMPACT_ECO4_FINAL).gds.log"
	@source $(COMPACT_REAL)/tech/tech.sh && python3 $(FLOW)/gds.py $(COMPACT_ECO4_FINAL).def $@ > $(COMPACT_ECO4_FINAL).gds.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO4_FINAL).gds.log; exit 1; }

compact-eco4: $(COMPACT_ECO4_FINAL).gds

# the fixed database without its GDS, for CI
.PHONY: compact-eco4-layout
compact-eco4-layout: $(COMPACT_ECO4_FINAL).odb

# release 1.6 checks: the spare check against the fix's list of used spares and its cases, equivalence of the
# fixed netlist with the patched RTL, the early check on the patched layout, and the project's checks
.PHONY: compact-eco4-spares compact-eco4-spare-cases compact-eco4-equivalence compact-eco4-early \
  compact-eco4-floorplan-check compact-eco4-checks compact-eco4-ci

compact-eco4-spares: $(COMPACT_ECO4_FINAL).def
	@source $(COMPACT_REAL)/tech/tech.sh && python3 checks/spares.py $< $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_OPTIONS) \
	  --used $(ECO4_SPARES)

# the good DEF, a used spare pin left on its tie net, and release 1.5's two cases, each failing on its own item
compact-eco4-spare-cases: $(COMPACT_ECO4_FINAL).def
	@source $(COMPACT_REAL)/tech/tech.sh || exit 1; cases=tests/cases/spares; out=$(COMPACT_ECO4_DIR)/cases; failed=0; mkdir -p $$out; \
	for case in good:0: used_left_tied:1:used_cells group_removed:1:group_count output_connected:1:outputs_open; do \
	  name=$${case%%:*}; wanted=$$(echo $$case | cut -d: -f2); item=$$(echo $$case | cut -d: -f3 | tr _ ' '); def=$<; \
	  if [ $$name != good ]; then def=$$out/$$name.def; python3 $$cases/make_case.py $$name $< $$def \
	    || { echo "compact-eco4-spare-cases: $$name could not be made"; failed=1; continue; }; fi; \
	  status=0; python3 checks/spares.py $$def $(COMPACT_LAYOUT_DIR)/3_pdn.def $(SPARES_OPTIONS) --used $(ECO4_SPARES) \
	    > $$out/$$name.log || status=$$?; \
	  if [ $$status -eq $$wanted ] && { [ -z "$$item" ] || grep -q "^FAIL $$item:" $$out/$$name.log; }; then \
	    echo "compact-eco4-spare-cases: $$name exit $$status$${item:+, $$item fails}, as wanted"; \
	  else echo "compact-eco4-spare-cases: $$name exit $$status, wanted $$wanted$${item:+ with $$item failing}, log $$out/$$name.log"; failed=1; fi; \
	done; exit $$failed

# The synthesis hints name the new register by its RTL name, so flow/eco4_registers.txt gives the spare flop instead.
compact-eco4-equivalence: $(COMPACT_ECO4_FINAL).v eco4-synth
	@EQ_REGISTERS=flow/eco4_registers.txt $(COMPACT_MAKE) equivalence-of DESIGN=$(ECO4_DESIGN) SYNTH_DIR=$(ECO4_DIR)/synth \
	  EQ_NETLIST=$(COMPACT_ECO4_FINAL).v EQ_DIR=$(COMPACT_ECO4_DIR)/equivalence

# constraints and connections of the patched layout, before the changed nets are routed
compact-eco4-early: $(COMPACT_ECO4_DIR)/1_patch.def
	signoff run $(COMPACT_ECO4_CONFIG) -j $(NUM_CORES) -D stage=1_patch --early $< --out $(COMPACT_ECO4_DIR)/signoff/early

# The floorplan check on the fixed layout, each region held to its density in release 1.5's final layout, measured
# first by the same check, plus the spares' cap. The used spare flops of the list count as chain flops.
compact-eco4-floorplan-check: $(COMPACT_ECO4_FINAL).odb
	@source $(COMPACT_REAL)/tech/tech.sh && rm -f $(COMPACT_ECO4_DIR)/floorplan_start.txt && \
	env GRADE_SETTINGS=$(COMPACT_ECO3_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) STAGE_DB=$(COMPACT_ECO3_FINAL).odb NETLIST=$(ECO2_SYNTH) \
	  FLOORPLAN_FIGURES=$(COMPACT_ECO4_DIR)/floorplan_start.txt $(layout_tool) $(FLOORPLAN_CHECK) > $(COMPACT_ECO4_DIR)/floorplan_start.log 2>&1; \
	test $$(wc -l < $(COMPACT_ECO4_DIR)/floorplan_start.txt) -eq 4 \
	  || { echo "compact-eco4-floorplan-check: no region densities of the start, see $(COMPACT_ECO4_DIR)/floorplan_start.log"; exit 1; }
	@source $(COMPACT_REAL)/tech/tech.sh && status=0; \
	env GRADE_SETTINGS=$(COMPACT_ECO3_SETTINGS) LIMITS_TOML=$(COMPACT_LIMITS) STAGE_DB=$(COMPACT_ECO4_FINAL).odb NETLIST=$(ECO2_SYNTH) \
	  FLOORPLAN_BASELINE=$(COMPACT_ECO4_DIR)/floorplan_start.txt FLOORPLAN_USED_SPARES=$(ECO4_SPARES) \
	  $(layout_tool) $(FLOORPLAN_CHECK) > $(COMPACT_ECO4_DIR)/floorplan_check.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL|INFO)' $(COMPACT_ECO4_DIR)/floorplan_check.log | grep -v '^PASS scan chain'; \
	grep -q '^[0-9]* passed, 0 failed' $(COMPACT_ECO4_DIR)/floorplan_check.log && [ $$status -eq 0 ] \
	  || { echo "compact-eco4-floorplan-check: failed, log $(COMPACT_ECO4_DIR)/floorplan_check.log"; exit 1; }

# CI's steps of release 1.6 in one job: the fixed layout without its GDS, the spare check and its cases, equivalence
# with the patched RTL and the sign-off command's early check
compact-eco4-ci:
	@status=0; for step in compact-eco4-spares compact-eco4-spare-cases compact-eco4-equivalence compact-eco4-early; do \
	  start=$$SECONDS; if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; status=1; fi; \
	  echo "compact-eco4-ci: $$step $$result in $$((SECONDS - start)) s"; \
	done; exit $$status

# The project's checks on the fixed layout, on the 1.6 bench for power and reset blocking, then the spare check, the
# floorplan check, the views and the abstract against release 1.5's. SCAN_USED_SPARES reaches the scan check in its
# environment, as make exports a variable given on its command line.
compact-eco4-checks: compact-eco4 $(ECO4_DESIGN)
	@status=0; $(COMPACT_MAKE) own-checks CHECK_DIR=$(COMPACT_ECO4_CHECK_DIR) OWN_CHECKS="$(OWN_CHECKS) check-reset-block" \
	  OWN_CHECK_ARGS='CHECK_DIR=$(COMPACT_ECO4_CHECK_DIR) XPROP_SOURCES=$(COMPACT_ECO4_FINAL).v \
	  SCAN_NETLIST=$(COMPACT_ECO4_FINAL).v SCAN_USED_SPARES=$(ECO4_SPARES) SLVT_NETLIST=$(COMPACT_ECO4_FINAL).v \
	  GATING_NETLIST=$(COMPACT_ECO4_FINAL).v ROUTED=$(COMPACT_ECO4_FINAL) POWER_BENCH="$(ECO4_BENCH)" \
	  RESET_BLOCK_NETLIST=$(COMPACT_ECO4_FINAL).v RESET_BLOCK_BENCH="$(ECO4_BENCH)"' || status=1; \
	for step in compact-eco4-spares compact-eco4-floorplan-check compact-eco4-handoff compact-eco4-compare-lef \
	  compact-eco4-mask-layers; do \
	  echo "compact-eco4-checks: $$step"; $(MAKE) --no-print-directory $$step || { echo "compact-eco4-checks: $$step FAILED"; status=1; }; \
	done; \
	echo "compact-eco4-checks: own checks, spare and floorplan checks, views, abstract and mask layers ended with status $$status"; \
	exit $$status

# release 1.6 views, the abstract against release 1.5's own, the mask layers that changed, and a picture of the fix
COMPACT_ECO4_HANDOFF_DIR := $(COMPACT_ECO4_DIR)/handoff
COMPACT_ECO4_MASK_START := $(COMPACT_ECO3_FINAL).gds
.PHONY: compact-eco4-handoff compact-eco4-compare-lef compact-eco4-mask-layers compact-eco4-picture

compact-eco4-handoff: compact-eco4
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(COMPACT_ECO4_FINAL) HANDOFF_DIR=$(COMPACT_ECO4_HANDOFF_DIR) \
	  POWER_LOG=$(COMPACT_ECO4_CHECK_DIR)/power/power.log

# Release 1.5's abstract is written into a folder of release 1.6's own, since make signoff may run release 1.5's
# checks, which write its hand-off folder, beside these.
compact-eco4-compare-lef:
	@$(MAKE) --no-print-directory HANDOFF_FINAL=$(COMPACT_ECO3_FINAL) HANDOFF_DIR=$(COMPACT_ECO4_DIR)/start_handoff \
	  $(COMPACT_ECO4_DIR)/start_handoff/sge.lef
	$(call compare_lef,$(COMPACT_ECO4_DIR)/start_handoff/sge.lef,$(COMPACT_ECO4_HANDOFF_DIR)/sge.lef,compact-eco4-compare-lef)

# The list is a report for the mask order and judges nothing, so the step fails only when the comparison does not finish.
compact-eco4-mask-layers: $(COMPACT_ECO4_MASK_START) $(COMPACT_ECO4_FINAL).gds
	@echo "mask layers: $^ layer by layer, about 8 minutes, log $(COMPACT_ECO4_DIR)/mask_layers.log"
	@source $(COMPACT_REAL)/tech/tech.sh && test -f "$$KLAYOUT_TECH_FILE" \
	  || { echo "compact-eco4-mask-layers: no KLAYOUT_TECH_FILE from $(COMPACT_REAL)/tech/tech.sh"; exit 1; }; \
	rm -f $(COMPACT_ECO4_DIR)/mask_layers.txt; status=0; \
	python3 checks/mask_layers.py $^ $$KLAYOUT_TECH_FILE > $(COMPACT_ECO4_DIR)/mask_layers.txt \
	  2> $(COMPACT_ECO4_DIR)/mask_layers.log || status=$$?; \
	cat $(COMPACT_ECO4_DIR)/mask_layers.txt; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(COMPACT_ECO4_DIR)/mask_layers.txt | grep -q '^mask layers that differ: '; then \
	  tail -n 3 $(COMPACT_ECO4_DIR)/mask_layers.log; \
	  echo "compact-eco4-mask-layers: FAILED with exit $$status, no final list of differing layers"; exit 1; fi

compact-eco4-picture: $(COMPACT_ECO4_FINAL).def
	@mkdir -p $(COMPACT_ECO4_DIR)/pictures && rm -f $(COMPACT_ECO4_DIR)/pictures/eco4.png
	@source $(COMPACT_REAL)/tech/tech.sh && DEF=$(COMPACT_ECO4_FINAL).def ECO4_SPARES=$(ECO4_SPARES) \
	  ECO4_NETS=$(COMPACT_ECO4_DIR)/eco4_nets.txt PICTURE_DIR=$(COMPACT_ECO4_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash $(FLOW)/picture_eco4.tcl > $(COMPACT_ECO4_DIR)/pictures.log 2>&1
	@test -s $(COMPACT_ECO4_DIR)/pictures/eco4.png || { grep '^picture:' $(COMPACT_ECO4_DIR)/pictures.log; exit 1; }
	@echo "picture: $(COMPACT_ECO4_DIR)/pictures/eco4.png"
