SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
VERTICAL_TAPS ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= flow/twite_ldc_flow.sdc
# BANK_LEAVES=1 is a trial (runs/19_bank_leaves.rst): each bank's S1 registers move beside its
# address and clock pins after global placement, and the macro and its s1_ce get a leaf of their
# own. The signed-off flow runs without it.
BANK_LEAVES ?= 0

SYNTH_DIR := build/synth
FLOW_BUILD := build/flow
LOG_DIR := $(FLOW_BUILD)/logs
NETLIST := $(SYNTH_DIR)/results/1_2_yosys.v

.PHONY: all synth floorplan macros pdn global-place place ci-flow pin-order clean-flow
all: place

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(SYNTH_DIR) \
  RESULTS_DIR=$(CURDIR)/$(SYNTH_DIR)/results \
  LOG_DIR=$(CURDIR)/$(SYNTH_DIR)/logs \
  OBJECTS_DIR=$(CURDIR)/$(SYNTH_DIR)/objects \
  REPORTS_DIR=$(CURDIR)/$(SYNTH_DIR)/reports \
  NUM_CORES=$(NUM_CORES) \
  VERTICAL_TAPS=$(VERTICAL_TAPS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# STAGE STAMPS
# A stage runs again when the content of its inputs changes, dates aside. The
# stamp holds a hash of the input files, the previous database and the settings.
# $(1) stamp, $(2) input files, $(3) settings, $(4) command
define stage
	@mkdir -p $(dir $(1)) $(LOG_DIR)
	@hash=$$( { echo "$(3)"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(4); \
	  echo "$$hash" > $(1); \
	fi
endef

OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) BANK_LEAVES=$(BANK_LEAVES) \
  FLOW_NETLIST=$(NETLIST) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

COMMON := flow/setup.tcl $(FLOW_SDC)

synth:
	$(call stage,$(SYNTH_DIR)/synth.stamp,$(RTL_FILES) flow/config.mk $(FLOW_SDC),$(VERTICAL_TAPS) $(DONT_USE_CELLS), \
	  $(ORFS) clean_synth && $(ORFS) synth)
	@grep -E "Chip area|cells$$" $(SYNTH_DIR)/reports/synth_stat.txt | tail -3

# PHYSICAL STAGES
floorplan: synth
	@tclsh flow/make_pin_order.tcl rtl/twite_ldc.v $(FLOW_BUILD)/pin_order.txt
	@diff -q flow/pin_order.txt $(FLOW_BUILD)/pin_order.txt || \
	  { echo "flow/pin_order.txt is stale: run make pin-order"; exit 1; }
	$(call stage,$(FLOW_BUILD)/2_floorplan.stamp, \
	  $(NETLIST) $(COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/rule_tracks.tcl \
	  flow/pins.tcl flow/pin_order.txt,, \
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log)

macros: floorplan
	$(call stage,$(FLOW_BUILD)/2_macros.stamp, \
	  $(FLOW_BUILD)/2_floorplan.odb $(COMMON) flow/macros.tcl,, \
	  $(OPENROAD) flow/macros.tcl 2>&1 | tee $(LOG_DIR)/2_macros.log)

pdn: macros
	$(call stage,$(FLOW_BUILD)/2_pdn.stamp, \
	  $(FLOW_BUILD)/2_macros.odb $(COMMON) flow/pdn.tcl,, \
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_pdn.log)

global-place: pdn
	$(call stage,$(FLOW_BUILD)/3_gpl.stamp, \
	  $(FLOW_BUILD)/2_pdn.odb $(COMMON) flow/global_place.tcl flow/rule_padding.tcl \
	  flow/scan_stitch.tcl flow/bank_moves.tcl,$(BANK_LEAVES), \
	  $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_gpl.log)

place: global-place
	$(call stage,$(FLOW_BUILD)/3_place.stamp, \
	  $(FLOW_BUILD)/3_gpl.odb $(COMMON) flow/place.tcl flow/rule_padding.tcl flow/image.tcl,, \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log && \
	  QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_BUILD)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/3_place.png \
	    openroad -no_init -no_splash -gui -exit flow/image.tcl > $(LOG_DIR)/3_place_image.log 2>&1)

# CI
# Through global placement, then the checks on that database. A constraint that
# names nothing shows only as an OpenSTA warning while the SDC is read.
ci-flow: global-place
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOG_DIR)/ci_checks.log
	@if grep "STA-0[0-9]*\] .* not found" $(LOG_DIR)/ci_checks.log; then \
	  echo "ci checks: the flow SDC names objects that do not exist"; exit 1; fi

pin-order:
	tclsh flow/make_pin_order.tcl rtl/twite_ldc.v flow/pin_order.txt

clean-flow:
	rm -rf $(FLOW_BUILD)

-include flow/back.mk ci.mk signoff.mk tests/xprop/xprop.mk tests/targets.mk tests/scan/scan.mk eco/eco.mk
