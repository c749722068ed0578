// The hold patch on a register pin that the kit's scan flop does not have.
module eco_patch (
  input  skid_next,
  output skid_delayed
);
  BUFx2_ASAP7_75t_R hold_delay (.A(skid_next), .Y(skid_delayed));
endmodule
