# SRAM clock gating estimate for the partition

# GATING_BUILD is the build folder of a release run, which is only read. Everything is written under GATING_DIR.
GATING_BUILD ?= $(BUILD)
GATING_DIR ?= $(BUILD)/gating_estimate
GATING_REV ?= HEAD
GATING_RUN ?= $(notdir $(abspath $(GATING_BUILD)))
GATING_TIMER := sta -no_splash -exit -threads 4

GATING_TOP_NETLIST ?= $(GATING_BUILD)/layout/jessamine_pbuf/final.v
GATING_SW_NETLIST ?= $(GATING_BUILD)/layout/pbuf_sw/final.v
GATING_TOP_SIGNOFF ?= $(GATING_BUILD)/signoff/jessamine_pbuf_1g2
GATING_SW_SIGNOFF ?= $(GATING_BUILD)/signoff/pbuf_sw_1g2
GATING_CORNERS := SS TT FF
GATING_TRIAL_CORNERS := SS FF
GATING_INPUTS = $(GATING_TOP_NETLIST) $(GATING_SW_NETLIST) \
  $(foreach corner,$(GATING_CORNERS),$(GATING_TOP_SIGNOFF)/parasitics/$(corner).spef \
    $(GATING_SW_SIGNOFF)/parasitics/$(corner).spef) \
  $(GATING_TOP_SIGNOFF)/report.json $(GATING_SW_SIGNOFF)/report.json \
  $(GATING_TOP_SIGNOFF)/power/instances.tsv $(GATING_SW_SIGNOFF)/activity/activity.tcl \
  $(GATING_SW_SIGNOFF)/timing/func/FF/sta.tsv

.PHONY: gating-estimate gating-estimate-broken

# Refuse to start without every input, and note the inputs and revision used
# The note is rewritten only when it changes, so a rerun on the same release reuses what is already made.
$(GATING_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@for input in $(GATING_INPUTS); do \
	  if [ ! -r $$input ]; then echo "gating_estimate: FAIL, missing input $$input"; exit 1; fi; \
	done
	@revision=$$(git rev-parse --verify --quiet '$(GATING_REV)^{commit}') || \
	  { echo "gating_estimate: FAIL, $(GATING_REV) is no revision"; exit 1; }; \
	{ echo "build $(abspath $(GATING_BUILD))"; echo "revision $$revision"; \
	  stat -L -c 'input %n %s %Y' $(abspath $(GATING_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "gating_estimate: inputs changed"; fi

# Power by group, unit and SRAM of the release
$(GATING_DIR)/power/power_breakdown.csv: $(GATING_DIR)/inputs.txt scripts/power_breakdown.py
	@echo "gating_estimate: power breakdown of $(GATING_BUILD)"
	$(MAKE) --no-print-directory power-breakdown BUILD=$(GATING_BUILD) POWER_RUN=$(GATING_RUN) \
	  POWER_TABLES=$(GATING_DIR)/power/power_breakdown.rst

# Enable duty of the release's RTL on both benches
$(GATING_DIR)/enable_duty/summary.txt: $(GATING_DIR)/inputs.txt checks/enable_duty.mk checks/enable_duty.sv \
  checks/enable_duty.py
	@echo "gating_estimate: enable duty of $(GATING_REV)"
	$(MAKE) --no-print-directory -f checks/enable_duty.mk enable-duty DUTY_DIR=$(GATING_DIR)/enable_duty \
	  DUTY_REV=$$(sed -n 's/^revision //p' $(GATING_DIR)/inputs.txt)

# Run one timer session: 1 script, 2 corner, 3 further settings
# A failed session leaves its log as .part and stops the run.
define gating_session
@mkdir -p $(@D)
@echo "gating_estimate: $(notdir $(basename $@))"
@$(3) LEVEL=jessamine_pbuf BUILD_DIR=$(@D) MODE=func CORNER=$(2) CLOCK=clk \
  SDC_FILE=constraints/jessamine_pbuf.func.sdc TOP_NETLIST=$(GATING_TOP_NETLIST) SW_NETLIST=$(GATING_SW_NETLIST) \
  TOP_SPEF=$(GATING_TOP_SIGNOFF)/parasitics/$(2).spef SW_SPEF=$(GATING_SW_SIGNOFF)/parasitics/$(2).spef \
  $(GATING_TIMER) $(1) > $@.part 2>&1 || \
  { grep -E '^(FAIL|Error)' $@.part || tail -n 5 $@.part; \
    echo "gating_estimate: FAIL, the session stopped, see $@.part"; exit 1; }
@mv $@.part $@
endef

GATING_FLAT_INPUTS = $(GATING_DIR)/inputs.txt checks/flat_design.tcl flow/settings.tcl constraints/jessamine_pbuf.func.sdc

$(GATING_DIR)/timer/sram_paths_%.log: checks/gating_estimate/sram_paths.tcl $(GATING_FLAT_INPUTS)
	$(call gating_session,$<,$*,)

$(GATING_DIR)/timer/gate_place_%.log: checks/gating_estimate/gate_trial.tcl $(GATING_FLAT_INPUTS)
	$(call gating_session,$<,$*,GATE_PLACE=place)

$(GATING_DIR)/timer/gate_behind_%.log: checks/gating_estimate/gate_trial.tcl $(GATING_FLAT_INPUTS)
	$(call gating_session,$<,$*,GATE_PLACE=behind)

$(GATING_DIR)/timer/clock_cells_%.log: checks/gating_estimate/sram_clock_cells.tcl $(GATING_DIR)/timer/sram_paths_%.log
	$(call gating_session,$<,$*,DRIVER_LOG=$(word 2,$^) ACTIVITY_FILE=$(GATING_SW_SIGNOFF)/activity/activity.tcl)

GATING_LOGS := $(foreach corner,$(GATING_CORNERS),$(GATING_DIR)/timer/sram_paths_$(corner).log \
    $(GATING_DIR)/timer/clock_cells_$(corner).log) \
  $(foreach corner,$(GATING_TRIAL_CORNERS),$(GATING_DIR)/timer/gate_place_$(corner).log \
    $(GATING_DIR)/timer/gate_behind_$(corner).log)

# Figures of the estimate
GATING_SUMMARY = python3 checks/gating_estimate/summary.py --power $(GATING_DIR)/power/power_breakdown.csv \
  --duty $(GATING_DIR)/enable_duty/summary.txt --top-report $(GATING_TOP_SIGNOFF)/report.json \
  --partition-report $(GATING_SW_SIGNOFF)/report.json --top-instances $(GATING_TOP_SIGNOFF)/power/instances.tsv \
  --partition-timing $(GATING_SW_SIGNOFF)/timing/func/FF/sta.tsv

$(GATING_DIR)/summary.txt: checks/gating_estimate/summary.py $(GATING_DIR)/power/power_breakdown.csv \
  $(GATING_DIR)/enable_duty/summary.txt $(GATING_LOGS)
	$(GATING_SUMMARY) --timer $(GATING_DIR)/timer > $@.part || \
	  { cat $@.part; echo "gating_estimate: FAIL, see $@.part"; exit 1; }
	@mv $@.part $@

# Each session takes four threads, so the sessions run one at a time.
.NOTPARALLEL: gating-estimate $(GATING_DIR)/summary.txt
gating-estimate: $(GATING_DIR)/summary.txt
	@cat $<

# Run on two broken inputs and demand that each fails for its own reason
# The first run lacks the partition's netlist. The second reads a copy of the sessions in which one result
# carries a unit after its number.
GATING_BROKEN := $(GATING_DIR)/broken

gating-estimate-broken: $(GATING_DIR)/summary.txt
	@mkdir -p $(GATING_BROKEN)/timer
	@if $(MAKE) --no-print-directory gating-estimate GATING_DIR=$(GATING_BROKEN)/run \
	    GATING_SW_NETLIST=$(GATING_BROKEN)/missing/final.v > $(GATING_BROKEN)/run.log 2>&1; then \
	  cat $(GATING_BROKEN)/run.log; echo "gating_estimate: the run without a netlist passed"; exit 1; fi
	grep -E '^gating_estimate: FAIL, missing input .*broken/missing/final.v' $(GATING_BROKEN)/run.log
	cp $(GATING_LOGS) $(GATING_BROKEN)/timer
	sed -i 's/^result trial 4 \([-0-9.]*\) /result trial 4 \1ps /' $(GATING_BROKEN)/timer/gate_behind_FF.log
	@if $(GATING_SUMMARY) --timer $(GATING_BROKEN)/timer > $(GATING_BROKEN)/summary.log 2>&1; then \
	  cat $(GATING_BROKEN)/summary.log; echo "gating_estimate: the summary with an unreadable result passed"; exit 1; fi
	grep -E "^FAIL: .*gate_behind_FF.log: cannot read '[-0-9.]+ps' as a number" $(GATING_BROKEN)/summary.log
	@echo "gating_estimate: both broken inputs failed, as they must"
