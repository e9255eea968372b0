# RELEASE 2.2
# A full build of the release 1.1 RTL with the patches of release 2.2,
# which hold a read-clear that waits for records at its own bank only and
# keep the register port out of its reset. The plan, section Release 2.2:
# per-bank read-clear hold, gives the reasons. The settings are release
# 2.1's.
HOLDS_DIR     = build/holds
HOLDS_SRC     = $(HOLDS_DIR)/src
HOLDS_PATCHES = eco/rtl_2_2.patch $(wildcard eco/tb_2_2.patch eco/murphi_2_2.patch)
HOLDS_SOURCES = $(HOLDS_SRC)/sources.sha
HOLDS_DESIGN  = eco/design_2_2.json

ifeq ($(abspath $(BUILD_DIR)),$(abspath $(HOLDS_DIR)))

include flow/chains_settings.mk

# Crossings of each clk chain from the first stitched build of these
# settings, as stated in the plan.
export SCAN_CROSSINGS = 21 20 20 28 25 49 29 34

# The measurement of spill_ready's setup follows the data slew up to 1.2 ps
# apart from the model writer's tables, with and without the arcs alike, so
# the views stage adds the arcs' change to the written tables.
export VIEW_CHECK_ARCS = 2

# Release 2.2's own settings; the plan, section Release 2.2: per-bank
# read-clear hold, Layout, gives the reasons.
# The error log's event words and first index, each bank's armed word and
# the response unit's fresh counts load only on an error, an arm, or while a
# read-clear is held, so they are gated too. A fresh count has 7 bits.
export CLOCK_GATE_GROUPS   = *u_queue.storage* u_response.storage* u_spill.bank_storage* u_spill.hub_storage* \
                             u_errlog.event_word* u_errlog.first_index* *u_pipe.armed_word* u_response.fresh*
export CLOCK_GATE_MIN_BITS = 7
# Every SRAM is clocked behind its bank's own gate, as in release 2.1, so
# that the final netlist pairs with the RTL gate for gate.
export CTS_SRAM_GATE_COPIES = 0
# An SRAM's first branch buffer stands half a step from the bank gate,
# apart from the gate and the first buffer of the gated tree.
export CTS_SRAM_FIRST_STEP  = 0.5
# A second VSS strap beside each VSS M9 strap, as VDD has had since release
# 1.2.
export PDN_VSS_SECOND_STRAPS = 1

endif

HOLDS_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HOLDS_DESIGN)"))["files"]))')
HOLDS_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(HOLDS_DIR) NETLIST=$(HOLDS_DIR)/1_synth.v RTL_FILES="$(HOLDS_RTL_FILES)"

# SOURCES
# The release 1.1 sources of build/eco with the release 2.2 patches.
$(HOLDS_SRC)/sources.sha.new: FORCE $(ECO_SOURCES)
	@mkdir -p $(HOLDS_SRC)
	@sha256sum $(HOLDS_PATCHES) $(ECO_SOURCES) > $@

$(HOLDS_SOURCES): $(HOLDS_SRC)/sources.sha.new
	@if cmp -s $< $@ && test -f $(HOLDS_SRC)/rtl/stc_response.sv; then rm $<; else \
	  echo "[holds] applying $(HOLDS_PATCHES)"; \
	  rm -rf $(HOLDS_SRC)/rtl $(HOLDS_SRC)/tb $(HOLDS_SRC)/model $(HOLDS_SRC)/patched && mkdir -p $(HOLDS_SRC)/patched && \
	  cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(HOLDS_SRC)/patched/ && \
	  for patch in $(HOLDS_PATCHES); do \
	    patch -d $(HOLDS_SRC)/patched -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  mv $(HOLDS_SRC)/patched/rtl $(HOLDS_SRC)/patched/tb $(HOLDS_SRC)/patched/model $(HOLDS_SRC)/ && \
	  rmdir $(HOLDS_SRC)/patched && mv $< $@; fi

.PHONY: holds-sources holds holds-synth holds-place holds-stitch holds-cts holds-route holds-final \
        holds-checks holds-hold-cells holds-views-readback-broken holds-final-equivalence \
        holds-final-equivalence-broken holds-pin-table-check holds-feed-points holds-check-floorplan \
        holds-check-floorplan-fails holds-equivalence holds-early holds-ci-flow holds-function \
        holds-hold-classes holds-bench-release-2-1 holds-model

holds-sources: $(HOLDS_SOURCES)

holds-synth: holds-sources
	@$(HOLDS_MAKE) synth

holds-place: holds-sources
	@$(HOLDS_MAKE) place

holds-stitch: holds-sources
	@$(HOLDS_MAKE) stitch

holds-cts: holds-sources
	@$(HOLDS_MAKE) cts

holds-route: holds-sources
	@$(HOLDS_MAKE) route

holds-final: holds-sources
	@$(HOLDS_MAKE) final

holds: holds-sources
	@$(HOLDS_MAKE) synth final gds views

# BENCH ON THE RELEASE 2.1 RTL
# Each case of release 2.2 must fail on the release 1.1 RTL that releases
# 2.0 and 2.1 carry.
HOLDS_BENCH_DIR  = $(HOLDS_DIR)/bench_release_2_1
HOLDS_CASES      = test=held_clear_beat:seed=13 test=held_clear_read:seed=14 test=wrap_clear_banks:seed=15 \
                   test=reg_reset_ack:seed=16
HOLDS_CASE_FAILS = not transferred within 8 cycles|expected at most 12|with the register logic still in reset

holds-bench-release-2-1: BENCH_SOURCES = $(HOLDS_SRC)
holds-bench-release-2-1: holds-sources
	@rm -rf $(HOLDS_BENCH_DIR) && mkdir -p $(HOLDS_BENCH_DIR)
	@echo "[holds] release 2.2 cases on the release 2.1 RTL"
	$(call run_bench_expect_fail,$(HOLDS_BENCH_DIR),$(ECO_RTL_FILES),$(HOLDS_CASES),$(HOLDS_CASE_FAILS))

# PROJECT CHECKS OF THE RELEASE 2.2 DATABASE
holds-checks: holds-sources
	@$(HOLDS_MAKE) checks CHECKS_DIR=$(HOLDS_DIR)/checks CHECK_DESIGN=$(HOLDS_DESIGN) CHECK_TB_DIR=$(HOLDS_SRC)/tb \
	  CHECK_NAMES="$(CHECK_NAMES) size"

holds-hold-cells:
	@$(HOLDS_MAKE) hold-cells CHECKS_DIR=$(HOLDS_DIR)/checks

holds-views-readback-broken:
	@$(HOLDS_MAKE) views-readback-broken CHECKS_DIR=$(HOLDS_DIR)/checks CHECK_DESIGN=$(HOLDS_DESIGN)

holds-final-equivalence: holds-sources
	@$(HOLDS_MAKE) equivalence-of PROVE=$(HOLDS_DIR)/10_final.v EQUIVALENCE_DIR=$(HOLDS_DIR)/equivalence_final

holds-final-equivalence-broken: holds-sources
	@$(HOLDS_MAKE) final-equivalence-broken FINAL_NETLIST=$(HOLDS_DIR)/10_final.v FINAL_BROKEN_DIR=$(HOLDS_DIR)/final_broken

# Release 2.2 keeps the pins and supply pins of releases 2.0 and 2.1.
holds-pin-table-check:
	@$(HOLDS_MAKE) pin-table-check PIN_TABLE_DEF=$(HOLDS_DIR)/10_final.def PIN_TABLE_DIR=$(HOLDS_DIR)

holds-feed-points:
	@python3 scripts/feed_points.py --def $(HOLDS_DIR)/10_final.def --out $(HOLDS_DIR)/feed_points.toml
	@cmp -s $(HOLDS_DIR)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the release 2.2 layout's supply pins"; exit 1; }

holds-hold-classes:
	@$(HOLDS_MAKE) hold-classes HOLD_CLASSES_SIGNOFF=$(HOLD_CLASSES_SIGNOFF)

# MODELS
# Outside CI, as for release 1.1.
holds-model: holds-sources
	@command -v rumur >/dev/null 2>&1 || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C $(HOLDS_SRC)/model/murphi BUILD=$(abspath $(HOLDS_DIR)/murphi)

# LANDING CHECKS
holds-check-floorplan: holds-sources
	@$(HOLDS_MAKE) check-floorplan

holds-check-floorplan-fails: holds-sources
	@$(HOLDS_MAKE) check-floorplan-fails check-chains-fails

holds-ci-flow: holds-sources
	@$(HOLDS_MAKE) ci-flow

holds-equivalence: holds-sources
	@$(HOLDS_MAKE) equivalence

holds-early: holds-sources
	@$(HOLDS_MAKE) early EARLY_CONFIG=signoff/$(DESIGN_NAME)_holds.toml

holds-function: holds-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_holds.toml --only lock,design,bench,coverage,mutants --out build/ci/holds_function
