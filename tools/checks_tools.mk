# ============================================================================
# checks_tools.mk  -  Simulator, layout and equivalence commands of the checks
# ============================================================================

# Included from checks.mk. The simulator is poppy, the layout database is
# read by laypnr and the equivalence proof runs eqcheck through
# tools/equivalence.py.

CHECK_THREADS ?= 4
LAYPNR        ?= $(shell command -v laypnr)
POPPY         ?= poppy

# ----------------------------------------------------------------------------
# Layout export
# ----------------------------------------------------------------------------

# $(call export_layout,ODB,DEF,NETLIST): laypnr alone reads the flow's
# database, so every check gets a DEF and a Verilog netlist.
export_layout = printf "read_db %s\nwrite_def %s\nwrite_verilog %s\n" \
        $(abspath $(1)) $(abspath $(2)) $(abspath $(3)) > $(2).tcl && \
    $(LAYPNR) -threads $(CHECK_THREADS) -exit $(2).tcl > $(2).log 2>&1 \
    || { tail -20 $(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate_scan,CELL_MODELS,NETLIST,PLUSARGS,LOG)
# No SDF is read, so the cells' specify blocks are left out.
simulate_scan = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    --top scan_flush_tb $(1) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v $(2) \
    tests/scan_flush_tb.sv $(3) > $(4) 2>&1

# $(call simulate_four_state,RTL_DIR,RTL_FILES,LOG): four states, registers
# start unknown.
simulate_four_state = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -I $(1) --top four_state_tb $(2) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
    tb/models/icg_cell.v tests/four_state_tb.sv > $(3) 2>&1

# $(call simulate_bench,RTL_FILES,PLUSARGS,LOG): the top-level testbench on
# the RTL.
simulate_bench = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -I rtl --top fanworm_tb $(1) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
    tb/models/icg_cell.v tb/fanworm_tb.sv $(2) > $(3) 2>&1

# $(call bench_define,NAME,VALUE): a define for the testbench's build, given
# among the plusargs of simulate_bench
bench_define = +define+$(1)=$(2)

# $(call simulate_merger,RTL_DIR,RTL_FILES,PLUSARGS,LOG): the merger's unit
# testbench on the RTL.
simulate_merger = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -I $(1) --top merger_tb $(2) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
    tb/models/icg_cell.v tests/merger_tb.sv $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call prove_equivalence,NETLIST,WORK_DIR,SDC,SYNTH_NETLIST,RTL_FILES)
prove_equivalence = CHECK_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) python3 tools/equivalence.py \
    --netlist $(1) --work $(2) --sdc $(3) --synth-netlist $(4) $(5)
