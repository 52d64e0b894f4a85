// Descriptor-bank read: one group of LANES descriptors from a half of the
// descriptor store. Lane i of a group starting at position p sits in bank
// (p+i) mod 8; with eight lanes a group always starts at bank 0. The sorter's
// second pass reads half A through one of these and the gather reads half B.
module vbs_bank_read #(
  parameter int LANES = 8,
  parameter bit HALF = 1'b0
) (
  input  logic [5:0]       group,
  input  logic [8:0]       covered,
  input  logic             issue,
  output logic [2:0]       low,
  output logic [LANES-1:0] lanes,
  output logic             last,
  output logic [7:0]       read_enable,
  output logic [47:0]      read_address
);

  localparam bit ROTATE = (LANES != 8);

  logic [9:0] base;

  assign base = 10'(group) * 10'(LANES);
  assign low = ROTATE ? base[2:0] : 3'd0;
  assign last = base + 10'(LANES) >= 10'(covered);

  always_comb begin
    logic [2:0] lane;
    logic [4:0] word;

    for (int candidate = 0; candidate < LANES; candidate++) begin
      lanes[candidate] = base + 10'(candidate) < 10'(covered);
    end

    for (int bank = 0; bank < 8; bank++) begin
      lane = 3'(bank) - low;
      word = base[7:3] + 5'(bank < low);
      read_enable[bank] = 1'b0;
      for (int candidate = 0; candidate < LANES; candidate++) begin
        if (lane == candidate) begin
          read_enable[bank] = issue && lanes[candidate];
        end
      end
      read_address[bank*6 +: 6] = {HALF, word};
    end
  end

endmodule
