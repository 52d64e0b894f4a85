// Scatter stage of the radix sorter, from a group of lanes to the descriptor banks.
// Each lane's destination is its bucket's running offset plus its rank among the
// earlier lanes with the same digit. Destinations are registered, so next cycle
// the bank-conflict check starts from flops: a lane that meets an earlier pending
// lane in its bank waits for a later cycle, and the stall holds this stage and
// everything upstream through their clock-gate enables.
module vbs_scatter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                group_valid,
  input  logic                group_half,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*5-1:0]  lane_digit,
  input  logic [LANES*32-1:0] lane_bucket,
  input  logic [LANES*18-1:0] lane_descriptor,
  output logic                stall,

  input  logic                offsets_load,
  input  logic [255:0]        offsets_in,

  output logic                pending_any,
  output logic                pending_half,
  output logic                write_any,
  output logic                write_half,

  output logic [7:0]          write_enable,
  output logic [47:0]         write_address,
  output logic [8*18-1:0]     write_data
);

  logic [255:0] offsets;
  logic [255:0] offsets_next;
  logic         advance;

  logic [7:0]   destination [LANES];
  logic [LANES*8-1:0] destination_bits;

  // Rank among earlier lanes and running bucket offsets. The bucket counts come
  // from the lanes' one-hot digits, decoded ahead of the first stage, because the
  // offsets update is the longest path of this stage.
  always_comb begin
    logic [3:0] rank;
    logic [3:0] bucket_count;

    for (int lane = 0; lane < LANES; lane++) begin
      rank = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_valid[earlier] && lane_digit[earlier*5 +: 5] == lane_digit[lane*5 +: 5]) begin
          rank = rank + 4'd1;
        end
      end
      destination[lane] = offsets[lane_digit[lane*5 +: 5]*8 +: 8] + 8'(rank);
      destination_bits[lane*8 +: 8] = destination[lane];
    end

    for (int bucket = 0; bucket < 32; bucket++) begin
      bucket_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bucket_count = bucket_count + 4'(lane_bucket[lane*32 + bucket]);
      end
      offsets_next[bucket*8 +: 8] = offsets_load ? offsets_in[bucket*8 +: 8] : offsets[bucket*8 +: 8] + 8'(bucket_count);
    end
  end

  assign advance = group_valid && !stall;

  vbs_gated_register #(
    .WIDTH (256)
  ) u_offsets (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (offsets_load || advance),
    .data_in  (offsets_next),
    .data_out (offsets)
  );

  // registered destinations
  logic [LANES-1:0]    pending;
  logic [LANES*8-1:0]  held_destination;
  logic [LANES*18-1:0] held_descriptor;
  logic                held_half;

  vbs_gated_register #(
    .WIDTH (LANES*26 + 1)
  ) u_destinations (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (!stall),
    .data_in  ({group_half, lane_descriptor, destination_bits}),
    .data_out ({held_half, held_descriptor, held_destination})
  );

  // bank-conflict check
  logic [LANES-1:0] grant;
  logic [LANES-1:0] conflict;

  always_comb begin
    logic earlier_in_bank;

    for (int lane = 0; lane < LANES; lane++) begin
      earlier_in_bank = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (pending[earlier] && held_destination[earlier*8 +: 3] == held_destination[lane*8 +: 3]) begin
          earlier_in_bank = 1'b1;
        end
      end
      conflict[lane] = pending[lane] && earlier_in_bank;
      grant[lane] = pending[lane] && !earlier_in_bank;
    end
  end

  assign stall = |conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (stall) begin
      pending <= pending & ~grant;
    end else begin
      pending <= group_valid ? lane_valid : '0;
    end
  end

  // write crossbar: each bank takes its granted lane
  logic [7:0]  bank_enable;
  logic [23:0] bank_word [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && held_destination[lane*8 +: 3] == bank) begin
          bank_enable[bank] = 1'b1;
          bank_word[bank] |= {held_half, held_destination[lane*8 + 3 +: 5], held_descriptor[lane*18 +: 18]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_any) begin
      write_half <= held_half;
    end
  end

  // Bank registers beside the macros. They load whenever a group is pending, because
  // a gate enable taken from the grants would come too late for the clock gate.
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [23:0] stored;

    vbs_gated_register #(
      .WIDTH (24)
    ) u_write (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (pending_any),
      .data_in  (bank_word[b]),
      .data_out (stored)
    );

    assign write_address[b*6 +: 6] = stored[23:18];
    assign write_data[b*18 +: 18] = stored[17:0];
  end

  assign pending_any = |pending;
  assign pending_half = held_half;
  assign write_any = |write_enable;

  // offsets change only between passes, never under a group that still needs them
  assert property (@(posedge clk) disable iff (reset) offsets_load |-> !group_valid);

endmodule
