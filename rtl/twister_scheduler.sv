// Chain scheduler: layer selection, issue, bank use and retirement.
module twister_scheduler
  import twister_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // INGRESS
  input  logic [CHAINS-1:0][CONFIG_BITS-1:0] shadow_config,
  output logic [CHAINS-1:0]                  chain_open,
  output logic [CHAINS-1:0]                  chain_active,
  input  logic                               position_start,
  input  logic [2:0]                         position_chain,
  input  logic                               end_of_chain,
  input  logic [2:0]                         end_chain,
  input  logic                               word_valid,
  output logic                               word_ready,
  input  logic [2:0]                         word_chain,
  input  logic [2:0]                         word_column,
  input  logic [WORD_BITS-1:0]               word_data,

  // ISSUE
  output logic                               issue_valid,
  output logic                               issue_zero,
  output logic                               issue_pair,
  output logic [5:0]                         issue_shift,
  output logic [3:0]                         issue_slot,
  output logic                               issue_first,
  output logic                               issue_final,
  output logic [1:0]                         issue_offset,
  output logic [5:0]                         issue_record,
  output logic                               issue_pass,

  // STAGING
  output logic                               stage_valid,
  output logic [5:0]                         stage_record,
  output logic                               stage_pass,
  input  logic                               stage_done,

  // BANKS
  output logic [3:0]                         bank_read_valid,
  output logic [1:0][5:0]                    pair_read_address,
  output logic [3:0]                         bank_writeback_valid,
  output logic [3:0]                         bank_writeback_early,
  output logic [1:0][5:0]                    pair_writeback_address,
  output logic [3:0]                         bank_ingress_valid,
  output logic [5:0]                         ingress_address,
  output logic [WORD_BITS-1:0]               ingress_word,
  output logic [3:0]                         bank_egress_valid,
  output logic [5:0]                         egress_address,

  // EGRESS
  output logic                               retire_valid,
  input  logic                               retire_ready,
  output logic                               retire_kind,
  output logic [2:0]                         retire_chain,
  output logic [15:0]                        retire_index,
  output logic [5:0]                         retire_page,
  input  logic [3:0]                         egress_room,
  input  logic                               egress_read_valid,
  output logic                               egress_read_ready,
  input  logic [5:0]                         egress_read_page,
  input  logic [1:0]                         egress_read_column,
  output logic                               egress_word_valid,
  output logic                               egress_word_pair,
  input  logic                               page_free_valid,
  input  logic [5:0]                         page_free
);

  // CYCLE PARITY
  logic parity;

  always_ff @(posedge clk) begin
    if (reset)
      parity <= 1'b0;
    else
      parity <= ~parity;
  end

  // CHAINS
  logic [CHAINS-1:0]                  chain_ready;
  logic [CHAINS-1:0]                  chain_fits;
  logic [CHAINS-1:0][2:0]             chain_needed;
  logic [CHAINS-1:0]                  chain_guard_open;
  logic [CHAINS-1:0][15:0]            chain_row;
  logic [CHAINS-1:0][2:0]             chain_lag;
  logic [CHAINS-1:0][1:0]             chain_row_low;
  logic [CHAINS-1:0][5:0]             chain_record;
  logic [CHAINS-1:0]                  chain_pass;
  logic [CHAINS-1:0]                  chain_row_last;
  logic [CHAINS-1:0][CONFIG_BITS-1:0] chain_config;
  logic [CHAINS-1:0][2:0][5:0]        chain_pages;
  logic [CHAINS-1:0][5:0]             chain_loading_page;
  logic [CHAINS-1:0]                  chain_position_parity;
  logic [CHAINS-1:0][3:0]             chain_held;
  logic [CHAINS-1:0]                  chain_selected;
  logic [CHAINS-1:0]                  chain_advance;
  logic [CHAINS-1:0]                  chain_started;
  logic [CHAINS-1:0]                  chain_loaded;
  logic [CHAINS-1:0]                  chain_released;

  logic [5:0]                         allocated_page;
  logic                               page_released;
  logic [2:0]                         released_chain;
  logic [5:0]                         free_count;
  logic [4:0]                         room_free;
  logic                               boundary_any;
  logic                               boundary_parity;

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    twister_chain #(
      .LANES (LANES),
      .CHAIN (c)
    ) u_chain (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .position_start  (position_start && position_chain == 3'(c)),
      .position_page   (allocated_page),
      .shadow_config   (shadow_config[c]),
      .end_of_chain    (end_of_chain && end_chain == 3'(c)),
      .position_loaded (chain_loaded[c]),
      .page_released   (chain_released[c]),
      .selected        (chain_selected[c]),
      .advance         (chain_advance[c]),
      .started         (chain_started[c]),
      .room            (room_free),
      .boundary_any    (boundary_any),
      .boundary_parity (boundary_parity),
      .ready           (chain_ready[c]),
      .fits            (chain_fits[c]),
      .needed          (chain_needed[c]),
      .guard_open      (chain_guard_open[c]),
      .row             (chain_row[c]),
      .lag             (chain_lag[c]),
      .row_low         (chain_row_low[c]),
      .record          (chain_record[c]),
      .pass            (chain_pass[c]),
      .row_last        (chain_row_last[c]),
      .working_config  (chain_config[c]),
      .layer_pages     (chain_pages[c]),
      .loading_page    (chain_loading_page[c]),
      .position_parity (chain_position_parity[c]),
      .held            (chain_held[c]),
      .open            (chain_open[c]),
      .active          (chain_active[c])
    );

    assign chain_released[c] = page_released && released_chain == 3'(c);
  end

  // FREE LIST
  twister_free_list u_free_list (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .allocate       (position_start),
    .allocate_class (chain_position_parity[position_chain]),
    .allocate_chain (position_chain),
    .allocated_page (allocated_page),
    .release_valid  (page_free_valid),
    .release_page   (page_free),
    .released       (page_released),
    .released_chain (released_chain),
    .free_count     (free_count)
  );

  // SELECTION
  // Round robin from the chain after the last one selected, preferring a
  // chain whose row parity fits the next boundary. The chains after the last
  // one are kept as a mask, so the choice is two priority picks and a merge.
  logic              preparing_first;        // header being captured
  logic              preparing_second;       // program being built
  logic              prepared;
  logic              start;
  logic              select_allowed;
  logic              select;
  logic [2:0]        select_chain;
  logic [CHAINS-1:0] after_last;
  logic [CHAINS-1:0] ready_fit;
  logic [CHAINS-1:0] fit_pick;
  logic [CHAINS-1:0] any_pick;
  logic [CHAINS-1:0] pick;

  function automatic logic [CHAINS-1:0] first_of(input logic [CHAINS-1:0] candidates);
    logic [CHAINS-1:0] first;
    first = '0;
    for (int c = CHAINS - 1; c >= 0; c--)
      if (candidates[c])
        first = CHAINS'(1) << c;
    return first;
  endfunction

  assign ready_fit = chain_ready & chain_fits;
  assign fit_pick = (ready_fit & after_last) != '0 ? first_of(ready_fit & after_last) : first_of(ready_fit);
  assign any_pick = (chain_ready & after_last) != '0 ? first_of(chain_ready & after_last) : first_of(chain_ready);
  assign pick = ready_fit != '0 ? fit_pick : any_pick;

  assign select_allowed = !preparing_first && !preparing_second && (!prepared || start);
  assign select = select_allowed && chain_ready != '0;
  assign chain_selected = select ? pick : '0;

  always_comb begin
    select_chain = 3'd0;
    for (int c = 0; c < CHAINS; c++)
      if (pick[c])
        select_chain = 3'(c);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '1;
    end else if (select) begin
      for (int c = 0; c < CHAINS; c++)
        after_last[c] <= c > int'(select_chain);
    end
  end

  // HEADER CAPTURE
  logic [2:0]             header_chain;
  logic [15:0]            header_row;
  logic [2:0]             header_lag;
  logic [1:0]             header_row_low;
  logic                   header_pass;
  logic                   header_row_last;
  logic                   header_first;
  logic                   header_final;
  logic                   header_retiring;
  logic [5:0]             header_record;
  logic [CONFIG_BITS-1:0] header_config;

  assign header_row = chain_row[header_chain];
  assign header_lag = chain_lag[header_chain];
  assign header_row_low = chain_row_low[header_chain];
  assign header_pass = chain_pass[header_chain];
  assign header_row_last = chain_row_last[header_chain];
  assign header_config = chain_config[header_chain];
  assign header_first = header_lag == 3'd0;
  assign header_final = header_lag == 3'd5;
  assign header_retiring = header_final && (LANES == 64 || header_pass);
  assign header_record = chain_record[header_chain];

  always_ff @(posedge clk) begin
    if (reset) begin
      preparing_first <= 1'b0;
      preparing_second <= 1'b0;
    end else begin
      preparing_first <= select;
      preparing_second <= preparing_first;
    end
  end

  always_ff @(posedge clk) begin
    if (select)
      header_chain <= select_chain;
  end

  // ADVANCE
  logic [CHAINS-1:0] header_select;

  always_ff @(posedge clk) begin
    if (reset)
      header_select <= '0;
    else
      header_select <= chain_selected;
  end

  assign chain_advance = header_select;

  // NEXT LAYER
  logic [2:0]             next_chain;
  logic [15:0]            next_row;
  logic                   next_first;
  logic                   next_final;
  logic                   next_retiring;
  logic                   next_pass;
  logic [1:0]             next_offset;
  logic [5:0]             next_record;
  logic [2:0]             next_retire_mask;
  logic [2:0]             next_zero;
  logic [2:0][5:0]        next_pages;
  logic [89:0]            next_shifts;

  // The next layer, the parity copies and the staging request load only in
  // the header cycle, the program only in the cycle after it.
  logic clk_prepare_first;
  logic clk_prepare_second;

  twister_clock_gate u_clock_gate_prepare_first (
    .clk         (clk),
    .enable      (preparing_first),
    .test_enable (scan_en),
    .clk_gated   (clk_prepare_first)
  );

  twister_clock_gate u_clock_gate_prepare_second (
    .clk         (clk),
    .enable      (preparing_second),
    .test_enable (scan_en),
    .clk_gated   (clk_prepare_second)
  );

  always_ff @(posedge clk_prepare_first) begin
    next_chain <= header_chain;
    next_row <= header_row;
    next_first <= header_first;
    next_final <= header_final;
    next_retiring <= header_retiring;
    next_pass <= header_pass;
    next_offset <= header_config[91:90];
    next_record <= header_record;
    next_retire_mask <= {header_row_last, header_row_last && header_row_low != 2'd0, header_row_low == 2'd2};
    next_zero <= {header_row_low != 2'd2, header_row_low == 2'd0, 1'b0};
    next_pages <= chain_pages[header_chain];
    next_shifts <= header_config[89:0];
  end

  // PROGRAM
  // Slot e touches coupling index e / 5. Its block column follows the
  // majority and minority lists of the row's parity.
  localparam logic [14:0][2:0] EVEN_COLUMNS = {3'd2, 3'd4, 3'd1, 3'd3, 3'd0, 3'd4, 3'd1, 3'd3, 3'd0, 3'd2, 3'd2, 3'd4, 3'd1, 3'd3, 3'd0};
  localparam logic [14:0][2:0] ODD_COLUMNS  = {3'd4, 3'd1, 3'd3, 3'd0, 3'd2, 3'd2, 3'd4, 3'd1, 3'd3, 3'd0, 3'd4, 3'd1, 3'd3, 3'd0, 3'd2};

  logic [SLOTS-1:0]       program_zero;
  logic [SLOTS-1:0][1:0]  program_bank;
  logic [SLOTS-1:0][5:0]  program_address;
  logic [SLOTS-1:0][5:0]  program_shift;
  logic [SLOTS-1:0]       program_parity;           // a copy of the row parity per slot

  always_ff @(posedge clk_prepare_first)
    program_parity <= {SLOTS{header_row[0]}};

  // Each slot maps both of its candidate columns and the row parity picks
  // one at the end, so the parity copies drive only the last multiplexer.
  always_ff @(posedge clk_prepare_second) begin
    for (int e = 0; e < SLOTS; e++) begin
      automatic int k = e / 5;
      automatic logic [2:0] even_column = EVEN_COLUMNS[e];
      automatic logic [2:0] odd_column = ODD_COLUMNS[e];
      automatic logic [1:0] even_bank = word_bank(next_pages[k], even_column);
      automatic logic [1:0] odd_bank = word_bank(next_pages[k], odd_column);
      automatic logic [5:0] even_address = word_address(next_pages[k], even_column);
      automatic logic [5:0] odd_address = word_address(next_pages[k], odd_column);
      automatic logic [5:0] even_shift = next_shifts[6 * (5 * k + int'(even_column)) +: 6];
      automatic logic [5:0] odd_shift = next_shifts[6 * (5 * k + int'(odd_column)) +: 6];
      program_zero[e] <= next_zero[k];
      program_bank[e] <= program_parity[e] ? odd_bank : even_bank;
      program_address[e] <= program_parity[e] ? odd_address : even_address;
      program_shift[e] <= program_parity[e] ? odd_shift : even_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      prepared <= 1'b0;
    else if (preparing_second)
      prepared <= 1'b1;
    else if (start)
      prepared <= 1'b0;
  end

  // STAGING
  // A layer's records are requested in the cycle after its selection. The
  // selection follows the previous layer's start, so the request reaches the
  // check store STAGE_FREE_CYCLES or more after that start, when the previous
  // records have left the buffer. The check store lowers stage_done only a
  // cycle after a request, so stage_done is ignored in that cycle and the next.
  logic stage_request;
  logic stage_recent;
  logic staged;
  logic stage_clear;

  assign stage_request = preparing_first && !header_first;
  assign stage_clear = stage_done && !stage_valid && !stage_recent;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_recent <= 1'b0;
      staged <= 1'b0;
    end else begin
      stage_valid <= stage_request;
      stage_recent <= stage_valid;
      if (stage_request)
        staged <= 1'b1;
      else if (start)
        staged <= 1'b0;
    end
  end

  always_ff @(posedge clk_prepare_first) begin
    stage_record <= header_record;
    stage_pass <= header_pass;
  end

  // BOUNDARY
  // The only decision at the boundary is this start. Slot 0 goes to the
  // banks in the same cycle, which has the parity of its row.
  logic                   running;
  logic [3:0]             slot_index;
  logic                   current_first;
  logic                   current_final;
  logic                   current_retiring;
  logic                   current_pass;
  logic                   current_row_parity;
  logic [1:0]             current_offset;
  logic [5:0]             current_record;
  logic [SLOTS-1:0]       current_zero;
  logic [SLOTS-1:0][1:0]  current_bank;
  logic [SLOTS-1:0][5:0]  current_address;
  logic [SLOTS-1:0][5:0]  current_shift;

  assign start = !running && prepared && parity == next_row[0] && chain_guard_open[next_chain]
                 && (next_first || (staged && stage_clear));

  for (genvar c = 0; c < CHAINS; c++) begin : chain_starts
    assign chain_started[c] = start && next_chain == 3'(c);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      slot_index <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      slot_index <= 4'd1;
    end else if (running) begin
      running <= slot_index != 4'(SLOTS - 1);
      slot_index <= slot_index + 4'd1;
    end
  end

  // The current layer follows the prepared one until it starts, so the
  // start itself loads none of these registers, and they clock only while
  // no layer runs.
  logic clk_current;

  twister_clock_gate u_clock_gate_current (
    .clk         (clk),
    .enable      (!running),
    .test_enable (scan_en),
    .clk_gated   (clk_current)
  );

  always_ff @(posedge clk_current) begin
    current_first <= next_first;
    current_final <= next_final;
    current_retiring <= next_retiring;
    current_pass <= next_pass;
    current_row_parity <= next_row[0];
    current_offset <= next_offset;
    current_record <= next_record;
    current_zero <= program_zero;
    current_bank <= program_bank;
    current_address <= program_address;
    current_shift <= program_shift;
  end

  // The next boundary fits the row parity opposite to the layer that will
  // then be running, because a layer is 15 cycles long.
  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_any <= 1'b1;
      boundary_parity <= 1'b0;
    end else begin
      boundary_any <= !prepared && !running && !start;
      boundary_parity <= prepared ? !next_row[0] : !current_row_parity;
    end
  end

  // SLOT
  logic        slot_valid;
  logic        slot_zero;
  logic [1:0]  slot_bank;
  logic [5:0]  slot_address;
  logic [5:0]  slot_shift;
  logic [3:0]  slot_number;
  logic        slot_first;
  logic        slot_final;
  logic        slot_pass;
  logic [1:0]  slot_offset;
  logic [5:0]  slot_record;
  logic        slot_marker;          // last slot of a retiring layer

  always_comb begin
    if (start) begin
      slot_valid = 1'b1;
      slot_zero = program_zero[0];
      slot_bank = program_bank[0];
      slot_address = program_address[0];
      slot_shift = program_shift[0];
      slot_number = 4'd0;
      slot_first = next_first;
      slot_final = next_final;
      slot_pass = next_pass;
      slot_offset = next_offset;
      slot_record = next_record;
      slot_marker = 1'b0;
    end else begin
      slot_valid = running;
      slot_zero = current_zero[slot_index];
      slot_bank = current_bank[slot_index];
      slot_address = current_address[slot_index];
      slot_shift = current_shift[slot_index];
      slot_number = slot_index;
      slot_first = current_first;
      slot_final = current_final;
      slot_pass = current_pass;
      slot_offset = current_offset;
      slot_record = current_record;
      slot_marker = running && current_retiring && slot_index == 4'(SLOTS - 1);
    end
  end

  // WRITE-BACK DELAY
  // Each slot's bank and address return after WRITE_LATENCY cycles as its
  // write-back. The same line is the scoreboard of words in flight.
  logic [WRITE_LATENCY-1:0]       delay_valid;
  logic [WRITE_LATENCY-1:0]       delay_marker;
  logic [WRITE_LATENCY-1:0][1:0]  delay_bank;
  logic [WRITE_LATENCY-1:0][5:0]  delay_address;
  logic                           read_now;
  logic                           writeback_now;
  logic [1:0]                     writeback_bank;

  assign read_now = slot_valid && !slot_zero;
  assign writeback_now = delay_valid[WRITE_LATENCY-1];
  assign writeback_bank = delay_bank[WRITE_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_marker <= '0;
    end else begin
      delay_valid <= {delay_valid[WRITE_LATENCY-2:0], read_now};
      delay_marker <= {delay_marker[WRITE_LATENCY-2:0], slot_marker};
    end
  end

  always_ff @(posedge clk) begin
    delay_bank <= {delay_bank[WRITE_LATENCY-2:0], slot_bank};
    delay_address <= {delay_address[WRITE_LATENCY-2:0], slot_address};
  end

  // INGRESS WORDS
  // A word is held from its acceptance until its grant. Its page is looked
  // up in the cycle after acceptance and mapped to bank and address in the next.
  logic        ingress_hold;
  logic        ingress_paged;
  logic        ingress_request;
  logic [2:0]  ingress_chain;
  logic [2:0]  ingress_column;
  logic [5:0]  ingress_page;
  logic [1:0]  ingress_bank;
  logic [5:0]  ingress_request_address;
  logic        ingress_grant;
  logic        ingress_accept;

  assign ingress_accept = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_hold <= 1'b0;
      ingress_paged <= 1'b0;
      ingress_request <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (ingress_accept)
        ingress_hold <= 1'b1;
      else if (ingress_grant)
        ingress_hold <= 1'b0;
      if (ingress_grant)
        ingress_paged <= 1'b0;
      else if (ingress_hold)
        ingress_paged <= 1'b1;
      if (ingress_grant)
        ingress_request <= 1'b0;
      else if (ingress_paged)
        ingress_request <= 1'b1;
      word_ready <= ingress_grant || (!ingress_hold && !ingress_accept);
    end
  end

  // The held word clocks only when a word is accepted.
  logic clk_ingress;

  twister_clock_gate u_clock_gate_ingress (
    .clk         (clk),
    .enable      (ingress_accept),
    .test_enable (scan_en),
    .clk_gated   (clk_ingress)
  );

  always_ff @(posedge clk_ingress) begin
    ingress_word <= word_data;
    ingress_chain <= word_chain;
    ingress_column <= word_column;
  end

  always_ff @(posedge clk) begin
    if (ingress_hold && !ingress_paged)
      ingress_page <= chain_loading_page[ingress_chain];
  end

  always_ff @(posedge clk) begin
    if (ingress_paged && !ingress_request) begin
      ingress_bank <= word_bank(ingress_page, ingress_column);
      ingress_request_address <= word_address(ingress_page, ingress_column);
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : chain_loads
    always_ff @(posedge clk) begin
      if (reset)
        chain_loaded[c] <= 1'b0;
      else
        chain_loaded[c] <= ingress_grant && ingress_column == 3'd4 && ingress_chain == 3'(c);
    end
  end

  // EGRESS READS
  logic        egress_hold;
  logic        egress_request;
  logic [5:0]  egress_page;
  logic [1:0]  egress_column;
  logic [1:0]  egress_bank;
  logic [5:0]  egress_request_address;
  logic        egress_grant;
  logic        egress_accept;
  logic [3:0]  egress_return;
  logic [3:0]  egress_return_pair;

  assign egress_accept = egress_read_valid && egress_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_hold <= 1'b0;
      egress_request <= 1'b0;
      egress_read_ready <= 1'b0;
    end else begin
      if (egress_accept)
        egress_hold <= 1'b1;
      else if (egress_grant)
        egress_hold <= 1'b0;
      if (egress_grant)
        egress_request <= 1'b0;
      else if (egress_hold)
        egress_request <= 1'b1;
      egress_read_ready <= egress_grant || (!egress_hold && !egress_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (egress_accept) begin
      egress_page <= egress_read_page;
      egress_column <= egress_read_column;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_hold && !egress_request) begin
      egress_bank <= word_bank(egress_page, {1'b0, egress_column});
      egress_request_address <= word_address(egress_page, {1'b0, egress_column});
    end
  end

  // The word reaches the read buses four cycles after its grant.
  always_ff @(posedge clk) begin
    if (reset)
      egress_return <= '0;
    else
      egress_return <= {egress_return[2:0], egress_grant};
  end

  always_ff @(posedge clk)
    egress_return_pair <= {egress_return_pair[2:0], egress_bank[1]};

  assign egress_word_valid = egress_return[3];
  assign egress_word_pair = egress_return_pair[3];

  // BANK ARBITRATION
  // The decoder read and the write-back own their banks. The ingress takes
  // any other bank, then the egress any bank left in a pair with no decoder read.
  logic [3:0] bank_busy;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_busy[b] = (read_now && slot_bank == 2'(b)) || (writeback_now && writeback_bank == 2'(b));
  end

  assign ingress_grant = ingress_request && !bank_busy[ingress_bank];
  assign egress_grant = egress_request && !bank_busy[egress_bank]
                        && !(ingress_grant && ingress_bank == egress_bank)
                        && !(read_now && slot_bank[1] == egress_bank[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_valid <= 4'd0;
      bank_writeback_valid <= 4'd0;
      bank_writeback_early <= 4'd0;
      bank_ingress_valid <= 4'd0;
      bank_egress_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_read_valid[b] <= read_now && slot_bank == 2'(b);
        bank_writeback_valid[b] <= writeback_now && writeback_bank == 2'(b);
        bank_writeback_early[b] <= delay_valid[WRITE_LATENCY-2] && delay_bank[WRITE_LATENCY-2] == 2'(b);
        bank_ingress_valid[b] <= ingress_grant && ingress_bank == 2'(b);
        bank_egress_valid[b] <= egress_grant && egress_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now)
      pair_read_address[slot_bank[1]] <= slot_address;
    if (writeback_now)
      pair_writeback_address[writeback_bank[1]] <= delay_address[WRITE_LATENCY-1];
    if (ingress_grant)
      ingress_address <= ingress_request_address;
    if (egress_grant)
      egress_address <= egress_request_address;
  end

  // ISSUE BUNDLE
  // One register stage matches the bank command registers, the next drives
  // the lanes in the cycle of the read edge.
  logic        early_valid;
  logic        early_zero;
  logic        early_pair;
  logic [5:0]  early_shift;
  logic [3:0]  early_slot;
  logic        early_first;
  logic        early_final;
  logic [1:0]  early_offset;
  logic [5:0]  early_record;
  logic        early_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
      early_zero <= 1'b0;
      early_pair <= 1'b0;
      early_shift <= 6'd0;
      early_slot <= 4'd0;
      early_first <= 1'b0;
      early_final <= 1'b0;
      early_offset <= 2'd0;
      early_record <= 6'd0;
      early_pass <= 1'b0;
      issue_valid <= 1'b0;
      issue_zero <= 1'b0;
      issue_pair <= 1'b0;
      issue_shift <= 6'd0;
      issue_slot <= 4'd0;
      issue_first <= 1'b0;
      issue_final <= 1'b0;
      issue_offset <= 2'd0;
      issue_record <= 6'd0;
      issue_pass <= 1'b0;
    end else begin
      early_valid <= slot_valid;
      early_zero <= slot_zero;
      early_pair <= parity;
      early_shift <= slot_shift;
      early_slot <= slot_number;
      early_first <= slot_first;
      early_final <= slot_final;
      early_offset <= slot_offset;
      early_record <= slot_record;
      early_pass <= slot_pass;
      issue_valid <= early_valid;
      issue_zero <= early_zero;
      issue_pair <= early_pair;
      issue_shift <= early_shift;
      issue_slot <= early_slot;
      issue_first <= early_first;
      issue_final <= early_final;
      issue_offset <= early_offset;
      issue_record <= early_record;
      issue_pass <= early_pass;
    end
  end

  // RETIREMENT
  logic retire_sent;

  // The push follows the start by a cycle, while the next layer's header
  // still holds the started one.
  logic retire_push;

  always_ff @(posedge clk) begin
    if (reset)
      retire_push <= 1'b0;
    else
      retire_push <= start && next_retiring;
  end

  twister_retire_queue u_retire_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (retire_push),
    .push_chain   (next_chain),
    .push_row     (next_row),
    .push_mask    (next_retire_mask),
    .push_pages   ({next_pages[0], next_pages[1], next_pages[2]}),
    .written      (delay_marker[WRITE_LATENCY-1]),
    .retire_valid (retire_valid),
    .retire_ready (retire_ready),
    .retire_kind  (retire_kind),
    .retire_chain (retire_chain),
    .retire_index (retire_index),
    .retire_page  (retire_page),
    .sent         (retire_sent)
  );

  // EGRESS ROOM
  // Room is reserved in the cycle after a layer is selected, before any
  // chain's readiness can use it again, and returned two cycles after each
  // descriptor is taken, by which time egress_room has counted it.
  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic [2:0] reserve_held;
  logic [1:0] sent_delay;

  logic [2:0] reserve_amount;

  always_comb begin
    reserve_amount = 3'd0;
    for (int c = 0; c < CHAINS; c++)
      reserve_amount = reserve_amount | (chain_selected[c] ? chain_needed[c] : 3'd0);
  end

  always_ff @(posedge clk) begin
    if (reset)
      reserve_held <= 3'd0;
    else
      reserve_held <= reserve_amount;
  end

  assign reserved_next = reserved + 5'(reserve_held) - 5'(sent_delay[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 5'd0;
      sent_delay <= 2'd0;
      room_free <= 5'd0;
    end else begin
      sent_delay <= {sent_delay[0], retire_sent};
      reserved <= reserved_next;
      room_free <= 5'(egress_room) > reserved_next ? 5'(egress_room) - reserved_next : 5'd0;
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

  logic [6:0] pages_held;
  logic [5:0] since_staged_start;

  always_ff @(posedge clk) begin
    if (reset)
      since_staged_start <= 6'd63;
    else if (start && !next_first)
      since_staged_start <= 6'd1;
    else if (since_staged_start != 6'd63)
      since_staged_start <= since_staged_start + 6'd1;
  end

  always_comb begin
    pages_held = 7'(free_count);
    for (int c = 0; c < CHAINS; c++)
      pages_held = pages_held + 7'(chain_held[c]);
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (pages_held == 7'(PAGES))
        else $error("free list and page tables do not account for every page");
      assert (!read_now || slot_bank[1] == parity)
        else $error("read outside its pair's parity");
      assert (!writeback_now || writeback_bank[1] != parity)
        else $error("write-back in the pair being read");
      assert (reserved <= 5'd16)
        else $error("egress room over-reserved");
      assert (!stage_valid || since_staged_start >= 6'(STAGE_FREE_CYCLES))
        else $error("staging request while the buffer holds the previous records");
      for (int i = 0; i < WRITE_LATENCY; i++) begin
        assert (!(read_now && delay_valid[i] && delay_bank[i] == slot_bank && delay_address[i] == slot_address))
          else $error("read of a word whose write-back is in flight");
        assert (!(egress_grant && delay_valid[i] && delay_bank[i] == egress_bank && delay_address[i] == egress_request_address))
          else $error("egress read of a word whose write-back is in flight");
        assert (!(ingress_grant && delay_valid[i] && delay_bank[i] == ingress_bank && delay_address[i] == ingress_request_address))
          else $error("ingress write over a word whose write-back is in flight");
      end
    end
  end

endmodule
