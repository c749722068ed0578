// Check-node lane for one check of a layer, in offset min-sum with 15 edges.
module twister_lane (
  input  logic        clk,
  input  logic [14:0] clk_store,          // gated per slot: edge e loads v2c store entry e, edge 14 also the layer result
  // old message, cycle before E3
  input  logic [24:0] record_old,         // {min1, min2, idx, signs} of the previous update
  input  logic        old_first,          // first update of the row, every old message is 0
  input  logic [3:0]  old_slot,
  input  logic [1:0]  old_offset,
  // running minimum, cycle before E4
  input  logic [6:0]  posterior,
  input  logic        layer_start,        // slot 0
  input  logic [3:0]  slot,
  // new message, cycle before E19
  input  logic [3:0]  drain_slot,
  input  logic [14:0] drain_select,       // one-hot of drain_slot, none for slot 15
  input  logic [1:0]  drain_offset,
  output logic [6:0]  posterior_new,
  output logic [24:0] record_new,
  output logic        parity              // XOR of the hard decisions read by the last layer
);

  localparam int DEPTH = 15;              // v2c store entries, one for each slot of a layer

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
  // Entry e takes the v2c of slot e, and only on that slot's edge, so each entry's clock runs once a layer.
  // The entry is read twice: its sign at slot 14 for the layer result, and in full by the drain at slot e of
  // the next 15 cycles. A layer's 15 slots come on 15 edges in a row, and the next layer's slot 0 comes 15 edges
  // or more after this layer's, so slot e of the next layer overwrites entry e on the drain's edge at the
  // earliest, after the drain has read it. That is the v2c of 15 edges before, as a 15-stage delay line gives.
  // Each entry is a register of its own in its own block, so that every register has one clock and is not read
  // as a memory with 15 write clocks.
  logic [6:0] v2c_store [0:DEPTH-1];

  for (genvar e = 0; e < DEPTH; e++) begin : store
    logic [6:0] entry;

    always_ff @(posedge clk_store[e])
      entry <= v2c;

    assign v2c_store[e] = entry;
  end

  // LAYER RESULT
  // At slot 14 entries 0 to 13 hold the layer's earlier edges, so the signs come from them.
  // The result loads on slot 14's edge, the edge of the store's entry 14, and shares its clock.
  logic [14:0] layer_signs;
  logic [2:0]  result_minimum1;
  logic [2:0]  result_minimum2;
  logic [3:0]  result_index;
  logic [14:0] result_signs;
  logic        result_parity;

  always_comb begin
    for (int e = 0; e < 14; e++)
      layer_signs[e] = v2c_store[e][6];
    layer_signs[14] = v2c[6];
  end

  always_ff @(posedge clk_store[14]) begin
    result_minimum1 <= next_minimum1;
    result_minimum2 <= next_minimum2;
    result_index <= next_index;
    result_signs <= layer_signs;
    result_parity <= next_parity;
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

  // The drain reads entry drain_slot through a one-hot AND-OR; slot 15 selects no entry and reads 0.
  always_comb begin
    drain_v2c = 7'd0;
    for (int e = 0; e < DEPTH; e++)
      drain_v2c = drain_v2c | (v2c_store[e] & {7{drain_select[e]}});
  end

  assign drain_pick = (drain_slot == result_index) ? result_minimum2 : result_minimum1;
  assign drain_magnitude = (drain_pick > {1'b0, drain_offset}) ? drain_pick - {1'b0, drain_offset} : 3'd0;
  assign drain_sign = (^result_signs) ^ drain_v2c[6];
  assign drain_message = drain_sign ? -{5'd0, drain_magnitude} : {5'd0, drain_magnitude};
  assign drain_sum = {drain_v2c[6], drain_v2c} + drain_message;

  always_ff @(posedge clk)
    posterior_new <= saturate(drain_sum);

endmodule
