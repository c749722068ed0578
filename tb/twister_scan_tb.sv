// Scan shift testbench that pushes known patterns through every chain of the stitched netlist.
module twister_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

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
  int chain_count;
  int pattern_cycles;
  int lengths [CHAINS];
  int inverted [CHAINS];
  int longest;

  // RESULTS
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // PATTERN
  // A one walks across the eight scan inputs, then a zero, then each chain takes its own pseudo-random run,
  // so a chain that is swapped with another, cut, or off by any number of flops mismatches.
  logic [15:0] random_state [CHAINS];
  logic stimulus [CHAINS][];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic build_patterns();
    int quarter;
    quarter = pattern_cycles / 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stimulus[chain] = new[pattern_cycles];
      random_state[chain] = 16'h1 + 16'(chain * 4099);
      for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
        if (cycle < quarter) begin
          stimulus[chain][cycle] = (cycle % CHAINS) == chain;
        end else if (cycle < 2 * quarter) begin
          stimulus[chain][cycle] = (cycle % CHAINS) != chain;
        end else begin
          random_state[chain] = lfsr_step(random_state[chain]);
          stimulus[chain][cycle] = random_state[chain][0];
        end
      end
    end
  endtask

  // SETTINGS FROM THE SCRIPT
  task automatic read_settings();
    chain_count = CHAINS;
    pattern_cycles = 256;
    void'($value$plusargs("chains=%d", chain_count));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      inverted[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) && chain < chain_count) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), inverted[chain]));
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled in the low phase, a whole half period away from the rising edge.
  // Output cycle k shows the bit that entered the chain in cycle k minus the chain's length.
  initial begin
    int total;
    int source;
    logic expected;
    read_settings();
    build_patterns();
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    out_ready = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_chain = '0;
    in_type = '0;
    in_last = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    total = longest + pattern_cycles;

    for (int cycle = 0; cycle < total; cycle++) begin
      // Functional inputs toggle at random to show that the scan enable keeps them out of the chains.
      rst_n = 1'($urandom);
      in_valid = 1'($urandom);
      in_data = {8'($urandom), 32'($urandom)};
      in_chain = 3'($urandom);
      in_type = 2'($urandom);
      in_last = 1'($urandom);
      out_ready = 1'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_cycles ? stimulus[chain][cycle] : 1'($urandom);
      end
      #(HALF_PERIOD_NS);

      for (int chain = 0; chain < chain_count; chain++) begin
        source = cycle - lengths[chain];
        if (source >= 0 && source < pattern_cycles) begin
          expected = stimulus[chain][source] ^ 1'(inverted[chain]);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = source;
            end
            mismatches[chain]++;
          end
        end
      end
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

    // REPORT
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("CHAIN %0d length %0d first %0d mismatches %0d", chain, lengths[chain], first_mismatch[chain], mismatches[chain]);
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] != 0) begin
        $fatal(1, "chain %0d shifts wrongly", chain);
      end
    end
    $finish;
  end

endmodule
