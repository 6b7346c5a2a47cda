# ============================================================================
# outline.tcl : partition outlines and their places in the top
# ============================================================================

# Sizes for RTL freeze, from the routed cell area of the first full pass at
# 54% (lane) and 52% (center), each rounded to the placement grid (0.054 um
# sites, 0.27 um rows). Every level reads these numbers, because the
# list pins of the center must sit level with those of the lanes. Lane height
# and channel are both 4 rows past a multiple of 8 rows, which puts lane and
# center list pins on common 0.048 um M4 tracks in R0 and MX alike.

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set lane_width      133.596
set lane_height      87.48
set center_width     83.700
set center_height   186.84

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set channel          11.88
set west_column      12.96

set top_height  [expr {2 * $lane_height + 3 * $channel}]
set top_width   [expr {2 * $top_height}]

set lane_x_west     $west_column
set lane_x_east     [expr {$west_column + $lane_width + 2 * $channel + $center_width}]
set lane_y_south    $channel
set lane_y_north    [expr {$lane_y_south + $lane_height + $channel}]
set center_x        [expr {$west_column + $lane_width + $channel}]
set center_y        $channel

# ----------------------------------------------------------------------------
# List pins
# ----------------------------------------------------------------------------

# Lane frame: list_coord bit 0 lowest on the east edge, one pin every second
# M4 track, followed by count, mask, load and done
set list_pin_pitch    0.096
set list_pin_base     4.032
