# RELEASE 2.1
# A full build of release 2.0 with the scan chains ordered by clock gate and
# hold repaired to margins from measurement. The plan, section Release 2.1:
# hold and area recovery, gives the reasons. The build folder takes the
# settings below; every other build keeps its own.
CHAINS_DIR = build/chains

ifeq ($(abspath $(BUILD_DIR)),$(abspath $(CHAINS_DIR)))

include flow/chains_settings.mk

# Crossings of each clk chain from the first stitched build, as stated in
# the plan.
export SCAN_CROSSINGS = 16 20 19 23 26 36 32 24

endif

CHAINS_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(CHAINS_DIR) NETLIST=$(CHAINS_DIR)/1_synth.v RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: chains chains-synth chains-place chains-stitch chains-cts chains-route chains-final \
        chains-checks chains-size-broken chains-hold-cells chains-views-readback-broken chains-final-equivalence \
        chains-final-equivalence-broken chains-pin-table-check chains-feed-points chains-check-floorplan \
        chains-check-floorplan-fails chains-equivalence chains-early chains-ci-flow chains-function \
        chains-hold-classes

chains-synth: eco-sources
	@$(CHAINS_MAKE) synth

chains-place: eco-sources
	@$(CHAINS_MAKE) place

chains-stitch: eco-sources
	@$(CHAINS_MAKE) stitch

chains-cts: eco-sources
	@$(CHAINS_MAKE) cts

chains-route: eco-sources
	@$(CHAINS_MAKE) route

chains-final: eco-sources
	@$(CHAINS_MAKE) final

chains: eco-sources
	@$(CHAINS_MAKE) synth final gds views

# PROJECT CHECKS OF THE RELEASE 2.1 DATABASE
# The bench and testbenches are release 1.1's.
chains-checks: eco-sources
	@$(CHAINS_MAKE) checks CHECKS_DIR=$(CHAINS_DIR)/checks CHECK_DESIGN=eco/design.json CHECK_TB_DIR=$(ECO_DIR)/tb \
	  CHECK_NAMES="$(CHECK_NAMES) size"

# The release 2.0 netlist must fail the release 2.1 size limits.
chains-size-broken:
	@$(CHAINS_MAKE) size-broken CHECKS_DIR=$(CHAINS_DIR)/checks SIZE_BROKEN_NETLIST=$(GATED_DIR)/10_final.v

chains-hold-cells:
	@$(CHAINS_MAKE) hold-cells CHECKS_DIR=$(CHAINS_DIR)/checks

chains-views-readback-broken:
	@$(CHAINS_MAKE) views-readback-broken CHECKS_DIR=$(CHAINS_DIR)/checks CHECK_DESIGN=eco/design.json

chains-final-equivalence: eco-sources
	@$(CHAINS_MAKE) equivalence-of PROVE=$(CHAINS_DIR)/10_final.v EQUIVALENCE_DIR=$(CHAINS_DIR)/equivalence_final

chains-final-equivalence-broken: eco-sources
	@$(CHAINS_MAKE) final-equivalence-broken FINAL_NETLIST=$(CHAINS_DIR)/10_final.v FINAL_BROKEN_DIR=$(CHAINS_DIR)/final_broken

# Release 2.1 keeps release 2.0's pins and supply pins.
chains-pin-table-check:
	@$(CHAINS_MAKE) pin-table-check PIN_TABLE_DEF=$(CHAINS_DIR)/10_final.def PIN_TABLE_DIR=$(CHAINS_DIR)

chains-feed-points:
	@python3 scripts/feed_points.py --def $(CHAINS_DIR)/10_final.def --out $(CHAINS_DIR)/feed_points.toml
	@cmp -s $(CHAINS_DIR)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the release 2.1 layout's supply pins"; exit 1; }

# HOLD BY CLASS OF PATH
# The flow's hold slack by class at the tree stage and on the final layout.
chains-hold-classes:
	@$(CHAINS_MAKE) hold-classes HOLD_CLASSES_SIGNOFF=$(HOLD_CLASSES_SIGNOFF)

# LANDING CHECKS
chains-check-floorplan: eco-sources
	@$(CHAINS_MAKE) check-floorplan

chains-check-floorplan-fails: eco-sources
	@$(CHAINS_MAKE) check-floorplan-fails check-chains-fails

chains-ci-flow: eco-sources
	@$(CHAINS_MAKE) ci-flow

chains-equivalence: eco-sources
	@$(CHAINS_MAKE) equivalence

chains-early: eco-sources
	@$(CHAINS_MAKE) early EARLY_CONFIG=signoff/$(DESIGN_NAME)_chains.toml

chains-function: eco-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_chains.toml --only lock,design,bench,coverage,mutants --out build/ci/chains_function
