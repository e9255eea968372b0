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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, taken by the two plain flops of u_core_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset, taken by the two plain flops of u_reg_reset_sync on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xreq$_DFFE_PP_"]
reason = "request level of the clear, snapshot and injection handshake, taken by u_errlog.u_xreq_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_errlog.xack$_DFFE_PP_"]
reason = "acknowledge level of the handshake, taken by u_regs.u_xack_sync on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.sweep_done$_DFF_P_", "u_spill.backpressure$_DFF_P_"]
reason = "single status bits, taken by u_regs.u_status_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xcmd*", "u_regs.xindex*"]
reason = "held while the request is high and taken on clk once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_errlog.snapshot_count*", "u_errlog.snapshot_first_valid*", "u_errlog.snapshot_first_index*"]
reason = "held while the acknowledge is high and taken on reg_clk once the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes write data above bit 13: INJECT stores bits 13:0, and a write to ERR_COUNT or ERR_FIRST clears whatever its data"
