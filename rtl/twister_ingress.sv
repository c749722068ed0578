// Input port: packet checks, configuration and posterior word assembly.
module twister_ingress (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             port_admit,        // in_ready may rise only while high

  // INPUT PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [39:0]      in_data,
  input  logic [2:0]       in_chain,
  input  logic [1:0]       in_type,
  input  logic             in_last,

  // CONFIGURATION
  output logic [5:0][91:0] shadow_config,
  output logic [5:0]       configured,

  // CHAIN CONTROL
  input  logic [5:0]       chain_open,
  input  logic [5:0]       chain_active,
  output logic             position_start,
  output logic [2:0]       position_chain,
  output logic             end_of_chain,
  output logic [2:0]       end_chain,

  // POSTERIOR WORDS
  output logic             word_valid,
  input  logic             word_ready,
  output logic [2:0]       word_chain,
  output logic [2:0]       word_column,
  output logic [447:0]     word_data,

  // ERROR STATUS
  output logic             error_valid,
  input  logic             error_ready,
  output logic [2:0]       error_chain,
  output logic [7:0]       error_code,
  output logic [15:0]      error_index
);

  localparam int BEATS_PER_POSITION = 40;
  localparam int SETTLE_CYCLES = 4;          // scheduler latency for chain_open

  typedef enum logic [1:0] {
    ACTION_DROP,
    ACTION_LLR,
    ACTION_CONFIG,
    ACTION_END
  } action_t;

  // PORT REGISTER AND SKID ENTRY
  logic        beat_valid;
  logic        beat_ready;
  logic [39:0] beat_data;
  logic [2:0]  beat_chain;
  logic [1:0]  beat_type;
  logic        beat_last;

  twister_skid #(
    .WIDTH(46)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .enable(port_enable),
    .ready_enable(port_admit),
    .upstream_valid(in_valid),
    .upstream_ready(in_ready),
    .upstream_data({in_last, in_type, in_chain, in_data}),
    .downstream_valid(beat_valid),
    .downstream_ready(beat_ready),
    .downstream_data({beat_last, beat_type, beat_chain, beat_data})
  );

  // DECODE STAGE
  // Everything that depends only on the beats of one packet is worked out here,
  // one cycle ahead, so that the take decision below reads only flags.
  logic        decode_valid;
  logic        decode_first;
  logic        decode_last;
  logic [2:0]  decode_chain;
  logic [5:0]  decode_select;                  // one-hot chain, zero for 6 and 7
  action_t     decode_action;
  logic [5:0]  decode_index;                   // beat of the packet, saturates at 40
  logic        decode_write;                   // LLR beat within the first 40
  logic        decode_push;                    // beat ends a word
  logic        decode_pad;                     // short packet ends before column 4
  logic        decode_fault;                   // fault known without chain state
  logic [7:0]  decode_code;
  logic        decode_commit;                  // configuration is well formed
  logic        decode_dropped;                 // LLR packet for an unconfigured chain
  logic [39:0] decode_data;

  logic        framing;                        // inside a packet at the decoder
  logic [2:0]  framing_chain;
  action_t     framing_action;
  logic [7:0]  framing_code;
  logic [5:0]  framing_index;
  logic [1:0]  framing_offset;
  logic        framing_dropped;

  logic        take;
  logic        decode_free;
  logic        commit_now;
  logic        commit_valid;
  logic        beat_first;
  logic [2:0]  beat_packet_chain;
  action_t     beat_action;
  logic [7:0]  beat_drop_code;
  logic [5:0]  beat_index;
  logic [1:0]  beat_offset;
  logic        beat_write;
  logic        beat_dropped;
  logic [5:0]  beat_select;
  logic [5:0]  configured_now;

  assign decode_free = !decode_valid || take;
  assign beat_ready = decode_free;
  assign beat_first = !framing;
  assign beat_packet_chain = beat_first ? beat_chain : framing_chain;
  assign beat_index = beat_first ? 6'd0 : framing_index;
  assign beat_offset = beat_first ? beat_data[31:30] : framing_offset;

  always_comb begin
    beat_drop_code = framing_code;
    beat_action = framing_action;
    if (beat_first) begin
      beat_drop_code = 8'd0;
      if (beat_chain[2:1] == 2'b11) begin
        beat_action = ACTION_DROP;
        beat_drop_code = 8'd2;
      end else if (beat_type == 2'd3) begin
        beat_action = ACTION_DROP;
        beat_drop_code = 8'd1;
      end else if (beat_type == 2'd0) begin
        beat_action = ACTION_LLR;
      end else if (beat_type == 2'd1) begin
        beat_action = ACTION_CONFIG;
      end else begin
        beat_action = ACTION_END;
      end
    end
  end

  assign beat_write = beat_action == ACTION_LLR && beat_index < 6'(BEATS_PER_POSITION);

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      beat_select[c] = beat_packet_chain == 3'(c);
    end
  end

  // A configuration taken in this cycle counts for the beat behind it.
  assign configured_now = configured | (commit_now ? decode_select : 6'd0);
  assign beat_dropped = beat_first ? !(|(beat_select & configured_now)) : framing_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      framing <= 1'b0;
      framing_chain <= 3'd0;
      framing_action <= ACTION_DROP;
      framing_code <= 8'd0;
      framing_index <= 6'd0;
      framing_offset <= 2'd0;
      framing_dropped <= 1'b0;
    end else if (beat_valid && decode_free) begin
      framing <= !beat_last;
      framing_chain <= beat_packet_chain;
      framing_action <= beat_action;
      framing_code <= beat_drop_code;
      framing_offset <= beat_offset;
      framing_dropped <= beat_dropped;
      if (beat_index != 6'(BEATS_PER_POSITION)) begin
        framing_index <= beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else if (decode_free) begin
      decode_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_free) begin
      decode_first <= beat_first;
      decode_last <= beat_last;
      decode_chain <= beat_packet_chain;
      decode_select <= beat_select;
      decode_action <= beat_action;
      decode_index <= beat_index;
      decode_write <= beat_write;
      decode_push <= beat_write && (beat_index[2:0] == 3'd7 || beat_last);
      decode_pad <= beat_write && beat_last && beat_index[5:3] != 3'd4;
      decode_data <= beat_data;
      decode_dropped <= beat_dropped;
      decode_commit <= beat_index == 6'd2 && beat_offset != 2'd3;
      decode_fault <= 1'b0;
      decode_code <= beat_drop_code;
      case (beat_action)
        ACTION_DROP: begin
          decode_fault <= 1'b1;
        end
        ACTION_LLR: begin
          if (beat_index < 6'(BEATS_PER_POSITION - 1)) begin
            decode_fault <= 1'b1;
            decode_code <= 8'd4;
          end else if (beat_index > 6'(BEATS_PER_POSITION - 1)) begin
            decode_fault <= 1'b1;
            decode_code <= 8'd5;
          end
        end
        ACTION_CONFIG: begin
          if (beat_index != 6'd2) begin
            decode_fault <= 1'b1;
            decode_code <= 8'd6;
          end else if (beat_offset == 2'd3) begin
            decode_fault <= 1'b1;
            decode_code <= 8'd7;
          end
        end
        default: begin
          decode_code <= 8'd8;
        end
      endcase
    end
  end

  // CHAIN STATE
  logic [59:0]      config_shifts;             // beats 0 and 1
  logic [29:0]      config_first_shifts;
  logic [29:0]      config_second_shifts;
  logic [1:0]       config_offset;
  logic [5:0]       loading;                   // block active and not ended
  logic [5:0][15:0] position;
  logic [2:0]       settle;
  logic             settled;

  // PADDING STATE
  logic       pad_active;
  logic [2:0] pad_column;
  logic [2:0] pad_chain;

  // ASSEMBLY STAGE
  logic             write_valid;               // write a beat into its slot
  logic             write_push;                // send the word after the write
  logic [2:0]       write_slot;
  logic [2:0]       write_column;
  logic [2:0]       write_chain;
  logic [39:0]      write_data;
  logic [7:0][39:0] assembly;

  // ERROR STAGE
  logic       fault_valid;
  logic [2:0] fault_chain;
  logic [7:0] fault_code;
  logic       fault_indexed;                   // codes 4 and 5 carry the position

  // WORD QUEUE
  logic         tail_valid;
  logic [2:0]   tail_chain;
  logic [2:0]   tail_column;
  logic [319:0] tail_llr;
  logic [319:0] word_llr;

  // ROOM DOWNSTREAM
  // Room is counted before this cycle's pops, so a beat that sends a word or an
  // error is taken only when the entry is sure to be free one cycle later.
  logic [1:0] words_held;
  logic       word_room;
  logic [2:0] errors_held;
  logic       error_room;
  logic [5:0] words_pending;

  assign words_held = 2'(word_valid) + 2'(tail_valid) + 2'(write_push);
  assign word_room = words_held < 2'd2;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      words_pending[c] = (word_valid && word_chain == 3'(c))
                       || (tail_valid && tail_chain == 3'(c))
                       || (write_push && write_chain == 3'(c));
    end
  end

  // TAKE DECISION
  logic       chain_loading;
  logic       chain_startable;
  logic       chain_endable;
  logic       is_llr;
  logic       is_end;
  logic       dropped;
  logic       llr_write;
  logic       llr_push;
  logic       starting;
  logic       ending;
  logic       fault;
  logic [7:0] fault_code_next;

  assign chain_loading = |(decode_select & loading);
  assign chain_startable = |(decode_select & chain_open & ~words_pending) && settled;
  assign chain_endable = !(|(decode_select & words_pending));

  assign is_llr = decode_action == ACTION_LLR;
  assign commit_now = take && decode_action == ACTION_CONFIG && decode_last && decode_commit;
  assign is_end = decode_action == ACTION_END;
  assign dropped = decode_dropped;
  assign llr_write = is_llr && !dropped && decode_write;
  assign llr_push = is_llr && !dropped && decode_push;
  assign starting = is_llr && decode_first && !dropped;
  assign ending = is_end && decode_last && chain_loading;

  always_comb begin
    fault = 1'b0;
    fault_code_next = decode_code;
    if (decode_last) begin
      if (is_llr && dropped) begin
        fault = 1'b1;
        fault_code_next = 8'd3;
      end else if (is_end) begin
        fault = !chain_loading;
      end else begin
        fault = decode_fault;
      end
    end
  end

  always_comb begin
    take = decode_valid && !pad_active;
    if (llr_push && !word_room) begin
      take = 1'b0;
    end
    if (fault && !error_room) begin
      take = 1'b0;
    end
    if (starting && !chain_startable) begin
      take = 1'b0;
    end
    if (is_end && decode_last && !settled) begin
      take = 1'b0;
    end
    if (ending && !chain_endable) begin
      take = 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  // The shadow copy is written one cycle after the last beat, while configured
  // is set at once for the beat behind it. No position_start of that chain can
  // come before the shadow copy is written.
  logic [5:0]  commit_select;
  logic [29:0] commit_shifts;

  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 6'd0;
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_now;
      configured <= configured_now;
    end
  end

  // A beat waiting in the decode stage may write the staging registers more
  // than once. That is harmless, since no other packet can reach them until the
  // beat is taken.
  logic config_first;
  logic config_second;
  logic clk_config_first;
  logic clk_config_second;

  assign config_first = decode_valid && decode_action == ACTION_CONFIG && decode_index == 6'd0;
  assign config_second = decode_valid && decode_action == ACTION_CONFIG && decode_index == 6'd1;

  twister_clock_gate u_clock_gate_config_first (
    .clk         (clk),
    .enable      (config_first),
    .test_enable (scan_en),
    .clk_gated   (clk_config_first)
  );

  twister_clock_gate u_clock_gate_config_second (
    .clk         (clk),
    .enable      (config_second),
    .test_enable (scan_en),
    .clk_gated   (clk_config_second)
  );

  always_ff @(posedge clk) begin
    commit_select <= decode_select;
    commit_shifts <= decode_data[29:0];
  end

  always_ff @(posedge clk_config_first) begin
    config_first_shifts <= decode_data[29:0];
    config_offset <= decode_data[31:30];
  end

  always_ff @(posedge clk_config_second)
    config_second_shifts <= decode_data[29:0];

  assign config_shifts = {config_second_shifts, config_first_shifts};

  // Each chain's shadow copy has a clock gate of its own.
  for (genvar c = 0; c < 6; c++) begin : shadow
    logic        clk_shadow;
    logic [91:0] word;

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (commit_valid && commit_select[c]),
      .test_enable (scan_en),
      .clk_gated   (clk_shadow)
    );

    always_ff @(posedge clk_shadow)
      word <= {config_offset, commit_shifts, config_shifts};

    assign shadow_config[c] = word;
  end

  // CHAIN REGISTERS
  // The chain's loading bit and position follow the registered pulses. Every
  // decision that reads them waits until settled, so the one cycle of delay is
  // never seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 3'd0;
      settled <= 1'b1;
      position_start <= 1'b0;
      position_chain <= 3'd0;
      end_of_chain <= 1'b0;
      end_chain <= 3'd0;
    end else begin
      position_start <= take && starting;
      end_of_chain <= take && ending;
      if (take && starting) begin
        position_chain <= decode_chain;
      end
      if (take && ending) begin
        end_chain <= decode_chain;
      end
      if (take && (starting || ending)) begin
        settle <= 3'(SETTLE_CYCLES);
        settled <= 1'b0;
      end else begin
        if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end
        settled <= settle <= 3'd1;
      end
    end
  end

  logic [5:0] start_select;
  logic [5:0] end_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_select <= 6'd0;
      end_select <= 6'd0;
    end else begin
      start_select <= (take && starting) ? decode_select : 6'd0;
      end_select <= (take && ending) ? decode_select : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      loading <= 6'd0;
    else
      loading <= (loading | start_select) & ~end_select;
  end

  // Each position counter has a clock gate of its own, open during reset.
  for (genvar c = 0; c < 6; c++) begin : counter
    logic        clk_position;
    logic [15:0] count;

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (start_select[c] | reset),
      .test_enable (scan_en),
      .clk_gated   (clk_position)
    );

    always_ff @(posedge clk_position) begin
      if (reset)
        count <= 16'd0;
      else
        count <= loading[c] ? count + 16'd1 : 16'd0;
    end

    assign position[c] = count;
  end

  // PADDING
  // A short packet's missing words are sent as LLR 0. The assembly register is
  // already clear after the partial word, so a padding word sends it unchanged.
  logic pad_push;

  assign pad_push = pad_active && word_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      pad_active <= 1'b0;
      pad_column <= 3'd0;
      pad_chain <= 3'd0;
    end else if (pad_active) begin
      if (pad_push) begin
        pad_column <= pad_column + 3'd1;
        pad_active <= pad_column != 3'd4;
      end
    end else if (take && llr_write && decode_pad) begin
      pad_active <= 1'b1;
      pad_column <= decode_index[5:3] + 3'd1;
      pad_chain <= decode_chain;
    end
  end

  // ASSEMBLY REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_push <= 1'b0;
    end else begin
      write_valid <= take && llr_write;
      write_push <= (take && llr_push) || pad_push;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= decode_index[2:0];
    write_column <= pad_active ? pad_column : decode_index[5:3];
    write_chain <= pad_active ? pad_chain : decode_chain;
    write_data <= decode_data;
  end

  logic [7:0][39:0] merged;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (write_valid && write_slot == 3'(slot)) begin
        merged[slot] = write_data;
      end else begin
        merged[slot] = assembly[slot];
      end
    end
  end

  // Each slot of the assembly register has a clock gate of its own, which
  // opens for a beat into the slot, a push or reset.
  for (genvar k = 0; k < 8; k++) begin : assembly_slot
    logic        clk_slot;
    logic [39:0] beat;

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write_valid && write_slot == 3'(k)) | write_push | reset),
      .test_enable (scan_en),
      .clk_gated   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (reset || write_push)
        beat <= '0;
      else
        beat <= write_data;
    end

    assign assembly[k] = beat;
  end

  // WORD QUEUE
  // A pop only clears word_valid, and the head reloads in the next cycle. The
  // bubble costs nothing at one word per eight beats, and it keeps word_ready
  // off the enables of the 326-bit head and tail registers.
  logic word_pop;
  logic head_load;
  logic tail_load;

  assign word_pop = word_valid && word_ready;
  assign head_load = !word_valid && (tail_valid || write_push);
  assign tail_load = write_push && (word_valid || tail_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (word_pop) begin
        word_valid <= 1'b0;
      end else if (head_load) begin
        word_valid <= 1'b1;
      end
      if (tail_load) begin
        tail_valid <= 1'b1;
      end else if (head_load) begin
        tail_valid <= 1'b0;
      end
    end
  end

  // The head and the tail each clock only when they load.
  logic clk_head;
  logic clk_tail;

  twister_clock_gate u_clock_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (clk_head)
  );

  twister_clock_gate u_clock_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .clk_gated   (clk_tail)
  );

  always_ff @(posedge clk_head) begin
    word_chain <= tail_valid ? tail_chain : write_chain;
    word_column <= tail_valid ? tail_column : write_column;
    word_llr <= tail_valid ? tail_llr : merged;
  end

  always_ff @(posedge clk_tail) begin
    tail_chain <= write_chain;
    tail_column <= write_column;
    tail_llr <= merged;
  end

  // LLR of bit i sits at [5i+4:5i] and becomes the posterior at [7i+6:7i].
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      word_data[7*i +: 7] = {{2{word_llr[5*i+4]}}, word_llr[5*i +: 5]};
    end
  end

  // ERROR REGISTERS
  // The index of codes 4 and 5 is read two cycles after the last beat, when the
  // position_start pulse of a one-beat packet has updated its chain's position.
  logic        report_valid;
  logic [2:0]  report_chain;
  logic [7:0]  report_code;
  logic        report_indexed;
  logic [15:0] report_index;
  logic        error_pop;
  logic [1:0]  error_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      fault_valid <= take && fault;
      report_valid <= fault_valid;
    end
  end

  always_ff @(posedge clk) begin
    fault_chain <= decode_chain;
    fault_code <= fault_code_next;
    fault_indexed <= is_llr && !dropped;
    report_chain <= fault_chain;
    report_code <= fault_code;
    report_indexed <= fault_indexed;
  end

  assign report_index = report_indexed ? position[report_chain] : 16'd0;
  assign error_pop = error_valid && error_ready;
  assign errors_held = 3'(error_count) + 3'(fault_valid) + 3'(report_valid);
  assign error_room = errors_held < 3'd2;

  twister_fifo #(
    .WIDTH(27),
    .DEPTH(2)
  ) u_error_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(report_valid),
    .push_data({report_chain, report_code, report_index}),
    .pop(error_pop),
    .head_valid(error_valid),
    .head_data({error_chain, error_code, error_index}),
    .count(error_count)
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
      assert (!(write_push && word_valid && tail_valid));
      assert (!(end_of_chain && !chain_active[end_chain]));
    end
  end

endmodule
