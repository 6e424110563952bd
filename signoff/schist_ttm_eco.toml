# the ECO writes the frozen cells that it had to move, if any, into build/eco/frozen.toml
include = ["signoff/schist_ttm.limits.toml", "build/eco/frozen.toml"]
design = "design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Own rules replace the corner's RC spread, so each file holds the spread of its corner's RC
# (1.12, 1.0 and 0.88) times the kit update's 1.12 on Metal1 to Metal5.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/rcx_patterns_update_max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/rcx_patterns_update_nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/rcx_patterns_update_min.rules"

[frozen]
start = "build/schist_ttm/6_final.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the kit update is taken on the signed-off layout, which keeps its outline, pins and the places of its macros and cells. Repair adds buffers only and legalization moves new cells alone, so the list of excepted cells that the ECO writes is empty unless a frozen cell had to move."

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/schist_ttm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/schist_ttm_shift.sdc"]

[timing]
max_delay_ns = 25.0

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q"]
reason = "request level, taken by the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_q"]
reason = "acknowledge level, taken by the register port's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write_q", "u_register_port.hold_address_q", "u_register_port.hold_wdata_q"]
gated_by = ["u_registers.u_req_sync.sync_q"]
reason = "held from before the request rises until the acknowledge returns, and read by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold_q"]
gated_by = ["u_register_port.u_ack_sync.sync_q"]
reason = "held until the next request, and loaded by the port only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a muxed-D scan flop and stitches the eight chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to reg_clk flops"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
    "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has a writable field above bit 19, so these write data bits are ignored"

# The chip feeds the block at both ends of each TopMetal1 strap, where its own grid meets the core
# ring, so the drop along the straps counts.
[power]
sources.VDD = [
    ["TopMetal1", 71.56, 8.0], ["TopMetal1", 71.56, 1254.0], ["TopMetal1", 147.16, 8.0], ["TopMetal1", 147.16, 1254.0],
    ["TopMetal1", 222.76, 8.0], ["TopMetal1", 222.76, 1254.0], ["TopMetal1", 298.36, 8.0], ["TopMetal1", 298.36, 1254.0],
    ["TopMetal1", 373.96, 8.0], ["TopMetal1", 373.96, 1254.0], ["TopMetal1", 449.56, 8.0], ["TopMetal1", 449.56, 1254.0],
    ["TopMetal1", 525.16, 8.0], ["TopMetal1", 525.16, 1254.0], ["TopMetal1", 600.76, 8.0], ["TopMetal1", 600.76, 1254.0],
    ["TopMetal1", 676.36, 8.0], ["TopMetal1", 676.36, 1254.0], ["TopMetal1", 751.96, 8.0], ["TopMetal1", 751.96, 1254.0],
    ["TopMetal1", 827.56, 8.0], ["TopMetal1", 827.56, 1254.0], ["TopMetal1", 903.16, 8.0], ["TopMetal1", 903.16, 1254.0],
    ["TopMetal1", 978.76, 8.0], ["TopMetal1", 978.76, 1254.0], ["TopMetal1", 1054.36, 8.0], ["TopMetal1", 1054.36, 1254.0],
    ["TopMetal1", 1129.96, 8.0], ["TopMetal1", 1129.96, 1254.0], ["TopMetal1", 1205.56, 8.0], ["TopMetal1", 1205.56, 1254.0],
    ["TopMetal1", 1281.16, 8.0], ["TopMetal1", 1281.16, 1254.0], ["TopMetal1", 1356.76, 8.0], ["TopMetal1", 1356.76, 1254.0],
    ["TopMetal1", 1432.36, 8.0], ["TopMetal1", 1432.36, 1254.0], ["TopMetal1", 1507.96, 8.0], ["TopMetal1", 1507.96, 1254.0],
    ["TopMetal1", 1583.56, 8.0], ["TopMetal1", 1583.56, 1254.0], ["TopMetal1", 1659.16, 8.0], ["TopMetal1", 1659.16, 1254.0],
    ["TopMetal1", 1734.76, 8.0], ["TopMetal1", 1734.76, 1254.0], ["TopMetal1", 1810.36, 8.0], ["TopMetal1", 1810.36, 1254.0],
    ["TopMetal1", 1885.96, 8.0], ["TopMetal1", 1885.96, 1254.0], ["TopMetal1", 1961.56, 8.0], ["TopMetal1", 1961.56, 1254.0],
    ["TopMetal1", 2037.16, 8.0], ["TopMetal1", 2037.16, 1254.0], ["TopMetal1", 2112.76, 8.0], ["TopMetal1", 2112.76, 1254.0],
    ["TopMetal1", 2188.36, 8.0], ["TopMetal1", 2188.36, 1254.0], ["TopMetal1", 2263.96, 8.0], ["TopMetal1", 2263.96, 1254.0],
    ["TopMetal1", 2339.56, 8.0], ["TopMetal1", 2339.56, 1254.0], ["TopMetal1", 2415.16, 8.0], ["TopMetal1", 2415.16, 1254.0],
    ["TopMetal1", 2490.76, 8.0], ["TopMetal1", 2490.76, 1254.0],
]
sources.VSS = [
    ["TopMetal1", 33.76, 8.0], ["TopMetal1", 33.76, 1254.0], ["TopMetal1", 109.36, 8.0], ["TopMetal1", 109.36, 1254.0],
    ["TopMetal1", 184.96, 8.0], ["TopMetal1", 184.96, 1254.0], ["TopMetal1", 260.56, 8.0], ["TopMetal1", 260.56, 1254.0],
    ["TopMetal1", 336.16, 8.0], ["TopMetal1", 336.16, 1254.0], ["TopMetal1", 411.76, 8.0], ["TopMetal1", 411.76, 1254.0],
    ["TopMetal1", 487.36, 8.0], ["TopMetal1", 487.36, 1254.0], ["TopMetal1", 562.96, 8.0], ["TopMetal1", 562.96, 1254.0],
    ["TopMetal1", 638.56, 8.0], ["TopMetal1", 638.56, 1254.0], ["TopMetal1", 714.16, 8.0], ["TopMetal1", 714.16, 1254.0],
    ["TopMetal1", 789.76, 8.0], ["TopMetal1", 789.76, 1254.0], ["TopMetal1", 865.36, 8.0], ["TopMetal1", 865.36, 1254.0],
    ["TopMetal1", 940.96, 8.0], ["TopMetal1", 940.96, 1254.0], ["TopMetal1", 1016.56, 8.0], ["TopMetal1", 1016.56, 1254.0],
    ["TopMetal1", 1092.16, 8.0], ["TopMetal1", 1092.16, 1254.0], ["TopMetal1", 1167.76, 8.0], ["TopMetal1", 1167.76, 1254.0],
    ["TopMetal1", 1243.36, 8.0], ["TopMetal1", 1243.36, 1254.0], ["TopMetal1", 1318.96, 8.0], ["TopMetal1", 1318.96, 1254.0],
    ["TopMetal1", 1394.56, 8.0], ["TopMetal1", 1394.56, 1254.0], ["TopMetal1", 1470.16, 8.0], ["TopMetal1", 1470.16, 1254.0],
    ["TopMetal1", 1545.76, 8.0], ["TopMetal1", 1545.76, 1254.0], ["TopMetal1", 1621.36, 8.0], ["TopMetal1", 1621.36, 1254.0],
    ["TopMetal1", 1696.96, 8.0], ["TopMetal1", 1696.96, 1254.0], ["TopMetal1", 1772.56, 8.0], ["TopMetal1", 1772.56, 1254.0],
    ["TopMetal1", 1848.16, 8.0], ["TopMetal1", 1848.16, 1254.0], ["TopMetal1", 1923.76, 8.0], ["TopMetal1", 1923.76, 1254.0],
    ["TopMetal1", 1999.36, 8.0], ["TopMetal1", 1999.36, 1254.0], ["TopMetal1", 2074.96, 8.0], ["TopMetal1", 2074.96, 1254.0],
    ["TopMetal1", 2150.56, 8.0], ["TopMetal1", 2150.56, 1254.0], ["TopMetal1", 2226.16, 8.0], ["TopMetal1", 2226.16, 1254.0],
    ["TopMetal1", 2301.76, 8.0], ["TopMetal1", 2301.76, 1254.0], ["TopMetal1", 2377.36, 8.0], ["TopMetal1", 2377.36, 1254.0],
    ["TopMetal1", 2452.96, 8.0], ["TopMetal1", 2452.96, 1254.0],
]
