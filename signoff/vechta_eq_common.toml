# What both speed grades' sign-off configurations share: the build, the macros, the inserted
# scan, the allowances, the crossings and the coverage exclusions. Each grade's configuration
# includes this file beside its own locked limits and sets its modes and goals.
[files]
synth = "build/vechta_eq/synth.v"
def = "build/vechta_eq/final.def"
gds = "build/vechta_eq/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable field above bit 13, so the upper write data bits are not held"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req"]
reason = "APB request, a four-phase level into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.irq_level"]
reason = "acknowledge and interrupt level, each into a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_wdata", "u_apb.apb_write"]
reason = "held by the APB side while the request is high, and sampled only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err"]
reason = "held by the core while the acknowledge is high, and sampled only once the synchronized acknowledge is seen"

[[coverage.exclude]]
module = "eq_restorer"
text = ["if (envelope_rounded > 4095) begin"]
reason = "for any 12-bit output the vectoring X ends at most at 1.6468 x 8 x 2048 x sqrt(2) = 38156, so the rounded envelope is at most 2385 and the clamp at 4095 is never taken"
