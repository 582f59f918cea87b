# ============================================================================
# start.mk : start files of release 1.2's frozen checks
# ============================================================================

# Each level's start is a DEF of release 1.1's die, rows and pins with its
# hardened instances in place: the SRAMs in the engine, the four engines in
# the cluster. The committed copies in flow/start/ are written by this rule
# from release 1.1's databases, and start-check writes them again from a
# fresh build and compares. Release 1.2 builds from the committed copies
# alone.
START_BUILD       ?= build/start
START_CORES       ?= 12-14
START_ENGINE_DB   ?= build/flag/engine/final.odb
START_CLUSTER_DB  ?= build/flag/cluster/final.odb
START_LEVELS      := engine cluster

start_db = $(if $(filter engine,$(1)),$(START_ENGINE_DB),$(START_CLUSTER_DB))

.PHONY: start-defs start-check start-commit

start-defs:
	@mkdir -p $(START_BUILD)
	@$(foreach level,$(START_LEVELS), \
	    test -s $(call start_db,$(level)) || { echo "missing $(call start_db,$(level))"; exit 1; }; \
	    START_DB=$(call start_db,$(level)) START_DEF=$(START_BUILD)/spgemm_$(level).def \
	    taskset -c $(START_CORES) openroad -exit -no_init -threads 1 flow/start/write_start.tcl \
	        > $(START_BUILD)/spgemm_$(level).log 2>&1 || \
	        { tail -20 $(START_BUILD)/spgemm_$(level).log; exit 1; };)

start-check: start-defs
	@failed=0; \
	for level in $(START_LEVELS); do \
	  if cmp -s flow/start/spgemm_$$level.def $(START_BUILD)/spgemm_$$level.def; then \
	    echo "start $$level: equal to flow/start/spgemm_$$level.def"; \
	  else \
	    echo "start $$level: DIFFERS from flow/start/spgemm_$$level.def"; \
	    diff flow/start/spgemm_$$level.def $(START_BUILD)/spgemm_$$level.def | head -10; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "START CHECK PASS" || { echo "START CHECK FAIL"; exit 1; }

start-commit: start-defs
	cp $(foreach level,$(START_LEVELS),$(START_BUILD)/spgemm_$(level).def) flow/start/
