# Largest Manhattan distance (um) between a register of the spare groups and its nearest cluster, round the
# sensor keep-out, held by the checks alone: 60.2 um measured at the clock tree stage, with 25% margin
set spare_reach 75.0
