// One fakeram_256x64 with its read data registered beside it
module vbs_sram_1rw_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_done;
  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Capture
  always_ff @(posedge clk) begin
    read_done <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
