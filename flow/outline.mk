# Snowbell outline in um, shared by the carrier and top flows
#
# The die is 6:1. From west to east it holds carrier 0, a channel, carrier 1,
# the top region, carrier 2 (MY), a channel, carrier 3 (MY) and the east
# column. Strips of top rows run along the north and south edges, and the
# partitions fill the height between them.

# Fixed parts
OUTLINE_STRIP = 4.32
# 4 um rounded up to 16 rows of 0.27 um, so partition rails line up with
# the top's
OUTLINE_CHANNEL = 10.0
OUTLINE_EAST_COLUMN = 5.0

# Carrier size
# Synthesized cell area at LOGICAL_CHANNELS = 18 is 3,404.7 um2, so the core
# needs 3,404.7 / 0.58 = 5,870 um2. The core sits inside a margin of
# 1.728 um (32 sites) east and west for the 498 M4 pins there, and 1.08 um
# (4 rows) north and south. With a top region of about 216 um, a carrier
# width w and height h satisfy
#   6 (h + 2 x 4.32) = 4 w + 2 x 10 + 216 + 5
#   (w - 2 x 1.728) (h - 2 x 1.08) = 5,870
# whose root is h = 82.55, w = 76.48. Height rounds up to whole row pairs
# (0.54 um) and width down to 0.864 um (16 sites), so the core is
# 72.576 x 80.460 = 5,839.5 um2, 58.3% utilized.
CARRIER_WIDTH = 76.032
CARRIER_HEIGHT = 82.62
CARRIER_MARGIN_X = 1.728
CARRIER_MARGIN_Y = 1.08
CARRIER_CORE_RIGHT = 74.304
CARRIER_CORE_TOP = 81.54

# Die
# Height 82.62 + 2 x 4.32 = 91.26, width 6 x 91.26 = 547.56. The top region
# takes what the rounding leaves: 547.56 - 4 x 76.032 - 2 x 10 - 5 = 218.432.
OUTLINE_DIE_WIDTH = 547.56
OUTLINE_DIE_HEIGHT = 91.26
OUTLINE_TOP_REGION = 218.432

# Partition origins (lower left, before mirroring)
# Carrier 0 at x = 0, carrier 1 at 76.032 + 10, the top region at
# 2 x 76.032 + 10, carrier 2 after it, carrier 3 one channel further.
OUTLINE_CARRIER0_X = 0.0
OUTLINE_CARRIER1_X = 86.032
OUTLINE_TOP_REGION_X = 162.064
OUTLINE_CARRIER2_X = 380.496
OUTLINE_CARRIER3_X = 466.528
OUTLINE_EAST_COLUMN_X = 542.56
OUTLINE_CARRIER_Y = 4.32
