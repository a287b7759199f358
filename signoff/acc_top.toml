include = "signoff/acc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acc_top/results/asap7/acc_top/base/1_2_yosys.v"
odb = "build/acc_top/results/asap7/acc_top/base/6_final.odb"
gds = "build/acc_top/results/asap7/acc_top/base/6_final.gds"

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
