# Largest Manhattan distance (um) between a register of the spare groups and its nearest cluster, held by the
# checks alone: 28.3 um measured at the clock tree stage, with 24% margin
set spare_reach 35.0
