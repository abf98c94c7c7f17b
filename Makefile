# jessamine-pbuf

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
STAMP_DIR := $(BUILD)/stamps
SIGNOFF := signoff

include tools/tools.mk

# Content stamps
# A stamp lists the digests of a stage's inputs and the tool versions. It is rewritten only when that list
# changes, so a stage reruns when the content of an input changes and never for a date alone.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(1)); printf '%s\n' "$(TOOL_VERSIONS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Sources
TOP_FILES = $(shell python3 scripts/design_files.py design.json)
SW_FILES = $(shell python3 scripts/design_files.py designs/pbuf_sw.json)

# Synthesis of pbuf_sw
SW_SDC := constraints/pbuf_sw.func.sdc
SW_SYNTH_INPUTS = $(SW_FILES) $(SW_SDC) constraints/pbuf_environment.sdc constraints/pbuf_sw.boundary.sdc tools/synth.tcl

$(STAMP_DIR)/synth_pbuf_sw.sum: FORCE
	$(call write_stamp,$(SW_SYNTH_INPUTS))

$(SYNTH_DIR)/pbuf_sw.v: $(STAMP_DIR)/synth_pbuf_sw.sum
	@mkdir -p $(@D)
	printf '%s\n' $(SW_FILES) > $(SYNTH_DIR)/pbuf_sw.files
	$(call SYNTHESIZE,pbuf_sw,$(SYNTH_DIR),$(SYNTH_DIR)/pbuf_sw.files,$(SW_SDC),,) 2>&1 | tee $(SYNTH_DIR)/pbuf_sw.log

# Synthesis of the top, with pbuf_sw as a black box
# The box is timed by the slow view of pbuf_sw's final layout, so the partition is laid out first. The top is never
# synthesized against a guess, which would change its netlist once the view appeared.
TOP_SDC := constraints/jessamine_pbuf.func.sdc
SW_VIEW_SLOW := $(BUILD)/layout/pbuf_sw/views/pbuf_sw_SS.lib
TOP_SYNTH_INPUTS = $(TOP_FILES) $(TOP_SDC) constraints/pbuf_environment.sdc constraints/jessamine_pbuf.interfaces.sdc \
  constraints/jessamine_pbuf.crossings.sdc tools/synth.tcl $(SW_VIEW_SLOW)

$(STAMP_DIR)/synth_jessamine_pbuf.sum: FORCE | $(SW_VIEW_SLOW)
	$(call write_stamp,$(TOP_SYNTH_INPUTS))

$(SYNTH_DIR)/jessamine_pbuf.v: $(STAMP_DIR)/synth_jessamine_pbuf.sum
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $(SYNTH_DIR)/jessamine_pbuf.files
	$(call SYNTHESIZE,jessamine_pbuf,$(SYNTH_DIR),$(SYNTH_DIR)/jessamine_pbuf.files,$(TOP_SDC),pbuf_sw,$(SW_VIEW_SLOW)) 2>&1 | tee $(SYNTH_DIR)/jessamine_pbuf.log

.PHONY: synth
synth: $(SYNTH_DIR)/pbuf_sw.v $(SYNTH_DIR)/jessamine_pbuf.v

# Layout stages
-include flow/flow.mk
-include flow/handoff.mk

# Testbench runs outside sign-off, the tests of the clock gates' enables, the HOLD cases' faults and the arbiter tests
-include tb/tb.mk
-include tb/gate_tests.mk
-include tb/copy_checks.mk
-include tb/hold_cases.mk
-include tb/arb_tests.mk

# Netlist checks of the project's own
-include checks/checks.mk
-include checks/spare_cells.mk

# Protocol models
-include model/model.mk

# Proofs, path reports and clock figures of the final layouts
-include checks/mutant_proof.mk
-include tools/mutant_proof.mk
-include flow/closure.mk
-include flow/eco/closeup.mk
-include checks/clock_latency.mk

# Equivalence of the RTL with earlier releases, and the load enables' duty on the workloads
-include tools/rtl_equiv.mk
-include checks/enable_duty.mk

# Estimate of gating the partition's SRAM clocks, from a release run's build folder
-include checks/gating_estimate.mk

LEVELS := pbuf_sw jessamine_pbuf

# Sign-off configurations of the 1.2 GHz grade
CONFIG_pbuf_sw := pbuf_sw_1g2
CONFIG_jessamine_pbuf := jessamine_pbuf_1g2

# Sign-off bench on the sources
SIGNOFF_FUNCTION_CHECKS := lock,design,bench

.PHONY: bench $(addprefix bench-,$(LEVELS))
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$(CONFIG_$*).toml --only $(SIGNOFF_FUNCTION_CHECKS)

# Checks of the placed top
# The placed top fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
.PHONY: check-placed-jessamine_pbuf
check-placed-jessamine_pbuf: $(BUILD)/layout/jessamine_pbuf/placed.def
	LEVEL=jessamine_pbuf BUILD_DIR=$(BUILD)/layout/jessamine_pbuf THREADS=4 SDC_FILE=$(TOP_SDC) \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" BLOCK_LIBS="$(jessamine_pbuf_BLOCK_LIBS)" \
	  openroad -no_splash -exit scripts/check_placed.tcl

# Equivalence of the placed top with the RTL
PLACED_TOP := $(BUILD)/layout/jessamine_pbuf/placed.v

$(STAMP_DIR)/equiv_jessamine_pbuf.sum: FORCE | $(BUILD)/layout/jessamine_pbuf/placed.def
	$(call write_stamp,$(PLACED_TOP) $(SYNTH_DIR)/jessamine_pbuf.v $(TOP_FILES) tools/equiv.sh scripts/drop_output.py)

$(BUILD)/equiv/jessamine_pbuf/proved: $(STAMP_DIR)/equiv_jessamine_pbuf.sum
	$(call EQUIVALENCE,jessamine_pbuf,$(PLACED_TOP),$(SYNTH_DIR)/jessamine_pbuf.files,$(@D),pbuf_sw,$(SYNTH_DIR)/jessamine_pbuf.stages,$(SYNTH_DIR)/jessamine_pbuf.v)

.PHONY: equiv-jessamine_pbuf
equiv-jessamine_pbuf: $(BUILD)/equiv/jessamine_pbuf/proved

# Early sign-off of the constraints
# Each level is judged on the placed DEF where the flow has written one, else on its synthesized netlist.
.PHONY: early early-pbuf_sw early-jessamine_pbuf
early: early-pbuf_sw early-jessamine_pbuf

early-pbuf_sw: $(SYNTH_DIR)/pbuf_sw.v
	$(SIGNOFF) run signoff/$(CONFIG_pbuf_sw).toml --early $(or $(wildcard $(BUILD)/layout/pbuf_sw/placed.def),$<)

early-jessamine_pbuf: $(SYNTH_DIR)/jessamine_pbuf.v
	$(SIGNOFF) run signoff/$(CONFIG_jessamine_pbuf).toml --early $(or $(wildcard $(BUILD)/layout/jessamine_pbuf/placed.def),$<)

# Whole sign-off
# Both levels are rebuilt to GDS first, since the command builds nothing itself, and the partition before the
# top, whose synthesis reads the partition's slow view. The equivalence runs with earlier releases take their
# sources from the repository's history. A release first records the figures (SIGNOFF_FLAGS=--record), commits
# runs/signoff.csv and then runs again with SIGNOFF_FLAGS=--release, since a release compares its figures with
# the committed record.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: handoff-views pictures
	$(SIGNOFF) run signoff/$(CONFIG_pbuf_sw).toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/$(CONFIG_jessamine_pbuf).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory rtl-equiv rtl-equiv-broken gate-mutants arb-tests copy-checks spare-check spare-check-broken \
	  spare-cost spare-tie-trial
	$(MAKE) --no-print-directory -j4 handoff-check

# Continuous integration
CI_FUNCTION := $(SIGNOFF_FUNCTION_CHECKS),coverage,mutants
CI_STEPS := $(addprefix ci-function-,$(LEVELS)) gate-tests gate-mutants \
  copy-checks copy-checks-broken hold-cases-broken arb-tests \
  synth views-pbuf_sw place-jessamine_pbuf check-placed-jessamine_pbuf equiv-jessamine_pbuf $(addprefix early-,$(LEVELS)) \
  layout-ci check-chain-end-broken

.PHONY: ci $(addprefix ci-function-,$(LEVELS))
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$(CONFIG_$*).toml --only $(CI_FUNCTION)

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step FAILED in $$((SECONDS - start)) s, last lines of $(BUILD)/ci/$$step.log:"; \
	    tail -n 15 $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0
