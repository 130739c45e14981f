# Wide outline: the statement's core turned, 1.5:1 wider than tall (release 1.7)

# Core and die
# 4,150 sites by 553 rows, the tall core's area to 0.04%
set site_width 0.054
set margin 1.08
set core_width 224.1
set core_height 149.31

# Banks
# The 84 um banks fit one row only: four facing pairs side by side, backs meeting between pairs
# with no channel, each macro placed from the previous one's edge on the site grid
set pair_columns 4
set pair_rows 1
set bank_channel 14.0
set column_gap 0.0
set bank_row_gap 0.0
# M4's spacing between wide shapes
set back_spacing 0.072
set macro_halo 1.0

# Bands and strips
# The south band holds the register port and file, the clock entry and the tone vectors' way
# east; the north band, 36 um, the reader's address and control at the middle of the row, the
# probe SRAM and the write bus. The 34.3 um beside the pairs goes to the west strip (16 um lane
# fences and the deskew, parser and unpacker) and the east strip (un-rotation, skid, output
# register), which keeps release 1.6's 14 um.
set south_band 30.0
set strip_shares {20.0 14.0}

# Probe SRAM
# In the north band, flush with the core's north edge, its pin edge facing the reader at the
# middle of the row from probe_gap um east of it
set probe_place north_middle
set probe_gap 8.0

# Lane receivers
# The lane groups share the whole west edge
set fence_width 16.0
set fence_height 26.0
set lane_span_bottom 0.0

# Pins
# The 570 engine port pins at 0.25 um take 142.5 um of the 149.3 um east edge
set lane_pitch 1.152
set east_pitch 0.25
set east_layers {M4 M6}
set south_pitch_wide 0.96
set south_pitch_narrow 0.576
set south_clock_space 2.4

# Cover reach: 7 um of the 25 um left for the place in the cluster and for later cells, since
# a clock leaf buffer above bank 0 stood 25.8 um from the nearest spare at a reach of 19 um
set spare_reach 18.0

# Spare cover of the long nets' ways, which cross the empty south-west band
set spare_cover_ways 1

# Spare regions
# The derived strips and the south band; the spare clock gates of the bank row split it at the
# middle of the row
set spare_west_strip 20.06
set spare_south_band 30.0
set spare_east_strip 14.04
set spare_split x
# Cluster places on every fourth row by y, since the bank row cuts each row into six segments
set spare_rows levels
