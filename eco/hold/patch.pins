# The worst hold path at FF on route-13 is the scan hop from bank 0's read_word[118] into read_word[132], whose
# scan input the buffer now drives.
input  scan_hop          u_bank_0.read_word\[132\]$_SDFF_PP0_/SI
output scan_hop_delayed  u_bank_0.read_word\[132\]$_SDFF_PP0_/SI
