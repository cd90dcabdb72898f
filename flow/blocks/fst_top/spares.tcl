# Top spare cells: 14 clusters of 21 spares (294, 1.0% of the top's own 28,600 placed cells)

# Group, instance-name pattern of the logic it serves, clusters. The capture groups run the length of their
# columns, so each gets two clusters along it.
set spare_plan {
  control {^u_control\.} 5
  reset {^u_reset\.} 1
  sensor_port {^u_sensor_port\.} 1
  merge {^u_merge\.(grant|lane_grant|grant_index|exported|arriving|g_bank\[\d\]\.u_receive\.(u_fifo\.(count|write_ptr|read_ptr)|owed|link_credit))} 2
  merge_output {^u_merge\.u_output\.} 1
  capture_west {^u_capture_west\.} 2
  capture_east {^u_capture_east\.} 2
}
