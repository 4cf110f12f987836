# ============================================================================
# Makefile   Curlew-CFE synthesis, layout stages and CI
# ============================================================================

DESIGN      := curlew_cfe
BUILD       := build/$(DESIGN)
CONFIG      := flow/config.mk
FLOW_SDC    := $(firstword $(wildcard constraints/$(DESIGN)_flow.sdc) constraints/$(DESIGN)_func.sdc)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python3
NUM_CORES   := 6
ROUTE_CORES := 6
SIGNOFF_CFG := signoff/$(DESIGN).toml
OWN_CHECKS  := check-utilization check-m7-tracks check-clock-slew check-clock-tree \
               check-scan-shift check-four-state

# ORFS runs synthesis only. ORFS_ARGS passes it more variables from make's
# command line.
ORFS_WORK    = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_ARGS   ?=

# Settings of the synthesis run that the layout stages share
FLOW_VARS   := TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
               PLATFORM_TCL TAP_CELL_NAME DONT_USE_CELLS HOLD_BUF_CELL TIELO_CELL_AND_PORT \
               TIEHI_CELL_AND_PORT FILL_CELLS VT_LIST
space       := $(subst ,, )

RTL         := $(wildcard rtl/*.v)
SDC         := $(wildcard constraints/*.sdc)
SCRIPTS     := flow/scripts
STAMPS       = $(BUILD)/stamps

# Each stage is one OpenROAD session that reads the previous stage's database.
STAGE_ENV    = DESIGN=$(DESIGN) BUILD=$(abspath $(BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
               FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               NUM_CORES=$(NUM_CORES) FLOW_SCRIPTS=$(abspath $(SCRIPTS)) \
               QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime
OPENROAD     = openroad -no_init -threads $(NUM_CORES) -exit
TIMED        = /usr/bin/time -f "%e s %M KB" -o $(BUILD)/logs/$(1).seconds

.PHONY: all synth floorplan place cts route finish views picture signoff ci times clean-layout check-floorplan \
        signoff-early own-checks $(OWN_CHECKS) FORCE

all: finish

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage depends on a stamp holding its inputs' checksums, and the stamp
# is rewritten only when a checksum differs.
define stamp
$$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     = $(CONFIG) $(RTL) $(SDC) $(wildcard flow/synth/*.tcl)
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/floorplan.tcl \
                   $(SCRIPTS)/pin_order.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/pdn.tcl
PLACE_INPUTS     = $(BUILD)/2_floorplan.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/place.tcl \
                   $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/scan_stitch.tcl

CTS_INPUTS       = $(BUILD)/3_place.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/cts.tcl \
                   $(SCRIPTS)/scan_reorder.tcl
ROUTE_INPUTS     = $(BUILD)/4_cts.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/route.tcl
FINISH_INPUTS    = $(BUILD)/5_2_route.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/finish.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,finish,$(FINISH_INPUTS)))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(call TIMED,synth) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	    $(ORFS_ARGS) synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=base PRESERVE_PATHS=1 \
	    $(ORFS_ARGS) vars
	grep -E '^set env\(($(subst $(space),|,$(FLOW_VARS)))\) ' \
	    $(ORFS_WORK)/objects/asap7/$(DESIGN)/base/vars.tcl > $(BUILD)/flow_vars.tcl
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) $(call TIMED,floorplan) $(OPENROAD) -log $(BUILD)/logs/floorplan.log \
	    $(SCRIPTS)/floorplan.tcl

$(BUILD)/3_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) $(call TIMED,place) $(OPENROAD) -log $(BUILD)/logs/place.log \
	    $(SCRIPTS)/place.tcl

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
finish: $(BUILD)/6_final.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) $(call TIMED,cts) $(OPENROAD) -log $(BUILD)/logs/cts.log $(SCRIPTS)/cts.tcl

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) NUM_CORES=$(ROUTE_CORES) $(call TIMED,route) openroad -no_init -threads $(ROUTE_CORES) \
	    -exit -log $(BUILD)/logs/route.log $(SCRIPTS)/route.tcl

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) PYTHON_EXE=$(PYTHON_EXE) $(call TIMED,finish) $(OPENROAD) -log $(BUILD)/logs/finish.log \
	    $(SCRIPTS)/finish.tcl

# Hand-off views: GDS, DEF, netlist and SPEF come from the finish stage, the
# abstract, constraints and one timing model a corner from views.tcl.
views: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	for corner in slow fast; do \
	    $(STAGE_ENV) VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/views_$$corner.log \
	        $(SCRIPTS)/views.tcl || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_*.spef $(BUILD)/views/

# Picture of the final layout for the run records
picture: $(BUILD)/6_final.odb
	BUILD=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	    $(OPENROAD) scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.odb
	FLOORPLAN=$(BUILD)/2_floorplan.odb PLACED=$(BUILD)/3_place.odb \
	    $(call TIMED,check_floorplan) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log \
	    scripts/check_floorplan.tcl

signoff-early: $(BUILD)/3_place.odb
	$(call TIMED,signoff_early) signoff run $(SIGNOFF_CFG) --early $(BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command on the final layout, then the project's own checks of
# what it does not measure. Every check runs, and the target fails if any of
# them failed. Each step's time and peak memory go to logs/.
MEASURED     = /usr/bin/time -f "%e s %M KB" -o $(BUILD)/logs/$(1).seconds
CHECK_ENV    = BUILD=$(abspath $(BUILD)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               NUM_CORES=$(NUM_CORES) FLOW_SCRIPTS=$(abspath $(SCRIPTS)) FLOW_HOME=$(FLOW_HOME) \
               DESIGN=$(DESIGN) FLOW_SDC=$(abspath $(FLOW_SDC))

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	status=0; \
	$(call MEASURED,signoff) signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory times; \
	exit $$status

own-checks: $(BUILD)/6_final.odb
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-utilization: $(BUILD)/6_final.odb
	$(CHECK_ENV) $(call MEASURED,$@) $(OPENROAD) -log $(BUILD)/logs/$@.log scripts/check_utilization.tcl

check-m7-tracks: $(BUILD)/6_final.odb
	$(CHECK_ENV) $(call MEASURED,$@) $(OPENROAD) -log $(BUILD)/logs/$@.log scripts/check_m7_tracks.tcl

check-clock-slew: $(BUILD)/6_final.odb
	$(CHECK_ENV) $(call MEASURED,$@) $(OPENROAD) -log $(BUILD)/logs/$@.log scripts/clock_slew.tcl

check-clock-tree: $(BUILD)/6_final.odb
	$(CHECK_ENV) $(call MEASURED,$@) $(OPENROAD) -log $(BUILD)/logs/$@.log scripts/clock_tree_report.tcl

check-scan-shift: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	$(call MEASURED,$@) python3 scripts/scan_shift.py $(BUILD)/6_final.v --chains $(BUILD)/scan_chains_cts.txt

check-four-state: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	$(call MEASURED,$@) scripts/four_state.sh --rtl rtl
	scripts/four_state.sh --netlist $(BUILD)/6_final.v

# CI runs the sign-off front end, the flow through placement, the early
# sign-off on the placed database and the floorplan check, and prints the
# time of each step.
ci:
	@mkdir -p $(BUILD)/logs
	$(call TIMED,signoff_front) signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	@$(MAKE) --no-print-directory times

times:
	@for step in signoff_front synth floorplan place signoff_early check_floorplan cts route finish \
	        signoff $(OWN_CHECKS); do \
	    test -f $(BUILD)/logs/$$step.seconds && \
	        printf "%-20s %s\n" $$step "$$(tail -1 $(BUILD)/logs/$$step.seconds)"; \
	done; true

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/logs/floorplan.* $(BUILD)/logs/place.*
