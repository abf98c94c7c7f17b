# Metal-only ECO 2 on release 1.3
# The release's RTL and bench stay as they are, so make rebuilds the release database from them. The patches
# apply to a copy under build/, and the ECO wires spare cells of the release's final top without moving,
# adding or resizing a cell.

ECO2 := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_LAYOUT := $(ECO2)/layout
ECO2_SYNTH := $(ECO2)/synth
ECO2_DESIGN := designs/jessamine_pbuf_eco2.json
ECO2_RTL_PATCH := eco/eco2/rtl.patch
ECO2_BENCH_PATCHES := eco/eco2/bench.patch
ECO2_PATCHES := $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCHES)
ECO2_WIRING := eco/eco2/wiring.tcl
ECO2_USED := eco/eco2/spares.txt
ECO2_START := $(LAYOUT_DIR)/jessamine_pbuf/final.def
ECO2_CONFIG := jessamine_pbuf_1g2_eco2
RELEASE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv))

# Apply patches to a fresh copy of the release sources: folder, patches
define eco2_apply_patches
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do echo "eco2: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
touch $(1)/applied
endef

# Patched copy of the release sources
$(STAMP_DIR)/eco2_sources.sum: FORCE
	$(call write_stamp,$(RELEASE_SOURCES) $(ECO2_PATCHES))

$(ECO2_SOURCES)/applied: $(STAMP_DIR)/eco2_sources.sum
	$(call eco2_apply_patches,$(ECO2_SOURCES),$(ECO2_PATCHES))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)/applied

# Release RTL with only the bench patch, on which the extended bench must fail
ECO2_RELEASE_BENCH := $(ECO2)/release_bench
ECO2_RELEASE_STAMP := $(STAMP_DIR)/eco2_$(notdir $(ECO2_RELEASE_BENCH)).sum
ECO2_BENCH_RUN := +test=apb
ECO2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO2_RELEASE_RTL = $(shell python3 scripts/design_files.py design.json)

$(ECO2_RELEASE_STAMP): FORCE
	$(call write_stamp,$(RELEASE_SOURCES) $(ECO2_BENCH_PATCHES))

$(ECO2_RELEASE_BENCH)/applied: $(ECO2_RELEASE_STAMP)
	$(call eco2_apply_patches,$(ECO2_RELEASE_BENCH),$(ECO2_BENCH_PATCHES))

# Run the extended bench on the release RTL, which must fail there
# The target passes when the bench fails, and prints the bench's first error.
.PHONY: eco2-bench-release
eco2-bench-release: $(ECO2_RELEASE_BENCH)/applied
	cd $(ECO2_RELEASE_BENCH) && $(BENCH_VERILATE) --top-module pbuf_tb --Mdir obj -o pbuf_tb \
	  $(BENCH_MODELS) $(ECO2_RELEASE_RTL) $(ECO2_BENCH_FILES) > build.log 2>&1 || { tail -30 build.log; exit 1; }
	cd $(ECO2_RELEASE_BENCH) && ./obj/pbuf_tb $(ECO2_BENCH_RUN) $(BENCH_PERIOD) $(BENCH_START) \
	  +verilator+quiet > bench.log 2>&1 || true
	@grep -m 1 'ERROR' $(ECO2_RELEASE_BENCH)/bench.log || true
	@if grep -v '^- ' $(ECO2_RELEASE_BENCH)/bench.log | tail -n 1 | grep -q '^BENCH FAIL'; then \
	  echo "eco2: the extended bench fails on the release RTL, as it must"; \
	else \
	  tail -n 3 $(ECO2_RELEASE_BENCH)/bench.log; echo "eco2: the extended bench did not fail on the release RTL"; exit 1; \
	fi

# The same target on a copy that also has the RTL patch must fail, since the bench passes there
.PHONY: eco2-bench-release-broken
eco2-bench-release-broken:
	@mkdir -p $(ECO2)/broken
	@if $(MAKE) --no-print-directory eco2-bench-release ECO2_RELEASE_BENCH=$(ECO2)/broken/fixed_bench \
	  ECO2_BENCH_PATCHES="$(ECO2_BENCH_PATCHES) $(ECO2_RTL_PATCH)" > $(ECO2)/broken/bench_release.log 2>&1; then \
	  echo "eco2: the bench check passed on the patched RTL"; exit 1; fi
	@grep 'did not fail on the release RTL' $(ECO2)/broken/bench_release.log
	@echo "eco2: the bench check fails on the patched RTL, as it must"

# Synthesis of the patched top, with pbuf_sw as the same black box as the release's
# The ECO's layout is compared with this netlist and with the patched RTL.
ECO2_TOP_FILES = $(shell python3 scripts/design_files.py $(ECO2_DESIGN))

$(STAMP_DIR)/eco2_synth.sum: FORCE | $(ECO2_SOURCES)/applied $(SW_VIEW_SLOW)
	$(call write_stamp,$(ECO2_TOP_FILES) $(TOP_SDC) constraints/pbuf_environment.sdc \
	  constraints/jessamine_pbuf.interfaces.sdc constraints/jessamine_pbuf.crossings.sdc tools/synth.tcl $(SW_VIEW_SLOW))

$(ECO2_SYNTH)/jessamine_pbuf.v: $(STAMP_DIR)/eco2_synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_FILES) > $(ECO2_SYNTH)/jessamine_pbuf.files
	$(call SYNTHESIZE,jessamine_pbuf,$(ECO2_SYNTH),$(ECO2_SYNTH)/jessamine_pbuf.files,$(TOP_SDC),pbuf_sw,$(SW_VIEW_SLOW)) \
	  2>&1 | tee $(ECO2_SYNTH)/jessamine_pbuf.log

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/jessamine_pbuf.v

# Run one stage script of the ECO on the top: script, log name, further settings
define run_eco2_stage
@mkdir -p $(ECO2_LAYOUT)
$(3) LEVEL=jessamine_pbuf BUILD_DIR=$(ECO2_LAYOUT) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  SDC_FILE=$(jessamine_pbuf_SDC) BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" BLOCK_LIBS="$(jessamine_pbuf_BLOCK_LIBS)" \
  $(LAYOUT) $(1) 2>&1 | tee $(ECO2_LAYOUT)/$(2).log
endef

# Spares wired into the release's final top and the changed nets routed
$(STAMP_DIR)/eco2_wired.sum: FORCE | $(ECO2_START) $(jessamine_pbuf_BLOCK_LEFS) $(jessamine_pbuf_BLOCK_LIBS)
	$(call write_stamp,$(ECO2_START) $(ECO2_WIRING) $(jessamine_pbuf_BLOCK_LEFS) $(FLOW_COMMON) flow/eco/spares.tcl)

$(ECO2_LAYOUT)/routed_raw.def: $(STAMP_DIR)/eco2_wired.sum
	$(call run_eco2_stage,flow/eco/spares.tcl,spares,START_DEF=$(ECO2_START) ECO_PREFIX=eco2 ECO_WIRING=$(ECO2_WIRING))
	@grep -q '^save routed_raw' $(ECO2_LAYOUT)/spares.log

# Wires of the nets that the ECO did not route, taken from the release again
# The router also redraws small patches of nets that it only passes. A restored wire that meets a new one keeps
# its new shape, and the splice is checked again.
$(ECO2_LAYOUT)/routed.def: $(ECO2_LAYOUT)/routed_raw.def flow/eco/splice.py flow/eco/check_route.tcl
	cp $(ECO2_LAYOUT)/cleared_nets.txt $(ECO2_LAYOUT)/kept_nets.txt
	for round in 1 2 3 4; do \
	  python3 flow/eco/splice.py $< $(ECO2_START) $(ECO2_LAYOUT)/kept_nets.txt $@ || exit 1; \
	  LEVEL=jessamine_pbuf BUILD_DIR=$(ECO2_LAYOUT) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" BLOCK_LIBS="$(jessamine_pbuf_BLOCK_LIBS)" \
	    $(LAYOUT) flow/eco/check_route.tcl > $(ECO2_LAYOUT)/check_route_$$round.log 2>&1 || exit 1; \
	  grep '^check:' $(ECO2_LAYOUT)/check_route_$$round.log; \
	  grep -q '^check: the spliced wiring has 0 routing violations' $(ECO2_LAYOUT)/check_route_$$round.log && exit 0; \
	  python3 flow/eco/splice.py --add-conflicts $(ECO2_LAYOUT)/route_check.rpt $(ECO2_LAYOUT)/kept_nets.txt; \
	done; \
	rm -f $@; echo "eco2: the splice still breaks the routing rules"; exit 1

# Extraction and GDS
$(STAMP_DIR)/eco2_final.sum: FORCE | $(ECO2_LAYOUT)/routed.def
	$(call write_stamp,$(ECO2_LAYOUT)/routed.def $(FLOW_COMMON) flow/eco/final.tcl)

$(ECO2_LAYOUT)/final.def: $(STAMP_DIR)/eco2_final.sum
	$(call run_eco2_stage,flow/eco/final.tcl,final)

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/gds.py $(jessamine_pbuf_BLOCK_GDS)
	LEVEL=jessamine_pbuf DEF_FILE=$< GDS_FILE=$@ BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" \
	  BLOCK_GDS="$(jessamine_pbuf_BLOCK_GDS)" $(KLAYOUT) flow/gds.py 2>&1 | tee $(ECO2_LAYOUT)/gds.log

.PHONY: eco2 eco2-routed
eco2-routed: $(ECO2_LAYOUT)/routed.def
eco2: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds

# Equivalence of the wired database, before routing, with the patched RTL's netlist
$(STAMP_DIR)/eco2_equiv.sum: FORCE | $(ECO2_LAYOUT)/routed_raw.def $(ECO2_SYNTH)/jessamine_pbuf.v
	$(call write_stamp,$(ECO2_LAYOUT)/patched.v $(ECO2_SYNTH)/jessamine_pbuf.v $(ECO2_TOP_FILES) tools/equiv.sh \
	  scripts/drop_output.py)

$(ECO2)/equiv/proved: $(STAMP_DIR)/eco2_equiv.sum
	$(call EQUIVALENCE,jessamine_pbuf,$(ECO2_LAYOUT)/patched.v,$(ECO2_SYNTH)/jessamine_pbuf.files,$(@D),pbuf_sw,$(ECO2_SYNTH)/jessamine_pbuf.stages,$(ECO2_SYNTH)/jessamine_pbuf.v)

.PHONY: eco2-equiv
eco2-equiv: $(ECO2)/equiv/proved

# Abstract of the ECO's top, for hand-off
$(ECO2_LAYOUT)/jessamine_pbuf.lef: $(ECO2_LAYOUT)/final.def flow/abstract.tcl $(FLOW_COMMON)
	$(call run_eco2_stage,flow/abstract.tcl,abstract,STAGE=final)

# Spare check of the ECO's top
# The used spares must be wired as eco/eco2/spares.txt lists them, and every other spare must stay on its ties.
# The check must fail on a copy with one used input put back on its tie, and on one with a free input floating.
ECO2_SPARE_CHECK = python3 scripts/spare_cells.py --list $(LAYOUT_DIR)/jessamine_pbuf/spare_cells.txt --power VDD \
  --max-distance $(SPARE_DISTANCE) $(addprefix --lef ,$(SPARE_LEFS)) --used $(ECO2_USED)

# The first used spare's first wired input goes back on its tie in the broken copy
ECO2_RETIE = $(shell awk '!/^\#/ { split($$4, pin, "="); print $$1 "/" pin[1]; exit }' $(ECO2_USED))

.PHONY: eco2-spare-check eco2-spare-check-broken
eco2-spare-check: $(ECO2_LAYOUT)/final.def
	@mkdir -p $(ECO2)/checks
	$(ECO2_SPARE_CHECK) --def $< | tee $(ECO2)/checks/spare_cells.log

eco2-spare-check-broken: $(ECO2_LAYOUT)/final.def scripts/break_spare_tie.py
	@mkdir -p $(ECO2)/broken
	python3 scripts/break_spare_tie.py $< $(ECO2)/broken/retied.def --retie $(ECO2_RETIE)
	@if $(ECO2_SPARE_CHECK) --def $(ECO2)/broken/retied.def > $(ECO2)/broken/retied.log 2>&1; then \
	  cat $(ECO2)/broken/retied.log; echo "eco2: the spare check passed with a used spare on its tie"; exit 1; fi
	@grep -E '^FAIL: spare \S+: (pin|input) \S+ is on \S+_tie_net, listed on' $(ECO2)/broken/retied.log \
	  || { grep '^FAIL' $(ECO2)/broken/retied.log | head -n 3; echo "eco2: the retied copy failed for another reason"; exit 1; }
	@echo "eco2: the spare check fails with a used spare on its tie, as it must"
	python3 scripts/break_spare_tie.py $< $(ECO2)/broken/floating.def
	@if $(ECO2_SPARE_CHECK) --def $(ECO2)/broken/floating.def > $(ECO2)/broken/floating.log 2>&1; then \
	  cat $(ECO2)/broken/floating.log; echo "eco2: the spare check passed with a floating input"; exit 1; fi
	@grep -E '^FAIL: spare \S+: input \S+ is floating' $(ECO2)/broken/floating.log \
	  || { grep '^FAIL' $(ECO2)/broken/floating.log | head -n 3; echo "eco2: the floating copy failed for another reason"; exit 1; }
	@echo "eco2: the spare check fails with a free spare input floating, as it must"

# Checks of the project's own on the ECO's layout, with the partition's release 1.3 sign-off
ECO2_CHECK_SETTINGS = CHECK_DIR=$(ECO2)/checks CHECK_TOP_NETLIST=$(ECO2_LAYOUT)/final.v \
  CHECK_SCAN_TOP_NETLIST=$(ECO2_LAYOUT)/final.v CHECK_FLAT_TOP_NETLIST=$(ECO2_LAYOUT)/final.v \
  CHECK_TOP_DEF=$(ECO2_LAYOUT)/final.def CHECK_TOP_SPEF=$(BUILD)/signoff/$(ECO2_CONFIG)/parasitics/%.spef \
  CHECK_TOP_REPORT=$(BUILD)/signoff/$(ECO2_CONFIG)/report.json

.PHONY: eco2-checks eco2-copy-checks
eco2-checks: $(ECO2_LAYOUT)/final.def
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_SETTINGS)

# The register copy assertions bound into the patched bench
ECO2_BENCH_PATCHED = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["files"]))')

eco2-copy-checks: $(ECO2_SOURCES)/applied
	$(MAKE) --no-print-directory copy-checks COPY_DIR=$(ECO2)/copy_checks BENCH_RTL="$(ECO2_TOP_FILES)" \
	  BENCH_FILES="$(ECO2_BENCH_PATCHED)"

# Hand-off views rebuilt from the ECO's top, and read back
ECO2_HANDOFF_SETTINGS = HANDOFF_TOP_DIR=$(ECO2_LAYOUT) HANDOFF_DIR=$(ECO2)/handoff HANDOFF_CHECK_DIR=$(ECO2)/handoff_check

.PHONY: eco2-handoff eco2-handoff-check
eco2-handoff: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds
	$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF_SETTINGS)

eco2-handoff-check: eco2-handoff
	$(MAKE) --no-print-directory -j4 handoff-check $(ECO2_HANDOFF_SETTINGS)

# Pictures of the ECO's top: the whole die, and a window round the used spares without the layers above M3
ECO2_CLOSEUP_AREA := 4 86 44 124
ECO2_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO2_USED_PATTERN = ($(shell awk '!/^\#/ { printf "%s%s", sep, $$1; sep = "|" }' $(ECO2_USED)))$$

$(ECO2_LAYOUT)/final.png: $(ECO2_LAYOUT)/final.def flow/picture.tcl
	LEVEL=jessamine_pbuf BUILD_DIR=$(ECO2_LAYOUT) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

$(ECO2_LAYOUT)/closeup.png: $(ECO2_LAYOUT)/final.def flow/picture.tcl flow/eco/mark_cells.py $(ECO2_USED)
	LEVEL=jessamine_pbuf BUILD_DIR=$(ECO2_LAYOUT) DEF_FILE=$< IMAGE_FILE=$(ECO2_LAYOUT)/window.png IMAGE_WIDTH=900 \
	  IMAGE_AREA="$(ECO2_CLOSEUP_AREA)" IMAGE_LAYERS_OFF="M4 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8" \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	python3 flow/eco/mark_cells.py $< '$(ECO2_USED_PATTERN)' "$(ECO2_CLOSEUP_AREA)" $(ECO2_LAYOUT)/window.png $@ \
	  $(ECO2_CELL_LEFS)

doc/layout_jessamine_pbuf_eco2.png: $(ECO2_LAYOUT)/final.png
	convert $< -colors 32 -strip $@

runs/eco2_closeup.png: $(ECO2_LAYOUT)/closeup.png
	convert $< -colors 32 -strip $@

.PHONY: eco2-pictures
eco2-pictures: doc/layout_jessamine_pbuf_eco2.png runs/eco2_closeup.png

# Timing of the new paths and of the clock leaf that the HOLD flip-flop joined, at SS and FF, each in a
# session of its own. Both tops are read with the extraction of their hand-off views, since the release's own
# top is not signed off in release 1.4's run, and the release gives the leaf's arrivals before the ECO.
ECO2_CLOCK_LEAF = $(shell awk '!/^\#/ { for (i = 4; i <= NF; i++) if ($$i ~ /^CLK=/) { sub(/^CLK=/, "", $$i); print $$i } }' $(ECO2_USED))
ECO2_TIMER := sta -no_splash -exit -threads 4

# 1: name, 2: top netlist, 3: top parasitics, 4: used spares, 5: corner
define eco2_paths
$(ECO2)/paths/$(1)_$(5).log: $(2) $(3) flow/eco/new_paths.tcl checks/flat_design.tcl $(ECO2_USED)
	@mkdir -p $$(@D)
	LEVEL=jessamine_pbuf BUILD_DIR=$(ECO2)/paths MODE=func CORNER=$(5) SDC_FILE=$(TOP_SDC) \
	  TOP_NETLIST=$(2) SW_NETLIST=$(LAYOUT_DIR)/pbuf_sw/final.v TOP_SPEF=$(3) \
	  SW_SPEF=$(LAYOUT_DIR)/pbuf_sw/handoff/pbuf_sw_$(5).spef USED_SPARES=$(4) CLOCK_NET=$$(ECO2_CLOCK_LEAF) \
	  $(ECO2_TIMER) flow/eco/new_paths.tcl > $$@.tmp 2>&1 || { grep '^FAIL' $$@.tmp; tail -5 $$@.tmp; exit 1; }
	@grep -q '^new paths: done' $$@.tmp || { tail -5 $$@.tmp; echo "eco2: the path report did not finish"; exit 1; }
	@mv $$@.tmp $$@
	@grep '^result' $$@ | grep -v clock_sink
endef
$(foreach corner,SS FF,$(eval $(call eco2_paths,eco2,$(ECO2_LAYOUT)/final.v,$(ECO2_LAYOUT)/handoff/jessamine_pbuf_$(corner).spef,$(ECO2_USED),$(corner))))
$(foreach corner,SS FF,$(eval $(call eco2_paths,release,$(LAYOUT_DIR)/jessamine_pbuf/final.v,$(LAYOUT_DIR)/jessamine_pbuf/handoff/jessamine_pbuf_$(corner).spef,,$(corner))))

.PHONY: eco2-paths
.NOTPARALLEL: eco2-paths
eco2-paths: $(foreach name,release eco2,$(foreach corner,SS FF,$(ECO2)/paths/$(name)_$(corner).log))

# Worst paths by group of the ECO's top, beside those of release 1.3 from make closure-paths
.PHONY: eco2-closure-paths
eco2-closure-paths: $(ECO2_LAYOUT)/final.def
	$(MAKE) --no-print-directory closure-paths CLOSURE_DIR=$(ECO2)/closure-paths \
	  CLOSURE_TOP_NETLIST=$(ECO2_LAYOUT)/final.v CLOSURE_TOP_SPEF=$(BUILD)/signoff/$(ECO2_CONFIG)/parasitics/%.spef \
	  CLOSURE_TOP_REPORT=$(BUILD)/signoff/$(ECO2_CONFIG)/report.json

# Changed nets and layers against the release, and the used spares' distances
$(ECO2)/wiring.txt: $(ECO2_LAYOUT)/final.def $(ECO2_START) $(ECO2_USED) scripts/eco_wiring.py
	python3 scripts/eco_wiring.py $(ECO2_START) $< --used $(ECO2_USED) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

.PHONY: eco2-wiring
eco2-wiring: $(ECO2)/wiring.txt
