# Largest Manhattan distance (um) between a register of the spare groups and its nearest cluster, held by the
# checks alone: 18.2 um measured at the clock tree stage, with 26% margin
set spare_reach 23.0
