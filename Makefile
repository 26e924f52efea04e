# Pipirima-HFD build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
export TMPDIR ?= /tmp

include flow/flow.mk
-include model/model.mk

SIGNOFF = signoff run signoff/pipirima.toml

.PHONY: all check bench early floorplan-check reset-crossing rules signoff

all: gds handoff

# CHECKS THAT CI RUNS
check: bench global-place early floorplan-check reset-crossing rules

# Mutants rerun every bench run for each of 50 mutants, so they take the most time: give them six cores.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench

# DP_RESET pulses in mid-traffic with link_rx's FIFO reset 1 ns behind the FIFO's write side, at phases swept
# over one clk_link period. An overflow reported with no packet dropped on a full FIFO fails it.
reset-crossing:
	tests/reset_crossing/run.sh

# The update length registers and the test_mode reset bypass, checked inside the chip on the test_mode run.
# The mutants check flattens the design, so it cannot run this bench.
rules:
	tests/rules/run.sh

EARLY_OUT ?= build/signoff/early
early: global-place
	$(SIGNOFF) --early $(FLOW_DIR)/4_1_global_place.odb --out $(EARLY_OUT)

# FULL SIGN-OFF
# Every check in every mode and corner, beside power and IR again in BIST activity, then the project's own
# checks. Each part runs whatever the one before it gave, and the target fails if any of them failed.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, for a run that is to be committed.
SIGNOFF_RECORD ?=
signoff: gds handoff handoff-read
	status=0; mkdir -p $(dir $(SIGNOFF_OUT)); \
	$(SIGNOFF) --only power,ir -D activity=bist -D activity_mode=bist --out $(SIGNOFF_OUT)-bist \
	  > $(SIGNOFF_OUT)-bist.log 2>&1 & bist=$$!; \
	$(SIGNOFF) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) || status=1; \
	wait $$bist || status=1; \
	cat $(SIGNOFF_OUT)-bist.log; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k reports || status=1; \
	exit $$status

# OWN CHECKS
# Targets that the sign-off command does not measure, on the final database and the sign-off run's output.
# make -k own-checks gives every verdict in one pass.
FINAL_ODB = $(FLOW_DIR)/6_final.odb
SIGNOFF_OUT ?= build/signoff/pipirima
OWN_CHECKS = own-floorplan own-macro-paths own-em own-scan own-scan-shift own-xprop

.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

own-floorplan:
	$(MAKE) --no-print-directory floorplan-check CHECK_ODB=$(FINAL_ODB)

own-macro-paths: | $(SRAM_VIEWS)
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -exit -no_init -threads 4 scripts/check_macro_paths.tcl

# IR in BIST activity comes from the second sign-off run, so its currents are judged too.
own-em:
	python3 scripts/check_em.py $(SIGNOFF_OUT) $(SIGNOFF_OUT)-bist

own-scan:
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init scripts/check_scan.tcl

# The chain list is written at stitching, and later stages keep the chains.
own-scan-shift:
	SCAN_CHAINS=$(FLOW_DIR)/4_scan.chains SCAN_WORK=build/own-checks/scan \
	  scripts/scan_shift_sim.sh $(FINAL_ODB)

own-xprop:
	XPROP_WORK=build/own-checks/xprop scripts/xprop_sim.sh $(FINAL_ODB)

# REPORTS
# Clock insertion delay and skew per mode and corner, one corner a session, on sign-off's extraction, the
# growth of cell area from global placement to the final database by cell class, the hand-off's timing and
# IR summaries from the two sign-off runs, and the clock tree's power by step and level.
REPORT_DIR = build/reports
.PHONY: reports clock-tree-report cell-growth release-reports tree-power recovery-analysis
reports: clock-tree-report cell-growth release-reports tree-power

release-reports:
	python3 scripts/release_reports.py $(SIGNOFF_OUT) $(SIGNOFF_OUT)-bist --out $(REPORT_DIR)

clock-tree-report: | $(SRAM_VIEWS)
	mkdir -p $(REPORT_DIR)
	for mode in func shift bist; do \
	  for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C ;; fast) spef=fast_1p32V_m40C ;; esac; \
	    CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef CHECK_SDC=constraints/$$mode.sdc \
	      CHECK_CORNER=$$corner CHECK_REPORT=$(REPORT_DIR)/clock_tree_$${mode}_$$corner.txt \
	      openroad -exit -no_init -threads 4 scripts/clock_tree_report.tcl || exit 1; \
	  done; \
	done

cell-growth:
	mkdir -p $(REPORT_DIR)
	CHECK_ODBS="$(addprefix $(FLOW_DIR)/,4_1_global_place.odb 5_cts.odb 5_1_grt.odb 6_final.odb)" \
	  CHECK_REPORT=$(REPORT_DIR)/cell_growth.txt openroad -exit -no_init -threads 4 scripts/cell_growth.tcl

# Clock-tree power at the typical corner, with each gated subtree at the rate that the workload measured at its
# gate: the tree stage on the placement estimate, and the final database on sign-off's extraction beside
# sign-off's own figure for the same cells. TREE_ACTIVITY can name an earlier release's activity.
TREE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
tree-power: | $(SRAM_VIEWS)
	mkdir -p $(REPORT_DIR)
	CHECK_ODB=$(FLOW_DIR)/5_cts.odb CHECK_ACTIVITY=$(TREE_ACTIVITY) CHECK_REPORT=$(REPORT_DIR)/tree_power_5_cts.txt \
	  openroad -exit -no_init -threads 4 scripts/tree_power.tcl
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef CHECK_ACTIVITY=$(TREE_ACTIVITY) \
	  CHECK_REFERENCE=$(SIGNOFF_OUT)/power/instances.tsv CHECK_REPORT=$(REPORT_DIR)/tree_power_final.txt \
	  openroad -exit -no_init -threads 4 scripts/tree_power.tcl

# Tables of the power and area recovery: the clock tree, tie cells and constant gate inputs, then timing at each
# stage from the tree on with the stage's own parasitics and at sign-off, two sessions at a time, and last the
# hold correlation of each stage with sign-off. The tree stage's log tells its shift-mode hold buffers apart.
RECOVERY_DIR = $(REPORT_DIR)/recovery
RECOVERY = openroad -exit -no_init -threads 4 scripts/recovery_analysis.tcl
recovery_timing = CHECK_ODB=$(FLOW_DIR)/$(1).odb CHECK_PARTS=timing CHECK_PARASITICS=$(2) \
  CHECK_TABLE=$(RECOVERY_DIR)/$(3)_endpoints.tsv CHECK_REPORT=$(RECOVERY_DIR)/$(3)_timing.txt \
  CHECK_TREE_ODB=$(FLOW_DIR)/5_cts.odb CHECK_TREE_LOG=$(ORFS_WORK)/logs/ihp-sg13g2/pipirima/base/5_cts.log \
  $(RECOVERY) > $(RECOVERY_DIR)/$(3)_timing.log 2>&1
recovery-analysis: | $(SRAM_VIEWS)
	mkdir -p $(RECOVERY_DIR)
	CHECK_ODB=$(FLOW_DIR)/1_synth.odb CHECK_PARTS=constants CHECK_REPORT=$(RECOVERY_DIR)/1_synth.txt $(RECOVERY)
	CHECK_ODB=$(FLOW_DIR)/2_floorplan.odb CHECK_PARTS="ties constants" CHECK_REPORT=$(RECOVERY_DIR)/2_floorplan.txt \
	  $(RECOVERY)
	CHECK_ODB=$(FINAL_ODB) CHECK_REPORT=$(RECOVERY_DIR)/6_final.txt $(RECOVERY)
	$(call recovery_timing,5_cts,placement,5_cts) & first=$$!; \
	$(call recovery_timing,5_1_grt,global_route,5_1_grt) & second=$$!; \
	wait $$first; status=$$?; wait $$second && exit $$status
	$(call recovery_timing,5_2_route,$(FLOW_DIR)/5_2_route_parasitics/parasitics,5_2_route) & first=$$!; \
	$(call recovery_timing,5_3_eco,$(FLOW_DIR)/5_3_eco_parasitics/parasitics,5_3_eco) & second=$$!; \
	wait $$first; status=$$?; wait $$second && exit $$status
	$(call recovery_timing,6_final,$(SIGNOFF_OUT)/parasitics,signoff)
	CHECK_PARTS=correlation CHECK_SIGNOFF_TABLE=$(RECOVERY_DIR)/signoff_endpoints.tsv \
	  CHECK_STAGE_TABLES="$(foreach stage,5_cts 5_1_grt 5_2_route 5_3_eco,$(stage)=$(RECOVERY_DIR)/$(stage)_endpoints.tsv)" \
	  CHECK_REPORT=$(RECOVERY_DIR)/hold_correlation.txt $(RECOVERY)
