# ============================================================================
# flag.mk : flush flag as a metal-only change on the spare layouts
# ============================================================================

FLAG_BUILD          ?= build/flag
FLAG_ENGINE         ?= $(FLAG_BUILD)/engine
FLAG_CLUSTER        ?= $(FLAG_BUILD)/cluster
FLAG_CORES          ?= 0-7
FLAG_THREADS        ?= 8
FLAG_OPENROAD        = taskset -c $(FLAG_CORES) openroad -exit -no_init -threads $(FLAG_THREADS)

# The spare layouts are read, never remade here, as the late change reads
# the closed ones.
FLAG_ENGINE_START   ?= build/spare/engine/final.odb
FLAG_CLUSTER_START  ?= build/spare/cluster/final.odb
FLAG_SYNTH           = $(FLAG_ENGINE)/synth/results/asap7/spgemm_engine/base/1_2_yosys.v

# The late change's finish step runs on the flag's folder.
FLAG_ENV             = ECO_ENGINE_BUILD=$(FLAG_ENGINE) FLAG_ENGINE_START=$(FLAG_ENGINE_START)

flag_step = mkdir -p $(FLAG_ENGINE)/logs && \
    $(FLAG_ENV) $(FLAG_OPENROAD) flow/$(1).tcl > $(FLAG_ENGINE)/logs/$(notdir $(1)).log 2>&1 || \
    { tail -40 $(FLAG_ENGINE)/logs/$(notdir $(1)).log; exit 1; }

.PHONY: flag-engine flag-engine-views flag-engine-signoff flag-cluster flag-cluster-signoff

# ----------------------------------------------------------------------------
# Synthesis of the RTL with both changes
# ----------------------------------------------------------------------------
# The reference of the equivalence check. The layout is not built from it.
$(FLAG_SYNTH): eco/rtl.patch eco/flag_rtl.patch flow/engine/config.mk
	$(MAKE) flag-src
	mkdir -p $(FLAG_ENGINE)/logs
	taskset -c $(FLAG_CORES) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	    WORK_HOME=$(CURDIR)/$(FLAG_ENGINE)/synth NUM_CORES=$(FLAG_THREADS) DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
	    ENGINE_SOURCES="$$(ls $(CURDIR)/$(FLAG_FUNCTION_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth \
	    > $(FLAG_ENGINE)/logs/synth.log 2>&1 || \
	    { tail -40 $(FLAG_ENGINE)/logs/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
$(FLAG_ENGINE)/global_route.odb: flow/flag/engine_map.tcl $(ECO_ENGINE_TCL)
	$(call eco_require,$(FLAG_ENGINE_START))
	rm -f $(FLAG_ENGINE)/STATUS $(FLAG_ENGINE)/route_access_nets.txt $(FLAG_ENGINE)/route_keepouts.txt \
	    $(FLAG_ENGINE)/route_again.txt
	$(call flag_step,flag/engine_map)

# Only the changed nets are routed: every other net is held as special
# wiring for the route and gets its own wire back after it (run F2). Each
# attempt that leaves no router marker is checked with every net regular in
# a session of its own, and each marker between a routed and a held net
# becomes a keep-out. Exit code 2 of the route or of the keep-out step asks
# for another attempt: with the held nets that a router marker named routed
# too, or with the new keep-outs.
FLAG_ROUTE_SCRIPTS = flow/flag/engine_route.py flow/flag/route_check.tcl flow/flag/route_keepouts.py

$(FLAG_ENGINE)/routed.odb: $(FLAG_ENGINE)/global_route.odb $(FLAG_ROUTE_SCRIPTS)
	mkdir -p $(FLAG_ENGINE)/logs
	rm -f $(FLAG_ENGINE)/route_access_nets.txt $(FLAG_ENGINE)/route_keepouts.txt $(FLAG_ENGINE)/route_again.txt \
	    $(FLAG_ENGINE)/routed_attempt.odb
	for attempt in $$(seq 1 16); do \
	    $(FLAG_ENV) FLAG_THREADS=$(FLAG_THREADS) taskset -c $(FLAG_CORES) openroad -python -exit flow/flag/engine_route.py \
	        > $(FLAG_ENGINE)/logs/engine_route.log 2>&1; \
	    status=$$?; cp $(FLAG_ENGINE)/logs/engine_route.log $(FLAG_ENGINE)/logs/engine_route_$$attempt.log; \
	    if [ $$status -eq 0 ]; then \
	        ROUTE_CHECK_DB=$(FLAG_ENGINE)/routed_attempt.odb ROUTE_CHECK_REPORT=$(FLAG_ENGINE)/reports/route_check.rpt \
	            taskset -c $(FLAG_CORES) openroad -exit -no_init -threads $(FLAG_THREADS) flow/flag/route_check.tcl \
	            > $(FLAG_ENGINE)/logs/route_check_$$attempt.log 2>&1 && \
	        python3 flow/flag/route_keepouts.py $(FLAG_ENGINE) > $(FLAG_ENGINE)/logs/route_keepouts_$$attempt.log 2>&1; \
	        status=$$?; \
	    fi; \
	    echo "route attempt $$attempt: exit code $$status"; \
	    [ $$status -eq 2 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(FLAG_ENGINE)/logs/engine_route.log $(FLAG_ENGINE)/logs/route_*_$$attempt.log; exit 1; }
	grep '^route ' $(FLAG_ENGINE)/STATUS | tail -1 | grep -q 'router markers 0$$' || \
	    { grep '^route ' $(FLAG_ENGINE)/STATUS | tail -1; exit 1; }
	mv $(FLAG_ENGINE)/routed_attempt.odb $@

$(FLAG_ENGINE)/final.odb $(FLAG_ENGINE)/final.def &: $(FLAG_ENGINE)/routed.odb flow/eco/engine_finish.tcl
	$(call flag_step,eco/engine_finish)

$(FLAG_ENGINE)/final.gds: $(FLAG_ENGINE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt --output $(FLAG_ENGINE)/klayout.lyt \
	    --lef-files $(ENGINE_LEFS) --reference-dir $(FLAG_ENGINE)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(FLAG_CORES) klayout -zz -rd design_name=spgemm_engine \
	    -rd in_def=$(FLAG_ENGINE)/final.def -rd in_files="$(ENGINE_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FLAG_ENGINE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLAG_ENGINE)/logs/gds.log 2>&1 || \
	    { tail -40 $(FLAG_ENGINE)/logs/gds.log; exit 1; }

flag-engine: $(FLAG_ENGINE)/final.gds $(FLAG_SYNTH)

flag-engine-signoff: flag-engine flag-src
	taskset -c $(FLAG_CORES) signoff run signoff/spgemm_engine_flag.toml -j $(FLAG_THREADS) \
	    --out build/signoff/spgemm_engine_flag

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
# Written as the released engine's are, one corner a session, on the SPEF
# of the flag engine's sign-off run. status[7] must come out with a
# register's arc, and the LEF must be the released one.
FLAG_VIEWS        = $(FLAG_ENGINE)/views
FLAG_ENGINE_SPEF ?= build/signoff/spgemm_engine_flag/parasitics/%.spef

$(FLAG_VIEWS)/spgemm_engine_%.lib: $(FLAG_ENGINE)/final.odb flow/cluster/abstract.tcl flow/cluster/engine_view.sdc
	mkdir -p $(FLAG_VIEWS) $(FLAG_ENGINE)/logs
	ENGINE_DATABASE=$(FLAG_ENGINE)/final.odb ABSTRACT_CORNER=$* ABSTRACT_DIR=$(FLAG_VIEWS) \
	    ENGINE_SPEF=$(FLAG_ENGINE_SPEF) $(FLAG_OPENROAD) flow/cluster/abstract.tcl \
	    > $(FLAG_ENGINE)/logs/views_$*.log 2>&1 || \
	    { tail -40 $(FLAG_ENGINE)/logs/views_$*.log; exit 1; }
	! grep -q 'Output status\[[67]\] is tied' $(FLAG_ENGINE)/logs/views_$*.log || \
	    { echo "status[6] or status[7] has no register arc in the $* view"; exit 1; }

$(FLAG_VIEWS)/spgemm_engine.lef: $(FLAG_VIEWS)/spgemm_engine_SS.lib

flag-engine-views: $(foreach corner,SS TT FF,$(FLAG_VIEWS)/spgemm_engine_$(corner).lib) $(FLAG_VIEWS)/spgemm_engine.lef
	cmp -s $(FLAG_VIEWS)/spgemm_engine.lef $(ECO_CLUSTER_LEF) || \
	    { echo "the flag engine's LEF differs from the released one"; exit 1; }

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# The top is judged on the flag engine's views, as the late change judged
# status[6]. Where every status[7] path meets timing and slew, the top's
# cells and wires stay those of the spare layout, and its final database is
# that layout's. A failing path needs spare buffers of the top, which this
# stage does not place: it then stops.
FLAG_CLUSTER_THREADS ?= 4
FLAG_CLUSTER_ENV      = ECO_CLUSTER_BUILD=$(FLAG_CLUSTER) ECO_CLUSTER_START=$(FLAG_CLUSTER_START) \
                        ECO_ENGINE_VIEWS=$(FLAG_VIEWS) ECO_STATUS_BIT=7

$(FLAG_CLUSTER)/final.odb $(FLAG_CLUSTER)/final.def &: $(FLAG_VIEWS)/spgemm_engine_SS.lib \
        $(FLAG_VIEWS)/spgemm_engine_FF.lib flow/eco/cluster_eco.tcl flow/cluster/timing.tcl flow/cluster/settings.tcl
	$(call eco_require,$(FLAG_CLUSTER_START) $(FLAG_CLUSTER_START:.odb=.def))
	mkdir -p $(FLAG_CLUSTER)/logs
	rm -f $(FLAG_CLUSTER)/STATUS
	ECO_CLUSTER_STEP=judge $(FLAG_CLUSTER_ENV) taskset -c $(FLAG_CORES) \
	    openroad -exit -no_init -threads $(FLAG_CLUSTER_THREADS) flow/eco/cluster_eco.tcl \
	    > $(FLAG_CLUSTER)/logs/cluster_judge.log 2>&1 || { tail -40 $(FLAG_CLUSTER)/logs/cluster_judge.log; exit 1; }
	cat $(FLAG_CLUSTER)/reports/status7.rpt | head -24
	[ ! -s $(FLAG_CLUSTER)/status7_failing.txt ] || \
	    { echo "status[7] paths fail in the top: spare buffers are needed"; exit 1; }
	cp $(FLAG_CLUSTER_START) $(FLAG_CLUSTER)/final.odb
	cp $(FLAG_CLUSTER_START:.odb=.def) $(FLAG_CLUSTER)/final.def

# The top's cells and wires from the DEF, the four engines from the flag GDS
$(FLAG_CLUSTER)/final.gds: $(FLAG_CLUSTER)/final.def $(FLAG_ENGINE)/final.gds flow/cluster/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLAG_CLUSTER)/klayout.lyt \
	    --lef-files $(abspath $(CELL_LEFS) $(FLAG_VIEWS)/spgemm_engine.lef) --reference-dir $(abspath $(FLAG_CLUSTER))
	taskset -c $(FLAG_CORES) klayout -zz -rd design_name=spgemm_cluster -rd in_def=$(FLAG_CLUSTER)/final.def \
	    -rd in_files="$(CELL_GDS) $(FLAG_ENGINE)/final.gds" -rd tech_file=$(FLAG_CLUSTER)/klayout.lyt \
	    -rd out_file=$@ -r flow/cluster/stream.py > $(FLAG_CLUSTER)/logs/stream.log 2>&1 || \
	    { tail -40 $(FLAG_CLUSTER)/logs/stream.log; exit 1; }

flag-cluster: $(FLAG_CLUSTER)/final.gds

flag-cluster-signoff: flag-cluster flag-engine-views flag-src
	taskset -c $(FLAG_CORES) signoff run signoff/spgemm_cluster_flag.toml -j $(FLAG_CLUSTER_THREADS) \
	    --out build/signoff/spgemm_cluster_flag
