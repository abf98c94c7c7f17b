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
GATE_TCACHE_FILES := $(GATE_BENCH) tb/pbuf_tcache_tb.sv

# Runs of each test, and the text by which each mutant must be caught. The cache test takes every port unless
# it is given one (+port=3).
GATE_TCACHE_RUN :=
GATE_TABLE_RUN := +test=latency
GATE_TCACHE_CAUGHT := expected a hit
GATE_TABLE_CAUGHT := u_table_a.u_macro.*ce_in held high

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
$(GATE_DIR)/clean/pbuf_tcache_tb: $(GATE_MODELS) $(BENCH_RTL) $(GATE_TCACHE_FILES) design.json
	$(call gate_build,pbuf_tcache_tb,$(GATE_DIR)/clean/tcache_obj,$(BENCH_RTL),$(GATE_TCACHE_FILES))
	cp $(GATE_DIR)/clean/tcache_obj/pbuf_tcache_tb $@

$(GATE_DIR)/clean/pbuf_tb: $(GATE_MODELS) $(BENCH_RTL) $(BENCH_FILES) design.json
	$(call gate_build,pbuf_tb,$(GATE_DIR)/clean/bench_obj,$(BENCH_RTL),$(BENCH_FILES))
	cp $(GATE_DIR)/clean/bench_obj/pbuf_tb $@

.PHONY: gate-tests
gate-tests: $(GATE_DIR)/clean/pbuf_tcache_tb $(GATE_DIR)/clean/pbuf_tb
	$(call gate_run,$(GATE_DIR)/clean/pbuf_tcache_tb,$(GATE_TCACHE_RUN),$(GATE_DIR)/clean/tcache.log,PASS)
	$(call gate_run,$(GATE_DIR)/clean/pbuf_tb,$(GATE_TABLE_RUN),$(GATE_DIR)/clean/table.log,PASS)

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

$(GATE_DIR)/tcache_stuck/pbuf_tcache_tb: $(GATE_DIR)/tcache_stuck/rtl/.patched $(GATE_MODELS) $(GATE_TCACHE_FILES)
	$(call gate_build,pbuf_tcache_tb,$(GATE_DIR)/tcache_stuck/obj,$(GATE_TCACHE_RTL),$(GATE_TCACHE_FILES))
	cp $(GATE_DIR)/tcache_stuck/obj/pbuf_tcache_tb $@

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

# Each test must fail on its own mutant
.PHONY: gate-mutants
gate-mutants: $(GATE_DIR)/tcache_stuck/pbuf_tcache_tb $(GATE_DIR)/table_stuck/pbuf_tb
	$(call gate_run,$(GATE_DIR)/tcache_stuck/pbuf_tcache_tb,$(GATE_TCACHE_RUN),$(GATE_DIR)/tcache_stuck/tcache.log,FAIL,$(GATE_TCACHE_CAUGHT))
	$(call gate_run,$(GATE_DIR)/table_stuck/pbuf_tb,$(GATE_TABLE_RUN),$(GATE_DIR)/table_stuck/table.log,FAIL,$(GATE_TABLE_CAUGHT))
