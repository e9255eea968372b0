BUILD_DIR  ?= build/flow
THREADS    ?= 8
PYTHON_EXE ?= python3

include tools/backend.mk

ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),)
$(error THREADS is $(THREADS): the back end runs on 8 threads at most)
endif

.PHONY: stitch cts route eco final gds views

# SCAN STITCHING
export SCAN_CHAINS       = 9
export SCAN_STRIP_HEIGHT = 10
export SCAN_PORT_BUFFER  = BUFx4_ASAP7_75t_L
# 1 stitches each clock gate's flops in one run of one chain
# (flow/stitch_groups.tcl); 0 orders the chains by place alone.
export SCAN_ORDER_BY_GATE = 0
export SCAN_FREE_RUNS    = 2
# Most hops between clock nets that each clk chain may have, read by the
# chain check.
export SCAN_CROSSINGS    =

# CLOCK TREE
# Clock wires are estimated as M5, where the trunks run. The tree is built
# to 40 ps so that the SRAM pins and routing stay within the 80 ps limit.
export MACRO_CLOCK_PIN      = clk
export CLOCK_RC_LAYER       = M5
export CTS_MAX_SKEW         = 40
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_SRAM_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_SRAM_SPACINGS    = 40 60 80 110 150
export CTS_SRAM_TOLERANCE   = 25
export CTS_SRAM_FINALISTS   = 4
# 1 lets an SRAM's branch start on the free-running tree and end on a copy of
# its bank's clock gate; 0 keeps every SRAM behind its bank's own gate.
export CTS_SRAM_GATE_COPIES = 1
# Where the first buffer of an SRAM's branch stands, in steps of the branch's
# spacing from its tap's driver: 0 beside the driver, 0.5 half a step on.
export CTS_SRAM_FIRST_STEP  = 0
export CTS_GATE_CLOCK_PIN   = CLK
export CTS_GATE_OUTPUT_PIN  = GCLK
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_SKEW_LIMIT     = 80
# 1 also writes the tree database before timing repair, as
# 7_cts_before_repair.odb, for the hold measurement by class of path.
export CTS_SAVE_BEFORE_REPAIR = 0

# TIMING REPAIR
# Margins in ps, and in percent of the limits for slew and load. The delay
# cells are freed for hold repair alone.
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 10
export ECO_HOLD_MARGIN         = 5
# The ECO stage starts a round when hold falls under this slack (ps).
export ECO_HOLD_TRIGGER        = 0
# Hold margin (ps) added for the flops whose shift hop crosses between
# branches of the tree, as clock pin uncertainty during repair alone.
export HOLD_CROSSING_MARGIN    = 0
# Repair rounds on the routed database, each counting what is left.
export ECO_ROUNDS              = 3
# 1 moves a trunk load whose pin the router reaches below the clock layers
# beyond ECO_TRUNK_PIN_ACCESS (um, inside the rule report's 0.3 um), and
# routes its nets again, up to ECO_TRUNK_ROUNDS rounds (flow/eco.tcl). A
# load that cannot move toward the piece, at the end of its row, moves
# ECO_TRUNK_AWAY um the other way.
export ECO_TRUNK_ACCESS        = 0
export ECO_TRUNK_PIN_ACCESS    = 0.25
export ECO_TRUNK_ROUNDS        = 2
export ECO_TRUNK_AWAY          = 1.0
export HOLD_MAX_BUFFER_PERCENT = 30
export HOLD_DELAY_CELLS        = */HB*xp67_ASAP7_75t_L
export REPAIR_SLEW_MARGIN      = 20
export REPAIR_CAP_MARGIN       = 10

# ROUTING
# Setup on global routes read 100 ps worse than after extraction in the
# first routed runs, so detailed routing starts within that much of timing.
export ROUTE_LAYER_ADJUSTMENT = 0.25
export ROUTE_WNS_LIMIT        = 100
export DROUTE_END_ITER        = 64
export DROUTE_TIME_LIMIT      = 5400
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules

# FILL
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)) FILLER_ASAP7_75t_$(VT_TAG_$(vt)))

# TIME-OUTS
STITCH_TIMEOUT ?= 1800
CTS_TIMEOUT    ?= 5400
ROUTE_TIMEOUT  ?= 9000
ECO_TIMEOUT    ?= 7200
FINAL_TIMEOUT  ?= 3600
VIEW_TIMEOUT   ?= 3600

# STAGES
# Each stage reads the checkpoint of the one before and reruns only when the
# content of an input or the value of a setting changes.
BACKEND_STAGES = 6_stitch 7_cts 8_route 9_eco 10_fill 10_final

6_stitch_script  = flow/stitch.tcl
6_stitch_inputs  = $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/padding_masters.txt $(FUNC_SDC) flow/stitch_groups.tcl
6_stitch_vars    = SCAN_CHAINS SCAN_STRIP_HEIGHT SCAN_ORDER_BY_GATE SCAN_FREE_RUNS SCAN_PORT_BUFFER SCAN_FLOP_TO SCAN_ENABLE DONT_USE_CELLS PLACE_DONT_USE \
                   REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
6_stitch_timeout = $(STITCH_TIMEOUT)

7_cts_script     = flow/cts.tcl
7_cts_inputs     = $(BUILD_DIR)/6_stitch.odb $(FUNC_SDC) $(SHIFT_SDC)
7_cts_vars       = MACRO_CLOCK_PIN CLOCK_RC_LAYER CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER CTS_SRAM_SPACINGS \
                   CTS_SRAM_TOLERANCE CTS_SRAM_FINALISTS CTS_SRAM_GATE_COPIES CTS_SRAM_FIRST_STEP CTS_GATE_CLOCK_PIN CTS_GATE_OUTPUT_PIN \
                   CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_SKEW_LIMIT CTS_SAVE_BEFORE_REPAIR SETUP_SLACK_MARGIN \
                   HOLD_SLACK_MARGIN HOLD_CROSSING_MARGIN HOLD_MAX_BUFFER_PERCENT HOLD_DELAY_CELLS FAST_LIB_FILES \
                   DONT_USE_CELLS PLACE_DONT_USE REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
7_cts_timeout    = $(CTS_TIMEOUT)

8_route_script   = flow/route.tcl
8_route_inputs   = $(BUILD_DIR)/7_cts.odb $(FUNC_SDC) $(SHIFT_SDC)
8_route_vars     = ROUTE_LAYER_ADJUSTMENT ROUTE_WNS_LIMIT DROUTE_END_ITER DROUTE_TIME_LIMIT \
                   SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CROSSING_MARGIN HOLD_MAX_BUFFER_PERCENT HOLD_DELAY_CELLS \
                   REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
8_route_timeout  = $(ROUTE_TIMEOUT)

9_eco_script     = flow/eco.tcl
9_eco_inputs     = $(BUILD_DIR)/8_route.odb $(FUNC_SDC) $(SHIFT_SDC)
9_eco_vars       = ECO_HOLD_MARGIN ECO_HOLD_TRIGGER HOLD_CROSSING_MARGIN ECO_ROUNDS ECO_TRUNK_ACCESS ECO_TRUNK_PIN_ACCESS ECO_TRUNK_ROUNDS ECO_TRUNK_AWAY HOLD_MAX_BUFFER_PERCENT HOLD_DELAY_CELLS DROUTE_END_ITER DROUTE_TIME_LIMIT \
                   REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
9_eco_timeout    = $(ECO_TIMEOUT)

10_fill_script   = flow/fill.tcl
10_fill_inputs   = $(BUILD_DIR)/9_eco.odb
10_fill_vars     = FILL_CELLS
10_fill_timeout  = $(FINAL_TIMEOUT)

10_final_script  = flow/final.tcl
10_final_inputs  = $(BUILD_DIR)/10_fill.odb $(BUILD_DIR)/scan_chains.json $(FUNC_SDC) $(SHIFT_SDC)
10_final_vars    = FILL_CELLS TAP_CELL
10_final_timeout = $(FINAL_TIMEOUT)

define backend_stage
$(BUILD_DIR)/stamps/$(1).sha: FORCE | $($(1)_inputs)
	$$(call write_stamp,flow/common.tcl flow/backend.tcl $($(1)_script) $($(1)_inputs),$($(1)_vars))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/stamps/$(1).sha
	$$(call run_backend,$(1),$($(1)_script),$($(1)_timeout))
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# The chain description is written with the stitched database.
$(BUILD_DIR)/scan_chains.json: $(BUILD_DIR)/6_stitch.odb

stitch: $(BUILD_DIR)/6_stitch.odb
cts: $(BUILD_DIR)/7_cts.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/9_eco.odb
final: $(BUILD_DIR)/10_final.odb $(BUILD_DIR)/10_final.png

$(BUILD_DIR)/10_final.png: $(BUILD_DIR)/10_final.odb scripts/picture.tcl scripts/picture.py flow/common.tcl
	$(call run_picture,$(BUILD_DIR)/10_final.def,$@)

# GDS
# The SRAM has no layout in the kit and goes in as its LEF abstract.
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)

gds: $(BUILD_DIR)/10_final.gds

$(BUILD_DIR)/10_final.gds: $(BUILD_DIR)/10_final.odb scripts/gds_merge.py
	@echo "[flow] gds"
	@timeout 1800 $(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD_DIR)/10_final.def --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --black-box $(MACRO_MASTER) --out $@ \
	  > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gds.log; exit 1; }

# VIEWS
# LEF, Liberty at each corner, netlist, SPEF at each corner and SDC.
export VIEW_DIR        = $(BUILD_DIR)/views
export VIEW_SDC        = $(VIEW_DIR)/$(DESIGN_NAME).model.sdc
export VIEW_LEF_CORNER = TT
export RCX_RULES
VIEW_CORNERS           = SS TT FF
# 1 measures the input checks through cells' output-to-output arcs, which
# the model writer leaves out, and puts the measurement in the tables that
# they change (flow/model_checks.tcl); the measurement without those arcs
# must give the written table within VIEW_CHECK_TOLERANCE ps at every point.
# 2 adds the change that the arcs make at each point to the written table,
# where the measurement without them gives it at zero slew.
export VIEW_CHECK_ARCS      = 0
export VIEW_CHECK_TOLERANCE = 0.5
view_libs              = $(strip $(call corner_libs,$(1))) $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) $(VIEW_DIR)/$(DESIGN_NAME).lef \
       $(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).sdc $(VIEW_DIR)/$(DESIGN_NAME).shift.sdc

# The model is written from a copy of the SDC without set_driving_cell, which
# would count the input driver into every arc.
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/10_final.odb $(VIEW_SDC) flow/views.tcl flow/abstract.tcl \
                                  flow/model_checks.tcl flow/model_checks.py
	$(call run_view,$*,$(call view_libs,$*))

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(VIEW_DIR)/$(DESIGN_NAME)_$(VIEW_LEF_CORNER).lib

$(VIEW_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/10_final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/10_final.v $@

$(VIEW_DIR)/$(DESIGN_NAME).sdc: $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_NAME).shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# HOLD SLACK BY CLASS OF PATH
# The flow's own hold timing of one stage's database at the fast corner in
# both modes, endpoint by endpoint, with the clock net and gate of every
# register (scripts/hold_classes.tcl). Wires are estimated from placement
# before routing and extracted after it.
export HOLD_CLASSES_STAGE ?= 7_cts
export HOLD_CLASSES_WIRES ?= placement
export HOLD_CLASSES_OUT   ?= $(BUILD_DIR)/hold_classes/$(HOLD_CLASSES_STAGE)

.PHONY: hold-classes-timing
hold-classes-timing:
	@test -f $(BUILD_DIR)/$(HOLD_CLASSES_STAGE).odb || { echo "$(BUILD_DIR)/$(HOLD_CLASSES_STAGE).odb is missing"; exit 1; }
	$(call run_backend_in,$(BUILD_DIR),hold_classes_$(HOLD_CLASSES_STAGE),scripts/hold_classes.tcl,3600)

# The report by class: the tree stage before repair where its database was
# kept (CTS_SAVE_BEFORE_REPAIR), after repair, and the final layout, with
# sign-off's own timing of that layout where HOLD_CLASSES_SIGNOFF names a
# sign-off run's folder.
HOLD_CLASSES_SIGNOFF ?=
HOLD_CLASSES_STAGES = $(if $(wildcard $(BUILD_DIR)/7_cts_before_repair.odb),7_cts_before_repair:placement:before) \
                      7_cts:placement:tree 10_final:extracted:final

.PHONY: hold-classes
hold-classes:
	@for entry in $(HOLD_CLASSES_STAGES); do \
	  stage=$${entry%%:*}; rest=$${entry#*:}; wires=$${rest%%:*}; \
	  $(MAKE) --no-print-directory hold-classes-timing HOLD_CLASSES_STAGE=$$stage HOLD_CLASSES_WIRES=$$wires \
	    HOLD_CLASSES_OUT=$(BUILD_DIR)/hold_classes/$$stage || exit 1; \
	done
	@python3 scripts/hold_classes.py $(foreach entry,$(HOLD_CLASSES_STAGES),\
	  --stage $(word 3,$(subst :, ,$(entry)))=$(BUILD_DIR)/hold_classes/$(word 1,$(subst :, ,$(entry)))) \
	  --chains $(BUILD_DIR)/scan_chains.json $(if $(HOLD_CLASSES_SIGNOFF),--signoff $(HOLD_CLASSES_SIGNOFF)) \
	  --out $(BUILD_DIR)/hold_classes/classes.tsv > /dev/null
	@column -t -s '	' $(BUILD_DIR)/hold_classes/classes.tsv
