# Release 2.1's settings on top of release 2.0's, which release 2.2 shares.
include flow/gated_settings.mk

# SCAN
export SCAN_ORDER_BY_GATE = 1
export SCAN_FREE_RUNS    = 2

# TIMING REPAIR
# The plan, section Release 2.1, derives the margins from the hold measured
# by class of path on the release 2.0 tree.
export HOLD_SLACK_MARGIN    = 14
export HOLD_CROSSING_MARGIN = 2
export ECO_HOLD_TRIGGER     = 8
export ECO_HOLD_MARGIN      = 8
# The third trial's router reached one trunk pin under an M5 strap by M4
# beyond its pin access; the ECO stage moves such a load (flow/eco.tcl).
export ECO_TRUNK_ACCESS     = 1

# VIEWS
# The model writer read spill_ready's setup of the third trial 13.1 ps early,
# missing the paths through a full adder's carry to its sum; the views stage
# measures those checks (flow/model_checks.tcl).
export VIEW_CHECK_ARCS      = 1

# SIZE
# The plan's figures that sign-off does not give.
export SIZE_MAX_CELLS      = 36000
export SIZE_MAX_HOLD_CELLS = 2500
