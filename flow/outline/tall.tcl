# Outline of the statement: 1.5:1 taller than wide (releases 1.0 to 1.6)

# Core and die
# Release 1.1's outline as numbers, 2,766 sites by 830 rows
set site_width 0.054
set margin 1.08
set core_width 149.364
set core_height 224.1

# Banks
# Four facing pairs, two columns by two rows, the columns a bank channel apart
set pair_columns 2
set pair_rows 2
set bank_channel 14.0
set column_gap 14.0
set bank_row_gap 16.0
set macro_halo 1.0

# Bands and strips
# The bank block starts a south band above the core's south edge. The strips share the width
# beside it in the ratio of the plan's nominal strips, 34 and 18 um.
set south_band 30.0
set strip_shares {34.0 18.0}

# Probe SRAM
# At the east end of the south band, flush with the core's south and east edges, pins west
set probe_place south_east

# Lane receivers
# Fences at the pins; the lane groups share the west edge above the south band
set fence_width 16.0
set fence_height 26.0
set lane_span_bottom 30.0

# Pins
set lane_pitch 1.152
set east_pitch 0.288
set east_layers {M4 M6}
set south_pitch_wide 0.96
set south_pitch_narrow 0.576
set south_clock_space 2.4

# Cover reach: 6 um of the 25 um left for the place in the cluster and for later cells
set spare_reach 19.0

# Spare cover of the long nets' ways: none, as release 1.6
set spare_cover_ways 0

# Spare regions
# The regions that the spare stage names its clusters by take the plan's nominal strips, not the
# derived widths above. Spare clock gates split the core and the west strip at the core's middle.
set spare_west_strip 34.0
set spare_south_band 30.0
set spare_east_strip 18.0
set spare_split y
# Cluster places on every fourth row segment in the order of y, as release 1.6 counted
set spare_rows segments
