export FLOW_HOME ?= /opt/orfs/flow
export THREADS   ?= 8
export BUILD_DIR ?= build/flow

include flow/settings.mk
include tools/tools.mk
include flow/backend.mk
include checks.mk
include eco/eco.mk
include eco/eco2.mk
include gated.mk
include chains.mk
include holds.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
export NETLIST ?= $(BUILD_DIR)/1_synth.v
export PADDING_LIST = $(BUILD_DIR)/padding_masters.txt

.PHONY: all flow synth floorplan place picture ci-flow equivalence early \
        check-floorplan check-floorplan-fails check-chains-fails clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# STAMPS
# A stage reruns when the content of one of its inputs or the value of one of
# its settings changes, not when a file is only touched.
stamp = $(BUILD_DIR)/stamps/$(1).sha
define write_stamp
	@mkdir -p $(BUILD_DIR)/stamps
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
SYNTH_VARS   = DESIGN_NAME VT_LIST DONT_USE_CELLS SYNTH_EFFORT SLOW_LIB_FILES \
               CLOCK_GATE_GROUPS CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS

$(call stamp,1_synth): FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(call stamp,1_synth)
	$(run_synth)
	@python3 scripts/cell_counts.py --max-share SL=$(SLVT_MAX_SHARE) $@ | tee $(BUILD_DIR)/1_synth.counts.rpt

synth: $(BUILD_DIR)/1_synth.v

# LAYOUT
# Each stage reads the database of the one before and writes its own .odb and .def.
PNR_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 3_1_pdn 3_2_tracks 4_scan_swap 5_place

2_1_floorplan_script = flow/floorplan.tcl
2_1_floorplan_inputs = $(NETLIST) $(FUNC_SDC)
2_1_floorplan_vars   = CORE_UTILIZATION OUTLINE_RATIO CORE_ROWS CORE_MARGIN PLACE_SITE SLOW_LIB_FILES FLOORPLAN_CORE_SITES

2_2_macros_script    = flow/macros.tcl
2_2_macros_inputs    = $(BUILD_DIR)/2_1_floorplan.odb
2_2_macros_vars      = MACRO_MASTER MACRO_HALO WEST_MODULES HUB_MODULES QUEUE_UNITS REGION_MIN_WIDTH PDN_M9_PITCH PDN_M9_FIRST RESERVED_EVERY RESERVED_FIRST \
                       MACRO_PLACEMENT

2_3_pins_script      = flow/pins.tcl
2_3_pins_inputs      = $(BUILD_DIR)/2_2_macros.odb $(PIN_ORDER_FILE)
2_3_pins_vars        = PIN_LAYER_EDGE PIN_LAYER_WEST RESERVED_EVERY RESERVED_FIRST

2_4_taps_script      = flow/taps.tcl
2_4_taps_inputs      = $(BUILD_DIR)/2_3_pins.odb
2_4_taps_vars        = TAP_CELL TAP_DISTANCE TAP_LIMIT MACRO_HALO

3_1_pdn_script       = flow/pdn.tcl
3_1_pdn_inputs       = $(BUILD_DIR)/2_4_taps.odb
3_1_pdn_vars         = PDN_M8_WIDTH PDN_M8_ROWS PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_FIRST PDN_PIN_LAYER \
                       RESERVED_LAYERS RESERVED_EVERY RESERVED_FIRST PDN_VDD_SECOND_STRAPS PDN_VSS_SECOND_STRAPS PDN_SECOND_OFFSET \
                       PDN_SECOND_WIDTH PDN_SECOND_END PDN_SECOND_BRIDGE PDN_SECOND_SPACING

3_2_tracks_script    = flow/tracks.tcl
3_2_tracks_inputs    = $(BUILD_DIR)/3_1_pdn.odb
3_2_tracks_vars      = RESERVED_LAYERS RESERVED_EVERY RESERVED_FIRST

4_scan_swap_script   = flow/scan_swap.tcl
4_scan_swap_inputs   = $(BUILD_DIR)/3_2_tracks.odb
4_scan_swap_vars     = SCAN_FLOP_FROM SCAN_FLOP_TO SCAN_ENABLE SCAN_PLAIN SCAN_TIE_CELL SCAN_TIE_PIN SCAN_TIE_GROUP \
                       SCAN_GATE_CELLS SCAN_GATE_TEST_PIN

5_place_script       = flow/place.tcl
5_place_inputs       = $(BUILD_DIR)/4_scan_swap.odb $(PADDING_LIST) $(FUNC_SDC) $(SHIFT_SDC)
5_place_vars         = PLACE_DENSITY PLACE_REGION_TYPE SCAN_TIE_CELL MACRO_HALO WEST_MODULES HUB_MODULES QUEUE_UNITS PAIR_RESET HUB_RESET PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS PADDING_SITES TAP_CELL DONT_USE_CELLS \
                       PLACE_GATE_CELLS CTS_GATE_OUTPUT_PIN

define pnr_stage
$(call stamp,$(1)): FORCE | $($(1)_inputs)
	$$(call write_stamp,flow/common.tcl $($(1)_script) $($(1)_inputs),$($(1)_vars))

$(BUILD_DIR)/$(1).odb: $(call stamp,$(1))
	$$(call run_pnr,$(1),$($(1)_script))
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# The padding list is made from the Liberty files at every build.
$(call stamp,padding): FORCE
	$(call write_stamp,flow/padding.py,SLOW_LIB_FILES PADDING_MIN_PINS)

$(PADDING_LIST): $(call stamp,padding)
	@python3 flow/padding.py --min-pins $(PADDING_MIN_PINS) --out $@ \
	  $(filter-out %$(MACRO_MASTER).lib,$(SLOW_LIB_FILES))

floorplan: $(BUILD_DIR)/3_2_tracks.odb
place: $(BUILD_DIR)/5_place.odb
	@python3 scripts/cell_counts.py $(BUILD_DIR)/5_place.v | tee $(BUILD_DIR)/5_place.cell_counts.rpt
flow: place picture

# PICTURE
picture: $(BUILD_DIR)/5_place.png

$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb scripts/picture.tcl scripts/picture.py flow/common.tcl
	$(call run_picture,$(BUILD_DIR)/5_place.def,$@)

# CHECKS
# The floorplan check holds the floorplan and the placed design to the targets.
CHECK_CHAINS = timeout 900 $(OPENROAD) -exit -no_splash -no_init scripts/check_chains.tcl

# With the chains ordered by clock gate, the stitched design is held to the
# group rule and the crossing limits as well.
check-floorplan: $(BUILD_DIR)/5_place.odb $(if $(filter 1,$(SCAN_ORDER_BY_GATE)),$(BUILD_DIR)/6_stitch.odb)
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/2_1_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/5_place.def $(CHECK_FLOORPLAN)
ifeq ($(SCAN_ORDER_BY_GATE),1)
	CHECK_DEF=$(BUILD_DIR)/6_stitch.def $(CHECK_CHAINS)
endif

# A copy of the stitched DEF with two flops swapped between two gates'
# clock nets must fail the chain check.
check-chains-fails: $(BUILD_DIR)/6_stitch.odb
	@mkdir -p $(BUILD_DIR)/broken
	@python3 tests/cases/split_group.py $(BUILD_DIR)/6_stitch.def $(BUILD_DIR)/broken/6_stitch.def
	@if CHECK_DEF=$(BUILD_DIR)/broken/6_stitch.def $(CHECK_CHAINS) > $(BUILD_DIR)/broken/chains.log 2>&1; then \
	  echo "the chain check passed a design with two split groups"; exit 1; \
	elif ! grep -q "^MISS .* gate groups, each in one run" $(BUILD_DIR)/broken/chains.log; then \
	  cat $(BUILD_DIR)/broken/chains.log; echo "the chain check failed, but not on the group rule"; exit 1; \
	else \
	  grep MISS $(BUILD_DIR)/broken/chains.log; echo "the chain check fails on the split groups, as it must"; \
	fi

# A copy of the placed DEF with the SRAM of bank 0 turned to R0 must fail it.
check-floorplan-fails: $(BUILD_DIR)/5_place.odb
	@mkdir -p $(BUILD_DIR)/broken
	@sed -E '/^ *- g_bank..0...u_bank.u_sram.u_macro /s/\) FN /) N /' $(BUILD_DIR)/5_place.def \
	  > $(BUILD_DIR)/broken/5_place.def
	@! cmp -s $(BUILD_DIR)/5_place.def $(BUILD_DIR)/broken/5_place.def || { echo "broken copy unchanged"; exit 1; }
	@if CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/broken/5_place.def $(CHECK_FLOORPLAN) \
	  > $(BUILD_DIR)/broken/check.log 2>&1; then \
	  echo "check-floorplan passed a design with a turned SRAM"; exit 1; \
	else \
	  grep MISS $(BUILD_DIR)/broken/check.log; echo "check-floorplan fails on the broken copy, as it must"; \
	fi

ci-flow: place check-floorplan

# EQUIVALENCE
# The last netlist of the flow, after placement, against the RTL.
equivalence: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/1_synth.v
	$(call run_equivalence,$(BUILD_DIR)/5_place.v)

# EARLY SIGN-OFF
EARLY_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(BUILD_DIR)/5_place.odb
	@test -f $(EARLY_CONFIG) || { echo "$(EARLY_CONFIG) is missing"; exit 1; }
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(BUILD_DIR)/5_place.def --out $(BUILD_DIR)/early

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/stamps

# FEED POINTS
# The sign-off configuration includes the committed list. It is written from
# the final layout, and make signoff fails when the layout gives another one.
FEED_POINTS = signoff/$(DESIGN_NAME).power.toml

.PHONY: feed-points feed-points-update
feed-points: $(BUILD_DIR)/10_final.odb
	@python3 scripts/feed_points.py --def $(BUILD_DIR)/10_final.def --out $(BUILD_DIR)/feed_points.toml
	@cmp -s $(BUILD_DIR)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the final layout's supply pins"; exit 1; }

feed-points-update: $(BUILD_DIR)/10_final.odb
	python3 scripts/feed_points.py --def $(BUILD_DIR)/10_final.def --out $(FEED_POINTS)

# PIN TABLE
# The integration notes include the committed table. It is written from the
# final layout, and pin-table-check fails when the layout gives another one.
# Neither target rebuilds the layout.
PIN_TABLE     = doc/pins.rst
PIN_TABLE_DEF ?= $(BUILD_DIR)/10_final.def
PIN_TABLE_DIR ?= $(BUILD_DIR)

# $(1) is the table to write.
define write_pin_table
	@test -f $(PIN_TABLE_DEF) || { echo "$(PIN_TABLE_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(1))
	@python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --pin-order $(PIN_ORDER_FILE) --out $(1)
endef

# $(1) is the table to compare with the layout's.
define check_pin_table
	$(call write_pin_table,$(PIN_TABLE_DIR)/pins.rst)
	@diff -u $(1) $(PIN_TABLE_DIR)/pins.rst > $(PIN_TABLE_DIR)/pins.diff \
	  || { head -20 $(PIN_TABLE_DIR)/pins.diff; echo "$(1) differs from the final layout's pins"; exit 1; }
endef

.PHONY: pin-table pin-table-check pin-table-check-broken
pin-table:
	$(call write_pin_table,$(PIN_TABLE))

pin-table-check:
	$(call check_pin_table,$(PIN_TABLE))

# A copy of the table with the clock pin 1.2 um further north must fail it.
pin-table-check-broken:
	@mkdir -p $(PIN_TABLE_DIR)/broken
	@sed -E '/``clk``/s/84\.780/85.980/g' $(PIN_TABLE) > $(PIN_TABLE_DIR)/broken/pins.rst
	@! cmp -s $(PIN_TABLE) $(PIN_TABLE_DIR)/broken/pins.rst || { echo "broken copy unchanged"; exit 1; }
	@if $(MAKE) --no-print-directory pin-table-check PIN_TABLE=$(PIN_TABLE_DIR)/broken/pins.rst \
	  > $(PIN_TABLE_DIR)/broken/check.log 2>&1; then \
	  echo "pin-table-check passed a table with a moved clock pin"; exit 1; \
	elif ! grep -Eq '^-west +``clk``' $(PIN_TABLE_DIR)/broken/check.log; then \
	  cat $(PIN_TABLE_DIR)/broken/check.log; echo "pin-table-check failed, but not on the clock pin"; exit 1; \
	else \
	  grep '``clk``\|differs' $(PIN_TABLE_DIR)/broken/check.log; \
	  echo "pin-table-check fails on the moved clock pin, as it must"; \
	fi

# CLOCK INSERTION
# Insertion delay of both clocks to the flops, the clock gates and the SRAM
# clock pins, from the hand-off netlist and SPEF, one session a corner. It
# does not rebuild the views.
CLOCK_INSERTION_DIR ?= $(BUILD_DIR)/clock_insertion

.PHONY: clock-insertion
clock-insertion:
	@rm -rf $(CLOCK_INSERTION_DIR) && mkdir -p $(CLOCK_INSERTION_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  echo "[clock insertion] $$corner"; \
	  case $$corner in \
	    SS) libs="$(call view_libs,SS)";; \
	    TT) libs="$(call view_libs,TT)";; \
	    FF) libs="$(call view_libs,FF)";; \
	    *) libs="";; \
	  esac; \
	  CLOCK_CORNER=$$corner CLOCK_LIB_FILES="$$libs" CLOCK_NETLIST=$(VIEW_DIR)/$(DESIGN_NAME).v \
	    CLOCK_SPEF=$(VIEW_DIR)/$(DESIGN_NAME)_$$corner.spef CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_REPORT=$(CLOCK_INSERTION_DIR)/$$corner.rpt $(openroad_run) scripts/clock_insertion.tcl \
	    > $(CLOCK_INSERTION_DIR)/$$corner.log 2>&1 || { tail -5 $(CLOCK_INSERTION_DIR)/$$corner.log; status=1; }; \
	  cat $(CLOCK_INSERTION_DIR)/$$corner.rpt >> $(CLOCK_INSERTION_DIR)/clock-insertion.rpt 2>/dev/null \
	    || { echo "no report at $$corner"; status=1; }; \
	done; \
	grep -h "^[A-Z][A-Z] " $(CLOCK_INSERTION_DIR)/clock-insertion.rpt 2>/dev/null | grep -v " sram "; exit $$status

# PORT PATHS
# The setup path to each port in PATH_PORTS at PATH_CORNER, from the views in
# PATH_VIEW_DIR (release 1.0's by default, $(ECO_DIR)/flow/views for the ECO).
# A trace for the record, not a check.
PATH_VIEW_DIR ?= $(VIEW_DIR)
PATH_CORNER   ?= SS
PATH_PORTS    ?= spill_data[13]

.PHONY: port-paths
port-paths:
	@PATH_LIB_FILES="$(call view_libs,$(PATH_CORNER))" PATH_NETLIST=$(PATH_VIEW_DIR)/$(DESIGN_NAME).v \
	  PATH_SPEF=$(PATH_VIEW_DIR)/$(DESIGN_NAME)_$(PATH_CORNER).spef PATH_SDC=$(FUNC_SDC) \
	  PATH_PORTS="$(PATH_PORTS)" $(openroad_run) scripts/port_paths.tcl

# SIGN-OFF
# From a clean checkout to the full builds of releases 2.1 and 2.2, side by
# side. The final DEF of release 2.1, against which sign-off freezes
# release 2.2, is compared with that of the release 2.1 run, then the
# project's checks of release 2.2 and the full sign-off run of
# marimba_stc_holds follow, and the hold report by class reads that run.
# Releases 1.0 to 2.0 are built by the targets of their own sign-off below.
# Every part runs, and the target fails when one of them fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_DIR      = build/signoff
SIGNOFF_2_1_DIR  = build/signoff_2_1
SIGNOFF_2_0_DIR  = build/signoff_2_0
SIGNOFF_1_2_DIR  = build/signoff_1_2
SIGNOFF_1_1_DIR  = build/signoff_1_1
SIGNOFF_1_0_DIR  = build/signoff_1_0
SIGNOFF_ARGS    ?=
RELEASED_DEFS    = tests/cases/released_defs.md5

# The views stage's table check (flow/model_checks.py) passes a measurement
# without the output-to-output arcs that gives the model's table, and stops
# on one that differs from it by 1 ps at one point. With the change added
# (--mode delta) it stops on one that differs by 1 ps at zero slew.
.PHONY: model-checks-fails
model-checks-fails:
	@mkdir -p build
	@$(PYTHON_EXE) flow/model_checks.py patch --lib tests/cases/model_checks.lib \
	  --measured tests/cases/model_checks_measured.txt --tolerance 0.5 \
	  --out build/model_checks_case.lib --report build/model_checks_case.rpt
	@if $(PYTHON_EXE) flow/model_checks.py patch --lib tests/cases/model_checks.lib \
	  --measured tests/cases/model_checks_mismatch.txt --tolerance 0.5 \
	  --out build/model_checks_mismatch.lib --report build/model_checks_mismatch.rpt; then \
	  echo "model_checks.py passed a measurement 1 ps off the model"; exit 1; \
	else \
	  echo "model_checks.py stops on the measurement 1 ps off the model, as it must"; \
	fi
	@$(PYTHON_EXE) flow/model_checks.py patch --lib tests/cases/model_checks.lib --mode delta \
	  --measured tests/cases/model_checks_measured.txt --tolerance 0.5 \
	  --out build/model_checks_delta.lib --report build/model_checks_delta.rpt
	@cmp -s build/model_checks_case.lib build/model_checks_delta.lib \
	  || { echo "model_checks.py --mode delta wrote other tables than the measurement"; exit 1; }
	@if $(PYTHON_EXE) flow/model_checks.py patch --lib tests/cases/model_checks.lib --mode delta \
	  --measured tests/cases/model_checks_zero.txt --tolerance 0.5 \
	  --out build/model_checks_zero.lib --report build/model_checks_zero.rpt; then \
	  echo "model_checks.py --mode delta passed a measurement 1 ps off the model at zero slew"; exit 1; \
	else \
	  echo "model_checks.py --mode delta stops on the measurement 1 ps off the model at zero slew, as it must"; \
	fi

# Both builds start from prepared sources, so that neither applies patches
# while the other reads them.
.PHONY: signoff signoff-2.1 signoff-2.0 signoff-1.2 signoff-1.1 signoff-1.0 eco-equivalence released-defs \
        signoff-layouts chains-layout holds-layout
signoff-layouts: holds-sources
	@$(MAKE) --no-print-directory -j2 chains-layout holds-layout

chains-layout:
	@$(CHAINS_MAKE) -j1 synth final gds views > $(CHAINS_DIR).log 2>&1 || { tail -20 $(CHAINS_DIR).log; exit 1; }

holds-layout:
	@$(HOLDS_MAKE) -j1 synth final gds views > $(HOLDS_DIR).log 2>&1 || { tail -20 $(HOLDS_DIR).log; exit 1; }

signoff:
	$(MAKE) signoff-layouts
	@status=0; \
	$(MAKE) --no-print-directory released-defs || status=1; \
	$(MAKE) --no-print-directory holds-feed-points || status=1; \
	$(MAKE) --no-print-directory holds-pin-table-check || status=1; \
	$(MAKE) --no-print-directory holds-check-floorplan > $(HOLDS_DIR)/check-floorplan.log 2>&1 || status=1; \
	tail -3 $(HOLDS_DIR)/check-floorplan.log; \
	$(MAKE) --no-print-directory eco-bench-release-1-0 eco-bench-stale-head holds-bench-release-2-1 || status=1; \
	$(MAKE) --no-print-directory holds-checks || status=1; \
	$(MAKE) --no-print-directory holds-views-readback-broken || status=1; \
	$(MAKE) --no-print-directory model-checks-fails || status=1; \
	$(MAKE) --no-print-directory holds-hold-cells || status=1; \
	$(MAKE) --no-print-directory holds-final-equivalence > $(HOLDS_DIR)/final_equivalence.log 2>&1 || status=1; \
	tail -2 $(HOLDS_DIR)/final_equivalence.log; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_holds.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_DIR).log; \
	$(MAKE) --no-print-directory holds-hold-classes HOLD_CLASSES_SIGNOFF=$(SIGNOFF_DIR) \
	  > $(HOLDS_DIR)/hold_classes.log 2>&1 || status=1; \
	tail -2 $(HOLDS_DIR)/hold_classes.log; \
	exit $$status

# Release 2.1 on its own configuration, from a clean checkout to releases
# 1.0 to 2.1. The five final DEFs must stay those of the release 2.1 run.
signoff-2.1:
	$(MAKE) synth final gds views
	$(MAKE) eco
	$(MAKE) eco2
	$(MAKE) gated
	$(MAKE) chains
	@status=0; \
	md5sum -c tests/cases/released_defs_2_1.md5 || status=1; \
	$(MAKE) --no-print-directory chains-feed-points || status=1; \
	$(MAKE) --no-print-directory chains-pin-table-check || status=1; \
	$(MAKE) --no-print-directory chains-check-floorplan > $(CHAINS_DIR)/check-floorplan.log 2>&1 || status=1; \
	tail -3 $(CHAINS_DIR)/check-floorplan.log; \
	$(MAKE) --no-print-directory eco-bench-release-1-0 eco-bench-stale-head || status=1; \
	$(MAKE) --no-print-directory chains-checks || status=1; \
	$(MAKE) --no-print-directory chains-size-broken || status=1; \
	$(MAKE) --no-print-directory chains-views-readback-broken || status=1; \
	$(MAKE) --no-print-directory model-checks-fails || status=1; \
	$(MAKE) --no-print-directory chains-hold-cells || status=1; \
	$(MAKE) --no-print-directory chains-final-equivalence > $(CHAINS_DIR)/final_equivalence.log 2>&1 || status=1; \
	tail -2 $(CHAINS_DIR)/final_equivalence.log; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_chains.toml --out $(SIGNOFF_2_1_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_2_1_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_2_1_DIR).log; \
	$(MAKE) --no-print-directory chains-hold-classes HOLD_CLASSES_SIGNOFF=$(SIGNOFF_2_1_DIR) \
	  > $(CHAINS_DIR)/hold_classes.log 2>&1 || status=1; \
	tail -2 $(CHAINS_DIR)/hold_classes.log; \
	exit $$status

# Release 2.0 on its own configuration.
signoff-2.0:
	$(MAKE) synth final gds views
	$(MAKE) eco
	$(MAKE) eco2
	$(MAKE) gated
	@status=0; \
	$(MAKE) --no-print-directory gated-feed-points || status=1; \
	$(MAKE) --no-print-directory gated-pin-table-check || status=1; \
	$(MAKE) --no-print-directory gated-check-floorplan > $(GATED_DIR)/check-floorplan.log 2>&1 || status=1; \
	tail -3 $(GATED_DIR)/check-floorplan.log; \
	$(MAKE) --no-print-directory eco-bench-release-1-0 eco-bench-stale-head || status=1; \
	$(MAKE) --no-print-directory gated-checks || status=1; \
	$(MAKE) --no-print-directory gated-views-readback-broken || status=1; \
	$(MAKE) --no-print-directory gated-hold-cells || status=1; \
	$(MAKE) --no-print-directory gated-final-equivalence > $(GATED_DIR)/final_equivalence.log 2>&1 || status=1; \
	tail -2 $(GATED_DIR)/final_equivalence.log; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_gated.toml --out $(SIGNOFF_2_0_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_2_0_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_2_0_DIR).log; \
	exit $$status

# The final DEF of release 2.1 must stay that of the release 2.1 run, which
# shows that the shared scripts still build it.
released-defs:
	@md5sum -c $(RELEASED_DEFS)

# Release 1.2 on its own configuration.
signoff-1.2:
	$(MAKE) synth final gds views
	$(MAKE) eco
	$(MAKE) eco2
	@status=0; \
	$(MAKE) --no-print-directory eco2-feed-points || status=1; \
	$(MAKE) --no-print-directory eco-equivalence > $(ECO_DIR)/equivalence.log 2>&1 || status=1; \
	tail -3 $(ECO_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory eco-bench-release-1-0 eco-bench-stale-head || status=1; \
	$(MAKE) --no-print-directory eco2-pin-table-check || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco2.toml --out $(SIGNOFF_1_2_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_1_2_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_1_2_DIR).log; \
	exit $$status

# Release 1.1 on its own configuration.
signoff-1.1:
	$(MAKE) synth final gds views
	$(MAKE) eco
	@status=0; \
	$(MAKE) --no-print-directory eco-feed-points || status=1; \
	$(MAKE) --no-print-directory eco-equivalence > $(ECO_DIR)/equivalence.log 2>&1 || status=1; \
	tail -3 $(ECO_DIR)/equivalence.log; \
	$(MAKE) --no-print-directory eco-bench-release-1-0 eco-bench-stale-head || status=1; \
	$(MAKE) --no-print-directory eco-pin-table-check || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco1.toml --out $(SIGNOFF_1_1_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_1_1_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_1_1_DIR).log; \
	exit $$status

# Release 1.0 on its own configuration.
signoff-1.0:
	$(MAKE) synth final gds views
	@status=0; \
	$(MAKE) --no-print-directory feed-points || status=1; \
	$(MAKE) --no-print-directory pin-table-check || status=1; \
	$(MAKE) --no-print-directory check-floorplan > $(BUILD_DIR)/check-floorplan.log 2>&1 || status=1; \
	tail -3 $(BUILD_DIR)/check-floorplan.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_1_0_DIR) $(SIGNOFF_ARGS) > $(SIGNOFF_1_0_DIR).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_1_0_DIR).log; \
	exit $$status

# The patch netlist against its RTL. Sign-off's equiv and rtl checks prove
# the whole ECO netlist.
eco-equivalence: $(ECO_DIR)/patch/patch.v
	$(call run_patch_equivalence,$(ECO_DIR)/patch)

# A copy of the patch with its first AND2 turned into an OR2 must fail it.
eco-equivalence-broken: $(ECO_DIR)/patch/patch.v
	@rm -rf $(ECO_DIR)/patch_broken && mkdir -p $(ECO_DIR)/patch_broken
	@cp -r $(ECO_DIR)/patch/stages $(ECO_DIR)/patch_broken/
	@sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(ECO_DIR)/patch/patch.v > $(ECO_DIR)/patch_broken/patch.v
	@! cmp -s $(ECO_DIR)/patch/patch.v $(ECO_DIR)/patch_broken/patch.v || { echo "broken copy unchanged"; exit 1; }
	@if $(MAKE) --no-print-directory patch-equivalence-of PATCH_DIR=$(ECO_DIR)/patch_broken \
	  > $(ECO_DIR)/patch_broken/check.log 2>&1; then \
	  echo "eco-equivalence passed a patch with an OR2 for an AND2"; exit 1; \
	else \
	  grep -h "Verdict" $(ECO_DIR)/patch_broken/check.log; echo "eco-equivalence fails on the broken patch, as it must"; \
	fi

.PHONY: patch-equivalence-of eco-equivalence-broken
patch-equivalence-of:
	$(call run_patch_equivalence,$(PATCH_DIR))

# MODELS
# Outside CI. The model checker comes from the distribution. The release 1.1
# models are the patched copies under build/eco.
.PHONY: model
model: eco-sources
	@command -v rumur >/dev/null 2>&1 || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model/murphi
	$(MAKE) -C $(ECO_DIR)/model/murphi BUILD=$(abspath $(ECO_DIR)/murphi)

# FUNCTION
# The full runs, bench, coverage and mutants included, stay for each release.
.PHONY: function eco-function eco2-function releases-design
function:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out build/ci/function

eco-function: eco-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco1.toml --only lock,design,bench,coverage,mutants --out build/ci/eco_function

# Release 1.2 shares release 1.1's RTL and bench, so it has lock and design
# checks only.
eco2-function: eco-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco2.toml --only lock,design --out build/ci/eco2_function

# Releases 1.0 to 2.1 in CI: lock and design. Release 2.2 runs the bench,
# coverage and mutants of its own RTL and bench.
releases-design: eco-sources
	@status=0; \
	for config in $(DESIGN_NAME) $(DESIGN_NAME)_eco1 $(DESIGN_NAME)_eco2 $(DESIGN_NAME)_gated $(DESIGN_NAME)_chains; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design --out build/ci/design_$$config || status=1; \
	done; exit $$status

# LANDING CHECKS
CI_STEPS = releases-design model-checks-fails holds-function holds-bench-release-2-1 holds-ci-flow \
           holds-check-floorplan-fails holds-equivalence holds-early

.PHONY: ci
ci:
	@THREADS=$(THREADS) bash scripts/ci.sh $(CI_STEPS)
