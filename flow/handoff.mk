# ============================================================================
# handoff.mk : hand-off views of the engine and the cluster
# ============================================================================

# The hand-off is built from a release's final databases and the netlists
# and parasitics that their sign-off runs wrote and judged. None of these
# inputs is a prerequisite here, so that no make run rebuilds a stage
# upstream of the hand-off. A missing input fails the target instead.
# Release 1.1 is the default until release 1.2 is signed off, and make
# handoff-1.0 and handoff-1.2 write the other releases' hand-offs in folders
# of their own.
HANDOFF_RELEASE ?= 1.1

#                 folder              layouts     sign-off runs
HANDOFF_1.0     := build/handoff_1.0  build/eco   build/signoff/spgemm_%_eco
HANDOFF_1.1     := build/handoff      build/flag  build/signoff/spgemm_%_flag
HANDOFF_1.2     := build/handoff_1.2  build/rel12 build/signoff/spgemm_%_rel12

ifeq ($(words $(HANDOFF_$(HANDOFF_RELEASE))),3)
HANDOFF_LAYOUTS      = $(word 2,$(HANDOFF_$(HANDOFF_RELEASE)))
HANDOFF_RUNS         = $(word 3,$(HANDOFF_$(HANDOFF_RELEASE)))
HANDOFF             ?= $(word 1,$(HANDOFF_$(HANDOFF_RELEASE)))
HANDOFF_ENGINE_DB   ?= $(HANDOFF_LAYOUTS)/engine/final.odb
HANDOFF_CLUSTER_DB  ?= $(HANDOFF_LAYOUTS)/cluster/final.odb
HANDOFF_ENGINE_RUN  ?= $(subst %,engine,$(HANDOFF_RUNS))
HANDOFF_CLUSTER_RUN ?= $(subst %,cluster,$(HANDOFF_RUNS))
else
$(error HANDOFF_RELEASE is 1.0, 1.1 or 1.2, not $(HANDOFF_RELEASE))
endif
HANDOFF_ENGINE_GDS  ?= $(basename $(HANDOFF_ENGINE_DB)).gds
HANDOFF_CLUSTER_GDS ?= $(basename $(HANDOFF_CLUSTER_DB)).gds
HANDOFF_CORES       ?= 12-14
HANDOFF_XOR_THREADS ?= 3

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_ENGINE  := $(HANDOFF)/engine
HANDOFF_CLUSTER := $(HANDOFF)/cluster
HANDOFF_FLAT    := $(HANDOFF)/flat
HANDOFF_CHECKS  := $(HANDOFF)/checks

HANDOFF_INPUTS  = $(HANDOFF_ENGINE_DB) $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE_RUN)/layout/final.v \
                  $(HANDOFF_ENGINE_RUN)/layout/final.pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_RUN)/parasitics/$(corner).spef) \
                  $(HANDOFF_CLUSTER_DB) $(HANDOFF_CLUSTER_GDS) $(HANDOFF_CLUSTER_RUN)/layout/final.v \
                  $(HANDOFF_CLUSTER_RUN)/layout/final.pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER_RUN)/parasitics/$(corner).spef)

HANDOFF_OPENROAD = taskset -c $(HANDOFF_CORES) openroad -exit -no_init -threads 1
HANDOFF_STA      = taskset -c $(HANDOFF_CORES) sta -no_init -no_splash -threads 1 -exit
HANDOFF_RUN      = > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }

# The cluster's timing view of each mode. The functional files keep their
# release 1.0 names.
handoff_cluster_lib = $(HANDOFF_CLUSTER)/spgemm_cluster$(if $(filter shift,$(1)),_shift)_$(2).lib
HANDOFF_SHIFT_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cluster_lib,shift,$(corner)))

HANDOFF_VIEWS = \
    $(addprefix $(HANDOFF_ENGINE)/spgemm_engine,.gds .lef .v .pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
    $(addprefix $(HANDOFF_CLUSTER)/spgemm_cluster,.gds .lef .v .pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
    $(HANDOFF_SHIFT_LIBS) \
    $(HANDOFF_FLAT)/spgemm_cluster_flat.v $(HANDOFF_FLAT)/read_flat.tcl $(HANDOFF_FLAT)/spgemm_cluster_flat.odb

HANDOFF_SDC_CHECKS = $(foreach level,engine cluster,$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level).$(mode).$(corner).pass)))
HANDOFF_VIEW_CHECKS = $(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/view.$(mode).$(corner).pass))

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 handoff-inputs handoff-views handoff-check handoff-check-bad handoff-flat-check

# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------
# Every file is written afresh from the inputs named above.
handoff: handoff-inputs
	rm -rf $(HANDOFF)
	$(MAKE) handoff-views handoff-check handoff-flat-check
	$(MAKE) $(HANDOFF)/MANIFEST

handoff-1.0 handoff-1.1 handoff-1.2: handoff-%:
	$(MAKE) handoff HANDOFF_RELEASE=$*

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -r $$file ] || { echo "missing hand-off input $$file"; missing=1; }; \
	done; exit $$missing

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_SDC_CHECKS) $(HANDOFF_VIEW_CHECKS) $(HANDOFF_CHECKS)/flat.pass \
                     $(HANDOFF_CHECKS)/flat_xor.pass
	{ echo "# hand-off of spgemm_cluster release $(HANDOFF_RELEASE) at commit $$(git rev-parse --short HEAD)"; \
	  for file in $(HANDOFF_INPUTS); do echo "# from $$file"; done; \
	  cd $(HANDOFF) && find engine cluster flat -type f | sort | xargs md5sum; } > $@

# ----------------------------------------------------------------------------
# Copies of the judged files
# ----------------------------------------------------------------------------
$(HANDOFF_ENGINE)/spgemm_engine.gds:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_ENGINE_GDS) $@

$(HANDOFF_ENGINE)/spgemm_engine.v:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_ENGINE_RUN)/layout/final.v $@

$(HANDOFF_ENGINE)/spgemm_engine.pg.v:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_ENGINE_RUN)/layout/final.pg.v $@

$(HANDOFF_ENGINE)/spgemm_engine_%.spef:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_ENGINE_RUN)/parasitics/$*.spef $@

$(HANDOFF_CLUSTER)/spgemm_cluster.gds:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_CLUSTER_GDS) $@

$(HANDOFF_CLUSTER)/spgemm_cluster.v:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_CLUSTER_RUN)/layout/final.v $@

$(HANDOFF_CLUSTER)/spgemm_cluster.pg.v:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_CLUSTER_RUN)/layout/final.pg.v $@

$(HANDOFF_CLUSTER)/spgemm_cluster_%.spef:
	@mkdir -p $(@D) $(HANDOFF)/logs
	cp $(HANDOFF_CLUSTER_RUN)/parasitics/$*.spef $@

# ----------------------------------------------------------------------------
# LEF and Liberty
# ----------------------------------------------------------------------------
# One session a corner, so that no view takes another corner's arcs, each on
# the corner's sign-off SPEF. The slow session also writes the LEF. The
# engine's views come from the script that writes them for the cluster's
# flow, so that the chip sees the engine as the cluster does.
$(HANDOFF_ENGINE)/spgemm_engine_%.lib: $(HANDOFF_ENGINE)/spgemm_engine_%.spef flow/cluster/abstract.tcl \
                                       flow/cluster/engine_view.sdc
	ENGINE_DATABASE=$(HANDOFF_ENGINE_DB) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(@D) ENGINE_SPEF=$< \
	    $(HANDOFF_OPENROAD) flow/cluster/abstract.tcl $(call HANDOFF_RUN,engine_views_$*)

$(HANDOFF_ENGINE)/spgemm_engine.lef: $(HANDOFF_ENGINE)/spgemm_engine_SS.lib

$(HANDOFF_CLUSTER)/spgemm_cluster_%.lib: $(HANDOFF_CLUSTER)/spgemm_cluster_%.spef $(HANDOFF_ENGINE)/spgemm_engine_%.lib \
                                         flow/handoff/cluster_views.tcl flow/handoff/session.tcl \
                                         flow/handoff/cluster_view.sdc
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_CLUSTER_DB) HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_$*.lib HANDOFF_LEF=$(if $(filter SS,$*),$(@D)/spgemm_cluster.lef) \
	    $(HANDOFF_OPENROAD) flow/handoff/cluster_views.tcl $(call HANDOFF_RUN,cluster_views_$*)

$(HANDOFF_CLUSTER)/spgemm_cluster.lef: $(HANDOFF_CLUSTER)/spgemm_cluster_SS.lib

# The shift view comes from the same script with the shift view SDC, in a
# session of its own for each corner.
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_CLUSTER)/spgemm_cluster_shift_%.lib: $(HANDOFF_CLUSTER)/spgemm_cluster_%.spef \
        $(HANDOFF_ENGINE)/spgemm_engine_%.lib flow/handoff/cluster_views.tcl flow/handoff/session.tcl \
        flow/handoff/cluster_view_shift.sdc
	HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_CLUSTER_DB) HANDOFF_SPEF=$< HANDOFF_LIB=$@ \
	HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_$*.lib \
	    $(HANDOFF_OPENROAD) flow/handoff/cluster_views.tcl $(call HANDOFF_RUN,cluster_views_shift_$*)

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
# The project's SDC, read after the tree as sign-off reads it, written out
# with its port references resolved to pins, so that it needs no helper.
HANDOFF_SDC_TCL := flow/handoff/write_sdc.tcl flow/handoff/session.tcl

$(HANDOFF_ENGINE)/spgemm_engine.%.sdc: constraints/spgemm_engine.%.sdc $(HANDOFF_ENGINE)/spgemm_engine.v \
                                       $(HANDOFF_ENGINE)/spgemm_engine_SS.spef $(HANDOFF_SDC_TCL)
	@mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_LEVEL=engine HANDOFF_MODE=$* HANDOFF_NETLIST=$(@D)/spgemm_engine.v \
	HANDOFF_SPEF=$(@D)/spgemm_engine_%.spef HANDOFF_SDC=$@ \
	HANDOFF_PROJECT_SETUP=$(HANDOFF_CHECKS)/engine.$*.project_setup.rpt \
	    $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl $(call HANDOFF_RUN,engine_sdc_$*)

$(HANDOFF_CLUSTER)/spgemm_cluster.%.sdc: constraints/spgemm_cluster.%.sdc $(HANDOFF_CLUSTER)/spgemm_cluster.v \
                                         $(HANDOFF_CLUSTER)/spgemm_cluster_SS.spef $(HANDOFF_ENGINE)/spgemm_engine.lef \
                                         $(HANDOFF_ENGINE)/spgemm_engine_SS.lib $(HANDOFF_SDC_TCL)
	@mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_LEVEL=cluster HANDOFF_MODE=$* HANDOFF_NETLIST=$(@D)/spgemm_cluster.v \
	HANDOFF_SPEF=$(@D)/spgemm_cluster_%.spef HANDOFF_ENGINE_LEF=$(HANDOFF_ENGINE)/spgemm_engine.lef \
	HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_%.lib HANDOFF_SDC=$@ \
	HANDOFF_PROJECT_SETUP=$(HANDOFF_CHECKS)/cluster.$*.project_setup.rpt \
	    $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl $(call HANDOFF_RUN,cluster_sdc_$*)

# ----------------------------------------------------------------------------
# Flat cluster
# ----------------------------------------------------------------------------
# The flat view is the two netlists in one file and the SPEF of each level,
# the engine's read once for each instance, as read_flat.tcl does.
$(HANDOFF_FLAT)/spgemm_cluster_flat.v: $(HANDOFF_ENGINE)/spgemm_engine.v $(HANDOFF_CLUSTER)/spgemm_cluster.v
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_FLAT)/read_flat.tcl: flow/handoff/read_flat.tcl
	@mkdir -p $(@D)
	cp $< $@

# The flat database holds the top's cells and wires and each engine's, moved
# into place, with the engines' pins as plain shapes. Its DEF is written with
# it and streamed to GDS, which must match the cluster's GDS on every drawn
# layer.
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAM_LEFS = $(foreach ram,fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64,$(HANDOFF_PLATFORM)/lef/$(ram).lef)
HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavour,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
HANDOFF_CELL_GDS  = $(foreach flavour,L R SL,$(HANDOFF_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(HANDOFF_FLAT)/spgemm_cluster_flat.odb $(HANDOFF_FLAT)/spgemm_cluster_flat.def &: flow/handoff/flat_db.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	taskset -c $(HANDOFF_CORES) openroad -python -no_init flow/handoff/flat_db.py $(HANDOFF_CLUSTER_DB) \
	    $(HANDOFF_ENGINE_DB) $(HANDOFF_FLAT)/spgemm_cluster_flat.odb $(HANDOFF_SRAM_LEFS) $(call HANDOFF_RUN,flat_db)
	grep -q '^FLAT DB written' $(HANDOFF)/logs/flat_db.log

$(HANDOFF_CHECKS)/spgemm_cluster_flat.gds: $(HANDOFF_FLAT)/spgemm_cluster_flat.def
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HANDOFF_PLATFORM)/KLayout/asap7.lyt \
	    --output $(HANDOFF_CHECKS)/flat.lyt --lef-files $(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEFS) \
	    --reference-dir $(abspath $(HANDOFF_CHECKS))
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(HANDOFF_CORES) klayout -zz -rd design_name=spgemm_cluster \
	    -rd in_def=$< -rd in_files="$(HANDOFF_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(HANDOFF_CHECKS)/flat.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    $(call HANDOFF_RUN,flat_stream)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each SDC is read in a fresh session with the hand-off netlist and the
# SPEF of each corner. Any message fails it, and so does any item of
# check_setup that the project's own SDC does not leave as well.
handoff-check: $(HANDOFF_SDC_CHECKS) $(HANDOFF_VIEW_CHECKS)

HANDOFF_CHECK = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CORES=$(HANDOFF_CORES) \
    HANDOFF_NETLIST=$(HANDOFF)/$(1)/spgemm_$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/spgemm_$(1)_$(3).spef \
    HANDOFF_ENGINE_LEF=$(HANDOFF_ENGINE)/spgemm_engine.lef HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_$(3).lib \
    HANDOFF_PROJECT_SETUP=$(HANDOFF_CHECKS)/$(1).$(2).project_setup.rpt HANDOFF_SDC=$(4) \
    bash flow/handoff/check_sdc.sh $(5)

$(HANDOFF_CHECKS)/%.pass: $(HANDOFF_VIEWS) flow/handoff/check_sdc.sh flow/handoff/check_sdc.tcl
	@mkdir -p $(@D)
	@set -- $(subst ., ,$*); \
	$(call HANDOFF_CHECK,$$1,$$2,$$3,$(HANDOFF)/$$1/spgemm_$$1.$$2.sdc,$(@D)/$*.log) > $(@D)/$*.out; \
	status=$$?; cat $(@D)/$*.out; [ $$status -eq 0 ] && cp $(@D)/$*.out $@

# Each view is read in a fresh session. Any message fails it, and so does a
# pin that the LEF lacks, or an arc that the mode should not have or lacks.
HANDOFF_VIEW_CHECK = HANDOFF_CHECK_KIND=view HANDOFF_LEVEL=cluster HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_CORES=$(HANDOFF_CORES) HANDOFF_VIEW=$(3) HANDOFF_LEF=$(HANDOFF_CLUSTER)/spgemm_cluster.lef \
    bash flow/handoff/check_sdc.sh $(4)

handoff_view_mode   = $(word 1,$(subst ., ,$*))
handoff_view_corner = $(word 2,$(subst ., ,$*))
handoff_view_lib    = $(call handoff_cluster_lib,$(handoff_view_mode),$(handoff_view_corner))

$(HANDOFF_VIEW_CHECKS): $(HANDOFF_CHECKS)/view.%.pass: $(HANDOFF_VIEWS) flow/handoff/check_sdc.sh flow/handoff/check_view.tcl
	@mkdir -p $(@D)
	@$(call HANDOFF_VIEW_CHECK,$(handoff_view_mode),$(handoff_view_corner),$(handoff_view_lib),$(@D)/view.$*.log) \
	    > $(@D)/view.$*.out; \
	status=$$?; cat $(@D)/view.$*.out; [ $$status -eq 0 ] && cp $(@D)/view.$*.out $@

# The SDC check must fail on an SDC that names a port the netlist lacks, and
# on one that leaves a port without its delays. The view check must fail on
# a shift view written from the functional view SDC, on one written with
# the clock gates left held, on the shift view read as the functional one,
# and on a shift view with an output's arcs or an input taken out.
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

handoff-check-bad: $(HANDOFF_CLUSTER)/spgemm_cluster.func.sdc $(HANDOFF_CLUSTER)/spgemm_cluster_SS.spef \
                   $(HANDOFF_ENGINE)/spgemm_engine_SS.lib $(HANDOFF_CLUSTER)/spgemm_cluster.lef \
                   $(HANDOFF_CLUSTER)/spgemm_cluster_shift_SS.lib
	@mkdir -p $(HANDOFF_BAD) $(HANDOFF)/logs
	sed 's/get_ports {in_last}/get_ports {in_final}/' $< > $(HANDOFF_BAD)/renamed_port.sdc
	grep -v 'get_ports {out_ready}' $< | grep -v 'get_ports {in_last}\]' > $(HANDOFF_BAD)/missing_delay.sdc
	HANDOFF_MODE=shift HANDOFF_VIEW_SDC=flow/handoff/cluster_view.sdc HANDOFF_CORNER=SS HANDOFF_DB=$(HANDOFF_CLUSTER_DB) \
	HANDOFF_SPEF=$(HANDOFF_CLUSTER)/spgemm_cluster_SS.spef HANDOFF_LIB=$(HANDOFF_BAD)/wrong_sdc.lib \
	HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_SS.lib \
	    $(HANDOFF_OPENROAD) flow/handoff/cluster_views.tcl $(call HANDOFF_RUN,bad_view_wrong_sdc)
	HANDOFF_MODE=func HANDOFF_VIEW_SDC=flow/handoff/cluster_view_shift.sdc HANDOFF_CORNER=SS \
	HANDOFF_DB=$(HANDOFF_CLUSTER_DB) HANDOFF_SPEF=$(HANDOFF_CLUSTER)/spgemm_cluster_SS.spef \
	HANDOFF_LIB=$(HANDOFF_BAD)/gates_held.lib HANDOFF_ENGINE_LIB=$(HANDOFF_ENGINE)/spgemm_engine_SS.lib \
	    $(HANDOFF_OPENROAD) flow/handoff/cluster_views.tcl $(call HANDOFF_RUN,bad_view_gates_held)
	cp $(HANDOFF_CLUSTER)/spgemm_cluster_shift_SS.lib $(HANDOFF_BAD)/wrong_mode.lib
	perl -0777 -pe 's/(pin\("scan_out\[0\]"\) \{\n\s*direction : output;\n\s*capacitance : \S+;)\n.*?\n    \}\n/$$1\n    }\n/s' \
	    $(HANDOFF_CLUSTER)/spgemm_cluster_shift_SS.lib > $(HANDOFF_BAD)/missing_arc.lib
	perl -0777 -pe 's/\n    pin\("scan_in\[0\]"\) \{.*?\n    \}(?=\n)//s' \
	    $(HANDOFF_CLUSTER)/spgemm_cluster_shift_SS.lib > $(HANDOFF_BAD)/missing_pin.lib
	@for name in missing_arc missing_pin; do \
	  ! cmp -s $(HANDOFF_BAD)/$$name.lib $(HANDOFF_CLUSTER)/spgemm_cluster_shift_SS.lib || \
	      { echo "$$name: the edit left the view unchanged"; exit 1; }; \
	done
	@failed=0; for case in renamed_port missing_delay; do \
	  if $(call HANDOFF_CHECK,cluster,func,SS,$(HANDOFF_BAD)/$$case.sdc,$(HANDOFF_BAD)/$$case.log); then \
	    echo "$$case: the check passed a bad SDC"; failed=1; \
	  else \
	    echo "$$case: failed as it must"; \
	  fi; \
	done; \
	for case in wrong_sdc:shift gates_held:shift wrong_mode:func missing_arc:shift missing_pin:shift; do \
	  name=$${case%:*}; mode=$${case#*:}; \
	  if $(call HANDOFF_VIEW_CHECK,$$mode,SS,$(HANDOFF_BAD)/$$name.lib,$(HANDOFF_BAD)/$$name.log); then \
	    echo "$$name: the check passed a bad view"; failed=1; \
	  else \
	    echo "$$name: failed as it must"; \
	  fi; \
	done; exit $$failed

# The flat set is linked in sta at each corner, every loaded driver must be
# annotated, and every register must see its clock. The clock insertion of
# each level is reported.
handoff-flat-check: $(HANDOFF_CHECKS)/flat.pass $(HANDOFF_CHECKS)/flat_xor.pass

$(HANDOFF_CHECKS)/flat_xor.pass: $(HANDOFF_CHECKS)/spgemm_cluster_flat.gds $(HANDOFF_CLUSTER)/spgemm_cluster.gds \
                                 flow/handoff/flat_xor.py
	taskset -c $(HANDOFF_CORES) klayout -zz -rd flat_gds=$< -rd cluster_gds=$(HANDOFF_CLUSTER)/spgemm_cluster.gds \
	    -rd threads=$(HANDOFF_XOR_THREADS) -r flow/handoff/flat_xor.py > $(HANDOFF)/logs/flat_xor.log 2>&1
	grep -E '^(flat xor|FLAT XOR)' $(HANDOFF)/logs/flat_xor.log
	grep -qx 'FLAT XOR PASS' $(HANDOFF)/logs/flat_xor.log && touch $@

$(HANDOFF_CHECKS)/flat.pass: $(HANDOFF_FLAT)/spgemm_cluster_flat.v $(HANDOFF_FLAT)/read_flat.tcl flow/handoff/check_flat.tcl \
                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/spgemm_engine_$(corner).spef \
                                 $(HANDOFF_CLUSTER)/spgemm_cluster_$(corner).spef)
	@mkdir -p $(@D) $(HANDOFF)/logs
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_FLAT=$(HANDOFF_FLAT) $(HANDOFF_STA) flow/handoff/check_flat.tcl \
	      > $(HANDOFF)/logs/flat_$$corner.log 2>&1; \
	  grep -E '^(flat|FLAT)' $(HANDOFF)/logs/flat_$$corner.log; \
	  grep -qx "FLAT SET PASS $$corner" $(HANDOFF)/logs/flat_$$corner.log || failed=1; \
	done; [ $$failed -eq 0 ] && touch $@

# ----------------------------------------------------------------------------
# Cluster pin table
# ----------------------------------------------------------------------------
# The database is no prerequisite, as above, so the table is written each
# time the target is named.
.PHONY: doc/cluster_pins.csv

doc/cluster_pins.csv: scripts/write_pin_table.tcl
	PIN_TABLE_DB=$(HANDOFF_CLUSTER_DB) PIN_TABLE_CSV=$@ $(HANDOFF_OPENROAD) scripts/write_pin_table.tcl
