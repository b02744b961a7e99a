# ============================================================================
# tools.mk  -  Synthesis and layout tool commands
# ============================================================================

# Synthesis runs gatesyn on tools/synth.tcl. The layout stages run the
# OpenROAD flow scripts on laypnr, which takes OpenROAD's commands.

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
GATESYN    ?= gatesyn
LAYPNR     ?= $(shell command -v laypnr)

ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
ORFS_WORK   = $(abspath build/fanworm/orfs)
ORFS_RESULT = $(ORFS_WORK)/results/asap7/fanworm/base

# The platform sets its own list of cells to avoid, so the flow gets the full
# list on the command line, with no flop that lacks a scan twin and RVT flops
# only.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# The tree builder turns the latency that sram_clock_lead.tcl sets on the
# SRAM clock pins into skew (-latency_as_skew). Skew between registers is
# bounded to 40 ps, and leaves span at most 20 um, which keeps the scan
# links of scan_restitch.tcl short. The double spacing on clock nets is left
# out: the merger's 200 gated branches took the tracks of the street, and
# global routing detoured them by up to 240 ps.
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(ORFS_WORK) \
            OPENROAD_EXE=$(LAYPNR) \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
            SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
            CTS_ARGS="-latency_as_skew -max_skew 40 -sink_clustering_max_diameter 20 -apply_ndr none"

# $(call run_synthesis,NETLIST,SDC,SOURCES)
run_synthesis = mkdir -p $(dir $(1)) && \
    NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(ASAP7_DIR) SYNTHESIS_POST_DELAY=585 \
    $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(dir $(1))synth.log 2>&1 \
    || { tail -30 $(dir $(1))synth.log; exit 1; }

# The netlist and the SDC enter the flow as its synthesis results.
layout_import = mkdir -p $(ORFS_RESULT) && \
    cp $(SYNTH_NETLIST) $(ORFS_RESULT)/1_2_yosys.v && \
    cp $(FUNC_SDC) $(ORFS_RESULT)/1_2_yosys.sdc && \
    $(ORFS_MAKE) do-1_synth

# $(call run_layout,STAGE) with STAGE one of floorplan place cts grt route final gds
run_layout = $(ORFS_MAKE) do-$(1)

# $(call write_def,ODB,DEF): the flow's database is readable by laypnr only.
write_def = printf "read_db %s\nwrite_def %s\n" $(abspath $(1)) $(abspath $(2)) > $(2).tcl && \
    $(LAYPNR) -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

ORFS_LOGS = $(ORFS_WORK)/logs/asap7/fanworm/base

# Messages of the timer for a constraint whose object list came out empty
SDC_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock|with no -clock)

# $(call run_flow_checks,RESULT,SDC_WARNINGS[,DATABASE_DIR[,SDC]]): laypnr
# runs flow/flow_checks.tcl on the newest stage database, and the timer's
# warnings on unmatched constraints are taken from its log and, for the
# build's own databases, from every stage log.
run_flow_checks = rm -f $(1) $(2) && \
    $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) \
        RUN_LOG_NAME_STEM=flow_checks_$(notdir $(basename $(1))) \
        FLOW_CHECK_RESULT=$(abspath $(1)) \
        $(if $(3),FLOW_CHECK_DIR=$(abspath $(3))) \
        $(if $(4),FANWORM_SDC=$(abspath $(4))) \
        > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; \
    grep -h -E '$(SDC_UNMATCHED)' $(1).log $(if $(3),,$(wildcard $(ORFS_LOGS)/[1-6]_*.log)) > $(2); \
    test $$? -le 1

# $(call run_layout_script,SCRIPT,STEM): laypnr runs a layout script in the
# flow's environment. The script's last line starts with STEM, and its
# absence from the log fails the call.
run_layout_script = $(ORFS_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
        > $(ORFS_LOGS)/$(2).make.log 2>&1; \
    grep -q '^$(2):' $(ORFS_LOGS)/$(2).log || { tail -20 $(ORFS_LOGS)/$(2).log; exit 1; }

# $(call run_view_script,DATABASE,MODE,CORNER,VIEW_DIR): laypnr writes the
# hand-off views of one mode at one corner, each in a session of its own, so
# that no view carries another corner's delays.
run_view_script = $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$(2)_$(3) \
        CORNERS=$(3) VIEW_MODE=$(2) VIEW_DIR=$(abspath $(4)) VIEW_DATABASE=$(abspath $(1)) \
        > $(ORFS_LOGS)/views_$(2)_$(3).make.log 2>&1; \
    grep -q '^views:' $(ORFS_LOGS)/views_$(2)_$(3).log || { tail -20 $(ORFS_LOGS)/views_$(2)_$(3).log; exit 1; }

# $(call damage_layout,SOURCE_DIR,DAMAGED_DIR): laypnr writes a damaged copy
# of the newest routed database.
damage_layout = mkdir -p $(2) && \
    DAMAGE_SOURCE=$(abspath $(1)) DAMAGE_TARGET=$(abspath $(2)) \
    $(LAYPNR) -exit tests/cases/damage_layout.tcl > $(2)/damage.log 2>&1 \
    || { tail -20 $(2)/damage.log; exit 1; }
