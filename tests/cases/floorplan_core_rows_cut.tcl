# Core cut short by its top rows

set expected_failure "starting utilization\|core of"

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

# Remove every row in the top 10% of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
write_def $::env(BAD_DEF)
