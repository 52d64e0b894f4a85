// Sort keys of both tile slots in flops, written a row of four a cycle, read LANES a cycle
module vbs_key_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               write_enable,
  input  logic               write_slot,
  input  logic [5:0]         write_row,
  input  logic [39:0]        write_keys,

  input  logic               read_start,
  input  logic               read_slot,
  input  logic               read_next,
  output logic [LANES*10-1:0] read_keys
);

  localparam int GROUPS = (256 + LANES - 1) / LANES;

  logic [39:0] rows [2][64];

  // one clock gate per row
  for (genvar s = 0; s < 2; s++) begin : slot
    for (genvar r = 0; r < 64; r++) begin : row
      vbs_gated_register #(
        .WIDTH      (40),
        .GATE_WIDTH (40)
      ) u_row (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .enable   (write_enable && write_slot == s && write_row == r),
        .data_in  (write_keys),
        .data_out (rows[s][r])
      );
    end
  end

  // The group being read is held one-hot, so the read multiplexer needs no decoder.
  logic [GROUPS-1:0] selected [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_start) begin
        selected[s] <= GROUPS'(read_slot == s);
      end else if (read_next) begin
        selected[s] <= selected[s] << 1;
      end
    end
  end

  // lane i of group c reads position c*LANES+i
  always_comb begin
    read_keys = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 2; s++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (group * LANES + lane < 256) begin
            if (selected[s][group]) begin
              read_keys[lane*10 +: 10] |= rows[s][(group * LANES + lane) / 4][((group * LANES + lane) % 4) * 10 +: 10];
            end
          end
        end
      end
    end
  end

endmodule
