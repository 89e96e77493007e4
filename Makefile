SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
DESIGN_CONFIG = flow/config.mk
VERILOG_FILES ?= $(sort $(filter-out rtl/models/%,$(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc

# Runs repeat exactly only at a fixed thread count
NUM_CORES = 8

# The platform overwrites DONT_USE_CELLS from the design config. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RESULTS = $(FLOW_DIR)/results/asap7/stettler/base
REPORTS = $(FLOW_DIR)/reports/asap7/stettler/base
STAMPS = $(FLOW_DIR)/stamps
RUNTIME_LOG = $(FLOW_DIR)/runtime.log

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE=$(SDC_FILE)

# Report scripts run with the flow's own variables (libraries by corner, hooks, SDC)
ORFS_VARS = $(FLOW_DIR)/objects/asap7/stettler/base/vars.sh
define run_script
	@$(ORFS) vars > /dev/null
	. $(ORFS_VARS) && ODB=$(2) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(1) 2>&1 | tee $(REPORTS)/$(3)
endef

.PHONY: all ci synth floorplan global_place place flow-ci place-report images cts global_route route final eco eco-rtl patch-synth \
	patch-eco views signoff signoff-patch clean-flow FORCE
all: place

# STAGE HASHES
# Each stage reruns when the content of its inputs changes: its own scripts, its section of the
# flow configuration and everything before it, and the hash of the stage before.
config_through = sed '/^\# $(1)$$/,$$d' $(DESIGN_CONFIG)
define update_hash
	@mkdir -p $(STAMPS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef
define timed
	@start=$$(date +%s); $(1) && echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(RUNTIME_LOG)
endef

$(STAMPS)/synth.hash: FORCE
	$(call update_hash,cat $(VERILOG_FILES) $(SDC_FILE) flow/synth_keep.tcl flow/synth.tcl; $(call config_through,FLOORPLAN); echo '$(DONT_USE_CELLS)')

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call update_hash,cat $< flow/core_size.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_insert.tcl flow/layer_rc.tcl; $(call config_through,GLOBAL PLACEMENT))

$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call update_hash,cat $< flow/scan_stitch.tcl flow/io.tcl flow/supply_connect.tcl; $(call config_through,DETAILED PLACEMENT))

$(STAMPS)/place.hash: $(STAMPS)/global_place.hash FORCE
	$(call update_hash,cat $<; $(call config_through,CLOCK TREE))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call update_hash,cat $< flow/cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/hold_margins.tcl; $(call config_through,GLOBAL ROUTE))

$(STAMPS)/global_route.hash: $(STAMPS)/cts.hash FORCE
	$(call update_hash,cat $< flow/global_route_pre.tcl flow/global_route.tcl; $(call config_through,DETAILED ROUTE))

$(STAMPS)/route.hash: $(STAMPS)/global_route.hash FORCE
	$(call update_hash,cat $<; $(call config_through,FINISH))

$(STAMPS)/final.hash: $(STAMPS)/route.hash FORCE
	$(call update_hash,cat $< flow/final.tcl; $(call config_through,ECO))

$(STAMPS)/eco.hash: $(STAMPS)/final.hash FORCE
	$(call update_hash,cat $< flow/eco.tcl constraints/*.sdc; $(call config_through,VIEWS))

# The hand-off: release 1.1, the hold ECO's database, or release 1.2, the functional ECO's. The views, the sign-off
# configuration that make signoff runs and the RTL on which the own checks run the power-up test follow it.
HANDOFF_RELEASE = 1.2
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_STAMP = patch_eco
HANDOFF_RESULTS = $(RELEASE_RESULTS)
HANDOFF_VARS = $(RELEASE_VARS)
HANDOFF_VARIANT = FLOW_VARIANT=$(RELEASE_VARIANT) $(PATCH_VT)
HANDOFF_RTL = $(PATCH_RTL)
HANDOFF_CONFIG = stettler_patch
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_STAMP = eco
HANDOFF_RESULTS = $(ECO_RESULTS)
HANDOFF_VARS = $(ECO_VARS)
HANDOFF_VARIANT = FLOW_VARIANT=eco
HANDOFF_RTL = rtl
HANDOFF_CONFIG = stettler
else
$(error HANDOFF_RELEASE must be 1.1 or 1.2)
endif

$(STAMPS)/views.hash: $(STAMPS)/$(HANDOFF_STAMP).hash FORCE
	$(call update_hash,cat $< flow/views.tcl constraints/*.sdc $(DESIGN_CONFIG))

# STAGES
# A stamp also counts as missing when the stage's database is gone.
stale = $(if $(wildcard $(RESULTS)/$(1)),,FORCE)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(call stale,1_synth.odb)
	@rm -f $@
	$(call timed,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,synth)
	$(call run_script,flow/report_cells.tcl,$(RESULTS)/1_synth.odb,synth_cells.txt)
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(call stale,2_floorplan.odb) | $(STAMPS)/synth.done
	@rm -f $@
	$(call timed,$(ORFS) do-floorplan,floorplan)
	@touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(call stale,3_3_place_gp.odb) | $(STAMPS)/floorplan.done
	@rm -f $@
	$(call timed,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global_place)
	@touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(call stale,3_place.odb) | $(STAMPS)/global_place.done
	@rm -f $@
	$(call timed,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detailed_place)
	@touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done

# CI
# The README's test command: the bench with coverage and mutants, the flow through global
# placement, the early sign-off run and the floorplan, scan and threshold checks.
ci:
	scripts/ci.sh

# Through global placement. Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro placement or an unconnected supply.
flow-ci: global_place
	$(call run_script,flow/ci_checks.tcl,$(RESULTS)/3_3_place_gp.odb,ci_checks.txt)

# REPORTS
place-report: place
	$(call run_script,flow/report_cells.tcl,$(RESULTS)/3_place.odb,place_cells.txt)
	$(call run_script,flow/report_place.tcl,$(RESULTS)/3_place.odb,place_timing.txt)

images: place
	@$(ORFS) vars > /dev/null
	. $(ORFS_VARS) && QT_QPA_PLATFORM=offscreen ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit flow/save_layout.tcl

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(call stale,4_cts.odb) | $(STAMPS)/place.done
	@rm -f $@
	$(call timed,$(ORFS) do-4_1_cts do-4_cts,cts)
	@touch $@

# Global routing reports timing and overflow, to be judged before detailed routing starts
$(STAMPS)/global_route.done: $(STAMPS)/global_route.hash $(call stale,5_1_grt.odb) | $(STAMPS)/cts.done
	@rm -f $@
	$(call timed,$(ORFS) do-5_1_grt,global_route)
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(call stale,5_route.odb) | $(STAMPS)/global_route.done
	@rm -f $@
	$(call timed,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,detailed_route)
	@touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(call stale,6_final.gds) | $(STAMPS)/route.done
	@rm -f $@
	$(call timed,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final)
	@touch $@

cts: $(STAMPS)/cts.done
global_route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# ECO
# Hold repair on the routed database by swapping cells to a slower flavour of the same footprint
# (flow/eco.tcl), so no wire changes. It writes a flow variant of its own, so the routed database
# stays as it is, and the variant's final report and GDS are the hand-off that the views, the
# sign-off run and the own checks read. The repair session times the functional mode at FF, with
# scan_en held low as the SoC and sign-off hold it, and six sessions check the result at each
# corner in both modes.
ECO_RESULTS = $(FLOW_DIR)/results/asap7/stettler/eco
ECO_VARS = $(FLOW_DIR)/objects/asap7/stettler/eco/vars.sh
ECO_LOGS = $(FLOW_DIR)/logs/asap7/stettler/eco
eco_session = . $(ECO_VARS) && BASE_RESULTS=$(RESULTS) ECO_STEP=$(1) ECO_CORNER=$(2) FLOW_MODE_SDC=constraints/$(3).sdc \
	SCAN_EN_FREE=0 openroad -no_init -no_splash -threads $(4) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_$(1)_$(2)_$(3).log 2>&1
# The checks run side by side, two threads each, and each fails on its own
ECO_CHECKS = SS:func TT:func FF:func SS:shift TT:shift FF:shift
eco_checks = pids=; for check in $(ECO_CHECKS); do \
	( $(call eco_session,check,$${check%:*},$${check#*:},2) ) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	{ grep -h "ECO CHECK PASS\|FLW-" $(ECO_LOGS)/6_0_eco_check_*.log || true; }; test $$status -eq 0

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(if $(wildcard $(ECO_RESULTS)/6_final.gds),,FORCE) | $(STAMPS)/final.done
	@rm -f $@
	@$(ORFS) FLOW_VARIANT=eco vars > /dev/null
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_DIR)/reports/asap7/stettler/eco
	$(call timed,$(call eco_session,repair,FF,func,$(NUM_CORES)) && grep -h "^Swap\|^ECO" $(ECO_LOGS)/6_0_eco_repair_FF_func.log \
		&& $(eco_checks),eco)
	$(call timed,$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds,eco_final)
	@touch $@

eco: $(STAMPS)/eco.done

# PATCHED RTL
# A change asked for as an ECO leaves rtl/ as it was frozen. The patch in eco/ applies to a copy in the build
# folder, which the patched design's bench, proofs, synthesis and sign-off configuration read.
PATCH_DIR = build/eco
PATCH_RTL = $(PATCH_DIR)/rtl

$(STAMPS)/eco_rtl.hash: FORCE
	$(call update_hash,cat rtl/*.sv rtl/models/*.sv eco/rtl.patch)

$(STAMPS)/eco_rtl.done: $(STAMPS)/eco_rtl.hash $(if $(wildcard $(PATCH_RTL)/stettler.sv),,FORCE)
	@rm -f $@
	rm -rf $(PATCH_RTL)
	mkdir -p $(PATCH_DIR)
	cp -r rtl $(PATCH_RTL)
	patch -d $(PATCH_DIR) -p1 --no-backup-if-mismatch --forward < eco/rtl.patch
	@touch $@

eco-rtl: $(STAMPS)/eco_rtl.done

# Tests and proofs of the patched copy
-include eco/checks.mk

# The patched copy is synthesised by the same script as the frozen RTL, in a flow variant of its own
PATCH_VARIANT = patch
PATCH_RESULTS = $(FLOW_DIR)/results/asap7/stettler/$(PATCH_VARIANT)
PATCH_FILES = $(patsubst rtl/%,$(PATCH_RTL)/%,$(VERILOG_FILES))

$(STAMPS)/patch_synth.hash: $(STAMPS)/eco_rtl.hash FORCE
	$(call update_hash,cat $< $(SDC_FILE) flow/synth_keep.tcl flow/synth.tcl; $(call config_through,FLOORPLAN); echo '$(DONT_USE_CELLS)')

$(STAMPS)/patch_synth.done: $(STAMPS)/patch_synth.hash $(if $(wildcard $(PATCH_RESULTS)/1_2_yosys.v),,FORCE) | $(STAMPS)/eco_rtl.done
	@rm -f $@
	$(call timed,$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) VERILOG_FILES='$(PATCH_FILES)' do-yosys-canonicalize do-yosys do-1_synth,patch_synth)
	@touch $@

patch-synth: $(STAMPS)/patch_synth.done

# FUNCTIONAL ECO
# The patched RTL's logic goes into release 1.1's routed database (the hold ECO's) without a re-spin.
# eco/cone_patch.py compares the database's netlist with the patched synthesis by random-simulation
# signatures and writes the edit: the fan-in cones of every changed register and clock-gate enable,
# and the gates left dead. flow/patch_eco.tcl applies it in one session, places the new cells beside
# their loads with every other cell locked, and routes every signal net again from the global route with the
# edit in it. The flow's fill and final report then give the patch its own extraction,
# on which the hold ECO's threshold swap and its six corner and mode checks run again.
PATCH_VT = ASAP7_USE_VT='LVT SLVT RVT'
PATCH_VARS = $(FLOW_DIR)/objects/asap7/stettler/$(PATCH_VARIANT)/vars.sh
PATCH_LOGS = $(FLOW_DIR)/logs/asap7/stettler/$(PATCH_VARIANT)
PATCH_REPORTS = $(FLOW_DIR)/reports/asap7/stettler/$(PATCH_VARIANT)
PATCH_EDIT = $(FLOW_DIR)/objects/asap7/stettler/$(PATCH_VARIANT)/edit
PATCH_START = $(ECO_RESULTS)/6_final.odb
RELEASE_VARIANT = patch_final
RELEASE_RESULTS = $(FLOW_DIR)/results/asap7/stettler/$(RELEASE_VARIANT)
RELEASE_VARS = $(FLOW_DIR)/objects/asap7/stettler/$(RELEASE_VARIANT)/vars.sh
RELEASE_LOGS = $(FLOW_DIR)/logs/asap7/stettler/$(RELEASE_VARIANT)
release_session = . $(RELEASE_VARS) && BASE_RESULTS=$(PATCH_RESULTS) ECO_STEP=$(1) ECO_CORNER=$(2) \
	FLOW_MODE_SDC=constraints/$(3).sdc SCAN_EN_FREE=0 openroad -no_init -no_splash -threads $(4) -exit flow/eco.tcl \
	> $(RELEASE_LOGS)/6_0_eco_$(1)_$(2)_$(3).log 2>&1
release_checks = pids=; for check in $(ECO_CHECKS); do \
	( $(call release_session,check,$${check%:*},$${check#*:},2) ) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	{ grep -h "ECO CHECK PASS\|FLW-" $(RELEASE_LOGS)/6_0_eco_check_*.log || true; }; test $$status -eq 0

# The edit session starts from the flow's global route (flow/patch_eco.tcl, section START) and routes every signal net
# once, on release 1.1's placement and clock tree. The route runs alone on the machine, on a thread count of its own.
PATCH_GRT = $(RESULTS)/5_1_grt.odb
PATCH_ROUTE_THREADS = 12

# The route and the stages after it have a stamp each, so that a stop after the route does not cost the route
$(STAMPS)/patch_route.hash: $(STAMPS)/eco.hash $(STAMPS)/patch_synth.hash FORCE
	$(call update_hash,cat $(STAMPS)/eco.hash $(STAMPS)/patch_synth.hash eco/cone_patch.py flow/patch_eco.tcl \
		$(ECO_RESULTS)/6_0_eco_swaps.txt; $(call config_through,VIEWS); echo $(PATCH_ROUTE_THREADS))

$(STAMPS)/patch_route.done: $(STAMPS)/patch_route.hash $(if $(wildcard $(PATCH_RESULTS)/5_2_route.odb),,FORCE) \
		| $(STAMPS)/eco.done $(STAMPS)/patch_synth.done
	@rm -f $@
	@$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) $(PATCH_VT) vars > /dev/null
	@mkdir -p $(PATCH_EDIT) $(PATCH_LOGS) $(PATCH_REPORTS)
	. $(PATCH_VARS) && ECO_START_ODB=$(PATCH_START) ECO_NETLIST=$(PATCH_EDIT)/start.v ECO_LOCATIONS=$(PATCH_EDIT)/start.loc \
		openroad -no_init -no_splash -exit flow/patch_eco.tcl > $(PATCH_LOGS)/5_0_patch_netlist.log 2>&1
	. $(PATCH_VARS) && python3 eco/cone_patch.py --database $(PATCH_EDIT)/start.v --patched $(PATCH_RESULTS)/1_2_yosys.v \
		--liberty $$LIB_FILES $$ADDITIONAL_LIBS --locations $(PATCH_EDIT)/start.loc --out $(PATCH_EDIT) \
		2>&1 | tee $(PATCH_LOGS)/5_0_patch_cones.log
	$(call timed,. $(PATCH_VARS) && ECO_ROUTE_FROM=$(PATCH_GRT) ECO_PATCH_DIR=$(PATCH_EDIT) \
		ECO_SWAPS=$(ECO_RESULTS)/6_0_eco_swaps.txt ECO_RESULT_ODB=$(PATCH_RESULTS)/5_2_route.odb /usr/bin/time -v \
		openroad -no_init -no_splash -threads $(PATCH_ROUTE_THREADS) -exit flow/patch_eco.tcl \
		> $(PATCH_LOGS)/5_2_patch_route.log 2>&1,patch_route)
	@grep -h "^Cells\|^Nets\|^Detailed route\|^Antenna\|^Largest\|^Existing\|^Hold swaps\|Maximum resident\|Elapsed" \
		$(PATCH_LOGS)/5_2_patch_route.log
	@touch $@

$(STAMPS)/patch_eco.hash: $(STAMPS)/patch_route.hash FORCE
	$(call update_hash,cat $< flow/eco.tcl constraints/*.sdc; $(call config_through,VIEWS))

$(STAMPS)/patch_eco.done: $(STAMPS)/patch_eco.hash $(STAMPS)/patch_route.done \
		$(if $(wildcard $(RELEASE_RESULTS)/6_final.gds),,FORCE)
	@rm -f $@
	@$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) $(PATCH_VT) vars > /dev/null
	@$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) $(PATCH_VT) vars > /dev/null
	@mkdir -p $(RELEASE_RESULTS) $(RELEASE_LOGS) $(FLOW_DIR)/reports/asap7/stettler/$(RELEASE_VARIANT)
	cp $(RESULTS)/5_1_grt.sdc $(PATCH_RESULTS)/5_1_grt.sdc
	$(call timed,$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) $(PATCH_VT) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill \
		do-6_1_fill.sdc do-6_final.sdc do-6_report,patch_final_report)
	$(call timed,$(call release_session,repair,FF,func,$(NUM_CORES)) && grep -h "^Swap\|^ECO" \
		$(RELEASE_LOGS)/6_0_eco_repair_FF_func.log && $(release_checks),patch_hold)
	$(call timed,$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) $(PATCH_VT) do-6_final.sdc do-6_report do-gds,patch_gds)
	@touch $@

patch-eco: $(STAMPS)/patch_eco.done

# HAND-OFF VIEWS
# Each Liberty view is written in a session with one corner loaded, from constraints without a
# driving cell, which write_timing_model would count into every arc. The check reads every view
# back against the hand-off database, so that make views fails on a view that is missing, empty
# or short of a pin, an arc, an obstruction or a band.
VIEWS = build/views
view_session = . $(HANDOFF_VARS) && VIEW=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEWS_DIR=$(VIEWS) ODB=$(HANDOFF_RESULTS)/6_final.odb \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/views.tcl 2>&1 | tee $(VIEWS)/$(1)_$(2)_$(3).log

$(STAMPS)/views.done: $(STAMPS)/views.hash $(if $(wildcard $(VIEWS)/stettler.lef),,FORCE) | $(STAMPS)/$(HANDOFF_STAMP).done
	@rm -f $@
	@mkdir -p $(VIEWS)
	@$(ORFS) $(HANDOFF_VARIANT) vars > /dev/null
	$(call view_session,timing,slow,func)
	$(call view_session,timing,fast,func)
	$(call view_session,constraints,slow,func)
	$(call view_session,constraints,slow,shift)
	$(call view_session,abstract,slow,func)
	cp $(HANDOFF_RESULTS)/6_final.gds $(VIEWS)/stettler.gds
	@touch $@

views: $(STAMPS)/views.done
	@$(ORFS) $(HANDOFF_VARIANT) vars > /dev/null
	. $(HANDOFF_VARS) && VIEWS_DIR=$(VIEWS) ODB=$(HANDOFF_RESULTS)/6_final.odb \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_views.tcl 2>&1 | tee $(VIEWS)/check_views.log

# SIGN-OFF
# From a clean checkout to GDS and views, then the sign-off command and the project's own checks.
# Every step runs, and the target fails if any of them failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures. The sign-off run has the machine to itself.
SIGNOFF_JOBS = 14
-include flow/own_checks.mk

signoff: eco views $(if $(filter 1.2,$(HANDOFF_RELEASE)),patch-eco)
	@mkdir -p build/signoff
	@failed=0; \
	signoff run signoff/$(HANDOFF_CONFIG).toml -D flow=$(FLOW_DIR) --out build/signoff/$(HANDOFF_CONFIG) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

# The functional ECO's configuration, once make patch-eco has built its database
signoff-patch: patch-eco
	signoff run signoff/stettler_patch.toml -D flow=$(FLOW_DIR) --out build/signoff/stettler_patch -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_ARGS)

clean-flow:
	rm -rf $(FLOW_DIR)
