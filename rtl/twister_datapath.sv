// Check-node datapath: read and write rotators, lane groups, check-message store and unsatisfied count.
module twister_datapath #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_west,     // lane groups west of the centre
  input  logic         reset_east,     // lane groups east of the centre
  input  logic         reset_store,
  input  logic         scan_en,
  // issue bundle
  input  logic         issue_valid,
  input  logic         issue_zero,
  input  logic         issue_pair,
  input  logic [5:0]   issue_shift,
  input  logic [3:0]   issue_slot,
  input  logic         issue_first,
  input  logic         issue_final,
  input  logic [1:0]   issue_offset,
  input  logic [5:0]   issue_record,
  input  logic         issue_pass,
  // posterior words
  input  logic [447:0] read_word_p0,
  input  logic [447:0] read_word_p1,
  output logic [447:0] write_word,
  // record staging
  input  logic         stage_valid,
  input  logic [5:0]   stage_record,
  input  logic         stage_pass,
  output logic         stage_done,
  // unsatisfied count
  output logic         count_valid,
  output logic [6:0]   count_value
);

  localparam bit HALF = (LANES == 32);
  localparam int GROUPS = HALF ? 4 : 9;
  localparam int WEST_GROUPS = HALF ? 2 : 5;
  localparam int TRIPLES = (GROUPS + 2) / 3;
  localparam int BUSY_CYCLES = 21;       // E2 to E22 after the last slot
  localparam int SHIFT_DEPTH = 20;       // E1 to E20
  localparam int COUNT_DEPTH = 6;

  // West lanes 0 to 34 form five groups of 7 and east lanes 35 to 63 groups of 7, 7, 7 and 8.
  function automatic int group_first(input int group);
    if (HALF)
      return 8 * group;
    return 7 * group;
  endfunction

  function automatic int group_size(input int group);
    if (HALF || group == GROUPS - 1)
      return 8;
    return 7;
  endfunction

  function automatic logic [2:0] record_chain(input logic [5:0] record);
    return 3'(record / 6'd6);
  endfunction

  // ISSUE REGISTER COPY AT E0
  logic       valid_e0;
  logic       zero_e0;
  logic       pair_e0;
  logic [5:0] shift_e0;
  logic [3:0] slot_e0;
  logic       first_e0;
  logic       final_e0;
  logic [1:0] offset_e0;
  logic [5:0] record_e0;
  logic       pass_e0;
  logic [4:0] busy;

  always_ff @(posedge clk) begin
    if (reset)
      valid_e0 <= 1'b0;
    else
      valid_e0 <= issue_valid;
  end

  always_ff @(posedge clk) begin
    zero_e0 <= issue_zero;
    pair_e0 <= issue_pair;
    shift_e0 <= issue_shift;
    slot_e0 <= issue_slot;
    first_e0 <= issue_first;
    final_e0 <= issue_final;
    offset_e0 <= issue_offset;
    record_e0 <= issue_record;
    pass_e0 <= issue_pass;
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 5'd0;
    else if (valid_e0)
      busy <= 5'(BUSY_CYCLES);
    else if (busy != 5'd0)
      busy <= busy - 5'd1;
  end

  // CENTRE CLOCK GATE
  logic clk_centre;

  twister_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid_e0 | (busy != 5'd0) | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_centre)
  );

  // SHIFT AND PASS DELAY
  logic       pair_e1;
  logic [5:0] shift_delay [1:SHIFT_DEPTH];
  logic       pass_delay [1:SHIFT_DEPTH-1];

  always_ff @(posedge clk_centre) begin
    pair_e1 <= pair_e0;
    shift_delay[1] <= shift_e0;
    pass_delay[1] <= pass_e0;
    for (int k = 2; k <= SHIFT_DEPTH; k++)
      shift_delay[k] <= shift_delay[k-1];
    for (int k = 2; k < SHIFT_DEPTH; k++)
      pass_delay[k] <= pass_delay[k-1];
  end

  // READ ROTATOR AT E2
  logic [447:0] read_selected;
  logic [447:0] rotated;

  assign read_selected = pair_e1 ? read_word_p1 : read_word_p0;

  twister_rotator #(
    .INVERSE (1'b0),
    .STAGES  (1)
  ) u_rotate_read (
    .clk      (clk_centre),
    .shift    (shift_delay[1]),
    .word_in  (read_selected),
    .word_out (rotated)
  );

  // CHECK-MESSAGE STORE
  logic [LANES*25-1:0] records_staged;
  logic [LANES*25-1:0] records_new;

  twister_check_store #(
    .LANES (LANES)
  ) u_check_store (
    .clk            (clk),
    .reset          (reset_store),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_final    (issue_final),
    .issue_record   (issue_record),
    .issue_pass     (issue_pass),
    .records_new    (records_new),
    .stage_valid    (stage_valid),
    .stage_record   (stage_record),
    .stage_pass     (stage_pass),
    .stage_done     (stage_done),
    .records_staged (records_staged)
  );

  // LANE GROUPS
  logic [LANES*7-1:0] posteriors_new;
  logic [LANES*7-1:0] posteriors_through;
  logic [3:0]         parity_count [0:GROUPS-1];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = group_first(g);
    localparam int SIZE = group_size(g);

    logic [SIZE*7-1:0] word_high;

    if (HALF) begin : upper
      assign word_high = rotated[(FIRST+32)*7 +: SIZE*7];
    end else begin : lower_only
      assign word_high = '0;
    end

    twister_lane_group #(
      .LANES       (LANES),
      .GROUP_LANES (SIZE)
    ) u_group (
      .clk                (clk),
      .reset              (g < WEST_GROUPS ? reset_west : reset_east),
      .scan_en            (scan_en),
      .slot_valid         (valid_e0),
      .slot_zero          (zero_e0),
      .slot_index         (slot_e0),
      .slot_first         (first_e0),
      .slot_offset        (offset_e0),
      .slot_pass          (pass_e0),
      .word_low           (rotated[FIRST*7 +: SIZE*7]),
      .word_high          (word_high),
      .records_staged     (records_staged[FIRST*25 +: SIZE*25]),
      .posteriors_new     (posteriors_new[FIRST*7 +: SIZE*7]),
      .posteriors_through (posteriors_through[FIRST*7 +: SIZE*7]),
      .records_new        (records_new[FIRST*25 +: SIZE*25]),
      .parity_count       (parity_count[g])
    );
  end

  // RETURN REGISTER AT E20
  // At 32 lanes the pass picks which half of the word the lanes return.
  logic [447:0] returned;

  if (HALF) begin : half_return
    always_ff @(posedge clk_centre) begin
      if (pass_delay[SHIFT_DEPTH-1])
        returned <= {posteriors_new, posteriors_through};
      else
        returned <= {posteriors_through, posteriors_new};
    end
  end else begin : full_return
    always_ff @(posedge clk_centre)
      returned <= posteriors_new;
  end

  // WRITE ROTATOR AT E21 AND E22
  twister_rotator #(
    .INVERSE (1'b1),
    .STAGES  (2)
  ) u_rotate_write (
    .clk      (clk_centre),
    .shift    (shift_delay[SHIFT_DEPTH]),
    .word_in  (returned),
    .word_out (write_word)
  );

  // UNSATISFIED COUNT
  // Group counts of a final layer are ready six cycles after its slot 14 is issued.
  logic [COUNT_DEPTH:1] count_mark;
  logic [4:0]           triple_next [0:TRIPLES-1];
  logic [4:0]           triple_sum [0:TRIPLES-1];
  logic [6:0]           total;

  always_ff @(posedge clk_centre) begin
    if (reset)
      count_mark <= '0;
    else
      count_mark <= {count_mark[COUNT_DEPTH-1:1], valid_e0 & (slot_e0 == 4'd14) & final_e0};
  end

  always_comb begin
    for (int t = 0; t < TRIPLES; t++) begin
      triple_next[t] = 5'd0;
      for (int g = 3*t; g < 3*t + 3 && g < GROUPS; g++)
        triple_next[t] = triple_next[t] + 5'(parity_count[g]);
    end
  end

  always_ff @(posedge clk_centre) begin
    for (int t = 0; t < TRIPLES; t++)
      triple_sum[t] <= triple_next[t];
  end

  always_comb begin
    total = 7'd0;
    for (int t = 0; t < TRIPLES; t++)
      total = total + 7'(triple_sum[t]);
  end

  if (HALF) begin : pass_sum
    // The first pass of a row's last update parks its count until the second pass adds to it.
    logic [2:0] count_chain [1:COUNT_DEPTH];
    logic       count_pass [1:COUNT_DEPTH];
    logic [5:0] pending_count [0:5];
    logic [5:0] parked;

    always_ff @(posedge clk_centre) begin
      count_chain[1] <= record_chain(record_e0);
      count_pass[1] <= pass_e0;
      for (int k = 2; k <= COUNT_DEPTH; k++) begin
        count_chain[k] <= count_chain[k-1];
        count_pass[k] <= count_pass[k-1];
      end
    end

    always_ff @(posedge clk_centre) begin
      if (reset)
        count_valid <= 1'b0;
      else
        count_valid <= count_mark[COUNT_DEPTH] & count_pass[COUNT_DEPTH];
    end

    always_ff @(posedge clk_centre) begin
      for (int chain = 0; chain < 6; chain++)
        if (count_mark[COUNT_DEPTH] && !count_pass[COUNT_DEPTH] && count_chain[COUNT_DEPTH] == 3'(chain))
          pending_count[chain] <= 6'(total);
    end

    always_comb begin
      parked = 6'd0;
      for (int chain = 0; chain < 6; chain++)
        if (count_chain[COUNT_DEPTH] == 3'(chain))
          parked = pending_count[chain];
    end

    always_ff @(posedge clk_centre) begin
      if (count_mark[COUNT_DEPTH] && count_pass[COUNT_DEPTH])
        count_value <= total + 7'(parked);
    end
  end else begin : full_sum
    always_ff @(posedge clk_centre) begin
      if (reset)
        count_valid <= 1'b0;
      else
        count_valid <= count_mark[COUNT_DEPTH];
    end

    always_ff @(posedge clk_centre) begin
      if (count_mark[COUNT_DEPTH])
        count_value <= total;
    end
  end

endmodule
