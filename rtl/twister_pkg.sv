// Shared constants and the page-to-word mapping of the decoder.
package twister_pkg;

  // ENGINE
  localparam int CHAINS = 6;
  localparam int SLOTS = 15;                 // circulants per layer
  localparam int WRITE_LATENCY = 25;         // read edge to write edge of a word
  localparam int GUARD_CYCLES = 40;          // between two layer starts of one chain
  localparam int WORD_BITS = 448;
  localparam int POSTERIOR_BITS = 7;
  localparam int SHIFT_BITS = 6;
  localparam int CONFIG_BITS = 92;           // offset and 15 shifts

  // PAGES
  localparam int CHAIN_PAGES = 8;            // quota, also the page table depth
  localparam int EVEN_PAGES = 26;
  localparam int ODD_PAGES = 25;
  localparam int PAGES = EVEN_PAGES + ODD_PAGES;

  // CHECK STORE
  localparam int STAGE_FREE_CYCLES = 2;      // from a staged layer's start until its buffer takes a request

  // PAGE MAPPING
  // A page is {class, index}. The pair word index runs 0..127 over both banks of
  // a pair, and its lowest bit picks the bank within the pair.

  function automatic logic word_pair(input logic [5:0] page, input logic [2:0] column);
    if (page[5])
      return column >= 3'd2;
    return column >= 3'd3;
  endfunction

  function automatic logic [6:0] word_index(input logic [5:0] page, input logic [2:0] column);
    logic [6:0] index;
    logic [6:0] double;
    logic [6:0] triple;
    index = {2'b00, page[4:0]};
    double = index << 1;
    triple = double + index;
    if (!page[5] && column <= 3'd2)
      return triple + 7'(column);
    if (!page[5])
      return double + 7'(column - 3'd3);
    if (column <= 3'd1)
      return 7'd78 + double + 7'(column);
    return 7'd52 + triple + 7'(column - 3'd2);
  endfunction

  // Bank number {pair, upper} of a word
  function automatic logic [1:0] word_bank(input logic [5:0] page, input logic [2:0] column);
    logic [6:0] index;
    index = word_index(page, column);
    return {word_pair(page, column), index[0]};
  endfunction

  function automatic logic [5:0] word_address(input logic [5:0] page, input logic [2:0] column);
    logic [6:0] index;
    index = word_index(page, column);
    return index[6:1];
  endfunction

endpackage
