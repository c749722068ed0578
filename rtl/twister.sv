// Twister-LDPC window decoder engine for six interleaved code-block chains.
module twister
  import twister_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic [2:0]  in_chain,
  input  logic [1:0]  in_type,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic [2:0]  out_chain,
  output logic        out_type,
  output logic        out_last
);

  // SCAN
  // The chains are stitched after placement, which drives scan_out.
  assign scan_out = 8'd0;

  // RESET
  logic reset_centre;
  logic reset_west_lanes;
  logic reset_east_lanes;
  logic reset_west_channel;
  logic reset_east_channel;
  logic reset_check_store;
  logic ingress_enable;
  logic ingress_admit;
  logic egress_enable;

  twister_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_centre       (reset_centre),
    .reset_west_lanes   (reset_west_lanes),
    .reset_east_lanes   (reset_east_lanes),
    .reset_west_channel (reset_west_channel),
    .reset_east_channel (reset_east_channel),
    .reset_check_store  (reset_check_store),
    .ingress_enable     (ingress_enable),
    .ingress_admit      (ingress_admit),
    .egress_enable      (egress_enable)
  );

  // INGRESS
  logic [CHAINS-1:0][CONFIG_BITS-1:0] shadow_config;
  logic [CHAINS-1:0]                  configured;
  logic [CHAINS-1:0]                  chain_open;
  logic [CHAINS-1:0]                  chain_active;
  logic                               position_start;
  logic [2:0]                         position_chain;
  logic                               end_of_chain;
  logic [2:0]                         end_chain;
  logic                               word_valid;
  logic                               word_ready;
  logic [2:0]                         word_chain;
  logic [2:0]                         word_column;
  logic [WORD_BITS-1:0]               word_data;
  logic                               error_valid;
  logic                               error_ready;
  logic [2:0]                         error_chain;
  logic [7:0]                         error_code;
  logic [15:0]                        error_index;

  twister_ingress u_ingress (
    .clk            (clk),
    .reset          (reset_centre),
    .scan_en        (scan_en),
    .port_enable    (ingress_enable),
    .port_admit     (ingress_admit),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_chain       (in_chain),
    .in_type        (in_type),
    .in_last        (in_last),
    .shadow_config  (shadow_config),
    .configured     (configured),
    .chain_open     (chain_open),
    .chain_active   (chain_active),
    .position_start (position_start),
    .position_chain (position_chain),
    .end_of_chain   (end_of_chain),
    .end_chain      (end_chain),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_chain     (word_chain),
    .word_column    (word_column),
    .word_data      (word_data),
    .error_valid    (error_valid),
    .error_ready    (error_ready),
    .error_chain    (error_chain),
    .error_code     (error_code),
    .error_index    (error_index)
  );

  // SCHEDULER
  logic                   issue_valid;
  logic                   issue_zero;
  logic                   issue_pair;
  logic [5:0]             issue_shift;
  logic [3:0]             issue_slot;
  logic                   issue_first;
  logic                   issue_final;
  logic [1:0]             issue_offset;
  logic [5:0]             issue_record;
  logic                   issue_pass;
  logic                   stage_valid;
  logic [5:0]             stage_record;
  logic                   stage_pass;
  logic                   stage_done;
  logic [3:0]             bank_read_valid;
  logic [1:0][5:0]        pair_read_address;
  logic [3:0]             bank_writeback_valid;
  logic [3:0]             bank_writeback_early;
  logic [1:0][5:0]        pair_writeback_address;
  logic [3:0]             bank_ingress_valid;
  logic [5:0]             ingress_address;
  logic [WORD_BITS-1:0]   ingress_word;
  logic [3:0]             bank_egress_valid;
  logic [5:0]             egress_address;
  logic                   retire_valid;
  logic                   retire_ready;
  logic                   retire_kind;
  logic [2:0]             retire_chain;
  logic [15:0]            retire_index;
  logic [5:0]             retire_page;
  logic [3:0]             egress_room;
  logic                   egress_read_valid;
  logic                   egress_read_ready;
  logic [5:0]             egress_read_page;
  logic [1:0]             egress_read_column;
  logic                   egress_word_valid;
  logic                   egress_word_pair;
  logic                   page_free_valid;
  logic [5:0]             page_free;

  twister_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                    (clk),
    .reset                  (reset_centre),
    .scan_en                (scan_en),
    .shadow_config          (shadow_config),
    .chain_open             (chain_open),
    .chain_active           (chain_active),
    .position_start         (position_start),
    .position_chain         (position_chain),
    .end_of_chain           (end_of_chain),
    .end_chain              (end_chain),
    .word_valid             (word_valid),
    .word_ready             (word_ready),
    .word_chain             (word_chain),
    .word_column            (word_column),
    .word_data              (word_data),
    .issue_valid            (issue_valid),
    .issue_zero             (issue_zero),
    .issue_pair             (issue_pair),
    .issue_shift            (issue_shift),
    .issue_slot             (issue_slot),
    .issue_first            (issue_first),
    .issue_final            (issue_final),
    .issue_offset           (issue_offset),
    .issue_record           (issue_record),
    .issue_pass             (issue_pass),
    .stage_valid            (stage_valid),
    .stage_record           (stage_record),
    .stage_pass             (stage_pass),
    .stage_done             (stage_done),
    .bank_read_valid        (bank_read_valid),
    .pair_read_address      (pair_read_address),
    .bank_writeback_valid   (bank_writeback_valid),
    .bank_writeback_early   (bank_writeback_early),
    .pair_writeback_address (pair_writeback_address),
    .bank_ingress_valid     (bank_ingress_valid),
    .ingress_address        (ingress_address),
    .ingress_word           (ingress_word),
    .bank_egress_valid      (bank_egress_valid),
    .egress_address         (egress_address),
    .retire_valid           (retire_valid),
    .retire_ready           (retire_ready),
    .retire_kind            (retire_kind),
    .retire_chain           (retire_chain),
    .retire_index           (retire_index),
    .retire_page            (retire_page),
    .egress_room            (egress_room),
    .egress_read_valid      (egress_read_valid),
    .egress_read_ready      (egress_read_ready),
    .egress_read_page       (egress_read_page),
    .egress_read_column     (egress_read_column),
    .egress_word_valid      (egress_word_valid),
    .egress_word_pair       (egress_word_pair),
    .page_free_valid        (page_free_valid),
    .page_free              (page_free)
  );

  // POSTERIOR BANKS
  // Pair P0 (banks 0 and 1) sits at the west end and P1 at the east end.
  logic [3:0][WORD_BITS-1:0] bank_word;
  logic [WORD_BITS-1:0]      read_word_p0;
  logic [WORD_BITS-1:0]      read_word_p1;
  logic [WORD_BITS-1:0]      write_word;

  twister_posterior_bank u_bank_0 (
    .clk               (clk),
    .reset             (reset_west_channel),
    .scan_en           (scan_en),
    .read_valid        (bank_read_valid[0]),
    .read_address      (pair_read_address[0]),
    .writeback_valid   (bank_writeback_valid[0]),
    .writeback_address (pair_writeback_address[0]),
    .writeback_early   (bank_writeback_early[0]),
    .writeback_word    (write_word),
    .ingress_valid     (bank_ingress_valid[0]),
    .ingress_address   (ingress_address),
    .ingress_word      (ingress_word),
    .egress_valid      (bank_egress_valid[0]),
    .egress_address    (egress_address),
    .read_word         (bank_word[0])
  );

  twister_posterior_bank u_bank_1 (
    .clk               (clk),
    .reset             (reset_west_channel),
    .scan_en           (scan_en),
    .read_valid        (bank_read_valid[1]),
    .read_address      (pair_read_address[0]),
    .writeback_valid   (bank_writeback_valid[1]),
    .writeback_address (pair_writeback_address[0]),
    .writeback_early   (bank_writeback_early[1]),
    .writeback_word    (write_word),
    .ingress_valid     (bank_ingress_valid[1]),
    .ingress_address   (ingress_address),
    .ingress_word      (ingress_word),
    .egress_valid      (bank_egress_valid[1]),
    .egress_address    (egress_address),
    .read_word         (bank_word[1])
  );

  twister_posterior_bank u_bank_2 (
    .clk               (clk),
    .reset             (reset_east_channel),
    .scan_en           (scan_en),
    .read_valid        (bank_read_valid[2]),
    .read_address      (pair_read_address[1]),
    .writeback_valid   (bank_writeback_valid[2]),
    .writeback_address (pair_writeback_address[1]),
    .writeback_early   (bank_writeback_early[2]),
    .writeback_word    (write_word),
    .ingress_valid     (bank_ingress_valid[2]),
    .ingress_address   (ingress_address),
    .ingress_word      (ingress_word),
    .egress_valid      (bank_egress_valid[2]),
    .egress_address    (egress_address),
    .read_word         (bank_word[2])
  );

  twister_posterior_bank u_bank_3 (
    .clk               (clk),
    .reset             (reset_east_channel),
    .scan_en           (scan_en),
    .read_valid        (bank_read_valid[3]),
    .read_address      (pair_read_address[1]),
    .writeback_valid   (bank_writeback_valid[3]),
    .writeback_address (pair_writeback_address[1]),
    .writeback_early   (bank_writeback_early[3]),
    .writeback_word    (write_word),
    .ingress_valid     (bank_ingress_valid[3]),
    .ingress_address   (ingress_address),
    .ingress_word      (ingress_word),
    .egress_valid      (bank_egress_valid[3]),
    .egress_address    (egress_address),
    .read_word         (bank_word[3])
  );

  // An unread bank drives zeros, so each pair's bus is the OR of its banks.
  assign read_word_p0 = bank_word[0] | bank_word[1];
  assign read_word_p1 = bank_word[2] | bank_word[3];

  // DATAPATH
  logic       count_valid;
  logic [6:0] count_value;

  twister_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk          (clk),
    .reset        (reset_centre),
    .reset_west   (reset_west_lanes),
    .reset_east   (reset_east_lanes),
    .reset_store  (reset_check_store),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_zero   (issue_zero),
    .issue_pair   (issue_pair),
    .issue_shift  (issue_shift),
    .issue_slot   (issue_slot),
    .issue_first  (issue_first),
    .issue_final  (issue_final),
    .issue_offset (issue_offset),
    .issue_record (issue_record),
    .issue_pass   (issue_pass),
    .read_word_p0 (read_word_p0),
    .read_word_p1 (read_word_p1),
    .write_word   (write_word),
    .stage_valid  (stage_valid),
    .stage_record (stage_record),
    .stage_pass   (stage_pass),
    .stage_done   (stage_done),
    .count_valid  (count_valid),
    .count_value  (count_value)
  );

  // EGRESS
  twister_egress u_egress (
    .clk                (clk),
    .reset              (reset_centre),
    .scan_en            (scan_en),
    .port_enable        (egress_enable),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_chain          (out_chain),
    .out_type           (out_type),
    .out_last           (out_last),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_kind        (retire_kind),
    .retire_chain       (retire_chain),
    .retire_index       (retire_index),
    .retire_page        (retire_page),
    .egress_room        (egress_room),
    .count_valid        (count_valid),
    .count_value        (count_value),
    .egress_read_valid  (egress_read_valid),
    .egress_read_ready  (egress_read_ready),
    .egress_read_page   (egress_read_page),
    .egress_read_column (egress_read_column),
    .egress_word_valid  (egress_word_valid),
    .egress_word_pair   (egress_word_pair),
    .read_word_p0       (read_word_p0),
    .read_word_p1       (read_word_p1),
    .page_free_valid    (page_free_valid),
    .page_free          (page_free),
    .error_valid        (error_valid),
    .error_ready        (error_ready),
    .error_chain        (error_chain),
    .error_code         (error_code),
    .error_index        (error_index)
  );

endmodule
