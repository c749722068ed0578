// Shared page free list with a find-first per class and the owner of each page.
module twister_free_list
  import twister_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // ALLOCATION
  input  logic       allocate,
  input  logic       allocate_class,     // position parity
  input  logic [2:0] allocate_chain,
  output logic [5:0] allocated_page,

  // RELEASE
  input  logic       release_valid,
  input  logic [5:0] release_page,
  output logic       released,            // one cycle after the release
  output logic [2:0] released_chain,

  output logic [5:0] free_count
);

  logic [EVEN_PAGES-1:0]       free_even;
  logic [ODD_PAGES-1:0]        free_odd;
  logic [PAGES-1:0][2:0]       owner;
  logic [4:0]                  first_even;
  logic [4:0]                  first_odd;
  logic                        release_pending;
  logic [5:0]                  release_held;

  // FIND FIRST
  always_comb begin
    first_even = 5'd0;
    for (int i = EVEN_PAGES - 1; i >= 0; i--)
      if (free_even[i])
        first_even = 5'(i);
  end

  always_comb begin
    first_odd = 5'd0;
    for (int i = ODD_PAGES - 1; i >= 0; i--)
      if (free_odd[i])
        first_odd = 5'(i);
  end

  assign allocated_page = allocate_class ? {1'b1, first_odd} : {1'b0, first_even};

  // RELEASE DELAY
  // A released page returns to the bitmap together with its owner's count.
  always_ff @(posedge clk) begin
    if (reset)
      release_pending <= 1'b0;
    else
      release_pending <= release_valid;
  end

  always_ff @(posedge clk)
    release_held <= release_page;

  assign released = release_pending;
  assign released_chain = owner[release_held[5] ? EVEN_PAGES + int'(release_held[4:0]) : int'(release_held[4:0])];

  // BITMAP
  // The bitmap changes only on an allocation or a release, and its gate is open during reset.
  logic clk_bitmap;

  twister_clock_gate u_clock_gate_bitmap (
    .clk         (clk),
    .enable      (allocate | release_pending | reset),
    .test_enable (scan_en),
    .clk_gated   (clk_bitmap)
  );

  always_ff @(posedge clk_bitmap) begin
    if (reset) begin
      free_even <= '1;
      free_odd <= '1;
    end else begin
      if (allocate && !allocate_class)
        free_even[first_even] <= 1'b0;
      if (allocate && allocate_class)
        free_odd[first_odd] <= 1'b0;
      if (release_pending && !release_held[5])
        free_even[release_held[4:0]] <= 1'b1;
      if (release_pending && release_held[5])
        free_odd[release_held[4:0]] <= 1'b1;
    end
  end

  // OWNERS
  // The owner is written a cycle after the allocation, long before the page
  // can come back.
  logic       owner_write;
  logic [5:0] owner_page;
  logic [2:0] owner_chain;

  always_ff @(posedge clk) begin
    if (reset)
      owner_write <= 1'b0;
    else
      owner_write <= allocate;
  end

  always_ff @(posedge clk) begin
    owner_page <= allocated_page;
    owner_chain <= allocate_chain;
  end

  logic clk_owner;

  twister_clock_gate u_clock_gate_owner (
    .clk         (clk),
    .enable      (owner_write),
    .test_enable (scan_en),
    .clk_gated   (clk_owner)
  );

  always_ff @(posedge clk_owner)
    owner[owner_page[5] ? EVEN_PAGES + int'(owner_page[4:0]) : int'(owner_page[4:0])] <= owner_chain;

  always_comb begin
    free_count = 6'd0;
    for (int i = 0; i < EVEN_PAGES; i++)
      free_count = free_count + 6'(free_even[i]);
    for (int i = 0; i < ODD_PAGES; i++)
      free_count = free_count + 6'(free_odd[i]);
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
      assert (!allocate || (allocate_class ? free_odd != '0 : free_even != '0))
        else $error("free list empty in the requested class");
      assert (!release_pending || !(release_held[5] ? free_odd[release_held[4:0]] : free_even[release_held[4:0]]))
        else $error("page released while free");
      assert (!release_valid || (release_page[5] ? release_page[4:0] < 5'(ODD_PAGES) : release_page[4:0] < 5'(EVEN_PAGES)))
        else $error("released page out of range");
    end
  end

endmodule
