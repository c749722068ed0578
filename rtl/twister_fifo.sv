// Shift-register FIFO whose head entry is a register.
module twister_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   pop_taken;

  assign pop_taken = pop & head_valid;
  assign head_data = entry[0];

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop_taken) begin
      count_next = count + 1'b1;
    end
    if (pop_taken && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // CLOCK GATE
  // The entries load only on a push or a pop, and none of them is reset.
  logic clk_entry;

  twister_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push | pop_taken),
    .test_enable (scan_en),
    .clk_gated   (clk_entry)
  );

  // ENTRIES
  // On a pop every entry moves one place toward the head, so a push lands one
  // place lower than it would without the pop.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic [WIDTH-1:0] behind;

    if (k < DEPTH - 1) begin : gen_behind
      assign behind = entry[k + 1];
    end else begin : gen_last
      assign behind = entry[k];
    end

    always_ff @(posedge clk_entry) begin
      if (pop_taken) begin
        if (push && k == int'(count) - 1) begin
          entry[k] <= push_data;
        end else begin
          entry[k] <= behind;
        end
      end else if (push && k == int'(count)) begin
        entry[k] <= push_data;
      end
    end
  end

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
      assert (!(push && count == COUNT_WIDTH'(DEPTH) && !pop_taken));
    end
  end

endmodule
