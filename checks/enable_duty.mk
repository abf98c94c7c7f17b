# Load enable duty on the RTL

SHELL := /bin/bash

DUTY_DIR ?= build/enable_duty
DUTY_REV ?= HEAD
DUTY_MONITOR ?= checks/enable_duty.sv
DUTY_TOP_ARGS ?= +test=workload
DUTY_SW_ARGS ?= +seed=1
DUTY_PYTHON ?= python3

# Compile and start as the bench runs do, with unknown values drawn at random
DUTY_VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --x-assign unique --x-initial unique
DUTY_START := +period_ns=0.8333 +verilator+seed+1 +verilator+rand+reset+1 +verilator+quiet
DUTY_MODELS := tb/pbuf_kit_models.sv tb/fakeram_256x128.sv

.PHONY: FORCE enable-duty enable-duty-top enable-duty-partition enable-duty-broken
FORCE:

# Build one bench with the monitor bound in, and run it: 1 run name, 2 design file, 3 plusargs
# The sources come from the revision DUTY_REV, so that edits in the working tree do not reach the figures.
define duty_run
@echo "enable_duty: exporting $(DUTY_REV) for the $(1) run"
rm -rf $(DUTY_DIR)/$(1)
mkdir -p $(DUTY_DIR)/$(1)/source
git archive $(DUTY_REV) rtl tb design.json designs | tar -x -C $(DUTY_DIR)/$(1)/source
cd $(DUTY_DIR)/$(1)/source && \
  top=$$($(DUTY_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(2)) && \
  rtl=$$($(DUTY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)) && \
  bench=$$($(DUTY_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(2)) && \
  echo "enable_duty: building $$top" && \
  models="$(DUTY_MODELS) $$(find tb -name fakeram7_256x32.sv)" && \
  { $(DUTY_VERILATE) --top-module $$top --Mdir $(abspath $(DUTY_DIR)/$(1)/obj) -o bench $$models $$rtl $$bench \
      $(abspath $(DUTY_MONITOR)) > $(abspath $(DUTY_DIR)/$(1)/build.log) 2>&1 || \
    { grep -E '^%Error' $(abspath $(DUTY_DIR)/$(1)/build.log) | head -n 10; \
      echo "enable_duty: FAIL, the $(1) bench did not build"; exit 1; } }
@echo "enable_duty: running the $(1) bench with $(3)"
$(DUTY_DIR)/$(1)/obj/bench $(3) $(DUTY_START) > $(DUTY_DIR)/$(1)/run.log 2>&1 || \
  { status=$$?; tail -n 20 $(DUTY_DIR)/$(1)/run.log; \
    echo "enable_duty: FAIL, the $(1) simulation exited with status $$status"; exit 1; }
endef

# Tabulate and judge: 1 options of the summary
define duty_summary
set -o pipefail; $(DUTY_PYTHON) checks/enable_duty.py $(1) | tee $(DUTY_DIR)/summary.txt
endef

$(DUTY_DIR)/top/run.log: FORCE
	$(call duty_run,top,design.json,$(DUTY_TOP_ARGS))

$(DUTY_DIR)/partition/run.log: FORCE
	$(call duty_run,partition,designs/pbuf_sw.json,$(DUTY_SW_ARGS))

enable-duty: $(DUTY_DIR)/top/run.log $(DUTY_DIR)/partition/run.log
	$(call duty_summary,--top $(DUTY_DIR)/top/run.log --partition $(DUTY_DIR)/partition/run.log)

enable-duty-top: $(DUTY_DIR)/top/run.log
	$(call duty_summary,--top $(DUTY_DIR)/top/run.log)

enable-duty-partition: $(DUTY_DIR)/partition/run.log
	$(call duty_summary,--partition $(DUTY_DIR)/partition/run.log)

# Run on two broken inputs and demand that each fails for its own reason
# A watchdog of 2000 cycles stops the workload, so the bench prints no BENCH PASS. A monitor that names a pin
# the SRAM wrapper lacks must stop the build.
DUTY_BROKEN_MONITOR := $(DUTY_DIR)/broken/enable_duty_wrong_path.sv

enable-duty-broken:
	@mkdir -p $(DUTY_DIR)/broken
	@if $(MAKE) --no-print-directory -f checks/enable_duty.mk enable-duty-top DUTY_DIR=$(DUTY_DIR)/broken/bench \
	    DUTY_TOP_ARGS='+test=workload +watchdog=2000' > $(DUTY_DIR)/broken/bench.log 2>&1; then \
	  cat $(DUTY_DIR)/broken/bench.log; echo "enable_duty: the stopped bench passed"; exit 1; fi
	grep -E '^FAIL .*no BENCH PASS' $(DUTY_DIR)/broken/bench.log
	sed 's/u_sram\.u_macro\.ce_in/u_sram.u_macro.ce/g' $(DUTY_MONITOR) > $(DUTY_BROKEN_MONITOR)
	@if $(MAKE) --no-print-directory -f checks/enable_duty.mk enable-duty-top DUTY_DIR=$(DUTY_DIR)/broken/path \
	    DUTY_MONITOR=$(DUTY_BROKEN_MONITOR) > $(DUTY_DIR)/broken/path.log 2>&1; then \
	  cat $(DUTY_DIR)/broken/path.log; echo "enable_duty: the monitor with a wrong path passed"; exit 1; fi
	grep -E "^%Error.*Can't find definition of 'ce'" $(DUTY_DIR)/broken/path.log | head -n 2
	grep -E 'FAIL, the top bench did not build' $(DUTY_DIR)/broken/path.log
	@echo "enable_duty: both broken inputs failed, as they must"
