# ============================================================================
# Makefile : stages of the cluster flow, run from the project root
# ============================================================================
#
# make -f flow/cluster/Makefile place

BUILD        := build/cluster
ENGINE_DB    ?= build/engine/placed.odb
VIEW         := $(BUILD)/engine
CORNERS      := SS TT FF

# Every tool runs on four threads pinned to four cores.
CORES        ?= 8-11
THREADS      := 4
PIN          := taskset -c $(CORES)
OPENROAD     := $(PIN) openroad -exit -threads $(THREADS) -no_init
RUN           = > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }

ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/spgemm_cluster/base/1_2_yosys.v
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: views synth floorplan scan pdn place report launch congestion check early
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
views: $(foreach corner,$(CORNERS),$(VIEW)/spgemm_engine_$(corner).lib) $(VIEW)/spgemm_engine.lef

$(VIEW)/spgemm_engine_%.lib: $(ENGINE_DB) flow/cluster/abstract.tcl flow/cluster/engine_view.sdc
	mkdir -p $(VIEW)
	ENGINE_DATABASE=$(ENGINE_DB) ABSTRACT_CORNER=$* $(OPENROAD) flow/cluster/abstract.tcl $(call RUN,abstract_$*)

$(VIEW)/spgemm_engine.lef: $(VIEW)/spgemm_engine_SS.lib

# The stub is the black box that synthesis instantiates four times.
$(VIEW)/spgemm_engine_stub.v: $(VIEW)/spgemm_engine_SS.lib
	$(PIN) yosys -q -p "read_liberty -lib $<; write_verilog -blackboxes $@"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/1_2_yosys.v

$(BUILD)/synth/1_2_yosys.v: $(wildcard rtl/*.sv) flow/cluster/config.mk constraints/spgemm_cluster.func.sdc \
                            $(VIEW)/spgemm_engine_stub.v
	rm -rf $(ORFS_WORK)
	$(PIN) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/cluster/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_NETLIST) $(call RUN,synth)
	mkdir -p $(@D)
	cp $(ORFS_NETLIST) $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth/1_2_yosys.v $(VIEW)/spgemm_engine.lef flow/cluster/floorplan.tcl \
                        flow/cluster/settings.tcl
	$(OPENROAD) flow/cluster/floorplan.tcl $(call RUN,floorplan)

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/cluster/scan_replace.tcl
	$(OPENROAD) flow/cluster/scan_replace.tcl $(call RUN,scan_replace)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/cluster/pdn.tcl
	$(OPENROAD) flow/cluster/pdn.tcl $(call RUN,pdn)

$(BUILD)/placed.odb: $(BUILD)/pdn.odb flow/cluster/place.tcl flow/cluster/scan_stitch.tcl flow/cluster/timing.tcl \
                     constraints/spgemm_cluster.func.sdc $(VIEW)/spgemm_engine_SS.lib
	$(OPENROAD) flow/cluster/place.tcl $(call RUN,place)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
report: $(BUILD)/placed.odb
	QT_QPA_PLATFORM=offscreen REPORT_STAGE=placed $(OPENROAD) flow/cluster/report.tcl $(call RUN,report_placed)

launch: $(BUILD)/placed.odb
	$(OPENROAD) flow/cluster/axi_launch.tcl $(call RUN,axi_launch)

congestion: $(BUILD)/placed.odb
	$(OPENROAD) flow/cluster/congestion.tcl $(call RUN,congestion)

check: $(BUILD)/placed.odb
	CLUSTER_DB=$(BUILD)/placed.odb $(OPENROAD) flow/cluster/check_floorplan.tcl

early: $(BUILD)/placed.odb views
	$(PIN) signoff run signoff/spgemm_cluster.toml --early $(BUILD)/placed.odb --out $(BUILD)/early
