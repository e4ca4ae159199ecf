# SCAN SHIFT SIMULATION
SCAN_DIR := build/scan
SCAN_ODB ?= $(FLOW_BUILD)/3_place.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(addprefix $(SCAN_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
  tests/xprop/fakeram7_256x256.v tests/xprop/fakeram7_256x32.v
SCAN_BREAK := 4 700

.PHONY: scan-shift scan-shift-selftest

# The kit has models of the RVT cells only. The LVT and SLVT cells have the same
# functions, so the netlist is renamed to the RVT twins.
# The cell models have no delays. After the tree, whether a flop samples before its
# neighbour's output moves would be left to the simulator's event order, so every
# flop output gets a delay of 50 ps (tests/scan/flop_delay.py), and the simulation
# serves on a database with a clock tree too.
# $(1) run name, $(2) chain and position of the flops to swap, or nothing
define scan_build
	@test -f $(SCAN_ODB) || { echo "scan shift: no database $(SCAN_ODB)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan shift: no chain list $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	env SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BREAK="$(2)" SCAN_NETLIST=$(SCAN_DIR)/$(1)_written.v \
	  openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/$(1)_write.log 2>&1
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(SCAN_DIR)/$(1)_written.v > $(SCAN_DIR)/$(1)_rvt.v
	python3 tests/scan/flop_delay.py $(SCAN_DIR)/$(1)_rvt.v $(SCAN_DIR)/$(1).v
	iverilog -g2012 -o $(SCAN_DIR)/$(1).vvp -s scan_tb $(SCAN_MODELS) $(SCAN_DIR)/$(1).v \
	  tests/scan/scan_tb.v > $(SCAN_DIR)/$(1)_compile.log 2>&1
endef

SCAN_SIMULATE = vvp -n $(SCAN_DIR)/$(1).vvp +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/$(1).log 2>&1
SCAN_RESULTS = sed -n '/^chain /,$$p' $(SCAN_DIR)/$(1).log

scan-shift:
	$(call scan_build,shift,)
	@if $(call SCAN_SIMULATE,shift); then status=0; else status=1; fi; \
	  $(call SCAN_RESULTS,shift); \
	  [ $$status = 0 ] && grep -q '^10 passed, 0 failed$$' $(SCAN_DIR)/shift.log

# Chain 4 with two neighbours swapped must fail, and only chain 4.
scan-shift-selftest:
	$(call scan_build,selftest,$(SCAN_BREAK))
	@grep '^scan break:' $(SCAN_DIR)/selftest_write.log
	@if $(call SCAN_SIMULATE,selftest); then status=0; else status=1; fi; \
	  $(call SCAN_RESULTS,selftest); \
	  [ $$status = 1 ] && grep -Eq '^ +4 +clk .* FAIL$$' $(SCAN_DIR)/selftest.log && \
	  grep -q '^9 passed, 1 failed$$' $(SCAN_DIR)/selftest.log
	@echo "scan-shift-selftest: the broken chain fails as it should"
