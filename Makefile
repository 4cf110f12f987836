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
ROUTE_CORES := 11
SIGNOFF_CFG := signoff/$(DESIGN).toml
OWN_CHECKS  := check-utilization check-m7-tracks check-clock-slew check-port-margins \
               check-clock-tree check-scan-shift check-four-state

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

.PHONY: all synth floorplan place cts route chains vt finish views write-views handoff-views handoff picture signoff ci times \
        clean-layout check-floorplan signoff-early own-checks port-margins test-net-slew eco-paths eco-picture \
        power-table hold-buffers gate-arrivals eco-layers iq-chain-probe \
        $(OWN_CHECKS) FORCE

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
CHAINS_INPUTS    = $(BUILD)/5_2_route.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/port_chains.tcl \
                   $(SCRIPTS)/port_groups.tcl eco/access_nets.txt
VT_INPUTS        = $(BUILD)/5_2_chains.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/vt_swap.tcl \
                   $(SCRIPTS)/vt_clock_slew.tcl $(SCRIPTS)/vt_ports.tcl $(SCRIPTS)/port_groups.tcl
FINISH_INPUTS    = $(BUILD)/5_3_vt.odb $(SDC) $(SCRIPTS)/setup.tcl $(SCRIPTS)/finish.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,chains,$(CHAINS_INPUTS)))
$(eval $(call stamp,vt,$(VT_INPUTS)))
$(eval $(call stamp,finish,$(FINISH_INPUTS)))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

# Yosys names a function's result, and each cell's source attribute, after
# the source file as it was read, which is an absolute path. The netlist
# takes the path of the sources' root ($(1)) out of every name and
# attribute, so that it is the same in any folder, and the step fails if
# the path is still in it.
define strip_paths
STRIP='$(1)/' perl -pe 's/\Q$$ENV{STRIP}\E//g' $(2) > $(3).tmp
if grep -qF '$(1)/' $(3).tmp; then echo "$(3): the path $(1) is still in the netlist"; exit 1; fi
mv $(3).tmp $(3)
endef

# Synthesis maps to LVT and SLVT only. The layout stages also read the RVT
# Liberty of every LVT file, with RVT held back by dont_use, so that the
# threshold-voltage stage can put RVT cells on hold paths of the routed
# layout and every later session times them; the finish stage fills beside
# them with RVT fillers.
define add_rvt
perl -i -pe 'if (/^set env\((?:WC|BC)_NLDM_LIB_FILES\) "(.*)"$$/) { my @r = map { s/_LVT_/_RVT_/r } grep { /_LVT_/ } split / /, $$1; s/"$$/ @r"/ } if (/^set env\(FILL_CELLS\) "(.*)"$$/) { my @r = map { s/_L$$/_R/r } grep { /_ASAP7_75t_L$$/ } split / /, $$1; s/"$$/ @r"/ } s/^(set env\(DONT_USE_CELLS\) ".*)"$$/$$1 *_ASAP7_75t_R"/' $(1)
grep -q '_RVT_SS_' $(1) && grep -q '_RVT_FF_' $(1) && grep -q 'FILLER_ASAP7_75t_R' $(1) && grep -q '_ASAP7_75t_R"' $(1)
endef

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
	$(call add_rvt,$(BUILD)/flow_vars.tcl)
	$(call strip_paths,$(CURDIR),$(ORFS_RESULTS)/1_2_yosys.v,$@)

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
chains: $(BUILD)/5_2_chains.odb
vt: $(BUILD)/5_3_vt.odb
finish: $(BUILD)/6_final.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) $(call TIMED,cts) $(OPENROAD) -log $(BUILD)/logs/cts.log $(SCRIPTS)/cts.tcl

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) NUM_CORES=$(ROUTE_CORES) $(call TIMED,route) openroad -no_init -threads $(ROUTE_CORES) \
	    -exit -log $(BUILD)/logs/route.log $(SCRIPTS)/route.tcl

# Port paths mended on the routed layout (port_chains.tcl): one hold buffer
# less on input chains that hold too long, hold buffers in front of output
# port buffers that hold too little, larger drivers on port paths short
# of setup, and their nets routed again
$(BUILD)/5_2_chains.odb: $(STAMPS)/chains.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	rm -f $@
	$(STAGE_ENV) CHAINS_STEP=extract $(OPENROAD) -log $(BUILD)/logs/port_chains_extract.log \
	    $(SCRIPTS)/port_chains.tcl
	$(STAGE_ENV) NUM_CORES=$(ROUTE_CORES) CHAINS_STEP=route $(call TIMED,chains) \
	    openroad -no_init -threads $(ROUTE_CORES) -exit -log $(BUILD)/logs/port_chains.log \
	    $(SCRIPTS)/port_chains.tcl

# Threshold-voltage swaps on the extracted routed layout: setup and hold
# swaps chosen in one session, the clock tree's slew at TT mended in a
# second, the port groups held to release 1.2's figures in two rounds, each
# after a measure of every port one corner a session, the swaps made on the
# routed database, and the result timed again under each mode's constraints
VT_MEASURE = for corner in SS FF; do \
	    $(STAGE_ENV) FLOW_SDC=$(abspath constraints)/$(DESIGN)_func.sdc PORT_CORNER=$$corner $(1) \
	        $(OPENROAD) -log $(BUILD)/logs/vt_ports_$$corner.log $(SCRIPTS)/vt_ports.tcl || exit 1; \
	done
$(BUILD)/5_3_vt.odb: $(STAMPS)/vt.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	rm -f $@ $(BUILD)/5_3_vt_swaps.txt $(BUILD)/5_3_vt_ports_*.txt
	$(STAGE_ENV) VT_STEP=swap $(call TIMED,vt) $(OPENROAD) -log $(BUILD)/logs/vt.log $(SCRIPTS)/vt_swap.tcl
	$(STAGE_ENV) $(call TIMED,vt_clock) $(OPENROAD) -log $(BUILD)/logs/vt_clock.log $(SCRIPTS)/vt_clock_slew.tcl
	for round in 1 2; do \
	    $(call VT_MEASURE); \
	    $(STAGE_ENV) FLOW_SDC=$(abspath constraints)/$(DESIGN)_func.sdc VT_STEP=ports PORT_ROUND=$$round \
	        $(call TIMED,vt_ports$$round) $(OPENROAD) -log $(BUILD)/logs/vt_ports_$$round.log \
	        $(SCRIPTS)/vt_swap.tcl || exit 1; \
	done
	$(call VT_MEASURE,PORT_REPORT=after)
	$(STAGE_ENV) VT_STEP=apply $(OPENROAD) -log $(BUILD)/logs/vt_apply.log $(SCRIPTS)/vt_swap.tcl
	for mode in func shift; do \
	    $(STAGE_ENV) FLOW_SDC=$(abspath constraints)/$(DESIGN)_$$mode.sdc VT_STEP=check \
	        $(OPENROAD) -log $(BUILD)/logs/vt_check_$$mode.log $(SCRIPTS)/vt_swap.tcl || { rm -f $@; exit 1; }; \
	done

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports && install -d -m 700 $(BUILD)/runtime
	$(STAGE_ENV) PYTHON_EXE=$(PYTHON_EXE) FINISH_INPUT=$(abspath $(BUILD))/5_3_vt.odb \
	    $(call TIMED,finish) $(OPENROAD) -log $(BUILD)/logs/finish.log \
	    $(SCRIPTS)/finish.tcl

# ----------------------------------------------------------------------------
# Pulse-reject revision
# ----------------------------------------------------------------------------

# The revision is the frozen RTL and bench with the patches of eco/ applied to
# a copy, synthesized with the same settings, and built from the base's final
# database by eco.tcl, which changes only the revision's cones. The finish
# stage then runs on its result as on the base.
ECO_BUILD    := build/$(DESIGN)_eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL       = $(abspath $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)))
ECO_SIGNOFF  := signoff/$(DESIGN)_eco.toml

$(eval $(call stamp,eco_src,$(RTL) $(ECO_PATCHES) $(wildcard tb/*.sv tb/models/*.v tests/cases/*)))
$(eval $(call stamp,eco_synth,$(CONFIG) $(ECO_PATCHES) $(SDC) $(wildcard flow/synth/*.tcl)))
$(eval $(call stamp,eco,$(BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v $(SDC) $(SCRIPTS)/setup.tcl \
  $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl eco/access_nets.txt))

.PHONY: eco eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/6_final.odb

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --quiet < $$patch || exit 1; done
	touch $@

$(ECO_BUILD)/1_synth.v: $(STAMPS)/eco_synth.sha256 $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/orfs/results/asap7/$(DESIGN)/base/1_*
	$(call TIMED,eco_synth) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
	    WORK_HOME=$(abspath $(ECO_BUILD)/orfs) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	    VERILOG_FILES="$(ECO_RTL)" $(ORFS_ARGS) synth
	$(call strip_paths,$(abspath $(ECO_SRC)),$(ECO_BUILD)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v,$@)

$(ECO_BUILD)/5_2_route.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports && install -d -m 700 $(ECO_BUILD)/runtime
	cp $(BUILD)/flow_vars.tcl $(BUILD)/scan_chains_cts.txt $(ECO_BUILD)/
	$(STAGE_ENV) BUILD=$(abspath $(ECO_BUILD)) BASE=$(abspath $(BUILD)) NUM_CORES=$(ROUTE_CORES) \
	    $(call TIMED,eco) openroad -no_init -threads $(ROUTE_CORES) -exit \
	    -log $(ECO_BUILD)/logs/eco.log $(SCRIPTS)/eco.tcl
	for pass in 2 3; do \
	    test -f $@ && break; \
	    test -f $(ECO_BUILD)/eco_access_nets.txt || exit 1; \
	    $(STAGE_ENV) BUILD=$(abspath $(ECO_BUILD)) NUM_CORES=$(ROUTE_CORES) ECO_PASS=$$pass \
	        $(call TIMED,eco_pass$$pass) openroad -no_init -threads $(ROUTE_CORES) -exit \
	        -log $(ECO_BUILD)/logs/eco_pass$$pass.log $(SCRIPTS)/eco_route.tcl || exit 1; \
	done; test -f $@

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_2_route.odb $(SCRIPTS)/finish.tcl
	$(STAGE_ENV) BUILD=$(abspath $(ECO_BUILD)) PYTHON_EXE=$(PYTHON_EXE) \
	    FINISH_INPUT=$(abspath $(ECO_BUILD))/5_2_route.odb $(call TIMED,eco_finish) \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/finish.log $(SCRIPTS)/finish.tcl

# Hand-off views of both revisions, written again when either final
# layout, the scripts or the constraints change. GDS, netlist and SPEF
# come from the finish stage. The abstract, the constraints of each mode and one timing
# model a mode and corner come from views.tcl, each corner in a session of
# its own, and the placed pin order from write_pin_order.tcl.
VIEWS_WRITTEN := $(BUILD)/views/written
$(eval $(call stamp,views,$(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb $(SCRIPTS)/views.tcl \
  scripts/write_pin_order.tcl $(SDC)))

views: $(VIEWS_WRITTEN)

$(VIEWS_WRITTEN): $(STAMPS)/views.sha256
	@mkdir -p $(BUILD)/logs
	rm -f $@
	$(call TIMED,views) $(MAKE) --no-print-directory write-views
	touch $@

# The views of both finished layouts, without looking at the stages
write-views:
	for build in $(BUILD) $(ECO_BUILD); do \
	    mkdir -p $$build/logs; \
	    for mode in func shift; do for corner in slow fast; do \
	        $(STAGE_ENV) BUILD=$(CURDIR)/$$build FLOW_SDC=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc \
	            VIEW_CORNER=$$corner $(OPENROAD) -log $$build/logs/views_$${mode}_$$corner.log \
	            $(SCRIPTS)/views.tcl || exit 1; \
	    done; done; \
	    BUILD=$(CURDIR)/$$build $(OPENROAD) -log $$build/logs/pin_order.log scripts/write_pin_order.tcl || exit 1; \
	    cp $$build/6_final.gds $$build/6_final.v $$build/6_final_*.spef $$build/views/ || exit 1; \
	done

# Picture of the final layout for the run records
picture: $(BUILD)/6_final.odb
	BUILD=$(abspath $(BUILD)) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	    $(OPENROAD) scripts/layout_picture.tcl

# Close picture of the region that the revision changed, with its new nets
# highlighted, for the run records
eco-picture: $(ECO_BUILD)/6_final.odb
	BUILD=$(abspath $(ECO_BUILD)) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ECO_BUILD))/runtime \
	    openroad -no_init -gui -threads $(NUM_CORES) scripts/eco_picture.tcl

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The committed hand-off folder of each revision holds its views from make
# views and the sign-off report named by HANDOFF_REPORT, and the manifest
# gives the sums of these and of the built files, which are not committed.
# The rebuilt check compares the folder with the views, so a release runs
# make signoff, make views handoff-views, signoff run --release on both
# configurations, then make handoff.
HANDOFF            := handoff
HANDOFF_VIEWS      := $(DESIGN).lef $(DESIGN)_func_slow.lib $(DESIGN)_func_fast.lib \
                      $(DESIGN)_shift_slow.lib $(DESIGN)_shift_fast.lib \
                      $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pins.txt
HANDOFF_REPORT     ?= build/signoff/$(DESIGN)/report.json
HANDOFF_REPORT_ECO ?= build/signoff/$(DESIGN)_eco/report.json

handoff-views:
	rm -rf $(HANDOFF)/base $(HANDOFF)/pulse_reject
	mkdir -p $(HANDOFF)/base $(HANDOFF)/pulse_reject
	cp $(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/base/
	cp $(addprefix $(ECO_BUILD)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/pulse_reject/

handoff: handoff-views
	cp $(HANDOFF_REPORT) $(HANDOFF)/base/signoff_report.json
	cp $(HANDOFF_REPORT_ECO) $(HANDOFF)/pulse_reject/signoff_report.json
	python3 scripts/write_manifest.py --report signoff_report.json --output $(HANDOFF)/manifest.rst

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
# what it does not measure, for the base and then for the pulse-reject
# revision. Every check runs, and the target fails if any of them failed.
# Each step's time and peak memory go to logs/. The checks read the layout
# of CHECK_BUILD, the base's unless the revision's is named.
MEASURED     = /usr/bin/time -f "%e s %M KB" -o $(BUILD)/logs/$(1).seconds
CHECK_BUILD ?= $(BUILD)
CHECK_RTL   ?= rtl
CHECK_BENCH ?= tests/four_state/curlew_cfe_reset_tb.v
CHECK_TAG   ?=
CHECK_ENV    = BUILD=$(abspath $(CHECK_BUILD)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               NUM_CORES=$(NUM_CORES) FLOW_SCRIPTS=$(abspath $(SCRIPTS)) FLOW_HOME=$(FLOW_HOME) \
               DESIGN=$(DESIGN) FLOW_SDC=$(abspath $(FLOW_SDC))
ECO_CHECKS   = CHECK_BUILD=$(ECO_BUILD) CHECK_RTL=$(ECO_SRC)/rtl CHECK_TAG=_eco \
               CHECK_BENCH=$(ECO_SRC)/tests/four_state/curlew_cfe_reset_tb.v

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb views
	@mkdir -p $(BUILD)/logs
	status=0; \
	$(call MEASURED,signoff) signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(call MEASURED,signoff_eco) signoff run $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory times; \
	exit $$status

# Each own check reads the finished layout of CHECK_BUILD and does not
# depend on the stages, so that a check run by make signoff, or by hand
# after make finish or make eco, never starts a stage again.
check_layout = test -f $(CHECK_BUILD)/6_final.odb || { echo "$(CHECK_BUILD)/6_final.odb is missing"; exit 1; }

own-checks: $(CHECK_BUILD)/6_final.odb
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-utilization:
	@$(check_layout)
	$(CHECK_ENV) $(call MEASURED,$@$(CHECK_TAG)) $(OPENROAD) -log $(BUILD)/logs/$@$(CHECK_TAG).log \
	    scripts/check_utilization.tcl

check-m7-tracks:
	@$(check_layout)
	$(CHECK_ENV) $(call MEASURED,$@$(CHECK_TAG)) $(OPENROAD) -log $(BUILD)/logs/$@$(CHECK_TAG).log \
	    scripts/check_m7_tracks.tcl

check-clock-slew:
	@$(check_layout)
	$(CHECK_ENV) $(call MEASURED,$@$(CHECK_TAG)) $(OPENROAD) -log $(BUILD)/logs/$@$(CHECK_TAG).log \
	    scripts/clock_slew.tcl

check-port-margins:
	@$(check_layout)
	@mkdir -p $(BUILD)/logs
	$(CHECK_ENV) PORT_REVISION=$(if $(CHECK_TAG),revision,base) $(call MEASURED,$@$(CHECK_TAG)) \
	    $(OPENROAD) -log $(BUILD)/logs/$@$(CHECK_TAG).log scripts/check_port_margins.tcl

check-clock-tree:
	@$(check_layout)
	$(CHECK_ENV) $(call MEASURED,$@$(CHECK_TAG)) $(OPENROAD) -log $(BUILD)/logs/$@$(CHECK_TAG).log \
	    scripts/clock_tree_report.tcl

check-scan-shift:
	@$(check_layout)
	@mkdir -p $(BUILD)/logs
	$(call MEASURED,$@$(CHECK_TAG)) python3 scripts/scan_shift.py $(CHECK_BUILD)/6_final.v \
	    --chains $(CHECK_BUILD)/scan_chains_cts.txt

check-four-state:
	@$(check_layout)
	@mkdir -p $(BUILD)/logs
	$(call MEASURED,$@$(CHECK_TAG)) scripts/four_state.sh --rtl $(CHECK_RTL) --bench $(CHECK_BENCH)
	scripts/four_state.sh --netlist $(CHECK_BUILD)/6_final.v --bench $(CHECK_BENCH)

# Worst setup and hold slack of every port group, each mode and corner, for
# the integration notes. It reads the finished layout of CHECK_BUILD and
# does not depend on it, so that a report never starts a rebuild.
port-margins:
	$(CHECK_ENV) $(OPENROAD) scripts/port_margins.tcl

# Setup, hold and slew of every net that the revision's ECO changed, in the
# base and in the revision, each mode at SS, TT and FF, for the run
# records. It reads both finished layouts and does not depend on them.
eco-paths:
	$(CHECK_ENV) BASE_BUILD=$(abspath $(BUILD)) ECO_BUILD=$(abspath $(ECO_BUILD)) \
	    $(OPENROAD) scripts/eco_paths.tcl

# Logic power on the workload at TT by what draws it, for the run records.
# The workload runs on the netlist of POWER_LAYOUT (any stage from the
# tree on), and its activity goes on that layout with POWER_PARASITICS (the
# finish stage's TT SPEF, or placement or global_routing for an estimate).
# Where sign-off's power run of the same layout is found, its figures fill
# the table.
POWER_LAYOUT     ?= $(CHECK_BUILD)/6_final
POWER_PARASITICS ?= $(POWER_LAYOUT)_TT.spef
POWER_INSTANCES  ?= $(wildcard build/signoff/$(DESIGN)$(CHECK_TAG)/power/instances.tsv)
POWER_STEM        = $(notdir $(POWER_LAYOUT))

power-table:
	@mkdir -p $(CHECK_BUILD)/reports
	python3 scripts/workload_activity.py $(POWER_LAYOUT).odb --work $(CHECK_BUILD)/activity \
	    --output $(CHECK_BUILD)/reports/$(POWER_STEM)_activity.tsv
	DATABASE=$(abspath $(POWER_LAYOUT)).odb ACTIVITY=$(CHECK_BUILD)/reports/$(POWER_STEM)_activity.tsv \
	    PARASITICS=$(POWER_PARASITICS) INSTANCES=$(POWER_INSTANCES) \
	    OUTPUT=$(CHECK_BUILD)/reports/$(POWER_STEM)_power.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    FLOW_SDC=$(abspath constraints/$(DESIGN)_func.sdc) $(OPENROAD) scripts/power_table.tcl

# Metal and via layers of the revision's routing against the base's, with
# the unchanged nets that the router moved
eco-layers:
	@mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco_layers.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
	    --changed $(ECO_BUILD)/eco_nets.txt --output $(ECO_BUILD)/reports/eco_layers.txt

# Clocking of the paths that the finished layout's hold buffers pad, at FF
hold-buffers:
	$(CHECK_ENV) OUTPUT=$(abspath $(CHECK_BUILD))/reports/hold_buffers.rpt $(OPENROAD) scripts/hold_buffers.tcl

# Core clock arrivals at SS and FF by clock gate on the finished layout
gate-arrivals:
	$(CHECK_ENV) OUTPUT=$(abspath $(CHECK_BUILD))/reports/gate_arrivals.rpt $(OPENROAD) scripts/gate_arrivals.tcl

# Probe of the iq inputs' hold chains on the finished layout: one buffer
# less and RVT swaps until hold at SS is back, in the session only
IQ_PROBE_PORTS ?= iq_data[26] iq_data[19] iq_valid
iq-chain-probe:
	@mkdir -p $(CHECK_BUILD)/reports
	BUILD=$(abspath $(CHECK_BUILD)) SDC=$(abspath constraints/$(DESIGN)_func.sdc) PORTS="$(IQ_PROBE_PORTS)" \
	    NUM_CORES=$(NUM_CORES) $(OPENROAD) -log $(CHECK_BUILD)/reports/iq_chain_probe.log scripts/iq_chain_probe.tcl

# Slew at SS of the nets that case analysis or the tree stage keeps from the
# flow's usual repair (scan_en, test_mode, the resets and the tie nets), for
# the run records
test-net-slew:
	$(CHECK_ENV) $(OPENROAD) scripts/test_net_slew.tcl

# CI runs the sign-off front end of the base and the revision's bench on
# its patched RTL, the flow through placement, the early sign-off on the
# placed database and the floorplan check, and prints the time of each
# step.
ci:
	@mkdir -p $(BUILD)/logs
	$(call TIMED,signoff_front) signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-src
	$(call TIMED,signoff_front_eco) signoff run $(ECO_SIGNOFF) --only design,bench
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	@$(MAKE) --no-print-directory times

times:
	@for step in signoff_front signoff_front_eco synth floorplan place signoff_early check_floorplan cts route chains vt vt_clock vt_ports1 vt_ports2 finish \
	        eco_synth eco eco_pass2 eco_pass3 eco_finish views signoff $(OWN_CHECKS) signoff_eco \
	        $(addsuffix _eco,$(OWN_CHECKS)); do \
	    test -f $(BUILD)/logs/$$step.seconds && \
	        printf "%-20s %s\n" $$step "$$(tail -1 $(BUILD)/logs/$$step.seconds)"; \
	done; true

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/logs/floorplan.* $(BUILD)/logs/place.*
