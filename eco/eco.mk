# RELEASE 1.1
# The RTL, bench and model changes of release 1.1 are patches on the locked
# release 1.0 sources. They are applied to copies under build/eco, and the
# ECO database is built there from the routed release 1.0 database.
ECO_DIR       = build/eco
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch eco/murphi.patch)
ECO_SOURCES   = $(ECO_DIR)/sources.sha

.PHONY: eco-sources

# SOURCES
$(ECO_DIR)/sources.sha.new: FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCHES) $$(git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f | sort) > $@

$(ECO_SOURCES): $(ECO_DIR)/sources.sha.new
	@if cmp -s $< $@ && test -f $(ECO_DIR)/rtl/stc_rc_order.sv; then rm $<; else \
	  echo "[eco] applying $(ECO_PATCHES)"; \
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/patched && mkdir -p $(ECO_DIR)/patched && \
	  cp -r rtl tb model $(ECO_DIR)/patched/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_DIR)/patched -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/patched/tb $(ECO_DIR)/patched/model $(ECO_DIR)/ && \
	  rmdir $(ECO_DIR)/patched && mv $< $@; fi

eco-sources: $(ECO_SOURCES)

# BENCH ON A BROKEN RTL
# The release 1.1 bench must fail on RTL that lacks the read-clear order or
# breaks it. $(1) is the folder, $(2) the RTL files, $(3) the runs as
# test=NAME:seed=N, $(4) a pattern that each run's log must hold, written
# with $(comma) for a comma. BENCH_SOURCES holds the bench and model.
comma         := ,
BENCH_SOURCES  = $(ECO_DIR)
define run_bench_expect_fail
	@timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(1)/obj --cc --main --exe --build \
	  -j $(THREADS) --prefix Vbench --top-module marimba_stc_tb -o bench --x-initial unique --x-assign unique \
	  tests/cases/bench_cells.sv $(2) $(BENCH_SOURCES)/model/stc_model.sv $(BENCH_SOURCES)/tb/marimba_stc_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@status=0; for run in $(3); do \
	  args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); \
	  timeout 300 $(1)/obj/bench +verilator+seed+1 $$args +period_ns=1 > $(1)/$$run.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(1)/$$run.log && ! grep -q "^BENCH PASS" $(1)/$$run.log && \
	     grep -Eq '$(4)' $(1)/$$run.log; then \
	    echo "$$run fails, as it must: $$(grep -Eh '$(4)' $(1)/$$run.log | head -1)"; \
	  else \
	    echo "$$run does not fail as it must: $$(grep -h '^BENCH' $(1)/$$run.log)"; status=1; \
	  fi; \
	done; exit $$status
endef

# The locked release 1.0 RTL: each run ends in BENCH FAIL with ports out of
# order.
ECO_BENCH_DIR  = $(ECO_DIR)/bench_release_1_0
ECO_BENCH_RUNS = test=clear_order:seed=3 test=spill_stall:seed=3 test=backpressure:seed=4

# The patched RTL with the stale-head defect of tests/cases/rtl_stale_head.patch.
ECO_STALE_DIR  = $(ECO_DIR)/bench_stale_head

.PHONY: eco-bench-release-1-0 eco-bench-stale-head
eco-bench-release-1-0: $(ECO_SOURCES)
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	@echo "[eco] release 1.1 bench on the release 1.0 RTL"
	$(call run_bench_expect_fail,$(ECO_BENCH_DIR),$(RTL_FILES),$(ECO_BENCH_RUNS),ORDER [0-9]+ read-clears checked.*$(comma) [1-9][0-9]* out of order)

eco-bench-stale-head: $(ECO_SOURCES)
	@rm -rf $(ECO_STALE_DIR) && mkdir -p $(ECO_STALE_DIR)
	@cp -r $(ECO_DIR)/rtl $(ECO_STALE_DIR)/rtl
	@patch -d $(ECO_STALE_DIR) -p1 --quiet < tests/cases/rtl_stale_head.patch
	@echo "[eco] release 1.1 bench on the patched RTL with a stale response head"
	$(call run_bench_expect_fail,$(ECO_STALE_DIR),$(subst $(ECO_DIR)/rtl/,$(ECO_STALE_DIR)/rtl/,$(ECO_RTL_FILES)),test=read_meet:seed=5,was not answered in [0-9]+ cycles while a record)

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the ECO database, made by the same
# script and settings as release 1.0's netlist.
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_SOURCES)
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth

# PATCH LOGIC
# The new accounting and the holds on the queues' empty nets, synthesized on
# their own for insertion into the routed database.
ECO_PATCH_DIR   = $(ECO_DIR)/patch
ECO_PATCH_FILES = $(ECO_DIR)/rtl/stc_pkg.sv $(ECO_DIR)/rtl/stc_rc_order.sv eco/stc_rc_order_eco.sv
ECO_PATCH_SDC   = eco/stc_rc_order_eco.sdc

$(ECO_PATCH_DIR)/patch.sha.new: FORCE $(ECO_SOURCES)
	@mkdir -p $(ECO_PATCH_DIR)
	@{ sha256sum tools/eco_synth.tcl $(ECO_PATCH_FILES) $(ECO_PATCH_SDC); \
	   printf '%s\n' 'DONT_USE_CELLS=$(DONT_USE_CELLS)' 'SLOW_LIB_FILES=$(SLOW_LIB_FILES)' 'SYNTH_EFFORT=$(SYNTH_EFFORT)'; } > $@

$(ECO_PATCH_DIR)/patch.sha: $(ECO_PATCH_DIR)/patch.sha.new
	@if cmp -s $< $@; then rm $<; else mv $< $@; fi

$(ECO_PATCH_DIR)/patch.v: $(ECO_PATCH_DIR)/patch.sha
	$(call run_eco_synth)

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_DIR)/patch.v

# EQUIVALENCE OF A NETLIST
# make equivalence-of PROVE=NETLIST, with BUILD_DIR and RTL_FILES of the
# design it is proved against.
.PHONY: equivalence-of
equivalence-of:
	@test -f "$(PROVE)" || { echo "PROVE names no netlist"; exit 1; }
	$(call run_equivalence,$(PROVE))

# The rules below run from the release 1.0 build. A recursive make that
# builds into the ECO folder (the synthesis above) must not see them.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_BUILD_DIR)))

# NETLIST EDITS
ECO_START        = $(BUILD_DIR)/10_final.odb
ECO_START_CHAINS = $(BUILD_DIR)/scan_chains.json
ECO_EDITS        = $(ECO_PATCH_DIR)/edits.tcl

$(ECO_EDITS): $(ECO_PATCH_DIR)/patch.v $(BUILD_DIR)/10_final.odb eco/patch_edits.py
	@echo "[eco] netlist edits"
	@python3 eco/patch_edits.py --release $(BUILD_DIR)/10_final.v --patch $(ECO_PATCH_DIR)/patch.v \
	  --synth $(ECO_BUILD_DIR)/1_synth.v --out $@.new
	@mv $@.new $@

$(ECO_BUILD_DIR)/1_synth.v: $(ECO_SOURCES)
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth

$(ECO_PATCH_DIR)/patch.v: $(ECO_BUILD_DIR)/1_synth.v
$(ECO_EDITS): $(ECO_BUILD_DIR)/1_synth.v

# ECO STAGE
# The routed release 1.0 database with the patch placed, stitched, clocked,
# repaired and routed. Fill, hand-off and views then run as for release 1.0.
export ECO_FILL_RADIUS = 6
export ECO_LEAF_EXTRA  = 4
ECO_STAGE_VARS = ECO_FILL_RADIUS ECO_LEAF_EXTRA ECO_HOLD_MARGIN SETUP_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT \
                 HOLD_DELAY_CELLS DROUTE_END_ITER DROUTE_TIME_LIMIT REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN FILL_CELLS

$(ECO_BUILD_DIR)/stamps/9_eco.sha: FORCE | $(ECO_EDITS)
	@mkdir -p $(dir $@)
	@{ sha256sum flow/common.tcl flow/backend.tcl flow/eco1.tcl $(ECO_EDITS) $(ECO_START) $(ECO_START_CHAINS) \
	    $(FUNC_SDC) $(SHIFT_SDC) $(PADDING_LIST); printf '%s\n' $(foreach v,$(ECO_STAGE_VARS),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD_DIR)/9_eco.odb: export ECO_START := $(ECO_START)
$(ECO_BUILD_DIR)/9_eco.odb: export ECO_START_CHAINS := $(ECO_START_CHAINS)
$(ECO_BUILD_DIR)/9_eco.odb: export ECO_EDITS := $(ECO_EDITS)
$(ECO_BUILD_DIR)/9_eco.odb: $(ECO_BUILD_DIR)/stamps/9_eco.sha
	$(call run_backend_in,$(ECO_BUILD_DIR),9_eco,flow/eco1.tcl,$(ECO_TIMEOUT))

$(ECO_BUILD_DIR)/10_fill.odb: $(ECO_BUILD_DIR)/9_eco.odb flow/fill.tcl
	$(call run_backend_in,$(ECO_BUILD_DIR),10_fill,flow/fill.tcl,$(FINAL_TIMEOUT))

$(ECO_BUILD_DIR)/10_final.odb: $(ECO_BUILD_DIR)/10_fill.odb flow/final.tcl
	$(call run_backend_in,$(ECO_BUILD_DIR),10_final,flow/final.tcl,$(FINAL_TIMEOUT))

.PHONY: eco-edits eco-route eco-final
eco-edits: $(ECO_EDITS)
eco-route: $(ECO_BUILD_DIR)/9_eco.odb
eco-final: $(ECO_BUILD_DIR)/10_final.odb

# HAND-OFF
# GDS, picture and views of the ECO database, made by the release 1.0 rules
# in the ECO folder. The floorplan and padding list are release 1.0's.
ECO_HANDOFF = $(ECO_BUILD_DIR)/handoff.done

$(ECO_HANDOFF): $(ECO_BUILD_DIR)/10_final.odb scripts/gds_merge.py scripts/picture.tcl scripts/picture.py \
                flow/views.tcl flow/abstract.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@rm -rf $(ECO_BUILD_DIR)/10_final.gds $(ECO_BUILD_DIR)/10_final.png $(ECO_BUILD_DIR)/views $@
	@ln -sfn $(abspath $(BUILD_DIR))/2_1_floorplan.def $(ECO_BUILD_DIR)/2_1_floorplan.def
	@cp $(PADDING_LIST) $(ECO_BUILD_DIR)/padding_masters.txt
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) -o $(ECO_BUILD_DIR)/10_final.odb \
	  $(ECO_BUILD_DIR)/10_final.gds $(ECO_BUILD_DIR)/10_final.png views
	@touch $@

.PHONY: eco eco-checks eco-pin-table-check
eco: $(ECO_HANDOFF)

# PROJECT CHECKS OF THE ECO DATABASE
eco-checks: $(ECO_HANDOFF)
	@$(MAKE) --no-print-directory checks CHECK_BUILD=$(ECO_BUILD_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	  CHECK_DESIGN=eco/design.json CHECK_TB_DIR=$(ECO_DIR)/tb

eco-pin-table-check: $(ECO_HANDOFF)
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_DEF=$(ECO_BUILD_DIR)/10_final.def PIN_TABLE_DIR=$(ECO_DIR)

eco-feed-points: $(ECO_HANDOFF)
	@python3 scripts/feed_points.py --def $(ECO_BUILD_DIR)/10_final.def --out $(ECO_DIR)/feed_points.toml
	@cmp -s $(ECO_DIR)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the ECO layout's supply pins"; exit 1; }

endif
