# CLOCK TREE, ROUTING, ECO, FINISHING AND AUDIT

ROUTED_DB ?= $(FLOW_BUILD)/5_local7_fixed_slew.odb
PADDING_LIST ?= $(FLOW_BUILD)/padding_masters.txt
AUDIT_DEFECTS := $(FLOW_BUILD)/audit_defects

# Detailed routing, in the route stage and the ECO, runs on 14 threads, pinned like the rest, since
# it is most of the flow's time and the machine has 15 cores.
ROUTE_CORES := 14
OPENROAD_ROUTE := $(subst -threads $(NUM_CORES),-threads $(ROUTE_CORES),$(OPENROAD))

.PHONY: cts-tree cts-balance cts grt route extract trunk-spread trunk-access trunk trunks-first trunk-local trunk-settle trunk-space trunk-fixed \
  trunk-local-repair eco extract-eco \
  eco-hold finish \
  audit audit-defects

# The tree, its leaf slew repair and the balance each read the database afresh, since the timer
# does not renew the arrivals behind inserted buffers within a session.
cts-tree: place
	$(call stage,$(FLOW_BUILD)/4_1_tree.stamp, \
	  $(FLOW_BUILD)/3_place.odb $(PADDING_LIST) $(COMMON) flow/cts.tcl flow/clock_common.tcl \
	  flow/clock_balance.tcl flow/cts_bank_leaves.tcl,$(BANK_LEAVES), \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_1_tree.log)

cts-balance: cts-tree
	$(call stage,$(FLOW_BUILD)/4_2_balance.stamp, \
	  $(FLOW_BUILD)/4_1_tree.odb $(PADDING_LIST) $(COMMON) flow/cts_balance.tcl flow/clock_common.tcl \
	  flow/clock_balance.tcl,, \
	  $(OPENROAD) flow/cts_balance.tcl 2>&1 | tee $(LOG_DIR)/4_2_balance.log)

cts: cts-balance
	$(call stage,$(FLOW_BUILD)/4_cts.stamp, \
	  $(FLOW_BUILD)/4_2_balance.odb $(PADDING_LIST) $(COMMON) flow/cts_repair.tcl flow/clock_common.tcl,, \
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log)

grt: cts
	$(call stage,$(FLOW_BUILD)/5_1_grt.stamp, \
	  $(FLOW_BUILD)/4_cts.odb $(PADDING_LIST) $(COMMON) flow/global_route.tcl flow/rule_padding.tcl,, \
	  $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log)

route: grt
	$(call stage,$(FLOW_BUILD)/5_route.stamp, \
	  $(FLOW_BUILD)/5_1_grt.odb $(PADDING_LIST) $(COMMON) flow/route.tcl flow/rule_padding.tcl,, \
	  $(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log)

# The ECO reads the routed database's own extraction, or sign-off's parasitics when ECO_SPEF_SLOW
# and ECO_SPEF_FAST name them.
ECO_SPEF_SLOW ?= $(FLOW_BUILD)/5_route.spef
ECO_SPEF_FAST ?= $(FLOW_BUILD)/5_route.spef

extract: route
	$(call stage,$(FLOW_BUILD)/5_2_extract.stamp, \
	  $(FLOW_BUILD)/5_route.odb $(COMMON) flow/extract.tcl,, \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_2_extract.log)

eco: $(if $(filter %5_route.spef,$(ECO_SPEF_SLOW)),extract,route)
	$(call stage,$(FLOW_BUILD)/5_eco.stamp, \
	  $(FLOW_BUILD)/5_route.odb $(PADDING_LIST) $(COMMON) flow/eco.tcl flow/clock_balance.tcl flow/eco_clock.tcl \
	  $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),, \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_eco.log)

# The hold ECO reads the first ECO's database with its own extraction, in which the clock buffers
# that the first ECO added have their wires.
extract-eco: eco
	$(call stage,$(FLOW_BUILD)/5_3_extract_eco.stamp, \
	  $(FLOW_BUILD)/5_eco.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=5_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_3_extract_eco.log)

eco-hold: extract-eco
	$(call stage,$(FLOW_BUILD)/5_hold.stamp, \
	  $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.spef $(PADDING_LIST) $(COMMON) flow/eco_hold.tcl,, \
	  $(OPENROAD_ROUTE) flow/eco_hold.tcl 2>&1 | tee $(LOG_DIR)/5_hold.log)

# The trunk nets that break the trunk rule after the hold ECO are routed again, with every other
# net held as fixed metal and M2 to M5, and V5 away from one cut site a pin, closed to them
# (flow/trunk_route.tcl). Pin access runs in a session of its own first (trunk-access), and each
# pass routes the nets that the pass before left breaking the rule or with router markers. The
# fourth attempt at the rule (runs/11_trunk_holes.rst) left router markers, so the final views stay
# on the hold ECO's database; ROUTED_DB=build/flow/5_trunk.odb takes this stage's instead. A second
# pass (TRUNK_PASSES="1 2"), which routed the nets beside the first pass's markers too, had more
# than twice its markers after six rounds and was stopped, so the stage runs one pass.
TRUNK_PASSES := 1

# The sixth attempt moves the buffers and clock gates on trunk nets out of the rows under the M6
# strap pairs, their trunk pins out from under the M5 strap pairs, and apart from each other, before
# the pin access session (flow/trunk_spread.tcl, runs/13_trunk_spread.rst). TRUNK_SOURCE=5_hold.odb
# gives the pin access session the hold ECO's database, as in the fourth and fifth attempts; make
# trunk needs it, since the spread takes the wires of the moved cells' nets, which that stage holds.
TRUNK_SOURCE ?= 5_spread.odb

trunk-spread: eco-hold
	$(call stage,$(FLOW_BUILD)/5_spread.stamp, \
	  $(FLOW_BUILD)/5_hold.odb $(COMMON) flow/trunk_spread.tcl flow/trunk_spread.py flow/clock_common.tcl,, \
	  $(OPENROAD) flow/trunk_spread.tcl 2>&1 | tee $(LOG_DIR)/5_spread.log)

trunk-access: $(if $(filter 5_spread.odb,$(TRUNK_SOURCE)),trunk-spread,eco-hold)
	$(call stage,$(FLOW_BUILD)/5_trunk_access.stamp, \
	  $(FLOW_BUILD)/$(TRUNK_SOURCE) $(PADDING_LIST) $(COMMON) flow/trunk_route.tcl flow/clock_common.tcl \
	  flow/rule_padding.tcl,$(TRUNK_SOURCE), \
	  TRUNK_STEP=access TRUNK_SOURCE=$(TRUNK_SOURCE) $(OPENROAD_ROUTE) flow/trunk_route.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_trunk_access.log)

trunk: trunk-access
	$(call stage,$(FLOW_BUILD)/5_trunk.stamp, \
	  $(FLOW_BUILD)/5_trunk_access.odb $(PADDING_LIST) $(COMMON) flow/trunk_route.tcl flow/clock_common.tcl \
	  flow/rule_padding.tcl,$(TRUNK_PASSES), \
	  true $(foreach pass,$(TRUNK_PASSES),&& TRUNK_STEP=route TRUNK_PASS=$(pass) $(OPENROAD_ROUTE) flow/trunk_route.tcl \
	    2>&1 | tee $(LOG_DIR)/5_trunk_pass$(pass).log) \
	  && cp $(FLOW_BUILD)/5_trunk_pass$(lastword $(TRUNK_PASSES)).odb $(FLOW_BUILD)/5_trunk.odb)

# The fifth to seventh attempts route every trunk net first on the die without signal wires,
# through the same pin holes with M5 open only at one cut site a pin, and then the signal nets
# that meet the trunks again around them (flow/trunk_first.tcl, runs/12_trunks_first.rst,
# runs/13_trunk_spread.rst). The sixth starts from the trunk spread and closes M5 by a fence of
# wires. Its trunk session left 60 router markers and 88 shapes below M6 away from their pins, and
# its signal session stalled at 1,388 markers and stopped on scan inputs without an access point
# (DRT-1231), and with a ring of wires around the trunks at 286. The seventh (runs/14_same_net_cuts.rst)
# cuts the holes of the same net apart too (29 offending shapes left), holds the trunk metal on a
# net of its own so that the signal session ends with a database (311 markers), and repairs with
# every net free, which did not converge and stopped twice with DRT-1231. The final views therefore
# stay on the hold ECO's database; ROUTED_DB=build/flow/5_first_repair.odb takes this stage's instead.
trunks-first: trunk-access
	$(call stage,$(FLOW_BUILD)/5_first_trunks.stamp, \
	  $(FLOW_BUILD)/5_trunk_access.odb $(PADDING_LIST) $(COMMON) flow/trunk_first.tcl flow/clock_common.tcl \
	  flow/rule_padding.tcl,, \
	  TRUNK_STEP=trunks $(OPENROAD_ROUTE) flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_first_trunks.log)
	$(call stage,$(FLOW_BUILD)/5_first.stamp, \
	  $(FLOW_BUILD)/5_first_trunks.odb $(PADDING_LIST) $(COMMON) flow/trunk_first.tcl flow/clock_common.tcl \
	  flow/rule_padding.tcl flow/signals_no_access.txt,, \
	  TRUNK_STEP=signals $(OPENROAD_ROUTE) flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_first_signals.log)
	$(call stage,$(FLOW_BUILD)/5_first_repair.stamp, \
	  $(FLOW_BUILD)/5_first.odb $(PADDING_LIST) $(COMMON) flow/trunk_first.tcl flow/clock_common.tcl \
	  flow/rule_padding.tcl flow/repair_no_access.txt,, \
	  TRUNK_STEP=repair $(OPENROAD_ROUTE) flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_first_repair.log)

# The eighth attempt (runs/15_local_trunks.rst) takes the trunks-first sessions to the hold ECO's
# database itself: only the trunk nets that break the rule are routed again, the other trunks are
# held, and only the signal nets that meet the new trunks are routed again around them. A pin
# access session of its own on that database, a second local trunk session for the trunk nets left
# breaking the rule and a second signal session follow. The trunk and signal sessions and the pin
# access run on 8, 12 and 12 threads, as in the recorded runs. The first trunk session left 11
# offending shapes, the second none, and the second signal session 324 router markers.
OPENROAD_LOCAL_SIGNALS := $(subst -threads $(NUM_CORES),-threads 12,$(OPENROAD))
TRUNK_FILES := $(PADDING_LIST) $(COMMON) flow/trunk_first.tcl flow/clock_common.tcl flow/rule_padding.tcl
trunk-local: eco-hold
	$(call stage,$(FLOW_BUILD)/5_local_trunks.stamp, \
	  $(FLOW_BUILD)/5_hold.odb $(TRUNK_FILES),, \
	  TRUNK_STEP=local TRUNK_STAGE=5_local $(subst -threads $(NUM_CORES),-threads 8,$(OPENROAD)) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local_trunks.log)
	$(call stage,$(FLOW_BUILD)/5_local.stamp, \
	  $(FLOW_BUILD)/5_local_trunks.odb $(TRUNK_FILES) flow/signals_no_access.txt,, \
	  TRUNK_STEP=signals TRUNK_STAGE=5_local $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local_signals.log)
	$(call stage,$(FLOW_BUILD)/5_local_access.stamp, \
	  $(FLOW_BUILD)/5_local.odb $(TRUNK_FILES),, \
	  TRUNK_STEP=access TRUNK_STAGE=5_local $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local_access.log)
	$(call stage,$(FLOW_BUILD)/5_local2_trunks.stamp, \
	  $(FLOW_BUILD)/5_local_access.odb $(TRUNK_FILES),, \
	  TRUNK_STEP=local TRUNK_STAGE=5_local2 TRUNK_INPUT=5_local_access.odb $(OPENROAD_LOCAL_SIGNALS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local2_trunks.log)
	$(call stage,$(FLOW_BUILD)/5_local2.stamp, \
	  $(FLOW_BUILD)/5_local2_trunks.odb $(TRUNK_FILES) flow/signals_no_access.txt,, \
	  TRUNK_STEP=signals TRUNK_STAGE=5_local2 $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local2_signals.log)

# The settle step routes again, around the held trunks and without the ring, the signal nets that
# the second signal session's markers name; the settled database is extracted, the hold step swaps
# the clock buffers of flow/clock_vt_swap.txt and repairs hold on that extraction, and routes the
# new and changed nets around the held trunks; its database is extracted for the checks.
trunk-settle: trunk-local
	$(call stage,$(FLOW_BUILD)/5_local2_settled.stamp, \
	  $(FLOW_BUILD)/5_local2.odb $(FLOW_BUILD)/reports/5_local2_signals_drc.rpt $(TRUNK_FILES) \
	  flow/signals_no_access.txt,, \
	  TRUNK_STEP=settle TRUNK_STAGE=5_local2 $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local2_settle.log)
	$(call stage,$(FLOW_BUILD)/5_local2_settled_extract.stamp, \
	  $(FLOW_BUILD)/5_local2_settled.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=5_local2_settled $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_local2_settled_extract.log)
	$(call stage,$(FLOW_BUILD)/5_local2_hold.stamp, \
	  $(FLOW_BUILD)/5_local2_settled.odb $(FLOW_BUILD)/5_local2_settled.spef $(TRUNK_FILES) \
	  flow/signals_no_access.txt flow/clock_vt_swap.txt,, \
	  TRUNK_STEP=hold TRUNK_STAGE=5_local2 $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local2_hold.log)
	$(call stage,$(FLOW_BUILD)/5_local2_hold_extract.stamp, \
	  $(FLOW_BUILD)/5_local2_hold.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=5_local2_hold $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_local2_hold_extract.log)

# The space step routes again, with the ring around the trunk metal near them, the signal nets that
# the routed audit of the hold step's database names beside a trunk (rule 1b). A pin access session,
# two more local trunk sessions, on the trunk nets that the audit names beside another trunk and
# those that the first local session's markers name, then on those that the third session's
# markers name, a second space step for the signal nets that meet the new trunks, a third, which
# routes the nets that the second left without wires, and a fourth, for the net that the third's
# marker names, follow. The slew ECO swaps the drivers of pins over the slew limit to SLVT on that database's extraction
# (runs/16_settle_and_space.rst).
AUDIT_STAGE = AUDIT_DB=$(FLOW_BUILD)/$(1).odb PADDING_LIST=$(PADDING_LIST) \
  AUDIT_REPORT=$(FLOW_BUILD)/reports/$(1)_audit.txt FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(NETLIST) openroad -no_init -no_splash -threads 2 -exit \
  tests/audit_rules.tcl > $(LOG_DIR)/$(1)_audit.log 2>&1 \
  || grep -q "^AUDIT FAIL" $(FLOW_BUILD)/reports/$(1)_audit.txt
OPENROAD_LOCAL_TRUNKS := $(subst -threads $(NUM_CORES),-threads 8,$(OPENROAD))
trunk-space: trunk-settle
	$(call stage,$(FLOW_BUILD)/5_local2_hold_audit.stamp, \
	  $(FLOW_BUILD)/5_local2_hold.odb $(PADDING_LIST) tests/audit_rules.tcl,, \
	  $(call AUDIT_STAGE,5_local2_hold))
	$(call stage,$(FLOW_BUILD)/5_local2_spaced.stamp, \
	  $(FLOW_BUILD)/5_local2_hold.odb $(FLOW_BUILD)/reports/5_local2_hold_audit.txt $(TRUNK_FILES) \
	  flow/signals_no_access.txt,, \
	  TRUNK_STEP=space TRUNK_STAGE=5_local2 TRUNK_SPACE_AUDIT=$(FLOW_BUILD)/reports/5_local2_hold_audit.txt \
	    $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local2_space.log)
	$(call stage,$(FLOW_BUILD)/5_local2_spaced_audit.stamp, \
	  $(FLOW_BUILD)/5_local2_spaced.odb $(PADDING_LIST) tests/audit_rules.tcl,, \
	  $(call AUDIT_STAGE,5_local2_spaced))
	$(call stage,$(FLOW_BUILD)/5_local2_spaced_access.stamp, \
	  $(FLOW_BUILD)/5_local2_spaced.odb $(TRUNK_FILES),, \
	  TRUNK_STEP=access TRUNK_STAGE=5_local2_spaced $(OPENROAD_LOCAL_SIGNALS) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local2_spaced_access.log)
	$(call stage,$(FLOW_BUILD)/5_local3_trunks.stamp, \
	  $(FLOW_BUILD)/5_local2_spaced_access.odb $(FLOW_BUILD)/reports/5_local2_spaced_audit.txt \
	  $(FLOW_BUILD)/reports/5_local_trunks_drc.rpt $(TRUNK_FILES),, \
	  TRUNK_STEP=local TRUNK_STAGE=5_local3 TRUNK_INPUT=5_local2_spaced_access.odb \
	    TRUNK_AUDIT=$(FLOW_BUILD)/reports/5_local2_spaced_audit.txt \
	    TRUNK_MARKERS=$(FLOW_BUILD)/reports/5_local_trunks_drc.rpt $(OPENROAD_LOCAL_TRUNKS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local3_trunks.log)
	$(call stage,$(FLOW_BUILD)/5_local4_trunks.stamp, \
	  $(FLOW_BUILD)/5_local3_trunks.odb $(FLOW_BUILD)/reports/5_local3_trunks_drc.rpt $(TRUNK_FILES),, \
	  TRUNK_STEP=local TRUNK_STAGE=5_local4 TRUNK_INPUT=5_local3_trunks.odb \
	    TRUNK_MARKERS=$(FLOW_BUILD)/reports/5_local3_trunks_drc.rpt $(OPENROAD_LOCAL_TRUNKS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local4_trunks.log)
	$(call stage,$(FLOW_BUILD)/5_local4_spaced.stamp, \
	  $(FLOW_BUILD)/5_local4_trunks.odb $(TRUNK_FILES) flow/signals_no_access.txt,, \
	  TRUNK_STEP=space TRUNK_STAGE=5_local4 TRUNK_SPACE_INPUT=5_local4_trunks.odb $(OPENROAD_LOCAL_SIGNALS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local4_space.log)
	$(call stage,$(FLOW_BUILD)/5_local5_spaced.stamp, \
	  $(FLOW_BUILD)/5_local4_spaced.odb $(TRUNK_FILES) flow/signals_no_access.txt,, \
	  TRUNK_STEP=space TRUNK_STAGE=5_local5 TRUNK_SPACE_INPUT=5_local4_spaced.odb $(OPENROAD_LOCAL_SIGNALS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local5_space.log)
	$(call stage,$(FLOW_BUILD)/5_local6_spaced.stamp, \
	  $(FLOW_BUILD)/5_local5_spaced.odb $(FLOW_BUILD)/reports/5_local5_space_drc.rpt $(TRUNK_FILES) \
	  flow/signals_no_access.txt,, \
	  TRUNK_STEP=space TRUNK_STAGE=5_local6 TRUNK_SPACE_INPUT=5_local5_spaced.odb \
	    TRUNK_SPACE_MARKERS=$(FLOW_BUILD)/reports/5_local5_space_drc.rpt $(OPENROAD_LOCAL_SIGNALS) \
	    flow/trunk_first.tcl 2>&1 | tee $(LOG_DIR)/5_local6_space.log)
	$(call stage,$(FLOW_BUILD)/5_local6_spaced_extract.stamp, \
	  $(FLOW_BUILD)/5_local6_spaced.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=5_local6_spaced $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_local6_spaced_extract.log)
	$(call stage,$(FLOW_BUILD)/5_local6_spaced_slew.stamp, \
	  $(FLOW_BUILD)/5_local6_spaced.odb $(FLOW_BUILD)/5_local6_spaced.spef $(COMMON) flow/eco_slew.tcl,, \
	  SLEW_STAGE=5_local6_spaced $(subst -threads $(NUM_CORES),-threads 2,$(OPENROAD)) flow/eco_slew.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local6_slew.log)

# The fixed trunk repair reads the space steps' database with every trunk net an ordinary net whose
# wire is FIXED, and routes again the nets that the router's own check names beside them, which
# keep their wires and get guides (runs/17_fixed_trunks.rst). Its database is audited, extracted
# and given the slew ECO.
trunk-fixed: trunk-space
	$(call stage,$(FLOW_BUILD)/5_local7_fixed.stamp, \
	  $(FLOW_BUILD)/5_local6_spaced_slew.odb $(COMMON) flow/trunk_fixed.tcl flow/clock_common.tcl,, \
	  FIXED_INPUT=5_local6_spaced_slew.odb FIXED_OUTPUT=5_local7_fixed.odb FIXED_ITERATIONS=12 \
	    $(OPENROAD_LOCAL_SIGNALS) flow/trunk_fixed.tcl 2>&1 | tee $(LOG_DIR)/5_local7_fixed.log)
	$(call stage,$(FLOW_BUILD)/5_local7_fixed_audit.stamp, \
	  $(FLOW_BUILD)/5_local7_fixed.odb $(PADDING_LIST) tests/audit_rules.tcl,, \
	  $(call AUDIT_STAGE,5_local7_fixed))
	$(call stage,$(FLOW_BUILD)/5_local7_fixed_extract.stamp, \
	  $(FLOW_BUILD)/5_local7_fixed.odb $(COMMON) flow/extract.tcl,, \
	  EXTRACT_STAGE=5_local7_fixed $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG_DIR)/5_local7_fixed_extract.log)
	$(call stage,$(FLOW_BUILD)/5_local7_fixed_slew.stamp, \
	  $(FLOW_BUILD)/5_local7_fixed.odb $(FLOW_BUILD)/5_local7_fixed.spef $(COMMON) flow/eco_slew.tcl,, \
	  SLEW_STAGE=5_local7_fixed $(subst -threads $(NUM_CORES),-threads 2,$(OPENROAD)) flow/eco_slew.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local7_slew.log)

# The repair step routes the whole die with every net free. On the first signal session's
# database it came down to 85 markers, and on the second's it had 183 after its first round; both
# runs were stopped (runs/15_local_trunks.rst).
trunk-local-repair: trunk-local
	$(call stage,$(FLOW_BUILD)/5_local2_repair.stamp, \
	  $(FLOW_BUILD)/5_local2.odb $(TRUNK_FILES) flow/repair_no_access.txt,, \
	  TRUNK_STEP=repair TRUNK_STAGE=5_local2 $(OPENROAD_ROUTE) flow/trunk_first.tcl 2>&1 \
	    | tee $(LOG_DIR)/5_local2_repair.log)

# The final views come from the fixed trunk repair's database after its slew ECO, which meets the
# trunk rule (runs/17_fixed_trunks.rst), or from another routed database named by ROUTED_DB, such
# as build/flow/5_hold.odb, the hold ECO's database, which the final views kept up to run 16.
ROUTED_STAGE = $(if $(filter %5_local7_fixed_slew.odb %5_local7_fixed.odb,$(ROUTED_DB)),trunk-fixed,$(if $(filter %5_local6_spaced_slew.odb %5_local6_spaced.odb,$(ROUTED_DB)),trunk-space,$(if $(filter %5_local2_hold.odb %5_local2_settled.odb,$(ROUTED_DB)),trunk-settle,$(if $(filter %5_local2_repair.odb,$(ROUTED_DB)),trunk-local-repair,$(if $(filter %5_local.odb %5_local2.odb,$(ROUTED_DB)),trunk-local,$(if $(filter %5_first.odb %5_first_repair.odb,$(ROUTED_DB)),trunks-first,$(if $(filter %5_trunk.odb,$(ROUTED_DB)),trunk,$(if $(filter %5_hold.odb,$(ROUTED_DB)),eco-hold,$(if $(filter %5_eco.odb,$(ROUTED_DB)),eco,route)))))))))

finish: $(ROUTED_STAGE)
	$(call stage,$(FLOW_BUILD)/6_final.stamp, \
	  $(ROUTED_DB) $(COMMON) flow/finish.tcl,, \
	  ROUTED_DB=$(ROUTED_DB) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_finish.log \
	  && FINISH_CORNER=slow $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_view_slow.log \
	  && FINISH_CORNER=fast $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_view_fast.log)

audit: $(ROUTED_STAGE)
	AUDIT_DB=$(ROUTED_DB) PADDING_LIST=$(PADDING_LIST) AUDIT_REPORT=$(FLOW_BUILD)/audit_report.txt \
	  $(OPENROAD) tests/audit_rules.tcl > $(LOG_DIR)/audit.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/audit_report.txt; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/audit_report.txt

# Each defect goes into a scratch copy of the routed database, or a padding list of its own, and
# the audit must then fail with exit status 1 and report the defect by name. The report is read
# whole, since grep -q would end the pipe early and pipefail would count that as a miss.
audit-defects: $(ROUTED_STAGE)
	@mkdir -p $(AUDIT_DEFECTS)
	@for defect in track trunk spacing padding; do \
	  DEFECT=$$defect DEFECT_DIR=$(AUDIT_DEFECTS) AUDIT_DB=$(ROUTED_DB) \
	    $(OPENROAD) tests/cases/audit_defects.tcl > $(AUDIT_DEFECTS)/$$defect.log 2>&1 \
	    || { tail -n 20 $(AUDIT_DEFECTS)/$$defect.log; exit 1; }; \
	  database=$(AUDIT_DEFECTS)/$$defect.odb; list=$(PADDING_LIST); \
	  if [ $$defect = padding ]; then database=$(ROUTED_DB); list=$(AUDIT_DEFECTS)/padding_masters.txt; fi; \
	  status=0; \
	  AUDIT_DB=$$database PADDING_LIST=$$list AUDIT_REPORT=$(AUDIT_DEFECTS)/$$defect.txt \
	    $(OPENROAD) tests/audit_rules.tcl > $(AUDIT_DEFECTS)/$$defect.audit.log 2>&1 || status=$$?; \
	  verdict=$$(tail -n 1 $(AUDIT_DEFECTS)/$$defect.txt); \
	  echo "$$defect defect: exit $$status, $$verdict"; \
	  found=$$(grep "FAIL" $(AUDIT_DEFECTS)/$$defect.txt | grep -cF "$$(cat $(AUDIT_DEFECTS)/$$defect.mark)" || true); \
	  if [ $$status -ne 1 ] || [ "$$found" = 0 ]; then exit 1; fi; \
	done
