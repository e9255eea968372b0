include = ["signoff/marimba_stc.limits.toml", "signoff/marimba_stc.power.toml", "signoff/marimba_stc.base.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/10_final.def"
gds = "build/eco/flow/10_final.gds"

# RELEASE 1.0 DATABASE
# The ECO keeps the ports, pins, outline and placement of the routed release
# 1.0 database.
[frozen]
start = "build/flow/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
# Bounds from the trial ECO run on the release 1.0 database (2,223 cells
# added, 2,655 nets rerouted), with 10% for the final run. The derivation is
# in the plan, section Release 1.1: read-clear ordering.
[[goal]]
figure = "cells_added"
max = 2450

[[goal]]
figure = "nets_rerouted"
max = 2920
