# ============================================================================
# checks.mk  -  Scan, simulation, equivalence, Vt and placement checks
# ============================================================================

# These targets read the newest layout database and build no layout stage.
# A missing database, record or result fails them.

include tools/checks_tools.mk

CHECKS_DIR     ?= build/checks
ORFS_RESULT    ?= $(abspath build/fanworm/orfs)/results/asap7/fanworm/base
FLOW_HOME      ?= /opt/orfs/flow
RTL_FILES      ?= rtl/fw_pkg.sv $(filter-out rtl/fw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC       ?= constraints/fanworm_func.sdc
SYNTH_NETLIST  ?= build/fanworm/synth/fanworm.v

# The newest stage database of the flow, which is the final one once routing
# has finished. Each has the scan chains stitched.
STAGE_DBS       = $(wildcard $(addprefix $(ORFS_RESULT)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
LAYOUT_DB      ?= $(if $(STAGE_DBS),$(firstword $(shell ls -t $(STAGE_DBS))))
SCAN_RECORD    ?= $(ORFS_RESULT)/scan_chains.txt

LAYOUT_DEF      = $(CHECKS_DIR)/layout.def
LAYOUT_NETLIST  = $(CHECKS_DIR)/layout.v
CELL_MODELS     = $(CHECKS_DIR)/asap7_cells.v

.PHONY: layout-views scan-flush scan-flush-fault sim-four-state sim-four-state-fault equivalence \
        equivalence-fault check-vt check-vt-fault placement-record placement-record-fault \
        post-pressure bench-faults bench-misses merger-bench merger-bench-fault

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# Written anew on every call, in under a second, so that no check reads an
# older database than the flow holds.
layout-views:
	@test -n "$(LAYOUT_DB)" || { echo "checks: no layout database in $(ORFS_RESULT)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	$(call export_layout,$(LAYOUT_DB),$(LAYOUT_DEF),$(LAYOUT_NETLIST))
	@echo "checks: layout views from $(LAYOUT_DB)"

# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same function, so run-time copies are renamed for them.
$(CELL_MODELS):
	mkdir -p $(CHECKS_DIR)
	for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
	        $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	done > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

chain_lengths = $$(awk '{ count[$$1]++ } END { for (k in count) printf "+chain_length_%d=%d ", k, count[k] }' $(1))

scan-flush: layout-views $(CELL_MODELS)
	@test -s $(SCAN_RECORD) || { echo "scan-flush: no scan record $(SCAN_RECORD)"; exit 1; }
	$(call simulate_scan,$(CELL_MODELS),$(LAYOUT_NETLIST),$(call chain_lengths,$(SCAN_RECORD)),$(CHECKS_DIR)/scan_flush.log) \
	    ; status=$$?; grep -v warning $(CHECKS_DIR)/scan_flush.log | tail -20; \
	    test $$status -eq 0 && grep -q "^SCAN FLUSH PASS" $(CHECKS_DIR)/scan_flush.log

# Chain 3 loses one flop in a copy of the netlist, and the run must fail on
# that chain alone.
scan-flush-fault: layout-views $(CELL_MODELS)
	@test -s $(SCAN_RECORD) || { echo "scan-flush-fault: no scan record $(SCAN_RECORD)"; exit 1; }
	python3 tests/cases/damage_scan_chain.py $(LAYOUT_NETLIST) $(SCAN_RECORD) $(CHECKS_DIR)/scan_damaged.v
	! $(call simulate_scan,$(CELL_MODELS),$(CHECKS_DIR)/scan_damaged.v,$(call chain_lengths,$(SCAN_RECORD)),$(CHECKS_DIR)/scan_fault.log)
	grep -v warning $(CHECKS_DIR)/scan_fault.log | tail -20
	grep -Eq "^ +3  clk +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+  FAIL" $(CHECKS_DIR)/scan_fault.log
	grep -q "^SCAN FLUSH FAIL: 1 of 16 chains" $(CHECKS_DIR)/scan_fault.log

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

sim-four-state:
	mkdir -p $(CHECKS_DIR)
	$(call simulate_four_state,rtl,$(RTL_FILES),$(CHECKS_DIR)/four_state.log) \
	    ; status=$$?; grep -v warning $(CHECKS_DIR)/four_state.log | tail -20; \
	    test $$status -eq 0 && grep -q "^FOUR-STATE PASS" $(CHECKS_DIR)/four_state.log

# reg_error loses its reset in a copy of the RTL.
sim-four-state-fault:
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/remove_reset.py rtl $(CHECKS_DIR)/rtl_unreset
	! $(call simulate_four_state,$(CHECKS_DIR)/rtl_unreset,$(patsubst rtl/%,$(CHECKS_DIR)/rtl_unreset/%,$(RTL_FILES)),$(CHECKS_DIR)/four_state_fault.log)
	grep -v warning $(CHECKS_DIR)/four_state_fault.log | tail -20
	grep -q "reg_error is x" $(CHECKS_DIR)/four_state_fault.log
	grep -q "^FOUR-STATE FAIL" $(CHECKS_DIR)/four_state_fault.log

# ----------------------------------------------------------------------------
# Post visibility under pressure
# ----------------------------------------------------------------------------

# The post_pressure rounds alone. test=posts of the sign-off bench ends with
# the same rounds, so CI runs them there.
post-pressure:
	mkdir -p $(CHECKS_DIR)
	$(call simulate_bench,$(RTL_FILES),+test=post_pressure,$(CHECKS_DIR)/post_pressure.log) \
	    ; status=$$?; grep -E "^(ERROR|test |BENCH)" $(CHECKS_DIR)/post_pressure.log \
	    || grep -v warning $(CHECKS_DIR)/post_pressure.log | tail -20; \
	    test $$status -eq 0 && grep -q "^BENCH PASS" $(CHECKS_DIR)/post_pressure.log

# ----------------------------------------------------------------------------
# Port faults at both bank counts
# ----------------------------------------------------------------------------

# Each test runs on the delivered block and on a build with eight banks,
# whose count the testbench takes from the define FANWORM_BANKS. A run
# passes on exit status 0 with BENCH PASS and no BENCH FAIL, so a failed
# assertion fails it as well, and any failed run fails the target. The
# sign-off runs hold the same rounds with four banks, the timer load as a
# figure only, except for the last thirteen tests. lone_port_fresh, which
# starts from reset, runs here alone.
# posts_dense is the first round of lone_port by itself, one port with posts
# at one in four cycles, and posts_half the same at one in two. posts_full
# posts in every cycle, to the bank of port 0 alone and then to the banks of
# all four ports, posts_hot posts in every cycle to queues of macro 0 of the
# port's bank, and posts_spread adds a post in every cycle to the random
# spread of port 0. Posts at any rate are not bank contention, so every
# placement must still leave within 8 cycles, and posts_spread also holds the
# port to one descriptor per cycle. posts_in_turn does the same for port 2
# taking four macros of its bank in turn, from two start values.
# four_macros sends from port 2 alone, then from all four ports at once, to
# four macros of the port's bank in turn. The fourth lookup after a miss
# then reads the miss's macro in the cycle in which its write-back would
# land, so the write-back must copy its other pick, and every port must keep
# one descriptor per cycle within 8 cycles. posts_spread_four spreads port 2
# at random over four macros of its bank, with a post in every cycle, in 32
# rounds for start values 1 to 32, each after a core reset.
# posts_beside_contention keeps macro 2 of bank 1 missing from port 1 while
# port 0 runs alone on bank 0 with its buffers posted again, and posts twice
# to idle queues of the busy macro. post_ready must never stay low for more
# than 48 cycles, and port 0 must drop nothing.
# posts_many_beside_contention does the same with 64 idle queues in the busy
# macro, each posted once at cycle 1000 of the traffic ahead of any later
# repost of port 0. post_ready must never stay low for more than 48 cycles,
# port 0 must drop none of the 8000 descriptors it takes after these posts,
# and every idle queue must hold its post.
# posts_busy_each_bank runs the same case once with each bank B as the busy
# one, from port B mod 4, and the lone port on bank B xor 1, each round after
# a core reset. Beside those checks, post_ready must stay low for at most 28
# cycles, because no post leaves while the busy macro is taken in every
# cycle, so the lag count reaches 12 after 12 cycles and takes the place of
# the count of 32. The contended port's longest stop while the idle posts
# pass must match the 64-cycle request for idle cycles (62 to 78 cycles),
# and the port must accept again within 23 cycles of the last idle post, as
# the request ends once the table has been empty for four cycles.
# posts_under_contention keeps macro 2 of each of banks 0 to 3 missing from
# its own port, with a post in every cycle to idle queues of these banks, in
# the busy macro and then over all macros. post_ready must never stay low for
# more than 48 cycles, and every idle queue must hold its last post.
# posts_slow_store runs each bank B in turn after a core reset. Port B mod 4
# misses on macro 2 of bank B but leaves it free once in every eight or nine
# cycles, and four posts at a time go to idle queues of that macro. The
# store then writes one post in 17 cycles, so the lag count reaches 12
# before a second post of a burst leaves, and the request for idle cycles
# ends each wait before the count of 32 is reached. post_ready must never
# stay low for more than 48 cycles, and every idle queue must hold its post.
# posts_gapped_contention runs the rounds of posts_busy_each_bank with the
# contended port offering only in the first offers cycles of every
# offer_period, so its misses leave the busy macro free in short gaps, and
# with idle_posts posts to idle queues of that macro. The idle queues take
# the rows from 200 up and round past 255 that the busy queues leave free.
# The defaults are 3 of every 9 cycles and 64 posts, and the other runs are
# 72 posts at 3 of 8 and 96 posts at 3 of 8 and 3 of 10. With offer_hold=1
# the contended port keeps a descriptor valid until it is taken and presents
# a new one only in offer cycles, and this runs with 96 posts at 3 of 10,
# 2 of 8 and 2 of 6. Over the gaps the lag count must add up to a request
# for idle cycles, or the lone port's reposts wait behind the idle posts and
# it drops. The lone port must drop none of its 8000 descriptors after the
# offer and place every descriptor within 8 cycles, post_ready must never
# stay low for more than 48 cycles, and every idle queue must hold its post.
FAULT_TESTS = thrash_posts spill_period timer_load timer_load,load_percent=13 timer_starved lone_port \
              lone_port_fresh posts_dense posts_half posts_full posts_hot posts_spread posts_in_turn \
              four_macros posts_spread_four posts_beside_contention posts_many_beside_contention \
              posts_busy_each_bank posts_under_contention posts_slow_store posts_gapped_contention \
              posts_gapped_contention,idle_posts=72,offer_period=8 \
              posts_gapped_contention,idle_posts=96,offer_period=8 \
              posts_gapped_contention,idle_posts=96,offer_period=10 \
              posts_gapped_contention,idle_posts=96,offer_period=10,offer_hold=1 \
              posts_gapped_contention,idle_posts=96,offer_period=8,offers=2,offer_hold=1 \
              posts_gapped_contention,idle_posts=96,offer_period=6,offers=2,offer_hold=1
FAULT_BANKS = 4 8

bench-faults:
	mkdir -p $(CHECKS_DIR)/faults
	@failed=""; \
	for banks in $(FAULT_BANKS); do \
	    for run in $(FAULT_TESTS); do \
	        plusargs="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	        if [ $$banks -ne 4 ]; then plusargs="$$plusargs $(call bench_define,FANWORM_BANKS,$$banks)"; fi; \
	        name=$$(echo $$run | tr ',=' '__')_banks$$banks; \
	        log=$(CHECKS_DIR)/faults/$$name.log; \
	        $(call simulate_bench,$(RTL_FILES),$$plusargs,$$log); status=$$?; \
	        if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	            echo "PASS  $$name"; \
	        else \
	            echo "FAIL  $$name"; failed="$$failed $$name"; \
	        fi; \
	        { grep -m 3 "^ERROR" $$log; grep -E "^(RATE|FIGURE|timer load|lone port|lone_port|posts_spread|test )" $$log; } \
	            | sed 's/^/      /'; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-faults: failed:$$failed"; exit 1; fi; \
	echo "bench-faults: all $$(( $(words $(FAULT_TESTS)) * $(words $(FAULT_BANKS)) )) runs pass"

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

# Bench runs that fail on the current RTL and stay in as misses. Each entry
# is a test with its plusargs joined by commas, a colon, the bank count, a
# colon and a pattern for the run's first ERROR line. A run fails as listed
# on a nonzero exit status or BENCH FAIL, with that first ERROR line. The
# target passes only when every listed run fails as listed. A run that
# passes, or fails in another way, fails the target and must come off the
# list or be looked into. With the list empty the target says so and
# passes.
LISTED_MISSES =

bench-misses:
	mkdir -p $(CHECKS_DIR)/misses
	@stale=""; \
	if [ -z "$(strip $(LISTED_MISSES))" ]; then echo "bench-misses: the list of misses is empty"; exit 0; fi; \
	for entry in $(LISTED_MISSES); do \
	    run=$${entry%%:*}; rest=$${entry#*:}; banks=$${rest%%:*}; pattern=$${rest#*:}; \
	    plusargs="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	    if [ $$banks -ne 4 ]; then plusargs="$$plusargs $(call bench_define,FANWORM_BANKS,$$banks)"; fi; \
	    name=$$(echo $$run | tr ',=' '__')_banks$$banks; \
	    log=$(CHECKS_DIR)/misses/$$name.log; \
	    $(call simulate_bench,$(RTL_FILES),$$plusargs,$$log); status=$$?; \
	    first=$$(grep -m 1 "^ERROR" $$log); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS  $$name: a listed miss now passes: remove it from the list"; stale="$$stale $$name"; \
	    elif { [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log; } && echo "$$first" | grep -q -- "$$pattern"; then \
	        echo "MISS  $$name (listed): $$first"; \
	    else \
	        echo "FAIL  $$name: not the listed failure, a first ERROR line with \"$$pattern\" expected"; stale="$$stale $$name"; \
	        { grep -m 3 "^ERROR" $$log || grep -v warning $$log | tail -5; } | sed 's/^/      /'; \
	    fi; \
	    grep -E "^(RATE|test )|longest latency" $$log | sed 's/^/      /'; \
	done; \
	if [ -n "$$stale" ]; then echo "bench-misses: not as listed:$$stale"; exit 1; fi; \
	echo "bench-misses: all $(words $(LISTED_MISSES)) listed misses seen"

# ----------------------------------------------------------------------------
# Merger unit testbench
# ----------------------------------------------------------------------------

# Every run goes, and any failed run fails the target. MERGER_PLUSARGS can
# add a rate bound, for example +min_rate=4.0.
MERGER_TESTS    = in_step twenty_cqs many_cqs random_ready timer reset
MERGER_PLUSARGS ?=

merger-bench:
	mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for test in $(MERGER_TESTS); do \
	    $(call simulate_merger,rtl,$(RTL_FILES),+test=$$test $(MERGER_PLUSARGS),$(CHECKS_DIR)/merger_$$test.log); \
	    status=$$?; \
	    grep -E "^(ERROR|FIGURE|BENCH)" $(CHECKS_DIR)/merger_$$test.log | head -20 | sed "s/^/$$test: /"; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(CHECKS_DIR)/merger_$$test.log)" != "BENCH PASS" ]; then \
	        failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "merger-bench: failed:$$failed"; exit 1; fi; \
	echo "merger-bench: all $(words $(MERGER_TESTS)) runs pass"

# Slots 0 and 1 of every CQE trade places in a copy of the RTL, and the
# in-step run must fail on the order of the mini-CQEs.
merger-bench-fault:
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/swap_cqe_slots.py rtl $(CHECKS_DIR)/rtl_swapped
	! $(call simulate_merger,$(CHECKS_DIR)/rtl_swapped,$(patsubst rtl/%,$(CHECKS_DIR)/rtl_swapped/%,$(RTL_FILES)),+test=in_step,$(CHECKS_DIR)/merger_fault.log)
	grep -E "^(ERROR|FIGURE|BENCH)" $(CHECKS_DIR)/merger_fault.log | head -8
	grep -q "holds mini-CQE .* ahead of 1 older ones" $(CHECKS_DIR)/merger_fault.log
	grep -q "^BENCH FAIL" $(CHECKS_DIR)/merger_fault.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# scan_en is held at 0 and scan_out is left out on both sides. A note says
# when the layout was built from other RTL than the checkout holds.
equivalence: layout-views
	$(call prove_equivalence,$(LAYOUT_NETLIST),$(CHECKS_DIR)/equivalence,$(FUNC_SDC),$(SYNTH_NETLIST),$(RTL_FILES))

# reg_ack is inverted in a copy of the netlist.
equivalence-fault: layout-views
	python3 tests/cases/invert_output.py $(LAYOUT_NETLIST) $(CHECKS_DIR)/equivalence_damaged.v
	! $(call prove_equivalence,$(CHECKS_DIR)/equivalence_damaged.v,$(CHECKS_DIR)/equivalence_fault,$(FUNC_SDC),$(SYNTH_NETLIST),$(RTL_FILES)) \
	    > $(CHECKS_DIR)/equivalence_fault.txt
	cat $(CHECKS_DIR)/equivalence_fault.txt
	grep -q "^equivalence: NOT EQUIVALENT" $(CHECKS_DIR)/equivalence_fault.txt

# ----------------------------------------------------------------------------
# Vt share and placement record
# ----------------------------------------------------------------------------

check-vt: layout-views
	python3 scripts/check_vt.py $(LAYOUT_DEF)

check-vt-fault: layout-views
	python3 tests/cases/raise_slvt.py $(LAYOUT_DEF) $(CHECKS_DIR)/slvt_raised.def
	! python3 scripts/check_vt.py $(CHECKS_DIR)/slvt_raised.def > $(CHECKS_DIR)/slvt_raised.txt
	cat $(CHECKS_DIR)/slvt_raised.txt
	grep -q "^FAIL  vt: SLVT" $(CHECKS_DIR)/slvt_raised.txt

# The record goes to the hand-off only when every pin and all 41 macros of
# the specification are placed.
placement-record: layout-views
	python3 scripts/placement_record.py $(LAYOUT_DEF) $(CHECKS_DIR)/placement_record.rst --macros 41 \
	    --source $(notdir $(LAYOUT_DB))

placement-record-fault: layout-views
	python3 tests/cases/damage_placement.py $(LAYOUT_DEF) $(CHECKS_DIR)/placement_damaged.def
	! python3 scripts/placement_record.py $(CHECKS_DIR)/placement_damaged.def \
	    $(CHECKS_DIR)/placement_damaged.rst > $(CHECKS_DIR)/placement_damaged.txt
	cat $(CHECKS_DIR)/placement_damaged.txt
	grep -q "^FAIL  macro .* is not placed" $(CHECKS_DIR)/placement_damaged.txt
	grep -q "^FAIL  pin reg_ack lies 5.00 um inside the die edge" $(CHECKS_DIR)/placement_damaged.txt
	test ! -e $(CHECKS_DIR)/placement_damaged.rst
