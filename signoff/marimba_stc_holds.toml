include = ["signoff/marimba_stc.limits.toml", "signoff/marimba_stc.power.toml", "signoff/marimba_stc.base.toml"]
design = "eco/design_2_2.json"

# RELEASE 2.2
# Release 2.1 built again from the release 2.2 RTL, whose read-clear waits
# for records hold only its own bank (the plan, section Release 2.2:
# per-bank read-clear hold).
[files]
synth = "build/holds/1_synth.v"
def = "build/holds/10_final.def"
gds = "build/holds/10_final.gds"

# RELEASE 2.1 ABSTRACT
# Cells, nets and chains are new, but the chip sees the ports, pins, pin
# order and outline of releases 1.2 to 2.1.
[frozen]
start = "build/chains/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# AREA
# The goal of release 2.1, which the new accounting fits within.
[[goal]]
figure = "cell_area_um2"
max = 6050

# HOLD
# The hold margin of the earlier releases, at both corners and in both
# modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.008

# LOGIC POWER
# The block's own logic and clock, the SRAMs left out: no rise over release
# 2.0's 11.4345 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.44

# DROP BUDGET
# The block keeps within 2.0% on each rail, so that the chip's grid keeps 0.5
# points of the 2.5% limit.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
