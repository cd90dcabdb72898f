# ECO 1 on the Release 1.1 top (STATUS bit 1 and the sensor's quiet time after a reset): the top's limits and bump
# map, the patched sources, and the base's final database as the start that placement, pins, outline and the clock
# tree must keep
include = ["signoff/fst_top.limits.toml", "signoff/fst_top_bumps.toml"]
design = "build/fst_top_eco1/design.json"
patience = 4

[files]
synth = "build/fst_top_eco1/1_synth.v"
odb = "build/fst_top_eco1/6_final.odb"
def = "build/fst_top_eco1/6_final.def"
gds = "build/fst_top_eco1/6_final.gds"

[frozen]
start = "build/fst_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new cells take the sites of fillers. The check counts no filler, so none is listed under except; the stage
# stops if any other start cell moves, changes or goes.
reason = "ECO 1 adds twelve cells in filler sites and keeps every other start cell, the pins, the outline and the clock tree"

# Goals from the ECO's plan
# Twelve cells: one AO31 for STATUS bit 1, and eleven gates for the reset counter's run to all ones, the partitions'
# reset on its top bit and the sensor port's gate on its readings
[[goal]]
figure = "cells_added"
max = 12

# Start cells neither move nor change size, since each change is a gate beside the old logic
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Thirty-one nets: the twelve new cells' outputs, and nineteen start nets that gain a pin (the threshold ANDs, the
# STATUS decode, the old bit 1 answer, the counter's QN and D nets, the reset pin's true form, rst_n at the pin
# register, count[4]'s true form, the old partition and reading D nets)
[[goal]]
figure = "nets_rerouted"
max = 31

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

[[coverage.exclude]]
module = "fst_link_rx"
text = ["if (pop && !send_credit) begin"]
reason = "A pop needs a word in the FIFO, and a sender can only send against a credit, which leaves only while open is high. In the top, open is the receiver's own reset, and in a bank it rises at the end of the clear and stays high, so no entry is ever freed while the link is closed."

# Committed generated files, held to what their generators write now; the bump map is read from the ECO database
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
built = "build/fst_top_eco1/generated/fst_top_bumps.toml"

[[rebuilt]]
committed = "rtl/fst_hash_pkg.sv"
built = "build/generated/fst_hash_pkg.sv"
