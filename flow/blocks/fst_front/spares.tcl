# Front-end spare cells: 14 clusters of 21 spares (294, 1.0% of 29,500 placed cells)

# Group, instance-name pattern of the logic it serves, clusters. The steering groups follow each bank's queue
# and sender, the configuration group the side-band decode and the configuration sender.
set spare_plan {
  steer_bank0 {^g_bank\[0\]\.u_(queue\.(count|write_ptr|read_ptr)|send\.(credits|link_valid|credit_pin))} 2
  steer_bank1 {^g_bank\[1\]\.u_(queue\.(count|write_ptr|read_ptr)|send\.(credits|link_valid|credit_pin))} 2
  steer_bank2 {^g_bank\[2\]\.u_(queue\.(count|write_ptr|read_ptr)|send\.(credits|link_valid|credit_pin))} 2
  steer_bank3 {^g_bank\[3\]\.u_(queue\.(count|write_ptr|read_ptr)|send\.(credits|link_valid|credit_pin))} 2
  config {^(u_config\.|u_hash\.out_(side|valid|below)|threshold|sts_)} 6
}
