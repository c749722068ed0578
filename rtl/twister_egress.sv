// Output port: decoded positions, row status, errors and the reset packet.
module twister_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_enable,

  // OUTPUT PORT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic [2:0]   out_chain,
  output logic         out_type,
  output logic         out_last,

  // RETIRE DESCRIPTORS
  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic         retire_kind,          // 0 row status, 1 position
  input  logic [2:0]   retire_chain,
  input  logic [15:0]  retire_index,
  input  logic [5:0]   retire_page,
  output logic [3:0]   egress_room,

  // UNSATISFIED COUNTS
  input  logic         count_valid,
  input  logic [6:0]   count_value,

  // POSITION READS
  output logic         egress_read_valid,
  input  logic         egress_read_ready,
  output logic [5:0]   egress_read_page,
  output logic [1:0]   egress_read_column,
  input  logic         egress_word_valid,
  input  logic         egress_word_pair,
  input  logic [447:0] read_word_p0,
  input  logic [447:0] read_word_p1,
  output logic         page_free_valid,
  output logic [5:0]   page_free,

  // ERROR STATUS
  input  logic         error_valid,
  output logic         error_ready,
  input  logic [2:0]   error_chain,
  input  logic [7:0]   error_code,
  input  logic [15:0]  error_index
);

  localparam int DESCRIPTORS = 8;
  localparam int COUNTS = 8;                 // one per status descriptor held or reserved

  localparam logic KIND_STATUS = 1'b0;
  localparam logic KIND_POSITION = 1'b1;

  localparam logic [1:0] STATUS_ROW = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  // DESCRIPTOR QUEUE
  logic        descriptor_push;
  logic        descriptor_pop;
  logic        descriptor_valid;
  logic        descriptor_kind;
  logic [2:0]  descriptor_chain;
  logic [15:0] descriptor_index;
  logic [5:0]  descriptor_page;

  assign descriptor_push = retire_valid && retire_ready;

  twister_fifo #(
    .WIDTH(26),
    .DEPTH(DESCRIPTORS)
  ) u_descriptor_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(descriptor_push),
    .push_data({retire_kind, retire_chain, retire_index, retire_page}),
    .pop(descriptor_pop),
    .head_valid(descriptor_valid),
    .head_data({descriptor_kind, descriptor_chain, descriptor_index, descriptor_page}),
    .count()
  );

  // ROOM
  logic [3:0] room_next;

  always_comb begin
    room_next = egress_room;
    if (descriptor_push && !descriptor_pop) begin
      room_next = egress_room - 4'd1;
    end
    if (descriptor_pop && !descriptor_push) begin
      room_next = egress_room + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_room <= 4'(DESCRIPTORS);
      retire_ready <= 1'b0;
    end else begin
      egress_room <= room_next;
      retire_ready <= room_next != 4'd0;
    end
  end

  // COUNT QUEUE
  logic       count_pop;
  logic       count_ready;
  logic [6:0] count_head;

  twister_fifo #(
    .WIDTH(7),
    .DEPTH(COUNTS)
  ) u_count_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(count_valid),
    .push_data(count_value),
    .pop(count_pop),
    .head_valid(count_ready),
    .head_data(count_head),
    .count()
  );

  // WORD READS
  logic       fetch_started;
  logic       fetch_done;
  logic [1:0] return_column;
  logic       read_accept;

  assign read_accept = egress_read_valid && egress_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_started <= 1'b0;
      egress_read_valid <= 1'b0;
      egress_read_page <= 6'd0;
      egress_read_column <= 2'd0;
    end else begin
      if (descriptor_pop) begin
        fetch_started <= 1'b0;
      end else if (descriptor_valid && descriptor_kind == KIND_POSITION && !fetch_started) begin
        fetch_started <= 1'b1;
        egress_read_valid <= 1'b1;
        egress_read_page <= descriptor_page;
        egress_read_column <= 2'd0;
      end
      if (read_accept) begin
        egress_read_valid <= egress_read_column != 2'd3;
        egress_read_column <= egress_read_column + 2'd1;
      end
    end
  end

  // RETURNED WORDS
  // The words come from the bank channels at the ends of the strip, so only
  // their sign bits are registered here before the pair is selected.
  logic        capture_valid;
  logic        capture_pair;
  logic [63:0] capture_p0;
  logic [63:0] capture_p1;
  logic [63:0] signs_p0;
  logic [63:0] signs_p1;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      signs_p0[i] = read_word_p0[7*i+6];
      signs_p1[i] = read_word_p1[7*i+6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_pair <= 1'b0;
    end else begin
      capture_valid <= egress_word_valid;
      capture_pair <= egress_word_pair;
    end
  end

  logic clk_capture;

  twister_clock_gate u_clock_gate_capture (
    .clk         (clk),
    .enable      (egress_word_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_p0 <= signs_p0;
    capture_p1 <= signs_p1;
  end

  // HARD DECISIONS
  // Each column of the position has a clock gate of its own.
  logic [3:0][63:0] decided;

  for (genvar k = 0; k < 4; k++) begin : column
    logic        clk_decided;
    logic [63:0] bits;

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_valid && return_column == 2'(k)),
      .test_enable (scan_en),
      .clk_gated   (clk_decided)
    );

    always_ff @(posedge clk_decided)
      bits <= capture_pair ? capture_p1 : capture_p0;

    assign decided[k] = bits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_column <= 2'd0;
      fetch_done <= 1'b0;
      page_free_valid <= 1'b0;
      page_free <= 6'd0;
    end else begin
      page_free_valid <= 1'b0;
      if (capture_valid) begin
        return_column <= return_column + 2'd1;
        if (return_column == 2'd3) begin
          fetch_done <= 1'b1;
          page_free_valid <= 1'b1;
          page_free <= descriptor_page;
        end
      end
      if (descriptor_pop) begin
        fetch_done <= 1'b0;
      end
    end
  end

  // ERROR HOLD
  // One error waits here, so error_ready comes from a register and the choice
  // below never reaches back into the ingress.
  logic        error_held;
  logic [2:0]  held_chain;
  logic [7:0]  held_code;
  logic [15:0] held_index;
  logic        choose_error;

  assign error_ready = !error_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_held <= 1'b0;
    end else if (error_valid && !error_held) begin
      error_held <= 1'b1;
    end else if (choose_error) begin
      error_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!error_held) begin
      held_chain <= error_chain;
      held_code <= error_code;
      held_index <= error_index;
    end
  end

  // PACKET CHOICE
  logic       send_active;
  logic       send_accept;
  logic       send_final;
  logic [4:0] send_left;
  logic       load;
  logic       descriptor_ready;
  logic       reset_pending;
  logic       prefer_error;
  logic       choose_reset;
  logic       choose_descriptor;

  assign descriptor_ready = descriptor_valid
                          && (descriptor_kind == KIND_STATUS ? count_ready : fetch_done);
  assign send_final = send_accept && send_left == 5'd1;
  assign load = !send_active || send_final;

  // Errors and descriptors take turns when both wait, so neither stream can
  // hold the other off the port.
  always_comb begin
    choose_reset = 1'b0;
    choose_error = 1'b0;
    choose_descriptor = 1'b0;
    if (load) begin
      if (reset_pending) begin
        choose_reset = 1'b1;
      end else if (error_held && (prefer_error || !descriptor_ready)) begin
        choose_error = 1'b1;
      end else if (descriptor_ready) begin
        choose_descriptor = 1'b1;
      end
    end
  end

  assign descriptor_pop = choose_descriptor;
  assign count_pop = choose_descriptor && descriptor_kind == KIND_STATUS;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_pending <= 1'b1;
      prefer_error <= 1'b0;
    end else begin
      if (choose_reset) begin
        reset_pending <= 1'b0;
      end
      if (choose_error) begin
        prefer_error <= 1'b0;
      end
      if (choose_descriptor) begin
        prefer_error <= 1'b1;
      end
    end
  end

  // PACKET SENDER
  // Beats leave from the low end of send_bits, sixteen bits at a time.
  logic [271:0] send_bits;
  logic [2:0]   send_chain;
  logic         send_type;
  logic         skid_ready;
  logic         send_load;
  logic         clk_send;

  assign send_accept = send_active && skid_ready;
  assign send_load = choose_reset || choose_error || choose_descriptor || send_accept;

  twister_clock_gate u_clock_gate_send (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .clk_gated   (clk_send)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      send_active <= 1'b0;
    end else if (load) begin
      send_active <= choose_reset || choose_error || choose_descriptor;
    end
  end

  // The gate opens only for a choice or an accepted beat, so the last branch is an accepted beat.
  always_ff @(posedge clk_send) begin
    if (choose_reset) begin
      send_left <= 5'd2;
      send_chain <= 3'd0;
      send_type <= 1'b1;
      send_bits <= {240'd0, 16'd0, STATUS_RESET, 14'd0};
    end else if (choose_error) begin
      send_left <= 5'd2;
      send_chain <= held_chain;
      send_type <= 1'b1;
      send_bits <= {240'd0, held_index, STATUS_ERROR, 6'd0, held_code};
    end else if (choose_descriptor && descriptor_kind == KIND_STATUS) begin
      send_left <= 5'd2;
      send_chain <= descriptor_chain;
      send_type <= 1'b1;
      send_bits <= {240'd0, descriptor_index, STATUS_ROW, 7'd0, count_head};
    end else if (choose_descriptor) begin
      send_left <= 5'd17;
      send_chain <= descriptor_chain;
      send_type <= 1'b0;
      send_bits <= {decided, descriptor_index};
    end else begin
      send_left <= send_left - 5'd1;
      send_bits <= {16'd0, send_bits[271:16]};
    end
  end

  // PORT REGISTER AND SKID ENTRY
  // An idle sender offers zeros, so the port registers never load unknown data.
  logic [20:0] send_beat;

  assign send_beat = send_active ? {send_bits[15:0], send_chain, send_type, send_left == 5'd1} : 21'd0;

  twister_skid #(
    .WIDTH(21)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .enable(port_enable),
    .ready_enable(1'b1),
    .upstream_valid(send_active),
    .upstream_ready(skid_ready),
    .upstream_data(send_beat),
    .downstream_valid(out_valid),
    .downstream_ready(out_ready),
    .downstream_data({out_data, out_chain, out_type, out_last})
  );

  // CHECKS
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

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(egress_word_valid && !fetch_started));
      assert (!(capture_valid && fetch_done));
      assert (!(retire_valid && !retire_ready));
    end
  end

endmodule
