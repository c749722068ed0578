// Shift-register FIFO whose head entry is a register.
module twister_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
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

    always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && count == COUNT_WIDTH'(DEPTH) && !pop_taken));
    end
  end

endmodule
