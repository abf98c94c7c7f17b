# Equivalence of the gated RTL with release 1.1

RTL_EQUIV_DIR ?= build/rtl_equiv

# Release 1.1's sources, with ECO 1 folded in
RTL_EQUIV_REFERENCE ?= 1148a13
RTL_EQUIV_GOLDEN := $(RTL_EQUIV_DIR)/release_1_1

# Check out the reference sources
define rtl_equiv_reference
rm -rf $(RTL_EQUIV_GOLDEN)
mkdir -p $(RTL_EQUIV_GOLDEN)
git archive $(RTL_EQUIV_REFERENCE) rtl design.json designs/pbuf_sw.json | tar -x -C $(RTL_EQUIV_GOLDEN)
endef

# Copy the sources of this tree: name
define rtl_equiv_copy
rm -rf $(RTL_EQUIV_DIR)/broken/$(1)
mkdir -p $(RTL_EQUIV_DIR)/broken/$(1)
cp -r rtl design.json designs $(RTL_EQUIV_DIR)/broken/$(1)/
endef

# Prove one level of a copy: name, top, design description
define rtl_equiv_copy_level
tools/rtl_equiv.sh $(2) $(RTL_EQUIV_GOLDEN) $(3) $(RTL_EQUIV_DIR)/broken/$(1) $(3) $(RTL_EQUIV_DIR)/broken/$(1)/$(2)
endef

# Break one gate of a copy and expect a difference: name, file, instance, change, top, design description
define rtl_equiv_break
$(call rtl_equiv_copy,$(1))
python3 scripts/break_gate_enable.py rtl/$(2) $(RTL_EQUIV_DIR)/broken/$(1)/rtl/$(2) --instance $(3) $(4)
if $(call rtl_equiv_copy_level,$(1),$(5),$(6)) > $(RTL_EQUIV_DIR)/broken/$(1).log 2>&1; then \
  cat $(RTL_EQUIV_DIR)/broken/$(1).log; echo "rtl_equiv: the broken copy $(1) passed"; exit 1; fi
if ! grep -q 'Verdict: NOT-EQUIVALENT' $(RTL_EQUIV_DIR)/broken/$(1)/$(5)/check.out; then \
  cat $(RTL_EQUIV_DIR)/broken/$(1).log; echo "rtl_equiv: the broken copy $(1) failed for another reason"; exit 1; fi
grep -h 'differs at\|failing point' $(RTL_EQUIV_DIR)/broken/$(1).log | head -8
echo "rtl_equiv: the broken copy $(1) fails, as it must"
endef

.PHONY: rtl-equiv rtl-equiv-broken

rtl-equiv:
	$(rtl_equiv_reference)
	tools/rtl_equiv.sh pbuf_sw $(RTL_EQUIV_GOLDEN) designs/pbuf_sw.json . designs/pbuf_sw.json $(RTL_EQUIV_DIR)/pbuf_sw
	tools/rtl_equiv.sh jessamine_pbuf $(RTL_EQUIV_GOLDEN) design.json . design.json $(RTL_EQUIV_DIR)/jessamine_pbuf

# The unchanged copy must pass, and each broken one must end in a difference: a queue slot clocked by the next
# slot's write, a page-table macro clocked only when it is not enabled, and a bank holding register clocked
# only without a grant.
rtl-equiv-broken:
	$(rtl_equiv_reference)
	$(call rtl_equiv_copy,right)
	$(call rtl_equiv_copy_level,right,pbuf_sw,designs/pbuf_sw.json)
	$(call rtl_equiv_copy_level,right,jessamine_pbuf,design.json)
	$(call rtl_equiv_break,slot,pbuf_port.sv,u_gate,--replace 'queue_tail[i]' 'queue_tail[(i + 1) % QUEUE_DEPTH]',jessamine_pbuf,design.json)
	$(call rtl_equiv_break,table,pbuf_sram_256x32.sv,u_gate,--invert,jessamine_pbuf,design.json)
	$(call rtl_equiv_break,hold,pbuf_bank.sv,u_hold_gate,--invert,pbuf_sw,designs/pbuf_sw.json)
