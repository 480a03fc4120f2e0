# ----------------------------------------------------------------------------
# checks.mk  --  Scan shift, four-state and design checks
# ----------------------------------------------------------------------------

CHECKS_OUT         := $(BUILD)/checks
CHECKS_LIBERTY      = $(filter-out %SRAM%,$(wildcard $(KIT_DIR)/lib/NLDM/*_TT_*.lib))
CHECK_RUN          := bash tests/checks/run_check.sh

# A bad input must fail by the check's own verdict, not by a crash or a
# missing file. Arguments: check, log, time limit, command, and an optional
# shell condition that the log must also meet.
define expect_failure
	@if $(CHECK_RUN) $(1) $(2) $(3) $(4); then \
	    echo "$(1)_bad: the check passed a bad input"; echo "$(1)_bad: 0 passed, 1 failed"; exit 1; \
	elif ! grep -Eq "^$(1): [0-9]+ passed, [1-9][0-9]* failed" $(2); then \
	    echo "$(1)_bad: the check did not run to a verdict"; echo "$(1)_bad: 0 passed, 1 failed"; exit 1; \
	elif ! ( $(or $(5),true) ); then \
	    echo "$(1)_bad: the check failed, but not as expected"; echo "$(1)_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	echo "$(1)_bad: the check failed on the bad input, as it must"; echo "$(1)_bad: 1 passed, 0 failed"
endef

# Inputs, each overridable on the command line
SCAN_NETLIST        = $(or $(NETLIST),$(FLOW_OUT)/6_final.v)
SCAN_CHAIN_REPORT   = $(or $(CHAINS),$(FLOW_OUT)/4_2_scan_chains.txt)
FOUR_STATE_NETLIST  = $(or $(NETLIST),$(FLOW_OUT)/1_synth.v)
DESIGN_DB           = $(or $(DB),$(FLOW_OUT)/6_final.odb)
PLACED_DESIGN_DB    = $(or $(PLACED_DB),$(FLOW_OUT)/3_place.odb)

# Time limits in seconds; a check that runs past its limit fails
SCAN_TIMEOUT       := 900
FOUR_STATE_TIMEOUT := 300
DESIGN_TIMEOUT     := 300
FLOORPLAN_TIMEOUT  := 300

.PHONY: checks checks_bad scan_sim scan_sim_bad four_state four_state_bad design_checks design_checks_bad \
        floorplan_stitched floorplan_stitched_bad

checks: scan_sim four_state design_checks floorplan_stitched eco_repair

checks_bad: scan_sim_bad four_state_bad design_checks_bad floorplan_stitched_bad eco_repair_bad

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan_sim:
	@$(CHECK_RUN) scan_sim $(CHECKS_OUT)/scan/scan_sim.log $(SCAN_TIMEOUT) \
	    bash tests/scan/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_OUT)/scan $(CHECKS_LIBERTY)

# Two flip-flops of different chains exchange their SI nets in a copy of the
# netlist, so both chains change length and carry each other's data
scan_sim_bad:
	@mkdir -p $(CHECKS_OUT)/scan_bad
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECKS_OUT)/scan_bad/broken.v
	$(call expect_failure,scan_sim,$(CHECKS_OUT)/scan_bad/scan_sim.log,$(SCAN_TIMEOUT),\
	    bash tests/scan/scan_sim.sh $(CHECKS_OUT)/scan_bad/broken.v $(SCAN_CHAIN_REPORT) \
	    $(CHECKS_OUT)/scan_bad $(CHECKS_LIBERTY))

# ----------------------------------------------------------------------------
# Four-state simulation from reset
# ----------------------------------------------------------------------------

four_state:
	@$(CHECK_RUN) four_state $(CHECKS_OUT)/four_state/four_state.log $(FOUR_STATE_TIMEOUT) \
	    bash tests/four_state/four_state.sh $(FOUR_STATE_NETLIST) $(CHECKS_OUT)/four_state $(CHECKS_LIBERTY)

# The flip-flop that drives rsp_valid loses its rst_n term in a copy of the
# netlist
four_state_bad:
	@mkdir -p $(CHECKS_OUT)/four_state_bad
	python3 tests/four_state/break_reset.py $(FOUR_STATE_NETLIST) $(CHECKS_OUT)/four_state_bad/broken.v
	$(call expect_failure,four_state,$(CHECKS_OUT)/four_state_bad/four_state.log,$(FOUR_STATE_TIMEOUT),\
	    bash tests/four_state/four_state.sh $(CHECKS_OUT)/four_state_bad/broken.v \
	    $(CHECKS_OUT)/four_state_bad $(CHECKS_LIBERTY))

# ----------------------------------------------------------------------------
# Vt mix, utilization and cell counts
# ----------------------------------------------------------------------------

design_checks:
	@$(CHECK_RUN) design_checks $(CHECKS_OUT)/design/design_checks.log $(DESIGN_TIMEOUT) \
	    env DESIGN_DB=$(DESIGN_DB) PLACED_DB=$(PLACED_DESIGN_DB) $(OPENROAD_PY) tests/checks/design_checks.py

# Unplaced BUFx2 cells added to a copy of a database, 20,000 of them, more
# than the room that either count bound leaves at any count near the plan
# (8,000 left the routed bound unbroken on a database of 91,082 routed cells,
# whose room is 9,128)
EXTRA_CELLS := 20000

define add_cells
	printf '%s\n' 'read_db $(1)' 'set block [ord::get_db_block]' \
	    'set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]' \
	    'for {set i 0} {$$i < $(EXTRA_CELLS)} {incr i} {odb::dbInst_create $$block $$master extra_cell_$$i}' \
	    'write_db $(2)' | $(OPENROAD) > $(2).log 2>&1
endef

# A third of the LVT cells move to SLVT and the recorded starting cell area
# grows by a tenth in a copy of the routed database, and both that copy and a
# copy of the placed database get the extra cells; all four bounds must fail,
# read with an empty pending file
design_checks_bad:
	@mkdir -p $(CHECKS_OUT)/design_bad
	INPUT_DB=$(DESIGN_DB) OUTPUT_DB=$(CHECKS_OUT)/design_bad/broken.odb $(OPENROAD_PY) tests/checks/break_design.py
	$(call add_cells,$(CHECKS_OUT)/design_bad/broken.odb,$(CHECKS_OUT)/design_bad/broken.odb)
	$(call add_cells,$(PLACED_DESIGN_DB),$(CHECKS_OUT)/design_bad/broken_placed.odb)
	$(call expect_failure,design_checks,$(CHECKS_OUT)/design_bad/design_checks.log,$(DESIGN_TIMEOUT),\
	    env DESIGN_DB=$(CHECKS_OUT)/design_bad/broken.odb PLACED_DB=$(CHECKS_OUT)/design_bad/broken_placed.odb \
	    PENDING_FILE=/dev/null $(OPENROAD_PY) tests/checks/design_checks.py,\
	    grep -q "^FAIL  Vt mix" $(CHECKS_OUT)/design_bad/design_checks.log && \
	    grep -q "^FAIL  start utilization" $(CHECKS_OUT)/design_bad/design_checks.log && \
	    grep -q "^FAIL  routed cells .* cells" $(CHECKS_OUT)/design_bad/design_checks.log && \
	    grep -q "^FAIL  placed cells .* cells" $(CHECKS_OUT)/design_bad/design_checks.log)

# ----------------------------------------------------------------------------
# Floorplan and scan targets on a stitched database
# ----------------------------------------------------------------------------

# The flow runs the floorplan check before the chains exist. Here it runs on
# the final database, where the chains must be complete.
floorplan_stitched:
	@$(CHECK_RUN) check_floorplan $(CHECKS_OUT)/floorplan/check_floorplan.log $(FLOORPLAN_TIMEOUT) \
	    env INPUT_DB=$(DESIGN_DB) SCAN_STITCHED=1 $(OPENROAD_PY) flow/check_floorplan.py

# One chain forks and another takes the last pclk flip-flop of chain 15 in a
# copy of the database; the scan chain item alone must fail, on both faults
FLOORPLAN_BAD_LOG := $(CHECKS_OUT)/floorplan_bad/check_floorplan.log
FLOORPLAN_BAD_SEEN = [ "$$(grep -c '^FAIL' $(FLOORPLAN_BAD_LOG))" = 1 ] && \
                     grep -q "^FAIL  scan chains" $(FLOORPLAN_BAD_LOG) && \
                     grep -q "chain 3 forks at" $(FLOORPLAN_BAD_LOG) && \
                     grep -q "chain 0 clocked by \['clk', 'pclk'\]" $(FLOORPLAN_BAD_LOG)

floorplan_stitched_bad:
	@mkdir -p $(CHECKS_OUT)/floorplan_bad
	INPUT_DB=$(DESIGN_DB) OUTPUT_DB=$(CHECKS_OUT)/floorplan_bad/broken.odb CHAIN_REPORT=$(SCAN_CHAIN_REPORT) \
	    $(OPENROAD_PY) tests/checks/break_chains.py
	$(call expect_failure,check_floorplan,$(FLOORPLAN_BAD_LOG),$(FLOORPLAN_TIMEOUT),\
	    env INPUT_DB=$(CHECKS_OUT)/floorplan_bad/broken.odb SCAN_STITCHED=1 $(OPENROAD_PY) flow/check_floorplan.py,\
	    $(FLOORPLAN_BAD_SEEN))

# ----------------------------------------------------------------------------
# Setup repair of the sizing ECO round on a small routed block
# ----------------------------------------------------------------------------

# tests/eco/eco_repair_block.tcl routes a block of 50 cells of the kit;
# tests/eco/eco_repair_round.tcl reads it in a session of its own, as an ECO
# round reads the bank's routed database, and runs the repair of
# flow/eco_sizing_repair.tcl under a slew limit that the block breaks. Both
# run at four threads.
ECO_CHECK_OUT     := $(CHECKS_OUT)/eco
ECO_BLOCK_DB      := $(ECO_CHECK_OUT)/block/eco_block.odb
ECO_CHECK_TIMEOUT := 300
ECO_CHECK_ENV     := FLOW_DIR=flow MACROS= THREADS=4 SLEW_LIMIT=40 BLOCK_DB=$(ECO_BLOCK_DB)

$(ECO_BLOCK_DB): $(KIT_DIR)/MANIFEST flow/common.tcl tests/eco/eco_repair_block.tcl
	@mkdir -p $(ECO_CHECK_OUT)/block
	env $(ECO_CHECK_ENV) BLOCK_DIR=$(ECO_CHECK_OUT)/block FLOW_REPORTS=$(ECO_CHECK_OUT)/block \
	    $(OPENROAD) -log $(ECO_CHECK_OUT)/block/eco_block.log tests/eco/eco_repair_block.tcl > /dev/null

# Arguments: output folder, repair wrapper
eco_round = env $(ECO_CHECK_ENV) BLOCK_DIR=$(1) FLOW_REPORTS=$(1) ECO_REPAIR_SCRIPT=$(2) $(OPENROAD) tests/eco/eco_repair_round.tcl

.PHONY: eco_repair eco_repair_bad
eco_repair: $(ECO_BLOCK_DB)
	@mkdir -p $(ECO_CHECK_OUT)/round
	@$(CHECK_RUN) eco_repair $(ECO_CHECK_OUT)/round/eco_repair.log $(ECO_CHECK_TIMEOUT) \
	    $(call eco_round,$(ECO_CHECK_OUT)/round,flow/eco_sizing_repair.tcl)

# Two broken copies of the wrapper: without the switch of the parasitics
# source ahead of repair_design, the repair must stop on the block's net fan
# with RSZ-0074; with a placement estimate of every net in its place, the
# kept nets must lose their extracted wire capacitance
eco_repair_bad: $(ECO_BLOCK_DB)
	@mkdir -p $(ECO_CHECK_OUT)/drop $(ECO_CHECK_OUT)/estimate
	python3 tests/eco/break_repair.py drop flow/eco_sizing_repair.tcl $(ECO_CHECK_OUT)/drop/broken.tcl
	$(call expect_failure,eco_repair,$(ECO_CHECK_OUT)/drop/eco_repair.log,$(ECO_CHECK_TIMEOUT),\
	    $(call eco_round,$(ECO_CHECK_OUT)/drop,$(ECO_CHECK_OUT)/drop/broken.tcl),\
	    grep -q "^FAIL  repair .*RSZ-0074" $(ECO_CHECK_OUT)/drop/eco_repair.log)
	python3 tests/eco/break_repair.py estimate flow/eco_sizing_repair.tcl $(ECO_CHECK_OUT)/estimate/broken.tcl
	$(call expect_failure,eco_repair,$(ECO_CHECK_OUT)/estimate/eco_repair.log,$(ECO_CHECK_TIMEOUT),\
	    $(call eco_round,$(ECO_CHECK_OUT)/estimate,$(ECO_CHECK_OUT)/estimate/broken.tcl),\
	    grep -q "^FAIL  kept nets" $(ECO_CHECK_OUT)/estimate/eco_repair.log)
