# The worst hold path at FF on route-13 is the scan hop from group 4's drain_slot[1] into lane 1's
# result_index[0], whose scan input the buffer now drives.
input  scan_hop          u_datapath.group\[4\].u_group.lane\[1\].u_lane.result_index\[0\]$_DFF_P_/SI
output scan_hop_delayed  u_datapath.group\[4\].u_group.lane\[1\].u_lane.result_index\[0\]$_DFF_P_/SI
