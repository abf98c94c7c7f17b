# Functional ECO 1 on release 1.0
# The release's RTL, bench and scripts stay as they are, so make rebuilds the release database from them. The
# patches apply to a copy under build/, and the ECO's stages start from the release's final top database.

ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_LAYOUT := $(ECO1)/layout
ECO1_SYNTH := $(ECO1)/synth
ECO1_DESIGN := designs/jessamine_pbuf_eco1.json
ECO1_RTL_PATCH := eco/eco1/rtl.patch
ECO1_BENCH_PATCHES := eco/eco1/bench.patch
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCHES)
ECO1_START := $(LAYOUT_DIR)/jessamine_pbuf/final.def
RELEASE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv))

# Apply patches to a fresh copy of the release sources
# 1: folder, 2: patches
define apply_patches
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb $(1)/
for patch in $(2); do echo "eco1: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(1) < $$patch; done
touch $(1)/applied
endef

# Patched copy of the release sources
$(STAMP_DIR)/eco1_sources.sum: FORCE
	$(call write_stamp,$(RELEASE_SOURCES) $(ECO1_PATCHES))

$(ECO1_SOURCES)/applied: $(STAMP_DIR)/eco1_sources.sum
	$(call apply_patches,$(ECO1_SOURCES),$(ECO1_PATCHES))

# Release RTL with only the bench patches, on which the extended bench must fail
ECO1_RELEASE_BENCH := $(ECO1)/release_bench
ECO1_RELEASE_STAMP := $(STAMP_DIR)/eco1_$(notdir $(ECO1_RELEASE_BENCH)).sum

$(ECO1_RELEASE_STAMP): FORCE
	$(call write_stamp,$(RELEASE_SOURCES) $(ECO1_BENCH_PATCHES))

$(ECO1_RELEASE_BENCH)/applied: $(ECO1_RELEASE_STAMP)
	$(call apply_patches,$(ECO1_RELEASE_BENCH),$(ECO1_BENCH_PATCHES))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/applied

# Extended bench on the release RTL, which must fail there
# The run passes when the bench fails, and prints the bench's first error.
ECO1_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO1_RELEASE_RTL = $(shell python3 scripts/design_files.py design.json)

.PHONY: eco1-bench-release
eco1-bench-release: $(ECO1_RELEASE_BENCH)/applied
	cd $(ECO1_RELEASE_BENCH) && $(BENCH_VERILATE) --top-module pbuf_tb --Mdir obj -o pbuf_tb \
	  $(BENCH_MODELS) $(ECO1_RELEASE_RTL) $(ECO1_BENCH_FILES) > build.log 2>&1 || { tail -30 build.log; exit 1; }
	cd $(ECO1_RELEASE_BENCH) && ./obj/pbuf_tb +test=resets +seed=1 $(BENCH_PERIOD) $(BENCH_START) \
	  +verilator+quiet > resets.log 2>&1 || true
	@grep -m 1 'ERROR' $(ECO1_RELEASE_BENCH)/resets.log || true
	@if grep -v '^- ' $(ECO1_RELEASE_BENCH)/resets.log | tail -n 1 | grep -q '^BENCH FAIL'; then \
	  echo "eco1: the extended bench fails on the release RTL, as it must"; \
	else \
	  tail -n 3 $(ECO1_RELEASE_BENCH)/resets.log; echo "eco1: the extended bench did not fail on the release RTL"; exit 1; \
	fi

# Synthesis of the patched top, with pbuf_sw as the same black box as the release's
ECO1_TOP_FILES = $(shell python3 scripts/design_files.py $(ECO1_DESIGN))

$(STAMP_DIR)/eco1_synth.sum: FORCE | $(ECO1_SOURCES)/applied $(SW_VIEW_SLOW)
	$(call write_stamp,$(ECO1_TOP_FILES) $(TOP_SDC) constraints/pbuf_environment.sdc \
	  constraints/jessamine_pbuf.interfaces.sdc constraints/jessamine_pbuf.crossings.sdc tools/synth.tcl $(SW_VIEW_SLOW))

$(ECO1_SYNTH)/jessamine_pbuf.v: $(STAMP_DIR)/eco1_synth.sum
	@mkdir -p $(@D)
	printf '%s\n' $(ECO1_TOP_FILES) > $(ECO1_SYNTH)/jessamine_pbuf.files
	$(call SYNTHESIZE,jessamine_pbuf,$(ECO1_SYNTH),$(ECO1_SYNTH)/jessamine_pbuf.files,$(TOP_SDC),pbuf_sw,$(SW_VIEW_SLOW)) \
	  2>&1 | tee $(ECO1_SYNTH)/jessamine_pbuf.log

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/jessamine_pbuf.v

# Run one stage script of the ECO on the top
# 1: script, 2: log name, 3: further settings
define run_eco_stage
@mkdir -p $(ECO1_LAYOUT)
$(3) LEVEL=jessamine_pbuf BUILD_DIR=$(ECO1_LAYOUT) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$(ECO1_SYNTH)/jessamine_pbuf.v SDC_FILE=$(jessamine_pbuf_SDC) \
  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" BLOCK_LIBS="$(jessamine_pbuf_BLOCK_LIBS)" \
  $(LAYOUT) $(1) 2>&1 | tee $(ECO1_LAYOUT)/$(2).log
endef

# Fan-in cones of the changed registers in the patched netlist
$(STAMP_DIR)/eco1_cone.sum: FORCE | $(ECO1_SYNTH)/jessamine_pbuf.v $(ECO1_START) $(jessamine_pbuf_BLOCK_LEFS) \
  $(jessamine_pbuf_BLOCK_LIBS)
	$(call write_stamp,$(ECO1_SYNTH)/jessamine_pbuf.v eco/eco1/registers.txt $(jessamine_pbuf_BLOCK_LIBS) \
	  $(jessamine_pbuf_BLOCK_LEFS) $(FLOW_COMMON) flow/eco/cone.tcl)

$(ECO1_LAYOUT)/cone.tcl: $(STAMP_DIR)/eco1_cone.sum
	$(call run_eco_stage,flow/eco/cone.tcl,cone,ECO_REGISTERS=eco/eco1/registers.txt CONE_FILE=$@)

# Cones copied into the release's final top database, dead gates swept, new cells legalized
$(STAMP_DIR)/eco1_patched.sum: FORCE | $(ECO1_LAYOUT)/cone.tcl $(ECO1_START)
	$(call write_stamp,$(ECO1_LAYOUT)/cone.tcl $(ECO1_START) $(jessamine_pbuf_SDC_FILES) $(FLOW_COMMON) \
	  flow/eco/patch.tcl)

$(ECO1_LAYOUT)/patched.def: $(STAMP_DIR)/eco1_patched.sum
	$(call run_eco_stage,flow/eco/patch.tcl,patch,START_DEF=$(ECO1_START) CONE_FILE=$(ECO1_LAYOUT)/cone.tcl ECO_PREFIX=eco1)

# Nets whose pins changed, routed again
$(STAMP_DIR)/eco1_routed.sum: FORCE | $(ECO1_LAYOUT)/patched.def
	$(call write_stamp,$(ECO1_LAYOUT)/patched.def $(ECO1_LAYOUT)/touched_nets.txt $(FLOW_COMMON) flow/eco/route.tcl)

$(ECO1_LAYOUT)/routed_raw.def: $(STAMP_DIR)/eco1_routed.sum
	$(call run_eco_stage,flow/eco/route.tcl,route)

# Wires of the nets that the route did not clear, taken from the release again
# A restored wire that meets a new one keeps its new shape, and the splice is checked again.
$(ECO1_LAYOUT)/routed.def: $(ECO1_LAYOUT)/routed_raw.def flow/eco/splice.py flow/eco/check_route.tcl
	cp $(ECO1_LAYOUT)/cleared_nets.txt $(ECO1_LAYOUT)/kept_nets.txt
	for round in 1 2 3 4; do \
	  python3 flow/eco/splice.py $< $(ECO1_START) $(ECO1_LAYOUT)/kept_nets.txt $@; \
	  LEVEL=jessamine_pbuf BUILD_DIR=$(ECO1_LAYOUT) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" BLOCK_LIBS="$(jessamine_pbuf_BLOCK_LIBS)" \
	    $(LAYOUT) flow/eco/check_route.tcl > $(ECO1_LAYOUT)/check_route_$$round.log 2>&1 || exit 1; \
	  grep '^check:' $(ECO1_LAYOUT)/check_route_$$round.log; \
	  grep -q '^check: the spliced wiring has 0 routing violations' $(ECO1_LAYOUT)/check_route_$$round.log && exit 0; \
	  python3 flow/eco/splice.py --add-conflicts $(ECO1_LAYOUT)/route_check.rpt $(ECO1_LAYOUT)/kept_nets.txt; \
	done; \
	rm -f $@; echo "eco1: the splice still breaks the routing rules"; exit 1

# Timing repair on extracted wires, where a path misses
$(STAMP_DIR)/eco1_eco.sum: FORCE | $(ECO1_LAYOUT)/routed.def $(subst _SS.lib,_FF.lib,$(jessamine_pbuf_BLOCK_LIBS))
	$(call write_stamp,$(ECO1_LAYOUT)/routed.def $(jessamine_pbuf_SDC_FILES) $(jessamine_pbuf_BLOCK_LIBS) \
	  $(subst _SS.lib,_FF.lib,$(jessamine_pbuf_BLOCK_LIBS)) $(FLOW_COMMON) flow/eco/timing.tcl eco/eco1/registers.txt \
	  $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(ECO1_LAYOUT)/eco.def: $(STAMP_DIR)/eco1_eco.sum
	$(call run_eco_stage,flow/eco/timing.tcl,timing,TIMING_CORNERS="SS FF" ECO_REGISTERS=eco/eco1/registers.txt)

# Fill, extraction and GDS, as for the release
$(STAMP_DIR)/eco1_final.sum: FORCE | $(ECO1_LAYOUT)/eco.def
	$(call write_stamp,$(ECO1_LAYOUT)/eco.def $(FLOW_COMMON) flow/final.tcl)

$(ECO1_LAYOUT)/final.def: $(STAMP_DIR)/eco1_final.sum
	$(call run_eco_stage,flow/final.tcl,final)

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def flow/gds.py $(jessamine_pbuf_BLOCK_GDS)
	LEVEL=jessamine_pbuf DEF_FILE=$< GDS_FILE=$@ BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" \
	  BLOCK_GDS="$(jessamine_pbuf_BLOCK_GDS)" $(KLAYOUT) flow/gds.py 2>&1 | tee $(ECO1_LAYOUT)/gds.log

.PHONY: eco1 eco1-patched eco1-routed
eco1-patched: $(ECO1_LAYOUT)/patched.def
eco1-routed: $(ECO1_LAYOUT)/routed.def
eco1: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.gds

# Equivalence of the patched database, before routing, with the patched RTL
$(STAMP_DIR)/eco1_equiv.sum: FORCE | $(ECO1_LAYOUT)/patched.def
	$(call write_stamp,$(ECO1_LAYOUT)/patched.v $(ECO1_SYNTH)/jessamine_pbuf.v $(ECO1_TOP_FILES) tools/equiv.sh \
	  scripts/drop_output.py)

$(ECO1)/equiv/proved: $(STAMP_DIR)/eco1_equiv.sum
	$(call EQUIVALENCE,jessamine_pbuf,$(ECO1_LAYOUT)/patched.v,$(ECO1_SYNTH)/jessamine_pbuf.files,$(@D),pbuf_sw,$(ECO1_SYNTH)/jessamine_pbuf.stages,$(ECO1_SYNTH)/jessamine_pbuf.v)

.PHONY: eco1-equiv
eco1-equiv: $(ECO1)/equiv/proved

# Abstract and pin order of the ECO's top, for hand-off
$(ECO1_LAYOUT)/jessamine_pbuf.lef: $(ECO1_LAYOUT)/final.def flow/abstract.tcl $(FLOW_COMMON)
	$(call run_eco_stage,flow/abstract.tcl,abstract,STAGE=final)

# Pictures of the ECO's top: the whole die, and a window round the new cells without the layers above M3,
# with each new cell boxed
ECO1_CLOSEUP_AREA := 14 87.5 20 91.5
ECO1_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(ECO1_LAYOUT)/final.png: $(ECO1_LAYOUT)/final.def flow/picture.tcl
	LEVEL=jessamine_pbuf BUILD_DIR=$(ECO1_LAYOUT) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

$(ECO1_LAYOUT)/closeup.png: $(ECO1_LAYOUT)/final.def flow/picture.tcl flow/eco/mark_cells.py
	LEVEL=jessamine_pbuf BUILD_DIR=$(ECO1_LAYOUT) DEF_FILE=$< IMAGE_FILE=$(ECO1_LAYOUT)/window.png IMAGE_WIDTH=900 \
	  IMAGE_AREA="$(ECO1_CLOSEUP_AREA)" IMAGE_LAYERS_OFF="M4 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8" \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	python3 flow/eco/mark_cells.py $< eco1_ "$(ECO1_CLOSEUP_AREA)" $(ECO1_LAYOUT)/window.png $@ $(ECO1_CELL_LEFS)

doc/layout_jessamine_pbuf_eco1.png: $(ECO1_LAYOUT)/final.png
	convert $< -colors 32 -strip $@

runs/eco1_closeup.png: $(ECO1_LAYOUT)/closeup.png
	convert $< -colors 32 -strip $@

.PHONY: eco1-pictures
eco1-pictures: doc/layout_jessamine_pbuf_eco1.png runs/eco1_closeup.png

# Checks of the project's own on the ECO's layout, with the partition's release 1.1 sign-off
ECO1_CHECK_SETTINGS = CHECK_DIR=$(BUILD)/checks_eco1 CHECK_TOP_NETLIST=$(ECO1_LAYOUT)/final.v \
  CHECK_SCAN_TOP_NETLIST=$(ECO1_LAYOUT)/final.v CHECK_FLAT_TOP_NETLIST=$(ECO1_LAYOUT)/final.v \
  CHECK_TOP_DEF=$(ECO1_LAYOUT)/final.def CHECK_TOP_SPEF=$(BUILD)/signoff/jessamine_pbuf_eco1/parasitics/%.spef \
  CHECK_TOP_REPORT=$(BUILD)/signoff/jessamine_pbuf_eco1/report.json \
  CHECK_SW_SPEF=$(BUILD)/signoff/pbuf_sw_eco1/parasitics/%.spef CHECK_SW_REPORT=$(BUILD)/signoff/pbuf_sw_eco1/report.json

.PHONY: eco1-checks
eco1-checks:
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_SETTINGS)

# The partition is release 1.0's: its final DEF keeps the digest recorded for that release. The GDS is written
# from it, with a date in its header.
.PHONY: eco1-partition-digest
eco1-partition-digest: $(LAYOUT_DIR)/pbuf_sw/final.def
	sha256sum -c eco/eco1/pbuf_sw.sha256

# The ECO's own checks on broken inputs, each of which must fail
# The extended bench on a copy that also has the RTL patch must pass, so eco1-bench-release must fail on it,
# and a partition DEF with one byte changed must miss the release digest.
.PHONY: eco1-checks-broken
eco1-checks-broken: $(LAYOUT_DIR)/pbuf_sw/final.def
	@mkdir -p $(ECO1)/broken
	@if $(MAKE) --no-print-directory eco1-bench-release ECO1_RELEASE_BENCH=$(ECO1)/broken/fixed_bench \
	  ECO1_BENCH_PATCHES="$(ECO1_BENCH_PATCHES) $(ECO1_RTL_PATCH)" > $(ECO1)/broken/bench_release.log 2>&1; then \
	  echo "eco1-checks-broken: the bench check passed on the fixed RTL"; exit 1; fi
	@grep 'did not fail on the release RTL' $(ECO1)/broken/bench_release.log
	@echo "eco1-checks-broken: the bench check failed on the fixed RTL, as it must"
	sed '1s/^/# changed\n/' $(LAYOUT_DIR)/pbuf_sw/final.def > $(ECO1)/broken/pbuf_sw_final.def
	sed 's|build/layout/pbuf_sw/final.def|$(ECO1)/broken/pbuf_sw_final.def|' eco/eco1/pbuf_sw.sha256 > $(ECO1)/broken/pbuf_sw.sha256
	@if sha256sum -c $(ECO1)/broken/pbuf_sw.sha256; then echo "eco1-checks-broken: a changed DEF kept the digest"; exit 1; fi
	@echo "eco1-checks-broken: the digest check failed on a changed DEF, as it must"
