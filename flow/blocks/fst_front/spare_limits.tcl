# Largest distance (um) from a register of the spare groups to its nearest cluster, held by the checks alone
set spare_reach 25.0
