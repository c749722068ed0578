// Registered reset tree with a copy per region and the port enables.
module twister_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_centre,
  output logic reset_west_lanes,
  output logic reset_east_lanes,
  output logic reset_west_channel,
  output logic reset_east_channel,
  output logic reset_check_store,
  output logic ingress_enable,       // one stage ahead of the regions
  output logic ingress_admit,        // rst_n high at this edge and the one before
  output logic egress_enable
);

  logic reset_pin;
  logic reset_trunk;

  // PIN REGISTER
  always_ff @(posedge clk)
    reset_pin <= ~rst_n;

  // TRUNK
  always_ff @(posedge clk)
    reset_trunk <= reset_pin;

  // The port registers take these enables one cycle before the regions see
  // their reset, so in_ready and out_valid are low in every reset cycle.
  always_ff @(posedge clk) begin
    ingress_enable <= ~reset_pin;
    egress_enable <= ~reset_pin;
  end

  // in_ready closes at the edge that first samples rst_n low, and stays closed
  // until the regions have left reset: this term covers that edge and the
  // next, before ingress_enable falls.
  assign ingress_admit = rst_n & ~reset_pin;

  // REGIONS
  always_ff @(posedge clk) begin
    reset_centre <= reset_trunk;
    reset_west_lanes <= reset_trunk;
    reset_east_lanes <= reset_trunk;
    reset_west_channel <= reset_trunk;
    reset_east_channel <= reset_trunk;
    reset_check_store <= reset_trunk;
  end

endmodule
