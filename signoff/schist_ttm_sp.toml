# The single-port lookup derivative: the compact derivative with STATUS.TAGS_LOST and its lookup tables in
# single-port macros, in the cost-reduced parts' 2,200,000 um2 (specification, section Single-port lookup
# derivative), on the kit's late release from the start. The supply sources are written from the power grid by
# flow/lib/power_sources.py into build/schist_ttm_sp/power_sources.toml: the chip feeds the
# block at both ends of each TopMetal1 strap, where its own grid meets the core ring.
include = ["signoff/schist_ttm_sp.limits.toml", "build/schist_ttm_sp/power_sources.toml"]
design = "design_sp.json"

[files]
synth = "build/schist_ttm_sp/1_synth.v"
def = "build/schist_ttm_sp/6_final.def"
gds = "build/schist_ttm_sp/6_final.gds"

# Own rules replace the corner's RC spread, so each file holds the spread of its corner's RC
# (1.12, 1.0 and 0.88) times the kit update's 1.12 on Metal1 to Metal5, as written by
# eco/scale_rules.tcl from the kit's nominal rules.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/rcx_patterns_update_max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/rcx_patterns_update_nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/rcx_patterns_update_min.rules"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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
