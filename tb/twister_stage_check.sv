// Bench check that no staging read of a record slot comes before the writes of the slot's previous update.
module twister_stage_check #(
  parameter int LANES = 64
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       issue_valid,
  input  logic [3:0] issue_slot,
  input  logic       issue_final,
  input  logic [5:0] issue_record,
  input  logic       issue_pass,
  input  logic       stage_valid,
  input  logic [5:0] stage_record,
  input  logic       stage_pass,
  input  logic [1:0] macro_enable,      // west in bit 0
  input  logic [1:0] macro_write,
  input  logic [7:0] west_address,
  input  logic [7:0] east_address
);

  localparam int SLOTS = 36;
  localparam bit HALF = (LANES == 32);

  // Reads and writes are taken at the macro pins, apart from the store's own
  // write sequence and pending bits. Slot 0 of an update other than the row's
  // last owes every word of its slot, each write at the macro pays one, and a
  // read of a slot that is still owed words is an error.
  int cycle;
  bit checking;
  int owed [0:1][0:SLOTS-1];
  int slot_start [0:1][0:SLOTS-1];      // cycle of the slot's last slot 0
  int last_write [0:1][0:SLOTS-1];      // cycle of the slot's last record write
  bit request_open [0:1];
  int request_slot [0:1];
  int request_owed [0:1];
  int request_cycle [0:1];

  function automatic int side_words(input int side);
    return (HALF || side == 0) ? 7 : 6;
  endfunction

  function automatic string side_name(input int side);
    return (side == 0) ? "west" : "east";
  endfunction

  function automatic bit on_side(input int side, input logic pass);
    return !HALF || (int'(pass) == side);
  endfunction

  initial begin
    cycle = 0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    int words;
    int slot;
    logic [7:0] address;

    cycle = cycle + 1;

    // RESET
    // Writes in flight are dropped by a reset, so the debts go with them.
    if (reset) begin
      checking = 1'b1;
      for (int side = 0; side < 2; side++) begin
        request_open[side] = 1'b0;
        for (int s = 0; s < SLOTS; s++)
          owed[side][s] = 0;
      end
    end else if (checking) begin
      for (int side = 0; side < 2; side++) begin
        words = side_words(side);
        address = (side == 0) ? west_address : east_address;

        // UPDATE START
        if (issue_valid && issue_slot == 4'd0 && !issue_final && on_side(side, issue_pass)) begin
          assert (int'(issue_record) < SLOTS)
            else $error("stage check: slot 0 issued for record slot %0d", issue_record);
          owed[side][issue_record] = owed[side][issue_record] + words;
          slot_start[side][issue_record] = cycle;
        end

        // STAGING REQUEST
        if (stage_valid && on_side(side, stage_pass)) begin
          request_open[side] = 1'b1;
          request_slot[side] = int'(stage_record);
          request_owed[side] = owed[side][stage_record];
          request_cycle[side] = cycle;
        end

        // MACRO ACCESS
        if (macro_enable[side]) begin
          slot = int'(address) / words;
          assert (slot < SLOTS)
            else $error("stage check: %s access at word %0d, past the last slot", side_name(side), address);
          if (macro_write[side]) begin
            assert (owed[side][slot] > 0)
              else $error("stage check: %s slot %0d written at cycle %0d with no update owing it", side_name(side),
                          slot, cycle);
            owed[side][slot] = owed[side][slot] - 1;
            if (owed[side][slot] == 0)
              last_write[side][slot] = cycle;
          end else begin
            assert (owed[side][slot] == 0)
              else $error("stage check: %s slot %0d read at cycle %0d with %0d record writes %s",
                          side_name(side), slot, cycle, owed[side][slot], "of its previous update to come");
            if (request_open[side]) begin
              assert (slot == request_slot[side])
                else $error("stage check: %s slot %0d read for a request of slot %0d", side_name(side), slot,
                            request_slot[side]);
              // A request that met writes still to come is printed, to show that the run reaches the case.
              if (request_owed[side] > 0)
                $display("stage check: cycle %0d, %s slot %0d asked at slot 0 + %0d with %0d writes to come, %s %0d",
                         cycle, side_name(side), slot, request_cycle[side] - slot_start[side][slot], request_owed[side],
                         "read at last write +", cycle - last_write[side][slot]);
              request_open[side] = 1'b0;
            end
          end
        end
      end
    end
  end

endmodule

bind twister_check_store twister_stage_check #(
  .LANES (LANES)
) u_stage_check (
  .clk          (clk),
  .reset        (reset),
  .issue_valid  (issue_valid),
  .issue_slot   (issue_slot),
  .issue_final  (issue_final),
  .issue_record (issue_record),
  .issue_pass   (issue_pass),
  .stage_valid  (stage_valid),
  .stage_record (stage_record),
  .stage_pass   (stage_pass),
  .macro_enable ({macro_enable[1], macro_enable[0]}),
  .macro_write  ({macro_write[1], macro_write[0]}),
  .west_address (macro_address[0]),
  .east_address (macro_address[1])
);
