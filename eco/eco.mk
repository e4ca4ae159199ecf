# RTL ECO
# The frozen RTL and testbench build the signed-off database as before. The mends are patches
# (eco/rtl.patch, eco/tb.patch) applied to a copy in build/eco/src, which is synthesized on its
# own; eco/rtl_eco.py finds the cells that make the signed-off database compute the new netlist,
# and eco/rtl_eco.tcl and eco/rtl_eco_route.tcl add, place and route them on that database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
# The routed database that the final views of the signed-off design come from, before fill.
ECO_BASE_DB := $(FLOW_BUILD)/5_local7_fixed_slew.odb
ECO_BASE_SPEF := $(FLOW_BUILD)/5_local7_fixed.spef
ECO_CONFIG := signoff/twite_ldc_eco.toml
ECO_SIGNOFF_OUT := build/signoff/twite_ldc_eco
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*/* eco/*.patch eco/design_copy.py)) design.json
ECO_OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) \
  FLOW_NETLIST=$(ECO_SYNTH)/results/1_2_yosys.v openroad -no_init -no_splash -exit
ECO_LOGS := $(ECO_FLOW)/logs
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The ECO runs after the flow, on its own, so its stages take 14 threads. Router results depend on
# the count, which stays fixed.
ECO_THREADS := 14

.PHONY: eco-src eco-synth eco-cells eco-place eco-route eco-repair eco-final eco-signoff eco-signoff-run \
  eco-audit eco-tests-before

# SOURCES
# design.json of the copy names the copy's files.
eco-src:
	$(call stage,$(ECO_DIR)/src.stamp,$(ECO_SOURCES),, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model design.json $(ECO_SRC)/ && \
	  cp -r tests/cases $(ECO_SRC)/tests/ && \
	  for p in eco/rtl.patch eco/tb.patch; do patch -p1 -d $(ECO_SRC) < $$p; done && \
	  python3 eco/design_copy.py $(ECO_SRC))

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) \
	  RTL_FILES="$(addprefix $(ECO_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))"

# CELLS
# The new netlist and the signed-off database are written as text and compared by simulation.
# eco/endpoints.txt lists every register input that the mends change, and the comparison fails
# on any other difference.
eco-cells: eco-synth finish
	$(call stage,$(ECO_DIR)/cells.stamp, \
	  $(ECO_SYNTH)/results/1_synth.odb $(ECO_BASE_DB) eco/dump_netlist.tcl eco/rtl_eco.py eco/endpoints.txt,, \
	  mkdir -p $(ECO_DIR)/work $(ECO_LOGS) && \
	  DUMP_DB=$(ECO_SYNTH)/results/1_synth.odb DUMP_OUT=$(ECO_DIR)/work/new.txt \
	    $(ECO_OPENROAD) eco/dump_netlist.tcl > $(ECO_LOGS)/dump_new.log 2>&1 && \
	  DUMP_DB=$(ECO_BASE_DB) DUMP_OUT=$(ECO_DIR)/work/base.txt \
	    $(ECO_OPENROAD) eco/dump_netlist.tcl > $(ECO_LOGS)/dump_base.log 2>&1 && \
	  python3 eco/rtl_eco.py --liberty $(ECO_LIBERTY) --new $(ECO_DIR)/work/new.txt --db $(ECO_DIR)/work/base.txt \
	    --expect eco/endpoints.txt --inserted 'port/scan_out\[\d+\]' --out $(ECO_DIR)/work/cells.txt 2>&1 | tee $(ECO_LOGS)/cells.log)

# LAYOUT
eco-place: eco-cells
	$(call stage,$(ECO_DIR)/place.stamp, \
	  $(ECO_DIR)/work/cells.txt $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(COMMON) eco/rtl_eco.tcl flow/rule_padding.tcl,, \
	  ECO_INPUT=$(ECO_BASE_DB) ECO_SPEF=$(ECO_BASE_SPEF) ECO_PATCH=$(ECO_DIR)/work/cells.txt \
	    $(ECO_OPENROAD) -threads $(ECO_THREADS) eco/rtl_eco.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco.log)

# eco/no_access.txt lists the pins that stopped an earlier route with DRT-1231, whose nets are
# routed again from the start.
eco-route: eco-place
	$(call stage,$(ECO_DIR)/route.stamp, \
	  $(ECO_FLOW)/rtl_eco_placed.odb $(COMMON) eco/rtl_eco_route.tcl eco/no_access.txt,, \
	  ECO_NO_ACCESS="$$(cat eco/no_access.txt)" \
	    $(ECO_OPENROAD) -threads $(ECO_THREADS) eco/rtl_eco_route.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_route.log)

# REPAIR ON THE ROUTED ECO
# Placement saw no wire on the new nets, so the routed ECO is extracted, its new paths are
# repaired on that extraction (eco/rtl_eco_repair.tcl), and the changed nets are routed again.
eco-repair: eco-route
	$(call stage,$(ECO_DIR)/extract.stamp, \
	  $(ECO_FLOW)/rtl_eco.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=rtl_eco $(ECO_OPENROAD) -threads $(ECO_THREADS) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_extract.log)
	$(call stage,$(ECO_DIR)/repair.stamp, \
	  $(ECO_FLOW)/rtl_eco.odb $(ECO_FLOW)/rtl_eco.spef $(ECO_FLOW)/reports/rtl_eco_drc.rpt $(COMMON) eco/rtl_eco_repair.tcl flow/rule_padding.tcl,, \
	  $(ECO_OPENROAD) -threads $(ECO_THREADS) eco/rtl_eco_repair.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_repair.log)
	$(call stage,$(ECO_DIR)/fix_route.stamp, \
	  $(ECO_FLOW)/rtl_eco_fix_placed.odb $(COMMON) eco/rtl_eco_route.tcl eco/no_access.txt,, \
	  ECO_ROUTE_TAG=rtl_eco_fix ECO_NO_ACCESS="$$(cat eco/no_access.txt)" \
	    $(ECO_OPENROAD) -threads $(ECO_THREADS) eco/rtl_eco_route.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_fix_route.log)

# The repaired database is extracted and given the slew ECO of the flow, then the audit of the
# product's rules, and the final views come from the slew ECO's database.
eco-final: eco-repair
	$(call stage,$(ECO_DIR)/fix_extract.stamp, \
	  $(ECO_FLOW)/rtl_eco_fix.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=rtl_eco_fix $(ECO_OPENROAD) -threads $(ECO_THREADS) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_fix_extract.log)
	$(call stage,$(ECO_DIR)/slew.stamp, \
	  $(ECO_FLOW)/rtl_eco_fix.odb $(ECO_FLOW)/rtl_eco_fix.spef $(COMMON) flow/eco_slew.tcl,, \
	  SLEW_STAGE=rtl_eco_fix $(ECO_OPENROAD) -threads 2 flow/eco_slew.tcl 2>&1 | tee $(ECO_LOGS)/rtl_eco_fix_slew.log)
	$(call stage,$(ECO_DIR)/finish.stamp, \
	  $(ECO_FLOW)/rtl_eco_fix_slew.odb $(COMMON) flow/finish.tcl,, \
	  ROUTED_DB=$(ECO_FLOW)/rtl_eco_fix_slew.odb $(ECO_OPENROAD) -threads $(ECO_THREADS) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_finish.log \
	  && FINISH_CORNER=slow $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_view_slow.log \
	  && FINISH_CORNER=fast $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_view_fast.log)

# SIGN-OFF OF THE ECO
# The sign-off command judges the ECO's final database against the patched RTL and the new
# synthesis (signoff/twite_ldc_eco.toml), and the project's own checks run on the patched RTL
# and the ECO's databases.
ECO_OWN_CHECKS := eco-xprop eco-scan-shift eco-audit eco-targets

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)

eco-xprop:
	$(MAKE) --no-print-directory xprop XPROP_DIR=$(ECO_DIR)/xprop \
	  XPROP_RTL="$(addprefix $(ECO_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.v))))"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO_DIR)/scan SCAN_ODB=$(ECO_FLOW)/6_final.odb \
	  SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt

eco-audit:
	AUDIT_DB=$(ECO_FLOW)/rtl_eco_fix_slew.odb PADDING_LIST=$(PADDING_LIST) AUDIT_REPORT=$(ECO_FLOW)/audit_report.txt \
	  $(ECO_OPENROAD) -threads 2 tests/audit_rules.tcl > $(ECO_LOGS)/audit.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/audit_report.txt; exit 1; }
	@tail -n 1 $(ECO_FLOW)/audit_report.txt

eco-targets:
	$(MAKE) --no-print-directory check-targets DB=$(ECO_FLOW)/6_final.odb \
	  SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef

eco-signoff:
	@passed=0; failed=0; built=1; \
	for step in eco-final eco-signoff-run $(ECO_OWN_CHECKS); do \
	  if [ $$step != eco-final ] && [ $$step != eco-xprop ] && [ $$built = 0 ]; then \
	    echo "SIGNOFF $$step: not run, the ECO failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "SIGNOFF $$step: passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "SIGNOFF $$step: FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
	    [ $$step = eco-final ] && built=0; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# TESTS BEFORE THE MENDS
# The patched bench on the frozen RTL must fail exactly the runs that the test patch adds, and
# pass the others, so each new run catches a fault that the RTL patch mends.
ECO_BEFORE := $(ECO_DIR)/before

eco-tests-before:
	rm -rf $(ECO_BEFORE) && mkdir -p $(ECO_BEFORE)/tests && cp -r rtl tb model design.json $(ECO_BEFORE)/ && \
	  cp -r tests/cases $(ECO_BEFORE)/tests/ && patch -p1 -s -d $(ECO_BEFORE) < eco/tb.patch && \
	  python3 eco/design_copy.py $(ECO_BEFORE)
	signoff run $(ECO_CONFIG) -D src=$(ECO_BEFORE) -j $(CI_JOBS) --only bench --out $(ECO_DIR)/signoff_before \
	  > $(ECO_DIR)/tests_before.log 2>&1 || true
	python3 eco/tests_before.py design.json $(ECO_BEFORE)/design.json $(ECO_DIR)/signoff_before/report.json
