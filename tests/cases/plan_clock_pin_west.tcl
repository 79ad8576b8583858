# Meant to fail: moves the top's clock pin from under P1 to the west third,
# where the plan put it before the clock structure moved it, for check_plan.
set term [[ord::get_db_block] findBTerm clk]
foreach pin [$term getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [expr {[[[ord::get_db_block] getDieArea] xMin] + 200 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set y_min [$box yMin]
    set y_max [$box yMax]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x $y_min [expr {$x + $width}] $y_max
$pin setPlacementStatus PLACED
