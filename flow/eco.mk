# ============================================================================
# eco.mk : late change on the closed engine and cluster databases
# ============================================================================

ECO_BUILD        ?= build/eco
ECO_ENGINE       ?= $(ECO_BUILD)/engine
ECO_CLUSTER      ?= $(ECO_BUILD)/cluster
ECO_SRC          ?= $(ECO_ENGINE)/src
ECO_CORES        ?= 4-11
ECO_THREADS      ?= 8
ECO_OPENROAD      = taskset -c $(ECO_CORES) openroad -exit -no_init -threads $(ECO_THREADS)

# The closed databases and the frozen netlist are read, never remade here:
# they are named in the recipes rather than as prerequisites, because make
# would otherwise rebuild the whole flow on a fresh checkout.
ECO_ENGINE_START  ?= build/engine/final.odb
ECO_FROZEN_SYNTH  ?= build/engine/orfs/results/asap7/spgemm_engine/base/1_2_yosys.v
ECO_CLUSTER_START ?= build/cluster/final.odb

ECO_SYNTH         = $(ECO_ENGINE)/synth/results/asap7/spgemm_engine/base/1_2_yosys.v
ECO_ENV           = ECO_ENGINE_BUILD=$(ECO_ENGINE) ECO_ENGINE_START=$(ECO_ENGINE_START) \
                    ECO_ENGINE_FROZEN_SYNTH=$(ECO_FROZEN_SYNTH) ECO_ENGINE_SYNTH=$(ECO_SYNTH)

eco_require = @for file in $(1); do \
    test -f $$file || { echo "missing $$file: build the closed flow first"; exit 1; }; done

eco_step = mkdir -p $(ECO_ENGINE)/logs && \
    $(ECO_ENV) $(ECO_OPENROAD) flow/eco/$(1).tcl > $(ECO_ENGINE)/logs/$(1).log 2>&1 || \
    { tail -40 $(ECO_ENGINE)/logs/$(1).log; exit 1; }

.PHONY: eco-engine eco-engine-views eco-cluster eco-signoff eco-engine-signoff eco-cluster-signoff

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The engine's own settings, on the copy that eco/apply.sh patches. The
# copy is made in the recipe, so its files are listed by the shell.
$(ECO_SYNTH): eco/rtl.patch flow/engine/config.mk
	$(MAKE) eco-src ECO_FUNCTION_SRC=$(ECO_SRC)
	mkdir -p $(ECO_ENGINE)/logs
	taskset -c $(ECO_CORES) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_ENGINE)/synth NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
	    ENGINE_SOURCES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth \
	    > $(ECO_ENGINE)/logs/synth.log 2>&1 || \
	    { tail -40 $(ECO_ENGINE)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Engine ECO
# ----------------------------------------------------------------------------
ECO_ENGINE_TCL = flow/eco/engine_settings.tcl flow/engine/settings.tcl


$(ECO_ENGINE)/patched.odb: $(ECO_SYNTH) flow/eco/engine_patch.tcl flow/eco/engine_cones.py $(ECO_ENGINE_TCL)
	$(call eco_require,$(ECO_ENGINE_START) $(ECO_FROZEN_SYNTH))
	rm -f $(ECO_ENGINE)/STATUS
	$(call eco_step,engine_patch)

$(ECO_ENGINE)/placed.odb: $(ECO_ENGINE)/patched.odb flow/eco/engine_place.tcl
	$(call eco_step,engine_place)

$(ECO_ENGINE)/scan.odb: $(ECO_ENGINE)/placed.odb flow/eco/engine_scan.tcl
	$(call eco_step,engine_scan)

$(ECO_ENGINE)/global_route.odb: $(ECO_ENGINE)/scan.odb flow/eco/engine_repair.tcl flow/engine/corners.tcl
	$(call eco_step,engine_repair)

# Exit code 2 asks for another attempt with more nets unrouted.
$(ECO_ENGINE)/routed.odb: $(ECO_ENGINE)/global_route.odb flow/eco/engine_route.tcl
	mkdir -p $(ECO_ENGINE)/logs
	for attempt in 1 2 3 4; do \
	    $(ECO_ENV) $(ECO_OPENROAD) flow/eco/engine_route.tcl > $(ECO_ENGINE)/logs/engine_route.log 2>&1; \
	    status=$$?; cp $(ECO_ENGINE)/logs/engine_route.log $(ECO_ENGINE)/logs/engine_route_$$attempt.log; \
	    [ $$status -eq 2 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -40 $(ECO_ENGINE)/logs/engine_route.log; exit 1; }

$(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.def &: $(ECO_ENGINE)/routed.odb flow/eco/engine_finish.tcl
	$(call eco_step,engine_finish)

# The stream is made as the frozen engine's, from the ECO's DEF.
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt --output $(ECO_ENGINE)/klayout.lyt \
	    --lef-files $(ENGINE_LEFS) --reference-dir $(ECO_ENGINE)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(ECO_CORES) klayout -zz -rd design_name=spgemm_engine \
	    -rd in_def=$(ECO_ENGINE)/final.def -rd in_files="$(ENGINE_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_ENGINE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_ENGINE)/logs/gds.log 2>&1 || \
	    { tail -40 $(ECO_ENGINE)/logs/gds.log; exit 1; }

eco-engine: $(ECO_ENGINE)/final.gds

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
# Written as the frozen engine's are, one corner a session. With
# ECO_ENGINE_SPEF (a % for the corner) they rest on the SPEF of the ECO's
# own sign-off run, else on the session's extraction. status[6] must come
# out with a register's arc, not the tie arc that the writer lends.
ECO_VIEWS        = $(ECO_ENGINE)/views
ECO_ENGINE_SPEF ?=

$(ECO_VIEWS)/spgemm_engine_%.lib: $(ECO_ENGINE)/final.odb flow/cluster/abstract.tcl flow/cluster/engine_view.sdc
	mkdir -p $(ECO_VIEWS) $(ECO_ENGINE)/logs
	ENGINE_DATABASE=$(ECO_ENGINE)/final.odb ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ECO_VIEWS) \
	    $(if $(ECO_ENGINE_SPEF),ENGINE_SPEF=$(ECO_ENGINE_SPEF)) \
	    $(ECO_OPENROAD) flow/cluster/abstract.tcl > $(ECO_ENGINE)/logs/views_$*.log 2>&1 || \
	    { tail -40 $(ECO_ENGINE)/logs/views_$*.log; exit 1; }
	! grep -q 'Output status\[6\] is tied' $(ECO_ENGINE)/logs/views_$*.log || \
	    { echo "status[6] has no register arc in the $* view"; exit 1; }

$(ECO_VIEWS)/spgemm_engine.lef: $(ECO_VIEWS)/spgemm_engine_SS.lib

eco-engine-views: $(foreach corner,SS TT FF,$(ECO_VIEWS)/spgemm_engine_$(corner).lib) $(ECO_VIEWS)/spgemm_engine.lef

# ----------------------------------------------------------------------------
# Cluster ECO
# ----------------------------------------------------------------------------
# The top is timed on the ECO views; only the status[6] nets may change.
# The closed cluster holds the engine's abstract as it was, so the ECO's
# LEF must be the same text.
ECO_CLUSTER_ENV = ECO_CLUSTER_BUILD=$(ECO_CLUSTER) ECO_CLUSTER_START=$(ECO_CLUSTER_START) ECO_ENGINE_VIEWS=$(ECO_VIEWS)

# Run X6 was made on four threads, the cluster flow's own count.
ECO_CLUSTER_THREADS  ?= 4
ECO_CLUSTER_OPENROAD  = taskset -c $(ECO_CORES) openroad -exit -no_init -threads $(ECO_CLUSTER_THREADS)
ECO_CLUSTER_LEF ?= build/cluster/engine/spgemm_engine.lef

# The cluster's kit files, as its own stream takes them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LEFS    ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS     ?= $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

eco_cluster_step = mkdir -p $(ECO_CLUSTER)/logs && \
    $(3) $(ECO_CLUSTER_ENV) $(ECO_CLUSTER_OPENROAD) flow/eco/$(1).tcl > $(ECO_CLUSTER)/logs/$(or $(2),$(1)).log 2>&1 || \
    { tail -40 $(ECO_CLUSTER)/logs/$(or $(2),$(1)).log; exit 1; }

$(ECO_CLUSTER)/global_route.odb: $(ECO_VIEWS)/spgemm_engine_SS.lib $(ECO_VIEWS)/spgemm_engine_FF.lib \
                                 flow/eco/cluster_eco.tcl flow/cluster/timing.tcl flow/cluster/settings.tcl
	$(call eco_require,$(ECO_CLUSTER_START) $(ECO_CLUSTER_LEF))
	cmp -s $(ECO_VIEWS)/spgemm_engine.lef $(ECO_CLUSTER_LEF) || \
	    { echo "the ECO engine's LEF differs from the one in the closed cluster"; exit 1; }
	rm -f $(ECO_CLUSTER)/STATUS
	$(call eco_cluster_step,cluster_eco,cluster_judge,ECO_CLUSTER_STEP=judge)
	$(call eco_cluster_step,cluster_eco,cluster_repair,ECO_CLUSTER_STEP=repair)

# Exit code 2 asks for another attempt with more nets unrouted.
$(ECO_CLUSTER)/routed.odb: $(ECO_CLUSTER)/global_route.odb flow/eco/cluster_route.tcl
	mkdir -p $(ECO_CLUSTER)/logs
	rm -f $(ECO_CLUSTER)/route_access_nets.txt
	for attempt in 1 2 3 4; do \
	    $(ECO_CLUSTER_ENV) $(ECO_CLUSTER_OPENROAD) flow/eco/cluster_route.tcl > $(ECO_CLUSTER)/logs/cluster_route.log 2>&1; \
	    status=$$?; cp $(ECO_CLUSTER)/logs/cluster_route.log $(ECO_CLUSTER)/logs/cluster_route_$$attempt.log; \
	    [ $$status -eq 2 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -40 $(ECO_CLUSTER)/logs/cluster_route.log; exit 1; }

$(ECO_CLUSTER)/final.odb $(ECO_CLUSTER)/final.def &: $(ECO_CLUSTER)/routed.odb flow/eco/cluster_finish.tcl
	$(call eco_cluster_step,cluster_finish)

# The top's cells and wires from the DEF, the four engines from the ECO GDS
$(ECO_CLUSTER)/final.gds: $(ECO_CLUSTER)/final.def $(ECO_ENGINE)/final.gds flow/cluster/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_CLUSTER)/klayout.lyt \
	    --lef-files $(abspath $(CELL_LEFS) $(ECO_VIEWS)/spgemm_engine.lef) --reference-dir $(abspath $(ECO_CLUSTER))
	taskset -c $(ECO_CORES) klayout -zz -rd design_name=spgemm_cluster -rd in_def=$(ECO_CLUSTER)/final.def \
	    -rd in_files="$(CELL_GDS) $(ECO_ENGINE)/final.gds" -rd tech_file=$(ECO_CLUSTER)/klayout.lyt \
	    -rd out_file=$@ -r flow/cluster/stream.py > $(ECO_CLUSTER)/logs/stream.log 2>&1 || \
	    { tail -40 $(ECO_CLUSTER)/logs/stream.log; exit 1; }

eco-cluster: $(ECO_CLUSTER)/final.gds

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
# Both are written from the frozen ones and the ECO's list of removed cells.
# The bounds on the change follow from its size. The write data of the four
# accumulators takes a flush select on 184 fraction pins (23 bits, two
# halves, four lanes), and nine registers are new. The frozen path from each
# of the 92 fraction registers to its two pins holds up to three cells (the
# inverter after the scan flop's QN and a buffer for each half), which the
# select replaces, so at most 276 are removed. About ten new cells and their
# nets for each changed input, with hold and repair buffers, bound the rest.
# The top may add a few hold buffers on the four status[6] nets.
ECO_CONFIG_ARGUMENTS = --removed $(ECO_ENGINE)/removed_cells.txt \
    --cells-added 1000 --cells-removed 280 --nets-rerouted 2000 \
    --cluster-cells-added 16 --cluster-nets-rerouted 20

.PHONY: eco-configs eco-configs-current

eco-configs: $(ECO_ENGINE)/patched.odb flow/eco/configs.py signoff/spgemm_engine.toml signoff/spgemm_cluster.toml
	python3 flow/eco/configs.py $(ECO_CONFIG_ARGUMENTS)

# The committed configurations must be those the generator writes for this
# ECO, or the frozen check would judge another list of removed cells.
eco-configs-current: $(ECO_ENGINE)/patched.odb
	python3 flow/eco/configs.py $(ECO_CONFIG_ARGUMENTS) \
	    --engine-out $(ECO_ENGINE)/spgemm_engine_eco.toml --cluster-out $(ECO_ENGINE)/spgemm_cluster_eco.toml
	cmp -s $(ECO_ENGINE)/spgemm_engine_eco.toml signoff/spgemm_engine_eco.toml && \
	    cmp -s $(ECO_ENGINE)/spgemm_cluster_eco.toml signoff/spgemm_cluster_eco.toml || \
	    { echo "signoff/*_eco.toml are not those of this ECO: run make eco-configs"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both configurations read the patched sources that eco-src writes, which
# a clean build has not made by then (run S1).
eco-engine-signoff: $(ECO_ENGINE)/final.gds eco-configs-current eco-src
	taskset -c $(ECO_CORES) signoff run signoff/spgemm_engine_eco.toml -j $(ECO_THREADS) \
	    --out build/signoff/spgemm_engine_eco

eco-cluster-signoff: $(ECO_CLUSTER)/final.gds eco-engine-views eco-configs-current eco-src
	taskset -c $(ECO_CORES) signoff run signoff/spgemm_cluster_eco.toml -j $(ECO_THREADS) \
	    --out build/signoff/spgemm_cluster_eco

# Both runs are made, and the target fails if either failed.
eco-signoff:
	@failed=0; \
	$(MAKE) eco-engine-signoff || failed=1; \
	$(MAKE) eco-cluster-signoff || failed=1; \
	exit $$failed
