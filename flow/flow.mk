FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/pipirima/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) \
       FLOW_RTL="$(abspath $(FLOW_RTL))" \
       FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_ROOT=$(CURDIR)

# STAGE INPUTS
# A stage is redone when the hash of its inputs changes, whatever the file dates say.
SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk $(FLOW_SDC)
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.sha flow/floorplan.tcl flow/outline.tcl flow/stage.tcl flow/rc.tcl
PDN_INPUTS = $(FLOW_DIR)/2_floorplan.sha flow/pdn.tcl flow/outline.tcl
GLOBAL_PLACE_INPUTS = $(FLOW_DIR)/3_pdn.sha flow/global_place.tcl
PLACE_INPUTS = $(FLOW_DIR)/4_1_global_place.sha flow/place.tcl
SCAN_INPUTS = $(FLOW_DIR)/4_place.sha flow/scan_stitch.tcl
CTS_INPUTS = $(FLOW_DIR)/4_scan.sha flow/cts.tcl constraints/shift.sdc constraints/bist.sdc
GRT_INPUTS = $(FLOW_DIR)/5_cts.sha flow/tap.tcl flow/grt.tcl flow/layers.tcl constraints/shift.sdc constraints/bist.sdc
ROUTE_INPUTS = $(FLOW_DIR)/5_1_grt.sha flow/route.tcl flow/layers.tcl
ECO_INPUTS = $(FLOW_DIR)/5_2_route.sha flow/eco.tcl flow/timing_report.tcl flow/layers.tcl flow/extract.tcl \
             flow/extract_rc.tcl constraints/shift.sdc
PORT_SKEW_INPUTS = $(FLOW_DIR)/5_3_eco.sha flow/port_skew.tcl flow/hold_eco.tcl flow/reroute.tcl flow/stage.tcl \
                   flow/layers.tcl flow/extract.tcl flow/extract_rc.tcl flow/timing_report.tcl constraints/shift.sdc
FINAL_INPUTS = $(FLOW_DIR)/5_4_port_skew.sha flow/final.tcl
GDS_INPUTS = $(FLOW_DIR)/6_final.sha flow/gds.tcl flow/stream.py flow/fill.py flow/outline.tcl
HANDOFF_INPUTS = $(FLOW_DIR)/6_gds.sha flow/handoff.tcl flow/handoff_corner.tcl flow/extract_rc.tcl \
                 $(wildcard constraints/*.sdc)

define update_hash
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sha=)) changed"; fi
endef

.PHONY: FORCE synth floorplan pdn global-place place scan cts grt route eco port-skew final gds handoff handoff-read floorplan-check picture \
        layout-picture
FORCE:

$(FLOW_DIR)/1_synth.sha: FORCE
	$(call update_hash,$@,$(SYNTH_INPUTS))
$(FLOW_DIR)/2_floorplan.sha: $(FLOW_DIR)/1_synth.sha FORCE
	$(call update_hash,$@,$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/3_pdn.sha: $(FLOW_DIR)/2_floorplan.sha FORCE
	$(call update_hash,$@,$(PDN_INPUTS))
$(FLOW_DIR)/4_1_global_place.sha: $(FLOW_DIR)/3_pdn.sha FORCE
	$(call update_hash,$@,$(GLOBAL_PLACE_INPUTS))
$(FLOW_DIR)/4_place.sha: $(FLOW_DIR)/4_1_global_place.sha FORCE
	$(call update_hash,$@,$(PLACE_INPUTS))
$(FLOW_DIR)/4_scan.sha: $(FLOW_DIR)/4_place.sha FORCE
	$(call update_hash,$@,$(SCAN_INPUTS))
$(FLOW_DIR)/5_cts.sha: $(FLOW_DIR)/4_scan.sha FORCE
	$(call update_hash,$@,$(CTS_INPUTS))
$(FLOW_DIR)/5_1_grt.sha: $(FLOW_DIR)/5_cts.sha FORCE
	$(call update_hash,$@,$(GRT_INPUTS))
$(FLOW_DIR)/5_2_route.sha: $(FLOW_DIR)/5_1_grt.sha FORCE
	$(call update_hash,$@,$(ROUTE_INPUTS))
$(FLOW_DIR)/5_3_eco.sha: $(FLOW_DIR)/5_2_route.sha FORCE
	$(call update_hash,$@,$(ECO_INPUTS))
$(FLOW_DIR)/5_4_port_skew.sha: $(FLOW_DIR)/5_3_eco.sha FORCE
	$(call update_hash,$@,$(PORT_SKEW_INPUTS))
$(FLOW_DIR)/6_final.sha: $(FLOW_DIR)/5_4_port_skew.sha FORCE
	$(call update_hash,$@,$(FINAL_INPUTS))
$(FLOW_DIR)/6_gds.sha: $(FLOW_DIR)/6_final.sha FORCE
	$(call update_hash,$@,$(GDS_INPUTS))
$(FLOW_DIR)/7_handoff.sha: $(FLOW_DIR)/6_gds.sha FORCE
	$(call update_hash,$@,$(HANDOFF_INPUTS))

# MACRO LIBERTY
# The kit's views give A_DOUT a capacitance limit of 6.4e-14 in picofarads, which stops the resizer (RSZ-0169).
# The flow reads copies with the intended 0.064 pF, the top of the delay tables' load index.
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
               $(FLOW_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
$(FLOW_DIR)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# SYNTHESIS
# The flow's own synthesis follows file dates, so its results are cleared first.
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_synth.sha | $(SRAM_VIEWS)
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/pipirima/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

# OWN STAGES
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha | $(FLOW_DIR)/1_synth.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/floorplan.tcl) RUN_LOG_NAME_STEM=2_floorplan
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sha | $(FLOW_DIR)/2_floorplan.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/pdn.tcl) RUN_LOG_NAME_STEM=3_pdn
$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/4_1_global_place.sha | $(FLOW_DIR)/3_pdn.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_place.tcl) RUN_LOG_NAME_STEM=4_1_global_place
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sha | $(FLOW_DIR)/4_1_global_place.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place.tcl) RUN_LOG_NAME_STEM=4_place
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.sha | $(FLOW_DIR)/4_place.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scan_stitch.tcl) RUN_LOG_NAME_STEM=4_scan
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sha | $(FLOW_DIR)/4_scan.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=5_cts
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.sha | $(FLOW_DIR)/5_cts.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/tap.tcl) RUN_LOG_NAME_STEM=5_1_tap
	$(ORFS) run RUN_SCRIPT=$(abspath flow/grt.tcl) RUN_LOG_NAME_STEM=5_1_grt
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.sha | $(FLOW_DIR)/5_1_grt.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route.tcl) RUN_LOG_NAME_STEM=5_2_route

# ECO
# The repair times the routed wires on an extraction of the stage's database before each pass and after the
# last, made in a session of its own with the kit's rules and the technology LEF's cut resistances, at sign-off's
# corner scales (flow/extract_rc.tcl). A missing SPEF stops the stage. Sign-off's own parasitics run times
# every mode and corner as well, over 40 minutes a call on this design, so the flow no longer calls it. The first
# pass repairs in functional mode, the second in scan shift, where the link and SPI flops take clk_core behind
# their clock muxes and need hold delay that the functional constraints do not ask for. A third pass repairs
# functional mode again on the wires that the first two left: in run C4 the first pass sized the worst path
# from -0.242 ns to +0.009 ns on its estimate, and the reroute of its 45 nets left -0.064 ns. The pass that
# comes last is a functional one because setup in func is the tightest figure, and a pass that finds no
# violation keeps the database as it is.
define extract_parasitics
	$(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=$(1)_extract EXTRACT_STAGE=$(1)
	test -s $(FLOW_DIR)/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
	test -s $(FLOW_DIR)/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef
endef

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.sha | $(FLOW_DIR)/5_2_route.odb $(SRAM_VIEWS)
	$(call extract_parasitics,5_2_route)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=5_3_eco_before EXTRACT_STAGE=5_2_route
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_func ECO_FROM=5_2_route ECO_TO=5_3_eco_func
	$(call extract_parasitics,5_3_eco_func)
	$(ORFS) FLOW_SDC=$(abspath constraints/shift.sdc) run RUN_SCRIPT=$(abspath flow/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_3_eco_shift ECO_FROM=5_3_eco_func ECO_TO=5_3_eco_shift
	$(call extract_parasitics,5_3_eco_shift)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_func2 ECO_FROM=5_3_eco_shift ECO_TO=5_3_eco
	$(call extract_parasitics,5_3_eco)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=5_3_eco_after EXTRACT_STAGE=5_3_eco

# PORT REGISTER CLOCKS
# The link port registers at the west and east edges hang on the tree's far buffers, which clock them late
# against the mean of all clk_link registers, and the port skew limit is 0.6 ns. The stage gives them buffers
# fed from tree nets nearer the root and routes the changed nets. The input port registers then launch earlier
# into link_rx's assembly flops, so a hold pass on a new extraction follows, in functional mode and in scan
# shift, and the timing is reported on a last extraction.
$(FLOW_DIR)/5_4_port_skew.odb: $(FLOW_DIR)/5_4_port_skew.sha | $(FLOW_DIR)/5_3_eco.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/port_skew.tcl) RUN_LOG_NAME_STEM=5_4_port_skew_move ECO_FROM=5_3_eco \
	  ECO_TO=5_4_port_skew_move
	$(call extract_parasitics,5_4_port_skew_move)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_4_port_skew_hold \
	  ECO_FROM=5_4_port_skew_move ECO_TO=5_4_port_skew
	$(call extract_parasitics,5_4_port_skew)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=5_4_port_skew_after \
	  EXTRACT_STAGE=5_4_port_skew

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha | $(FLOW_DIR)/5_4_port_skew.odb $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_final
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_gds.sha | $(FLOW_DIR)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/gds.tcl) RUN_LOG_NAME_STEM=6_gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, on its own corner's SPEF. The fast model is
# written last, so it stands for the whole set.
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(HANDOFF_DIR)/pipirima_fast_1p32V_m40C.lib: $(FLOW_DIR)/7_handoff.sha | $(FLOW_DIR)/6_final.gds $(SRAM_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=7_handoff
	$(foreach corner,$(HANDOFF_CORNERS),$(ORFS) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) \
	  RUN_LOG_NAME_STEM=7_handoff_$(corner) HANDOFF_CORNER=$(corner) &&) true

# HAND-OFF READ-BACK
# Each view is read once by a tool that uses it. The GDS is read by sign-off's drc and lvs, so it is not read here.
handoff-read: $(HANDOFF_DIR)/pipirima_fast_1p32V_m40C.lib
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/read_models.tcl) RUN_LOG_NAME_STEM=7_read_models
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/read_parasitics.tcl) RUN_LOG_NAME_STEM=7_read_parasitics
	$(foreach mode,func shift bist,$(ORFS) run RUN_SCRIPT=$(abspath scripts/read_constraints.tcl) \
	  RUN_LOG_NAME_STEM=7_read_$(mode) READ_MODE=$(mode) &&) true
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-q -c $(abspath scripts/read_netlists.tcl)"

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global-place: $(FLOW_DIR)/4_1_global_place.odb
place: $(FLOW_DIR)/4_place.odb
scan: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
port-skew: $(FLOW_DIR)/5_4_port_skew.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
handoff: $(HANDOFF_DIR)/pipirima_fast_1p32V_m40C.lib

# FLOORPLAN CHECK
# CI checks the global placement, and CHECK_ODB can name any later database.
CHECK_ODB ?= $(FLOW_DIR)/4_1_global_place.odb
floorplan-check: $(filter $(FLOW_DIR)/4_1_global_place.odb $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/6_final.odb,$(CHECK_ODB))
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(CHECK_ODB))

# PICTURE
# The routed layout is drawn from the DEF that the final stage writes.
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/picture.py
	FLOW_DIR=$(abspath $(FLOW_DIR)) PICTURE_SOURCE=$(FLOW_DIR)/6_final.def PICTURE_STAGE=6_final $(PYTHON_EXE) flow/picture.py
picture: $(FLOW_DIR)/6_final.png

# The README's picture is committed, so it is written only on request.
layout-picture: $(FLOW_DIR)/6_final.png
	cp $< doc/layout.png
