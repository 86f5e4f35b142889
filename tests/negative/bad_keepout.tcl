read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# a buffer and an M3 wire 10 um inside the south-east corner of the core
set x [expr {[$core xMax] - 10 * $dbu}]
set y [expr {[$core yMin] + 10 * $dbu}]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] negative_keepout_buffer]
$inst setLocation $x $y
$inst setPlacementStatus PLACED

set wire [odb::dbWire_create [odb::dbNet_create $block negative_keepout_net]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 5 * $dbu}]
$encoder end

write_db $::env(BAD_DB)
puts "bad_keepout: buffer and M3 wire at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
