read_db build/flow/chdec_cluster/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULT
# The east partition moves 10 um further east, so that its channel is 40 um wide.
set core [$block findInst u_core3]
lassign [$core getOrigin] x y
$core setPlacementStatus PLACED
$core setOrigin [expr {$x + round(10 * $dbu)}] $y
$core setPlacementStatus FIRM

write_db build/flow/chdec_cluster/bad_channel.odb
