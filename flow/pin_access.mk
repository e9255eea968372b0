# PIN ACCESS STUDY
# The turned layout is the outline of the first plan, rebuilt from the
# synthesized netlist. The placed layout is the flow's own placement.
export PIN_ACCESS_DIR         ?= $(BUILD_DIR)/pin_access
export PIN_ACCESS_UTILIZATION  = 52
export PIN_ACCESS_RATIO        = 12
# Banks 0 to 3 lie on the south edge with their pins facing north, banks 4
# to 7 on the north edge with their pins facing south.
export PIN_ACCESS_ORIENTS      = R270 R270 MYR90 MYR90 R90 R90 MXR90 MXR90
# As the route stage
export PIN_ACCESS_ADJUSTMENT   = 0.25
export PIN_ACCESS_ROUTE_TIME   = 1500
# sram routes the SRAM pin nets alone, all routes every net
export PIN_ACCESS_NETS        ?= sram
