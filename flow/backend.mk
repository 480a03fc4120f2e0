# ----------------------------------------------------------------------------
# backend.mk  --  Scan stitching, clock trees, routing and finish
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan settings
# ----------------------------------------------------------------------------

SCAN_CHAINS       := 16
SCAN_APB_CHAIN    := 15
SCAN_PORT_BUFFER  := BUFx2_ASAP7_75t_L
CHAIN_FILE        := $(FLOW_OUT)/4_1_scan_chains.txt
CHAIN_ORDER_FILE  := $(FLOW_OUT)/4_2_scan_chains.txt

# ----------------------------------------------------------------------------
# Clock tree settings
# ----------------------------------------------------------------------------

# Leaf drivers: at most CLOCK_LEAF_SINKS registers within CLOCK_LEAF_SPAN um
# (half perimeter) on each, as derived in the specification's clocking
# section. Pairs are {most registers, cell}.
CLOCK_LEAF_SINKS    := 16
CLOCK_LEAF_SPAN     := 40
CLOCK_GATE_SIZES    := 16 ICGx4_ASAP7_75t_L
CLOCK_LEAF_SIZES    := 16 BUFx4_ASAP7_75t_L
CLOCK_MACRO_BUFFER  := BUFx8_ASAP7_75t_L
CLOCK_CLUSTER_SIZE  := 10
CLOCK_CLUSTER_SPAN  := 40
# The tree is sized with the wire RC of M6, the lowest layer of its upper nets
# (CLOCK_ROUTE_LAYER); run r14 a, the chosen distribution, used it
CLOCK_WIRE_LAYER    := M6
CLOCK_ROOT_BUFFER   := BUFx12_ASAP7_75t_L
CLOCK_BUFFERS       := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_SLEW_LIMIT    := 60
# A last-level tree buffer further than this from the middle of its loads moves
# there (flow/cts.tcl)
CLOCK_TRUNK_SLACK   := 20

# Branches for path groups (flow/cts.tcl): the tree clusters joined by the
# CLOCK_BRANCH_PATHS worst register paths at or below CLOCK_BRANCH_SLACK ps,
# with ideal clocks, form groups of at most CLOCK_BRANCH_FANOUT clusters
# within CLOCK_BRANCH_SPAN um (half perimeter), and each group hangs from a
# branch buffer of its own (0 paths: none). Off, because the decompressor's
# classes form a column over the die's height that crosses both upper splits
# of the tree; on cb4530e the branches left 17 of the 20 worst paths at
# global routing sharing only the root, and doubled the port registers over
# 30 ps at SS (run r15 c)
CLOCK_BRANCH_PATHS  := 0
CLOCK_BRANCH_SLACK  := 0
CLOCK_BRANCH_SPAN   := 120
CLOCK_BRANCH_FANOUT := 10

# Distribution (flow/cts.tcl): "leaves", the project's leaf drivers under a
# tree on the clock ports' nets, or "builder", the tree builder down to the
# clock pins. With CLOCK_TRUNK_ALL_LEVELS = 1 every trunk buffer, not only the
# last level's, moves beside its loads.
CLOCK_TREE_MODE        := leaves
CLOCK_TRUNK_ALL_LEVELS := 1

# Balance on global-route parasitics (flow/clock_route_balance.tcl): members
# of a tree net's group earlier than the group's latest by more than the
# tolerance in ps get one pad buffer for each step in ps of the gap, in at
# most the given rounds (0: no balance at global routing), and at most
# CLOCK_ROUTE_MAX_PADS of them ahead of one member in a round. The pads gave
# 29 to 54 ps each at SS as routed in run r14 a, about 34 ps typically. A
# step of 18 ps puts a pad on every gap over 9 ps, and a level that gets one
# can overshoot, so the next round chases the sum.
CLOCK_ROUTE_PAD_BUFFER := BUFx4_ASAP7_75t_L
CLOCK_ROUTE_PAD_STEP   := 18
CLOCK_ROUTE_MAX_PADS   := 1
CLOCK_ROUTE_TOLERANCE  := 8
CLOCK_ROUTE_ROUNDS     := 2
# Tree nets routed over CLOCK_ROUTE_DETOUR times their half perimeter, and by
# more than CLOCK_ROUTE_DETOUR_LENGTH um, are reported, and with a nudge
# above 0 routed again before the balance, their drivers moved by
# CLOCK_ROUTE_NUDGE um. Off, with the 18 ps step: on r15's placement the
# nudge and a 34 ps step cut the pads from 1,123 to 452 (run r15 c), but on
# the placement of RTL a0cc3ae the nudge shortened clknet_1_1_0_clk only
# from 358 to 271 um, 381 pads left the sinks 135 ps apart, and setup ended
# at -452.5 ps after the repair against -23.2 ps without it (runs r15 q and
# r15 p)
CLOCK_ROUTE_DETOUR        := 2.0
CLOCK_ROUTE_DETOUR_LENGTH := 40
CLOCK_ROUTE_NUDGE         := 0

# Figures that a distribution is chosen by (flow/clock_judge.tcl): the clk
# sinks' spread at SS and the port registers' distance from the mean, in ps
JUDGE_SINK_SPREAD := 60
JUDGE_PORT_SKEW   := 30

# Balance: clusters earlier than the given fraction of clusters, by more than
# the tolerance in ps, get pad buffers, at most one a pass
CLOCK_PAD_BUFFER         := BUFx2_ASAP7_75t_L
CLOCK_GROUP_PAD_BUFFER   := BUFx4_ASAP7_75t_L
CLOCK_BALANCE_PERCENTILE := 0.9
CLOCK_BALANCE_TOLERANCE  := 8
CLOCK_PAD_PASSES         := 6

# scan_en tree: at most SCAN_ENABLE_SINKS pins within SCAN_ENABLE_SPAN um on a
# leaf buffer and SCAN_ENABLE_FANOUT buffers on a branch
SCAN_ENABLE_BUFFER  := BUFx4_ASAP7_75t_L
SCAN_ENABLE_SINKS   := 32
SCAN_ENABLE_SPAN    := 40
SCAN_ENABLE_FANOUT  := 8

# Margins in ps on top of the constraints' uncertainty. The hold margin covers
# the gap between placement estimates and extracted parasitics.
SETUP_MARGIN        := 0
HOLD_MARGIN         := 10
HOLD_BUFFER_PERCENT := 30

# The ECO stage (flow/eco.tcl) repairs on the routed database with the
# extracted parasitics that sign-off reads (run r08: the same hold slack to
# 0.1 ps). Its margins cover what routing the block again on the same guides
# moves: on run r16's database, hold repaired to +2.0 ps at FF came out at
# -3.1 ps in sign-off, and setup repaired to +0.3 ps at SS at -7.0 ps (run
# r17 trials C and D).
ECO_HOLD_MARGIN     := 8
ECO_SETUP_MARGIN    := 10
# Port-register clock balance in the ECO stage: a clock driver whose earliest
# port register arrives more than ECO_PORT_TARGET ps before the mean clock
# arrival of all registers at SS gets ECO_PORT_PAD_BUFFER pads ahead of its clock
# input, one for each ECO_PORT_PAD_STEP ps of the rest of the gap, rounded up,
# in at most ECO_PORT_PASSES passes. The sign-off bound is 46.9 ps; the
# target leaves room for the gap between the stage's parasitics and
# sign-off's.
ECO_PORT_TARGET     := 20
ECO_PORT_PAD_STEP   := 30
ECO_PORT_PASSES     := 3
ECO_PORT_PAD_BUFFER := BUFx4_ASAP7_75t_L
# 1: the ECO stage also repairs setup, by sizing and buffering, ahead of
# hold. On run r16's database it took setup from -55.1 to -7.0 ps in
# sign-off, by 244 resized cells, 177 of them to a faster Vt (run r17
# trial D). Runs r13 and r14, whose ECO stage routed the block globally
# again before the repair and so gave every net new guides, did not
# converge.
ECO_SETUP           := 1
# Detailed routing of the ECO stage: "all" routes every signal net again on
# its guides, "changed" only the nets that the repair changed, on top of the
# kept wires (stopped on run r16's database, run r17; flow/eco.tcl)
ECO_ROUTE_SCOPE     := all
ECO_ROUTE_ATTEMPTS  := 3
# Margin in percent of the slew and capacitance repair in the third ECO round
# (flow/eco_sizing.tcl); the limits are those of sign-off, on the same
# extracted parasitics, so the margin covers only the routing again.
ECO_SLEW_MARGIN     := 5

# Hold margin of the repair at global routing. The repair routes the changed
# nets again after every buffer, so its run time follows the count of
# endpoints under the margin. With 22 ps it took in 17,655 endpoints and had
# not finished after 2 h 17 min (run r15); with 10 ps it took in 1,646 and the
# stage ended at +10.0 ps at FF and +19.0 ps at SS (run r15 p).
ROUTE_HOLD_MARGIN   := 10

# Rounds of the ECO stage, each followed by detailed routing of the block,
# that the finish stage reads after: 0 (the routed database), 1 (5_3_eco.odb),
# 2 (5_4_eco.odb, a second round of flow/eco.tcl on the first round's
# extracted parasitics) or 3 (5_5_eco.odb, a round of flow/eco_sizing.tcl on
# the second's, whose setup repair only resizes cells and swaps their Vt).
# A round passes the database through when the one before left nothing to
# repair.
ECO_ROUNDS          := 3
ifeq ($(ECO_ROUNDS),0)
ECO_OUTPUT := $(FLOW_OUT)/5_route.odb
else ifeq ($(ECO_ROUNDS),1)
ECO_OUTPUT := $(FLOW_OUT)/5_3_eco.odb
else ifeq ($(ECO_ROUNDS),2)
ECO_OUTPUT := $(FLOW_OUT)/5_4_eco.odb
else ifeq ($(ECO_ROUNDS),3)
ECO_OUTPUT := $(FLOW_OUT)/5_5_eco.odb
else
$(error ECO_ROUNDS is 0, 1, 2 or 3, not $(ECO_ROUNDS))
endif
# With CLOCK_VT = 1, after the last round, the clock drivers of port
# registers that lie more than CLOCK_VT_TARGET ps after the mean clock
# arrival of all registers at SS get SLVT cells, with the single-load buffers
# above them (flow/eco_clock_vt.tcl, 5_6_clock_vt.odb, no routing), and the
# finish stage reads that database. Sign-off allows 46.85 ps (5% of the
# period); on run r18's second-round database the flow read 59.0 ps where
# sign-off read 56.9 ps, and the stage, run there outside the build, took
# the flow's figure to 46.8 ps with 33 cells.
CLOCK_VT            := 1
CLOCK_VT_TARGET     := 36
ifeq ($(CLOCK_VT),1)
FINISH_INPUT        := $(FLOW_OUT)/5_6_clock_vt.odb
else
FINISH_INPUT        := $(ECO_OUTPUT)
endif

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------

# Margins in percent below the slew and capacitance limits for the repair at
# global routing (flow/global_route.tcl), from the gap between global-route
# estimates and extraction measured on run r12's database (run r14)
REPAIR_SLEW_MARGIN  := 20
REPAIR_CAP_MARGIN   := 20

# Capacity removed from each layer in global routing, M1 to M7. The upper
# horizontal layers keep more of their tracks, because the overflow of the
# first routing (run r07) was horizontal on M4 and M6 at 41 and 43% average use.
ROUTE_ADJUSTMENTS   := 0.50 0.45 0.40 0.20 0.25 0.15 0.25
ROUTE_ITERATIONS    := 64
# Lowest layer of the clock tree's upper nets (the leaf nets that reach the
# registers route on the signal layers). On M4 and up, global routing of
# run r10 took these nets around the congested M4 and M5: clknet_2_3_0_clk,
# three pins 33 um apart, got 168 um of guides, and the clusters at the far
# end of such nets arrived 209 ps later at FF than their neighbours (setup
# -429.1 ps, hold -135.2 ps before repair). M6 and M7 have the lower
# resistance and the lower use (39 and 23%), and the tree was sized with M5's.
CLOCK_ROUTE_LAYER   := M6
# Fill cells of each flavour in use, since a row gap beside an SLVT cell takes
# an SLVT filler (DPL-0050). Decap cells are left out: they are placed after
# routing, and their M1 shapes could break spacing to the routed wires.
FILL_MASTERS        := FILLERxp5 FILLER
FILL_CELLS          := $(foreach flavour,$(subst SLVT,SL,$(subst LVT,L,$(FLOW_VT))), \
                         $(addsuffix _ASAP7_75t_$(flavour),$(FILL_MASTERS)))
EXTRACTION_RULES    := $(KIT_DIR)/rcx_patterns.rules

export SCAN_CHAINS SCAN_APB_CHAIN SCAN_PORT_BUFFER CHAIN_FILE CHAIN_ORDER_FILE
export CLOCK_LEAF_SINKS CLOCK_LEAF_SPAN CLOCK_GATE_SIZES CLOCK_LEAF_SIZES CLOCK_MACRO_BUFFER CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_SPAN
export CLOCK_BRANCH_PATHS CLOCK_BRANCH_SLACK CLOCK_BRANCH_SPAN CLOCK_BRANCH_FANOUT
export CLOCK_TRUNK_SLACK CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_SLEW_LIMIT SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT
export CLOCK_VT_TARGET ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_ROUNDS ROUTE_HOLD_MARGIN ECO_PORT_TARGET ECO_PORT_PAD_STEP ECO_PORT_PASSES ECO_PORT_PAD_BUFFER \
       ECO_SETUP ECO_ROUTE_SCOPE ECO_ROUTE_ATTEMPTS
export CLOCK_TREE_MODE CLOCK_TRUNK_ALL_LEVELS CLOCK_ROUTE_PAD_BUFFER CLOCK_ROUTE_PAD_STEP CLOCK_ROUTE_TOLERANCE CLOCK_ROUTE_ROUNDS CLOCK_ROUTE_MAX_PADS \
       CLOCK_ROUTE_DETOUR CLOCK_ROUTE_DETOUR_LENGTH CLOCK_ROUTE_NUDGE
export JUDGE_SINK_SPREAD JUDGE_PORT_SKEW
export CLOCK_PAD_BUFFER CLOCK_GROUP_PAD_BUFFER CLOCK_BALANCE_PERCENTILE CLOCK_BALANCE_TOLERANCE CLOCK_PAD_PASSES
export SCAN_ENABLE_BUFFER SCAN_ENABLE_SINKS SCAN_ENABLE_SPAN SCAN_ENABLE_FANOUT
export ROUTE_ADJUSTMENTS ROUTE_ITERATIONS CLOCK_ROUTE_LAYER FILL_CELLS EXTRACTION_RULES REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN

STITCH_SETTINGS = $(SCAN_CHAINS) $(SCAN_APB_CHAIN) $(SCAN_PORT_BUFFER) $(FLOW_VT) $(THREADS)
CTS_SETTINGS    = $(STITCH_SETTINGS) $(DONT_USE) $(CLOCK_LEAF_SINKS) $(CLOCK_LEAF_SPAN) $(CLOCK_GATE_SIZES) $(CLOCK_LEAF_SIZES) \
                  $(CLOCK_MACRO_BUFFER) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_SPAN) $(CLOCK_TRUNK_SLACK) $(CLOCK_WIRE_LAYER) $(CLOCK_ROOT_BUFFER) \
                  $(CLOCK_BUFFERS) $(CLOCK_PAD_BUFFER) $(CLOCK_GROUP_PAD_BUFFER) $(CLOCK_BALANCE_PERCENTILE) $(CLOCK_BALANCE_TOLERANCE) $(CLOCK_PAD_PASSES) \
                  $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_SINKS) $(SCAN_ENABLE_SPAN) $(SCAN_ENABLE_FANOUT) \
                  $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(CLOCK_TREE_MODE) $(CLOCK_TRUNK_ALL_LEVELS) \
                  $(CLOCK_BRANCH_PATHS) $(CLOCK_BRANCH_SLACK) $(CLOCK_BRANCH_SPAN) $(CLOCK_BRANCH_FANOUT)
GRT_SETTINGS    = $(CTS_SETTINGS) $(SIGNAL_LAYERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_ITERATIONS) $(CLOCK_ROUTE_LAYER) \
                  $(CLOCK_ROUTE_PAD_BUFFER) $(CLOCK_ROUTE_PAD_STEP) $(CLOCK_ROUTE_TOLERANCE) $(CLOCK_ROUTE_ROUNDS) $(CLOCK_ROUTE_MAX_PADS) \
                  $(CLOCK_ROUTE_DETOUR) $(CLOCK_ROUTE_DETOUR_LENGTH) $(CLOCK_ROUTE_NUDGE) \
                  $(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(ROUTE_HOLD_MARGIN)
ROUTE_SETTINGS  = $(GRT_SETTINGS) $(FILL_CELLS)
ECO_SETTINGS    = $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(HOLD_BUFFER_PERCENT) $(ECO_PORT_TARGET) $(ECO_PORT_PAD_STEP) $(ECO_PORT_PASSES) \
                  $(ECO_PORT_PAD_BUFFER) $(ECO_SETUP) $(ECO_ROUTE_SCOPE) $(ECO_ROUTE_ATTEMPTS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

STITCH_SCRIPTS := flow/common.tcl flow/scan_stitch.py flow/scan_place.tcl
CTS_SCRIPTS    := flow/common.tcl flow/location_groups.py flow/clock_leaves.py flow/scan_reorder.py flow/scan_enable_tree.py flow/cts.tcl flow/clock_balance.tcl flow/cts_repair.tcl \
                  flow/stage_timing.tcl
GRT_SCRIPTS    := flow/common.tcl flow/global_route.tcl flow/stage_timing.tcl flow/picture.tcl flow/clock_levels.tcl \
                  flow/clock_route_balance.tcl
ROUTE_SCRIPTS  := flow/common.tcl flow/detail_route.tcl
ECO_SCRIPTS    := flow/common.tcl flow/eco.tcl flow/stage_timing.tcl flow/port_registers.tcl
FINISH_SCRIPTS := flow/common.tcl flow/finish.tcl flow/final_timing.tcl flow/stage_timing.tcl \
                  flow/clock_report.tcl flow/stream_gds.py flow/picture.tcl flow/cell_count.py flow/clock_levels.tcl \
                  flow/clock_levels.py

$(FLOW_STAMPS)/stitch.sha256: $(FLOW_OUT)/3_place.odb flow_always
	$(call write_stamp,$@,$(STITCH_SETTINGS),$(FLOW_OUT)/3_place.odb $(STITCH_SCRIPTS))

$(FLOW_STAMPS)/cts.sha256: $(FLOW_OUT)/4_1_scan.odb flow_always
	$(call write_stamp,$@,$(CTS_SETTINGS),$(FLOW_OUT)/4_1_scan.odb $(CHAIN_FILE) $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS))

$(FLOW_STAMPS)/clock_report.sha256: $(FLOW_OUT)/4_cts.odb flow_always
	$(call write_stamp,$@,$(CLOCK_WIRE_LAYER) $(CLOCK_SLEW_LIMIT) $(JUDGE_SINK_SPREAD) $(JUDGE_PORT_SKEW),$(FLOW_OUT)/4_cts.odb $(FUNC_SDC) \
	    flow/common.tcl flow/clock_report.tcl flow/clock_levels.tcl flow/clock_judge.tcl)

$(FLOW_STAMPS)/clock_judge.sha256: $(FLOW_OUT)/5_1_global.odb flow_always | $(FLOW_REPORTS)/4_cts_clocks.txt
	$(call write_stamp,$@,$(CLOCK_SLEW_LIMIT) $(JUDGE_SINK_SPREAD) $(JUDGE_PORT_SKEW),$(FLOW_OUT)/5_1_pre.odb $(FLOW_OUT)/5_1_pre_slow.spef $(FLOW_OUT)/5_1_pre_fast.spef \
	    $(FLOW_REPORTS)/4_cts_clock_levels.tsv $(FLOW_REPORTS)/5_1_clock_levels.tsv flow/common.tcl flow/clock_judge.tcl flow/clock_levels.tcl \
	    flow/clock_levels.py)

$(FLOW_STAMPS)/global_route.sha256: $(FLOW_OUT)/4_cts.odb flow_always
	$(call write_stamp,$@,$(GRT_SETTINGS),$(FLOW_OUT)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(GRT_SCRIPTS))

$(FLOW_STAMPS)/route.sha256: $(FLOW_OUT)/5_1_global.odb flow_always
	$(call write_stamp,$@,$(ROUTE_SETTINGS),$(FLOW_OUT)/5_1_global.odb $(ROUTE_SCRIPTS))

$(FLOW_STAMPS)/eco.sha256: $(FLOW_OUT)/5_route.odb flow_always
	$(call write_stamp,$@,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(ECO_SETTINGS),$(FLOW_OUT)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS))

$(FLOW_STAMPS)/eco2.sha256: $(FLOW_OUT)/5_3_eco.odb flow_always
	$(call write_stamp,$@,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(ECO_SETTINGS),$(FLOW_OUT)/5_3_eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS))

$(FLOW_STAMPS)/eco3.sha256: $(FLOW_OUT)/5_4_eco.odb flow_always
	$(call write_stamp,$@,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(ECO_SETTINGS) $(ECO_SLEW_MARGIN),$(FLOW_OUT)/5_4_eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS) \
	    flow/eco_sizing.tcl flow/eco_sizing_repair.tcl)

$(FLOW_STAMPS)/clock_vt.sha256: $(ECO_OUTPUT) flow_always
	$(call write_stamp,$@,$(EXTRACTION_RULES) $(ECO_ROUNDS) $(CLOCK_VT_TARGET),$(ECO_OUTPUT) $(FUNC_SDC) $(SHIFT_SDC) \
	    flow/common.tcl flow/extract_spef.tcl flow/eco_clock_vt.tcl flow/stage_timing.tcl flow/port_registers.tcl)

$(FLOW_STAMPS)/finish.sha256: $(FINISH_INPUT) flow_always
	$(call write_stamp,$@,$(ROUTE_SETTINGS) $(EXTRACTION_RULES) $(ECO_ROUNDS),$(FINISH_INPUT) $(FUNC_SDC) $(SHIFT_SDC) \
	    $(FINISH_SCRIPTS) $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/MANIFEST)

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

.PHONY: stitch
stitch: $(FLOW_OUT)/4_1_scan.odb

$(FLOW_OUT)/4_1_scan.odb: $(FLOW_STAMPS)/stitch.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/3_place.odb OUTPUT_DB=$(FLOW_OUT)/4_1_stitch.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/4_1_scan_stitch.log $(OPENROAD_PY) flow/scan_stitch.py
	INPUT_DB=$(FLOW_OUT)/4_1_stitch.odb OUTPUT_DB=$(FLOW_OUT)/4_1_scan.tmp.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/4_1_scan_place.log flow/scan_place.tcl
	mv $(FLOW_OUT)/4_1_scan.tmp.odb $@

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

.PHONY: cts
cts: $(FLOW_OUT)/4_cts.odb $(FLOW_REPORTS)/4_cts_clocks.txt

$(FLOW_OUT)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/4_1_scan.odb OUTPUT_DB=$(FLOW_OUT)/4_2_leaves.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/4_2_clock_leaves.log $(OPENROAD_PY) flow/clock_leaves.py
	INPUT_DB=$(FLOW_OUT)/4_2_leaves.odb OUTPUT_DB=$(FLOW_OUT)/4_2_reordered.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/4_2_scan_reorder.log $(OPENROAD_PY) flow/scan_reorder.py
	INPUT_DB=$(FLOW_OUT)/4_2_reordered.odb OUTPUT_DB=$(FLOW_OUT)/4_2_scan_enable.odb \
	    bash flow/logged.sh $(FLOW_LOGS)/4_2_scan_enable_tree.log $(OPENROAD_PY) flow/scan_enable_tree.py
	INPUT_DB=$(FLOW_OUT)/4_2_scan_enable.odb OUTPUT_DB=$(FLOW_OUT)/4_2_tree.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/4_2_cts.log flow/cts.tcl
	INPUT_DB=$(FLOW_OUT)/4_2_tree.odb OUTPUT_DB=$(FLOW_OUT)/4_3_balanced.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/4_3_clock_balance.log flow/clock_balance.tcl
	INPUT_DB=$(FLOW_OUT)/4_3_balanced.odb OUTPUT_DB=$(FLOW_OUT)/4_cts.tmp.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/4_4_cts_repair.log flow/cts_repair.tcl
	mv $(FLOW_OUT)/4_cts.tmp.odb $@

# Insertion delay and skew of the built trees, macros included
$(FLOW_REPORTS)/4_cts_clocks.txt: $(FLOW_STAMPS)/clock_report.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	for corner in slow typical; do \
	    INPUT_DB=$(FLOW_OUT)/4_cts.odb STAGE=4_cts PARASITICS=placement CORNER=$$corner \
	        $(OPENROAD) -log $(FLOW_LOGS)/4_5_clock_report_$$corner.log flow/clock_report.tcl || exit 1; \
	done
	LEVELS_STANDALONE=1 INPUT_DB=$(FLOW_OUT)/4_cts.odb PARASITICS=placement LEVELS_TABLE=$(FLOW_REPORTS)/4_cts_clock_levels.tsv \
	    $(OPENROAD) -log $(FLOW_LOGS)/4_6_clock_levels.log flow/clock_levels.tcl
	for corner in slow typical fast; do \
	    INPUT_DB=$(FLOW_OUT)/4_cts.odb PARASITICS=placement CORNER=$$corner JUDGE_REPORT=$(FLOW_REPORTS)/4_cts_clock_judge_$$corner.txt \
	        $(OPENROAD) -log $(FLOW_LOGS)/4_7_clock_judge_$$corner.log flow/clock_judge.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

.PHONY: global_route route
global_route: $(FLOW_OUT)/5_1_global.odb $(FLOW_REPORTS)/5_1_clock_levels.txt
route: $(FLOW_OUT)/5_route.odb $(FLOW_REPORTS)/5_1_clock_levels.txt

$(FLOW_OUT)/5_1_global.odb: $(FLOW_STAMPS)/global_route.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/4_cts.odb OUTPUT_DB=$(FLOW_OUT)/5_1_global.tmp.odb \
	    GUIDES=$(FLOW_OUT)/5_1_global.guide \
	    PRE_REPAIR_DB=$(FLOW_OUT)/5_1_pre.odb PRE_REPAIR_SPEF=$(FLOW_OUT)/5_1_pre.spef \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_LOGS)/5_1_global_route.log flow/global_route.tcl
	mv $(FLOW_OUT)/5_1_global.tmp.odb $@

# The clk distribution at global routing, ahead of the data repair: the
# figures it is chosen by at each corner, and its levels beside the tree
# stage's estimate. The global route's estimate is written for the two
# corners of its session, slow and fast; the typical corner reads the slow
# one's (the kit gives one wire RC for all corners).
$(FLOW_REPORTS)/5_1_clock_levels.txt: $(FLOW_STAMPS)/clock_judge.sha256 $(FLOW_REPORTS)/4_cts_clocks.txt
	for corner in slow typical fast; do \
	    estimate=slow; [ $$corner = fast ] && estimate=fast; \
	    INPUT_DB=$(FLOW_OUT)/5_1_pre.odb PARASITICS=$(FLOW_OUT)/5_1_pre_$$estimate.spef CORNER=$$corner \
	        JUDGE_REPORT=$(FLOW_REPORTS)/5_1_clock_judge_$$corner.txt \
	        $(OPENROAD) -log $(FLOW_LOGS)/5_1_clock_judge_$$corner.log flow/clock_judge.tcl || exit 1; \
	done
	python3 flow/clock_levels.py tree=$(FLOW_REPORTS)/4_cts_clock_levels.tsv \
	    global=$(FLOW_REPORTS)/5_1_clock_levels.tsv > $@.tmp
	mv $@.tmp $@

# Overflow of the first global-routing pass on the tree database, by region,
# layer and net class. It reads the database as it stands and rebuilds
# nothing, and FIRST_PASS=read takes an earlier pass's files instead of
# routing again.
FIRST_PASS ?= route

.PHONY: congestion
congestion:
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(if $(filter read,$(FIRST_PASS)),$(FLOW_OUT)/5_1_first.odb,$(FLOW_OUT)/4_cts.odb) \
	    FIRST_PASS=$(FIRST_PASS) FIRST_PASS_DB=$(FLOW_OUT)/5_1_first.odb \
	    $(OPENROAD) -log $(FLOW_LOGS)/5_1_congestion_classes.log flow/congestion_classes.tcl

$(FLOW_OUT)/5_route.odb: $(FLOW_STAMPS)/route.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/5_1_global.odb OUTPUT_DB=$(FLOW_OUT)/5_route.tmp.odb \
	    GUIDES=$(FLOW_OUT)/5_1_global.guide \
	    $(OPENROAD) -log $(FLOW_LOGS)/5_2_detail_route.log flow/detail_route.tcl
	mv $(FLOW_OUT)/5_route.tmp.odb $@

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Port-register clock balance and repair with the extracted parasitics of the
# routed wires, then detailed routing of the block again on the kept guides
# (flow/eco.tcl); eco2 is a second round on the first round's database, and
# eco3 a round of sizing and Vt swaps on the second's (flow/eco_sizing.tcl).
# finish reads the routed database or a round's, as ECO_ROUNDS says.
.PHONY: eco eco2 eco3
eco: $(FLOW_OUT)/5_3_eco.odb
eco2: $(FLOW_OUT)/5_4_eco.odb
eco3: $(FLOW_OUT)/5_5_eco.odb

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/5_route.odb OUTPUT_DB=$(FLOW_OUT)/5_3_eco.tmp.odb ECO_SPEF=$(FLOW_OUT)/5_3_eco_routed.spef \
	    ECO_STAGE=5_3_eco $(OPENROAD) -log $(FLOW_LOGS)/5_3_eco.log flow/eco.tcl
	mv $(FLOW_OUT)/5_3_eco.tmp.odb $@

$(FLOW_OUT)/5_4_eco.odb: $(FLOW_STAMPS)/eco2.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/5_3_eco.odb OUTPUT_DB=$(FLOW_OUT)/5_4_eco.tmp.odb ECO_SPEF=$(FLOW_OUT)/5_4_eco_routed.spef \
	    ECO_STAGE=5_4_eco $(OPENROAD) -log $(FLOW_LOGS)/5_4_eco.log flow/eco.tcl
	mv $(FLOW_OUT)/5_4_eco.tmp.odb $@

$(FLOW_OUT)/5_5_eco.odb: $(FLOW_STAMPS)/eco3.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FLOW_OUT)/5_4_eco.odb OUTPUT_DB=$(FLOW_OUT)/5_5_eco.tmp.odb ECO_SPEF=$(FLOW_OUT)/5_5_eco_routed.spef \
	    ECO_STAGE=5_5_eco $(OPENROAD) -log $(FLOW_LOGS)/5_5_eco.log flow/eco_sizing.tcl
	mv $(FLOW_OUT)/5_5_eco.tmp.odb $@

.PHONY: clock_vt
clock_vt: $(FLOW_OUT)/5_6_clock_vt.odb

$(FLOW_OUT)/5_6_clock_vt.odb: $(FLOW_STAMPS)/clock_vt.sha256
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(ECO_OUTPUT) SPEF_OUT=$(FLOW_OUT)/5_6_clock_vt_routed.spef \
	    $(OPENROAD) -log $(FLOW_LOGS)/5_6_clock_vt_extract.log flow/extract_spef.tcl
	INPUT_DB=$(ECO_OUTPUT) OUTPUT_DB=$(FLOW_OUT)/5_6_clock_vt.tmp.odb CLOCK_VT_SPEF=$(FLOW_OUT)/5_6_clock_vt_routed.spef \
	    $(OPENROAD) -log $(FLOW_LOGS)/5_6_clock_vt.log flow/eco_clock_vt.tcl
	mv $(FLOW_OUT)/5_6_clock_vt.tmp.odb $@

.PHONY: finish
finish: $(FLOW_OUT)/6_final.gds

# The clock-level tables of the tree and global-routing stages are built
# first, since the finish recipe sets the routed levels beside them.
$(FLOW_OUT)/6_final.gds: $(FLOW_STAMPS)/finish.sha256 | $(FLOW_REPORTS)/5_1_clock_levels.txt
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	INPUT_DB=$(FINISH_INPUT) OUTPUT_PREFIX=$(FLOW_OUT)/6_final \
	    $(OPENROAD) -log $(FLOW_LOGS)/6_1_finish.log flow/finish.tcl
	for mode in func shift; do \
	    INPUT_DB=$(FLOW_OUT)/6_final.odb SPEF=$(FLOW_OUT)/6_final.spef MODE=$$mode \
	        $(OPENROAD) -log $(FLOW_LOGS)/6_2_timing_$$mode.log flow/final_timing.tcl || exit 1; \
	done
	for corner in slow typical; do \
	    INPUT_DB=$(FLOW_OUT)/6_final.odb STAGE=6_final PARASITICS=$(FLOW_OUT)/6_final.spef CORNER=$$corner \
	        $(OPENROAD) -log $(FLOW_LOGS)/6_3_clock_report_$$corner.log flow/clock_report.tcl || exit 1; \
	done
	LEVELS_STANDALONE=1 INPUT_DB=$(FLOW_OUT)/6_final.odb PARASITICS=$(FLOW_OUT)/6_final.spef \
	    LEVELS_TABLE=$(FLOW_REPORTS)/6_final_clock_levels.tsv \
	    $(OPENROAD) -log $(FLOW_LOGS)/6_3_clock_levels.log flow/clock_levels.tcl
	python3 flow/clock_levels.py tree=$(FLOW_REPORTS)/4_cts_clock_levels.tsv global=$(FLOW_REPORTS)/5_1_clock_levels.tsv \
	    routed=$(FLOW_REPORTS)/6_final_clock_levels.tsv > $(FLOW_REPORTS)/6_final_clock_levels.txt
	$(OPENROAD_PY) flow/cell_count.py $(FLOW_OUT)/6_final.odb "Routed database" > $(FLOW_REPORTS)/final_cells.txt
	INPUT_DB=$(FLOW_OUT)/6_final.odb IMAGE=$(FLOW_REPORTS)/final.png VIEW=final \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_LOGS)/6_4_picture.log flow/picture.tcl
	DEF=$(FLOW_OUT)/6_final.def OUTPUT=$(FLOW_OUT)/6_final.tmp.gds \
	    bash flow/logged.sh $(FLOW_LOGS)/6_5_stream.log \
	    klayout -zz -r flow/stream_gds.py
	mv $(FLOW_OUT)/6_final.tmp.gds $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEW_LOGS    := $(VIEWS_DIR)/logs
VIEW_REPORTS := $(VIEWS_DIR)/reports
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift

# Every corner and every mode gets an OpenROAD session of its own. The slow
# session also writes the abstract and the netlist, and the mode sessions
# read both corners' parasitics, so they run last.
.PHONY: views
views: $(FLOW_OUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOGS) $(VIEW_REPORTS)
	for corner in $(VIEW_CORNERS); do \
	    INPUT_DB=$(FLOW_OUT)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner \
	        $(OPENROAD) -log $(VIEW_LOGS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    INPUT_DB=$(FLOW_OUT)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_REPORTS=$(VIEW_REPORTS) VIEW_MODE=$$mode \
	        $(OPENROAD) -log $(VIEW_LOGS)/constraints_$$mode.log flow/view_constraints.tcl || exit 1; \
	done
	cp $(FLOW_OUT)/6_final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	@ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# Failing setup endpoints at SS by unit and stage at the tree stage, at global
# routing before and after its repair, and routed, for the run records. Each
# stage times the worst path of every stage's classes, so the stages run a
# second time once all class tables exist. The routed pins over the slew
# limit are listed with the stage that made their drivers. The target reads
# the databases as they are and rebuilds none of them.
CLASS_DIR     ?= $(BUILD)/classes
CLASS_STAGES  := 4_cts 5_1_pre 5_1_global 6_final
CLASS_TABLES   = $(foreach stage,$(CLASS_STAGES),$(CLASS_DIR)/$(stage)_classes.tsv)
CLASS_DRIVERS  = floorplan=$(FLOW_OUT)/2_floorplan.odb global_place=$(FLOW_OUT)/3_1_global.odb \
                 placement=$(FLOW_OUT)/3_place.odb tree=$(FLOW_OUT)/4_cts.odb \
                 global_route=$(FLOW_OUT)/5_1_global.odb

define class_stage
	INPUT_DB=$(FLOW_OUT)/$(1).odb STAGE=$(1) PARASITICS=$(2) PARASITICS_FAST=$(3) CLASS_DIR=$(CLASS_DIR) \
	    CLASS_WATCH="$(4)" $(OPENROAD) -log $(CLASS_DIR)/logs/$(1)$(5).log flow/path_classes.tcl
endef

.PHONY: path_classes
path_classes:
	@mkdir -p $(CLASS_DIR)/logs
	$(call class_stage,4_cts,placement,,,_first)
	$(call class_stage,5_1_pre,global_route,,,_first)
	$(call class_stage,5_1_global,global_route,,,_first)
	$(call class_stage,6_final,$(FLOW_OUT)/6_final.spef,,,_first)
	$(call class_stage,4_cts,placement,,$(CLASS_TABLES))
	$(call class_stage,5_1_pre,global_route,,$(CLASS_TABLES))
	$(call class_stage,5_1_global,global_route,,$(CLASS_TABLES))
	$(call class_stage,6_final,$(FLOW_OUT)/6_final.spef,,$(CLASS_TABLES))
	INPUT_DB=$(FLOW_OUT)/6_final.odb SPEF=$(FLOW_OUT)/6_final.spef SLEW_TABLE=$(CLASS_DIR)/6_final_slew_pins.tsv \
	    $(OPENROAD) -log $(CLASS_DIR)/logs/slew_pins.log flow/slew_pins.tcl
	$(OPENROAD_PY) flow/slew_pins.py $(CLASS_DIR)/6_final_slew_pins.tsv $(FLOW_OUT)/6_final.odb $(CLASS_DRIVERS) \
	    > $(CLASS_DIR)/6_final_slew_pins.txt
	$(PYTHON) flow/path_classes.py $(CLASS_DIR) $(CLASS_STAGES) > $(CLASS_DIR)/summary.txt
	@cat $(CLASS_DIR)/summary.txt
