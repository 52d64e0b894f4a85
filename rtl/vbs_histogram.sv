// Bucket counts of both radix digits for each tile slot, four keys a cycle
module vbs_histogram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         count_enable,
  input  logic         count_slot,
  input  logic         count_first,
  input  logic [39:0]  keys,
  input  logic [3:0]   key_valid,

  input  logic         read_slot,
  input  logic         read_digit,
  output logic [255:0] counts
);

  // Counts wrap at 256. Only a bucket that holds every quad of the tile
  // reaches 256, and offsets are taken mod 256 as well, so no bit is lost.
  logic [255:0] stored [2][2];
  logic [255:0] next_counts [2];

  always_comb begin
    logic [2:0] increment;
    logic [7:0] current;

    for (int digit = 0; digit < 2; digit++) begin
      for (int bucket = 0; bucket < 32; bucket++) begin
        increment = '0;
        for (int quad = 0; quad < 4; quad++) begin
          if (key_valid[quad] && keys[quad*10 + digit*5 +: 5] == bucket) begin
            increment = increment + 3'd1;
          end
        end

        current = count_first ? 8'd0 : stored[count_slot][digit][bucket*8 +: 8];
        next_counts[digit][bucket*8 +: 8] = current + 8'(increment);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : slot
    for (genvar d = 0; d < 2; d++) begin : digit
      vbs_gated_register #(
        .WIDTH (256)
      ) u_counts (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .enable   (count_enable && count_slot == s),
        .data_in  (next_counts[d]),
        .data_out (stored[s][d])
      );
    end
  end

  assign counts = stored[read_slot][read_digit];

endmodule
