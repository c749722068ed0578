// Four-state testbench that checks the control outputs stay known from reset onwards.
module twister_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int RESET_TREE_DEPTH = 4;
  localparam int RESET_CYCLES = 12;
  localparam int INPUT_DEPTH = 32768;
  localparam logic [63:0] INPUT_END = 64'hffff_ffff_ffff_ffff;
  localparam real HALF_PERIOD_NS = 0.4705;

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

  twister u_dut (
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
  string case_file;
  int traffic_cycles;
  logic [63:0] beats [INPUT_DEPTH];

  // COUNTS
  int cycle;
  int checked_cycles;
  int unknown_control;
  int unknown_data;
  int beats_in;
  int beats_out;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
    end
  end

  // CHECKS
  // Outputs are sampled in the low phase, after the last rising edge has settled.
  localparam int PORT_COUNT = 7;
  localparam int DATA_PORT = 6;
  string port_names [PORT_COUNT] = '{"in_ready", "out_valid", "out_last", "out_type", "out_chain", "scan_out", "out_data"};
  int port_unknown [PORT_COUNT];
  int port_first [PORT_COUNT];

  task automatic note_unknown(int port, logic [15:0] value);
    if (port_unknown[port] == 0) begin
      port_first[port] = cycle;
      $display("XCHECK unknown %s = %b in cycle %0d", port_names[port], value, cycle);
    end
    port_unknown[port]++;
  endtask

  task automatic check_outputs();
    bit clean;
    clean = 1'b1;
    if ($isunknown(in_ready)) begin
      note_unknown(0, 16'(in_ready));
      clean = 1'b0;
    end
    if ($isunknown(out_valid)) begin
      note_unknown(1, 16'(out_valid));
      clean = 1'b0;
    end
    if ($isunknown(out_last)) begin
      note_unknown(2, 16'(out_last));
      clean = 1'b0;
    end
    if ($isunknown(out_type)) begin
      note_unknown(3, 16'(out_type));
      clean = 1'b0;
    end
    if ($isunknown(out_chain)) begin
      note_unknown(4, 16'(out_chain));
      clean = 1'b0;
    end
    if ($isunknown(scan_out)) begin
      note_unknown(5, 16'(scan_out));
      clean = 1'b0;
    end
    if (!clean) begin
      unknown_control++;
    end
    if (out_valid === 1'b1 && $isunknown(out_data)) begin
      note_unknown(DATA_PORT, out_data);
      unknown_data++;
    end
    checked_cycles++;
  endtask

  // STIMULUS
  // Every data input is unknown in reset and whenever no beat is offered, so only the handshakes carry values.
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = 'x;
    in_chain = 'x;
    in_type = 'x;
    in_last = 1'bx;
  endtask

  initial begin
    int beat;
    int idle;
    bit offered;
    logic ready_seen;
    logic valid_seen;
    case_file = "tests/cases/single/input.hex";
    traffic_cycles = 12000;
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    for (int index = 0; index < INPUT_DEPTH; index++) begin
      beats[index] = INPUT_END;
    end
    $readmemh(case_file, beats);
    if (beats[0] === INPUT_END || $isunknown(beats[0])) begin
      $fatal(1, "no input beats in %s", case_file);
    end
    cycle = 0;
    checked_cycles = 0;
    unknown_control = 0;
    unknown_data = 0;
    beats_in = 0;
    beats_out = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      port_unknown[port] = 0;
      port_first[port] = -1;
    end

    // RESET FROM AN UNKNOWN STATE
    // The handshake inputs are unknown in reset too, since no port may accept or send while in reset.
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'b0;
    in_valid = 1'bx;
    in_data = 'x;
    in_chain = 'x;
    in_type = 'x;
    in_last = 1'bx;
    out_ready = 1'bx;
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_TREE_DEPTH) begin
        check_outputs();
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          $display("XCHECK handshake open in reset: in_ready %b out_valid %b in cycle %0d", in_ready, out_valid, cycle);
          unknown_control++;
        end
      end
      @(posedge clk);
    end

    // TRAFFIC FROM THE FIRST CYCLE AFTER RESET
    @(negedge clk);
    rst_n = 1'b1;
    beat = 0;
    idle = int'(beats[0][63:48]);
    for (int step = 0; step < traffic_cycles; step++) begin
      out_ready = 1'($urandom);
      offered = beats[beat] !== INPUT_END && idle == 0;
      if (offered) begin
        in_valid = 1'b1;
        in_data = beats[beat][39:0];
        in_chain = beats[beat][42:40];
        in_type = beats[beat][44:43];
        in_last = beats[beat][45];
      end else begin
        idle_inputs();
      end
      #(HALF_PERIOD_NS / 2.0);
      check_outputs();
      ready_seen = in_ready;
      valid_seen = out_valid;
      @(posedge clk);
      if (offered && ready_seen === 1'b1) begin
        beats_in++;
        beat++;
        idle = beats[beat] === INPUT_END ? 0 : int'(beats[beat][63:48]);
      end else if (!offered && idle > 0) begin
        idle--;
      end
      if (valid_seen === 1'b1 && out_ready === 1'b1) begin
        beats_out++;
      end
      cycle++;
      @(negedge clk);
    end

    // SUMMARY
    for (int port = 0; port < PORT_COUNT; port++) begin
      $display("XCHECK port %s unknown %0d first %0d", port_names[port], port_unknown[port], port_first[port]);
    end
    $display("XCHECK checked_cycles %0d unknown_control %0d unknown_data %0d beats_in %0d beats_out %0d",
             checked_cycles, unknown_control, unknown_data, beats_in, beats_out);
    if (unknown_control != 0 || unknown_data != 0) begin
      $fatal(1, "unknown outputs after reset");
    end
    $finish;
  end

endmodule
