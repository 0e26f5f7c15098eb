source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 TRACKS
# The platform starts M4 at 0.012 um and M6 at 0.016 um, and a tile mirrored
# in y then has one of the two layers' pins off the top's tracks wherever it
# stands. With M6 at 0.012 um as well, a mirrored tile whose top edge lies at
# 0.024 um modulo 0.192 um has every pin on track. Tile and top both read this
# file.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
