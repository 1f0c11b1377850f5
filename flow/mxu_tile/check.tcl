# Stage checks on a saved stage (CHECK_STAGE, such as place/global)
# CHECK_OPEN_SUPPLY opens one cell's supply pin first, for the test that the
# checks fail on a broken design.

set from_stage $::env(CHECK_STAGE)
source flow/mxu_tile/setup.tcl

if {[info exists ::env(CHECK_OPEN_SUPPLY)]} {
  set inst [lindex [[ord::get_db_block] getInsts] end]
  [$inst findITerm VDD] disconnect
}

check_stage
