# Tool commands

# Versions that enter the content stamps
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1; poppy --version 2>&1 | head -1)

# Synthesis of one level: top, output folder, file list, SDC, black boxes, their Liberty
SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# Place and route script
LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_THREADS ?= 4

# Four-state simulation
SIMULATE = poppy sim

# Equivalence of a netlist with the RTL: top, netlist, file list, output folder, black boxes, hints, and
# the synthesized netlist to prove by way of
EQUIVALENCE = tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# One testbench run in four states: make bench-four-state TEST=power
TEST ?= workload
.PHONY: bench-four-state
bench-four-state: build/bench/bench.f
	$(SIMULATE) -f $< --top pbuf_tb --seed 1 +test=$(TEST) +period_ns=0.8333 2>&1 | tee build/bench/four_state_$(TEST).log
