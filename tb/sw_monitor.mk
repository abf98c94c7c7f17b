# Partition monitor against the locked one

ifndef BENCH_VERILATE
include tb/tb.mk
endif

BUILD ?= build
SW_MONITOR_DIR ?= $(BUILD)/sw_monitor
SW_MONITOR_LOCKED ?= f25f590
SW_MONITOR_NETLIST ?= $(BUILD)/layout/pbuf_sw/final.v
SW_MONITOR_PYTHON ?= python3
sw_monitor_comma := ,

SW_MONITOR_DESIGN := designs/pbuf_sw.json
SW_MONITOR_RTL = $(shell $(SW_MONITOR_PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SW_MONITOR_DESIGN))
SW_MONITOR_BENCH = $(shell $(SW_MONITOR_PYTHON) -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SW_MONITOR_DESIGN))
SW_MONITOR_RUNS = $(shell $(SW_MONITOR_PYTHON) -c 'import json, sys; \
  print(" ".join(a.replace(" ", ":") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SW_MONITOR_DESIGN))

# Locked bench, as the revision holds it with its SRAM and cell models
SW_MONITOR_LOCKED_DIR := $(SW_MONITOR_DIR)/locked_sources
SW_MONITOR_LOCKED_STAMP := $(SW_MONITOR_LOCKED_DIR)/$(SW_MONITOR_LOCKED).sources
SW_MONITOR_LOCKED_BENCH = $(addprefix $(SW_MONITOR_LOCKED_DIR)/,$(SW_MONITOR_BENCH))
SW_MONITOR_LOCKED_MODELS := $(addprefix $(SW_MONITOR_LOCKED_DIR)/tb/,pbuf_kit_models.sv fakeram_256x128.sv)

$(SW_MONITOR_LOCKED_STAMP):
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(SW_MONITOR_LOCKED) tb designs/pbuf_sw.json | tar -x -C $(@D)
	@echo "sw-monitor-check: locked bench taken from $(SW_MONITOR_LOCKED)"
	touch $@

# Netlist and its cell models
# The kit's sequential cells are replaced by the bench's own forms, listed first, so the kit's second definitions
# are dropped (MODDUP).
SW_MONITOR_CELLS := $(SW_MONITOR_DIR)/netlist/cells.v
SW_MONITOR_NETLIST_COPY := $(SW_MONITOR_DIR)/netlist/pbuf_sw.v

$(SW_MONITOR_CELLS): checks/cell_models.py
	@mkdir -p $(@D)
	$(SW_MONITOR_PYTHON) checks/cell_models.py $@

$(SW_MONITOR_NETLIST_COPY): $(SW_MONITOR_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	@echo "sw-monitor-check: netlist $< ($$(sha256sum $< | cut -c1-16))"

SW_MONITOR_NETLIST_MODELS := tb/pbuf_netlist_cells.sv $(SW_MONITOR_CELLS)

# Build the partition bench: 1 bench name, 2 files
define sw_monitor_build
@mkdir -p $(SW_MONITOR_DIR)/$(1)
@echo "sw-monitor-check: building $(1)"
$(BENCH_VERILATE) -Wno-MODDUP --top-module pbuf_sw_tb --Mdir $(SW_MONITOR_DIR)/$(1)/obj -o pbuf_sw_tb $(2) \
  > $(SW_MONITOR_DIR)/$(1)/build.log 2>&1 || { tail -30 $(SW_MONITOR_DIR)/$(1)/build.log; exit 1; }
endef

# Run every partition run on a bench and demand its verdict: 1 bench name, 2 PASS or FAIL, 3 text of the failure,
# 4 plusargs added to every run, 5 suffix of the logs' names
# A failure counts where any error of the run shows the text. A line for each run, with its first error, goes to
# results.txt, from which the closing table is printed.
define sw_monitor_run
@status=0; for run in $(SW_MONITOR_RUNS); do \
  name=$$(echo $$run | tr -d '+' | tr ':' ',')$(5); \
  log=$(SW_MONITOR_DIR)/$(1)/$$name.log; \
  $(SW_MONITOR_DIR)/$(1)/obj/pbuf_sw_tb $$(echo $$run | tr ':' ' ') $(4) $(BENCH_PERIOD) $(BENCH_START) \
    +verilator+quiet > $$log 2>&1 || true; \
  verdict=$$(grep -v '^- ' $$log | tail -1 || true); \
  message=$$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR [0-9.]* ns: //' || true); \
  case "$(2):$$verdict" in \
    "PASS:BENCH PASS") result="passes, as expected";; \
    "FAIL:BENCH FAIL"*) \
      if grep -q '$(3)' $$log; then \
        result="fails, as expected"; \
      else \
        result="fails, but not with \"$(3)\""; status=1; fi;; \
    *) result="expected BENCH $(2)"; status=1;; \
  esac; \
  printf '%-16s %-8s %-24s %s\n' "$(1)" "$$name" "$$verdict" "$$result"; \
  [ -z "$$message" ] || echo "    $$message"; \
  printf '%s\t%s\t%s\t%s\t%s\n' "$(1)" "$$name" "$$verdict" "$$result" "$${message:--}" \
    >> $(SW_MONITOR_DIR)/results.txt; \
done; exit $$status
endef

# Copies of the partition RTL
# Banks 4 to 7 take the clock gates of banks 0 to 3, and one bank (5) gets a fault through a parameter FAULT that
# the copy adds to the bank and its SRAM wrapper. Every replaced text must occur exactly once.
SW_MONITOR_COPIES := $(SW_MONITOR_DIR)/copies
SW_MONITOR_BANK_FAULT := "parameter bit GATE_SRAM_CLOCK = 1'b0" \
  "parameter bit GATE_SRAM_CLOCK = 1'b0, parameter bit FAULT = 1'b0" \
  ".GATE_CLOCK (GATE_SRAM_CLOCK)" ".GATE_CLOCK (GATE_SRAM_CLOCK), .FAULT (FAULT)"
SW_MONITOR_SRAM_FAULT := "parameter bit GATE_CLOCK = 1'b0" "parameter bit GATE_CLOCK = 1'b0, parameter bit FAULT = 1'b0"
SW_MONITOR_GATED := "pbuf_bank u_bank4 (" "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1)) u_bank4 (" \
  "pbuf_bank u_bank5 (" "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1)) u_bank5 (" \
  "pbuf_bank u_bank6 (" "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1)) u_bank6 (" \
  "pbuf_bank u_bank7 (" "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1)) u_bank7 ("
SW_MONITOR_GATED_FAULT := "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1)) u_bank5 (" \
  "pbuf_bank \#(.GATE_SRAM_CLOCK (1'b1), .FAULT (1'b1)) u_bank5 ("
SW_MONITOR_FREE_FAULT := "pbuf_bank u_bank5 (" "pbuf_bank \#(.FAULT (1'b1)) u_bank5 ("

# The gate's enable dropped at address 07
SW_MONITOR_DROPPED := ".enable      (ce)," ".enable      (ce && !(FAULT && addr == 8'h07)),"

# A second pulse on the macro clock 100 ps after each falling edge of the gated clock
SW_MONITOR_DOUBLE := "logic macro_clk;" "logic macro_clk; logic gated_clk; logic second_pulse = 1'b0;" \
  ".gclk        (macro_clk)" ".gclk        (gated_clk)" \
  "end else begin : gen_free" "always @(negedge gated_clk) if (FAULT) begin \#0.1 second_pulse = 1'b1; \
  \#0.1 second_pulse = 1'b0; end assign macro_clk = gated_clk | second_pulse; end else begin : gen_free"

# The gate's enable held high
SW_MONITOR_STUCK := ".enable      (ce)," ".enable      (ce || FAULT),"

# Address bit 2 inverted at the macro whenever it is enabled
SW_MONITOR_ADDRESS := ".addr_in (addr)," ".addr_in (FAULT && ce ? addr ^ 8'h04 : addr),"

# Copy the partition RTL: 1 copy name
define sw_monitor_copy
rm -rf $(SW_MONITOR_COPIES)/$(1)
mkdir -p $(SW_MONITOR_COPIES)/$(1)/rtl
cp $(SW_MONITOR_RTL) $(SW_MONITOR_COPIES)/$(1)/rtl/
endef

# Replace texts in one file of a copy: 1 copy name, 2 file, 3 pairs of old and new text
define sw_monitor_edit
@set -- $(3); while [ $$# -gt 0 ]; do \
  $(SW_MONITOR_PYTHON) scripts/replace_text.py $(SW_MONITOR_COPIES)/$(1)/rtl/$(2) $(SW_MONITOR_COPIES)/$(1)/rtl/$(2) \
    --replace "$$1" "$$2" > /dev/null \
    || { echo "sw-monitor-check: the $(1) copy does not apply to $(2)"; exit 1; }; \
  shift 2; done
endef

sw_monitor_copy_rtl = $(patsubst rtl/%,$(SW_MONITOR_COPIES)/$(1)/rtl/%,$(SW_MONITOR_RTL))

.PHONY: sw-monitor-check sw-monitor-copies
sw-monitor-copies: $(SW_MONITOR_RTL)
	$(call sw_monitor_copy,gated)
	$(call sw_monitor_edit,gated,pbuf_sw.sv,$(SW_MONITOR_GATED))
	$(call sw_monitor_copy,dropped)
	$(call sw_monitor_edit,dropped,pbuf_sw.sv,$(SW_MONITOR_GATED) $(SW_MONITOR_GATED_FAULT))
	$(call sw_monitor_edit,dropped,pbuf_bank.sv,$(SW_MONITOR_BANK_FAULT))
	$(call sw_monitor_edit,dropped,pbuf_sram_256x128.sv,$(SW_MONITOR_SRAM_FAULT) $(SW_MONITOR_DROPPED))
	$(call sw_monitor_copy,double)
	$(call sw_monitor_edit,double,pbuf_sw.sv,$(SW_MONITOR_GATED) $(SW_MONITOR_GATED_FAULT))
	$(call sw_monitor_edit,double,pbuf_bank.sv,$(SW_MONITOR_BANK_FAULT))
	$(call sw_monitor_edit,double,pbuf_sram_256x128.sv,$(SW_MONITOR_SRAM_FAULT) $(SW_MONITOR_DOUBLE))
	$(call sw_monitor_copy,stuck)
	$(call sw_monitor_edit,stuck,pbuf_sw.sv,$(SW_MONITOR_GATED) $(SW_MONITOR_GATED_FAULT))
	$(call sw_monitor_edit,stuck,pbuf_bank.sv,$(SW_MONITOR_BANK_FAULT))
	$(call sw_monitor_edit,stuck,pbuf_sram_256x128.sv,$(SW_MONITOR_SRAM_FAULT) $(SW_MONITOR_STUCK))
	$(call sw_monitor_copy,address_gated)
	$(call sw_monitor_edit,address_gated,pbuf_sw.sv,$(SW_MONITOR_GATED) $(SW_MONITOR_GATED_FAULT))
	$(call sw_monitor_edit,address_gated,pbuf_bank.sv,$(SW_MONITOR_BANK_FAULT))
	$(call sw_monitor_edit,address_gated,pbuf_sram_256x128.sv,$(SW_MONITOR_SRAM_FAULT) $(SW_MONITOR_ADDRESS))
	$(call sw_monitor_copy,address)
	$(call sw_monitor_edit,address,pbuf_sw.sv,$(SW_MONITOR_FREE_FAULT))
	$(call sw_monitor_edit,address,pbuf_bank.sv,$(SW_MONITOR_BANK_FAULT))
	$(call sw_monitor_edit,address,pbuf_sram_256x128.sv,$(SW_MONITOR_SRAM_FAULT) $(SW_MONITOR_ADDRESS))
	@for copy in gated dropped double stuck address_gated address; do \
	  echo "sw-monitor-check: copy $$copy differs from rtl/ in:"; \
	  { diff -r rtl $(SW_MONITOR_COPIES)/$$copy/rtl || true; } | grep '^> ' | sed 's/^> /    /'; \
	done

# Run release 1.5's RTL and final netlist under both monitors, then the copies
# The gated copy also runs under the locked monitor, which must fail on its first idle cycle. The text of each
# expected failure is the monitor's own.
sw-monitor-check: $(SW_MONITOR_LOCKED_STAMP) $(SW_MONITOR_NETLIST_COPY) $(SW_MONITOR_CELLS) sw-monitor-copies
	@[ -n "$(SW_MONITOR_RUNS)" ] || { echo "sw-monitor-check: no partition runs in designs/pbuf_sw.json"; exit 1; }
	@rm -f $(SW_MONITOR_DIR)/results.txt
	$(call sw_monitor_build,rtl_locked,$(SW_MONITOR_LOCKED_MODELS) $(SW_MONITOR_RTL) $(SW_MONITOR_LOCKED_BENCH))
	$(call sw_monitor_build,rtl_new,$(BENCH_MODELS) $(SW_MONITOR_RTL) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,netlist_locked,$(SW_MONITOR_NETLIST_MODELS) $(SW_MONITOR_LOCKED_DIR)/tb/fakeram_256x128.sv \
	  $(SW_MONITOR_NETLIST_COPY) $(SW_MONITOR_LOCKED_BENCH))
	$(call sw_monitor_build,netlist_new,$(SW_MONITOR_NETLIST_MODELS) tb/fakeram_256x128.sv $(SW_MONITOR_NETLIST_COPY) \
	  $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,gated_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,gated) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,gated_locked,$(SW_MONITOR_LOCKED_MODELS) $(call sw_monitor_copy_rtl,gated) \
	  $(SW_MONITOR_LOCKED_BENCH))
	$(call sw_monitor_build,dropped_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,dropped) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,double_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,double) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,stuck_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,stuck) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,address_gated_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,address_gated) \
	  $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,address_new,$(BENCH_MODELS) $(call sw_monitor_copy_rtl,address) $(SW_MONITOR_BENCH))
	$(call sw_monitor_build,address_locked,$(SW_MONITOR_LOCKED_MODELS) $(call sw_monitor_copy_rtl,address) \
	  $(SW_MONITOR_LOCKED_BENCH))
	@echo "sw-monitor-check: runs $(SW_MONITOR_RUNS)"
	$(call sw_monitor_run,rtl_locked,PASS)
	$(call sw_monitor_run,rtl_new,PASS)
	$(call sw_monitor_run,netlist_locked,PASS)
	$(call sw_monitor_run,netlist_new,PASS)
	$(call sw_monitor_run,gated_new,PASS)
	$(call sw_monitor_run,gated_new,PASS,,+sram_clock=gated,$(sw_monitor_comma)gated_only)
	$(call sw_monitor_run,gated_locked,FAIL,no SRAM model reported bank [4-7] pins)
	$(call sw_monitor_run,dropped_new,FAIL,no SRAM clock edge on bank 5 in cycle)
	$(call sw_monitor_run,double_new,FAIL,SRAM clock edges on bank 5 in cycle)
	$(call sw_monitor_run,stuck_new,PASS)
	$(call sw_monitor_run,stuck_new,FAIL,bank 5 SRAM clocked in cycle,+sram_clock=gated,$(sw_monitor_comma)gated_only)
	$(call sw_monitor_run,address_gated_new,FAIL,bank 5 SRAM addr_in)
	$(call sw_monitor_run,address_new,FAIL,bank 5 SRAM addr_in)
	$(call sw_monitor_run,address_locked,FAIL,bank 5 SRAM addr_in)
	$(SW_MONITOR_PYTHON) scripts/monitor_counts.py $(SW_MONITOR_DIR) \
	  --runs "$(subst +,,$(subst :,$(sw_monitor_comma),$(SW_MONITOR_RUNS)))"
	@echo "sw-monitor-check: PASS"

# The count comparison must fail on logs with one count changed: a pin check more under the new monitor on the RTL,
# and one edge cycle more on bank 6 of the gated copy
SW_MONITOR_BROKEN := $(SW_MONITOR_DIR)/broken_counts

.PHONY: sw-monitor-counts-broken
sw-monitor-counts-broken:
	@[ -f $(SW_MONITOR_DIR)/results.txt ] || { echo "sw-monitor-counts-broken: run make sw-monitor-check first"; exit 1; }
	rm -rf $(SW_MONITOR_BROKEN)
	mkdir -p $(SW_MONITOR_BROKEN)
	cd $(SW_MONITOR_DIR) && cp --parents results.txt */*.log $(abspath $(SW_MONITOR_BROKEN))/
	sed -i -E 's/SRAM pin checks ([0-9]+)$$/SRAM pin checks \11/' $(SW_MONITOR_BROKEN)/rtl_new/seed=1.log
	sed -i -E 's/^(bank 6 SRAM: [0-9]+ accesses \([0-9]+ with pins checked\), clock edge in [0-9]+)/\11/' \
	  $(SW_MONITOR_BROKEN)/gated_new/seed=1.log
	@if $(SW_MONITOR_PYTHON) scripts/monitor_counts.py $(SW_MONITOR_BROKEN) \
	  --runs "$(subst +,,$(subst :,$(sw_monitor_comma),$(SW_MONITOR_RUNS)))" > $(SW_MONITOR_BROKEN)/counts.log; then \
	  echo "sw-monitor-counts-broken: the changed counts passed"; exit 1; fi
	@grep -q 'rtl seed=1: the monitors differ in pin checks' $(SW_MONITOR_BROKEN)/counts.log \
	  && grep -q 'gated seed=1: bank 6 has [0-9]* edge cycles for' $(SW_MONITOR_BROKEN)/counts.log \
	  || { grep '^monitor_counts' $(SW_MONITOR_BROKEN)/counts.log; \
	       echo "sw-monitor-counts-broken: failed for another reason"; exit 1; }
	@grep '^monitor_counts' $(SW_MONITOR_BROKEN)/counts.log
	@echo "sw-monitor-counts-broken: the comparison fails on the changed counts, as it must"
