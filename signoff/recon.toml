include = "signoff/recon.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/recon/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/recon/$variant/6_final.odb"
gds = "build/flow/results/asap7/recon/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/recon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recon_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is sampled on both edges by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains, so shift keeps the same two-flop structure"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from axi_clk to core_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[11]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]"]
reason = "no register has a field at read-data bits 11 to 15; the response's bit 0 and read-data bit 7 come from output registers that the synthesis keeps since 3802c29"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[7]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[23]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole 32-bit words, so address bits 1:0 are ignored, and write-data bits outside every register field are dropped"
