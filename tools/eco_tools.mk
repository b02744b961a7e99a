# ============================================================================
# eco_tools.mk  -  Layout tool commands of the headroom ECO
# ============================================================================

# Included from eco/eco.mk, apart from tools.mk so that the base stages,
# which hash tools.mk, keep their keys.

# The ECO runs the flow in a work folder and variant of its own, so that
# the base's databases and reports stay as they are.
ECO_ORFS_WORK   = $(abspath build/fanworm_eco/orfs)
ECO_ORFS_RESULT = $(ECO_ORFS_WORK)/results/asap7/fanworm/eco
ECO_ORFS_LOGS   = $(ECO_ORFS_WORK)/logs/asap7/fanworm/eco
ECO_ORFS_MAKE   = $(ORFS_MAKE) WORK_HOME=$(ECO_ORFS_WORK) FLOW_VARIANT=eco

# $(call run_eco_script,SCRIPT,STEM,VARIABLES): as run_layout_script, in the
# ECO's work folder.
run_eco_script = mkdir -p $(ECO_ORFS_LOGS) && \
    $(ECO_ORFS_MAKE) $(3) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
        > $(ECO_ORFS_LOGS)/$(2).make.log 2>&1; \
    grep -q '^$(2):' $(ECO_ORFS_LOGS)/$(2).log || { tail -20 $(ECO_ORFS_LOGS)/$(2).log; exit 1; }

# $(call run_eco_layout,STAGE) with STAGE one of final gds
run_eco_layout = $(ECO_ORFS_MAKE) do-$(1)

# $(call run_eco_flow_checks,RESULT,SDC_WARNINGS): flow/flow_checks.tcl on
# the ECO's newest database, with the ECO's router report.
run_eco_flow_checks = rm -f $(1) $(2) && \
    $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) \
        RUN_LOG_NAME_STEM=flow_checks FLOW_CHECK_RESULT=$(abspath $(1)) \
        > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; \
    grep -h -E '$(SDC_UNMATCHED)' $(1).log $(wildcard $(ECO_ORFS_LOGS)/*.log) > $(2); \
    test $$? -le 1
