// Check-message store: two record macros, their staging buffer and the write of new records.
module twister_check_store #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  // issue bundle in the issue cycle
  input  logic                  issue_valid,
  input  logic [3:0]            issue_slot,
  input  logic                  issue_final,
  input  logic [5:0]            issue_record,
  input  logic                  issue_pass,
  // records
  input  logic [LANES*25-1:0]   records_new,       // lane results, stable from E19 of slot 0 to E18 of the next layer
  input  logic                  stage_valid,
  input  logic [5:0]            stage_record,
  input  logic                  stage_pass,
  output logic                  stage_done,
  output logic [LANES*25-1:0]   records_staged
);

  // At 64 lanes the west macro holds lanes 0 to 34 and the east macro lanes 35 to 63.
  // At 32 lanes the west macro holds pass 0 and the east macro pass 1, seven words a slot each.
  localparam bit HALF = (LANES == 32);
  localparam int WEST_WORDS = 7;
  localparam int EAST_WORDS = HALF ? 7 : 6;
  localparam int WEST_BITS = HALF ? 800 : 875;
  localparam int EAST_BITS = HALF ? 800 : 725;
  localparam int EAST_BASE = HALF ? 0 : 875;
  localparam int WRITE_START = 8;        // first write decided 8 cycles after slot 14 reaches E4
  localparam int WRITE_STOP = 14;

  logic         macro_enable [0:1];
  logic         macro_write [0:1];
  logic [7:0]   macro_address [0:1];
  logic [127:0] macro_data [0:1];
  logic [127:0] read_data [0:1];
  logic [6:0]   capture_ready [0:1];     // one-hot word captured at the next edge
  logic         side_done [0:1];

  // Checks start once reset has been seen on two edges in a row, as state before it is arbitrary. From an
  // arbitrary start the regional reset copies differ in the first cycle only, and from the second cycle on
  // all carry the trunk's value, so a second reset cycle has reset the whole block. Both flags start clear
  // in simulation from any start state, random ones too; nothing in the logic reads them, so synthesis
  // drops them.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen)
      checking <= 1'b1;
  end

  for (genvar side = 0; side < 2; side++) begin : half_store
    localparam int WORDS = (side == 0) ? WEST_WORDS : EAST_WORDS;
    localparam int BASE = (side == 0) ? 0 : EAST_BASE;
    localparam int BITS = (side == 0) ? WEST_BITS : EAST_BITS;

    logic issue_here;
    logic stage_here;

    assign issue_here = !HALF || (issue_pass == 1'(side));
    assign stage_here = !HALF || (stage_pass == 1'(side));

    // WRITE MARK, E0 TO E3 OF SLOT 14
    logic [3:0] mark;
    logic [5:0] mark_record [0:3];

    always_ff @(posedge clk) begin
      if (reset)
        mark <= 4'd0;
      else
        mark <= {mark[2:0], issue_valid & (issue_slot == 4'd14) & !issue_final & issue_here};
    end

    always_ff @(posedge clk) begin
      mark_record[0] <= issue_record;
      for (int k = 1; k < 4; k++)
        mark_record[k] <= mark_record[k-1];
    end

    // WRITE SEQUENCE
    // Writes run 27 to 33 cycles after slot 0, leaving the middle of the next layer to the staging reads.
    logic [3:0]   write_count;
    logic [7:0]   write_address;
    logic [5:0]   write_record;
    logic         write_due;
    logic         write_last;
    logic [2:0]   write_word;
    logic [127:0] side_words [0:WORDS-1];
    logic [127:0] write_data;

    always_ff @(posedge clk) begin
      if (reset)
        write_count <= 4'd0;
      else if (mark[3])
        write_count <= 4'd1;
      else if (write_count == 4'(WRITE_STOP))
        write_count <= 4'd0;
      else if (write_count != 4'd0)
        write_count <= write_count + 4'd1;
    end

    assign write_due = (write_count >= 4'(WRITE_START)) && (write_count < 4'(WRITE_START + WORDS));
    assign write_last = (write_count == 4'(WRITE_START + WORDS - 1));
    assign write_word = 3'(write_count - 4'(WRITE_START));

    always_ff @(posedge clk) begin
      if (mark[3]) begin
        write_address <= 8'(mark_record[3]) * 8'(WORDS);
        write_record <= mark_record[3];
      end else if (write_due) begin
        write_address <= write_address + 8'd1;
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : word
      localparam int SIZE = (BITS - 128*w < 128) ? BITS - 128*w : 128;
      assign side_words[w] = 128'(records_new[BASE + 128*w +: SIZE]);
    end

    always_comb begin
      write_data = 128'd0;
      for (int w = 0; w < WORDS; w++)
        if (write_word == 3'(w))
          write_data = side_words[w];
    end

    // PENDING WRITES
    // A slot is marked from its layer's issue to its last write, and a staging read of it waits.
    logic [35:0] pending;
    logic        pending_hit;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 36'd0;
      end else begin
        for (int slot = 0; slot < 36; slot++) begin
          if (issue_valid && (issue_slot == 4'd0) && !issue_final && issue_here && (issue_record == 6'(slot)))
            pending[slot] <= 1'b1;
          else if (write_due && write_last && (write_record == 6'(slot)))
            pending[slot] <= 1'b0;
        end
      end
    end

    // STAGING READS
    logic [2:0] read_left;
    logic [7:0] read_address;
    logic [5:0] read_record;
    logic [2:0] read_word;
    logic       read_grant;

    assign pending_hit = |(pending & (36'd1 << read_record));
    assign read_grant = (read_left != 3'd0) && !write_due && !pending_hit;

    always_ff @(posedge clk) begin
      if (reset)
        read_left <= 3'd0;
      else if (stage_valid && stage_here)
        read_left <= 3'(WORDS);
      else if (read_grant)
        read_left <= read_left - 3'd1;
    end

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        read_address <= 8'(stage_record) * 8'(WORDS);
        read_record <= stage_record;
        read_word <= 3'd0;
      end else if (read_grant) begin
        read_address <= read_address + 8'd1;
        read_word <= read_word + 3'd1;
      end
    end

    // MACRO INPUTS
    always_ff @(posedge clk) begin
      if (reset)
        macro_enable[side] <= 1'b0;
      else
        macro_enable[side] <= write_due | read_grant;
    end

    always_ff @(posedge clk) begin
      macro_write[side] <= write_due;
      macro_address[side] <= write_due ? write_address : read_address;
      if (write_due)
        macro_data[side] <= write_data;
    end

    // CAPTURE
    // Read data leaves the macro in the cycle after its access and is captured at the end of it.
    logic [6:0] capture_issued;

    always_ff @(posedge clk) begin
      if (reset) begin
        capture_issued <= 7'd0;
        capture_ready[side] <= 7'd0;
      end else begin
        capture_issued <= read_grant ? 7'd1 << read_word : 7'd0;
        capture_ready[side] <= capture_issued;
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        side_done[side] <= 1'b1;
      else if (stage_valid)
        side_done[side] <= !stage_here;
      else if (capture_ready[side][WORDS-1])
        side_done[side] <= 1'b1;
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert (!(stage_valid && stage_here && ((read_left != 3'd0) || (capture_issued != 7'd0) || (capture_ready[side] != 7'd0))));
        assert (!(mark[3] && (write_count != 4'd0)));
      end
    end
  end

  // MACROS
  twister_sram_256x128 u_sram_west (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (macro_data[0]),
    .read_data    (read_data[0])
  );

  twister_sram_256x128 u_sram_east (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (macro_data[1]),
    .read_data    (read_data[1])
  );

  // STAGING BUFFER
  // Each word of the buffer has its own clock gate, open only in its capture cycle or in reset.
  if (HALF) begin : shared_buffer
    for (genvar w = 0; w < WEST_WORDS; w++) begin : word
      localparam int SIZE = (WEST_BITS - 128*w < 128) ? WEST_BITS - 128*w : 128;
      logic            clk_word;
      logic [SIZE-1:0] staged;

      twister_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (capture_ready[0][w] | capture_ready[1][w] | reset),
        .test_enable (scan_en),
        .clk_gated   (clk_word)
      );

      always_ff @(posedge clk_word)
        staged <= capture_ready[1][w] ? read_data[1][SIZE-1:0] : read_data[0][SIZE-1:0];

      assign records_staged[128*w +: SIZE] = staged;
    end
  end else begin : split_buffer
    for (genvar w = 0; w < WEST_WORDS; w++) begin : west_word
      localparam int SIZE = (WEST_BITS - 128*w < 128) ? WEST_BITS - 128*w : 128;
      logic            clk_word;
      logic [SIZE-1:0] staged;

      twister_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (capture_ready[0][w] | reset),
        .test_enable (scan_en),
        .clk_gated   (clk_word)
      );

      always_ff @(posedge clk_word)
        staged <= read_data[0][SIZE-1:0];

      assign records_staged[128*w +: SIZE] = staged;
    end

    for (genvar w = 0; w < EAST_WORDS; w++) begin : east_word
      localparam int SIZE = (EAST_BITS - 128*w < 128) ? EAST_BITS - 128*w : 128;
      logic            clk_word;
      logic [SIZE-1:0] staged;

      twister_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (capture_ready[1][w] | reset),
        .test_enable (scan_en),
        .clk_gated   (clk_word)
      );

      always_ff @(posedge clk_word)
        staged <= read_data[1][SIZE-1:0];

      assign records_staged[EAST_BASE + 128*w +: SIZE] = staged;
    end
  end

  // STAGING DONE
  // A request in cycle R drops stage_done in R + 1 and, with no write or pending slot in the way,
  // raises it again in R + 11. Each write or held cycle in the way adds one.
  always_ff @(posedge clk) begin
    if (reset)
      stage_done <= 1'b1;
    else
      stage_done <= !stage_valid & side_done[0] & side_done[1];
  end

endmodule
