# Bank spare cells: 11 clusters of 21 spares (231, 1.0% of 22,400 placed cells)

# Group, instance-name pattern of the logic it serves, clusters. The SRAM address and enable registers stand at
# the SRAM pins along the north edge and are left out of the issue group, which would otherwise pull a cluster
# away from the issue logic.
set spare_plan {
  issue {^(u_issue\.(held|clearing|clear_set)|a_(descriptor|purge|clear|forward|set)|write_phase|table_ready)} 4
  update {^(b_(set|target|purge_ways|hit|insert|replace|refuse|saturate|drop|descriptor|clear|purge)|x_(set|kind)|sts_)} 4
  purge {^(u_issue\.purg|purge_start|threshold)} 3
}
