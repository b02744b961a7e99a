# ============================================================================
# unit_cells.mk  -  Synthesized cells by unit, a make include
# ============================================================================

# Kept apart from tools.mk, whose content is an input of every layout stage.

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

UNIT_CELLS_DIR ?= build/checks/unit_cells

# $(call run_unit_cells,POLICY,FLAT_NETLIST,REMOVED_LIST): gatesyn keeps every
# module and optimises across the borders (tools/unit_cells.tcl).
run_unit_cells = NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(ASAP7_DIR) SYNTHESIS_POST_DELAY=585 \
    $(GATESYN) tools/unit_cells.tcl $(UNIT_CELLS_DIR)/$(1) $(1) $(2) $(3) $(FUNC_SDC) $(RTL_FILES) \
    > $(UNIT_CELLS_DIR)/$(1).log 2>&1 || { tail -20 $(UNIT_CELLS_DIR)/$(1).log; exit 1; }

# The split counts only if its netlist matches the flat one cell for cell.
# The free run lists the registers that only the register policy holds, and
# the drop run shows whether any register has no effect on an output.

.PHONY: unit-cells
unit-cells:
	mkdir -p $(UNIT_CELLS_DIR)
	$(call run_synthesis,$(UNIT_CELLS_DIR)/flat/fanworm.v,$(FUNC_SDC),$(RTL_FILES))
	$(call run_unit_cells,free,-,-)
	$(call run_unit_cells,drop,-,-)
	$(call run_unit_cells,keep,$(UNIT_CELLS_DIR)/flat/fanworm.v,$(UNIT_CELLS_DIR)/free/removed.tsv)
	grep -q '^same:' $(UNIT_CELLS_DIR)/keep/compare.txt || { cat $(UNIT_CELLS_DIR)/keep/compare.txt; exit 1; }
	cat $(UNIT_CELLS_DIR)/keep/units.txt
