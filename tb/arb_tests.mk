# Bank arbiter tests

ifndef BENCH_VERILATE
include tb/tb.mk
endif

ARB_DIR ?= build/arb_tests
ARB_FILES := tb/pbuf_tb_pkg.sv tb/pbuf_ref.sv tb/pbuf_power_ctl.sv tb/pbuf_port_tb.sv
ARB_RUN := +test=contention

# Build the port bench: 1 object folder, 2 RTL files
define arb_build
@mkdir -p $(1)
@echo "arb-tests: building pbuf_port_tb in $(1)"
$(BENCH_VERILATE) --top-module pbuf_port_tb --Mdir $(1) -o pbuf_port_tb $(BENCH_MODELS) $(2) $(ARB_FILES) \
  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(ARB_DIR)/clean/pbuf_port_tb: $(BENCH_RTL) $(ARB_FILES) $(BENCH_MODELS) design.json
	$(call arb_build,$(@D),$(BENCH_RTL))

# One scratch arbiter holds each fault behind its own plusarg, to avoid a build per fault. No plusarg name may
# begin another, because a plusarg test matches on the beginning of the name.
ARB_RTL = $(patsubst rtl/%,$(ARB_DIR)/rtl/%,$(BENCH_RTL))

$(ARB_DIR)/rtl/.patched: $(BENCH_RTL) scripts/replace_text.py tb/arb_tests.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	python3 scripts/replace_text.py $(@D)/pbuf_bank_arb.sv $(@D)/pbuf_bank_arb.sv --replace \
	  'if (gnt[w]) begin' 'if ($$test$$plusargs("break_arb_rotate") ? !(gnt[w]) : gnt[w]) begin'
	@[ $$(grep -o 'break_arb_[a-z_]*' $(@D)/pbuf_bank_arb.sv | sort -u | wc -l) = 1 ] \
	  || { echo "arb-tests: the arbiter patch did not apply"; exit 1; }
	touch $@

$(ARB_DIR)/faults/pbuf_port_tb: $(ARB_DIR)/rtl/.patched $(ARB_FILES) $(BENCH_MODELS)
	$(call arb_build,$(@D),$(ARB_RTL))

# First error that each fault must give
ARB_CAUGHT_arb_rotate := lost arbitration

# Run a bench and print its verdict: 1 binary, 2 plusargs, 3 log, 4 name
define arb_run
start=$$(date +%s%N); \
$(1) $(2) $(ARB_RUN) $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet > $(3) 2>&1 || true; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
verdict=$$(grep -v '^- ' $(3) | tail -1); \
first=$$(grep -m 1 -E '%Error|^ERROR' $(3) || true); \
printf '%-12s %s (%d ms)\n' "$(4)" "$$verdict" $$milliseconds
endef

# Demand a failure whose first error is the fault's own: 1 name, 2 pattern of the first error
define arb_broken_run
@$(call arb_run,$(ARB_DIR)/faults/pbuf_port_tb,+break_$(1),$(ARB_DIR)/faults/$(1).log,$(1)); \
if printf '%s\n' "$$verdict" | grep -q '^BENCH FAIL' && printf '%s\n' "$$first" | grep -qE '$(2)'; then \
  printf '    as expected: %s\n' "$$first"; \
else \
  printf '    expected BENCH FAIL with "%s" first: %s\n' '$(2)' "$${first:-no error line}"; \
  exit 1; \
fi
endef

# The contention test must pass on the RTL, and on the scratch RTL with no fault switched on, and fail on each
# fault
.PHONY: arb-tests
arb-tests: $(ARB_DIR)/clean/pbuf_port_tb $(ARB_DIR)/faults/pbuf_port_tb
	@$(call arb_run,$(ARB_DIR)/clean/pbuf_port_tb,,$(ARB_DIR)/clean/contention.log,rtl); \
	  grep -m 1 'longest wait for a bank' $(ARB_DIR)/clean/contention.log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ]
	@$(call arb_run,$(ARB_DIR)/faults/pbuf_port_tb,,$(ARB_DIR)/faults/none.log,no_fault); \
	  [ "$$verdict" = "BENCH PASS" ]
	$(call arb_broken_run,arb_rotate,$(ARB_CAUGHT_arb_rotate))
	@echo "arb-tests: the contention test passed on the RTL and caught every fault"
