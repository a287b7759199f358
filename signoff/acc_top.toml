include = "signoff/acc_top.limits.toml"
design = "design.json"
patience = 4

# The flow's variant: eco, its result, or base, the routed database before the ECO (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/acc_top/results/asap7/acc_top/base/1_2_yosys.v"
odb = "build/acc_top/results/asap7/acc_top/$variant/6_final.odb"
gds = "build/acc_top/results/asap7/acc_top/$variant/6_final.gds"

# In mode func the serial scan ports carry nothing, since scan enable is held low. The SDC gives
# the core chains' ports 40% of the core period outside, the share of mode shift, and the APB
# chain's ports the budget of the APB ports.
[[timing.port]]
name = ["scan_in[36]", "scan_out[36]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/acc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acc_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "acc_bank"
lef = "build/acc_bank/results/asap7/acc_bank/eco/acc_bank.lef"
gds = "build/acc_bank/results/asap7/acc_bank/eco/6_final.gds"
lib = { slow = "build/acc_bank/results/asap7/acc_bank/eco/acc_bank_slow.lib", fast = "build/acc_bank/results/asap7/acc_bank/eco/acc_bank_fast.lib", typical = "build/acc_bank/results/asap7/acc_bank/eco/acc_bank_typical.lib" }
model = ["rtl/acc_bank.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are written only in bits 4:0 (CTRL bits 1:0, ERROR bits 4:0, write one to clear); the other bits of a write are ignored, as the register map states"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "the bridge's four-phase handshake: request (pclk) and acknowledge (clk) each enter the other domain through a two-flop acc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop acc_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset_sync.stage", "u_apb_bridge.u_core_reset_sync.stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through an acc_reset_sync in each domain of the bridge"

# Inside clk, the raw output of u_core_reset_sync clears the ready flops of the ports (u_ingest.ing_ready,
# u_free_queue.free_ready, u_sched.req_ready) at once, so that the ports close as the core reset is asserted. The
# flops that sample them through push and grant are reset on the next two clk edges with the rest of the core, which
# clears whatever they took. The crossing check does not judge such same-clock reset paths. In the bridge, the raw
# output of u_core_reset_sync feeds only the two plain flops of core_rst_pipe, and u_request_sync has no reset.

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.acc_write", "u_apb_bridge.acc_wdata"]
reason = "the access held on pclk when the request rises and kept until the acknowledge is seen; the core side writes CTRL and ERROR with it only in its ACCESS state, entered from the request's synchroniser"

[[crossing]]
scheme = "other"
from = ["u_apb_bridge.acc_addr"]
to = ["u_regs.mapped", "u_regs.select_id", "u_regs.select_ctrl", "u_regs.select_error", "u_regs.select_free", "u_regs.select_beats", "u_regs.select_returns"]
reason = "held address: it changes on pclk only when the request rises, and the decode registers, which sample it on every clk edge, are read only in the ACCESS state, at least two clk edges after the request's synchroniser has shown the request, when they hold a sample of the settled address; the APB tests of the bench cover every register"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_error", "u_apb_bridge.core_rdata"]
reason = "the response held on clk before the acknowledge rises and kept until the request falls; the APB side loads prdata and pslverr only when the acknowledge's synchroniser shows it"
