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
# The frozen RTL's synthesized cell area at LOGICAL_CHANNELS = 18 is
# 3,379.2 um2, so the core needs 3,379.2 / 0.58 = 5,826 um2. The core sits
# inside a margin of 1.728 um (32 sites) east and west for the 498 M4 pins
# there, and 1.08 um (4 rows) north and south. The top region holds
# 7,330.8 um2 of the top's cells and 6,604.5 um2 of SRAMs, so at 52% it
# needs 26,799 um2 over the partition height. A carrier width w, height h
# and top region width t then satisfy
#   6 (h + 2 x 4.32) = 4 w + 2 x 10 + t + 5
#   (w - 2 x 1.728) (h - 2 x 1.08) = 5,826
#   t h = 26,799
# whose root is h = 90.82, w = 69.17, t = 295.1. Height rounds to whole row
# pairs (0.54 um) and width to 0.864 um (16 sites), so the core is
# 65.664 x 88.560 = 5,815.2 um2, 58.1% utilized.
CARRIER_WIDTH = 69.12
CARRIER_HEIGHT = 90.72
CARRIER_MARGIN_X = 1.728
CARRIER_MARGIN_Y = 1.08
CARRIER_CORE_RIGHT = 67.392
CARRIER_CORE_TOP = 89.64

# Die
# Height 90.72 + 2 x 4.32 = 99.36, width 6 x 99.36 = 596.16, so the die is
# 59,234.5 um2. The top region takes what the rounding leaves:
# 596.16 - 4 x 69.12 - 2 x 10 - 5 = 294.68, where the top's cells and SRAMs
# use 52.1%.
OUTLINE_DIE_WIDTH = 596.16
OUTLINE_DIE_HEIGHT = 99.36
OUTLINE_TOP_REGION = 294.68

# Partition origins (lower left, before mirroring)
# Carrier 1 at 69.12 + 10, the top region at 2 x 69.12 + 10, carrier 2 after
# it, carrier 3 one channel further. Carrier 0 stands 4.32 um (80 sites) in
# from the west edge. Its relay_in pins face that edge and are tied low, and
# the tie cells need rows beside them: with carrier 0 at 0.432 um, global
# routing overflowed on those 249 nets over the partition (top run 10). The
# west column is as wide as the strips, and carrier 0's channel is 5.68 um.
OUTLINE_CARRIER0_X = 4.32
OUTLINE_CARRIER1_X = 79.12
OUTLINE_TOP_REGION_X = 148.24
OUTLINE_CARRIER2_X = 442.92
OUTLINE_CARRIER3_X = 522.04
OUTLINE_EAST_COLUMN_X = 591.16
OUTLINE_CARRIER_Y = 4.32
