// Group of lanes with its own copy of the issue control, distribution register and clock gates.
module twister_lane_group #(
  parameter int LANES = 64,
  parameter int GROUP_LANES = 7
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  // issue bundle, registered once after the issue cycle
  input  logic                      slot_valid,
  input  logic                      slot_zero,
  input  logic [3:0]                slot_index,
  input  logic                      slot_first,
  input  logic [1:0]                slot_offset,
  input  logic                      slot_pass,
  // words and records
  input  logic [GROUP_LANES*7-1:0]  word_low,            // rotated elements of the group's lanes
  input  logic [GROUP_LANES*7-1:0]  word_high,           // the same elements plus 32, at 32 lanes
  input  logic [GROUP_LANES*25-1:0] records_staged,
  output logic [GROUP_LANES*7-1:0]  posteriors_new,
  output logic [GROUP_LANES*7-1:0]  posteriors_through,  // the other half of the word, at 32 lanes
  output logic [GROUP_LANES*25-1:0] records_new,
  output logic [3:0]                parity_count
);

  localparam bit HALF = (LANES == 32);
  localparam int BUSY_CYCLES = 17;       // E3 to E19 after the last slot
  localparam int THROUGH_DEPTH = 16;     // E4 to E19

  // CONTROL COPY AT E1
  logic       valid_e1;
  logic       zero_e1;
  logic [3:0] slot_e1;
  logic       first_e1;
  logic [1:0] offset_e1;
  logic       pass_e1;
  logic [4:0] busy;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e1 <= 1'b0;
    else
      valid_e1 <= slot_valid;
  end

  always_ff @(posedge clk) begin
    zero_e1 <= slot_zero;
    slot_e1 <= slot_index;
    first_e1 <= slot_first;
    offset_e1 <= slot_offset;
    pass_e1 <= slot_pass;
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 5'd0;
    else if (valid_e1)
      busy <= 5'(BUSY_CYCLES);
    else if (busy != 5'd0)
      busy <= busy - 5'd1;
  end

  // CLOCK GATES
  // Both gates open during reset so that the gated registers see it.
  logic clk_group;
  logic clk_record;
  logic group_enable;
  logic record_enable;

  assign group_enable = valid_e1 | (busy != 5'd0) | reset;
  assign record_enable = (valid_e1 & (slot_e1 == 4'd0) & !first_e1) | reset;

  twister_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_group)
  );

  twister_clock_gate u_clock_gate_record (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_record)
  );

  // STAGED RECORDS AT E2
  logic [GROUP_LANES*25-1:0] records_old;

  always_ff @(posedge clk_record)
    records_old <= records_staged;

  // CONTROL AT E2 AND E3
  logic       valid_e2;
  logic       zero_e2;
  logic [3:0] slot_e2;
  logic       first_e2;
  logic [1:0] offset_e2;
  logic       pass_e2;
  logic       valid_e3;
  logic [3:0] slot_e3;
  logic [1:0] offset_e3;

  always_ff @(posedge clk_group) begin
    if (reset) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk_group) begin
    zero_e2 <= zero_e1;
    slot_e2 <= slot_e1;
    first_e2 <= first_e1;
    offset_e2 <= offset_e1;
    pass_e2 <= pass_e1;
    slot_e3 <= slot_e2;
    offset_e3 <= offset_e2;
  end

  // DISTRIBUTION REGISTER AT E3
  // A known-zero slot reads as +63 in every lane.
  logic [GROUP_LANES*7-1:0] lane_words;
  logic [GROUP_LANES*7-1:0] other_words;
  logic [GROUP_LANES*7-1:0] distributed;

  always_comb begin
    lane_words = word_low;
    other_words = word_high;
    if (HALF && pass_e2) begin
      lane_words = word_high;
      other_words = word_low;
    end
  end

  always_ff @(posedge clk_group) begin
    for (int n = 0; n < GROUP_LANES; n++)
      distributed[n*7 +: 7] <= zero_e2 ? 7'd63 : lane_words[n*7 +: 7];
  end

  // DRAIN COUNTER
  logic       layer_start;
  logic       layer_end;
  logic [3:0] drain_slot;
  logic [1:0] drain_offset;

  assign layer_start = valid_e3 & (slot_e3 == 4'd0);
  assign layer_end = valid_e3 & (slot_e3 == 4'd14);

  always_ff @(posedge clk_group) begin
    if (layer_end) begin
      drain_slot <= 4'd0;
      drain_offset <= offset_e3;
    end else begin
      drain_slot <= drain_slot + 4'd1;
    end
  end

  // V2C STORE CLOCK GATES
  // Gate e opens on the edge of slot e only and clocks entry e of every lane's v2c store, so each entry's
  // clock runs once a layer where a delay line's ran on every edge. Gate 14 also clocks the lanes' layer
  // results, which load on slot 14. The store and the results have no reset, so the gates stay shut in reset.
  logic [14:0] store_enable;
  logic [14:0] clk_store;

  for (genvar e = 0; e < 15; e++) begin : store_gate
    assign store_enable[e] = valid_e3 & (slot_e3 == 4'(e));

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_enable[e]),
      .test_enable (scan_en),
      .clk_gated   (clk_store[e])
    );
  end

  // DRAIN SELECT
  // One-hot of the drain counter for the lanes' store read; count 15 selects no entry.
  logic [14:0] drain_select;

  always_comb begin
    for (int e = 0; e < 15; e++)
      drain_select[e] = (drain_slot == 4'(e));
  end

  // LANES
  logic [GROUP_LANES-1:0] parities;

  for (genvar n = 0; n < GROUP_LANES; n++) begin : lane
    twister_lane u_lane (
      .clk           (clk_group),
      .clk_store     (clk_store),
      .record_old    (records_old[n*25 +: 25]),
      .old_first     (first_e2),
      .old_slot      (slot_e2),
      .old_offset    (offset_e2),
      .posterior     (distributed[n*7 +: 7]),
      .layer_start   (layer_start),
      .slot          (slot_e3),
      .drain_slot    (drain_slot),
      .drain_select  (drain_select),
      .drain_offset  (drain_offset),
      .posterior_new (posteriors_new[n*7 +: 7]),
      .record_new    (records_new[n*25 +: 25]),
      .parity        (parities[n])
    );
  end

  // CHECKS
  // The v2c store relies on a layer's 15 slots reaching E3 on 15 group clock edges in a row, slot 0 first,
  // and on no slot 0 while a layer is still in progress, unless a reset cuts it off. Checks start once reset has been seen on two edges in
  // a row, as state before it is arbitrary. The flags start clear in simulation from any start state; nothing
  // in the logic reads them, so synthesis drops them.
  logic       reset_seen = 1'b0;
  logic       checking = 1'b0;
  logic       last_valid = 1'b0;
  logic [3:0] last_slot = 4'd0;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen)
      checking <= 1'b1;
  end

  // A reset may cut a layer off, so the slot seen on a reset edge is not carried to the next one.
  always_ff @(posedge clk_group) begin
    last_valid <= valid_e3 && !reset;
    last_slot <= slot_e3;
    if (checking && !reset) begin
      assert (!(valid_e3 && slot_e3 != 4'd0) || (last_valid && last_slot == slot_e3 - 4'd1))
        else $error("slot %0d at E3 without slot %0d on the edge before", slot_e3, slot_e3 - 4'd1);
      assert (!(last_valid && last_slot != 4'd14) || (valid_e3 && slot_e3 == last_slot + 4'd1))
        else $error("layer broken off after slot %0d", last_slot);
    end
  end

  // PARITY COUNT
  logic [3:0] parity_sum;

  always_comb begin
    parity_sum = 4'd0;
    for (int n = 0; n < GROUP_LANES; n++)
      parity_sum = parity_sum + {3'd0, parities[n]};
  end

  always_ff @(posedge clk_group)
    parity_count <= parity_sum;

  // PASS-THROUGH HALF
  if (HALF) begin : through
    logic [GROUP_LANES*7-1:0] through_delay [0:THROUGH_DEPTH];

    always_ff @(posedge clk_group) begin
      through_delay[0] <= other_words;
      for (int k = 1; k <= THROUGH_DEPTH; k++)
        through_delay[k] <= through_delay[k-1];
    end

    assign posteriors_through = through_delay[THROUGH_DEPTH];
  end else begin : no_through
    assign posteriors_through = '0;
  end

endmodule
