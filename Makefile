export FLOW_HOME ?= /opt/orfs/flow

# RUN SETTINGS
THREADS ?= 8
CPUS ?= 0-7
export LANES ?= 3
export ASAP7_USE_VT ?= LVT RVT SLVT

# The platform bans every ICG and sets this list itself, so it is given on make's command line. DFFHQx4 has no
# scan twin. ICGx1 stays usable because the clock_gate wrapper instantiates it.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# After scan replacement the SDFH flops must stay sizeable.
LAYOUT_DONT_USE := $(filter-out SDF*,$(PLATFORM_DONT_USE))

BUILD := build/flow
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sst_lookup/base

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc

OPENROAD = cd $(BUILD) && RESULTS_DIR=$(abspath $(RESULTS)) THREADS=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  taskset -c $(CPUS) openroad -no_init -no_splash -exit

.PHONY: views views-eco-a views-eco-b views-check-bad-spef unit-sizes eco-a-tree eco-b-tree eco-a-bench eco-b-bench floorplan-check-bad-die port-paths layout-image-final bench-lanes scan-shift-bad floorplan-check-bad-slvt power-sources power-sources-check floorplan-check-final scan-shift signoff-full signoff all synth floorplan pdn taps scan global stitch place repair cts grt_repair grt_repair_second grt route extract eco eco_vt eco_rc slew_vt slew_size closure_rc closure closure_route final gds ci floorplan-check floorplan-check-bad signoff-bench signoff-early reset-x reset-x-bad layout-image clean FORCE eco-a-synth eco-b-synth eco-a-patch eco-b-patch eco-a-layout eco-b-layout eco-a-scan-shift eco-b-scan-shift eco-a-signoff eco-b-signoff eco-a-reset-x eco-b-reset-x
all: gds

# HASH STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage reruns
# when the content of an input changes and never for a date alone. A stage's stamp is taken after the stage
# before it has run.
$(STAMPS) $(RESULTS) $(LOGS):
	mkdir -p $@

define stamp
$(STAMPS)/$(1).sha: FORCE $(4) | $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SETTINGS := $(LANES) | $(ASAP7_USE_VT) | $(PLATFORM_DONT_USE)

# SYNTHESIS
# design.json counts through its list of sources alone, so that a change to the bench's runs does not redo the layout.
$(eval $(call stamp,synth,$(filter-out design.json,$(RTL)) flow/config.mk flow/synth_keep_lanes.tcl flow/synth_figures.py constraints/func.sdc,$(SETTINGS)))
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha | $(RESULTS) $(LOGS)
	rm -rf $(ORFS_WORK)
	taskset -c $(CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' synth > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/sst_lookup/base/synth_stat.txt $(RESULTS)/1_synth_stat.txt
	python3 flow/synth_figures.py $(RESULTS)/1_synth_stat.txt | tee $(RESULTS)/1_synth_figures.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp && mv $@.tmp $@
synth: $(RESULTS)/1_synth.v

# OWN STAGES
# stage(name, script, input, output)
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(COMMON) $(5) $(RESULTS)/$(3),$(SETTINGS),$(RESULTS)/$(3)))
$(RESULTS)/$(4): $(STAMPS)/$(1).sha | $(LOGS)
	@date +%s > $(LOGS)/$(basename $(4)).start
	$$(OPENROAD) $(abspath flow/$(2).tcl) > $(abspath $(LOGS))/$(basename $(4)).log 2>&1 \
	  || { tail -20 $(abspath $(LOGS))/$(basename $(4)).log; exit 1; }
	@grep -h "^CLOCK\|^FLOORPLAN\|^COLUMN\|^CHANNEL\|^REGION\|^SCAN\|^CHAIN\|^TIMING\|^CELLS" $(LOGS)/$(basename $(4)).log || true
	@echo "STAGE $(1) seconds $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(basename $(4)).start) ))"
$(1): $(RESULTS)/$(4)
endef

$(eval $(call stage,floorplan,floorplan,1_synth.v,2_floorplan.odb,flow/macros.tcl flow/pins.tcl flow/regions.tcl))
$(eval $(call stage,pdn,pdn,2_floorplan.odb,3_pdn.odb))
$(eval $(call stage,taps,taps,3_pdn.odb,4_taps.odb))
$(eval $(call stage,scan,scan_replace,4_taps.odb,5_scan.odb))
$(eval $(call stage,global,global_place,5_scan.odb,6_global.odb))
$(eval $(call stage,stitch,scan_stitch,6_global.odb,7_stitched.odb))
$(eval $(call stage,place,detail_place,7_stitched.odb,8_placed.odb))
$(eval $(call stage,repair,repair_timing,8_placed.odb,9_repaired.odb))
$(eval $(call stage,cts,clock_tree,9_repaired.odb,10_clocked.odb,flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,grt_repair,route_repair,10_clocked.odb,11_route_repaired.odb,flow/route_procs.tcl flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,grt_repair_second,route_repair_second,11_route_repaired.odb,11_route_repaired_second.odb,flow/route_procs.tcl flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,grt,global_route,11_route_repaired_second.odb,11_global_routed.odb,flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,route,detail_route,11_global_routed.odb,12_routed.odb,flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,extract,route_extract,12_routed.odb,12_routed_rc.spef,flow/late_stages.tcl flow/late_settings.tcl))
$(eval $(call stage,eco_vt,route_eco_vt,12_routed_rc.spef,12_eco_vt.odb,flow/vt_procs.tcl flow/late_stages.tcl flow/late_settings.tcl $(RESULTS)/12_routed.odb))
$(eval $(call stage,eco,route_eco,12_eco_vt.odb,12_eco.odb,flow/route_procs.tcl flow/slew_procs.tcl flow/late_stages.tcl flow/late_settings.tcl $(RESULTS)/12_routed_rc.spef))
# The slew stage swaps the drivers of the nets nearest the slew limit on the ECO stage's extracted wires to SLVT,
# which moves no cell and no wire. Extraction rewrites the wires in memory, so it runs in a session of its own.
$(eval $(call stage,eco_rc,route_eco_rc,12_eco.odb,12_eco_rc.spef))
$(eval $(call stage,slew_vt,route_slew_vt,12_eco_rc.spef,12_slew_vt.odb,flow/vt_procs.tcl flow/slew_procs.tcl \
  flow/slew_hold_procs.tcl flow/late_stages.tcl flow/late_settings.tcl $(RESULTS)/12_eco.odb))
# The sizing stage gives the drivers of the nets still near the slew limit twice the drive, legalises those cells
# alone and routes their nets again.
$(eval $(call stage,slew_size,route_slew_size,12_slew_vt.odb,12_slew_size.odb,flow/slew_procs.tcl \
  flow/slew_hold_procs.tcl flow/late_stages.tcl flow/late_settings.tcl $(RESULTS)/12_eco_rc.spef))
# CLOSURE
# The closure stage repairs what the sizing stage leaves on its own extraction: slew by a buffer beside a register
# driver or a stronger driver elsewhere, hold at FF by an RVT buffer ahead of each endpoint below 4 ps, and
# capacitance (eco/repair.tcl, which the revisions run too). Only the new and resized cells move, and only their nets
# are routed again (eco/repair_route.tcl), with the clock nets' wires held. Run F13's sizing stage left hold -1.3 ps
# at FF on one scan input and four slew pins over 320 ps at SS.
# closure_stage(name, script, output, input files, environment)
define closure_stage
$(eval $(call stamp,$(1),$(2) $(COMMON) flow/late_stages.tcl flow/late_settings.tcl $(4),$(SETTINGS) | $(5),$(4)))
$(RESULTS)/$(3): $(STAMPS)/$(1).sha | $(LOGS)
	@date +%s > $(LOGS)/$(basename $(3)).start
	export $(5); $$(OPENROAD) $(abspath $(2)) > $(abspath $(LOGS))/$(basename $(3)).log 2>&1 \
	  || { rm -f $$@; tail -20 $(abspath $(LOGS))/$(basename $(3)).log; exit 1; }
	@grep -h "^SLEW\|^SIZE\|^REPAIR\|^VT\|^TIMING\|^CELLS" $(LOGS)/$(basename $(3)).log || true
	@echo "STAGE $(1) seconds $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(basename $(3)).start) ))"
$(1): $(RESULTS)/$(3)
endef

CLOSURE_PROCS := flow/vt_procs.tcl flow/slew_procs.tcl flow/slew_hold_procs.tcl
$(eval $(call closure_stage,closure_rc,flow/route_eco_rc.tcl,12_slew_size_rc.spef,$(RESULTS)/12_slew_size.odb,\
  RC_FROM=12_slew_size.odb RC_SPEF=12_slew_size_rc.spef))
$(eval $(call closure_stage,closure,eco/repair.tcl,12_closure_placed.odb,$(RESULTS)/12_slew_size.odb \
  $(RESULTS)/12_slew_size_rc.spef $(CLOSURE_PROCS),REPAIR_FROM=12_slew_size.odb REPAIR_SPEF=12_slew_size_rc.spef \
  REPAIR_TO=12_closure.odb))
$(eval $(call closure_stage,closure_route,eco/repair_route.tcl,12_closure.odb,$(RESULTS)/12_closure_placed.odb \
  eco/clock_wires.tcl,ROUTE_FROM=12_closure_placed.odb ROUTE_TO=12_closure.odb))

# The final stage reads the closure stage's database. FINAL_FROM can name an earlier stage's database instead.
export FINAL_FROM ?= 12_closure.odb
$(eval $(call stage,final,final,$(FINAL_FROM),final.odb,flow/late_stages.tcl flow/late_settings.tcl))

# GDS
# The platform's stream-out runs on the final DEF from the flow's own results folder, so that the technology
# file finds its LEFs where it expects them. The fakerams have no layout of their own.
$(eval $(call stamp,gds,$(RESULTS)/final.def,$(SETTINGS),$(RESULTS)/final.odb))
$(RESULTS)/final.gds: $(STAMPS)/gds.sha | $(LOGS)
	mkdir -p $(ORFS_RESULTS)
	cp $(RESULTS)/final.def $(ORFS_RESULTS)/6_final.def
	taskset -c $(CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@.tmp && mv $@.tmp $@
gds: $(RESULTS)/final.gds

# FLOORPLAN CHECK
floorplan-check: $(RESULTS)/9_repaired.odb
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $<) taskset -c $(CPUS) openroad -no_init -no_splash -exit \
	  $(abspath tests/floorplan_check.tcl)

# The bad case must fail: one mirrored macro stands upright, and its pins face away from its channel.
floorplan-check-bad: $(RESULTS)/9_repaired.odb
	mkdir -p $(BUILD)/cases
	cp $(RESULTS)/1_synth_figures.txt $(RESULTS)/scan_chains.txt $(BUILD)/cases/
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $<) BAD_ODB=$(abspath $(BUILD)/cases/bad_orientation.odb) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit $(abspath tests/cases/floorplan_bad_orientation.tcl)
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $(BUILD)/cases/bad_orientation.odb) taskset -c $(CPUS) \
	  openroad -no_init -no_splash -exit $(abspath tests/floorplan_check.tcl) > cases/bad_orientation.log 2>&1; \
	  status=$$?; grep "^FAIL" cases/bad_orientation.log; \
	  test $$status -ne 0 && grep -q "^FAIL macro_orientation" cases/bad_orientation.log \
	  && echo "floorplan check failed on the bad case, as it must"

# The second bad case swaps RVT cells to SLVT, over the share that the specification allows.
floorplan-check-bad-slvt: $(RESULTS)/9_repaired.odb
	mkdir -p $(BUILD)/cases
	cp $(RESULTS)/1_synth_figures.txt $(RESULTS)/scan_chains.txt $(BUILD)/cases/
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $<) BAD_ODB=$(abspath $(BUILD)/cases/bad_slvt.odb) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit $(abspath tests/cases/floorplan_bad_slvt.tcl)
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $(BUILD)/cases/bad_slvt.odb) taskset -c $(CPUS) \
	  openroad -no_init -no_splash -exit $(abspath tests/floorplan_check.tcl) > cases/bad_slvt.log 2>&1; \
	  status=$$?; grep "^FAIL" cases/bad_slvt.log; \
	  test $$status -ne 0 && grep -q "^FAIL slvt_share" cases/bad_slvt.log \
	  && echo "floorplan check failed on the SLVT case, as it must"

# PORT PATHS
# Every data port's worst path to its first or last register on the repaired database, at SS.
port-paths: $(RESULTS)/9_repaired.odb
	$(OPENROAD) $(abspath flow/port_paths.tcl) > $(abspath $(LOGS))/port_paths.log 2>&1 \
	  || { tail -20 $(abspath $(LOGS))/port_paths.log; exit 1; }
	sed -n '/^Generated by/,$$p' $(LOGS)/port_paths.log > $(BUILD)/port_paths.txt

# The third bad case gives the die that the floorplan would derive from a later netlist, away from the frozen one.
floorplan-check-bad-die: $(RESULTS)/9_repaired.odb
	mkdir -p $(BUILD)/cases
	cp $(RESULTS)/1_synth_figures.txt $(RESULTS)/scan_chains.txt $(BUILD)/cases/
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $<) BAD_ODB=$(abspath $(BUILD)/cases/bad_die.odb) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit $(abspath tests/cases/floorplan_bad_die.tcl)
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $(BUILD)/cases/bad_die.odb) taskset -c $(CPUS) \
	  openroad -no_init -no_splash -exit $(abspath tests/floorplan_check.tcl) > cases/bad_die.log 2>&1; \
	  status=$$?; grep "^FAIL" cases/bad_die.log; \
	  test $$status -ne 0 && grep -q "^FAIL outline_frozen" cases/bad_die.log \
	  && echo "floorplan check failed on the die case, as it must"

# LAYOUT PICTURE
# Units in colour over the placed database: the picture in runs/ is made by this target.
PYTHON_EXE ?= python3

layout-image: $(RESULTS)/9_repaired.odb
	cd $(BUILD) && LAYOUT_ODB=$(abspath $<) LAYOUT_BOXES=$(abspath $(BUILD)/layout_boxes.txt) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit $(abspath flow/layout_boxes.tcl) > $(abspath $(LOGS))/layout_image.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/layout_boxes.txt runs/layout.png

# The routed picture of a full run, from the final database, named after the run (make layout-image-final RUN=f2).
RUN ?= run
layout-image-final: $(RESULTS)/final.odb
	cd $(BUILD) && LAYOUT_ODB=$(abspath $<) LAYOUT_BOXES=$(abspath $(BUILD)/layout_boxes_final.txt) \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit $(abspath flow/layout_boxes.tcl) > $(abspath $(LOGS))/layout_image_final.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/layout_boxes_final.txt runs/$(RUN)_layout.png

# SIGNOFF AND OWN CHECKS
SIGNOFF_CONFIG := signoff/sst_lookup.toml

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci/bench

signoff-early: $(RESULTS)/9_repaired.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-ci/early

# The sign-off bench runs at the default lane count, and this one at four lanes.
bench-lanes:
	taskset -c $(CPUS) tests/lanes/run.sh 4 build/lanes4

reset-x:
	tests/reset_x/run.sh build/reset_x

reset-x-bad:
	tests/cases/reset_x_lost_reset.sh build/cases/reset_x_lost_reset

# ECO REVISIONS
# A revision is the frozen sources with its patch applied in a copy under build/eco_NAME. The patch must apply
# with no fuzz and no rejected hunk, so that a change of the base sources stops here rather than in the bench.
ECO_SOURCES := design.json rtl tb models constraints

define eco_revision
eco-$(1)-tree:
	rm -rf $(addprefix build/eco_$(1)/,$(ECO_SOURCES))
	mkdir -p build/eco_$(1)
	cp -r $(ECO_SOURCES) build/eco_$(1)/
	patch -d build/eco_$(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch --quiet < eco/$(1)/eco_$(1).patch
	python3 eco/tree_paths.py build/eco_$(1)

eco-$(1)-bench: eco-$(1)-tree
	signoff run signoff/sst_lookup_eco_$(1).toml --only lock,design,bench --out build/signoff-ci/eco_$(1)

# The four-state reset check on the revision's RTL, with the base's bench: the revisions change no port.
eco-$(1)-reset-x: eco-$(1)-tree
	tests/reset_x/run.sh build/eco_$(1)/reset_x build/eco_$(1)
endef

$(eval $(call eco_revision,a))
$(eval $(call eco_revision,b))

# VIEWS
# A revision's hand-off views come from its final database into its own views folder. Each SDC view and each
# timing model is written in a session that holds its corner alone, the model from the functional SDC view of
# that corner.
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_SCRIPTS := flow/common.tcl flow/settings.tcl
view_suffix = $(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt))
view_files = $(addprefix $(1)/sst_lookup,.gds .lef .v .spef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(call view_suffix,$(corner)).sdc)) \
  $(foreach corner,$(VIEW_CORNERS),_$(call view_suffix,$(corner)).lib))

# view_sdc(revision, results folder, views folder, constraints folder, mode, corner)
define view_sdc
$(eval $(call stamp,views_$(1)_$(5)_$(6),flow/views_sdc.tcl $(VIEW_SCRIPTS) $(4)/$(5).sdc $(2)/final.odb \
  $(3)/sst_lookup.spef,$(SETTINGS),$(2)/final.odb $(3)/sst_lookup.spef))
$(3)/sst_lookup_$(5)_$(call view_suffix,$(6)).sdc: $(STAMPS)/views_$(1)_$(5)_$(6).sha | $(LOGS)
	export VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2)/final.odb) VIEWS_SPEF=$(abspath $(3)/sst_lookup.spef) \
	  VIEWS_SDC=$(abspath $(4)/$(5).sdc) VIEWS_MODE=$(5) VIEWS_CORNER=$(6); $$(OPENROAD) $(abspath flow/views_sdc.tcl) \
	  > $(abspath $(LOGS))/views_$(1)_$(5)_$(6).log 2>&1 || { tail -20 $(abspath $(LOGS))/views_$(1)_$(5)_$(6).log; exit 1; }
	@grep -h "^ARRIVAL" $(LOGS)/views_$(1)_$(5)_$(6).log
endef

# view_model(revision, results folder, views folder, corner)
define view_model
$(eval $(call stamp,views_$(1)_$(4),flow/views_liberty.tcl $(VIEW_SCRIPTS) $(2)/final.odb $(3)/sst_lookup.spef \
  $(3)/sst_lookup_func_$(call view_suffix,$(4)).sdc,$(SETTINGS),$(3)/sst_lookup_func_$(call view_suffix,$(4)).sdc))
$(3)/sst_lookup_$(call view_suffix,$(4)).lib: $(STAMPS)/views_$(1)_$(4).sha | $(LOGS)
	export VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2)/final.odb) VIEWS_SPEF=$(abspath $(3)/sst_lookup.spef) \
	  VIEWS_CORNER=$(4); $$(OPENROAD) $(abspath flow/views_liberty.tcl) \
	  > $(abspath $(LOGS))/views_$(1)_$(4).log 2>&1 || { tail -20 $(abspath $(LOGS))/views_$(1)_$(4).log; exit 1; }
endef

# views(revision, results folder, views folder, constraints folder)
define views
$(eval $(call stamp,views_$(1)_gds,$(2)/final.gds,,$(2)/final.gds))
$(3)/sst_lookup.gds: $(STAMPS)/views_$(1)_gds.sha
	mkdir -p $(3)
	cp $(2)/final.gds $$@.tmp && mv $$@.tmp $$@

$(eval $(call stamp,views_$(1)_physical,flow/views_physical.tcl $(VIEW_SCRIPTS) $(2)/final.odb,$(SETTINGS), \
  $(2)/final.odb))
$(3)/sst_lookup.lef $(3)/sst_lookup.v &: $(STAMPS)/views_$(1)_physical.sha | $(LOGS)
	mkdir -p $(3)
	export VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2)/final.odb); $$(OPENROAD) $(abspath flow/views_physical.tcl) \
	  > $(abspath $(LOGS))/views_$(1)_physical.log 2>&1 || { tail -20 $(abspath $(LOGS))/views_$(1)_physical.log; exit 1; }

$(eval $(call stamp,views_$(1)_parasitics,flow/views_parasitics.tcl $(VIEW_SCRIPTS) $(2)/final.odb,$(SETTINGS), \
  $(2)/final.odb))
$(3)/sst_lookup.spef: $(STAMPS)/views_$(1)_parasitics.sha | $(LOGS)
	mkdir -p $(3)
	export VIEWS_DIR=$(abspath $(3)) VIEWS_ODB=$(abspath $(2)/final.odb); $$(OPENROAD) $(abspath flow/views_parasitics.tcl) \
	  > $(abspath $(LOGS))/views_$(1)_parasitics.log 2>&1 || { tail -20 $(abspath $(LOGS))/views_$(1)_parasitics.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_sdc,$(1),$(2),$(3),$(4),$(mode),$(corner)))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(1),$(2),$(3),$(corner))))

# Each view is read back in a fresh session, and the sizes are listed.
$(eval $(call stamp,views_$(1)_check,flow/views_check.tcl flow/views_gds.py $(VIEW_SCRIPTS) \
  $(call view_files,$(3)),$(SETTINGS),$(call view_files,$(3))))
$(LOGS)/views_$(1)_check.log: $(STAMPS)/views_$(1)_check.sha | $(LOGS)
	export VIEWS_DIR=$(abspath $(3)); $$(OPENROAD) $(abspath flow/views_check.tcl) > $(abspath $(LOGS))/views_$(1)_check.log.tmp \
	  2>&1 || { tail -20 $(abspath $(LOGS))/views_$(1)_check.log.tmp; exit 1; }
	$$(PYTHON_EXE) flow/views_gds.py $(3)/sst_lookup.gds >> $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call views,base,$(RESULTS),$(BUILD)/views,constraints))
$(eval $(call views,eco_a,build/eco_a/flow/results,build/eco_a/flow/views,build/eco_a/constraints))
$(eval $(call views,eco_b,build/eco_b/flow/results,build/eco_b/flow/views,build/eco_b/constraints))

views: $(LOGS)/views_base_check.log
	@grep -h "^READ\|^SIZE" $<

views-eco-a: $(LOGS)/views_eco_a_check.log
	@grep -h "^READ\|^SIZE" $<

views-eco-b: $(LOGS)/views_eco_b_check.log
	@grep -h "^READ\|^SIZE" $<

# The read-back check must fail on a SPEF that lacks one loaded net.
views-check-bad-spef: $(call view_files,$(BUILD)/views)
	tests/cases/views_spef_lost_net.sh $(BUILD)/views $(BUILD)/cases/views_lost_net
	export VIEWS_DIR=$(abspath $(BUILD)/cases/views_lost_net); $(OPENROAD) $(abspath flow/views_check.tcl) \
	  > $(abspath $(BUILD))/cases/views_lost_net.log 2>&1; \
	  status=$$?; grep "^READ spef\|^Error" $(abspath $(BUILD))/cases/views_lost_net.log; \
	  test $$status -ne 0 && grep -q "^READ spef .* with_load 1 " $(abspath $(BUILD))/cases/views_lost_net.log \
	  && echo "views check failed on the SPEF without one loaded net, as it must"

# UNIT SIZES
# Cells and flops of each unit in the synthesised netlist, as the specification's size table quotes them.
unit-sizes: $(RESULTS)/1_synth.v
	python3 flow/unit_sizes.py $< | tee $(BUILD)/unit_sizes.txt

# ECO SYNTHESIS
# The patched copy is synthesised by the base's own ORFS settings, with only its sources and SDC swapped in. The
# copy follows from the frozen sources and the patch, so those are what the stamp hashes.
ECO_SYNTH_INPUTS := $(RTL) models/*.sv constraints/*.sdc flow/config.mk flow/synth_keep_lanes.tcl flow/synth_figures.py

define eco_synth
ECO_FLOW_$(1) := build/eco_$(1)/flow
ECO_ORFS_$(1) := $(abspath build/eco_$(1)/flow/orfs)

$$(ECO_FLOW_$(1))/stamps/synth.sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(ECO_SYNTH_INPUTS) eco/$(1)/eco_$(1).patch; echo '$(SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-$(1)-synth: inputs changed"; fi

$$(ECO_FLOW_$(1))/results/1_synth.v: $$(ECO_FLOW_$(1))/stamps/synth.sha
	$(MAKE) eco-$(1)-tree
	rm -rf $$(ECO_ORFS_$(1))
	mkdir -p $$(ECO_FLOW_$(1))/results $$(ECO_FLOW_$(1))/logs
	taskset -c $(CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$$(ECO_ORFS_$(1)) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' \
	  VERILOG_FILES="$$$$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' build/eco_$(1)/design.json)" \
	  SDC_FILE=$(abspath build/eco_$(1)/constraints/func.sdc) synth > $$(ECO_FLOW_$(1))/logs/1_synth.log 2>&1 \
	  || { tail -20 $$(ECO_FLOW_$(1))/logs/1_synth.log; exit 1; }
	cp $$(ECO_ORFS_$(1))/reports/asap7/sst_lookup/base/synth_stat.txt $$(ECO_FLOW_$(1))/results/1_synth_stat.txt
	python3 flow/synth_figures.py $$(ECO_FLOW_$(1))/results/1_synth_stat.txt | tee $$(ECO_FLOW_$(1))/results/1_synth_figures.txt
	cp $$(ECO_ORFS_$(1))/results/asap7/sst_lookup/base/1_2_yosys.v $$@.tmp && mv $$@.tmp $$@

eco-$(1)-synth: $$(ECO_FLOW_$(1))/results/1_synth.v
endef

$(eval $(call eco_synth,a))
$(eval $(call eco_synth,b))

# ECO LAYOUT
# The patch is derived between the base's synthesis and the revision's (eco/patch.py), checked by random
# simulation of the patched base against the revision, and applied to the base database (eco/apply.tcl) in the
# database's own names. The base's synthesis with the patch in it (1_synth_patched.v) is the netlist that the
# revision's sign-off proves the layout against, because the revision's own synthesis rebuilds logic that the
# ECO leaves alone (the filter hash trees), which equiv can't decide against the base's. The revision then gets
# the base's final stage and GDS. ECO_BASE_ODB may name an earlier base database while the routed one is not
# yet built.
ECO_BASE_ODB ?= $(RESULTS)/final.odb
ECO_BASE_CHAINS ?= $(RESULTS)/scan_chains_leaf.txt
ECO_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)
ECO_SCRIPTS := eco/base_netlist.tcl eco/patch.py eco/apply.tcl eco/clock_wires.tcl $(COMMON) flow/late_stages.tcl flow/late_settings.tcl
eco_flatten = taskset -c $(CPUS) yosys -q -l $(3) -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) \
  read_verilog $(1); hierarchy -top sst_lookup; setattr -mod -unset keep_hierarchy; flatten -separator /; \
  write_json $(2)" > /dev/null

# Each stage after the patch is redone when its script, the project's common files or its input files change in
# content: extraction of the ECO route, the slew stage's flavour swaps, the repair stage (eco/repair.tcl: setup by
# flavour swaps, slew by buffers on register-driven nets and stronger drivers on the others, hold by delay cells,
# legalisation), the route of the changed nets (eco/repair_route.tcl, each detailed route in a process of its own),
# extraction of its route, the mend stage on that extraction (eco/mend.tcl: buffers on nets of the static test
# trees, scan_mode and scan_en, that are over the slew limit, a buffer halfway along any other net over it whose
# driver's pin is under half the pick, and the wires of held clock nets that overlap a cell,
# eco/clock_conflicts.tcl, freed, and in the first pass those of the nets that eco/REVISION/mend_free.txt names)
# with its route and extraction, a second pass of the repair stage and of the mend
# stage, each with its route, and the final stage with fill. The base's sizing stage is left out: the repair stage
# sizes the same drivers.
MEND_PROCS := flow/slew_procs.tcl eco/clock_wires.tcl eco/clock_conflicts.tcl
# eco_stage(revision, stage, script, output, input files, environment)
define eco_stage
$$(ECO_FLOW_$(1))/stamps/$(2).sha: FORCE $(5)
	@{ sha256sum $(3) $(COMMON) flow/late_stages.tcl flow/late_settings.tcl $(5); echo '$(SETTINGS) | $(6)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-$(1) $(2): inputs changed"; fi
$$(ECO_RESULTS_$(1))/$(4): $$(ECO_FLOW_$(1))/stamps/$(2).sha
	@date +%s > $$(ECO_LOGS_$(1))/$(2).start
	$(if $(6),export $(6);) $$(ECO_OPENROAD_$(1)) $(abspath $(3)) > $$(ECO_LOGS_$(1))/$(basename $(4)).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(ECO_LOGS_$(1))/$(basename $(4)).log; exit 1; }
	@grep -h "^SLEW\|^SIZE\|^REPAIR\|^VT\|^TIMING\|^CELLS" $$(ECO_LOGS_$(1))/$(basename $(4)).log || true
	@echo "STAGE eco-$(1) $(2) seconds $$$$(( $$$$(date +%s) - $$$$(cat $$(ECO_LOGS_$(1))/$(2).start) ))"
endef

define eco_layout
ECO_RESULTS_$(1) := build/eco_$(1)/flow/results
ECO_LOGS_$(1) := $(abspath build/eco_$(1)/flow/logs)
ECO_OUT_$(1) := $(abspath build/eco_$(1)/flow/results)
ECO_OPENROAD_$(1) = cd build/eco_$(1)/flow && RESULTS_DIR=$(abspath build/eco_$(1)/flow/results) THREADS=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) taskset -c $(CPUS) \
  openroad -no_init -no_splash -exit

$$(ECO_FLOW_$(1))/stamps/patch.sha: FORCE $$(ECO_RESULTS_$(1))/1_synth.v $(RESULTS)/1_synth.v
	@{ sha256sum $(ECO_BASE_ODB) $(ECO_BASE_CHAINS) $(RESULTS)/1_synth.v $$(ECO_RESULTS_$(1))/1_synth.v $(ECO_SCRIPTS); \
	  echo '$(SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-$(1)-patch: inputs changed"; fi

$$(ECO_RESULTS_$(1))/12_eco.odb: $$(ECO_FLOW_$(1))/stamps/patch.sha
	export ECO_BASE_NETLIST=$$(ECO_OUT_$(1))/eco_base_netlist.txt; $$(ECO_OPENROAD_$(1)) \
	  $(abspath eco/base_netlist.tcl) > $$(ECO_LOGS_$(1))/eco_base_netlist.log 2>&1 \
	  || { tail -20 $$(ECO_LOGS_$(1))/eco_base_netlist.log; exit 1; }
	$$(call eco_flatten,$(RESULTS)/1_synth.v,$$(ECO_RESULTS_$(1))/base_synth_flat.json,$$(ECO_LOGS_$(1))/base_synth_flat.log)
	$$(call eco_flatten,$$(ECO_RESULTS_$(1))/1_synth.v,$$(ECO_RESULTS_$(1))/1_synth_flat.json,$$(ECO_LOGS_$(1))/1_synth_flat.log)
	taskset -c $(CPUS) python3 eco/patch.py --prefix eco_$(1) $$(ECO_RESULTS_$(1))/eco_base_netlist.txt \
	  $$(ECO_RESULTS_$(1))/base_synth_flat.json $$(ECO_RESULTS_$(1))/1_synth_flat.json \
	  $$(ECO_RESULTS_$(1))/1_synth_patched.v $$(ECO_RESULTS_$(1))/eco_patch.txt > $$(ECO_LOGS_$(1))/eco_patch.log 2>&1 \
	  || { tail -20 $$(ECO_LOGS_$(1))/eco_patch.log; exit 1; }
	@grep -h "^ECO check\|^ECO endpoints\|^ECO cells" $$(ECO_LOGS_$(1))/eco_patch.log
	export ECO_PATCH=$$(ECO_OUT_$(1))/eco_patch.txt ECO_BASE_CHAINS=$(abspath $(ECO_BASE_CHAINS)); \
	  $$(ECO_OPENROAD_$(1)) $(abspath eco/apply.tcl) > $$(ECO_LOGS_$(1))/12_eco.log 2>&1 \
	  || { tail -20 $$(ECO_LOGS_$(1))/12_eco.log; exit 1; }
	@grep -h "^ECO\|^TIMING\|^CELLS" $$(ECO_LOGS_$(1))/12_eco.log

# The stream-out runs in the revision's own ORFS folder, as the base's gds rule does in its own.
$$(ECO_RESULTS_$(1))/final.gds: $$(ECO_RESULTS_$(1))/final.odb
	mkdir -p $$(ECO_ORFS_$(1))/results/asap7/sst_lookup/base
	cp $$(ECO_RESULTS_$(1))/final.def $$(ECO_ORFS_$(1))/results/asap7/sst_lookup/base/6_final.def
	taskset -c $(CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$$(ECO_ORFS_$(1)) NUM_CORES=$(THREADS) GDS_ALLOW_EMPTY='fake.*' do-gds > $$(ECO_LOGS_$(1))/gds.log 2>&1 \
	  || { tail -20 $$(ECO_LOGS_$(1))/gds.log; exit 1; }
	cp $$(ECO_ORFS_$(1))/results/asap7/sst_lookup/base/6_final.gds $$@.tmp && mv $$@.tmp $$@

eco-$(1)-patch: $$(ECO_RESULTS_$(1))/12_eco.odb
eco-$(1)-layout: $$(ECO_RESULTS_$(1))/final.gds

# The revision's chains, with its new flops, shift through its own final netlist.
eco-$(1)-scan-shift: $$(ECO_RESULTS_$(1))/final.odb
	taskset -c $(CPUS) tests/scan_shift/run.sh $$(ECO_RESULTS_$(1))/final.v $$(ECO_RESULTS_$(1))/scan_chains_leaf.txt \
	  build/eco_$(1)/flow/scan_shift

eco-$(1)-signoff: $$(ECO_RESULTS_$(1))/final.gds
	signoff run signoff/sst_lookup_eco_$(1).toml -j $(THREADS) --record
endef

$(eval $(call eco_layout,a))
$(eval $(call eco_layout,b))

# The stages after the patch, for each revision.
define eco_stages
$(call eco_stage,$(1),eco_rc,flow/route_eco_rc.tcl,12_eco_rc.spef,build/eco_$(1)/flow/results/12_eco.odb,)
$(call eco_stage,$(1),slew_vt,flow/route_slew_vt.tcl,12_slew_vt.odb,build/eco_$(1)/flow/results/12_eco.odb build/eco_$(1)/flow/results/12_eco_rc.spef \
  flow/vt_procs.tcl flow/slew_procs.tcl flow/slew_hold_procs.tcl,)
$(call eco_stage,$(1),repair,eco/repair.tcl,12_repair_placed.odb,build/eco_$(1)/flow/results/12_slew_vt.odb build/eco_$(1)/flow/results/12_eco_rc.spef flow/vt_procs.tcl \
  flow/slew_procs.tcl flow/slew_hold_procs.tcl,)
$(call eco_stage,$(1),repair_route,eco/repair_route.tcl,12_repair.odb,build/eco_$(1)/flow/results/12_repair_placed.odb eco/clock_wires.tcl,ROUTE_FROM=12_repair_placed.odb ROUTE_TO=12_repair.odb)
$(call eco_stage,$(1),repair_rc,flow/route_eco_rc.tcl,12_repair_rc.spef,build/eco_$(1)/flow/results/12_repair.odb,RC_FROM=12_repair.odb RC_SPEF=12_repair_rc.spef)
$(call eco_stage,$(1),mend,eco/mend.tcl,12_mend_placed.odb,build/eco_$(1)/flow/results/12_repair.odb \
  build/eco_$(1)/flow/results/12_repair_rc.spef $(MEND_PROCS) eco/$(1)/mend_free.txt,MEND_FROM=12_repair.odb MEND_SPEF=12_repair_rc.spef MEND_TO=12_mend.odb MEND_FREE=$(abspath eco/$(1)/mend_free.txt))
$(call eco_stage,$(1),mend_route,eco/repair_route.tcl,12_mend.odb,build/eco_$(1)/flow/results/12_mend_placed.odb eco/clock_wires.tcl,ROUTE_FROM=12_mend_placed.odb ROUTE_TO=12_mend.odb)
$(call eco_stage,$(1),mend_rc,flow/route_eco_rc.tcl,12_mend_rc.spef,build/eco_$(1)/flow/results/12_mend.odb,RC_FROM=12_mend.odb RC_SPEF=12_mend_rc.spef)
$(call eco_stage,$(1),repair_second,eco/repair.tcl,12_repair_second_placed.odb,build/eco_$(1)/flow/results/12_mend.odb \
  build/eco_$(1)/flow/results/12_mend_rc.spef flow/vt_procs.tcl flow/slew_procs.tcl flow/slew_hold_procs.tcl,REPAIR_FROM=12_mend.odb REPAIR_SPEF=12_mend_rc.spef REPAIR_TO=12_repair_second.odb)
$(call eco_stage,$(1),repair_second_route,eco/repair_route.tcl,12_repair_second.odb,build/eco_$(1)/flow/results/12_repair_second_placed.odb eco/clock_wires.tcl,ROUTE_FROM=12_repair_second_placed.odb ROUTE_TO=12_repair_second.odb)
$(call eco_stage,$(1),repair_second_rc,flow/route_eco_rc.tcl,12_repair_second_rc.spef,build/eco_$(1)/flow/results/12_repair_second.odb,RC_FROM=12_repair_second.odb RC_SPEF=12_repair_second_rc.spef)
$(call eco_stage,$(1),mend_second,eco/mend.tcl,12_mend_second_placed.odb,build/eco_$(1)/flow/results/12_repair_second.odb \
  build/eco_$(1)/flow/results/12_repair_second_rc.spef $(MEND_PROCS),MEND_FROM=12_repair_second.odb MEND_SPEF=12_repair_second_rc.spef MEND_TO=12_mend_second.odb)
$(call eco_stage,$(1),mend_second_route,eco/repair_route.tcl,12_mend_second.odb,build/eco_$(1)/flow/results/12_mend_second_placed.odb eco/clock_wires.tcl,ROUTE_FROM=12_mend_second_placed.odb ROUTE_TO=12_mend_second.odb)
$(call eco_stage,$(1),final,flow/final.tcl,final.odb,build/eco_$(1)/flow/results/12_mend_second.odb,FINAL_FROM=12_mend_second.odb)
endef

$(foreach revision,a b,$(eval $(call eco_stages,$(revision))))

# POWER SOURCES
# signoff/power_sources.toml is generated from the power grid and committed. The check target fails when the
# committed file no longer matches the grid.
SOURCES_ENV = ASAP7_USE_VT='$(ASAP7_USE_VT)' FLOW_HOME=$(FLOW_HOME)

power-sources: $(RESULTS)/3_pdn.odb
	export SOURCES_FILE=$(abspath signoff/power_sources.toml); $(OPENROAD) $(abspath flow/power_sources.tcl) \
	  > $(abspath $(LOGS))/power_sources.log 2>&1 || { tail -5 $(abspath $(LOGS))/power_sources.log; exit 1; }

power-sources-check: $(RESULTS)/3_pdn.odb
	export SOURCES_FILE=$(abspath $(BUILD))/power_sources.toml; $(OPENROAD) $(abspath flow/power_sources.tcl) \
	  > $(abspath $(LOGS))/power_sources.log 2>&1 || { tail -5 $(abspath $(LOGS))/power_sources.log; exit 1; }
	diff -u signoff/power_sources.toml $(BUILD)/power_sources.toml

# FULL SIGN-OFF
# The layout checks and the project's own scripts run on the final database. The design is flat, so there is
# no timing across a hierarchy to judge.
floorplan-check-final: $(RESULTS)/final.odb
	cd $(BUILD) && FLOORPLAN_ODB=$(abspath $<) CHAIN_FILE=$(abspath $(RESULTS))/scan_chains_leaf.txt taskset -c $(CPUS) \
	  openroad -no_init -no_splash -exit $(abspath tests/floorplan_check.tcl) > $(abspath $(LOGS))/floorplan_check_final.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL" $(abspath $(LOGS))/floorplan_check_final.log; exit $$status

# SCAN SHIFT
scan-shift: $(RESULTS)/final.odb
	taskset -c $(CPUS) tests/scan_shift/run.sh $(RESULTS)/final.v $(RESULTS)/scan_chains_leaf.txt $(BUILD)/scan_shift

# The bad case must fail: flops 100 and 101 of chain 5 trade places in a copy of the chain file.
scan-shift-bad: $(RESULTS)/final.odb
	taskset -c $(CPUS) tests/cases/scan_shift_bad_chain.sh $(RESULTS)/final.v $(RESULTS)/scan_chains_leaf.txt \
	  $(BUILD)/cases/scan_shift_bad_chain

signoff-full: $(RESULTS)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

signoff: views views-check-bad-spef signoff-full power-sources-check floorplan-check-final scan-shift scan-shift-bad reset-x reset-x-bad bench-lanes \
  eco-a-signoff eco-b-signoff views-eco-a views-eco-b eco-a-scan-shift eco-b-scan-shift eco-a-reset-x eco-b-reset-x

ci: signoff-bench eco-a-bench eco-b-bench reset-x reset-x-bad floorplan-check-bad floorplan-check-bad-slvt floorplan-check-bad-die floorplan-check signoff-early

clean:
	rm -rf $(BUILD)

FORCE:
