// Retirement descriptors of issued last updates, sent after their last write-back.
module twister_retire_queue
  import twister_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // LAYERS
  input  logic             push,
  input  logic [2:0]       push_chain,
  input  logic [15:0]      push_row,
  input  logic [2:0]       push_mask,        // bit k retires position row - 2 + k
  input  logic [2:0][5:0]  push_pages,       // page of position row - 2 + k
  input  logic             written,          // the oldest pushed layer has written back

  // DESCRIPTORS
  output logic             retire_valid,
  input  logic             retire_ready,
  output logic             retire_kind,
  output logic [2:0]       retire_chain,
  output logic [15:0]      retire_index,
  output logic [5:0]       retire_page,
  output logic             sent
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][2:0]       entry_chain;
  logic [DEPTH-1:0][2:0][15:0] entry_index;     // row - 2 + k
  logic [DEPTH-1:0][2:0]       entry_mask;
  logic [DEPTH-1:0][2:0][5:0]  entry_pages;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  count;
  logic [2:0]                  credit;           // pushed layers whose write-back is done

  logic [2:0]                  current_chain;
  logic [2:0][15:0]            current_index;   // positions row - 2 + k
  logic [2:0]                  current_mask;     // positions still to send
  logic [2:0][5:0]             current_pages;

  logic                        output_free;
  logic                        send_position;
  logic                        send_status;
  logic [1:0]                  position;

  assign output_free = !retire_valid || retire_ready;
  assign send_position = output_free && current_mask != 3'd0;
  assign send_status = output_free && current_mask == 3'd0 && credit != 3'd0;
  assign sent = retire_valid && retire_ready;

  always_comb begin
    position = 2'd2;
    if (current_mask[1])
      position = 2'd1;
    if (current_mask[0])
      position = 2'd0;
  end

  // QUEUE
  // Each entry has a clock gate of its own.
  for (genvar n = 0; n < DEPTH; n++) begin : entry
    logic             clk_entry;
    logic [2:0]       chain;
    logic [2:0][15:0] index;
    logic [2:0]       mask;
    logic [2:0][5:0]  pages;

    twister_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(n)),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      chain <= push_chain;
      for (int k = 0; k < 3; k++)
        index[k] <= push_row + 16'(k) - 16'd2;
      mask <= push_mask;
      pages <= push_pages;
    end

    assign entry_chain[n] = chain;
    assign entry_index[n] = index;
    assign entry_mask[n] = mask;
    assign entry_pages[n] = pages;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (send_status)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(push) - 3'(send_status);
      credit <= credit + 3'(written) - 3'(send_status);
    end
  end

  // DESCRIPTOR OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      current_mask <= 3'd0;
    end else if (send_position) begin
      retire_valid <= 1'b1;
      current_mask[position] <= 1'b0;
    end else if (send_status) begin
      retire_valid <= 1'b1;
      current_mask <= entry_mask[read_pointer];
    end else begin
      retire_valid <= retire_valid && !retire_ready;
    end
  end

  // The descriptor loads on either send, the current layer on a status send only.
  logic clk_descriptor;
  logic clk_current;

  twister_clock_gate u_clock_gate_descriptor (
    .clk         (clk),
    .enable      (send_position | send_status),
    .test_enable (scan_en),
    .clk_gated   (clk_descriptor)
  );

  twister_clock_gate u_clock_gate_current (
    .clk         (clk),
    .enable      (send_status),
    .test_enable (scan_en),
    .clk_gated   (clk_current)
  );

  always_ff @(posedge clk_descriptor) begin
    if (send_position) begin
      retire_kind <= 1'b1;
      retire_chain <= current_chain;
      retire_index <= current_index[position];
      retire_page <= current_pages[position];
    end else begin
      retire_kind <= 1'b0;
      retire_chain <= entry_chain[read_pointer];
      retire_index <= entry_index[read_pointer][2];
      retire_page <= 6'd0;
    end
  end

  always_ff @(posedge clk_current) begin
    current_chain <= entry_chain[read_pointer];
    current_index <= entry_index[read_pointer];
    current_pages <= entry_pages[read_pointer];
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
      assert (!push || count < 3'(DEPTH) || send_status)
        else $error("retire queue overflow");
      assert (!written || credit < count)
        else $error("write-back marker without a retiring layer");
    end
  end

endmodule
