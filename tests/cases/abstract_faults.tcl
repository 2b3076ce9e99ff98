source flow/settings.tcl

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# a wire on its own net, 0.040 um east of the tenth reserved M7 track, where a wire of the chip
# on that track would break the spacing
set layer [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $layer] getGridX] [expr {10 * $reserved_every - 1}]]
set net [odb::dbNet_create $block abstract_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$track + 40}] 20000
$encoder addPoint [expr {$track + 40}] 24000
$encoder end
write_db $::env(BAD_ODB)
