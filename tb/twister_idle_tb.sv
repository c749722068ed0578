// Idle decoder for the power run: clock running, reset released, no input and scan off.
module twister_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam logic [20:0] RESET_STATUS = 21'h08_8000;   // {last, type, chain, data}, first beat of the reset report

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

  twister dut (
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

  // RUN SETTINGS
  real period_ns;
  real high_ns;
  int settle_cycles;
  int idle_cycles;
  string trace_file;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("settle=%d", settle_cycles))
      settle_cycles = 200;
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 4000;
    if (!$value$plusargs("trace=%s", trace_file))
      trace_file = "";
  end

  // CLOCK
  // As in the testbench, the high phase is cut to whole picoseconds and the low phase takes the rest.
  initial begin
    clk = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // QUIET PORTS
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;
  assign in_valid = 1'b0;
  assign in_data = '0;
  assign in_chain = '0;
  assign in_type = '0;
  assign in_last = 1'b0;
  assign out_ready = 1'b1;

  // RESET, TRACE AND END
  // Beats before the reset's release come from the random start state and are not counted. After it, the
  // decoder must send the two beats of the reset status packet and nothing else. The trace opens once reset and
  // that packet are long past, so it holds the idle state alone.
  int cycle;
  int beats;
  int traced_beats;
  bit status_seen;
  bit last_seen;
  bit ended;
  bit passed;

  initial begin
    rst_n = 1'b0;
    cycle = 0;
    beats = 0;
    traced_beats = 0;
    status_seen = 1'b0;
    last_seen = 1'b0;
    ended = 1'b0;
    passed = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES)
      rst_n <= 1'b1;

    if (cycle > RESET_CYCLES && out_valid === 1'b1 && out_ready) begin
      beats <= beats + 1;
      if (beats == 0)
        status_seen <= ({out_last, out_type, out_chain, out_data} == RESET_STATUS);
      if (beats == 1)
        last_seen <= out_last;
      if (cycle >= RESET_CYCLES + settle_cycles)
        traced_beats <= traced_beats + 1;
    end

    // The trace's durations count from time 0, so its start is printed for the reader to take off.
    if (cycle == RESET_CYCLES + settle_cycles && trace_file != "") begin
      $dumpfile(trace_file);
      $dumpvars(0, dut);
      $display("idle trace from %0d ps", $rtoi($realtime * 1000.0 + 0.5));
    end

    if (cycle == RESET_CYCLES + settle_cycles + idle_cycles) begin
      $display("idle %0d cycles traced after %0d settling cycles, in_ready %b, %0d output beats, %0d of them traced",
               idle_cycles, settle_cycles, in_ready, beats, traced_beats);
      ended = 1'b1;
      passed = status_seen && last_seen && beats == 2 && in_ready === 1'b1;
      $finish;
    end
  end

  final begin
    if (passed)
      $display("IDLE PASS");
    else if (ended)
      $display("IDLE FAIL the decoder sent more than the reset status packet or did not become ready");
    else
      $display("IDLE FAIL the run ended early");
  end

endmodule
