# the bad input of the routes' test: an obstruction on every routing layer
# across the whole height of the die, between the two flops of
# tests/cases/route_fault.v, so that no route of the nets between them
# can be clean. It reads stage FROM_STAGE of the level LEVEL and saves
# TO_STAGE
source [file dirname [info script]]/../../flow/common.tcl
read_db $build/$::env(FROM_STAGE).odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(21.0 * $dbu)}] 0 [expr {round(27.0 * $dbu)}] [[$block getDieArea] yMax]
}
save_stage $::env(TO_STAGE)
