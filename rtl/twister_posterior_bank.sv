// One posterior bank, two 64x256 macros side by side with their channel registers.
module twister_posterior_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,          // decoder read
  input  logic [5:0]   read_address,
  input  logic         writeback_valid,     // decoder write-back
  input  logic [5:0]   writeback_address,
  input  logic         writeback_early,     // a write-back command follows next cycle
  input  logic [447:0] writeback_word,      // one cycle ahead of the command
  input  logic         ingress_valid,
  input  logic [5:0]   ingress_address,
  input  logic [447:0] ingress_word,
  input  logic         egress_valid,
  input  logic [5:0]   egress_address,
  output logic [447:0] read_word            // zero unless read two cycles after the command
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [447:0] macro_data;
  logic [447:0] writeback_hold;
  logic         read_done;
  logic [255:0] read_low;
  logic [255:0] read_high;
  logic [511:0] write_full;
  logic         read_clear;
  logic         clk_hold;
  logic         clk_write;
  logic         clk_read;

  // CLOCK GATES
  // The three word registers clock only in the cycles that load them.
  twister_clock_gate u_clock_gate_hold (
    .clk         (clk),
    .enable      (writeback_early | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_hold)
  );

  twister_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (writeback_valid | ingress_valid | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_write)
  );

  twister_clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (read_done | read_clear | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_read)
  );

  // WRITE-BACK DATA (E23)
  always_ff @(posedge clk_hold)
    writeback_hold <= writeback_word;

  // MACRO COMMAND (E24)
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= read_valid | writeback_valid | ingress_valid | egress_valid;
      macro_write <= writeback_valid | ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid)
      macro_address <= writeback_address;
    else if (ingress_valid)
      macro_address <= ingress_address;
    else if (egress_valid)
      macro_address <= egress_address;
    else
      macro_address <= read_address;
  end

  always_ff @(posedge clk_write) begin
    if (ingress_valid)
      macro_data <= ingress_word;
    else
      macro_data <= writeback_hold;
  end

  // MACROS
  assign write_full = {64'd0, macro_data};

  twister_sram_64x256 u_sram_low (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (write_full[255:0]),
    .read_data    (read_low)
  );

  twister_sram_64x256 u_sram_high (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (write_full[511:256]),
    .read_data    (read_high)
  );

  // OUTPUT REGISTER (E1)
  // The word is cleared in the cycle after a read and in reset, so a pair's
  // bus is the OR of its two banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_done <= macro_enable & ~macro_write;
      read_clear <= read_done;
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_done && !reset)
      read_word <= {read_high[191:0], read_low};
    else
      read_word <= '0;
  end

  // ACCESS CHECKS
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

  // The read history below feeds only the assertions.
  logic [24:0]      read_history_valid;
  logic [24:0][5:0] read_history_address;
  logic [3:0]       access;

  assign access = {read_valid, writeback_valid, ingress_valid, egress_valid};

  always_ff @(posedge clk) begin
    if (reset)
      read_history_valid <= '0;
    else
      read_history_valid <= {read_history_valid[23:0], read_valid};
  end

  always_ff @(posedge clk)
    read_history_address <= {read_history_address[23:0], read_address};

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert ((access & (access - 4'd1)) == 4'd0)
        else $error("bank accessed twice in one cycle");
      assert (writeback_valid == read_history_valid[24])
        else $error("write-back not 25 cycles after its read");
      assert (!writeback_valid || writeback_address == read_history_address[24])
        else $error("write-back address differs from its read");
    end
  end

endmodule
