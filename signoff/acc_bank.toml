include = "signoff/acc_bank.limits.toml"
design = "designs/acc_bank.json"

[files]
synth = "build/acc_bank/results/asap7/acc_bank/base/1_2_yosys.v"
odb = "build/acc_bank/results/asap7/acc_bank/eco/6_final.odb"
gds = "build/acc_bank/results/asap7/acc_bank/eco/6_final.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[mode]]
name = "func"
sdc = ["flow/acc_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acc_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["rel_drop_count[0]", "rel_drop_count[2]"]
reason = "a dropped run is always the worst-case run of RUN granules, 2 at BATCH 4, so only bit 1 of its count can be set"
