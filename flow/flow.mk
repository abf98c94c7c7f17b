# Layout stages

LAYOUT_DIR := $(BUILD)/layout
FLOW_COMMON := flow/settings.tcl flow/load.tcl

# Results repeat exactly only at one thread count, so every stage runs at this one.
LAYOUT_THREADS := 8

# Options that only the installed tools know
LAYOUT_HOOKS ?= tools/hooks

# Open tools for pictures and checks
OPENROAD := openroad -no_splash -exit
KLAYOUT := klayout -zz -r

# Inputs of each level
pbuf_sw_NETLIST := $(SYNTH_DIR)/pbuf_sw.v
pbuf_sw_SDC := constraints/pbuf_sw.func.sdc
pbuf_sw_SDC_FILES := $(pbuf_sw_SDC) constraints/pbuf_environment.sdc constraints/pbuf_sw.boundary.sdc
pbuf_sw_BLOCK_LEFS :=
pbuf_sw_BLOCK_LIBS :=
pbuf_sw_BLOCK_GDS :=

jessamine_pbuf_NETLIST := $(SYNTH_DIR)/jessamine_pbuf.v
jessamine_pbuf_SDC := constraints/jessamine_pbuf.func.sdc
jessamine_pbuf_SDC_FILES := $(jessamine_pbuf_SDC) constraints/pbuf_environment.sdc \
  constraints/jessamine_pbuf.interfaces.sdc constraints/jessamine_pbuf.crossings.sdc
jessamine_pbuf_BLOCK_LEFS := $(LAYOUT_DIR)/pbuf_sw/pbuf_sw.lef
jessamine_pbuf_BLOCK_LIBS := $(LAYOUT_DIR)/pbuf_sw/views/pbuf_sw_SS.lib
jessamine_pbuf_BLOCK_GDS := $(LAYOUT_DIR)/pbuf_sw/final.gds

# Run one stage script of a level
# 1: level, 2: script, 3: log name, 4: further settings
define run_stage
@mkdir -p $(LAYOUT_DIR)/$(1)
$(4) LEVEL=$(1) BUILD_DIR=$(LAYOUT_DIR)/$(1) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)" \
  $(LAYOUT) $(2) 2>&1 | tee $(LAYOUT_DIR)/$(1)/$(3).log
endef

# Stages of one level
# Each stage reads the previous stage's DEF and reruns only when the content
# of its scripts, netlist, constraints or that DEF changes.
define layout_level
$(STAMP_DIR)/floorplan_$(1).sum: FORCE | $($(1)_NETLIST) $($(1)_BLOCK_LEFS)
	$$(call write_stamp,$($(1)_NETLIST) $($(1)_SDC_FILES) $($(1)_BLOCK_LEFS) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/macro_grid.tcl flow/scan_swap.tcl $(wildcard flow/$(1)/*.tcl))

$(LAYOUT_DIR)/$(1)/floorplan.def: $(STAMP_DIR)/floorplan_$(1).sum
	$$(call run_stage,$(1),flow/floorplan.tcl,floorplan)

$(STAMP_DIR)/place_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/floorplan.def $($(1)_BLOCK_LIBS)
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/floorplan.def $($(1)_SDC_FILES) $($(1)_BLOCK_LIBS) \
	  $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(LAYOUT_DIR)/$(1)/placed.def: $(STAMP_DIR)/place_$(1).sum
	$$(call run_stage,$(1),flow/place.tcl,place)

$(STAMP_DIR)/cts_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/placed.def
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/placed.def $($(1)_SDC_FILES) $($(1)_BLOCK_LIBS) \
	  $(FLOW_COMMON) flow/cts.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(LAYOUT_DIR)/$(1)/cts.def: $(STAMP_DIR)/cts_$(1).sum
	$$(call run_stage,$(1),flow/cts.tcl,cts)

# The port hold stage times the slow and fast corners, so it reads a block's fast view too.
$(STAMP_DIR)/held_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/cts.def $(subst _SS.lib,_FF.lib,$($(1)_BLOCK_LIBS))
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/cts.def $($(1)_SDC_FILES) $($(1)_BLOCK_LIBS) \
	  $(subst _SS.lib,_FF.lib,$($(1)_BLOCK_LIBS)) $(FLOW_COMMON) flow/port_hold.tcl)

$(LAYOUT_DIR)/$(1)/held.def: $(STAMP_DIR)/held_$(1).sum
	$$(call run_stage,$(1),flow/port_hold.tcl,port_hold,TIMING_CORNERS="SS FF")

$(STAMP_DIR)/route_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/held.def
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/held.def $($(1)_SDC_FILES) $($(1)_BLOCK_LIBS) \
	  $(FLOW_COMMON) flow/route.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(LAYOUT_DIR)/$(1)/routed.def: $(STAMP_DIR)/route_$(1).sum
	$$(call run_stage,$(1),flow/route.tcl,route)

# The ECO times the slow and fast corners, so it reads a block's fast view too.
$(STAMP_DIR)/eco_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/routed.def $(subst _SS.lib,_FF.lib,$($(1)_BLOCK_LIBS))
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/routed.def $($(1)_SDC_FILES) $($(1)_BLOCK_LIBS) \
	  $(subst _SS.lib,_FF.lib,$($(1)_BLOCK_LIBS)) $(FLOW_COMMON) flow/eco.tcl)

$(LAYOUT_DIR)/$(1)/eco.def: $(STAMP_DIR)/eco_$(1).sum
	$$(call run_stage,$(1),flow/eco.tcl,eco,TIMING_CORNERS="SS FF")

# The spare cells go into the free sites of the repaired layout, with only their ties routed.
$(STAMP_DIR)/spares_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/eco.def
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/eco.def $(FLOW_COMMON) flow/spares.tcl flow/spare_cells.tcl \
	  scripts/tie_patches.py $(LAYOUT_HOOKS)/route_check.tcl)

$(LAYOUT_DIR)/$(1)/spares.def: $(STAMP_DIR)/spares_$(1).sum
	$$(call run_stage,$(1),flow/spares.tcl,spares)

# Cells whose contacts the router covered with M1 on all four sides are mirrored or moved, and their nets routed again.
$(STAMP_DIR)/contacts_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/spares.def
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/spares.def $(FLOW_COMMON) flow/contacts.tcl flow/gds.py \
	  checks/contact_width.py $(LAYOUT_HOOKS)/route_check.tcl $($(1)_BLOCK_LEFS))

$(LAYOUT_DIR)/$(1)/contacts.def: $(STAMP_DIR)/contacts_$(1).sum
	$$(call run_stage,$(1),flow/contacts.tcl,contacts)

$(STAMP_DIR)/final_$(1).sum: FORCE | $(LAYOUT_DIR)/$(1)/contacts.def
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/contacts.def $(FLOW_COMMON) flow/final.tcl)

$(LAYOUT_DIR)/$(1)/final.def: $(STAMP_DIR)/final_$(1).sum
	$$(call run_stage,$(1),flow/final.tcl,final)

# The fast corner's view of the final layout, in a session of its own, stops the flow on hold under the floor.
$(LAYOUT_DIR)/$(1)/final_hold.log: $(LAYOUT_DIR)/$(1)/final.def flow/report.tcl $(FLOW_COMMON) \
  $(subst _SS.lib,_FF.lib,$($(1)_BLOCK_LIBS))
	$$(call run_stage,$(1),flow/report.tcl,final_hold,STAGE=final CORNER=FF CHECK_HOLD=1)

$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final_hold.log flow/gds.py $($(1)_BLOCK_GDS)
	LEVEL=$(1) DEF_FILE=$$< GDS_FILE=$$@ BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_GDS="$($(1)_BLOCK_GDS)" \
	  $(KLAYOUT) flow/gds.py 2>&1 | tee $(LAYOUT_DIR)/$(1)/gds.log

$(LAYOUT_DIR)/$(1)/%.timing.log: $(LAYOUT_DIR)/$(1)/%.def flow/report.tcl
	$$(call run_stage,$(1),flow/report.tcl,$$*.timing,STAGE=$$*)

$(LAYOUT_DIR)/$(1)/%.png: $(LAYOUT_DIR)/$(1)/%.def flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(LAYOUT_DIR)/$(1) DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_WIDTH=1000 \
	  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

.PHONY: floorplan-$(1) place-$(1) cts-$(1) held-$(1) route-$(1) eco-$(1) spares-$(1) contacts-$(1) final-$(1) check-$(1)
floorplan-$(1): $(LAYOUT_DIR)/$(1)/floorplan.def
place-$(1): $(LAYOUT_DIR)/$(1)/placed.def
cts-$(1): $(LAYOUT_DIR)/$(1)/cts.def
held-$(1): $(LAYOUT_DIR)/$(1)/held.def
route-$(1): $(LAYOUT_DIR)/$(1)/routed.def
eco-$(1): $(LAYOUT_DIR)/$(1)/eco.def
spares-$(1): $(LAYOUT_DIR)/$(1)/spares.def
contacts-$(1): $(LAYOUT_DIR)/$(1)/contacts.def
final-$(1): $(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.gds

check-$(1): $(LAYOUT_DIR)/$(1)/placed.def $(LAYOUT_DIR)/pbuf_sw/placed.def
	LEVEL=$(1) BUILD_DIR=$(LAYOUT_DIR)/$(1) DEF_FILE=$$< BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
	  PARTITION_DEF_FILE=$(LAYOUT_DIR)/pbuf_sw/placed.def $(OPENROAD) flow/checks/floorplan_targets.tcl
endef

$(foreach level,pbuf_sw jessamine_pbuf,$(eval $(call layout_level,$(level))))

# Abstracts of both levels from the final layouts
# The partition's is the top's view of u_sw, and the top's is for hand-off.
$(STAMP_DIR)/abstract_%.sum: FORCE | $(LAYOUT_DIR)/%/final.def
	$(call write_stamp,$(LAYOUT_DIR)/$*/final.def $(FLOW_COMMON) flow/abstract.tcl)

$(LAYOUT_DIR)/pbuf_sw/pbuf_sw.lef: $(STAMP_DIR)/abstract_pbuf_sw.sum
	$(call run_stage,pbuf_sw,flow/abstract.tcl,abstract,STAGE=final)

$(LAYOUT_DIR)/jessamine_pbuf/jessamine_pbuf.lef: $(STAMP_DIR)/abstract_jessamine_pbuf.sum
	$(call run_stage,jessamine_pbuf,flow/abstract.tcl,abstract,STAGE=final)

# Timing views of the partition for the top
# They are taken from the final layout with extracted wires, so that the top
# balances its own registers against the clock latency inside u_sw.
$(STAMP_DIR)/views_pbuf_sw.sum: FORCE | $(LAYOUT_DIR)/pbuf_sw/final.def
	$(call write_stamp,$(LAYOUT_DIR)/pbuf_sw/final.def $(pbuf_sw_SDC_FILES) $(FLOW_COMMON) flow/views.tcl)

$(LAYOUT_DIR)/pbuf_sw/views/pbuf_sw_%.lib: $(STAMP_DIR)/views_pbuf_sw.sum
	$(call run_stage,pbuf_sw,flow/views.tcl,views_$*,STAGE=final CORNER=$*)

.PHONY: views-pbuf_sw
views-pbuf_sw: $(foreach corner,SS TT FF,$(LAYOUT_DIR)/pbuf_sw/views/pbuf_sw_$(corner).lib)

# Hand-off views and pictures of both levels
.PHONY: handoff pictures
handoff: $(foreach level,pbuf_sw jessamine_pbuf,$(LAYOUT_DIR)/$(level)/final.gds) \
  $(LAYOUT_DIR)/jessamine_pbuf/jessamine_pbuf.lef views-pbuf_sw

pictures: doc/layout_pbuf_sw.png doc/layout_jessamine_pbuf.png

# Keep the committed pictures small with a palette of 32 colors
doc/layout_%.png: $(LAYOUT_DIR)/%/final.png
	convert $< -colors 32 -strip $@

# Layout part of CI: both levels placed and held to their targets
# Floorplan target check on a top whose chain ends on the APB reset synchronizer's first stage
CHAIN_END_DIR := $(BUILD)/broken/chain_end
CHAIN_END_FLOP := u_regs.u_apb_reset_sync.stage0_q
CHAIN_END_RULE := does not end on a synchronizer's first stage

.PHONY: layout-ci check-chain-end-broken
layout-ci: check-pbuf_sw check-jessamine_pbuf

check-chain-end-broken: $(LAYOUT_DIR)/jessamine_pbuf/placed.def $(LAYOUT_DIR)/pbuf_sw/placed.def
	@mkdir -p $(CHAIN_END_DIR)
	LEVEL=jessamine_pbuf BUILD_DIR=$(CHAIN_END_DIR) DEF_FILE=$< BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" \
	  CHAIN_FILE=$(LAYOUT_DIR)/jessamine_pbuf/scan_chains.txt SYNC_FLOP=$(CHAIN_END_FLOP) \
	  OUT_DEF=$(CHAIN_END_DIR)/placed.def $(OPENROAD) flow/checks/break_chain_end.tcl > $(CHAIN_END_DIR)/break.log 2>&1 \
	  || { cat $(CHAIN_END_DIR)/break.log; exit 1; }
	@grep '^moving' $(CHAIN_END_DIR)/break.log
	@if LEVEL=jessamine_pbuf BUILD_DIR=$(CHAIN_END_DIR) DEF_FILE=$(CHAIN_END_DIR)/placed.def \
	  BLOCK_LEFS="$(jessamine_pbuf_BLOCK_LEFS)" PARTITION_DEF_FILE=$(LAYOUT_DIR)/pbuf_sw/placed.def \
	  $(OPENROAD) flow/checks/floorplan_targets.tcl > $(CHAIN_END_DIR)/check.log 2>&1; then \
	  cat $(CHAIN_END_DIR)/check.log; echo "floorplan_targets: the broken layout passed"; exit 1; fi
	@grep '^FAIL' $(CHAIN_END_DIR)/check.log || true
	@if [ "$$(grep -c '^FAIL' $(CHAIN_END_DIR)/check.log)" != 1 ] || \
	  ! grep -q "^FAIL: chain .* $(CHAIN_END_RULE)" $(CHAIN_END_DIR)/check.log; then \
	  tail -n 20 $(CHAIN_END_DIR)/check.log; echo "floorplan_targets: the broken layout failed for another reason"; exit 1; fi
	@echo "floorplan_targets: failed on a chain that ends on $(CHAIN_END_FLOP), as it must"

.PHONY: floorplan place final check
floorplan: floorplan-pbuf_sw floorplan-jessamine_pbuf
place: place-pbuf_sw place-jessamine_pbuf
final: final-pbuf_sw final-jessamine_pbuf
check: check-pbuf_sw check-jessamine_pbuf

# Timing cost of the spare cells and the trial of a metal-only change
-include flow/spares.mk

# The stop on final hold must fail on an earlier partition that sign-off read at +1.4 ps
# Name its final DEF: make final-hold-earlier HOLD_EARLIER_DEF=/path/to/layout/pbuf_sw/final.def
HOLD_EARLIER_DEF ?=
HOLD_EARLIER_DIR := $(BUILD)/broken/final_hold

.PHONY: final-hold-earlier
final-hold-earlier:
	@test -f "$(HOLD_EARLIER_DEF)" || { echo "hold: name an earlier partition's final DEF in HOLD_EARLIER_DEF"; exit 1; }
	@mkdir -p $(HOLD_EARLIER_DIR)
	cp $(HOLD_EARLIER_DEF) $(HOLD_EARLIER_DIR)/final.def
	@if STAGE=final CORNER=FF CHECK_HOLD=1 LEVEL=pbuf_sw BUILD_DIR=$(HOLD_EARLIER_DIR) THREADS=$(LAYOUT_THREADS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) SDC_FILE=$(pbuf_sw_SDC) $(LAYOUT) flow/report.tcl > $(HOLD_EARLIER_DIR)/final_hold.log 2>&1; then \
	  echo "hold: the earlier partition passed the stop"; exit 1; fi
	@grep -E 'hold: worst slack .* under the floor' $(HOLD_EARLIER_DIR)/final_hold.log || \
	  { tail -n 5 $(HOLD_EARLIER_DIR)/final_hold.log; echo "hold: the earlier partition failed for another reason"; exit 1; }
	@echo "hold: the stop fails on the earlier partition, as it must"
