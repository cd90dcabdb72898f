# The bump map is generated from the top database by make fst_top-bumps
include = ["signoff/fst_top.limits.toml", "signoff/fst_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fst_top/1_synth.v"
odb = "build/fst_top/6_final.odb"
def = "build/fst_top/6_final.def"
gds = "build/fst_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_top.sdc"]

# Hardened partitions, from their own routed databases
[[macro]]
name = "fst_bank"
lef = "build/fst_bank/abstract/fst_bank.lef"
gds = "build/fst_bank/6_final.gds"
lib = { slow = "build/fst_bank/abstract/fst_bank_ss.lib", typical = "build/fst_bank/abstract/fst_bank_tt.lib", fast = "build/fst_bank/abstract/fst_bank_ff.lib" }

[[macro]]
name = "fst_front"
lef = "build/fst_front/abstract/fst_front.lef"
gds = "build/fst_front/6_final.gds"
lib = { slow = "build/fst_front/abstract/fst_front_ss.lib", typical = "build/fst_front/abstract/fst_front_tt.lib", fast = "build/fst_front/abstract/fst_front_ff.lib" }

# The sensor is a black box with views written from the requirements' figures. Its GDS (outline and pins) goes
# into the top's GDS, but is not named here, since a macro with a gds is no longer judged as a black box.
[[macro]]
name = "fst_sensor"
lef = "views/fst_sensor.lef"
lib = { slow = "views/fst_sensor_ss.lib", typical = "views/fst_sensor_tt.lib", fast = "views/fst_sensor_ff.lib" }
model = ["tb/models/fst_sensor_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# A read that may take the status entry kept for a threshold report changes the order of status words, which the
# status run checks on a stalled link
[[fault]]
patch = "tests/cases/faults/read_limit_four.patch"
fails = "bench"

[[coverage.exclude]]
module = "fst_link_rx"
text = ["if (pop && !send_credit) begin"]
reason = "A pop needs a word in the FIFO, and a sender can only send against a credit, which leaves only while open is high. In the top, open is the receiver's own reset, and in a bank it rises at the end of the clear and stays high, so no entry is ever freed while the link is closed."

# Committed generated files, held to what their generators write now (make rebuilt-views)
[[rebuilt]]
committed = "views/fst_sensor.lef"
built = "build/generated/views/fst_sensor.lef"

[[rebuilt]]
committed = "views/fst_sensor_*.lib"
built = "build/generated/views/fst_sensor_*.lib"

[[rebuilt]]
committed = "views/fst_sensor.gds"
built = "build/generated/views/fst_sensor.gds"

[[rebuilt]]
committed = "signoff/fst_top_bumps.toml"
built = "build/generated/fst_top_bumps.toml"

[[rebuilt]]
committed = "rtl/fst_hash_pkg.sv"
built = "build/generated/fst_hash_pkg.sv"

[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/generated/cases/*.hex"
