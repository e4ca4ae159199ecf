# SIGN-OFF
# The flow runs to GDS, then the sign-off command judges the final database in both modes, and the
# project's own checks cover what it does not measure. The RTL ECO then runs on that database and
# is judged in turn (eco/eco.mk). Every step runs even when one before it failed, except those that
# need a database that the flow did not make.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff/twite_ldc
SIGNOFF_SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_FAST := $(SIGNOFF_OUT)/parasitics/FF.spef
OWN_CHECKS := xprop xprop-selftest scan-shift scan-shift-selftest audit audit-defects \
  check-floorplan check-floorplan-bad check-targets check-targets-bad

.PHONY: signoff signoff-run

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

signoff:
	@passed=0; failed=0; built=1; \
	for step in finish signoff-run $(OWN_CHECKS); do \
	  if [ $$step != finish ] && [ $$step != xprop ] && [ $$step != xprop-selftest ] && [ $$built = 0 ]; then \
	    echo "SIGNOFF $$step: not run, the flow failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step DB=$(FLOW_BUILD)/6_final.odb \
	       PLACED_ODB=$(FLOW_BUILD)/3_place.odb SCAN_ODB=$(FLOW_BUILD)/6_final.odb \
	       SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) SPEF_FAST=$(SIGNOFF_SPEF_FAST); then \
	    echo "SIGNOFF $$step: passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "SIGNOFF $$step: FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
	    [ $$step = finish ] && built=0; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	$(MAKE) --no-print-directory eco-signoff && [ $$failed = 0 ]
