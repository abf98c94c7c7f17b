# Clock gate enable tests

ifndef BENCH_VERILATE
include tb/tb.mk
endif

GATE_DIR ?= build/gate_tests

GATE_MODELS = $(BENCH_MODELS)
ifeq ($(filter tb/fakeram7_256x32.sv,$(BENCH_MODELS)),)
$(error gate_tests.mk: the bench models do not include tb/fakeram7_256x32.sv)
endif
GATE_BENCH := tb/pbuf_tb_pkg.sv tb/pbuf_ref.sv tb/pbuf_power_ctl.sv
GATE_TCACHE_FILES := $(GATE_BENCH) tb/pbuf_port_tb.sv

# Runs of each test, and the text by which each mutant must be caught. The cache test takes every port unless
# it is given one (+port=3).
GATE_TCACHE_RUN := +test=tcache
GATE_TABLE_RUN := +test=latency
GATE_SRAM_RUN := +seed=1 +sram_clock=gated
GATE_TCACHE_CAUGHT := expected a hit
GATE_TABLE_CAUGHT := u_table_a.u_macro.*ce_in held high
GATE_SRAM_STUCK_CAUGHT = bank $(1) SRAM clocked in cycle [0-9]* with no access due
GATE_SRAM_DROP_CAUGHT = no SRAM clock edge on bank $(1) in cycle

# Build a bench: 1 top, 2 object folder, 3 RTL files, 4 bench files
define gate_build
@mkdir -p $(2)
@echo "gate-tests: building $(1) in $(2)"
$(BENCH_VERILATE) --top-module $(1) --Mdir $(2) -o $(1) $(GATE_MODELS) $(3) $(4) > $(2)/build.log 2>&1 \
  || { tail -30 $(2)/build.log; exit 1; }
endef

# Run a bench and demand its verdict: 1 binary, 2 plusargs, 3 log, 4 PASS or FAIL, 5 text that a failure must show
define gate_run
@$(1) $(2) $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet > $(3) 2>&1; \
verdict=$$(grep -v '^- ' $(3) | tail -1); \
case "$(4):$$verdict" in \
  "PASS:BENCH PASS") \
    printf '%-40s %s\n' "$(patsubst $(GATE_DIR)/%,%,$(3))" "$$verdict";; \
  "FAIL:BENCH FAIL"*) \
    if grep -q '$(5)' $(3); then \
      printf '%-40s %s, as expected\n' "$(patsubst $(GATE_DIR)/%,%,$(3))" "$$verdict"; \
      grep -m 1 '$(5)' $(3) | sed 's/^/    /'; \
    else \
      printf '%-40s %s, but not with "%s"\n' "$(patsubst $(GATE_DIR)/%,%,$(3))" "$$verdict" '$(5)'; \
      grep -m 5 '^ERROR' $(3) | sed 's/^/    /'; \
      exit 1; \
    fi;; \
  *) \
    printf '%-40s %s, expected BENCH %s\n' "$(patsubst $(GATE_DIR)/%,%,$(3))" "$$verdict" "$(4)"; \
    grep -m 5 '^ERROR' $(3) | sed 's/^/    /'; \
    exit 1;; \
esac
endef

# Benches on the sources as they are
$(GATE_DIR)/clean/pbuf_port_tb: $(GATE_MODELS) $(BENCH_RTL) $(GATE_TCACHE_FILES) design.json
	$(call gate_build,pbuf_port_tb,$(GATE_DIR)/clean/port_obj,$(BENCH_RTL),$(GATE_TCACHE_FILES))
	cp $(GATE_DIR)/clean/port_obj/pbuf_port_tb $@

$(GATE_DIR)/clean/pbuf_tb: $(GATE_MODELS) $(BENCH_RTL) $(BENCH_FILES) design.json
	$(call gate_build,pbuf_tb,$(GATE_DIR)/clean/bench_obj,$(BENCH_RTL),$(BENCH_FILES))
	cp $(GATE_DIR)/clean/bench_obj/pbuf_tb $@

$(GATE_DIR)/clean/pbuf_sw_tb: $(GATE_MODELS) $(SW_BENCH_RTL) $(SW_BENCH_FILES) designs/pbuf_sw.json
	$(call gate_build,pbuf_sw_tb,$(GATE_DIR)/clean/sw_obj,$(SW_BENCH_RTL),$(SW_BENCH_FILES))
	cp $(GATE_DIR)/clean/sw_obj/pbuf_sw_tb $@

.PHONY: gate-tests
gate-tests: $(GATE_DIR)/clean/pbuf_port_tb $(GATE_DIR)/clean/pbuf_tb $(GATE_DIR)/clean/pbuf_sw_tb
	$(call gate_run,$(GATE_DIR)/clean/pbuf_port_tb,$(GATE_TCACHE_RUN),$(GATE_DIR)/clean/tcache.log,PASS)
	$(call gate_run,$(GATE_DIR)/clean/pbuf_tb,$(GATE_TABLE_RUN),$(GATE_DIR)/clean/table.log,PASS)
	$(call gate_run,$(GATE_DIR)/clean/pbuf_sw_tb,$(GATE_SRAM_RUN),$(GATE_DIR)/clean/sram.log,PASS)

# Mutant of the translation cache: on port 3, bit 0 of the replacement pointer stuck at 1 in the enable of the
# clock gate of entry 5, so that a fill of entry 4 also writes entry 5
GATE_TCACHE_RTL = $(patsubst rtl/%,$(GATE_DIR)/tcache_stuck/rtl/%,$(BENCH_RTL))

$(GATE_DIR)/tcache_stuck/rtl/.patched: $(BENCH_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	sed -i -e 's/^  import pbuf_pkg::\*;$$/&\n#(\n  parameter int STUCK_ENTRY = -1\n)/' \
	  -e "s/\.enable      (fill_valid && victim == INDEX_BITS'(i))/.enable      (fill_valid \&\& (i == STUCK_ENTRY ? victim | INDEX_BITS'(1) : victim) == INDEX_BITS'(i))/" \
	  $(@D)/pbuf_tcache.sv
	sed -i -e 's/pbuf_tcache u_tcache (/pbuf_tcache #(.STUCK_ENTRY(PORT == 3 ? 5 : -1)) u_tcache (/' $(@D)/pbuf_port.sv
	@[ $$(grep -c 'STUCK_ENTRY' $(@D)/pbuf_tcache.sv) = 2 ] && [ $$(grep -c 'STUCK_ENTRY' $(@D)/pbuf_port.sv) = 1 ] \
	  || { echo "gate-mutants: the translation cache patch did not apply"; exit 1; }
	@diff -u rtl/pbuf_tcache.sv $(@D)/pbuf_tcache.sv | grep '^[-+] ' || true
	touch $@

$(GATE_DIR)/tcache_stuck/pbuf_port_tb: $(GATE_DIR)/tcache_stuck/rtl/.patched $(GATE_MODELS) $(GATE_TCACHE_FILES)
	$(call gate_build,pbuf_port_tb,$(GATE_DIR)/tcache_stuck/obj,$(GATE_TCACHE_RTL),$(GATE_TCACHE_FILES))
	cp $(GATE_DIR)/tcache_stuck/obj/pbuf_port_tb $@

# Mutant of the page table: the enable of table A stuck at 1 at the macro's ce_in, with its clock gate unchanged
GATE_TABLE_RTL = $(patsubst rtl/%,$(GATE_DIR)/table_stuck/rtl/%,$(BENCH_RTL))

$(GATE_DIR)/table_stuck/rtl/.patched: $(BENCH_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	sed -i -e 's/^module pbuf_sram_256x32 (/module pbuf_sram_256x32 #(\n  parameter bit CE_STUCK = 1'"'"'b0\n) (/' \
	  -e 's/\.ce_in   (ce),/.ce_in   (ce || CE_STUCK),/' $(@D)/pbuf_sram_256x32.sv
	sed -i -e 's/pbuf_sram_256x32 u_table_a (/pbuf_sram_256x32 #(.CE_STUCK(1'"'"'b1)) u_table_a (/' $(@D)/pbuf_walk.sv
	@[ $$(grep -c 'CE_STUCK' $(@D)/pbuf_sram_256x32.sv) = 2 ] && [ $$(grep -c 'CE_STUCK' $(@D)/pbuf_walk.sv) = 1 ] \
	  || { echo "gate-mutants: the page table patch did not apply"; exit 1; }
	@diff -u rtl/pbuf_sram_256x32.sv $(@D)/pbuf_sram_256x32.sv | grep '^[-+] ' || true
	touch $@

$(GATE_DIR)/table_stuck/pbuf_tb: $(GATE_DIR)/table_stuck/rtl/.patched $(GATE_MODELS) $(BENCH_FILES)
	$(call gate_build,pbuf_tb,$(GATE_DIR)/table_stuck/obj,$(GATE_TABLE_RTL),$(BENCH_FILES))
	cp $(GATE_DIR)/table_stuck/obj/pbuf_tb $@

# Mutants of the partition's SRAM clock gates, in one build
# Each wrapper learns its bank through a new parameter. +stuck_bank=B holds the enable of bank B's gate high,
# and +drop_bank=B drops it for address 0x07 of bank B, which every run of the partition bench accesses.
GATE_SRAM_RTL = $(patsubst rtl/%,$(GATE_DIR)/sram_gate/rtl/%,$(SW_BENCH_RTL))

define GATE_SRAM_SELECT
  logic macro_clk;
  logic gate_enable;
  int stuck_bank = -1;
  int drop_bank = -1;

  // Select the mutant bank
  initial begin
    void'($$value$$plusargs("stuck_bank=%d", stuck_bank));
    void'($$value$$plusargs("drop_bank=%d", drop_bank));
  end

  assign gate_enable = BANK == stuck_bank || (ce && !(BANK == drop_bank && addr == 8'h07));
endef
export GATE_SRAM_SELECT

$(GATE_DIR)/sram_gate/rtl/.patched: $(SW_BENCH_RTL) scripts/replace_text.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SW_BENCH_RTL) $(@D)/
	python3 scripts/replace_text.py $(@D)/pbuf_sram_256x128.sv $(@D)/pbuf_sram_256x128.sv \
	  --replace "  parameter bit GATE_CLOCK = 1'b0" "$$(printf "  parameter bit GATE_CLOCK = 1'b0,\n  parameter int BANK = -1")"
	python3 scripts/replace_text.py $(@D)/pbuf_sram_256x128.sv $(@D)/pbuf_sram_256x128.sv \
	  --replace "  logic macro_clk;" "$$GATE_SRAM_SELECT"
	python3 scripts/replace_text.py $(@D)/pbuf_sram_256x128.sv $(@D)/pbuf_sram_256x128.sv \
	  --replace ".enable      (ce)," ".enable      (gate_enable),"
	python3 scripts/replace_text.py $(@D)/pbuf_bank.sv $(@D)/pbuf_bank.sv \
	  --replace "  parameter bit GATE_SRAM_CLOCK = 1'b0" "$$(printf "  parameter bit GATE_SRAM_CLOCK = 1'b0,\n  parameter int BANK = -1")"
	python3 scripts/replace_text.py $(@D)/pbuf_bank.sv $(@D)/pbuf_bank.sv \
	  --replace ".GATE_CLOCK (GATE_SRAM_CLOCK)" "$$(printf ".GATE_CLOCK (GATE_SRAM_CLOCK),\n    .BANK       (BANK)")"
	for bank in 4 5 6 7; do \
	  python3 scripts/replace_text.py $(@D)/pbuf_sw.sv $(@D)/pbuf_sw.sv \
	    --replace "$$(printf "    .GATE_SRAM_CLOCK (1'b1)\n  ) u_bank$$bank (")" \
	    "$$(printf "    .GATE_SRAM_CLOCK (1'b1),\n    .BANK            ($$bank)\n  ) u_bank$$bank (")" || exit 1; \
	done
	@diff -u rtl/pbuf_sram_256x128.sv $(@D)/pbuf_sram_256x128.sv | grep '^[-+] ' || true
	touch $@

$(GATE_DIR)/sram_gate/pbuf_sw_tb: $(GATE_DIR)/sram_gate/rtl/.patched $(GATE_MODELS) $(SW_BENCH_FILES)
	$(call gate_build,pbuf_sw_tb,$(GATE_DIR)/sram_gate/obj,$(GATE_SRAM_RTL),$(SW_BENCH_FILES))
	cp $(GATE_DIR)/sram_gate/obj/pbuf_sw_tb $@

# Each test must fail on its own mutant
# The partition bench first runs the SRAM gate build with no bank selected, which must pass.
GATE_SRAM_DROP_BANK := 5

.PHONY: gate-mutants
gate-mutants: $(GATE_DIR)/tcache_stuck/pbuf_port_tb $(GATE_DIR)/table_stuck/pbuf_tb $(GATE_DIR)/sram_gate/pbuf_sw_tb
	$(call gate_run,$(GATE_DIR)/tcache_stuck/pbuf_port_tb,$(GATE_TCACHE_RUN),$(GATE_DIR)/tcache_stuck/tcache.log,FAIL,$(GATE_TCACHE_CAUGHT))
	$(call gate_run,$(GATE_DIR)/table_stuck/pbuf_tb,$(GATE_TABLE_RUN),$(GATE_DIR)/table_stuck/table.log,FAIL,$(GATE_TABLE_CAUGHT))
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN),$(GATE_DIR)/sram_gate/none.log,PASS)
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN) +stuck_bank=4,$(GATE_DIR)/sram_gate/stuck_4.log,FAIL,$(call GATE_SRAM_STUCK_CAUGHT,4))
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN) +stuck_bank=5,$(GATE_DIR)/sram_gate/stuck_5.log,FAIL,$(call GATE_SRAM_STUCK_CAUGHT,5))
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN) +stuck_bank=6,$(GATE_DIR)/sram_gate/stuck_6.log,FAIL,$(call GATE_SRAM_STUCK_CAUGHT,6))
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN) +stuck_bank=7,$(GATE_DIR)/sram_gate/stuck_7.log,FAIL,$(call GATE_SRAM_STUCK_CAUGHT,7))
	$(call gate_run,$(GATE_DIR)/sram_gate/pbuf_sw_tb,$(GATE_SRAM_RUN) +drop_bank=$(GATE_SRAM_DROP_BANK),$(GATE_DIR)/sram_gate/drop_$(GATE_SRAM_DROP_BANK).log,FAIL,$(call GATE_SRAM_DROP_CAUGHT,$(GATE_SRAM_DROP_BANK)))
