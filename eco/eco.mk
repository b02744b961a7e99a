# ============================================================================
# eco.mk  -  Patched sources, bench runs and layout of the headroom ECO
# ============================================================================

include tools/eco_tools.mk

ECO_DIR     ?= build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_STAMP    = $(ECO_DIR)/sources.sha256
ECO_PATCHES  = eco/rtl.patch eco/tb.patch eco/model.patch
ECO_TREES    = rtl tb model tests doc

# Runs as the sign-off command names them, plusargs joined by commas.
# design_eco.json holds at most twelve, the sign-off limit, and leaves out
# reset_mgmt and reset_both, which reach no logic that the ECO changes.
# Both still run here.
ECO_BENCH_RUNS = test=workload test=single_queue test=fillers test=cache test=merger test=regs \
                 test=reset_core test=reset_mgmt test=reset_both test=posts test=shared_cq test=spills \
                 test=headroom test=workload,headroom=1

.PHONY: eco-frozen-list eco-sources eco-bench eco-model-test eco-synth eco-cones eco-layout eco-final \
        eco-flow-checks eco-equivalence eco-equivalence-fault eco-placement eco-placement-fault eco-own-checks eco-views \
        eco-scan-flush eco-scan-flush-fault eco-sim-four-state eco-sim-four-state-fault eco-check-vt \
        eco-check-vt-fault

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The copy is made again only when the content of the sources, the patches
# or this file changes. The patched model then writes the case files anew,
# so the fillers case follows the headroom rule too.
eco-sources:
	@mkdir -p $(ECO_DIR)
	@sum=$$(find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum \
	        | cat - $(ECO_PATCHES) eco/eco.mk | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_SRC) ] && [ "$$sum" = "$$(cat $(ECO_STAMP) 2>/dev/null)" ]; then \
	    echo "eco-sources: $(ECO_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_STAMP) && mkdir -p $(ECO_SRC) && \
	cp -r $(ECO_TREES) $(ECO_SRC)/ && \
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	        || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done && \
	( cd $(ECO_SRC) && python3 -m model.cases ) && \
	echo $$sum > $(ECO_STAMP) && \
	echo "eco-sources: $(ECO_SRC) patched"

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 -m model.selftest

# Each run passes on exit status 0 with BENCH PASS and no BENCH FAIL. The
# bench reads its case files relative to the folder it runs in.
eco-bench: eco-sources
	@mkdir -p $(ECO_DIR)/bench
	@failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(abspath $(ECO_DIR))/bench/$$run.log; \
	    ( cd $(ECO_SRC) && $(call simulate_bench,$(RTL_FILES),$$plusargs,$$log) ); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed="$$failed $$run"; \
	    fi; \
	    echo "$$verdict  $$run"; \
	    grep -E "^(FIGURE|RATE|ERROR|headroom write|test )" $$log | sed 's/^/      /'; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi; \
	echo "eco-bench: $(words $(ECO_BENCH_RUNS)) runs passed"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ECO_BUILD     = build/fanworm_eco
ECO_KEYS      = $(ECO_BUILD)/keys
ECO_NETLIST   = $(ECO_BUILD)/synth/fanworm.v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The patched RTL with the base's script and settings, so that every
# register the patch leaves alone comes out as in the base netlist.
eco-synth: eco-sources
	@$(RUN_STAGE) --name eco-synth --key $(ECO_KEYS)/synth --output $(ECO_NETLIST) \
	    --inputs $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	    --command '$(call run_synthesis,$(ECO_NETLIST),$(FUNC_SDC),$(ECO_RTL_FILES))'

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO_EDITS  = $(ECO_BUILD)/eco_edits.tcl
ECO_CONES  = $(ECO_BUILD)/eco_cones.txt
ECO_DEF    = $(ECO_BUILD)/final.def
ECO_GDS    = $(ECO_BUILD)/final.gds

# Registers whose next state the patch changes, and the cells of their
# cones in the ECO netlist, as an edit file for the layout
eco-cones: eco-synth synth
	@$(RUN_STAGE) --name eco-cones --key $(ECO_KEYS)/cones --after $(ECO_KEYS)/synth \
	    --output $(ECO_EDITS) --output $(ECO_CONES) \
	    --inputs $(SYNTH_NETLIST) scripts/eco_cones.py \
	    --command 'python3 scripts/eco_cones.py --base $(SYNTH_NETLIST) --eco $(ECO_NETLIST) \
	        --tcl $(ECO_EDITS) --report $(ECO_CONES)'

# The cones go into a copy of the base's final database, which is routed
# and filled, and are placed, repaired and routed there. The copy and its
# constraints are what the script loads.
eco-layout: final eco-cones
	@$(RUN_STAGE) --name eco-layout --key $(ECO_KEYS)/layout --after $(KEYS)/final \
	    --output $(ECO_ORFS_RESULT)/5_route.odb \
	    --inputs $(ECO_EDITS) $(FLOW_FILES) flow/eco_headroom.tcl tools/eco_tools.mk \
	    --command 'mkdir -p $(ECO_ORFS_RESULT) \
	        && cp $(ORFS_RESULT)/6_final.odb $(ECO_ORFS_RESULT)/5_eco_start.odb \
	        && cp $(ORFS_RESULT)/6_final.sdc $(ECO_ORFS_RESULT)/5_eco_start.sdc \
	        && cp $(ORFS_RESULT)/6_final.sdc $(ECO_ORFS_RESULT)/5_route.sdc \
	        && $(call run_eco_script,flow/eco_headroom.tcl,eco_headroom,ECO_EDIT_FILE=$(abspath $(ECO_EDITS)))'

# The base's final steps on the ECO database: reports, DEF and merged GDS
eco-final: eco-layout
	@$(RUN_STAGE) --name eco-final --key $(ECO_KEYS)/final --after $(ECO_KEYS)/layout \
	    --output $(ECO_DEF) --output $(ECO_GDS) \
	    --inputs $(FLOW_FILES) $(FINAL_FILES) \
	    --command '$(call run_eco_layout,final) && $(call run_eco_layout,gds) \
	        && $(call write_def,$(ECO_ORFS_RESULT)/6_final.odb,$(ECO_DEF)) \
	        && cp $(ECO_ORFS_RESULT)/6_final.gds $(ECO_GDS)'

# The removed cells of the ECO stage into the except list of the ECO's
# frozen table, and the changed-cells cap from its base cell count, after
# each rebuild of the base
eco-frozen-list: eco-layout
	python3 scripts/eco_frozen_except.py $(ECO_ORFS_WORK)/reports/asap7/fanworm/eco/eco_headroom.rpt \
	    signoff/fanworm_eco.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ECO_FLOW_CHECKS = $(ECO_BUILD)/flow_checks
ECO_CHECKS_DIR  = $(ECO_BUILD)/checks
ECO_CHECK_VARS  = ORFS_RESULT=$(ECO_ORFS_RESULT) CHECKS_DIR=$(ECO_CHECKS_DIR)
ECO_OWN_CHECKS  = eco-flow-checks eco-equivalence eco-equivalence-fault eco-placement eco-placement-fault \
                  eco-scan-flush eco-scan-flush-fault eco-sim-four-state eco-sim-four-state-fault \
                  eco-check-vt eco-check-vt-fault

# The project's own checks of the ECO layout, each run whatever the others
# gave, and counted
eco-own-checks: eco-final
	python3 scripts/run_checks.py $(ECO_OWN_CHECKS)

# The flow checks of the base, on the ECO's final database
eco-flow-checks:
	-$(MAKE) --no-print-directory eco-final
	mkdir -p $(ECO_FLOW_CHECKS)
	$(call run_eco_flow_checks,$(ECO_FLOW_CHECKS)/results.txt,$(ECO_FLOW_CHECKS)/sdc_warnings.txt)
	python3 scripts/check_flow.py $(ECO_FLOW_CHECKS)/results.txt $(ECO_FLOW_CHECKS)/sdc_warnings.txt

# The ECO layout's netlist against the patched RTL, scan_en held at 0
eco-equivalence: eco-sources
	$(MAKE) --no-print-directory equivalence $(ECO_CHECK_VARS) SYNTH_NETLIST=$(ECO_NETLIST) \
	    RTL_FILES="$(ECO_RTL_FILES)"

# The base layout must fail against the patched RTL.
eco-equivalence-fault: eco-sources
	mkdir -p $(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory layout-views
	! $(call prove_equivalence,$(LAYOUT_NETLIST),$(ECO_CHECKS_DIR)/equivalence_fault,$(FUNC_SDC),$(ECO_NETLIST),$(ECO_RTL_FILES)) \
	    > $(ECO_CHECKS_DIR)/equivalence_fault.txt
	cat $(ECO_CHECKS_DIR)/equivalence_fault.txt
	grep -q "^equivalence: NOT EQUIVALENT" $(ECO_CHECKS_DIR)/equivalence_fault.txt

# Macros and pins of the ECO layout against the base's, by their placement
# records and DEFs
eco-placement:
	$(MAKE) --no-print-directory placement-record
	$(MAKE) --no-print-directory placement-record $(ECO_CHECK_VARS)
	python3 scripts/check_frozen_placement.py $(CHECKS_DIR)/placement_record.rst \
	    $(ECO_CHECKS_DIR)/placement_record.rst $(CHECKS_DIR)/layout.def $(ECO_CHECKS_DIR)/layout.def

# One macro a row north and reg_ack a track east in a copy of the ECO DEF
eco-placement-fault:
	$(MAKE) --no-print-directory placement-record
	$(MAKE) --no-print-directory placement-record $(ECO_CHECK_VARS)
	python3 tests/cases/move_macro_and_pin.py $(ECO_CHECKS_DIR)/layout.def $(ECO_CHECKS_DIR)/moved.def
	python3 scripts/placement_record.py $(ECO_CHECKS_DIR)/moved.def $(ECO_CHECKS_DIR)/moved_record.rst --macros 41
	! python3 scripts/check_frozen_placement.py $(CHECKS_DIR)/placement_record.rst \
	    $(ECO_CHECKS_DIR)/moved_record.rst $(CHECKS_DIR)/layout.def $(ECO_CHECKS_DIR)/moved.def \
	    > $(ECO_CHECKS_DIR)/moved.txt
	cat $(ECO_CHECKS_DIR)/moved.txt
	grep -q "^FAIL  macro .* moved from" $(ECO_CHECKS_DIR)/moved.txt
	grep -q "^FAIL  pin reg_ack moved from" $(ECO_CHECKS_DIR)/moved.txt

# The ECO stage leaves SI, SE and the chain order of the base database, and
# its flow writes no scan record of its own. The ECO netlist is therefore
# flushed against the base's record.
ECO_SCAN_VARS = $(ECO_CHECK_VARS) SCAN_RECORD=$(SCAN_RECORD)

eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush $(ECO_SCAN_VARS)

# Chain 3 loses one flop in a copy of the ECO netlist.
eco-scan-flush-fault:
	$(MAKE) --no-print-directory scan-flush-fault $(ECO_SCAN_VARS)

# The patched RTL from unknown state
eco-sim-four-state: eco-sources
	mkdir -p $(ECO_CHECKS_DIR)
	$(call simulate_four_state,$(ECO_SRC)/rtl,$(ECO_RTL_FILES),$(ECO_CHECKS_DIR)/four_state.log) \
	    ; status=$$?; grep -v warning $(ECO_CHECKS_DIR)/four_state.log | tail -20; \
	    test $$status -eq 0 && grep -q "^FOUR-STATE PASS" $(ECO_CHECKS_DIR)/four_state.log

# reg_error loses its reset in a copy of the patched RTL.
eco-sim-four-state-fault: eco-sources
	mkdir -p $(ECO_CHECKS_DIR)
	python3 tests/cases/remove_reset.py $(ECO_SRC)/rtl $(ECO_CHECKS_DIR)/rtl_unreset
	! $(call simulate_four_state,$(ECO_CHECKS_DIR)/rtl_unreset,$(patsubst rtl/%,$(ECO_CHECKS_DIR)/rtl_unreset/%,$(RTL_FILES)),$(ECO_CHECKS_DIR)/four_state_fault.log)
	grep -v warning $(ECO_CHECKS_DIR)/four_state_fault.log | tail -20
	grep -q "reg_error is x" $(ECO_CHECKS_DIR)/four_state_fault.log
	grep -q "^FOUR-STATE FAIL" $(ECO_CHECKS_DIR)/four_state_fault.log

# SLVT share of the ECO layout, and of a copy with every second RVT cell
# made SLVT
eco-check-vt:
	$(MAKE) --no-print-directory check-vt $(ECO_CHECK_VARS)

eco-check-vt-fault:
	$(MAKE) --no-print-directory check-vt-fault $(ECO_CHECK_VARS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of the ECO layout, as make views writes the base's, in
# build/fanworm_eco/views
ECO_VIEWS = $(ECO_BUILD)/views

eco-views: eco-placement
	@test -s $(ECO_ORFS_RESULT)/6_final.odb || { echo "eco-views: no final database in $(ECO_ORFS_RESULT)"; exit 1; }
	rm -rf $(ECO_VIEWS)
	$(call run_view_script,$(ECO_ORFS_RESULT)/6_final.odb,func,slow,$(ECO_VIEWS))
	$(call run_view_script,$(ECO_ORFS_RESULT)/6_final.odb,func,fast,$(ECO_VIEWS))
	$(call run_view_script,$(ECO_ORFS_RESULT)/6_final.odb,shift,slow,$(ECO_VIEWS))
	cp $(ECO_GDS) $(ECO_VIEWS)/fanworm.gds
	cp $(ECO_CHECKS_DIR)/placement_record.rst $(ECO_VIEWS)/placement_record.rst
	rm -f $(ECO_VIEWS)/source_*.sdc
	ls -l $(ECO_VIEWS)
