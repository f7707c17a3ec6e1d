TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; eqcheck --version 2>&1; poppy --version 2>&1)

# Messages that stop a stage: an SDC line that fails or names nothing, a register that no clock reaches,
# and a port without a delay.
SYNTH_STOP := SDC-002|SDC-003|SDC-006
PNR_STOP := \[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing)

# synthesis, in $(SYNTH_DIR)
define run_synthesis
	@echo "synthesis: gatesyn tools/synth.tcl, log $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@cd $(CURDIR) && source $(TECH_DIR)/tech.sh && env RESULTS_DIR=$(SYNTH_DIR) REPORTS_DIR=$(SYNTH_DIR)/reports \
	  DESIGN_NAME=$(TOP) VERILOG_FILES="$(RTL)" VERILOG_TOP_PARAMS="$(TOP_PARAMS)" SDC_FILE=$(FUNC_SDC) \
	  MARGINS_TCL=$(MARGINS_TCL) NUM_CORES=$(NUM_CORES) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_STOP)' $(SYNTH_DIR)/synth.log; then echo "synthesis: constraints incomplete"; exit 1; fi
	@grep -E 'FLOW-04[0-4]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/reports/synth_figures.txt
endef

# options that only the place-and-route tool has: a skew bound for its tree
# builder, and buffer trees on nets held by case analysis (scan_en) in repair
CTS_ARGS := -max_skew 70
REPAIR_DESIGN_ARGS := -case_ports

# a layout script of flow/, in $(LAYOUT_DIR), with its log beside the results; for a check, its database and checks
define run_layout
	@echo "layout: laypnr $(1), log $(3)"
	@cd $(CURDIR) && source $(TECH_DIR)/tech.sh && env RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
	  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) MARGINS_TCL=$(MARGINS_TCL) \
	  FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(2) STAGE_CHECKS='$(4)' CTS_ARGS='$(CTS_ARGS)' REPAIR_DESIGN_ARGS='$(REPAIR_DESIGN_ARGS)' \
	  laypnr -exit -no_init -no_splash -threads $(NUM_CORES) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@if grep -E '$(PNR_STOP)' $(3); then echo "layout: constraints name what is not there"; exit 1; fi
endef

# files of the equivalence job, for the stamp of that stage
EQUIVALENCE_FILES := tools/eqcheck.yaml tools/eqcheck_job.tcl tools/reference.tcl

# equivalence of the placed netlist with the RTL, in $(EQ_DIR), which must be a real path
define run_equivalence
	@echo "equivalence: eqcheck of $(1), log $(EQ_DIR)/run.log"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@cd $(CURDIR) && source $(TECH_DIR)/tech.sh && env EQ_DIR=$(EQ_DIR) DESIGN_NAME=$(TOP) VERILOG_FILES="$(RTL)" \
	  VERILOG_TOP_PARAMS="$(TOP_PARAMS)" gatesyn tools/reference.tcl > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@source $(TECH_DIR)/tech.sh && tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(1) $(SYNTH_DIR)/stages $(TOP) $(NUM_CORES)
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

# simulator, four states and no timing, on a file list: $(call simulate,FILES,TOP)
simulate = poppy sim -nospecify --threads $(NUM_CORES) -f $(1) --top $(2)

# the place-and-route tool on a script of checks/, with the lists of tech.sh and NAME=VALUE pairs in its environment:
# $(call run_check,SCRIPT,LOG,NAME=VALUE ...). Its messages go to the log and the script's own lines to standard error.
# A check that starts the tool itself takes its command from layout_tool.
layout_tool = laypnr -exit -no_init -no_splash -threads $(NUM_CORES)
run_check = source $(TECH_DIR)/tech.sh && env $(3) $(layout_tool) $(1) > $(2) \
  || { status=$$?; grep -h '^Error' $(2); echo "log: $(2)"; exit $$status; }

# the simulator from a random start state, as sign-off's gate simulation starts, with the switching activity of one
# instance written as SAIF from a time on: $(call simulate_activity,FILES,TOP,INSTANCE). The check puts the file and
# the time in ps in place of SAIF_FILE and FROM_PS.
simulate_activity = poppy sim -nospecify --threads $(NUM_CORES) -initreg random:1 -f $(1) --top $(2) \
  --activity SAIF_FILE --activity-scope $(3) --activity-from FROM_PS
