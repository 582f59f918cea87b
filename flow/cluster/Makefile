# ============================================================================
# Makefile : stages of the cluster flow, run from the project root
# ============================================================================
#
# make -f flow/cluster/Makefile place

BUILD        := build/cluster
ENGINE_DB    ?= build/engine/placed.odb
VIEW         := $(BUILD)/engine
CORNERS      := SS TT FF

# Every tool runs on four threads pinned to four cores, apart from the
# cores that CI gives the function checks.
CORES        ?= 8-11
THREADS      := 4
PIN          := taskset -c $(CORES)
OPENROAD     := $(PIN) openroad -exit -threads $(THREADS) -no_init
RUN           = > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }

ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/spgemm_cluster/base/1_2_yosys.v
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: views synth floorplan scan pdn place report launch congestion check early drop \
        cts global_route route closed final corners picture signoff
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
views: $(foreach corner,$(CORNERS),$(VIEW)/spgemm_engine_$(corner).lib) $(VIEW)/spgemm_engine.lef

# A signed-off engine's views rest on the SPEF of its sign-off run, given
# as ENGINE_SPEF with a % for the corner, e.g.
# build/signoff/spgemm_engine/parasitics/%.spef with ENGINE_DB set to that
# run's layout/final.odb. Without it they rest on the flow's own extraction.
ENGINE_SPEF  ?=

$(VIEW)/spgemm_engine_%.lib: $(ENGINE_DB) flow/cluster/abstract.tcl flow/cluster/engine_view.sdc
	mkdir -p $(VIEW)
	ENGINE_DATABASE=$(ENGINE_DB) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(VIEW) $(if $(ENGINE_SPEF),ENGINE_SPEF=$(ENGINE_SPEF)) \
	    $(OPENROAD) flow/cluster/abstract.tcl $(call RUN,abstract_$*)

$(VIEW)/spgemm_engine.lef: $(VIEW)/spgemm_engine_SS.lib

# The stub is the black box that synthesis instantiates four times.
# It is replaced only when its text changes, because new views of the same
# pins must not start synthesis again.
$(VIEW)/spgemm_engine_stub.v: $(VIEW)/spgemm_engine_SS.lib
	$(PIN) yosys -q -p "read_liberty -lib $<; write_verilog -blackboxes $@.new"
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/1_2_yosys.v

$(BUILD)/synth/1_2_yosys.v: $(wildcard rtl/*.sv) flow/cluster/config.mk constraints/spgemm_cluster.func.sdc \
                            $(VIEW)/spgemm_engine_stub.v
	rm -rf $(ORFS_WORK)
	$(PIN) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/cluster/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" ENGINE_STUB=$(abspath $(VIEW))/spgemm_engine_stub.v \
	    $(ORFS_NETLIST) $(call RUN,synth)
	mkdir -p $(@D)
	cp $(ORFS_NETLIST) $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb

# Release 1.2 reads its floorplan from release 1.1's start file
# (FLOORPLAN=floorplan_start with CLUSTER_START_DEF).
FLOORPLAN ?= floorplan

$(BUILD)/floorplan.odb: $(BUILD)/synth/1_2_yosys.v $(VIEW)/spgemm_engine.lef flow/cluster/$(FLOORPLAN).tcl \
                        flow/cluster/settings.tcl
	$(OPENROAD) flow/cluster/$(FLOORPLAN).tcl $(call RUN,floorplan)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/cluster/scan_replace.tcl
	$(OPENROAD) flow/cluster/scan_replace.tcl $(call RUN,scan_replace)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/cluster/pdn.tcl
	$(OPENROAD) flow/cluster/pdn.tcl $(call RUN,pdn)

$(BUILD)/placed.odb: $(BUILD)/pdn.odb flow/cluster/place.tcl flow/cluster/scan_stitch.tcl flow/cluster/timing.tcl \
                     flow/spare/spares.tcl flow/spare/leaves.tcl \
                     constraints/spgemm_cluster.func.sdc $(VIEW)/spgemm_engine_SS.lib
	$(OPENROAD) flow/cluster/place.tcl $(call RUN,place)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
cts:          $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route:        $(BUILD)/route.odb
closed:       $(BUILD)/closed.odb
final:        $(BUILD)/final.gds

STAGE_TCL    := flow/cluster/settings.tcl flow/cluster/timing.tcl flow/cluster/summary.tcl
ENGINE_VIEWS := $(VIEW)/spgemm_engine_SS.lib $(VIEW)/spgemm_engine_FF.lib

# After the slow session of a stage, hold is repaired in functional mode
# with SS and FF loaded, axi_clk aside, then at FF alone, and last in shift
# mode at FF and at SS, one corner a session.
HOLD          = HOLD_MODE=$(1) HOLD_CORNERS="$(2)" HOLD_INPUT=$(3) HOLD_OUTPUT=$(4) $(OPENROAD) flow/cluster/hold.tcl

$(BUILD)/cts.odb: $(BUILD)/placed.odb flow/cluster/cts.tcl flow/cluster/balance.tcl flow/cluster/hold.tcl flow/spare/leaves.tcl \
                  $(STAGE_TCL) $(ENGINE_VIEWS) constraints/spgemm_cluster.shift.sdc
	$(OPENROAD) flow/cluster/cts.tcl $(call RUN,cts)
	$(call HOLD,func,SS FF,clock_tree,clock_tree_hold) $(call RUN,cts_hold)
	$(call HOLD,func,FF,clock_tree_hold,clock_tree_hold_ff) $(call RUN,cts_hold_ff)
	$(call HOLD,shift,FF,clock_tree_hold_ff,clock_tree_shift_ff) $(call RUN,cts_shift_ff)
	$(call HOLD,shift,SS,clock_tree_shift_ff,cts) $(call RUN,cts_shift_ss)

$(BUILD)/global_route.odb: $(BUILD)/cts.odb flow/cluster/global_route.tcl
	$(OPENROAD) flow/cluster/global_route.tcl $(call RUN,global_route)
	$(call HOLD,func,SS FF,global_route_ss,global_route_hold) $(call RUN,global_route_hold)
	$(call HOLD,func,FF,global_route_hold,global_route_hold_ff) $(call RUN,global_route_hold_ff)
	$(call HOLD,shift,FF,global_route_hold_ff,global_route_shift_ff) $(call RUN,global_route_shift_ff)
	$(call HOLD,shift,SS,global_route_shift_ff,global_route) $(call RUN,global_route_shift_ss)

# The router gives the same layout on any thread count (run T1), so the
# detailed route may take more cores than the other stages.
ROUTE_CORES   ?= $(CORES)
ROUTE_THREADS ?= $(THREADS)

$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/cluster/route.tcl
	ROUTE_THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CORES) openroad -exit -threads $(ROUTE_THREADS) -no_init \
	    flow/cluster/route.tcl $(call RUN,route)

# Post-route closing: the split trunks above late port registers at SS,
# then hold in both modes at SS and FF, all routed in one pass, threshold
# swaps on the hold paths that the route moved, and the result judged one
# corner and mode a session on OpenRCX parasitics.
CLOSING       = CLOSING_STEP=$(1) CLOSING_INPUT=$(2) CLOSING_OUTPUT=$(3) CLOSING_CORNER="$(4)" CLOSING_MODE=$(5) \
                CLOSING_LOG=$(BUILD)/$(3).log $(OPENROAD) flow/cluster/closing.tcl

# The route step exits with 2 while DRT-1231 names nets that must lose
# their wires too, and is then run again. It exits with 3 when markers are
# left, having moved the cells beside them and written the database as
# NAME_repair, and is then run again on that database, routing only the
# nets without wires, up to three times. Its first run routes every signal
# net again, which the router took 60 to 80 minutes for on four threads in
# runs C8 and C9. It may take more cores: on eight threads the router met
# the same markers in every pass and gave the same layout (run T1).
CLOSING_ROUTE_CORES   ?= $(CORES)
CLOSING_ROUTE_THREADS ?= $(THREADS)
CLOSING_ROUTE = rm -f $(BUILD)/$(2).log $(BUILD)/$(2).access $(BUILD)/$(2)_repair.odb; \
                input=$(1); reroute=all; repairs=0; \
                for attempt in 1 2 3 4 5 6 7 8; do \
                    CLOSING_REROUTE=$$reroute CLOSING_THREADS=$(CLOSING_ROUTE_THREADS) \
                    $(subst $(PIN) openroad -exit -threads $(THREADS),taskset -c $(CLOSING_ROUTE_CORES) openroad -exit -threads $(CLOSING_ROUTE_THREADS),$(call CLOSING,route,$$input,$(2),SS,func)) \
                        >> $(BUILD)/$(2).log 2>&1; status=$$?; \
                    if [ $$status -eq 3 ] && [ $$repairs -lt 3 ]; then \
                        input=$(2)_repair; reroute=none; repairs=$$((repairs + 1)); \
                    elif [ $$status -ne 2 ]; then \
                        break; \
                    fi; \
                done; \
                [ $$status -eq 0 ] || { tail -20 $(BUILD)/$(2).log; exit 1; }

$(BUILD)/closed.odb: $(BUILD)/route.odb flow/cluster/closing.tcl $(STAGE_TCL) $(ENGINE_VIEWS) $(VIEW)/spgemm_engine_TT.lib \
                     constraints/spgemm_cluster.shift.sdc
	rm -f $(BUILD)/closing_*.nets
	$(call CLOSING,skew,route,closing_skew,SS,func) $(call RUN,closing_skew)
	$(call CLOSING,hold,closing_skew,closing_hold,SS FF,func) $(call RUN,closing_hold)
	CLOSING_CLOCK=axi_clk $(call CLOSING,hold,closing_hold,closing_hold_axi,FF,func) $(call RUN,closing_hold_axi)
	$(call CLOSING,hold,closing_hold_axi,closing_shift_ff,FF,shift) $(call RUN,closing_shift_ff)
	$(call CLOSING,hold,closing_shift_ff,closing_shift_ss,SS,shift) $(call RUN,closing_shift_ss)
	$(call CLOSING_ROUTE,closing_shift_ss,closing_routed)
	$(call CLOSING,swap,closing_routed,closing_swap,SS FF,func) $(call RUN,closing_swap)
	CLOSING_SWAPS=closing_swap $(call CLOSING,apply,closing_routed,closing_swapped,SS,func) $(call RUN,closing_apply)
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),\
	    $(call CLOSING,judge,closing_swapped,closing_judge_$(corner)_$(mode),$(corner),$(mode)) \
	    $(call RUN,closing_judge_$(corner)_$(mode));))
	cp $(BUILD)/closing_swapped.odb $@

$(BUILD)/final.odb: $(BUILD)/closed.odb flow/cluster/finish.tcl
	$(OPENROAD) flow/cluster/finish.tcl $(call RUN,finish)

$(BUILD)/final.def: $(BUILD)/final.odb

# The stream holds the top's cells and wires from the DEF, the kit's cells
# and the four engines from the engine's own GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS     := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ENGINE_GDS   ?= build/engine/final.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(VIEW)/spgemm_engine.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(abspath $(CELL_LEFS) $(VIEW)/spgemm_engine.lef) --reference-dir $(abspath $(BUILD))

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt $(ENGINE_GDS) flow/cluster/stream.py
	$(PIN) klayout -zz -rd design_name=spgemm_cluster -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(CELL_GDS) $(ENGINE_GDS)" -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd out_file=$@ -r flow/cluster/stream.py $(call RUN,stream)
	printf '%-16s %s  %s\n' gds "$$(date -u '+%Y-%m-%d %H:%M')" "$$(tail -1 $(BUILD)/stream.log)" >> $(BUILD)/STATUS

# Functional-mode timing of the final database, one corner a session
corners: $(BUILD)/final.odb flow/cluster/corner_report.tcl
	REPORT_DB=final REPORT_CORNER=SS $(OPENROAD) flow/cluster/corner_report.tcl $(call RUN,final_SS)
	REPORT_DB=final REPORT_CORNER=FF $(OPENROAD) flow/cluster/corner_report.tcl $(call RUN,final_FF)

picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=runs/images/cluster_routed.png PICTURE_WIDTH=480 \
	    $(PIN) openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# A whole sign-off run, both modes and every check.
signoff: $(BUILD)/final.gds views
	$(PIN) signoff run signoff/spgemm_cluster.toml -j $(THREADS) --out build/signoff/spgemm_cluster

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
report: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen REPORT_STAGE=placed $(OPENROAD) flow/cluster/report.tcl $(call RUN,report_placed)

launch: $(BUILD)/placed.odb
	$(OPENROAD) flow/cluster/axi_launch.tcl $(call RUN,axi_launch)

congestion: $(BUILD)/placed.odb
	$(OPENROAD) flow/cluster/congestion.tcl $(call RUN,congestion)

# Static drop of the grid alone, with the engines' power at their pins
drop: $(BUILD)/pdn.odb flow/cluster/grid_drop.tcl flow/cluster/bumps.tcl
	DROP_DB=$< $(OPENROAD) flow/cluster/grid_drop.tcl $(call RUN,grid_drop)
	grep -E '^(VDD|VSS):|Percentage drop' $(BUILD)/grid_drop.log

check: $(BUILD)/placed.odb
	CLUSTER_DB=$(BUILD)/placed.odb $(OPENROAD) flow/cluster/check_floorplan.tcl

early: $(BUILD)/placed.odb views
	$(PIN) signoff run signoff/spgemm_cluster.toml --early $(BUILD)/placed.odb --out $(BUILD)/early
