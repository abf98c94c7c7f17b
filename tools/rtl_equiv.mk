# Equivalence of the RTL with release 1.5

RTL_EQUIV_DIR ?= build/rtl_equiv
RTL_EQUIV_BROKEN := $(RTL_EQUIV_DIR)/broken

# Release 1.5's sources
# Releases 1.3 and 1.4 are no longer compared. Release 1.5's release run proved its RTL equal to release 1.4,
# and with HOLD clear to release 1.3, so the proof of this tree against release 1.5 carries over to them.
RTL_EQUIV_RELEASE_1_5 ?= f25f590
RTL_EQUIV_GOLDEN_1_5 := $(RTL_EQUIV_DIR)/release_1_5

# Check out the reference sources: commit, patch held in that commit or nothing
# The file is named after the commit, so that another commit is checked out afresh.
define rtl_equiv_reference
rm -rf $(@D)
mkdir -p $(@D)
git archive $(1) rtl design.json designs/pbuf_sw.json | tar -x -C $(@D)
$(if $(2),git show $(1):$(2) | patch -p1 -d $(@D) --forward --batch --no-backup-if-mismatch)
touch $@
endef

$(RTL_EQUIV_GOLDEN_1_5)/$(RTL_EQUIV_RELEASE_1_5).sources:
	$(call rtl_equiv_reference,$(RTL_EQUIV_RELEASE_1_5))

RTL_EQUIV_REFERENCES := $(RTL_EQUIV_GOLDEN_1_5)/$(RTL_EQUIV_RELEASE_1_5).sources

# Prove one level of a tree against a reference: top, design description, reference, candidate root, folder
define rtl_equiv_level
tools/rtl_equiv.sh $(1) $(3) $(2) $(4) $(2) $(5)
endef

# Copy the sources of this tree: folder
define rtl_equiv_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl design.json designs $(1)/
endef

# Replace texts in one file of a copy: folder, file, pairs of old and new text
define rtl_equiv_edit
set -- $(3); while [ $$# -gt 0 ]; do \
  python3 scripts/replace_text.py $(1)/rtl/$(2) $(1)/rtl/$(2) --replace "$$1" "$$2" || exit 1; \
  shift 2; done
endef

.PHONY: rtl-equiv rtl-equiv-broken rtl-equiv-top rtl-equiv-top-broken

# Prove the partition equal to release 1.5
rtl-equiv: $(RTL_EQUIV_REFERENCES)
	$(call rtl_equiv_level,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_GOLDEN_1_5),.,$(RTL_EQUIV_DIR)/pbuf_sw_1_5)

# Prove the top equal to release 1.5
# Release 1.7 changed the top's function (NOFREE, req_ready and pready), so this proof holds only up to the
# commit of release 1.6 and make signoff no longer runs it.
rtl-equiv-top: $(RTL_EQUIV_REFERENCES)
	$(call rtl_equiv_level,jessamine_pbuf,design.json,$(RTL_EQUIV_GOLDEN_1_5),.,$(RTL_EQUIV_DIR)/jessamine_pbuf_1_5)

# Expect a broken copy to fail at one point: copy, top, design description, reference, point
define rtl_equiv_expect_failure
if $(call rtl_equiv_level,$(2),$(3),$(4),$(1),$(1)/$(2)) > $(1).log 2>&1; then \
  cat $(1).log; echo "rtl_equiv: the broken copy $(notdir $(1)) passed"; exit 1; fi
if ! grep -q 'Verdict: NOT-EQUIVALENT' $(1)/$(2)/check.out; then \
  cat $(1).log; echo "rtl_equiv: the broken copy $(notdir $(1)) failed for another reason"; exit 1; fi
if ! grep -qF 'differs at $(5)' $(1).log; then \
  cat $(1).log; echo "rtl_equiv: the broken copy $(notdir $(1)) did not fail at $(5)"; exit 1; fi
grep -h 'Verdict\|differs at\|failing point' $(1).log | head -6
echo "rtl_equiv: the broken copy $(notdir $(1)) fails at $(5), as it must"
endef

# Expect a copy whose fault the proof cannot see to prove equal: copy, top, design description, reference
define rtl_equiv_expect_proof
if ! $(call rtl_equiv_level,$(2),$(3),$(4),$(1),$(1)/$(2)) > $(1).log 2>&1; then \
  cat $(1).log; echo "rtl_equiv: the copy $(notdir $(1)) was expected to prove equal"; exit 1; fi
grep -h 'Verdict\|macros, ' $(1).log
endef

# Wrong forms of one bit each
RTL_EQUIV_OWNER_LOAD := owner_m_q <= owner_x_q;
RTL_EQUIV_OWNER_WRONG := owner_m_q <= owner_x_q ^ 16'h0020;
RTL_EQUIV_ISOLATE_LOAD := isolate_q <= xfer_wdata[1];
RTL_EQUIV_ISOLATE_WRONG := isolate_q <= xfer_wdata[3];

# Fault switch of bank 5's SRAM wrapper, passed down from pbuf_sw through pbuf_bank
RTL_EQUIV_FAULT_EDITS_WRAPPER := "parameter bit GATE_CLOCK = 1'b0" "parameter bit GATE_CLOCK = 1'b0, parameter bit FAULT = 1'b0"
RTL_EQUIV_FAULT_EDITS_BANK := "parameter bit GATE_SRAM_CLOCK = 1'b0" \
  "parameter bit GATE_SRAM_CLOCK = 1'b0, parameter bit SRAM_FAULT = 1'b0" \
  ".GATE_CLOCK (GATE_SRAM_CLOCK)" ".GATE_CLOCK (GATE_SRAM_CLOCK), .FAULT (SRAM_FAULT)"
RTL_EQUIV_FAULT_EDITS_SW := "  ) u_bank5 (" "  , .SRAM_FAULT (1'b1)) u_bank5 ("

# Gate enable of bank 5 without address 0x07, or stuck high
RTL_EQUIV_GATE_ENABLE := .enable      (ce),
RTL_EQUIV_GATE_ADDRESS := .enable      (FAULT ? ce && !(addr == 8'h07) : ce),
RTL_EQUIV_GATE_STUCK := .enable      (FAULT ? ce || 1'b1 : ce),

# Bank 5's macro clocked by bank 4's gate, by way of a clock port through pbuf_bank
RTL_EQUIV_OTHER_GATE_WRAPPER := "output logic [127:0] rdata" "output logic [127:0] rdata, input logic other_gclk, output logic own_gclk" \
  ".gclk        (macro_clk)" ".gclk        (own_gclk)" \
  "end else begin : gen_free" \
  "if (FAULT) begin : gen_other assign macro_clk = other_gclk; end else begin : gen_own assign macro_clk = own_gclk; end end else begin : gen_free" \
  "assign macro_clk = clk;" "assign macro_clk = clk; assign own_gclk = clk;"
RTL_EQUIV_OTHER_GATE_BANK := "output logic [127:0] rdata_q" "output logic [127:0] rdata_q, input logic other_sram_gclk, output logic sram_gclk" \
  ".rdata       (sram_rdata)" ".rdata       (sram_rdata), .other_gclk (other_sram_gclk), .own_gclk (sram_gclk)"
RTL_EQUIV_OTHER_GATE_SW := "logic [3:0][127:0] return_data;" "logic [3:0][127:0] return_data; logic bank4_sram_gclk;" \
  ".rdata_q        (bank_rdata[0])" ".rdata_q        (bank_rdata[0]), .other_sram_gclk (1'b0), .sram_gclk (bank4_sram_gclk)" \
  ".rdata_q        (bank_rdata[1])" ".rdata_q        (bank_rdata[1]), .other_sram_gclk (bank4_sram_gclk), .sram_gclk ()" \
  ".rdata_q        (bank_rdata[2])" ".rdata_q        (bank_rdata[2]), .other_sram_gclk (1'b0), .sram_gclk ()" \
  ".rdata_q        (bank_rdata[3])" ".rdata_q        (bank_rdata[3]), .other_sram_gclk (1'b0), .sram_gclk ()"

# Failing points
RTL_EQUIV_OWNER_POINT := owner_m_q_reg[5]:data
RTL_EQUIV_ISOLATE_POINT := u_regs.isolate_q_reg:data
RTL_EQUIV_GATE_ADDRESS_POINT := u_bank5.u_sram.u_macro.ce_in
RTL_EQUIV_OTHER_GATE_POINT := u_bank5.u_sram.u_macro.ce_in

# Each proof must fail on a copy with one fault, at the named point
# Bit 5 of the middle grant stage is loaded inverted in pbuf_sw. Bank 5's SRAM clock gate skips address 0x07 in
# one copy, and in another bank 5's macro is clocked by bank 4's gate.
rtl-equiv-broken: $(RTL_EQUIV_REFERENCES)
	$(call rtl_equiv_copy,$(RTL_EQUIV_BROKEN)/owner_1_5)
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/owner_1_5,pbuf_sw.sv,"$(RTL_EQUIV_OWNER_LOAD)" "$(RTL_EQUIV_OWNER_WRONG)")
	$(call rtl_equiv_expect_failure,$(RTL_EQUIV_BROKEN)/owner_1_5,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_GOLDEN_1_5),$(RTL_EQUIV_OWNER_POINT))
	$(call rtl_equiv_copy,$(RTL_EQUIV_BROKEN)/gate_address_1_5)
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_address_1_5,pbuf_sram_256x128.sv,$(RTL_EQUIV_FAULT_EDITS_WRAPPER) "$(RTL_EQUIV_GATE_ENABLE)" "$(RTL_EQUIV_GATE_ADDRESS)")
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_address_1_5,pbuf_bank.sv,$(RTL_EQUIV_FAULT_EDITS_BANK))
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_address_1_5,pbuf_sw.sv,$(RTL_EQUIV_FAULT_EDITS_SW))
	$(call rtl_equiv_expect_failure,$(RTL_EQUIV_BROKEN)/gate_address_1_5,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_GOLDEN_1_5),$(RTL_EQUIV_GATE_ADDRESS_POINT))
	$(call rtl_equiv_copy,$(RTL_EQUIV_BROKEN)/other_gate_1_5)
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/other_gate_1_5,pbuf_sram_256x128.sv,$(RTL_EQUIV_FAULT_EDITS_WRAPPER) $(RTL_EQUIV_OTHER_GATE_WRAPPER))
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/other_gate_1_5,pbuf_bank.sv,$(RTL_EQUIV_FAULT_EDITS_BANK) $(RTL_EQUIV_OTHER_GATE_BANK))
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/other_gate_1_5,pbuf_sw.sv,$(RTL_EQUIV_FAULT_EDITS_SW) $(RTL_EQUIV_OTHER_GATE_SW))
	$(call rtl_equiv_expect_failure,$(RTL_EQUIV_BROKEN)/other_gate_1_5,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_GOLDEN_1_5),$(RTL_EQUIV_OTHER_GATE_POINT))
	$(call rtl_equiv_copy,$(RTL_EQUIV_BROKEN)/gate_stuck_1_5)
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_stuck_1_5,pbuf_sram_256x128.sv,$(RTL_EQUIV_FAULT_EDITS_WRAPPER) "$(RTL_EQUIV_GATE_ENABLE)" "$(RTL_EQUIV_GATE_STUCK)")
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_stuck_1_5,pbuf_bank.sv,$(RTL_EQUIV_FAULT_EDITS_BANK))
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/gate_stuck_1_5,pbuf_sw.sv,$(RTL_EQUIV_FAULT_EDITS_SW))
	$(call rtl_equiv_expect_proof,$(RTL_EQUIV_BROKEN)/gate_stuck_1_5,pbuf_sw,designs/pbuf_sw.json,$(RTL_EQUIV_GOLDEN_1_5))
	@echo "rtl_equiv: the copy gate_stuck_1_5 proves equal, as it must, because the macro's chip enable still qualifies every edge"
	@echo "rtl_equiv: a gate enable stuck high is left to the partition bench, which make gate-mutants runs"

# The top's proof must fail on a copy in which ISOLATE is loaded from bit 3 of the write data
rtl-equiv-top-broken: $(RTL_EQUIV_REFERENCES)
	$(call rtl_equiv_copy,$(RTL_EQUIV_BROKEN)/isolate_1_5)
	$(call rtl_equiv_edit,$(RTL_EQUIV_BROKEN)/isolate_1_5,pbuf_regs.sv,"$(RTL_EQUIV_ISOLATE_LOAD)" "$(RTL_EQUIV_ISOLATE_WRONG)")
	$(call rtl_equiv_expect_failure,$(RTL_EQUIV_BROKEN)/isolate_1_5,jessamine_pbuf,design.json,$(RTL_EQUIV_GOLDEN_1_5),$(RTL_EQUIV_ISOLATE_POINT))
