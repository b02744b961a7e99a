# ============================================================================
# layout.mk  -  Synthesis and layout targets of fanworm
# ============================================================================

# Each stage reruns only when the content of its inputs, its command or the
# stage before it changed (scripts/run_stage.py). Databases stay in
# build/fanworm, which links outside the checkout.

include tools/tools.mk

BUILD         = build/fanworm
KEYS          = $(BUILD)/keys
SYNTH_NETLIST = $(BUILD)/synth/fanworm.v
FUNC_SDC      = constraints/fanworm_func.sdc
SHIFT_SDC     = constraints/fanworm_shift.sdc
RTL_FILES     = rtl/fw_pkg.sv $(filter-out rtl/fw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLACED_DEF    = $(BUILD)/placed.def
RUN_STAGE     = python3 scripts/run_stage.py

FLOW_FILES = flow/config.mk flow/fastroute.tcl tools/tools.mk
FLOORPLAN_FILES = flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_FILES = flow/scan_stitch.tcl
CTS_FILES = flow/sram_clock_lead.tcl flow/post_cts.tcl flow/scan_restitch.tcl
ECO_FILES = flow/route_eco.tcl
FINAL_FILES = flow/upper_layer_rc.tcl

.PHONY: synth floorplan place cts global-route route eco final early check-floorplan check-floorplan-fault \
        flow-checks flow-checks-fault views picture

synth:
	@$(RUN_STAGE) --name synth --key $(KEYS)/synth --output $(SYNTH_NETLIST) \
	    --inputs $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	    --command '$(call run_synthesis,$(SYNTH_NETLIST),$(FUNC_SDC),$(RTL_FILES))'

floorplan: synth
	@$(RUN_STAGE) --name floorplan --key $(KEYS)/floorplan --after $(KEYS)/synth \
	    --output $(ORFS_RESULT)/2_floorplan.odb \
	    --inputs $(FLOW_FILES) $(FLOORPLAN_FILES) \
	    --command '$(layout_import) && $(call run_layout,floorplan)'

place: floorplan
	@$(RUN_STAGE) --name place --key $(KEYS)/place --after $(KEYS)/floorplan \
	    --output $(ORFS_RESULT)/3_place.odb --output $(PLACED_DEF) \
	    --inputs $(FLOW_FILES) $(PLACE_FILES) \
	    --command '$(call run_layout,place) && $(call write_def,$(ORFS_RESULT)/3_place.odb,$(PLACED_DEF))'

cts: place
	@$(RUN_STAGE) --name cts --key $(KEYS)/cts --after $(KEYS)/place \
	    --output $(ORFS_RESULT)/4_cts.odb \
	    --inputs $(FLOW_FILES) $(CTS_FILES) \
	    --command '$(call run_layout,cts)'

# Global routing alone, for the congestion map
global-route: cts
	@$(RUN_STAGE) --name global-route --key $(KEYS)/global-route --after $(KEYS)/cts \
	    --output $(ORFS_RESULT)/5_1_grt.odb \
	    --inputs $(FLOW_FILES) \
	    --command '$(call run_layout,grt)'

route: cts
	@$(RUN_STAGE) --name route --key $(KEYS)/route --after $(KEYS)/cts \
	    --output $(ORFS_RESULT)/5_route.odb \
	    --inputs $(FLOW_FILES) \
	    --command '$(call run_layout,route)'

# Trim buffers ahead of the SRAM clock pins that the routed tree leaves
# early, and larger drivers where the routed wires come near the slew
# limit. The stage reads the flow's routed and filled database and writes
# the one that the final stage reads.
eco: route
	@$(RUN_STAGE) --name eco --key $(KEYS)/eco --after $(KEYS)/route \
	    --output $(ORFS_RESULT)/5_route.odb \
	    --inputs $(FLOW_FILES) $(ECO_FILES) \
	    --command '$(call run_layout_script,$(ECO_FILES),route_eco)'

final: eco
	@$(RUN_STAGE) --name final --key $(KEYS)/final --after $(KEYS)/eco \
	    --output $(BUILD)/final.def --output $(BUILD)/final.gds \
	    --inputs $(FLOW_FILES) $(FINAL_FILES) \
	    --command '$(call run_layout,final) && $(call run_layout,gds) \
	        && $(call write_def,$(ORFS_RESULT)/6_final.odb,$(BUILD)/final.def) \
	        && cp $(ORFS_RESULT)/6_final.gds $(BUILD)/final.gds'

# Constraints and taps of the placed design, before routing
early: place
	signoff run signoff/fanworm.toml --early $(PLACED_DEF)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	    --chains $(ORFS_RESULT)/scan_chains.txt

# The check must fail on a damaged copy of the placed design.
check-floorplan-fault: place
	python3 tests/cases/damage_floorplan.py $(PLACED_DEF) $(BUILD)/damaged.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/damaged.def --config flow/config.mk > $(BUILD)/damaged.txt
	grep -q "FAIL  macros: bank block column 0 north" $(BUILD)/damaged.txt
	grep -q "FAIL  macros: pending block south" $(BUILD)/damaged.txt
	grep -q "FAIL  pins: west edge " $(BUILD)/damaged.txt
	grep -q "FAIL  scan: 16 chains" $(BUILD)/damaged.txt

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Constraints, macros, supply, wiring, router violations, slack and clock tree of the
# newest stage database, against signoff/pending. A failed stage stops the
# flow but not the checks, which then judge the last stage that ran.
FLOW_CHECKS = $(BUILD)/flow_checks
FLOW_FAULT  = $(BUILD)/flow_checks_fault

flow-checks:
	-$(MAKE) --no-print-directory eco
	mkdir -p $(FLOW_CHECKS)
	$(call run_flow_checks,$(FLOW_CHECKS)/results.txt,$(FLOW_CHECKS)/sdc_warnings.txt)
	python3 scripts/check_flow.py $(FLOW_CHECKS)/results.txt $(FLOW_CHECKS)/sdc_warnings.txt

# A damaged copy of the newest stage database, a constraint that matches
# nothing and a pending list without the flow rows must each fail.
flow-checks-fault:
	rm -rf $(FLOW_FAULT)
	mkdir -p $(FLOW_FAULT)
	$(call damage_layout,$(ORFS_RESULT),$(FLOW_FAULT)/database)
	cp $(FUNC_SDC) $(FLOW_FAULT)/damaged.sdc
	echo "set_false_path -from [get_ports no_such_port]" >> $(FLOW_FAULT)/damaged.sdc
	$(call run_flow_checks,$(FLOW_FAULT)/results.txt,$(FLOW_FAULT)/sdc_warnings.txt,$(FLOW_FAULT)/database,$(FLOW_FAULT)/damaged.sdc)
	sed "/^flow-/d" signoff/pending > $(FLOW_FAULT)/pending
	! python3 scripts/check_flow.py $(FLOW_FAULT)/results.txt $(FLOW_FAULT)/sdc_warnings.txt \
	    --pending $(FLOW_FAULT)/pending > $(FLOW_FAULT)/verdict.txt
	cat $(FLOW_FAULT)/verdict.txt
	grep -q "^FAIL   flow-macros " $(FLOW_FAULT)/verdict.txt
	grep -q "^FAIL   flow-supply " $(FLOW_FAULT)/verdict.txt
	grep -q "^FAIL   flow-unrouted " $(FLOW_FAULT)/verdict.txt
	grep -q "^FAIL   flow-sdc " $(FLOW_FAULT)/verdict.txt
	grep -q "^FAIL   flow-clock-tree " $(FLOW_FAULT)/verdict.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist, SDC of both modes, LEF abstract, Liberty and SPEF at SS and
# FF, and the pin and macro placement record, in build/fanworm/views, from
# the final database that the flow holds (run make final first). None of
# them is committed.
VIEWS = $(BUILD)/views

views: placement-record
	@test -s $(ORFS_RESULT)/6_final.odb || { echo "views: no final database in $(ORFS_RESULT)"; exit 1; }
	rm -rf $(VIEWS)
	$(call run_view_script,$(ORFS_RESULT)/6_final.odb,func,slow,$(VIEWS))
	$(call run_view_script,$(ORFS_RESULT)/6_final.odb,func,fast,$(VIEWS))
	$(call run_view_script,$(ORFS_RESULT)/6_final.odb,shift,slow,$(VIEWS))
	cp $(BUILD)/final.gds $(VIEWS)/fanworm.gds
	cp $(CHECKS_DIR)/placement_record.rst $(VIEWS)/placement_record.rst
	rm -f $(VIEWS)/source_*.sdc
	ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Standard cells, macros and pins of the final layout, for the README
picture: final
	DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$(BUILD)/final_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }
	python3 scripts/pin_marks.py $(BUILD)/final.def --resolution 0.1 --length 6 > $(BUILD)/pin_marks.mvg
	convert $(BUILD)/final_full.png -draw "$$(cat $(BUILD)/pin_marks.mvg)" -resize 900x $(BUILD)/final.png
