# Clock latency of the final layouts

# The sessions reuse the flat design of the timing checks in checks/checks.mk, so that file is read first.
CLOCK_LATENCY_DIR ?= $(BUILD)/clock_latency
CLOCK_LATENCY_MODES := func func_swoff scan_shift
CLOCK_LATENCY_CORNERS := SS TT FF

.PHONY: clock-latency clock-latency-broken

# Measure both clocks in every mode at every corner
CLOCK_LATENCY_LOGS := $(foreach mode,$(CLOCK_LATENCY_MODES),$(foreach corner,$(CLOCK_LATENCY_CORNERS),\
  $(CLOCK_LATENCY_DIR)/$(mode)_$(corner).log))

$(CLOCK_LATENCY_DIR)/%.log: FORCE
	$(call flat_session,checks/clock_latency.tcl,$*,$(call session_sdc,$*),$(CHECK_FLAT_TOP_NETLIST))

clock-latency: $(CLOCK_LATENCY_LOGS)
	$(CHECK_PYTHON) checks/clock_latency_summary.py $(CLOCK_LATENCY_DIR) --modes $(CLOCK_LATENCY_MODES) \
	  --corners $(CLOCK_LATENCY_CORNERS) --stopped-modes func_swoff --report $(CHECK_TOP_REPORT) \
	  | tee $(CLOCK_LATENCY_DIR)/summary.txt

# Shut the domain clock gate in the functional mode, which leaves the partition's flip-flops unmeasured
$(CLOCK_LATENCY_DIR)/broken/gate_shut.sdc:
	@mkdir -p $(@D)
	printf 'source constraints/jessamine_pbuf.func.sdc\nset_case_analysis 0 [get_pins u_sw_clock_gate.u_icg/ENA]\n' > $@

$(CLOCK_LATENCY_DIR)/broken/func_SS.log: $(CLOCK_LATENCY_DIR)/broken/gate_shut.sdc FORCE
	$(call flat_session,checks/clock_latency.tcl,func_SS,$<,$(CHECK_FLAT_TOP_NETLIST))

clock-latency-broken: $(CLOCK_LATENCY_DIR)/broken/func_SS.log
	$(call check_broken,clock_latency,clock_latency,$(CHECK_PYTHON) checks/clock_latency_summary.py \
	  $(CLOCK_LATENCY_DIR)/broken --modes func --corners SS --stopped-modes func_swoff,clk is stopped at)

# Clock path to the latest flip-flop of each level, func at SS
# CLOCK_TRACE_BUILD names another build folder, whose layouts are timed with the flow's own extraction, so that
# releases are traced alike.
CLOCK_TRACE_BUILD ?= $(BUILD)
CLOCK_TRACE_DIR ?= $(BUILD)/clock_trace/$(subst /,_,$(CLOCK_TRACE_BUILD))

.PHONY: clock-trace
clock-trace:
	$(MAKE) --no-print-directory $(CLOCK_TRACE_DIR)/func_SS.log \
	  CHECK_FLAT_TOP_NETLIST=$(CLOCK_TRACE_BUILD)/layout/jessamine_pbuf/final.v \
	  CHECK_FLAT_SW_NETLIST=$(CLOCK_TRACE_BUILD)/layout/pbuf_sw/final.v \
	  CHECK_TOP_SPEF=$(CLOCK_TRACE_BUILD)/layout/jessamine_pbuf/final.spef \
	  CHECK_SW_SPEF=$(CLOCK_TRACE_BUILD)/layout/pbuf_sw/final.spef
	@grep -q '^result complete' $(CLOCK_TRACE_DIR)/func_SS.log \
	  || { tail -5 $(CLOCK_TRACE_DIR)/func_SS.log; echo "clock-trace: FAIL"; exit 1; }
	@grep '^latest\|^step' $(CLOCK_TRACE_DIR)/func_SS.log

$(CLOCK_TRACE_DIR)/func_SS.log: FORCE
	$(call flat_session,checks/clock_trace.tcl,func_SS,constraints/jessamine_pbuf.func.sdc,$(CHECK_FLAT_TOP_NETLIST))
