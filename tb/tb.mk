# Testbench runs

BENCH_DIR ?= build/bench
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Sign-off brings its own models of the kit's cells, so only local runs add these. The SRAM models with pin checks
# are the ones that sign-off takes as the macros' models.
BENCH_MODELS := tb/pbuf_kit_models.sv tb/fakeram7_256x32.sv tb/fakeram_256x128.sv
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ":") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := +period_ns=0.8333
BENCH_JOBS := 4

# Unknown values are drawn as sign-off draws them
BENCH_VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
  --x-assign unique --x-initial unique
BENCH_START := +verilator+seed+1 +verilator+rand+reset+1

# Run a list of plusargs on a bench and print each verdict: 1 binary, 2 runs, 3 log prefix
define run_bench
@status=0; for run in $(2); do \
  args=$$(echo $$run | tr ':' ' '); \
  name=$(3)$$(echo $$run | tr -d '+' | tr ':' ','); \
  start=$$(date +%s%N); \
  $(1) $$args $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet > $(BENCH_DIR)/$$name.log 2>&1; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
  printf '%-28s %-28s %6d ms\n' "$$name" "$$verdict" "$$milliseconds"; \
  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /' || true; \
  [ "$$verdict" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

# Build the bench
$(BENCH_DIR)/obj/pbuf_tb: $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_RTL) design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) --top-module pbuf_tb --Mdir $(BENCH_DIR)/obj -o pbuf_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry of the bench and collect the figures
.PHONY: bench-runs
bench-runs: $(BENCH_DIR)/obj/pbuf_tb
	$(call run_bench,$(BENCH_DIR)/obj/pbuf_tb,$(BENCH_RUNS),)

# Partition bench, whose runs stand in the partition's design description
SW_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pbuf_sw.json"))["files"]))')
SW_BENCH_FILES := tb/pbuf_tb_pkg.sv tb/pbuf_sw_monitor.sv tb/pbuf_sw_tb.sv
SW_BENCH_RUNS = $(shell python3 -c 'import json; \
  print("\n".join(a.replace(" ", ":") for a in json.load(open("designs/pbuf_sw.json"))["bench"]["plusargs"]))')

$(BENCH_DIR)/sw_obj/pbuf_sw_tb: $(SW_BENCH_FILES) $(BENCH_MODELS) $(SW_BENCH_RTL) designs/pbuf_sw.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATE) --top-module pbuf_sw_tb --Mdir $(BENCH_DIR)/sw_obj -o pbuf_sw_tb $(BENCH_MODELS) $(SW_BENCH_RTL) \
	  $(SW_BENCH_FILES) > $(BENCH_DIR)/sw_build.log 2>&1 || { tail -30 $(BENCH_DIR)/sw_build.log; exit 1; }

.PHONY: sw-bench-runs
sw-bench-runs: $(BENCH_DIR)/sw_obj/pbuf_sw_tb
	@[ -n "$(SW_BENCH_RUNS)" ] || { echo "sw-bench-runs: no runs of pbuf_sw_tb in designs/pbuf_sw.json"; exit 1; }
	$(call run_bench,$(BENCH_DIR)/sw_obj/pbuf_sw_tb,$(SW_BENCH_RUNS),sw_)

# File list for a simulator of four states, which the tool's own make include runs
$(BENCH_DIR)/bench.f: $(BENCH_FILES) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)) > $@
