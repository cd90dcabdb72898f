# Bad bank spares as a database: the bad DEF with dont_touch as placed, then cleared on spare_issue_0_0 and the
# tie net spare_issue_0_high and set on the spare flop spare_issue_0_3. OUTPUT names the .odb.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/blocks/fst_bank/setup.tcl
source flow/lib/spares.tcl

foreach lef [kit_lefs $place_vts] {
  read_lef $lef
}
read_def tests/cases/checks/fst_bank_bad_spares.def
set block [ord::get_db_block]

# As placed
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch [expr {![spare_is_flop $inst]}]
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Faults
[$block findInst spare_issue_0_0] setDoNotTouch 0
[$block findInst spare_issue_0_3] setDoNotTouch 1
[$block findNet spare_issue_0_high] setDoNotTouch 0

write_db $::env(OUTPUT)
