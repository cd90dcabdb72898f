include = "signoff/fst_front.limits.toml"
design = "designs/fst_front.json"

[files]
synth = "build/fst_front/1_synth.v"
odb = "build/fst_front/6_final.odb"
gds = "build/fst_front/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_front.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_front.sdc"]

# Port budgets: 70% of the period outside at both ends, so 30% inside. An input that comes from a register of the
# sending level does not change within 2% of the period after the clock (the sender's clock-to-output at FF).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [2, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.01904, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# desc_valid, desc_data and scan_in come from top ports with no register of the top between, so the data can change at the clock edge
[[timing.port]]
name = ["desc_valid", "desc_data*", "scan_in*"]
modes = ["func"]
input_pct = [0, 70]

[[timing.port]]
name = ["desc_valid", "desc_data*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fst_sensor"
model = ["tb/models/fst_sensor_model.sv"]

# The op field of every request is OP_UPDATE, the only operation the bank has
[[allow]]
what = "constant_output"
names = ["req0_data[126]", "req0_data[127]", "req0_data[128]", "req0_data[129]", "req1_data[126]", "req1_data[127]", "req1_data[128]", "req1_data[129]", "req2_data[126]", "req2_data[127]", "req2_data[128]", "req2_data[129]", "req3_data[126]", "req3_data[127]", "req3_data[128]", "req3_data[129]"]
reason = "the request's op field carries the one operation code that the interface defines, so its bits are constants"

# Descriptor bits 379:368 are reserved
[[allow]]
what = "unread_input"
names = ["desc_data[368]", "desc_data[369]", "desc_data[370]", "desc_data[371]", "desc_data[372]", "desc_data[373]", "desc_data[374]", "desc_data[375]", "desc_data[376]", "desc_data[377]", "desc_data[378]", "desc_data[379]"]
reason = "the interface reserves descriptor bits 379:368 and the tracker ignores them"
