# Supply grid settings shared by the top's grid, the partition's grid and the
# supply feed points of both levels' sign-off configurations (the plan, section
# Power). scripts/power_sources.py reads them from here.

# M6 landing pitch over the partitions. A partition's M5 strap carries its share
# of the current between two landings, and its drop there grows with the square
# of this pitch: at 10.8 um it is about 1 mV (the plan, section Power).
LANDING_PITCH := 10.8

# Top grid: M6 and M8 in VSS and VDD pairs every landing pitch, one pair across
# the partitions' mid-height; M7 sparse over the spine and channels, dense over
# the partitions; M9 VSS and VDD straps alternating every half pitch.
M6_STRAP_WIDTH := 0.576
M6_STRAP_SPACING := 0.144
M7_STRAP_WIDTH := 0.544
M7_STRAP_PITCH := 10.8
M7_STRAP_OFFSET := 2.7
LANE_M7_STRAP_WIDTH := 0.544
LANE_M7_STRAP_PITCH := 2.16
LANE_M7_STRAP_OFFSET := 0.54
M8_STRAP_WIDTH := 2.0
M8_STRAP_SPACING := 1.0
M8_STRAP_PITCH := $(LANDING_PITCH)
M9_STRAP_WIDTH := 2.0
M9_STRAP_PITCH := 10.8
M9_STRAP_OFFSET := 2.7

# Assumed bump grid: square pads of this size in rows at these heights over the
# die, this pitch apart along each row, starting at the given x in each row;
# VDD and VSS alternate along a row and from row to row.
PAD_SIZE := 16
PAD_PITCH := 27
PAD_ROWS_Y := 19.17 62.37 105.57
PAD_ROWS_X0 := 13.5 18.9 13.5

GRID_ENV = \
	LANDING_PITCH=$(LANDING_PITCH) \
	M6_STRAP_WIDTH=$(M6_STRAP_WIDTH) \
	M6_STRAP_SPACING=$(M6_STRAP_SPACING) \
	M7_STRAP_WIDTH=$(M7_STRAP_WIDTH) \
	M7_STRAP_PITCH=$(M7_STRAP_PITCH) \
	M7_STRAP_OFFSET=$(M7_STRAP_OFFSET) \
	LANE_M7_STRAP_WIDTH=$(LANE_M7_STRAP_WIDTH) \
	LANE_M7_STRAP_PITCH=$(LANE_M7_STRAP_PITCH) \
	LANE_M7_STRAP_OFFSET=$(LANE_M7_STRAP_OFFSET) \
	M8_STRAP_WIDTH=$(M8_STRAP_WIDTH) \
	M8_STRAP_SPACING=$(M8_STRAP_SPACING) \
	M8_STRAP_PITCH=$(M8_STRAP_PITCH) \
	M9_STRAP_WIDTH=$(M9_STRAP_WIDTH) \
	M9_STRAP_PITCH=$(M9_STRAP_PITCH) \
	M9_STRAP_OFFSET=$(M9_STRAP_OFFSET)
