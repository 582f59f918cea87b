# ============================================================================
# engine.mk : engine flow from RTL to the placed database
# ============================================================================

export ENGINE_BUILD ?= build/engine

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
        engine-place engine-report engine-check engine-early engine-ci

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
engine-synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(wildcard rtl/*.sv) flow/engine/config.mk $(ENGINE_SDC)
	mkdir -p $(ENGINE_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	    WORK_HOME=$(CURDIR)/$(ENGINE_ORFS) NUM_CORES=$(ENGINE_THREADS) \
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

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_NETLIST) flow/engine/floorplan.tcl $(ENGINE_SCRIPTS)
	$(call engine_stage,floorplan)

$(ENGINE_BUILD)/scan.odb: $(ENGINE_BUILD)/floorplan.odb flow/engine/scan_replace.tcl
	$(call engine_stage,scan_replace)

$(ENGINE_BUILD)/pdn.odb: $(ENGINE_BUILD)/scan.odb flow/engine/pdn.tcl
	$(call engine_stage,pdn)

$(ENGINE_BUILD)/global_place.odb: $(ENGINE_BUILD)/pdn.odb flow/engine/global_place.tcl flow/engine/scan_stitch.tcl $(ENGINE_SDC)
	$(call engine_stage,global_place)

$(ENGINE_BUILD)/placed.odb: $(ENGINE_BUILD)/global_place.odb flow/engine/place.tcl
	$(call engine_stage,place)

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
