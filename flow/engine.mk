# ============================================================================
# engine.mk : engine flow from RTL to the placed database
# ============================================================================

export ENGINE_BUILD ?= build/engine

# Release 1.2 synthesizes its own patched copy of the RTL and reads its
# floorplan from release 1.1's start file. The defaults build release 1.0.
ENGINE_RTL              ?= rtl
ENGINE_FLOORPLAN        ?= floorplan
export ENGINE_START_DEF ?=

ENGINE_ORFS     = $(ENGINE_BUILD)/orfs
ENGINE_NETLIST  = $(ENGINE_ORFS)/results/asap7/spgemm_engine/base/1_2_yosys.v
ENGINE_SCRIPTS  = flow/engine/settings.tcl flow/engine/timing.tcl
ENGINE_SDC      = constraints/spgemm_engine.func.sdc constraints/spgemm_engine.shift.sdc
ENGINE_THREADS  = 4
ENGINE_OPENROAD = openroad -exit -no_init -threads $(ENGINE_THREADS)

# A stage writes its log under logs/ and shows the end of it on a failure.
engine_stage = mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports && \
    $(2) $(ENGINE_OPENROAD) flow/engine/$(1).tcl > $(ENGINE_BUILD)/logs/$(1).log 2>&1 || \
    { tail -40 $(ENGINE_BUILD)/logs/$(1).log; exit 1; }

# The platform sets its own list, so the flop without a scan twin is barred
# on the command line.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: engine-synth engine-floorplan engine-scan engine-pdn engine-global-place \
        engine-place engine-report engine-check engine-early engine-ci \
        engine-cts engine-global-route engine-route engine-final engine-signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
engine-synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(wildcard $(ENGINE_RTL)/*.sv) flow/engine/config.mk $(ENGINE_SDC)
	mkdir -p $(ENGINE_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	    WORK_HOME=$(CURDIR)/$(ENGINE_ORFS) NUM_CORES=$(ENGINE_THREADS) \
	    $(if $(filter-out rtl,$(ENGINE_RTL)),ENGINE_SOURCES="$$(ls $(CURDIR)/$(ENGINE_RTL)/*.sv | sort | tr '\n' ' ')") \
	    DONT_USE_CELLS="$(ENGINE_DONT_USE)" synth > $(ENGINE_BUILD)/logs/synth.log 2>&1 || \
	    { tail -40 $(ENGINE_BUILD)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------
engine-floorplan:    $(ENGINE_BUILD)/floorplan.odb
engine-scan:         $(ENGINE_BUILD)/scan.odb
engine-pdn:          $(ENGINE_BUILD)/pdn.odb
engine-global-place: $(ENGINE_BUILD)/global_place.odb
engine-place:        $(ENGINE_BUILD)/placed.odb

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_NETLIST) flow/engine/$(ENGINE_FLOORPLAN).tcl $(ENGINE_SCRIPTS)
	$(call engine_stage,$(ENGINE_FLOORPLAN))

$(ENGINE_BUILD)/scan.odb: $(ENGINE_BUILD)/floorplan.odb flow/engine/scan_replace.tcl
	$(call engine_stage,scan_replace)

$(ENGINE_BUILD)/pdn.odb: $(ENGINE_BUILD)/scan.odb flow/engine/pdn.tcl
	$(call engine_stage,pdn)

$(ENGINE_BUILD)/global_place.odb: $(ENGINE_BUILD)/pdn.odb flow/engine/global_place.tcl flow/engine/scan_stitch.tcl $(ENGINE_SDC)
	$(call engine_stage,global_place)

$(ENGINE_BUILD)/placed.odb: $(ENGINE_BUILD)/global_place.odb flow/engine/place.tcl flow/spare/spares.tcl flow/spare/leaves.tcl
	$(call engine_stage,place)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# The stages after placement time both corners and run on 8 threads.
ENGINE_ROUTE_THREADS  = 8
ENGINE_ROUTE_OPENROAD = openroad -exit -no_init -threads $(ENGINE_ROUTE_THREADS)
ENGINE_CORNERS        = flow/engine/settings.tcl flow/engine/corners.tcl $(ENGINE_SDC)

engine_route_stage = mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports && \
    $(ENGINE_ROUTE_OPENROAD) flow/engine/$(1).tcl > $(ENGINE_BUILD)/logs/$(1).log 2>&1 || \
    { tail -40 $(ENGINE_BUILD)/logs/$(1).log; exit 1; }

engine-cts:          $(ENGINE_BUILD)/cts.odb
engine-global-route: $(ENGINE_BUILD)/global_route.odb
engine-route:        $(ENGINE_BUILD)/routed.odb
engine-final:        $(ENGINE_BUILD)/final.gds runs/images/engine_routed.png

$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/placed.odb flow/engine/cts.tcl flow/engine/clock_plan.tcl $(ENGINE_CORNERS)
	$(call engine_route_stage,cts)

$(ENGINE_BUILD)/global_route.odb: $(ENGINE_BUILD)/cts.odb flow/engine/global_route.tcl $(ENGINE_CORNERS)
	$(call engine_route_stage,global_route)

# The router gives the same layout on any thread count (run T1), so the
# detailed route may take more threads than the stages that repair.
ENGINE_DRT_THREADS ?= $(ENGINE_ROUTE_THREADS)

$(ENGINE_BUILD)/routed.odb: $(ENGINE_BUILD)/global_route.odb flow/engine/route.tcl
	$(subst -threads $(ENGINE_ROUTE_THREADS),-threads $(ENGINE_DRT_THREADS),$(call engine_route_stage,route))

# Release 1.2 puts hold buffers in on the routed engine (hold_eco.tcl)
# and finishes from that database (ENGINE_FINISH_FROM=routed_hold). The
# stage exits with 2 while DRT-1231 names nets that must lose their wires
# too, and is then run again.
ENGINE_FINISH_FROM ?= routed
export ENGINE_FINISH_FROM

$(ENGINE_BUILD)/routed_hold.odb: $(ENGINE_BUILD)/routed.odb flow/engine/hold_eco.tcl $(ENGINE_CORNERS)
	mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports
	rm -f $(ENGINE_BUILD)/logs/hold_eco.log $(ENGINE_BUILD)/reports/hold_eco_access.txt
	ENGINE_HOLD_ECO_STEP=plan $(ENGINE_ROUTE_OPENROAD) flow/engine/hold_eco.tcl > $(ENGINE_BUILD)/logs/hold_eco_plan.log 2>&1 || \
	    { tail -40 $(ENGINE_BUILD)/logs/hold_eco_plan.log; exit 1; }
	for attempt in 1 2 3 4; do \
	    ENGINE_HOLD_ECO_STEP=apply ENGINE_HOLD_ECO_LOG=$(ENGINE_BUILD)/logs/hold_eco.log \
	        $(ENGINE_ROUTE_OPENROAD) flow/engine/hold_eco.tcl >> $(ENGINE_BUILD)/logs/hold_eco.log 2>&1; status=$$?; \
	    [ $$status -eq 2 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -40 $(ENGINE_BUILD)/logs/hold_eco.log; exit 1; }

# A first session lists the hold swaps that the second applies.
$(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.def &: $(ENGINE_BUILD)/$(ENGINE_FINISH_FROM).odb flow/engine/finish.tcl \
                                                      $(ENGINE_CORNERS)
	mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports
	ENGINE_HOLD_PASS=1 $(ENGINE_ROUTE_OPENROAD) flow/engine/finish.tcl > $(ENGINE_BUILD)/logs/finish_hold.log 2>&1 || \
	    { tail -40 $(ENGINE_BUILD)/logs/finish_hold.log; exit 1; }
	$(call engine_route_stage,finish)

# The LEF paths in the layer technology count from the DEF's folder, and
# the fakeram and fakeregfile cells have no layout.
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENGINE_LEFS     = $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(foreach macro,fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64,$(ENGINE_PLATFORM)/lef/$(macro).lef)
ENGINE_GDS      = $(foreach flavour,L R SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt --output $(ENGINE_BUILD)/klayout.lyt \
	    --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=spgemm_engine \
	    -rd in_def=$(ENGINE_BUILD)/final.def -rd in_files="$(ENGINE_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_BUILD)/logs/gds.log 2>&1 || \
	    { tail -40 $(ENGINE_BUILD)/logs/gds.log; exit 1; }

runs/images/engine_routed.png: $(ENGINE_BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	    $(ENGINE_ROUTE_OPENROAD) flow/picture.tcl > $(ENGINE_BUILD)/logs/picture.log 2>&1

engine-signoff: $(ENGINE_BUILD)/final.gds
	signoff run signoff/spgemm_engine.toml -j $(ENGINE_ROUTE_THREADS) --out build/signoff/spgemm_engine

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
# ENGINE_STAGE picks the database: placed by default, global_place in CI.
# The picture needs the GUI's renderer, which runs offscreen without a
# display.
ENGINE_STAGE ?= placed

engine-report: $(ENGINE_BUILD)/$(ENGINE_STAGE).odb
	$(call engine_stage,report,QT_QPA_PLATFORM=offscreen ENGINE_STAGE=$(ENGINE_STAGE))

engine-check: $(ENGINE_BUILD)/$(ENGINE_STAGE).odb
	ENGINE_DB=$(ENGINE_BUILD)/scan.odb $(ENGINE_OPENROAD) scripts/check_floorplan.tcl
	ENGINE_DB=$(ENGINE_BUILD)/$(ENGINE_STAGE).odb $(ENGINE_OPENROAD) scripts/check_floorplan.tcl

engine-early: $(ENGINE_BUILD)/$(ENGINE_STAGE).odb
	signoff run signoff/spgemm_engine.toml -j $(ENGINE_THREADS) --out $(ENGINE_BUILD)/signoff_early \
	    --early $(ENGINE_BUILD)/$(ENGINE_STAGE).odb

# CI stops after global placement.
engine-ci:
	$(MAKE) -f flow/engine.mk ENGINE_STAGE=global_place engine-report engine-check engine-early
