# ============================================================================
# spare.mk : spare-cell islands on the released engine and cluster
# ============================================================================

SPARE_BUILD           ?= build/spare
SPARE_ENGINE          ?= $(SPARE_BUILD)/engine
SPARE_CLUSTER         ?= $(SPARE_BUILD)/cluster
SPARE_CORES           ?= 0-7
SPARE_ENGINE_THREADS  ?= 8
SPARE_CLUSTER_THREADS ?= 4
SPARE_SIGNOFF_THREADS ?= 8
SPARE_SIGNOFF_FLAGS   ?=

# The released databases with the late change are read, never remade here,
# so they are named in the recipes rather than as prerequisites.
SPARE_ENGINE_START    ?= build/eco/engine/final.odb
SPARE_CLUSTER_START   ?= build/eco/cluster/final.odb
SPARE_RELEASED_LEF    ?= build/eco/engine/views/spgemm_engine.lef
SPARE_CLUSTER_LEF     ?= build/cluster/engine/spgemm_engine.lef

SPARE_VIEWS           = $(SPARE_ENGINE)/views
SPARE_ENGINE_SPEF    ?= build/signoff/spgemm_engine_spare/parasitics/%.spef

spare_openroad = taskset -c $(SPARE_CORES) openroad -exit -no_init -threads $(1)

# One step of flow/spare/spares.tcl: level, folder, step, threads, start
spare_step = mkdir -p $(2)/logs && \
    SPARE_LEVEL=$(1) SPARE_BUILD=$(2) SPARE_STEP=$(3) SPARE_START=$(5) $(6) \
    $(call spare_openroad,$(4)) flow/spare/spares.tcl > $(2)/logs/spare_$(3).log 2>&1 || \
    { tail -40 $(2)/logs/spare_$(3).log; exit 1; }

# Exit code 2 of the route step asks for another attempt with the nets of
# pins left without access points unrouted too.
spare_route = mkdir -p $(2)/logs && \
    for attempt in 1 2 3 4 5 6; do \
        SPARE_LEVEL=$(1) SPARE_BUILD=$(2) SPARE_STEP=route SPARE_ROUTE_LOG=$(2)/logs/spare_route.log \
            $(call spare_openroad,$(3)) flow/spare/spares.tcl > $(2)/logs/spare_route.log 2>&1; \
        status=$$?; cp $(2)/logs/spare_route.log $(2)/logs/spare_route_$$attempt.log; \
        [ $$status -eq 2 ] || break; \
    done; \
    [ $$status -eq 0 ] || { tail -40 $(2)/logs/spare_route.log; exit 1; }

spare_require = @for file in $(1); do \
    test -e $$file || { echo "missing $$file: build the release first"; exit 1; }; done

.PHONY: spare-engine spare-engine-views spare-cluster spare-check spare-check-engine spare-check-cluster \
        spare-engine-signoff spare-cluster-signoff

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
$(SPARE_ENGINE)/global_route.odb: flow/spare/spares.tcl flow/spare/leaves.tcl flow/engine/settings.tcl
	$(call spare_require,$(SPARE_ENGINE_START))
	$(call spare_step,engine,$(SPARE_ENGINE),place,$(SPARE_ENGINE_THREADS),$(SPARE_ENGINE_START))

$(SPARE_ENGINE)/routed.odb: $(SPARE_ENGINE)/global_route.odb
	$(call spare_route,engine,$(SPARE_ENGINE),$(SPARE_ENGINE_THREADS))

$(SPARE_ENGINE)/final.odb $(SPARE_ENGINE)/final.def &: $(SPARE_ENGINE)/routed.odb flow/engine/corners.tcl
	$(call spare_step,engine,$(SPARE_ENGINE),finish,$(SPARE_ENGINE_THREADS),$(SPARE_ENGINE_START))

# Streamed as the released engine's, from the DEF in its own folder
$(SPARE_ENGINE)/final.gds: $(SPARE_ENGINE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt --output $(SPARE_ENGINE)/klayout.lyt \
	    --lef-files $(ENGINE_LEFS) --reference-dir $(SPARE_ENGINE)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(SPARE_CORES) klayout -zz -rd design_name=spgemm_engine \
	    -rd in_def=$(SPARE_ENGINE)/final.def -rd in_files="$(ENGINE_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(SPARE_ENGINE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SPARE_ENGINE)/logs/gds.log 2>&1 || \
	    { tail -40 $(SPARE_ENGINE)/logs/gds.log; exit 1; }

spare-engine: $(SPARE_ENGINE)/final.gds

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
# One corner a session, on the SPEF of the spare engine's own sign-off run.
# The cluster holds the released abstract, so the LEF must be the same text.
$(SPARE_VIEWS)/spgemm_engine_%.lib: $(SPARE_ENGINE)/final.odb flow/cluster/abstract.tcl flow/cluster/engine_view.sdc
	$(call spare_require,$(subst %,$*,$(SPARE_ENGINE_SPEF)))
	mkdir -p $(SPARE_VIEWS) $(SPARE_ENGINE)/logs
	ENGINE_DATABASE=$(SPARE_ENGINE)/final.odb ABSTRACT_CORNER=$* ABSTRACT_DIR=$(SPARE_VIEWS) \
	    ENGINE_SPEF=$(SPARE_ENGINE_SPEF) \
	    $(call spare_openroad,$(SPARE_ENGINE_THREADS)) flow/cluster/abstract.tcl > $(SPARE_ENGINE)/logs/views_$*.log 2>&1 || \
	    { tail -40 $(SPARE_ENGINE)/logs/views_$*.log; exit 1; }
	! grep -q 'Output status\[6\] is tied' $(SPARE_ENGINE)/logs/views_$*.log || \
	    { echo "status[6] has no register arc in the $* view"; exit 1; }

spare-engine-views: $(foreach corner,SS TT FF,$(SPARE_VIEWS)/spgemm_engine_$(corner).lib)
	cmp -s $(SPARE_VIEWS)/spgemm_engine.lef $(SPARE_RELEASED_LEF) || \
	    { echo "the spare engine's LEF differs from the released $(SPARE_RELEASED_LEF)"; exit 1; }

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# The top is timed on the spare engine's views in its finish step.
SPARE_CLUSTER_ENV = SPARE_ENGINE_VIEWS=$(SPARE_VIEWS)

$(SPARE_CLUSTER)/global_route.odb: flow/spare/spares.tcl flow/spare/leaves.tcl flow/cluster/settings.tcl
	$(call spare_require,$(SPARE_CLUSTER_START) $(SPARE_CLUSTER_LEF))
	$(call spare_step,cluster,$(SPARE_CLUSTER),place,$(SPARE_CLUSTER_THREADS),$(SPARE_CLUSTER_START))

$(SPARE_CLUSTER)/routed.odb: $(SPARE_CLUSTER)/global_route.odb
	$(call spare_route,cluster,$(SPARE_CLUSTER),$(SPARE_CLUSTER_THREADS))

$(SPARE_CLUSTER)/final.odb $(SPARE_CLUSTER)/final.def &: $(SPARE_CLUSTER)/routed.odb \
        $(SPARE_VIEWS)/spgemm_engine_SS.lib $(SPARE_VIEWS)/spgemm_engine_FF.lib \
        flow/cluster/timing.tcl flow/cluster/summary.tcl
	cmp -s $(SPARE_VIEWS)/spgemm_engine.lef $(SPARE_CLUSTER_LEF) || \
	    { echo "the spare engine's LEF differs from the one in the released cluster"; exit 1; }
	$(call spare_step,cluster,$(SPARE_CLUSTER),finish,$(SPARE_CLUSTER_THREADS),$(SPARE_CLUSTER_START),$(SPARE_CLUSTER_ENV))

# The top's cells and wires from the DEF, the four engines from the spare
# engine's GDS
$(SPARE_CLUSTER)/final.gds: $(SPARE_CLUSTER)/final.def $(SPARE_ENGINE)/final.gds flow/cluster/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(SPARE_CLUSTER)/klayout.lyt \
	    --lef-files $(abspath $(CELL_LEFS) $(SPARE_VIEWS)/spgemm_engine.lef) --reference-dir $(abspath $(SPARE_CLUSTER))
	taskset -c $(SPARE_CORES) klayout -zz -rd design_name=spgemm_cluster -rd in_def=$(SPARE_CLUSTER)/final.def \
	    -rd in_files="$(CELL_GDS) $(SPARE_ENGINE)/final.gds" -rd tech_file=$(SPARE_CLUSTER)/klayout.lyt \
	    -rd out_file=$@ -r flow/cluster/stream.py > $(SPARE_CLUSTER)/logs/stream.log 2>&1 || \
	    { tail -40 $(SPARE_CLUSTER)/logs/stream.log; exit 1; }

spare-cluster: $(SPARE_CLUSTER)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Register distance bounds of the specification's spare-cell section, in um
SPARE_BOUND_engine     ?= 30
SPARE_BOUND_cluster    ?= 40
SPARE_CHECK_LEVELS     ?= engine cluster
SPARE_CHECK_engine_DB  ?= $(SPARE_ENGINE)/final.odb
SPARE_CHECK_cluster_DB ?= $(SPARE_CLUSTER)/final.odb

spare_check = SPARE_CHECK_LEVEL=$(1) SPARE_CHECK_DB=$(2) SPARE_CHECK_BOUND=$(SPARE_BOUND_$(1)) \
    $(if $(3),SPARE_CHECK_CSV=$(3)) $(call spare_openroad,1) scripts/spare_check.tcl

spare-check: $(foreach level,$(SPARE_CHECK_LEVELS),spare-check-$(level))

spare-check-engine spare-check-cluster: spare-check-%:
	$(call spare_check,$*,$(SPARE_CHECK_$*_DB))

# The island tables in doc/ are written by the same check.
doc/engine_spares.csv doc/cluster_spares.csv: doc/%_spares.csv: $(SPARE_BUILD)/%/final.odb scripts/spare_check.tcl
	$(call spare_check,$*,$<,$@)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both configurations read the late change's patched sources, which the
# release build writes under build/eco and this file does not remake. The
# record check compares with the configuration's rows in runs/signoff.csv,
# which a run with SPARE_SIGNOFF_FLAGS=--record writes.
spare-engine-signoff: $(SPARE_ENGINE)/final.gds
	$(call spare_require,build/eco/src/rtl build/eco/engine/synth/results/asap7/spgemm_engine/base/1_2_yosys.v)
	taskset -c $(SPARE_CORES) signoff run signoff/spgemm_engine_spare.toml -j $(SPARE_SIGNOFF_THREADS) \
	    --out build/signoff/spgemm_engine_spare $(SPARE_SIGNOFF_FLAGS)

spare-cluster-signoff: $(SPARE_CLUSTER)/final.gds spare-engine-views
	$(call spare_require,build/eco/src/rtl build/cluster/synth/1_2_yosys.v)
	taskset -c $(SPARE_CORES) signoff run signoff/spgemm_cluster_spare.toml -j $(SPARE_SIGNOFF_THREADS) \
	    --out build/signoff/spgemm_cluster_spare $(SPARE_SIGNOFF_FLAGS)
