# Top routing tracks, every third M7 track left to the chip
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M7]
set width [[$block getDieArea] dx]
set height [[$block getDieArea] dy]

odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
set grid [odb::dbTrackGrid_create $block $layer]
set pitch [expr {round(0.064 * $dbu)}]
set offset [expr {round(0.016 * $dbu)}]
set count [expr {($width - $offset) / (3 * $pitch) + 1}]
$grid addGridPatternX $offset $count [expr {3 * $pitch}]
$grid addGridPatternX [expr {$offset + $pitch}] $count [expr {3 * $pitch}]
$grid addGridPatternY $offset [expr {($height - $offset) / $pitch + 1}] $pitch
