# Spare cells of the final layouts

CHECK_DIR ?= $(BUILD)/checks
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_POWER_pbuf_sw := VDD_SW
SPARE_POWER_jessamine_pbuf := VDD

# Farthest distance in um from a point of a level's rows to a spare of each kind
SPARE_DISTANCE := 30

# Check the spares of one level: level, DEF
spare_check = python3 scripts/spare_cells.py --def $(2) --list $(BUILD)/layout/$(1)/spare_cells.txt \
  --power $(SPARE_POWER_$(1)) --max-distance $(SPARE_DISTANCE) $(addprefix --lef ,$(SPARE_LEFS))

.PHONY: spare-check spare-check-broken spare-check-pbuf_sw spare-check-jessamine_pbuf
spare-check: spare-check-pbuf_sw spare-check-jessamine_pbuf

spare-check-pbuf_sw spare-check-jessamine_pbuf: spare-check-%: $(BUILD)/layout/%/final.def
	@mkdir -p $(CHECK_DIR)
	$(call spare_check,$*,$<) | tee $(CHECK_DIR)/spare_cells_$*.log

# Take one spare input of the top off its tie, and demand that the check fails on it
$(CHECK_DIR)/broken/spare_cells.def: $(BUILD)/layout/jessamine_pbuf/final.def scripts/break_spare_tie.py
	@mkdir -p $(@D)
	python3 scripts/break_spare_tie.py $< $@

spare-check-broken: $(CHECK_DIR)/broken/spare_cells.def
	@if $(call spare_check,jessamine_pbuf,$<) > $(CHECK_DIR)/broken/spare_cells.log 2>&1; then \
	  cat $(CHECK_DIR)/broken/spare_cells.log; echo "spare-cells: the broken DEF passed"; exit 1; fi
	@if ! grep -E '^FAIL: spare \S+: input \S+ is floating' $(CHECK_DIR)/broken/spare_cells.log; then \
	  grep '^FAIL' $(CHECK_DIR)/broken/spare_cells.log | head -n 3; \
	  echo "spare-cells: failed on the broken DEF for another reason"; exit 1; fi
	@grep -q '^spare-cells: FAIL$$' $(CHECK_DIR)/broken/spare_cells.log
	@echo "spare-cells: failed on the broken DEF, as it must"
