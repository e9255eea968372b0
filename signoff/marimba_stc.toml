include = "signoff/marimba_stc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marimba_stc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marimba_stc_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"
