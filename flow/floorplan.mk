# Floorplan of both levels, written by scripts/floorplan_size.py from the first synthesis
export TOP_DIE_AREA = 0 0 362.88 183.6
export TOP_CORE_AREA = 2.16 2.16 360.72 181.44
export STRIP_HEIGHT = 20.25
export ECC_ORIGIN = 2.16 2.16
export ECC_DIE_AREA = 0 0 358.56 157.95
export ECC_CORE_AREA = 1.08 1.08 357.48 156.87
export FLOORPLAN_UTILIZATION = 0.52
export BUMP_X = 31.44 81.44 131.44 181.44 231.44 281.44 331.44
export BUMP_Y = 171.315 121.315 71.315 21.315
