// Block state, page table and next layer of one chain.
module twister_chain
  import twister_pkg::*;
#(
  parameter int LANES = 64,
  parameter int CHAIN = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // INGRESS EVENTS
  input  logic                   position_start,
  input  logic [5:0]             position_page,
  input  logic [CONFIG_BITS-1:0] shadow_config,
  input  logic                   end_of_chain,
  input  logic                   position_loaded,     // column 4 of the loading position written
  input  logic                   page_released,

  // SCHEDULER EVENTS
  input  logic                   selected,
  input  logic                   advance,             // cycle after selection
  input  logic                   started,
  input  logic [4:0]             room,                // egress descriptors not reserved
  input  logic                   boundary_any,        // engine idle, every row parity fits
  input  logic                   boundary_parity,     // row parity that fits the next boundary

  // READINESS
  output logic                   ready,
  output logic                   fits,
  output logic [2:0]             needed,
  output logic                   guard_open,

  // NEXT LAYER
  output logic [15:0]            row,
  output logic [2:0]             lag,                 // sweep minus row
  output logic [1:0]             row_low,             // row saturated at 2
  output logic [5:0]             record,              // check-store slot of the row
  output logic                   pass,
  output logic                   row_last,
  output logic [CONFIG_BITS-1:0] working_config,
  output logic [2:0][5:0]        layer_pages,         // page of position row - k
  output logic [5:0]             loading_page,
  output logic                   position_parity,

  // OCCUPANCY
  output logic [3:0]             held,
  output logic                   open,
  output logic                   active
);

  localparam logic [1:0] BLOCK_IDLE = 2'd0;
  localparam logic [1:0] BLOCK_LOADING = 2'd1;
  localparam logic [1:0] BLOCK_FLUSHING = 2'd2;

  logic [1:0]       block_state;
  logic [15:0]      next_position;
  logic [15:0]      loaded_count;
  logic [15:0]      last_position;
  logic [15:0]      newest_position;                 // next_position - 1
  logic [2:0]       sweep_low;                       // sweep saturated at 6
  logic [2:0]       row_mod6;
  logic             done;
  logic             pending;
  logic [5:0]       since_last;                      // cycles since the last layer start
  logic [7:0][5:0]  page_table;

  logic             ended;
  logic             final_update;
  logic [2:0]       retire_count;
  logic [2:0]       needed_now;
  logic             row_past_end;
  logic             skip;
  logic             skip_seen;
  logic             finish;
  logic [1:0]       block_next;
  logic [3:0]       held_next;
  logic [5:0]       since_last_next;
  logic             guard_soon;

  logic [15:0]      row_step;                        // row + 1
  logic [15:0]      sweep_first_row;                 // sweep minus 4, first row of the next sweep
  logic [2:0]       sweep_first_mod6;
  logic             sweep_end;
  logic             sweep_full;
  logic [15:0]      sweep_row;
  logic [2:0]       sweep_lag;
  logic [1:0]       sweep_row_low;
  logic [2:0]       sweep_row_mod6;
  logic [2:0]       sweep_next_low;
  logic             new_sweep;

  // DERIVED STATE
  assign ended = block_state == BLOCK_FLUSHING;
  assign final_update = lag == 3'd5 && (LANES == 64 || pass);
  assign row_past_end = ended && row == next_position;
  assign finish = ended && done && held == 4'd0;
  assign position_parity = next_position[0];
  assign record = 6'(6 * CHAIN) + 6'(row_mod6);

  // REGISTERED COMPARES
  // The row compares and row_step lag the state by one cycle. That never
  // matters, since a row moves at most once in two cycles, and a stale skip
  // is cleared.
  assign skip = skip_seen && !advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_last <= 1'b0;
      skip_seen <= 1'b0;
    end else begin
      row_last <= ended && row == last_position;
      skip_seen <= row_past_end && !advance && !skip && !finish;
    end
  end

  always_comb begin
    retire_count = 3'd0;
    if (row_low == 2'd2)
      retire_count = 3'd1;
    if (row_last)
      retire_count = retire_count + 3'(row_low != 2'd0) + 3'd1;
  end

  assign needed_now = final_update ? retire_count + 3'd1 : 3'd0;

  // PAGE LOOKUPS
  assign loading_page = page_table[loaded_count[2:0]];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      layer_pages[k] <= page_table[3'(row[2:0] - 3'(k))];
  end

  // NEXT SWEEP
  // A sweep t covers rows max(0, t - 5) to min(t, T), and t = row + lag. The
  // next sweep's first row t - 4 is kept as a count of its own.
  assign sweep_end = lag == 3'd0 || row_last;
  assign sweep_full = sweep_low >= 3'd4;
  assign sweep_row = sweep_full ? sweep_first_row : 16'd0;
  assign sweep_row_mod6 = sweep_full ? sweep_first_mod6 : 3'd0;
  assign sweep_lag = sweep_full ? 3'd5 : sweep_low + 3'd1;
  assign sweep_next_low = sweep_low == 3'd6 ? 3'd6 : sweep_low + 3'd1;
  assign new_sweep = (advance && !(LANES == 32 && !pass) && sweep_end) || skip;

  always_comb begin
    case (sweep_low)
      3'd5: sweep_row_low = 2'd1;
      3'd6: sweep_row_low = 2'd2;
      default: sweep_row_low = 2'd0;
    endcase
  end

  always_ff @(posedge clk)
    row_step <= row + 16'd1;

  // The layer sequence and the sweep count move only on these events, and
  // the gate is open during reset.
  logic clk_layer;

  twister_clock_gate u_clock_gate_layer (
    .clk         (clk),
    .enable      (reset | finish | advance | skip),
    .test_enable (scan_en),
    .clk_gated   (clk_layer)
  );

  always_ff @(posedge clk_layer) begin
    if (reset || finish) begin
      sweep_first_row <= 16'hfffc;
      sweep_first_mod6 <= 3'd2;
    end else if (new_sweep) begin
      sweep_first_row <= sweep_first_row + 16'd1;
      sweep_first_mod6 <= sweep_first_mod6 == 3'd5 ? 3'd0 : sweep_first_mod6 + 3'd1;
    end
  end

  // BLOCK STATE
  always_comb begin
    block_next = block_state;
    if (position_start && block_state == BLOCK_IDLE)
      block_next = BLOCK_LOADING;
    if (end_of_chain)
      block_next = BLOCK_FLUSHING;
    if (finish)
      block_next = BLOCK_IDLE;
  end

  assign held_next = held + 4'(position_start) - 4'(page_released);

  always_ff @(posedge clk) begin
    if (reset) begin
      block_state <= BLOCK_IDLE;
      held <= 4'd0;
      open <= 1'b0;
      active <= 1'b0;
    end else begin
      block_state <= block_next;
      held <= held_next;
      open <= block_next != BLOCK_FLUSHING && held_next != 4'(CHAIN_PAGES);
      active <= block_next == BLOCK_LOADING;
    end
  end

  // WORKING CONFIGURATION
  logic clk_config;

  twister_clock_gate u_clock_gate_config (
    .clk         (clk),
    .enable      (position_start && block_state == BLOCK_IDLE),
    .test_enable (scan_en),
    .clk_gated   (clk_config)
  );

  always_ff @(posedge clk_config)
    working_config <= shadow_config;

  // POSITIONS
  // The page table and the position counts move only on ingress events, and
  // the gate is open during reset.
  logic clk_position;

  twister_clock_gate u_clock_gate_position (
    .clk         (clk),
    .enable      (reset | finish | position_start | position_loaded | end_of_chain),
    .test_enable (scan_en),
    .clk_gated   (clk_position)
  );

  always_ff @(posedge clk_position) begin
    if (position_start)
      page_table[next_position[2:0]] <= position_page;
  end

  always_ff @(posedge clk_position) begin
    if (reset || finish) begin
      next_position <= 16'd0;
      loaded_count <= 16'd0;
    end else begin
      if (position_start)
        next_position <= next_position + 16'd1;
      if (position_loaded)
        loaded_count <= loaded_count + 16'd1;
    end
  end

  always_ff @(posedge clk_position) begin
    if (position_start)
      newest_position <= next_position;
  end

  always_ff @(posedge clk_position) begin
    if (end_of_chain)
      last_position <= newest_position;
  end

  // LAYER SEQUENCE
  // The selected layer's state stays in place for the prepare cycle and moves
  // on with advance. A candidate row past the end of the chain skips to the
  // next sweep.
  always_ff @(posedge clk_layer) begin
    if (reset || finish) begin
      row <= 16'd0;
      lag <= 3'd0;
      row_low <= 2'd0;
      row_mod6 <= 3'd0;
      sweep_low <= 3'd0;
      pass <= 1'b0;
      done <= 1'b0;
    end else if (advance && LANES == 32 && !pass) begin
      pass <= 1'b1;
    end else if (advance) begin
      pass <= 1'b0;
      if (final_update && row_last)
        done <= 1'b1;
      if (sweep_end) begin
        row <= sweep_row;
        lag <= sweep_lag;
        row_low <= sweep_row_low;
        row_mod6 <= sweep_row_mod6;
        sweep_low <= sweep_next_low;
      end else begin
        row <= row_step;
        lag <= lag - 3'd1;
        row_low <= row_low == 2'd2 ? 2'd2 : row_low + 2'd1;
        row_mod6 <= row_mod6 == 3'd5 ? 3'd0 : row_mod6 + 3'd1;
      end
    end else if (skip) begin
      row <= sweep_row;
      lag <= sweep_lag;
      row_low <= sweep_row_low;
      row_mod6 <= sweep_row_mod6;
      sweep_low <= sweep_next_low;
    end
  end

  // LAYER HISTORY
  assign since_last_next = started ? 6'd1 : (since_last == 6'd63 ? 6'd63 : since_last + 6'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      since_last <= 6'd63;
      guard_open <= 1'b1;
    end else begin
      if (selected)
        pending <= 1'b1;
      else if (started)
        pending <= 1'b0;
      since_last <= since_last_next;
      guard_open <= since_last_next >= 6'(GUARD_CYCLES);
    end
  end

  // READINESS
  // The guard is judged one layer ahead here and exactly at the boundary. A
  // row updated twice in a row needs no rule here, because the check store
  // holds a staging read of a record slot until its previous write is done.
  assign guard_soon = since_last >= 6'(GUARD_CYCLES - SLOTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      fits <= 1'b0;
      needed <= 3'd0;
    end else begin
      ready <= block_state != BLOCK_IDLE && !done && !pending && !row_past_end
               && loaded_count != row && guard_soon && 5'(needed_now) <= room;
      fits <= boundary_any || row[0] == boundary_parity;
      needed <= needed_now;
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
      assert (!position_start || open)
        else $error("position start for a chain that is not open");
      assert (!end_of_chain || block_state == BLOCK_LOADING)
        else $error("end of chain without a loading block");
      assert (!started || since_last >= 6'(GUARD_CYCLES))
        else $error("layer started inside the hazard guard");
      assert (!page_released || held != 4'd0)
        else $error("page released by a chain that holds none");
    end
  end

endmodule
