SIGNOFF_CONFIG := signoff/twite_ldc.toml
CI_JOBS ?= 8
PLACED_ODB ?= build/flow/3_gpl.odb
FLOORPLAN_ODB ?= build/flow/2_floorplan.odb
PIN_ORDER ?= flow/pin_order.txt
FLOORPLAN_CHECK := env PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) PIN_ORDER=$(PIN_ORDER) \
                   openroad -no_init -no_splash -exit tests/check_floorplan.tcl

.PHONY: ci ci-bench ci-eco-bench ci-early check-floorplan check-floorplan-bad

# A step that needs the placed database counts as failed when the flow failed, since a
# database left from an earlier run would be judged in its place.
ci:
	@passed=0; failed=0; placed=1; \
	for step in ci-bench ci-eco-bench eco-tests-before ci-flow ci-early check-floorplan check-floorplan-bad; do \
	  case $$step in ci-early|check-floorplan*) needs_place=1;; *) needs_place=0;; esac; \
	  if [ $$needs_place = 1 ] && [ $$placed = 0 ]; then \
	    echo "CI $$step: not run, the flow failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "CI $$step: passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
	  else \
	    echo "CI $$step: FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
	    [ $$step = ci-flow ] && placed=0; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The RTL ECO's patched RTL and bench (eco/eco.mk), and the patched bench on the frozen RTL.
ci-eco-bench: eco-src
	signoff run signoff/twite_ldc_eco.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_eco_ci

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --early $(PLACED_ODB) --out build/signoff_early

check-floorplan:
	$(FLOORPLAN_CHECK)

# The damaged copy swaps two pins, turns a west bank to R0, frees one reserved M7 track and
# blocks a bank channel.
# The check must reject it on each of those items.
check-floorplan-bad:
	mkdir -p build/check_floorplan
	env PLACED_ODB=$(PLACED_ODB) DAMAGED_ODB=build/check_floorplan/damaged.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_damaged.tcl
	if env PLACED_ODB=build/check_floorplan/damaged.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) PIN_ORDER=$(PIN_ORDER) \
	  openroad -no_init -no_splash -exit tests/check_floorplan.tcl > build/check_floorplan/damaged.log 2>&1; then \
	  echo "the floorplan check passed a damaged database"; exit 1; fi
	for item in pin_order bank_pairs reserved_tracks channels_open; do \
	  grep -q "^FAIL  $$item " build/check_floorplan/damaged.log || { echo "the check missed the damage to $$item"; exit 1; }; \
	done
	echo "the floorplan check rejected the damaged copy on pin_order, bank_pairs, reserved_tracks and channels_open"
