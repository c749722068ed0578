// Bench check of the lanes' slot-gated v2c store. Each lane of a group runs beside a reference lane with the
// 15-stage delay line of release 1.0, on the same inputs and the same group clock. After each layer the new
// messages that the drain writes and the layer records must be equal in both, so a store entry read at the
// wrong distance, or overwritten before the drain has read it, fails the run.
module twister_store_check #(
  parameter int GROUP_LANES = 7
) (
  input  logic                      clk_group,
  input  logic                      reset,
  input  logic [GROUP_LANES*25-1:0] records_old,
  input  logic                      first_e2,
  input  logic [3:0]                slot_e2,
  input  logic [1:0]                offset_e2,
  input  logic [GROUP_LANES*7-1:0]  distributed,
  input  logic                      layer_start,
  input  logic                      layer_end,
  input  logic [3:0]                slot_e3,
  input  logic [3:0]                drain_slot,
  input  logic [1:0]                drain_offset,
  input  logic [GROUP_LANES*7-1:0]  posteriors_new,
  input  logic [GROUP_LANES*25-1:0] records_new
);

  // REFERENCE LANES
  logic [GROUP_LANES*7-1:0]  reference_posteriors;
  logic [GROUP_LANES*25-1:0] reference_records;

  for (genvar n = 0; n < GROUP_LANES; n++) begin : lane
    logic reference_parity;

    twister_lane_reference u_reference (
      .clk           (clk_group),
      .record_old    (records_old[n*25 +: 25]),
      .old_first     (first_e2),
      .old_slot      (slot_e2),
      .old_offset    (offset_e2),
      .posterior     (distributed[n*7 +: 7]),
      .layer_start   (layer_start),
      .layer_end     (layer_end),
      .slot          (slot_e3),
      .drain_slot    (drain_slot),
      .drain_offset  (drain_offset),
      .posterior_new (reference_posteriors[n*7 +: 7]),
      .record_new    (reference_records[n*25 +: 25]),
      .parity        (reference_parity)
    );
  end

  // COMPARISON
  // The drain reads on the 15 edges after a layer's slot 14, and each message is in posterior_new one edge
  // later. Records are compared from the first layer end on, since before it neither side has loaded one.
  int drain_left = 0;
  bit compare_messages = 1'b0;
  bit records_loaded = 1'b0;
  int layers = 0;

  always @(posedge clk_group) begin
    if (compare_messages) begin
      assert (posteriors_new == reference_posteriors)
        else $error("store check: new messages %h, delay line gives %h", posteriors_new, reference_posteriors);
    end
    if (records_loaded) begin
      assert (records_new == reference_records)
        else $error("store check: layer records %h, delay line gives %h", records_new, reference_records);
    end
    compare_messages <= (drain_left > 0);
    if (layer_end && layers == 0)
      $display("store check: comparing in %m");
    if (layer_end) begin
      drain_left <= 15;
      records_loaded <= 1'b1;
      layers <= layers + 1;
    end else if (drain_left > 0) begin
      drain_left <= drain_left - 1;
    end
  end

endmodule

bind twister_lane_group twister_store_check #(
  .GROUP_LANES (GROUP_LANES)
) u_store_check (
  .clk_group      (clk_group),
  .reset          (reset),
  .records_old    (records_old),
  .first_e2       (first_e2),
  .slot_e2        (slot_e2),
  .offset_e2      (offset_e2),
  .distributed    (distributed),
  .layer_start    (layer_start),
  .layer_end      (layer_end),
  .slot_e3        (slot_e3),
  .drain_slot     (drain_slot),
  .drain_offset   (drain_offset),
  .posteriors_new (posteriors_new),
  .records_new    (records_new)
);
