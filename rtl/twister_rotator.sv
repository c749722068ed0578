// Circulant rotation of a word of 64 posteriors by a shift of 0 to 63.
module twister_rotator #(
  parameter bit INVERSE = 1'b0,      // 0: element i takes (i + s) mod 64, 1: element (i + s) mod 64 takes i
  parameter int STAGES = 1           // 1: six levels to one register, 2: three levels a register
) (
  input  logic         clk,
  input  logic [5:0]   shift,
  input  logic [447:0] word_in,
  output logic [447:0] word_out
);

  localparam int ELEMENTS = 64;
  localparam int WIDTH = 7;

  // One level moves every element by a fixed distance, so it is wiring and one mux.
  function automatic logic [447:0] rotate(input logic [447:0] word, input int distance);
    logic [447:0] moved;
    int source;
    for (int i = 0; i < ELEMENTS; i++) begin
      if (INVERSE)
        source = (i - distance + ELEMENTS) % ELEMENTS;
      else
        source = (i + distance) % ELEMENTS;
      moved[i*WIDTH +: WIDTH] = word[source*WIDTH +: WIDTH];
    end
    return moved;
  endfunction

  logic [447:0] moved1;
  logic [447:0] moved2;
  logic [447:0] moved4;
  logic [447:0] half_word;
  logic [5:3]   half_shift;
  logic [447:0] moved8;
  logic [447:0] moved16;
  logic [447:0] moved32;

  // LOW LEVELS
  assign moved1 = shift[0] ? rotate(word_in, 1) : word_in;
  assign moved2 = shift[1] ? rotate(moved1, 2) : moved1;
  assign moved4 = shift[2] ? rotate(moved2, 4) : moved2;

  // HIGH LEVELS
  if (STAGES == 1) begin : single
    assign half_word = moved4;
    assign half_shift = shift[5:3];
  end else begin : split
    always_ff @(posedge clk) begin
      half_word <= moved4;
      half_shift <= shift[5:3];
    end
  end

  assign moved8 = half_shift[3] ? rotate(half_word, 8) : half_word;
  assign moved16 = half_shift[4] ? rotate(moved8, 16) : moved8;
  assign moved32 = half_shift[5] ? rotate(moved16, 32) : moved16;

  // OUTPUT REGISTER
  always_ff @(posedge clk)
    word_out <= moved32;

endmodule
