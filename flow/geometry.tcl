# Floorplan geometry

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Core and die
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Macro sizes
set data_master [$db findMaster fakeram7_64x256]
set data_width [um [$data_master getWidth]]
set data_height [um [$data_master getHeight]]
set tag_master [$db findMaster fakeregfile_32x46]
set tag_width [um [$tag_master getWidth]]
set tag_height [um [$tag_master getHeight]]
set store_master [$db findMaster fakeregfile_64x64]
set store_width [um [$store_master getWidth]]
set store_height [um [$store_master getHeight]]
set window_master [$db findMaster fakeram7_128x64]
set window_width [um [$window_master getWidth]]
set window_height [um [$window_master getHeight]]

# Keep-out round every macro, for cells and their pin access
set macro_halo $::env(MACRO_ROWS_HALO_X)

# Bank channel
# The channel carries the 512-bit write or fill line in, the 512-bit read line out and the control of both
# macro pairs: 1,060 wires that turn from the M4 pins onto the vertical layers. M3, M5 and the usable two
# thirds of M7 give about 59 vertical tracks a micron. Take 70% of them as routable, because the wires can
# also climb over the macros on M5 to M7.
set channel_wires 1060
set vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + (2.0 / 3) / 0.064}]
set channel_width [expr {ceil($channel_wires / ($vertical_tracks_per_um * 0.7))}]

# Bank blocks. The two data macros of a column stand 0.96 um (20 M4 tracks) apart: stacked flush, the
# upper macro's lowest pin and the lower macro's highest pin meet at the seam, and their M4 wires broke
# the spacing rule there in detailed routing.
set data_gap 0.96
set bank_width [expr {2 * $data_width + $channel_width}]
set bank_height [expr {2 * $data_height + $data_gap}]

# Middle band between the north and south bank rows
set band_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set band_top [expr {$core_top - $bank_height - $macro_halo}]

# Gap between the banks of one row, north for the ring and the window table, south for clock, reset, scan
# and the store register files
set gap_left [expr {$core_left + $bank_width + $macro_halo}]
set gap_right [expr {$core_right - $bank_width - $macro_halo}]
