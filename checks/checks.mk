# Netlist checks

SHELL := /bin/bash
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
CHECK_DIR ?= $(BUILD)/checks

include tools/checks.mk

# Netlists under check
CHECK_TOP_NETLIST ?= $(BUILD)/layout/jessamine_pbuf/final.v
CHECK_SW_NETLIST ?= $(BUILD)/layout/pbuf_sw/final.v
CHECK_SCAN_TOP_NETLIST ?= $(BUILD)/layout/jessamine_pbuf/final.v
CHECK_SCAN_SW_NETLIST ?= $(BUILD)/layout/pbuf_sw/final.v
CHECK_SLVT_INPUTS ?= $(CHECK_TOP_NETLIST) $(CHECK_SW_NETLIST)
CHECK_NETLISTS := $(CHECK_TOP_NETLIST) $(CHECK_SW_NETLIST)
CHECK_SCAN_NETLISTS := $(CHECK_SCAN_TOP_NETLIST) $(CHECK_SCAN_SW_NETLIST)

CHECK_PYTHON := python3
CHECK_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_MODELS := $(CHECK_DIR)/models/cells.v
CHECK_SIM_SOURCES := checks/sram_models.sv $(CHECK_MODELS) checks/power_model.sv checks/engine_driver.sv \
  checks/netlist_harness.sv

.PHONY: checks checks-broken check-clamps check-clamps-flat check-isolation check-reset-x check-scan-shift check-slvt
.PHONY: check-clamps-broken check-isolation-broken check-reset-x-broken check-scan-shift-broken check-slvt-broken
.PHONY: check-flat-timing check-clock-tree check-ir-sum check-outline
.PHONY: check-flat-timing-broken check-clock-tree-broken check-ir-sum-broken check-outline-broken
.PHONY: check-contact-width check-contact-width-broken

checks: check-clamps check-clamps-flat check-isolation check-reset-x check-scan-shift check-slvt \
  check-flat-timing check-clock-tree check-ir-sum check-outline check-contact-width
checks-broken: check-clamps-broken check-isolation-broken check-reset-x-broken check-scan-shift-broken check-slvt-broken \
  check-flat-timing-broken check-clock-tree-broken check-ir-sum-broken check-outline-broken check-contact-width-broken

# Run a simulation check and demand its verdict
# 1: check, 2: testbench, 3: netlists, 4: plusargs
define check_simulation
@mkdir -p $(CHECK_DIR)/$(1)
$(CHECK_PYTHON) checks/sim_probes.py $(CHECK_DIR)/$(1)/probes.svh $(3)
set -o pipefail; $(CHECK_SIMULATE) -I $(CHECK_DIR)/$(1) $(CHECK_SIM_SOURCES) checks/$(2).sv $(3) --top $(2) $(4) \
  2>&1 | tee $(CHECK_DIR)/$(1)/run.log
grep -q '^$(1): PASS$$' $(CHECK_DIR)/$(1)/run.log
endef

# Run a check on a broken input and demand that it fails for the expected reason
# 1: check, 2: log, 3: command, 4: pattern of the expected fault
define check_broken
@mkdir -p $(CHECK_DIR)/broken
@if $(3) > $(CHECK_DIR)/broken/$(2).log 2>&1; then \
  cat $(CHECK_DIR)/broken/$(2).log; echo "$(1): the broken input passed"; exit 1; fi
@if ! grep -qE '$(4)' $(CHECK_DIR)/broken/$(2).log; then grep '^FAIL' $(CHECK_DIR)/broken/$(2).log | head -n 3; \
  echo "$(1): failed on the broken input for another reason"; exit 1; fi
@grep -E '$(4)' $(CHECK_DIR)/broken/$(2).log | head -n 3
@grep -q '^$(1): FAIL$$' $(CHECK_DIR)/broken/$(2).log
@echo "$(1): failed on the broken input, as it must"
endef

# Kit cell models for every Vt flavour
$(CHECK_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) checks/cell_models.py $@

# Clamps, with the partition as a block
check-clamps: $(CHECK_NETLISTS)
	$(CHECK_PYTHON) checks/clamp_nets.py $(CHECK_NETLISTS)

# Clamps, on one flat netlist of both levels
$(CHECK_DIR)/flat/jessamine_pbuf.v: $(CHECK_NETLISTS)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(wildcard $(CHECK_LIBRARY)/asap7sc7p5t_*VT_TT_*.lib*) \
	  $(CHECK_LIBRARY)/fakeram_256x128.lib $(CHECK_LIBRARY)/fakeram7_256x32.lib,read_liberty -lib $(lib);) \
	  read_verilog $(CHECK_NETLISTS); hierarchy -top jessamine_pbuf; flatten; write_verilog -noattr $@"

check-clamps-flat: $(CHECK_DIR)/flat/jessamine_pbuf.v
	$(CHECK_PYTHON) checks/clamp_nets.py $<

check-clamps-broken: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_DIR)/broken
	$(CHECK_PYTHON) checks/break_clamp.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/broken/removed.v --how remove
	$(call check_broken,clamp_nets,removed,$(CHECK_PYTHON) checks/clamp_nets.py $(CHECK_DIR)/broken/removed.v \
	  $(CHECK_SW_NETLIST),unclamped load)
	$(CHECK_PYTHON) checks/break_clamp.py $(CHECK_TOP_NETLIST) $(CHECK_DIR)/broken/opened.v --how open
	$(call check_broken,clamp_nets,opened,$(CHECK_PYTHON) checks/clamp_nets.py $(CHECK_DIR)/broken/opened.v \
	  $(CHECK_SW_NETLIST),tied to 1)

# Isolation with the domain off
check-isolation: $(CHECK_NETLISTS) $(CHECK_MODELS)
	$(call check_simulation,isolation,isolation_tb,$(CHECK_NETLISTS))

check-isolation-broken: $(CHECK_NETLISTS) $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/isolation
	$(CHECK_PYTHON) checks/sim_probes.py $(CHECK_DIR)/isolation/probes.svh $(CHECK_NETLISTS)
	$(call check_broken,isolation,isolation,$(CHECK_SIMULATE) -I $(CHECK_DIR)/isolation $(CHECK_SIM_SOURCES) \
	  checks/isolation_tb.sv $(CHECK_NETLISTS) --top isolation_tb +stuck_enable,clamp outputs not 0)

# Outputs after power-on reset
check-reset-x: $(CHECK_NETLISTS) $(CHECK_MODELS)
	$(call check_simulation,reset_x,reset_x_tb,$(CHECK_NETLISTS))

check-reset-x-broken: $(CHECK_NETLISTS) $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/reset_x
	$(CHECK_PYTHON) checks/sim_probes.py $(CHECK_DIR)/reset_x/probes.svh $(CHECK_NETLISTS)
	$(call check_broken,reset_x,reset_x,$(CHECK_SIMULATE) -I $(CHECK_DIR)/reset_x $(CHECK_SIM_SOURCES) \
	  checks/reset_x_tb.sv $(CHECK_NETLISTS) --top reset_x_tb +skip_clear,rsp_valid is unknown)

# Scan shift through every chain
check-scan-shift: $(CHECK_SCAN_NETLISTS) $(CHECK_MODELS)
	$(call check_simulation,scan_shift,scan_shift_tb,$(CHECK_SCAN_NETLISTS))

check-scan-shift-broken: $(CHECK_SCAN_NETLISTS) $(CHECK_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_shift
	$(CHECK_PYTHON) checks/sim_probes.py $(CHECK_DIR)/scan_shift/probes.svh $(CHECK_SCAN_NETLISTS)
	$(call check_broken,scan_shift,scan_shift,$(CHECK_SIMULATE) -I $(CHECK_DIR)/scan_shift $(CHECK_SIM_SOURCES) \
	  checks/scan_shift_tb.sv $(CHECK_SCAN_NETLISTS) --top scan_shift_tb +drop_request,chain 1[01] did not return)

# SLVT share
check-slvt: $(CHECK_SLVT_INPUTS)
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_SLVT_INPUTS)

check-slvt-broken: $(CHECK_SW_NETLIST)
	@mkdir -p $(CHECK_DIR)/broken
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(CHECK_SW_NETLIST) > $(CHECK_DIR)/broken/slvt.v
	$(call check_broken,slvt_share,slvt,$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_DIR)/broken/slvt.v,against at most)

# Layouts and sign-off results under check
# A % in a parasitics path stands for the corner.
CHECK_FLAT_TOP_NETLIST ?= $(BUILD)/layout/jessamine_pbuf/final.v
CHECK_FLAT_SW_NETLIST ?= $(BUILD)/layout/pbuf_sw/final.v
CHECK_TOP_SPEF ?= $(BUILD)/signoff/jessamine_pbuf_1g2/parasitics/%.spef
CHECK_SW_SPEF ?= $(BUILD)/signoff/pbuf_sw_1g2/parasitics/%.spef
CHECK_TOP_REPORT ?= $(BUILD)/signoff/jessamine_pbuf_1g2/report.json
CHECK_SW_REPORT ?= $(BUILD)/signoff/pbuf_sw_1g2/report.json
CHECK_TOP_DEF ?= $(BUILD)/layout/jessamine_pbuf/final.def
CHECK_SW_DEF ?= $(BUILD)/layout/pbuf_sw/final.def
CHECK_SW_LEF ?= $(BUILD)/layout/pbuf_sw/pbuf_sw.lef

CHECK_MODES := func func_swoff scan_shift
CHECK_TIMING_CORNERS := SS FF
CHECK_CLOCK_CORNERS := SS TT FF
CHECK_TIMER := sta -no_splash -exit -threads 2
CHECK_LAYOUT_READER := openroad -no_splash -exit

# Split a session name into mode and corner
session_corner = $(lastword $(subst _, ,$(1)))
session_mode = $(patsubst %_$(call session_corner,$(1)),%,$(1))
session_sdc = constraints/jessamine_pbuf.$(call session_mode,$(1)).sdc

# Run one timer session on the flat design of both levels
# A session that stops early leaves no complete mark in its log, so the summary fails it.
# 1: script, 2: session, 3: SDC, 4: top netlist
define flat_session
@mkdir -p $(@D)
@echo "$(notdir $(basename $(1))): $(call session_mode,$(2)) at $(call session_corner,$(2))"
@LEVEL=jessamine_pbuf BUILD_DIR=$(CHECK_DIR) MODE=$(call session_mode,$(2)) CORNER=$(call session_corner,$(2)) \
  CLOCK=clk SDC_FILE=$(3) TOP_NETLIST=$(4) SW_NETLIST=$(CHECK_FLAT_SW_NETLIST) \
  TOP_SPEF=$(subst %,$(call session_corner,$(2)),$(CHECK_TOP_SPEF)) \
  SW_SPEF=$(subst %,$(call session_corner,$(2)),$(CHECK_SW_SPEF)) \
  $(CHECK_TIMER) $(1) > $@ 2>&1 || echo "FAIL: the timer exited with status $$?" >> $@
endef

# Flat timing of every mode at the slow and fast corners
FLAT_TIMING_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_TIMING_CORNERS),\
  $(CHECK_DIR)/flat_timing/$(mode)_$(corner).log))

$(CHECK_DIR)/flat_timing/%.log: FORCE
	$(call flat_session,checks/flat_timing.tcl,$*,$(call session_sdc,$*),$(CHECK_FLAT_TOP_NETLIST))

check-flat-timing: $(FLAT_TIMING_LOGS)
	$(CHECK_PYTHON) checks/flat_timing_summary.py $(CHECK_DIR)/flat_timing --modes $(CHECK_MODES) \
	  --corners $(CHECK_TIMING_CORNERS) --report $(CHECK_TOP_REPORT)

# Ask for 400 ps of setup uncertainty on the core clock, more than any path has to spare
$(CHECK_DIR)/broken/uncertain.sdc:
	@mkdir -p $(@D)
	printf 'source constraints/jessamine_pbuf.func.sdc\nset_clock_uncertainty -setup 400 [get_clocks clk]\n' > $@

$(CHECK_DIR)/broken/flat_timing/func_SS.log: $(CHECK_DIR)/broken/uncertain.sdc FORCE
	$(call flat_session,checks/flat_timing.tcl,func_SS,$<,$(CHECK_FLAT_TOP_NETLIST))

check-flat-timing-broken: $(CHECK_DIR)/broken/flat_timing/func_SS.log
	$(call check_broken,flat_timing,flat_timing,$(CHECK_PYTHON) checks/flat_timing_summary.py \
	  $(CHECK_DIR)/broken/flat_timing --modes func --corners SS,func SS: setup slack -)

# Clock insertion, skew and clock slew of every mode at every corner
CLOCK_TREE_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),\
  $(CHECK_DIR)/clock_tree/$(mode)_$(corner).log))

$(CHECK_DIR)/clock_tree/%.log: FORCE
	$(call flat_session,checks/clock_tree.tcl,$*,$(call session_sdc,$*),$(CHECK_FLAT_TOP_NETLIST))

check-clock-tree: $(CLOCK_TREE_LOGS)
	$(CHECK_PYTHON) checks/clock_tree_summary.py $(CHECK_DIR)/clock_tree --modes $(CHECK_MODES) \
	  --corners $(CHECK_CLOCK_CORNERS) --max-insertion 350 --max-skew 80 --stopped-modes func_swoff

# Drive the core clock tree from a hold buffer in place of its root buffer
$(CHECK_DIR)/broken/weak_root.v: FORCE
	@mkdir -p $(@D)
	grep -q 'BUFx16f_ASAP7_75t_SL clkbuf_0_clk ' $(CHECK_FLAT_TOP_NETLIST)
	sed 's/BUFx16f_ASAP7_75t_SL clkbuf_0_clk /HB1xp67_ASAP7_75t_R clkbuf_0_clk /' $(CHECK_FLAT_TOP_NETLIST) > $@

# Limit the clock path slew to 60 ps, below what the SRAM clock buffers give at the slow corner
$(CHECK_DIR)/broken/clock_slew.sdc:
	@mkdir -p $(@D)
	printf 'source constraints/jessamine_pbuf.func.sdc\nset_max_transition -clock_path 60 [get_clocks clk]\n' > $@

$(CHECK_DIR)/broken/weak_root/func_SS.log: $(CHECK_DIR)/broken/weak_root.v FORCE
	$(call flat_session,checks/clock_tree.tcl,func_SS,constraints/jessamine_pbuf.func.sdc,$<)

$(CHECK_DIR)/broken/clock_slew/func_SS.log: $(CHECK_DIR)/broken/clock_slew.sdc FORCE
	$(call flat_session,checks/clock_tree.tcl,func_SS,$<,$(CHECK_FLAT_TOP_NETLIST))

check-clock-tree-broken: $(CHECK_DIR)/broken/weak_root/func_SS.log $(CHECK_DIR)/broken/clock_slew/func_SS.log
	$(call check_broken,clock_tree,weak_root,$(CHECK_PYTHON) checks/clock_tree_summary.py \
	  $(CHECK_DIR)/broken/weak_root --modes func --corners SS,insertion delay)
	$(call check_broken,clock_tree,clock_slew,$(CHECK_PYTHON) checks/clock_tree_summary.py \
	  $(CHECK_DIR)/broken/clock_slew --modes func --corners SS,clock pins over their slew limit)

# IR drop of both levels added per rail
# The limit is 3% at 1.25 times the streaming power, which is 2.4% at the workload's power.
check-ir-sum:
	$(CHECK_PYTHON) checks/ir_sum.py --top $(CHECK_TOP_REPORT) --partition $(CHECK_SW_REPORT) --limit 2.4

check-ir-sum-broken:
	@mkdir -p $(CHECK_DIR)/broken
	$(CHECK_PYTHON) checks/break_report.py $(CHECK_SW_REPORT) $(CHECK_DIR)/broken/ir_raised.json --raise VDD_SW 2.5
	$(call check_broken,ir_sum,ir_raised,$(CHECK_PYTHON) checks/ir_sum.py --top $(CHECK_TOP_REPORT) \
	  --partition $(CHECK_DIR)/broken/ir_raised.json --limit 2.4,VDD_SW drops)
	$(CHECK_PYTHON) checks/break_report.py $(CHECK_SW_REPORT) $(CHECK_DIR)/broken/ir_removed.json --remove VSS
	$(call check_broken,ir_sum,ir_removed,$(CHECK_PYTHON) checks/ir_sum.py --top $(CHECK_TOP_REPORT) \
	  --partition $(CHECK_DIR)/broken/ir_removed.json --limit 2.4,no drop figure for VSS)

# Die aspect and flat utilization of the final layouts
OUTLINE = LEVEL=jessamine_pbuf BUILD_DIR=$(CHECK_DIR) DEF_FILE=$(1) PARTITION_DEF_FILE=$(CHECK_SW_DEF) \
  PARTITION_LEF=$(CHECK_SW_LEF) $(CHECK_LAYOUT_READER) checks/outline.tcl

check-outline:
	$(call OUTLINE,$(CHECK_TOP_DEF))

# Cut the die to 140 um high, which gives an aspect of 1.79
check-outline-broken:
	@mkdir -p $(CHECK_DIR)/broken
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \)/DIEAREA ( 0 0 ) ( \1 140000 )/' $(CHECK_TOP_DEF) \
	  > $(CHECK_DIR)/broken/short_die.def
	$(call check_broken,outline,outline,$(call OUTLINE,$(CHECK_DIR)/broken/short_die.def),FAIL: aspect)

# Release 1.4's layout, built from its own commit, holds 50.6% of its die and must fail the band
# Name its build folder: make check-outline-earlier OUTLINE_EARLIER_BUILD=/path/to/build
OUTLINE_EARLIER_BUILD ?=

.PHONY: check-outline-earlier
check-outline-earlier:
	@test -n "$(OUTLINE_EARLIER_BUILD)" || { echo "outline: name release 1.4's build folder in OUTLINE_EARLIER_BUILD"; exit 1; }
	$(call check_broken,outline,earlier,LEVEL=jessamine_pbuf BUILD_DIR=$(CHECK_DIR) \
	  DEF_FILE=$(OUTLINE_EARLIER_BUILD)/eco2/layout/final.def \
	  PARTITION_DEF_FILE=$(OUTLINE_EARLIER_BUILD)/layout/pbuf_sw/final.def \
	  PARTITION_LEF=$(OUTLINE_EARLIER_BUILD)/layout/pbuf_sw/pbuf_sw.lef $(CHECK_LAYOUT_READER) checks/outline.tcl,FAIL: utilization)

# Cell contacts with M1 beside all four sides, over the whole of both levels' final layouts
# The deck's contact rule (V0.M1.AUX.3) is one that the router does not know, and sign-off's deck runs
# on a sample of the die's windows.
CHECK_SW_GDS ?= $(BUILD)/layout/pbuf_sw/final.gds
CHECK_TOP_GDS ?= $(BUILD)/layout/jessamine_pbuf/final.gds
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
CONTACT_WIDTH = $(CHECK_LAYOUT_PYTHON) checks/contact_width.py $(1) --top $(2) $(3) \
  $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef))

check-contact-width:
	@mkdir -p $(CHECK_DIR)/contact_width
	$(call CONTACT_WIDTH,$(CHECK_SW_GDS),pbuf_sw,--def $(CHECK_SW_DEF) --report $(CHECK_DIR)/contact_width/pbuf_sw.rpt)
	$(call CONTACT_WIDTH,$(CHECK_TOP_GDS),jessamine_pbuf,--def $(CHECK_TOP_DEF) \
	  --report $(CHECK_DIR)/contact_width/jessamine_pbuf.rpt)

# Draw M1 round one contact of the partition's layout
check-contact-width-broken:
	@mkdir -p $(CHECK_DIR)/broken
	$(CHECK_LAYOUT_PYTHON) checks/break_contact.py $(CHECK_SW_GDS) $(CHECK_DIR)/broken/contact.gds --top pbuf_sw \
	  --near 24.3,44.0
	$(call check_broken,contact_width,contact,$(call CONTACT_WIDTH,$(CHECK_DIR)/broken/contact.gds,pbuf_sw,),^contact .[0-9])
