// Registered valid/ready stage with a one-entry skid buffer.
module twister_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,            // port enable, shuts both sides
  input  logic             ready_enable,      // upstream_ready may rise only while high
  input  logic             upstream_valid,
  output logic             upstream_ready,
  input  logic [WIDTH-1:0] upstream_data,
  output logic             downstream_valid,
  input  logic             downstream_ready,
  output logic [WIDTH-1:0] downstream_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  // HANDSHAKE
  assign accept = upstream_valid & upstream_ready;
  assign main_free = !downstream_valid | downstream_ready;

  // A beat accepted while the main register is held goes to the skid entry.
  // upstream_ready falls in the next cycle, so the skid entry is never overrun.
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !main_free;
    end else begin
      skid_valid_next = accept & !main_free;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      upstream_ready <= 1'b0;
      downstream_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      upstream_ready <= enable & ready_enable & !skid_valid_next;
      skid_valid <= enable & skid_valid_next;
      if (main_free) begin
        downstream_valid <= enable & (skid_valid | accept);
      end else begin
        downstream_valid <= enable;
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_data <= '0;
      downstream_data <= '0;
    end else begin
      if (!skid_valid) begin
        skid_data <= upstream_data;
      end
      if (main_free) begin
        downstream_data <= skid_valid ? skid_data : upstream_data;
      end
    end
  end

endmodule
