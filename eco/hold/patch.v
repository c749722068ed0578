// One spare buffer ahead of the register at the end of route-13's worst hold path at the fast corner.
module eco_patch (
  input  scan_hop,
  output scan_hop_delayed
);
  BUFx2_ASAP7_75t_R hold_delay (.A(scan_hop), .Y(scan_hop_delayed));
endmodule
