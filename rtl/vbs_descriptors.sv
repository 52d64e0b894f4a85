// Descriptor storage: eight banks of 18-bit descriptors, half A in words 0-31 and half B in 32-63.
// The sorter takes the read data from the registers beside the macros, the gather from the
// macros themselves, a cycle earlier.
// The read port is shared by pass 2 of the sorter and by the gather, which never
// read in the same cycle. Its address flops sit here, beside the macros.
module vbs_descriptors (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  input  logic [7:0]     write_enable,
  input  logic [47:0]    write_address,
  input  logic [8*18-1:0] write_data,

  input  logic [7:0]     sorter_read_enable,
  input  logic [47:0]    sorter_read_address,
  input  logic [7:0]     gather_read_enable,
  input  logic [47:0]    gather_read_address,
  output logic [8*18-1:0] read_data,
  output logic [8*18-1:0] macro_read_data
);

  logic [7:0] read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= sorter_read_enable | gather_read_enable;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    logic [5:0]  read_address;
    logic [63:0] bank_read_data;
    logic [63:0] bank_macro_data;

    vbs_gated_register #(
      .WIDTH (6)
    ) u_read_address (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (sorter_read_enable[b] | gather_read_enable[b]),
      .data_in  (sorter_read_enable[b] ? sorter_read_address[b*6 +: 6] : gather_read_address[b*6 +: 6]),
      .data_out (read_address)
    );

    vbs_sram_1r1w_64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (bank_read_data),
      .macro_read_data (bank_macro_data),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b*6 +: 6]),
      .write_data    ({46'd0, write_data[b*18 +: 18]})
    );

    assign read_data[b*18 +: 18] = bank_read_data[17:0];
    assign macro_read_data[b*18 +: 18] = bank_macro_data[17:0];
  end

  assert property (@(posedge clk) disable iff (reset) (sorter_read_enable & gather_read_enable) == 8'd0);

endmodule
