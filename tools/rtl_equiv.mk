# Equivalence of the RTL with releases 1.1 and 1.2

RTL_EQUIV_DIR ?= build/rtl_equiv
RTL_EQUIV_COPIES ?= scripts/register_copies.txt

# Release 1.1's sources, with ECO 1 folded in, and release 1.2's
RTL_EQUIV_RELEASE_1_1 ?= 1148a13
RTL_EQUIV_RELEASE_1_2 ?= a367c78
RTL_EQUIV_GOLDEN_1_1 := $(RTL_EQUIV_DIR)/release_1_1
RTL_EQUIV_GOLDEN_1_2 := $(RTL_EQUIV_DIR)/release_1_2
RTL_EQUIV_BROKEN := $(RTL_EQUIV_DIR)/broken

# Check out the reference sources: commit, folder
define rtl_equiv_reference
rm -rf $(2)
mkdir -p $(2)
git archive $(1) rtl design.json designs/pbuf_sw.json | tar -x -C $(2)
endef

# Prove one level of this tree or of a copy: top, design description, candidate root, folder, list of copies
# Release 1.1 has no clock gates, so there each gate is taken as the load enable of its flip-flops. Release 1.2
# has every gate, and they are paired as cells.
define rtl_equiv_level_1_1
tools/rtl_equiv.sh $(1) $(RTL_EQUIV_GOLDEN_1_1) $(2) $(3) $(2) $(4)_1_1 --copies $(RTL_EQUIV_COPIES) --gates enables
endef

define rtl_equiv_level_1_2
tools/rtl_equiv.sh $(1) $(RTL_EQUIV_GOLDEN_1_2) $(2) $(3) $(2) $(4)_1_2 --copies $(or $(5),$(RTL_EQUIV_COPIES)) --gates cells
endef

# Copy the sources of this tree: name
define rtl_equiv_copy
rm -rf $(RTL_EQUIV_BROKEN)/$(1)
mkdir -p $(RTL_EQUIV_BROKEN)/$(1)
cp -r rtl design.json designs $(RTL_EQUIV_BROKEN)/$(1)/
endef

# Break one gate of a copy and expect a difference against release 1.1: name, file, instance, change, top,
# design description
define rtl_equiv_break
$(call rtl_equiv_copy,$(1))
python3 scripts/break_gate_enable.py rtl/$(2) $(RTL_EQUIV_BROKEN)/$(1)/rtl/$(2) --instance $(3) $(4)
if $(call rtl_equiv_level_1_1,$(5),$(6),$(RTL_EQUIV_BROKEN)/$(1),$(RTL_EQUIV_BROKEN)/$(1)/$(5)) \
  > $(RTL_EQUIV_BROKEN)/$(1).log 2>&1; then \
  cat $(RTL_EQUIV_BROKEN)/$(1).log; echo "rtl_equiv: the broken copy $(1) passed"; exit 1; fi
if ! grep -q 'Verdict: NOT-EQUIVALENT' $(RTL_EQUIV_BROKEN)/$(1)/$(5)_1_1/check.out; then \
  cat $(RTL_EQUIV_BROKEN)/$(1).log; echo "rtl_equiv: the broken copy $(1) failed for another reason"; exit 1; fi
grep -h 'differs at\|failing point' $(RTL_EQUIV_BROKEN)/$(1).log | head -8
echo "rtl_equiv: the broken copy $(1) fails, as it must"
endef

# Give one register copy of a copy a wrong input and expect the copy check against release 1.2 to reject
# exactly the named copy: name, file, old text, new text, rejected copy
define rtl_equiv_break_copy
$(call rtl_equiv_copy,$(1))
python3 scripts/break_register_copy.py rtl/$(2) $(RTL_EQUIV_BROKEN)/$(1)/rtl/$(2) --replace '$(3)' '$(4)' \
  $(if $(6),--after '$(6)')
if $(call rtl_equiv_level_1_2,jessamine_pbuf,design.json,$(RTL_EQUIV_BROKEN)/$(1),$(RTL_EQUIV_BROKEN)/$(1)/jessamine_pbuf) \
  > $(RTL_EQUIV_BROKEN)/$(1).log 2>&1; then \
  cat $(RTL_EQUIV_BROKEN)/$(1).log; echo "rtl_equiv: the broken copy $(1) passed"; exit 1; fi
if ! grep -qxF 'merge_register_copies: rejected copies: $(5)' \
  $(RTL_EQUIV_BROKEN)/$(1)/jessamine_pbuf_1_2/copies.log; then \
  cat $(RTL_EQUIV_BROKEN)/$(1).log; echo "rtl_equiv: the broken copy $(1) failed for another reason"; exit 1; fi
grep -h 'differs from' $(RTL_EQUIV_BROKEN)/$(1).log | head -4
echo "rtl_equiv: the broken copy $(1) fails at the copy check, as it must"
endef

# Take release 1.2 itself, which has none of the listed copies, and expect the copy check to reject them all
define rtl_equiv_copy_missing
if $(call rtl_equiv_level_1_2,jessamine_pbuf,design.json,$(RTL_EQUIV_GOLDEN_1_2),$(RTL_EQUIV_BROKEN)/missing/jessamine_pbuf) \
  > $(RTL_EQUIV_BROKEN)/missing.log 2>&1; then \
  cat $(RTL_EQUIV_BROKEN)/missing.log; echo "rtl_equiv: release 1.2 passed without its copies"; exit 1; fi
if ! grep -qE 'merge_register_copies: ([0-9]+) of the \1 listed copies cannot' \
  $(RTL_EQUIV_BROKEN)/missing/jessamine_pbuf_1_2/copies.log; then \
  cat $(RTL_EQUIV_BROKEN)/missing.log; echo "rtl_equiv: release 1.2 failed for another reason"; exit 1; fi
grep -h 'missing' $(RTL_EQUIV_BROKEN)/missing.log | head -2
echo "rtl_equiv: release 1.2 without the listed copies fails at the copy check, as it must"
endef

# Leave the tag head pointers off the list and expect them to end as registers without partner
RTL_EQUIV_UNLISTED = $(RTL_EQUIV_BROKEN)/unlisted

define rtl_equiv_copy_unlisted
$(call rtl_equiv_copy,unlisted)
grep -v 'tag_head' $(RTL_EQUIV_COPIES) > $(RTL_EQUIV_UNLISTED)/copies.txt
if $(call rtl_equiv_level_1_2,jessamine_pbuf,design.json,$(RTL_EQUIV_UNLISTED),$(RTL_EQUIV_UNLISTED)/jessamine_pbuf,$(RTL_EQUIV_UNLISTED)/copies.txt) \
  > $(RTL_EQUIV_UNLISTED).log 2>&1; then \
  cat $(RTL_EQUIV_UNLISTED).log; echo "rtl_equiv: the unlisted copies passed"; exit 1; fi
if ! grep -q 'without partner.*tag_head' $(RTL_EQUIV_UNLISTED)/jessamine_pbuf_1_2/check.out; then \
  cat $(RTL_EQUIV_UNLISTED).log; echo "rtl_equiv: the unlisted copies failed for another reason"; exit 1; fi
grep -h 'Verdict' $(RTL_EQUIV_UNLISTED).log | head -2
echo "rtl_equiv: the unlisted copies fail at the proof, as they must"
endef

# Loads of the copies, and their wrong forms
RTL_EQUIV_PAGE_AFTER := gen_shoot
RTL_EQUIV_PAGE_LOAD := page <= update_page;
RTL_EQUIV_PAGE_WRONG := page <= k == 2 ? alloc_page : update_page;
RTL_EQUIV_HEAD_LOAD := tag_head <= queue_head_next;
RTL_EQUIV_HEAD_WRONG := tag_head <= PORT == 1 && pop ? (queue_head >> 1) | (queue_head << (QUEUE_DEPTH - 1)) : queue_head_next;

.PHONY: rtl-equiv rtl-equiv-broken

rtl-equiv:
	$(call rtl_equiv_reference,$(RTL_EQUIV_RELEASE_1_1),$(RTL_EQUIV_GOLDEN_1_1))
	$(call rtl_equiv_reference,$(RTL_EQUIV_RELEASE_1_2),$(RTL_EQUIV_GOLDEN_1_2))
	$(call rtl_equiv_level_1_1,pbuf_sw,designs/pbuf_sw.json,.,$(RTL_EQUIV_DIR)/pbuf_sw)
	$(call rtl_equiv_level_1_1,jessamine_pbuf,design.json,.,$(RTL_EQUIV_DIR)/jessamine_pbuf)
	$(call rtl_equiv_level_1_2,pbuf_sw,designs/pbuf_sw.json,.,$(RTL_EQUIV_DIR)/pbuf_sw)
	$(call rtl_equiv_level_1_2,jessamine_pbuf,design.json,.,$(RTL_EQUIV_DIR)/jessamine_pbuf)

# The unchanged copy must pass, and each broken one must fail. Against release 1.1, a difference must follow
# from a queue slot clocked by the next slot's write, a page-table macro clocked only when it is not enabled,
# and a bank holding register clocked only without a grant. Against release 1.2, the copy check must reject
# the third shootdown page loaded from the allocated page, port 1's tag head pointer rotated the wrong way, and
# every listed copy of release 1.2 itself, which has none. A copy left off the list must end in registers
# without partner.
rtl-equiv-broken:
	$(call rtl_equiv_reference,$(RTL_EQUIV_RELEASE_1_1),$(RTL_EQUIV_GOLDEN_1_1))
	$(call rtl_equiv_reference,$(RTL_EQUIV_RELEASE_1_2),$(RTL_EQUIV_GOLDEN_1_2))
	$(call rtl_equiv_copy,right)
	$(call rtl_equiv_level_1_1,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_BROKEN)/right,$(RTL_EQUIV_BROKEN)/right/pbuf_sw)
	$(call rtl_equiv_level_1_1,jessamine_pbuf,design.json,$(RTL_EQUIV_BROKEN)/right,$(RTL_EQUIV_BROKEN)/right/jessamine_pbuf)
	$(call rtl_equiv_level_1_2,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_BROKEN)/right,$(RTL_EQUIV_BROKEN)/right/pbuf_sw)
	$(call rtl_equiv_level_1_2,jessamine_pbuf,design.json,$(RTL_EQUIV_BROKEN)/right,$(RTL_EQUIV_BROKEN)/right/jessamine_pbuf)
	$(call rtl_equiv_break,slot,pbuf_port.sv,u_gate,--replace 'queue_tail[i]' 'queue_tail[(i + 1) % QUEUE_DEPTH]',jessamine_pbuf,design.json)
	$(call rtl_equiv_break,table,pbuf_sram_256x32.sv,u_gate,--invert,jessamine_pbuf,design.json)
	$(call rtl_equiv_break,hold,pbuf_bank.sv,u_hold_gate,--invert,pbuf_sw,designs/pbuf_sw.json)
	$(call rtl_equiv_break_copy,page,pbuf_alloc.sv,$(RTL_EQUIV_PAGE_LOAD),$(RTL_EQUIV_PAGE_WRONG),u_alloc.gen_shoot[2].page,$(RTL_EQUIV_PAGE_AFTER))
	$(call rtl_equiv_break_copy,head,pbuf_port.sv,$(RTL_EQUIV_HEAD_LOAD),$(RTL_EQUIV_HEAD_WRONG),gen_port[1].u_port.tag_head)
	$(call rtl_equiv_copy_missing)
	$(call rtl_equiv_copy_unlisted)

# ECO 2's RTL with HOLD held clear, against release 1.3's
# The copy ties HOLD to 0 in place of its register, so that it is clear from the first cycle. It must equal
# this tree's RTL, and a copy that also reads POWER at bit 3 of CTRL must not.
RTL_EQUIV_HOLD_CLEAR := $(RTL_EQUIV_DIR)/hold_clear
RTL_EQUIV_HOLD_EDITS := "logic        hold_q;" "wire         hold_q = 1'b0;" \
  "hold_q <= 1'b0;" "" "hold_q <= xfer_wdata[2];" ""
RTL_EQUIV_CTRL_READ := ADDR_CTRL: read_value = {29'd0, hold_q, isolate_q, power_q};
RTL_EQUIV_CTRL_WRONG := ADDR_CTRL: read_value = {28'd0, power_q, hold_q, isolate_q, power_q};

# Copy the patched RTL with HOLD tied clear: folder, further replacements (old and new text)
define rtl_equiv_hold_clear
rm -rf $(1)
mkdir -p $(1)
cp -r $(ECO2_SOURCES)/rtl design.json $(1)/
set -- $(RTL_EQUIV_HOLD_EDITS) $(2); while [ $$# -gt 0 ]; do \
  python3 scripts/break_register_copy.py $(1)/rtl/pbuf_regs.sv $(1)/rtl/pbuf_regs.sv --replace "$$1" "$$2" || exit 1; \
  shift 2; done
endef

.PHONY: rtl-equiv-eco2 rtl-equiv-eco2-broken
rtl-equiv-eco2: $(ECO2_SOURCES)/applied
	$(call rtl_equiv_hold_clear,$(RTL_EQUIV_HOLD_CLEAR))
	tools/rtl_equiv.sh jessamine_pbuf . design.json $(RTL_EQUIV_HOLD_CLEAR) design.json \
	  $(RTL_EQUIV_HOLD_CLEAR)/jessamine_pbuf --gates cells

rtl-equiv-eco2-broken: $(ECO2_SOURCES)/applied
	$(call rtl_equiv_hold_clear,$(RTL_EQUIV_BROKEN)/extra_bit,"$(RTL_EQUIV_CTRL_READ)" "$(RTL_EQUIV_CTRL_WRONG)")
	if tools/rtl_equiv.sh jessamine_pbuf . design.json $(RTL_EQUIV_BROKEN)/extra_bit design.json \
	  $(RTL_EQUIV_BROKEN)/extra_bit/jessamine_pbuf --gates cells > $(RTL_EQUIV_BROKEN)/extra_bit.log 2>&1; then \
	  cat $(RTL_EQUIV_BROKEN)/extra_bit.log; echo "rtl_equiv: HOLD's patch with an extra CTRL bit passed"; exit 1; fi
	if ! grep -q 'Verdict: NOT-EQUIVALENT' $(RTL_EQUIV_BROKEN)/extra_bit/jessamine_pbuf/check.out; then \
	  cat $(RTL_EQUIV_BROKEN)/extra_bit.log; echo "rtl_equiv: the extra CTRL bit failed for another reason"; exit 1; fi
	grep -h 'differs at\|failing point' $(RTL_EQUIV_BROKEN)/extra_bit.log | head -4
	echo "rtl_equiv: HOLD's patch with an extra CTRL bit fails, as it must"
