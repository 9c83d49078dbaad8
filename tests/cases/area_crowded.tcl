# Unplaced buffers of a third of the core's area are added to the final
# layout, which lifts its utilization past the ceiling.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set count [expr {int(0.3 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master case_crowd_$index
}
