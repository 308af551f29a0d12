# Release 1.1: the functional ECO on the 1.0 final database
# The same limits as release 1.0. The design file names the patched copies
# of the RTL and bench that make writes into build/eco1. This configuration,
# eco/ and flow/eco1.tcl run at commit 4378df4, the release 1.1 commit. Later
# commits carry the patches in rtl/ and tb/ and build no ECO level.
include = "signoff/wtu.limits.toml"
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/synth/wtu_synth.v"
odb = "build/eco1/run/pnr/6_final.odb"
gds = "build/eco1/run/pnr/6_final.gds"

# The ECO starts from the 1.0 routed database after its own ECO stage,
# before fill, and the final stage then fills around the new cells as it
# does for release 1.0. Fillers are not cells to the frozen check (run r11),
# so the fill is counted in neither direction. The change adds logic and one flop, so the netlist, the logic
# and the base layers change, and the flop is a new sink of the ungated
# wclk tree. Ports, pins, pin order, outline and the place of every 1.0
# cell stay. The layers listed are held unchanged: the power grid's M8 and
# M9 and the vias to them. Signal routing may change on M1 to M7.
[frozen]
start = "build/pnr/5_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional ECO adds logic and one flop to the signed-off layout, moves none of it, and leaves the power grid as it is"

# Size of the change
# The RTL change needs 191 cells: the held disable with its logic, a copied
# inverter and a reset buffer (10), the hold of the pixel FIFO's read
# pointer on a one-pair first line (45: a buffer on each of the 7 read
# pointer flops, a one-of-eight select of the head entry's flags, its
# select inverters, a reset buffer and a hold on each of those flops) and
# the release of the 16 slots at the frame's end (8 a slot, and a buffer and
# an inverter of frame_stop for every four slots, 136). 9 more are allowed
# for hold buffers on the new paths. No 1.0 cell is removed. 297 nets have
# a new or moved pin (191 of them new). The detailed router also moves
# untouched nets beside them to make room, about one for every five nets
# that it routes (62 of 290 in the first routed trial of run r12), and up
# to 90 are allowed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 387

[[mode]]
name = "func"
sdc = ["constraints/wtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wtu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after global placement"

# Crossings
# The three clocks and the three resets are asynchronous to each other.

[[crossing]]
scheme = "synchroniser"
from = ["gate_pix", "u_cfg_cdc.r_cfg_req", "u_cfg_cdc.r_st_ack", "u_cfg_cdc.w_cfg_ack", "u_cfg_cdc.w_st_req", "u_ctrl.capture", "u_fifo.rd_bin[3]", "u_fifo.rd_gray", "u_fifo.wr_gray", "u_wcb.halt"]
reason = "levels and handshakes through two-flop synchronizers: the pixel gate's open flag, the configuration and status request and acknowledge, the frame capture flag, the pixel FIFO's Gray pointers (synthesis shares the read pointer's top bit with its binary count) and the halt level"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rst_r_rrst.u_sync.chain", "u_rst_w_rrst.u_sync.chain"]
reason = "the ring reset, released through a synchronizer in rclk and a second one in wclk for the configuration handshake"

[[crossing]]
scheme = "reset"
from = ["wrst_n"]
to = ["u_rst_p_wrst.u_sync.chain", "u_rst_r_wrst.u_sync.chain", "u_rst_w_wrst.u_sync.chain"]
reason = "the wclk reset, released through a synchronizer in each of the three clocks, since both halves of each crossing are held while either side is in reset"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_rst_p_prst.u_sync.chain", "u_rst_w_prst.u_sync.chain"]
reason = "the pixel reset, released through a synchronizer in pclk and a second one in wclk for the pixel FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.work_width", "u_cfg_cdc.r_flush_toggle", "u_cfg_cdc.r_clear_toggle", "u_cfg_cdc.r_cfg_hold", "u_cfg_cdc.w_st_hold", "u_fifo.storage"]
reason = "held words: the line width is taken in pclk when the synchronized capture flag rises and stays still until the frame drains; the configuration words and the flush and clear toggles are taken in wclk on the synchronized request, the status words in rclk on the synchronized status request; the pixel FIFO's words are read only behind the synchronized write pointer"

# Constant outputs and unread inputs

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos"]
reason = "fixed AXI attributes: every write is a 64-byte INCR burst of two 32-byte beats with ID 0, every read one 8-byte beat, normal non-secure data access, bufferable and modifiable, with no lock or QoS"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arid[2]", "m_axi_arid[3]"]
reason = "bursts are 64-byte aligned and descriptors 8-byte aligned, and read IDs number the four walkers"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid[2]", "m_axi_rid[3]", "m_axi_rlast"]
reason = "every write uses ID 0 and B responses are counted, read IDs number four walkers, and every read is a single beat"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the design has no test-mode logic: clock gates take scan_en as their test enable, and the resets need no bypass because they are synchronous behind plain synchronizer chains that the tester drives"

[[allow]]
what = "unread_input"
names = [
    "m_axi_rdata[1]", "m_axi_rdata[2]", "m_axi_rdata[3]", "m_axi_rdata[4]", "m_axi_rdata[5]", "m_axi_rdata[6]", "m_axi_rdata[7]", "m_axi_rdata[8]",
    "m_axi_rdata[9]", "m_axi_rdata[10]", "m_axi_rdata[11]", "m_axi_rdata[40]", "m_axi_rdata[41]", "m_axi_rdata[42]", "m_axi_rdata[43]", "m_axi_rdata[44]",
    "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[48]", "m_axi_rdata[49]", "m_axi_rdata[50]", "m_axi_rdata[51]", "m_axi_rdata[52]",
    "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]", "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]",
    "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[65]", "m_axi_rdata[66]", "m_axi_rdata[67]", "m_axi_rdata[68]", "m_axi_rdata[69]",
    "m_axi_rdata[70]", "m_axi_rdata[71]", "m_axi_rdata[72]", "m_axi_rdata[73]", "m_axi_rdata[74]", "m_axi_rdata[75]", "m_axi_rdata[104]", "m_axi_rdata[105]",
    "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]",
    "m_axi_rdata[114]", "m_axi_rdata[115]", "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]",
    "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[129]", "m_axi_rdata[130]",
    "m_axi_rdata[131]", "m_axi_rdata[132]", "m_axi_rdata[133]", "m_axi_rdata[134]", "m_axi_rdata[135]", "m_axi_rdata[136]", "m_axi_rdata[137]", "m_axi_rdata[138]",
    "m_axi_rdata[139]", "m_axi_rdata[168]", "m_axi_rdata[169]", "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]",
    "m_axi_rdata[175]", "m_axi_rdata[176]", "m_axi_rdata[177]", "m_axi_rdata[178]", "m_axi_rdata[179]", "m_axi_rdata[180]", "m_axi_rdata[181]", "m_axi_rdata[182]",
    "m_axi_rdata[183]", "m_axi_rdata[184]", "m_axi_rdata[185]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]",
    "m_axi_rdata[191]", "m_axi_rdata[193]", "m_axi_rdata[194]", "m_axi_rdata[195]", "m_axi_rdata[196]", "m_axi_rdata[197]", "m_axi_rdata[198]", "m_axi_rdata[199]",
    "m_axi_rdata[200]", "m_axi_rdata[201]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]",
    "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]",
    "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]",
    "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "a page-table descriptor uses only its valid bit 0 and the address bits 39:12, so the other bits of each 64-bit lane of a read beat are unused"
