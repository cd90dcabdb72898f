include = "signoff/fst_bank.limits.toml"
design = "designs/fst_bank.json"

[files]
synth = "build/fst_bank/1_synth.v"
odb = "build/fst_bank/6_final.odb"
gds = "build/fst_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_bank.sdc"]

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

# scan_in comes from top ports with no register of the top between, so the data can change at the clock edge
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 70]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fst_sensor"
model = ["tb/models/fst_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# partition bench at the bank's own pins
[[extra_bench]]
top = "fst_bank_tb"
files = ["tb/fst_tb_pkg.sv", "tests/fst_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=credits", "+test=reset", "+test=table", "+test=room", "+test=purge"]

[[coverage.exclude]]
module = "fst_link_rx"
text = ["if (pop && !send_credit) begin"]
reason = "A pop needs a word in the FIFO, and a sender can only send against a credit, which leaves only while open is high. In the top, open is the receiver's own reset, and in a bank it rises at the end of the clear and stays high, so no entry is ever freed while the link is closed."

# Export word bits 61:57 are reserved, and bits 63:62 carry flow hash bits 1:0, which the top fills in
[[allow]]
what = "constant_output"
names = ["evx_data[57]", "evx_data[58]", "evx_data[59]", "evx_data[60]", "evx_data[61]", "evx_data[62]", "evx_data[63]"]
reason = "the export word's reserved bits are zero, and the bank leaves flow hash bits 1:0 at zero for the top's merge to fill with the bank number"

# The record keeps timestamp bits 31:20 only, and every request is an update
[[allow]]
what = "unread_input"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[126]", "req_data[127]", "req_data[128]", "req_data[129]"]
reason = "a record keeps timestamp bits 31:20, so bits 19:0 of the request are not used, and the op field carries the one operation that the interface defines"
