// Exclusive prefix sums of a 32-bucket histogram in three cycles.
// The first cycle sums within each group of four buckets, the second adds up
// the totals of the groups below each group, and in the third the two are
// added while the sorter loads the offsets. All arithmetic is mod 256.
module vbs_prefix (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [255:0] counts,

  output logic         done,
  output logic [255:0] offsets
);

  logic         local_valid;
  logic         group_valid;
  logic [255:0] local_sums;
  logic [63:0]  group_bases;

  // within-group sums: three partial sums and the total of each group of four
  logic [255:0] local_next;

  always_comb begin
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] fourth;

    for (int group = 0; group < 8; group++) begin
      first = counts[group*32 +: 8];
      second = counts[group*32 + 8 +: 8];
      third = counts[group*32 + 16 +: 8];
      fourth = counts[group*32 + 24 +: 8];

      local_next[group*32 +: 8] = first;
      local_next[group*32 + 8 +: 8] = first + second;
      local_next[group*32 + 16 +: 8] = first + second + third;
      local_next[group*32 + 24 +: 8] = first + second + third + fourth;
    end
  end

  vbs_gated_register #(
    .WIDTH (256)
  ) u_local (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (start),
    .data_in  (local_next),
    .data_out (local_sums)
  );

  // base of each group: totals of the groups below it
  logic [63:0] group_next;

  always_comb begin
    logic [7:0] base;

    for (int group = 0; group < 8; group++) begin
      base = '0;
      for (int below = 0; below < group; below++) begin
        base = base + local_sums[below*32 + 24 +: 8];
      end
      group_next[group*8 +: 8] = base;
    end
  end

  vbs_gated_register #(
    .WIDTH (64)
  ) u_group (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (local_valid),
    .data_in  (group_next),
    .data_out (group_bases)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      local_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      local_valid <= start;
      group_valid <= local_valid;
    end
  end

  // bucket 4g+k starts at the group base plus the k buckets below it in the group
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      offsets[group*32 +: 8] = group_bases[group*8 +: 8];
      for (int k = 1; k < 4; k++) begin
        offsets[group*32 + k*8 +: 8] = group_bases[group*8 +: 8] + local_sums[group*32 + (k-1)*8 +: 8];
      end
    end
  end

  assign done = group_valid;

  // the group sums are read again in the third cycle, so no start may overlap
  assert property (@(posedge clk) disable iff (reset) start |-> !local_valid && !group_valid);

endmodule
