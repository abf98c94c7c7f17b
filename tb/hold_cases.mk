# HOLD cases on broken register files

ifndef BENCH_VERILATE
include tb/tb.mk
endif

HOLD_DIR ?= build/hold_cases
HOLD_RTL = $(patsubst rtl/%,$(HOLD_DIR)/rtl/%,$(BENCH_RTL))

# The cases run in these two entries of the bench, taken with their plusargs
hold_run = $(shell python3 -c 'import json, sys; print(next((a for a in json.load(open("design.json"))["bench"]["plusargs"] \
  if a.split()[0] == sys.argv[1]), ""))' $(1))
HOLD_POWER_RUN = $(call hold_run,+test=power)
HOLD_RESETS_RUN = $(call hold_run,+test=resets)

# One scratch register file holds six faults, each switched on by its own plusarg, to avoid a build per fault.
# No plusarg name may begin another, because a plusarg test matches on the beginning of the name. The fault
# that keeps HOLD through a core reset still clears it under presetn, since a HOLD left unknown from power-on
# would fail every earlier check of the run.
$(HOLD_DIR)/rtl/.patched: $(BENCH_RTL) scripts/replace_text.py tb/hold_cases.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	python3 scripts/replace_text.py $(@D)/pbuf_regs.sv $(@D)/pbuf_regs.sv --replace \
	  'hold_q <= 1' 'hold_q <= $$test$$plusargs("break_hold_reset") ? hold_q && apb_alive : 1'
	python3 scripts/replace_text.py $(@D)/pbuf_regs.sv $(@D)/pbuf_regs.sv --replace \
	  'if (!rst_n || hold_q) begin' \
	  'if (!rst_n || (hold_q && !$$test$$plusargs("break_hold_pulses") && (pwr_state == 3 || !$$test$$plusargs("break_hold_off_on")))) begin'
	python3 scripts/replace_text.py $(@D)/pbuf_regs.sv $(@D)/pbuf_regs.sv --replace \
	  'end else if (write_en && xfer_addr == ADDR_CTRL && xfer_strb[0]) begin' \
	  'end else if (hold_q && pwr_state == 2 && $$test$$plusargs("break_hold_domain_reset")) begin hold_q <= 0; end else if (write_en && xfer_addr == ADDR_CTRL && xfer_strb[0]) begin'
	python3 scripts/replace_text.py $(@D)/pbuf_regs.sv $(@D)/pbuf_regs.sv --replace \
	  'power_q <= xfer_wdata[0];' \
	  'power_q <= xfer_wdata[0] || (xfer_wdata[2] && !xfer_wdata[1] && $$test$$plusargs("break_hold_write_power"));'
	python3 scripts/replace_text.py $(@D)/pbuf_regs.sv $(@D)/pbuf_regs.sv --replace \
	  'hold_q <= xfer_wdata[2];' \
	  'hold_q <= xfer_wdata[2] && (xfer_wdata[0] || xfer_wdata[1] || !$$test$$plusargs("break_hold_write_hold"));'
	@[ $$(grep -o 'break_hold_[a-z_]*' $(@D)/pbuf_regs.sv | sort -u | wc -l) = 6 ] \
	  || { echo "hold-cases-broken: the register file patch did not apply"; exit 1; }
	touch $@

$(HOLD_DIR)/obj/pbuf_tb: $(HOLD_DIR)/rtl/.patched $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(@D)
	@echo "hold-cases-broken: building pbuf_tb in $(@D)"
	$(BENCH_VERILATE) --top-module pbuf_tb --Mdir $(@D) -o pbuf_tb $(BENCH_MODELS) $(HOLD_RTL) $(BENCH_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# First error that each fault must give
HOLD_CAUGHT_hold_reset := of a HOLD write, served before the reset: CTRL reads 00000005
HOLD_CAUGHT_hold_pulses := of a HOLD write, not served before the reset: ACCEPT[0-3] reads [0-9a-f]+ with HOLD 1
HOLD_CAUGHT_hold_off_on := changed from [0-9a-f]+ to [0-9a-f]+ over a power cycle of VDD_SW with HOLD set
HOLD_CAUGHT_hold_domain_reset := CTRL reads 00000001 after the power-up with HOLD set
HOLD_CAUGHT_hold_write_power := after a write of 00000004 from ON
HOLD_CAUGHT_hold_write_hold := CTRL reads 00000000 after a write of 00000004 from ON

# Run the scratch bench with one fault and demand a failure whose first error is the case's own: 1 name,
# 2 plusargs of the run, 3 pattern of the first error
define hold_broken_run
@[ -n "$(2)" ] || { echo "hold-cases-broken: no run for $(1) in design.json"; exit 1; }
@log=$(HOLD_DIR)/$(1).log; start=$$(date +%s%N); \
$(HOLD_DIR)/obj/pbuf_tb +break_$(1) $(2) $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet > $$log 2>&1 || true; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
verdict=$$(grep -v '^- ' $$log | tail -1); \
first=$$(grep -m 1 -E '%Error|^ERROR' $$log || true); \
if printf '%s\n' "$$verdict" | grep -q '^BENCH FAIL' && printf '%s\n' "$$first" | grep -qE '$(3)'; then \
  printf '%-24s %-40s %s, as expected (%d ms)\n    %s\n' "$(1)" "$(2)" "$$verdict" $$milliseconds "$$first"; \
else \
  printf '%-24s %-40s %s, expected BENCH FAIL with "%s"\n    %s\n' "$(1)" "$(2)" "$$verdict" '$(3)' \
    "$${first:-no error line}"; \
  exit 1; \
fi
endef

# Each fault must stop the run that holds its case, with that case's message first
.PHONY: hold-cases-broken
hold-cases-broken: $(HOLD_DIR)/obj/pbuf_tb
	@echo "hold-cases-broken: the scratch bench with no fault switched on must pass"
	@$(HOLD_DIR)/obj/pbuf_tb $(HOLD_POWER_RUN) $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet \
	  > $(HOLD_DIR)/unbroken.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(HOLD_DIR)/unbroken.log | tail -1); \
	  printf '%-24s %-40s %s\n' unbroken "$(HOLD_POWER_RUN)" "$$verdict"; [ "$$verdict" = "BENCH PASS" ]
	$(call hold_broken_run,hold_reset,$(HOLD_RESETS_RUN),$(HOLD_CAUGHT_hold_reset))
	$(call hold_broken_run,hold_pulses,$(HOLD_RESETS_RUN),$(HOLD_CAUGHT_hold_pulses))
	$(call hold_broken_run,hold_off_on,$(HOLD_POWER_RUN),$(HOLD_CAUGHT_hold_off_on))
	$(call hold_broken_run,hold_domain_reset,$(HOLD_POWER_RUN),$(HOLD_CAUGHT_hold_domain_reset))
	$(call hold_broken_run,hold_write_power,$(HOLD_POWER_RUN),$(HOLD_CAUGHT_hold_write_power))
	$(call hold_broken_run,hold_write_hold,$(HOLD_POWER_RUN),$(HOLD_CAUGHT_hold_write_hold))
	@echo "hold-cases-broken: every fault was caught by its case"
