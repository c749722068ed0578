// Self-checking testbench of the decoder against the reference model's vectors.
module twister_tb #(
  parameter int INPUT_DEPTH = 32768,     // input beats of one phase
  parameter int CHAIN_DEPTH = 16384      // expected beats of one chain and phase
);
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int CHAINS = 6;
  localparam int ERROR_DEPTH = 4096;
  localparam int PACKET_LOG_DEPTH = 4096;
  localparam logic [63:0] INPUT_END = 64'hffff_ffff_ffff_ffff;
  localparam logic [31:0] EXPECT_END = 32'hffff_ffff;

  // RESET AND WATCHDOG
  localparam int INITIAL_RESET_CYCLES = 24;
  localparam int RESET_TREE_DEPTH = 4;  // deepest reset tree the interface allows
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 400;

  // PACKET KINDS
  localparam int PACKET_CHAIN = 0;
  localparam int PACKET_ERROR = 1;
  localparam int PACKET_RESET = 2;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [39:0] in_data;
  logic [2:0] in_chain;
  logic [1:0] in_type;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [15:0] out_data;
  logic [2:0] out_chain;
  logic out_type;
  logic out_last;

  // RUN SETTINGS
  string test_name;
  string case_folder;
  string failure_reason;
  bit passed;
  real period_ns;
  real high_ns;
  int unsigned seed;
  int max_cycles;
  int reset_beat;
  int reset_output;
  int reset_cycles;
  int chain_shift;
  int passes;
  int cuts;
  int cut_spacing;
  int anchored_cuts;
  int anchor_status;
  int total_passes;
  string stalls;
  bit two_phases;
  bit steady_output;
  bit long_stalls;
  bit scramble_input;

  // VECTORS
  logic [63:0] input_words [0:2*INPUT_DEPTH-1];
  logic [31:0] expect_chain [0:2*CHAINS*CHAIN_DEPTH-1];
  logic [31:0] expect_error [0:2*ERROR_DEPTH-1];
  int input_length [0:1];
  int expect_length [0:1];

  // BENCH STATE
  int cycle;
  int input_progress;
  int input_phase;
  int input_pointer;
  int wait_count;
  int accepted_beats;
  int reset_countdown;
  bit sending;
  bit input_done;
  int pass_index;
  int pass_start;
  logic [31:0] random_state;
  logic [31:0] ready_state;
  int ready_count;

  // CHECKER STATE
  bit started;
  bit awaiting_reset;
  int edges_since_assert;
  bit ports_closed_seen;
  int output_phase;
  int chain_pointer [0:CHAINS-1];
  int error_pointer;
  bit expect_reset_packet;
  bit packet_open;
  int packet_kind;
  logic [2:0] packet_chain;
  logic packet_type;
  int packet_beat;
  int output_beats;
  int output_packets;
  int output_progress;
  int last_output_cycle;
  int reset_low_edges;
  bit hold_pending;
  bit output_inside_packet;
  int output_beats_seen;
  logic [20:0] hold_beat;
  int drain_count;
  bit pass_complete;
  int status_packets;
  bit anchor_seen;
  int anchor_cycle;

  // SUSTAINED FIGURE
  int position8_cycle [0:CHAINS-1];
  int position24_cycle [0:CHAINS-1];
  int decoded_start [0:PACKET_LOG_DEPTH-1];
  int decoded_count;

  // DESIGN
  // The 32-lane make target defines the lane count, and sign-off builds the default.
`ifdef TWISTER_BENCH_LANES
  twister #(.LANES(`TWISTER_BENCH_LANES)) dut (
`else
  twister dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_chain(in_chain),
    .in_type(in_type),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_chain(out_chain),
    .out_type(out_type),
    .out_last(out_last)
  );

  // FUNCTIONS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [2:0] moved_chain(input logic [2:0] chain);
    return (chain < 3'(CHAINS)) ? 3'((int'(chain) + chain_shift) % CHAINS) : chain;
  endfunction

  function automatic string beat_text(input logic [20:0] beat);
    return $sformatf("data %04h chain %0d type %0d last %0d", beat[15:0], beat[18:16], beat[19], beat[20]);
  endfunction

  // A finish may take effect only at the end of the time step, so the first reason is kept and the verdict is printed last.
  task automatic stop_with_failure(input string reason);
    if (failure_reason == "") begin
      failure_reason = reason;
      $display("cycle %0d: input beat %0d of %0d accepted in phase %0d, %0d output beats", cycle, accepted_beats,
               input_length[input_phase], input_phase, output_beats);
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d beats checked", chain, chain_pointer[chain]);
      end
      $display("errors: %0d beats checked", error_pointer);
    end
    $finish;
  endtask

  final begin
    if (failure_reason != "") begin
      $display("BENCH FAIL %s", failure_reason);
    end else if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL simulation ended before the run was complete");
    end
  end

  function automatic string file_name(input string base, input int phase);
    string suffix;
    suffix = "";
    if (two_phases) begin
      suffix = (phase == 0) ? "_a" : "_b";
    end
    return {case_folder, "/", test_name, "/", base, suffix, ".hex"};
  endfunction

  // Files are filled with zeros first, so that a missing or cut file shows up as a missing end word.
  task automatic load_phase(input int phase);
    string name;
    bit found;

    for (int i = 0; i < INPUT_DEPTH; i++) begin
      input_words[phase*INPUT_DEPTH+i] = '0;
    end
    name = file_name("input", phase);
    $readmemh(name, input_words, phase * INPUT_DEPTH);
    found = 0;
    for (int i = 0; i < INPUT_DEPTH && !found; i++) begin
      if (input_words[phase*INPUT_DEPTH+i] == INPUT_END) begin
        found = 1;
        input_length[phase] = i;
      end
    end
    if (!found) begin
      stop_with_failure({name, " is missing or has no end word"});
    end
    for (int i = 0; i < input_length[phase]; i++) begin
      input_words[phase*INPUT_DEPTH+i][42:40] = moved_chain(input_words[phase*INPUT_DEPTH+i][42:40]);
    end

    expect_length[phase] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int base;
      base = (phase * CHAINS + int'(moved_chain(3'(chain)))) * CHAIN_DEPTH;
      for (int i = 0; i < CHAIN_DEPTH; i++) begin
        expect_chain[base+i] = '0;
      end
      name = file_name($sformatf("expect_c%0d", chain), phase);
      $readmemh(name, expect_chain, base);
      found = 0;
      for (int i = 0; i < CHAIN_DEPTH && !found; i++) begin
        found = (expect_chain[base+i] == EXPECT_END);
        if (!found) begin
          expect_chain[base+i][18:16] = moved_chain(expect_chain[base+i][18:16]);
          expect_length[phase]++;
        end
      end
      if (!found) begin
        stop_with_failure({name, " is missing or has no end word"});
      end
    end

    for (int i = 0; i < ERROR_DEPTH; i++) begin
      expect_error[phase*ERROR_DEPTH+i] = '0;
    end
    name = file_name("expect_errors", phase);
    $readmemh(name, expect_error, phase * ERROR_DEPTH);
    found = 0;
    for (int i = 0; i < ERROR_DEPTH && !found; i++) begin
      found = (expect_error[phase*ERROR_DEPTH+i] == EXPECT_END);
      if (!found) begin
        expect_error[phase*ERROR_DEPTH+i][18:16] = moved_chain(expect_error[phase*ERROR_DEPTH+i][18:16]);
      end
    end
    if (!found) begin
      stop_with_failure({name, " is missing or has no end word"});
    end
  endtask

  // SETTINGS, FILES AND START STATE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "single";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    if (!$value$plusargs("chain_shift=%d", chain_shift)) begin
      chain_shift = 0;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 10;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    if (!$value$plusargs("cuts=%d", cuts)) begin
      cuts = 0;
    end
    if (!$value$plusargs("cut_spacing=%d", cut_spacing)) begin
      cut_spacing = 317;
    end
    if (!$value$plusargs("anchored_cuts=%d", anchored_cuts)) begin
      anchored_cuts = 0;
    end
    if (!$value$plusargs("anchor_status=%d", anchor_status)) begin
      anchor_status = 3;
    end
    total_passes = cuts + anchored_cuts + passes;
    two_phases = (test_name == "reset");
    if (chain_shift < 0 || chain_shift >= CHAINS || reset_cycles < 1 || passes < 1 || cuts < 0 || cut_spacing < 1
        || anchored_cuts < 0 || anchor_status < 1 || (total_passes > 1 && (two_phases || test_name == "workload"))) begin
      stop_with_failure("chain_shift, reset_cycles, passes or cuts out of range for this test");
    end
    if (!$value$plusargs("stalls=%s", stalls)) begin
      stalls = (test_name == "workload") ? "none" : (test_name == "backpressure") ? "long" : "short";
    end
    steady_output = (stalls == "none");
    long_stalls = (stalls == "long");
    if (stalls != "none" && stalls != "short" && stalls != "long") begin
      stop_with_failure({"unknown stalls setting ", stalls});
    end
    scramble_input = (test_name != "workload");

    load_phase(0);
    if (two_phases) begin
      load_phase(1);
    end
    if (!$value$plusargs("reset_beat=%d", reset_beat)) begin
      reset_beat = input_length[0] / 2;
    end
    if (!$value$plusargs("reset_output=%d", reset_output)) begin
      reset_output = expect_length[0] / 6;
    end
    if (reset_beat >= input_length[0]) begin
      stop_with_failure("reset_beat lies beyond the first phase");
    end
    $display("test %s: %0d input beats, seed %0d, chains moved by %0d, period %0.3f ns", test_name,
             input_length[0] + input_length[1], seed, chain_shift, period_ns);

    // input side
    passed = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_chain = '0;
    in_type = '0;
    in_last = 1'b0;
    cycle = 0;
    input_progress = 0;
    input_phase = 0;
    input_pointer = 0;
    wait_count = 0;
    accepted_beats = 0;
    reset_countdown = INITIAL_RESET_CYCLES;
    sending = 1'b0;
    input_done = 1'b0;
    pass_index = 0;
    pass_start = 0;
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    out_ready = 1'b1;
    ready_state = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
    ready_count = 0;

    // output side
    started = 1'b0;
    awaiting_reset = 1'b1;
    edges_since_assert = 0;
    ports_closed_seen = 1'b0;
    output_phase = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_pointer[chain] = 0;
      position8_cycle[chain] = -1;
      position24_cycle[chain] = -1;
    end
    error_pointer = 0;
    expect_reset_packet = 1'b1;
    packet_open = 1'b0;
    packet_kind = PACKET_CHAIN;
    packet_chain = '0;
    packet_type = 1'b0;
    packet_beat = 0;
    output_beats = 0;
    output_packets = 0;
    output_progress = 0;
    last_output_cycle = 0;
    reset_low_edges = 0;
    hold_pending = 1'b0;
    hold_beat = '0;
    output_inside_packet = 1'b0;
    output_beats_seen = 0;
    drain_count = 0;
    pass_complete = 1'b0;
    status_packets = 0;
    anchor_seen = 1'b0;
    anchor_cycle = 0;
    decoded_count = 0;
  end

  // CLOCK
  // The high phase is cut to whole picoseconds and the low phase takes the rest, so the period stays exact.
  initial begin
    clk = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // SCAN HELD OFF
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // INPUT STREAM AND RESET
  function automatic bit first_of_packet(input int phase, input int index);
    return (index == 0) || input_words[phase*INPUT_DEPTH+index-1][45];
  endfunction

  // Later beats of a packet carry chain and type noise, which the design must ignore.
  task automatic drive_beat(input int phase, input int index);
    logic [63:0] word;
    word = input_words[phase*INPUT_DEPTH+index];
    in_valid <= 1'b1;
    in_data <= word[39:0];
    in_chain <= word[42:40];
    in_type <= word[44:43];
    in_last <= word[45];
    if (scramble_input && !first_of_packet(phase, index)) begin
      in_chain <= random_state[2:0];
      in_type <= random_state[4:3];
    end
  endtask

  // Idle inputs carry noise too, which the design must ignore while in_valid is low.
  task automatic drive_idle();
    in_valid <= 1'b0;
    in_data <= {random_state[7:0], random_state};
    in_chain <= random_state[10:8];
    in_type <= random_state[12:11];
    in_last <= random_state[13];
  endtask

  task automatic offer(input int phase, input int index);
    logic [63:0] word;
    word = input_words[phase*INPUT_DEPTH+index];
    if (word == INPUT_END) begin
      drive_idle();
      sending <= 1'b0;
      input_done <= (phase == 1) || !two_phases;
    end else if (word[63:48] == 16'd0) begin
      drive_beat(phase, index);
    end else begin
      drive_idle();
      wait_count <= int'(word[63:48]) - 1;
    end
  endtask

  // Timed cuts fall a little later in each pass. Anchored cuts follow them and walk the reset one cycle further
  // through the retirement behind the pass's anchor status packet each time, across its page reads and release.
  function automatic bit cut_due();
    if (pass_index < cuts) begin
      return cycle - pass_start >= (pass_index + 1) * cut_spacing;
    end
    if (pass_index < cuts + anchored_cuts) begin
      return anchor_seen && cycle - anchor_cycle >= pass_index - cuts;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    random_state <= next_random(random_state);

    // reset pulse and release
    if (reset_countdown > 0) begin
      drive_idle();
      if (reset_countdown == 1) begin
        rst_n <= 1'b1;
        sending <= 1'b1;
        pass_start <= cycle;
        input_pointer <= 0;
        accepted_beats <= 0;

        // The first beat is offered together with the release, whatever the pulse length.
        offer(input_phase, 0);
      end
      reset_countdown <= reset_countdown - 1;

    // reset in mid-traffic, inside an output packet
    end else if (two_phases && input_phase == 0 && accepted_beats >= reset_beat && output_beats_seen >= reset_output
                 && output_inside_packet) begin
      $display("cycle %0d: reset asserted after %0d input and %0d output beats", cycle, accepted_beats,
               output_beats_seen);
      rst_n <= 1'b0;
      sending <= 1'b0;
      drive_idle();
      input_phase <= 1;
      reset_countdown <= reset_cycles;

    // next pass on the chains moved by one, after a finished pass or at a cut
    // The outputs of a cut pass are checked as a prefix.
    end else if (pass_complete || cut_due()) begin
      rst_n <= 1'b0;
      sending <= 1'b0;
      drive_idle();
      input_done <= 1'b0;
      pass_index <= pass_index + 1;
      chain_shift = (chain_shift + 1) % CHAINS;

      // Passes alternate between the two vector slots, as beats of the old pass may still arrive.
      load_phase(1 - input_phase);
      input_phase <= 1 - input_phase;
      if (pass_complete) begin
        $display("cycle %0d: pass %0d of %0d, chains moved by %0d", cycle, pass_index + 2, total_passes, chain_shift);
      end else begin
        $display("cycle %0d: pass %0d of %0d after a cut, chains moved by %0d", cycle, pass_index + 2, total_passes,
                 chain_shift);
      end
      reset_countdown <= reset_cycles;

    // beat accepted
    end else if (sending && in_valid && in_ready) begin
      input_progress <= cycle;
      accepted_beats <= accepted_beats + 1;
      input_pointer <= input_pointer + 1;
      offer(input_phase, input_pointer + 1);

    // idle gap before a beat
    end else if (sending && !in_valid) begin
      if (wait_count == 0) begin
        drive_beat(input_phase, input_pointer);
      end else begin
        drive_idle();
        wait_count <= wait_count - 1;
      end
    end else if (!sending) begin
      drive_idle();
    end
  end

  // OUTPUT READY
  always @(posedge clk) begin
    ready_state <= next_random(ready_state);
    if (steady_output) begin
      out_ready <= 1'b1;
    end else if (ready_count > 0) begin
      ready_count <= ready_count - 1;
    end else if (long_stalls) begin
      out_ready <= !out_ready;
      ready_count <= out_ready ? 300 + int'(ready_state[10:0]) : 200 + int'(ready_state[9:0]);
    end else if (!out_ready) begin
      out_ready <= 1'b1;
      ready_count <= 4 + int'(ready_state[5:0]);
    end else if (ready_state[3:0] == 4'd0) begin
      out_ready <= 1'b0;
      ready_count <= int'(ready_state[6:4]);
    end
  end

  // OUTPUT CHECKER
  function automatic bit streams_complete(input int phase);
    bit complete;
    complete = (expect_error[phase*ERROR_DEPTH+error_pointer] == EXPECT_END);
    for (int chain = 0; chain < CHAINS; chain++) begin
      complete &= (expect_chain[(phase*CHAINS+chain)*CHAIN_DEPTH+chain_pointer[chain]] == EXPECT_END);
    end
    return complete;
  endfunction

  task automatic check_beat(input logic [20:0] beat);
    logic [31:0] expected;
    int index;

    // first beat classifies the packet
    if (!packet_open) begin
      packet_chain = beat[18:16];
      packet_type = beat[19];
      packet_beat = 0;
      if (expect_reset_packet) begin
        packet_kind = PACKET_RESET;
      end else if (beat[19] && beat[15:14] == 2'd2) begin
        stop_with_failure($sformatf("reset status packet outside a reset (%s)", beat_text(beat)));
        return;
      end else if (beat[19] && beat[15:14] == 2'd1) begin
        packet_kind = PACKET_ERROR;
      end else if (beat[19] && beat[15:14] == 2'd3) begin
        stop_with_failure($sformatf("status packet of unknown kind (%s)", beat_text(beat)));
        return;
      end else begin
        packet_kind = PACKET_CHAIN;
      end
      packet_open = 1'b1;
      output_packets++;
    end

    if (beat[18:16] != packet_chain || beat[19] != packet_type) begin
      stop_with_failure($sformatf("chain or type changed inside a packet (%s)", beat_text(beat)));
      return;
    end

    // reset status packet
    if (packet_kind == PACKET_RESET) begin
      expected = (packet_beat == 0) ? 32'h0008_8000 : 32'h0018_0000;
      if (beat != expected[20:0]) begin
        stop_with_failure($sformatf("reset status beat %0d is %s, expected %s", packet_beat, beat_text(beat),
                                    beat_text(expected[20:0])));
        return;
      end
      if (beat[20]) begin
        expect_reset_packet = 1'b0;
      end

    // error status stream
    end else if (packet_kind == PACKET_ERROR) begin
      index = output_phase * ERROR_DEPTH + error_pointer;
      expected = expect_error[index];
      if (expected == EXPECT_END) begin
        stop_with_failure($sformatf("extra error status beat (%s)", beat_text(beat)));
        return;
      end
      if (beat != expected[20:0]) begin
        stop_with_failure($sformatf("error status beat %0d is %s, expected %s", error_pointer, beat_text(beat),
                                    beat_text(expected[20:0])));
        return;
      end
      error_pointer++;

    // decoded and row status stream of one chain
    end else begin
      if (beat[18:16] >= 3'(CHAINS)) begin
        stop_with_failure($sformatf("output beat for chain %0d (%s)", beat[18:16], beat_text(beat)));
        return;
      end
      index = (output_phase * CHAINS + int'(beat[18:16])) * CHAIN_DEPTH + chain_pointer[beat[18:16]];
      expected = expect_chain[index];
      if (expected == EXPECT_END) begin
        stop_with_failure($sformatf("extra beat on chain %0d (%s)", beat[18:16], beat_text(beat)));
        return;
      end
      if (beat != expected[20:0]) begin
        stop_with_failure($sformatf("chain %0d beat %0d is %s, expected %s", beat[18:16],
                                    chain_pointer[beat[18:16]], beat_text(beat), beat_text(expected[20:0])));
        return;
      end
      chain_pointer[beat[18:16]]++;

      // anchor of the cuts
      if (packet_beat == 0 && beat[19] && !awaiting_reset) begin
        status_packets++;
        if (status_packets == anchor_status) begin
          anchor_seen <= 1'b1;
          anchor_cycle <= cycle;
        end
      end

      // decoded packet starts for the sustained figure
      if (packet_beat == 0 && !beat[19]) begin
        if (decoded_count < PACKET_LOG_DEPTH) begin
          decoded_start[decoded_count] = cycle;
        end
        decoded_count++;
        if (beat[15:0] == 16'd8) begin
          position8_cycle[beat[18:16]] = cycle;
        end
        if (beat[15:0] == 16'd24) begin
          position24_cycle[beat[18:16]] = cycle;
        end
      end
    end

    if (beat[20]) begin
      packet_open = 1'b0;
    end
    packet_beat++;
  endtask

  task automatic report_sustained();
    int first_cycle;
    int last_cycle;
    int packets;
    real percent;

    first_cycle = -1;
    last_cycle = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (position8_cycle[chain] < 0 || position24_cycle[chain] < 0) begin
        stop_with_failure($sformatf("chain %0d sent no decoded packet of position 8 or 24", chain));
        return;
      end
      if (first_cycle < 0 || position8_cycle[chain] > first_cycle) begin
        first_cycle = position8_cycle[chain];
      end
      if (last_cycle < 0 || position24_cycle[chain] < last_cycle) begin
        last_cycle = position24_cycle[chain];
      end
    end
    if (last_cycle <= first_cycle || decoded_count > PACKET_LOG_DEPTH) begin
      stop_with_failure("no measuring window for the sustained figure");
      return;
    end

    packets = 0;
    for (int i = 0; i < decoded_count; i++) begin
      if (decoded_start[i] >= first_cycle && decoded_start[i] < last_cycle) begin
        packets++;
      end
    end
    percent = 100.0 * 90.0 * real'(packets) / real'(last_cycle - first_cycle);
    $display("sustained window: cycles %0d to %0d, %0d decoded packets", first_cycle, last_cycle, packets);
    $display("FIGURE sustained_pct %0.1f", percent);
  endtask

  always @(posedge clk) begin
    logic [20:0] beat;
    bit ports_shut;

    beat = {out_last, out_type, out_chain, out_data};

    // ports shut from the fourth low sample of rst_n through the first high one
    ports_shut = (reset_low_edges >= RESET_TREE_DEPTH);
    if (ports_shut && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      stop_with_failure($sformatf("in_ready %b and out_valid %b while in reset", in_ready, out_valid));
    end

    // reset pulse seen
    if (!rst_n && reset_low_edges == 0) begin
      awaiting_reset = 1'b1;
      edges_since_assert = 0;
      ports_closed_seen = 1'b0;
      status_packets = 0;
      anchor_seen <= 1'b0;
    end else if (awaiting_reset) begin
      edges_since_assert++;
    end

    // ports closed at least once, however short the pulse
    if (awaiting_reset && edges_since_assert >= 1 && edges_since_assert <= RESET_TREE_DEPTH) begin
      ports_closed_seen |= (in_ready === 1'b0 && out_valid === 1'b0);
      if (edges_since_assert == RESET_TREE_DEPTH && !ports_closed_seen) begin
        stop_with_failure("in_ready and out_valid never both fell during the reset");
      end
    end

    // outputs held while stalled
    if (started && hold_pending && !awaiting_reset) begin
      if (out_valid !== 1'b1) begin
        stop_with_failure("out_valid fell before its beat was taken");
      end
      if (beat !== hold_beat) begin
        stop_with_failure($sformatf("stalled beat changed from %s to %s", beat_text(hold_beat), beat_text(beat)));
      end
    end
    hold_pending = (out_valid === 1'b1) && !out_ready;
    hold_beat = beat;

    // output beat taken
    // Until the ports have closed for the reset, beats still belong to the traffic before it, or to the random
    // start state before the first reset, which can itself offer a reset status beat. Only after that does the
    // reset status packet open the new epoch, and any other beat in its place fails.
    if (out_valid === 1'b1 && out_ready) begin
      output_progress = cycle;
      last_output_cycle = cycle;
      if (awaiting_reset && beat == 21'h08_8000 && ports_closed_seen) begin
        started = 1'b1;
        awaiting_reset = 1'b0;
        output_phase = input_phase;
        for (int chain = 0; chain < CHAINS; chain++) begin
          chain_pointer[chain] = 0;
        end
        error_pointer = 0;
        packet_open = 1'b0;
        expect_reset_packet = 1'b1;
        output_beats++;
        check_beat(beat);
      end else if (awaiting_reset && edges_since_assert >= RESET_TREE_DEPTH) begin
        stop_with_failure($sformatf("first beat after the reset is not the reset status packet (%s)", beat_text(beat)));
      end else if (started) begin
        output_beats++;
        check_beat(beat);
      end
    end

    // state the reset trigger reads
    output_inside_packet <= packet_open;
    output_beats_seen <= output_beats;

    // reset edge counts
    if (!rst_n) begin
      reset_low_edges++;
    end else begin
      reset_low_edges = 0;
    end

    // end of run
    if (input_done && !awaiting_reset && !packet_open && !expect_reset_packet && streams_complete(output_phase)) begin
      drain_count++;
      if (drain_count == DRAIN_CYCLES && pass_index < cuts + anchored_cuts) begin
        stop_with_failure($sformatf("pass %0d ended before its cut", pass_index + 1));
      end else if (drain_count == DRAIN_CYCLES && pass_index < total_passes - 1) begin
        pass_complete <= 1'b1;
      end else if (drain_count == DRAIN_CYCLES) begin
        $display("test %s: %0d output beats in %0d packets, last beat in cycle %0d", test_name, output_beats,
                 output_packets, last_output_cycle);
        if (test_name == "workload") begin
          report_sustained();
        end
        if (failure_reason == "") begin
          $display("FIGURE cycles %0d", last_output_cycle);
          passed = 1'b1;
        end
        $finish;
      end
    end else begin
      drain_count = 0;
    end
    if (pass_complete) begin
      pass_complete <= 1'b0;
    end

    // watchdog
    if (cycle - input_progress > STALL_LIMIT && cycle - output_progress > STALL_LIMIT) begin
      if (two_phases && input_phase == 0) begin
        stop_with_failure("the first phase ended before its reset point");
      end else begin
        stop_with_failure($sformatf("no beat in or out for %0d cycles", STALL_LIMIT));
      end
    end
    if (cycle > max_cycles) begin
      stop_with_failure($sformatf("run longer than %0d cycles", max_cycles));
    end
  end

endmodule
