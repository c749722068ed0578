// Reference lane for the bench: the lane of release 1.0, whose v2c store is a 15-stage delay line clocked on
// every edge of the group clock. The store check runs it beside each lane of the design.
module twister_lane_reference (
  input  logic        clk,
  // old message, cycle before E3
  input  logic [24:0] record_old,         // {min1, min2, idx, signs} of the previous update
  input  logic        old_first,          // first update of the row, every old message is 0
  input  logic [3:0]  old_slot,
  input  logic [1:0]  old_offset,
  // running minimum, cycle before E4
  input  logic [6:0]  posterior,
  input  logic        layer_start,        // slot 0
  input  logic        layer_end,          // slot 14
  input  logic [3:0]  slot,
  // new message, cycle before E19
  input  logic [3:0]  drain_slot,
  input  logic [1:0]  drain_offset,
  output logic [6:0]  posterior_new,
  output logic [24:0] record_new,
  output logic        parity              // XOR of the hard decisions read by the last layer
);

  localparam int DEPTH = 15;              // v2c store, E4 + e to E19 + e

  function automatic logic [6:0] saturate(input logic [7:0] sum);
    if (sum[7] != sum[6])
      return sum[7] ? 7'h40 : 7'h3f;
    return sum[6:0];
  endfunction

  // OLD MESSAGE
  logic [2:0]  old_minimum1;
  logic [2:0]  old_minimum2;
  logic [3:0]  old_index;
  logic [14:0] old_signs;
  logic [15:0] old_signs_wide;            // slot 15 never occurs, it reads a 0
  logic [2:0]  old_pick;
  logic [2:0]  old_magnitude;
  logic        old_sign;
  logic [3:0]  old_term;                  // minus the old message, two's complement

  assign old_minimum1 = record_old[24:22];
  assign old_minimum2 = record_old[21:19];
  assign old_index = record_old[18:15];
  assign old_signs = record_old[14:0];
  assign old_signs_wide = {1'b0, old_signs};

  assign old_pick = (old_slot == old_index) ? old_minimum2 : old_minimum1;
  assign old_magnitude = (old_pick > {1'b0, old_offset}) ? old_pick - {1'b0, old_offset} : 3'd0;
  assign old_sign = (^old_signs) ^ old_signs_wide[old_slot];

  always_ff @(posedge clk) begin
    if (old_first)
      old_term <= 4'd0;
    else if (old_sign)
      old_term <= {1'b0, old_magnitude};
    else
      old_term <= -{1'b0, old_magnitude};
  end

  // VARIABLE TO CHECK
  logic [7:0] v2c_sum;
  logic [6:0] v2c;
  logic [6:0] v2c_absolute;
  logic [2:0] magnitude;

  assign v2c_sum = {posterior[6], posterior} + {{4{old_term[3]}}, old_term};
  assign v2c = saturate(v2c_sum);

  // The absolute value of -64 wraps to 64 as an unsigned number, which still clips to 7.
  assign v2c_absolute = v2c[6] ? -v2c : v2c;
  assign magnitude = (v2c_absolute > 7'd7) ? 3'd7 : v2c_absolute[2:0];

  // RUNNING MINIMUM
  logic [2:0] minimum1;
  logic [2:0] minimum2;
  logic [3:0] index;
  logic       running_parity;
  logic [2:0] next_minimum1;
  logic [2:0] next_minimum2;
  logic [3:0] next_index;
  logic       next_parity;

  // A strict comparison keeps the lowest slot on a tie.
  always_comb begin
    next_minimum1 = minimum1;
    next_minimum2 = minimum2;
    next_index = index;
    next_parity = running_parity ^ posterior[6];
    if (layer_start) begin
      next_minimum1 = magnitude;
      next_minimum2 = 3'd7;
      next_index = slot;
      next_parity = posterior[6];
    end else if (magnitude < minimum1) begin
      next_minimum1 = magnitude;
      next_minimum2 = minimum1;
      next_index = slot;
    end else if (magnitude < minimum2) begin
      next_minimum2 = magnitude;
    end
  end

  always_ff @(posedge clk) begin
    minimum1 <= next_minimum1;
    minimum2 <= next_minimum2;
    index <= next_index;
    running_parity <= next_parity;
  end

  // V2C STORE
  logic [6:0] v2c_delay [1:DEPTH];

  always_ff @(posedge clk) begin
    v2c_delay[1] <= v2c;
    for (int k = 2; k <= DEPTH; k++)
      v2c_delay[k] <= v2c_delay[k-1];
  end

  // LAYER RESULT
  // At slot 14 the store holds edge e at depth 14 - e, so the signs come from it.
  logic [14:0] layer_signs;
  logic [2:0]  result_minimum1;
  logic [2:0]  result_minimum2;
  logic [3:0]  result_index;
  logic [14:0] result_signs;
  logic        result_parity;

  always_comb begin
    for (int e = 0; e < 14; e++)
      layer_signs[e] = v2c_delay[14-e][6];
    layer_signs[14] = v2c[6];
  end

  always_ff @(posedge clk) begin
    if (layer_end) begin
      result_minimum1 <= next_minimum1;
      result_minimum2 <= next_minimum2;
      result_index <= next_index;
      result_signs <= layer_signs;
      result_parity <= next_parity;
    end
  end

  assign record_new = {result_minimum1, result_minimum2, result_index, result_signs};
  assign parity = result_parity;

  // NEW MESSAGE AND POSTERIOR
  logic [6:0] drain_v2c;
  logic [2:0] drain_pick;
  logic [2:0] drain_magnitude;
  logic       drain_sign;
  logic [7:0] drain_message;
  logic [7:0] drain_sum;

  assign drain_v2c = v2c_delay[DEPTH];
  assign drain_pick = (drain_slot == result_index) ? result_minimum2 : result_minimum1;
  assign drain_magnitude = (drain_pick > {1'b0, drain_offset}) ? drain_pick - {1'b0, drain_offset} : 3'd0;
  assign drain_sign = (^result_signs) ^ drain_v2c[6];
  assign drain_message = drain_sign ? -{5'd0, drain_magnitude} : {5'd0, drain_magnitude};
  assign drain_sum = {drain_v2c[6], drain_v2c} + drain_message;

  always_ff @(posedge clk)
    posterior_new <= saturate(drain_sum);

endmodule
