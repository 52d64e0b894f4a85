// Record storage: eight banks of 128-bit quad records, each a lo and a hi macro. The
// read data goes straight from the macros to the gather's crossbar.
module vbs_records (
  input  logic          clk,

  input  logic [7:0]    write_enable,
  input  logic [47:0]   write_address,
  input  logic [1023:0] write_data,

  input  logic [7:0]    read_enable,
  input  logic [47:0]   read_address,
  output logic [1023:0] read_data
);

  for (genvar b = 0; b < 8; b++) begin : bank
    vbs_sram_1r1w_64x64 #(.CAPTURE(1'b0)) u_lo (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b*6 +: 6]),
      .read_data     (read_data[b*128 +: 64]),
      .macro_read_data (),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b*6 +: 6]),
      .write_data    (write_data[b*128 +: 64])
    );

    vbs_sram_1r1w_64x64 #(.CAPTURE(1'b0)) u_hi (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b*6 +: 6]),
      .read_data     (read_data[b*128 + 64 +: 64]),
      .macro_read_data (),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b*6 +: 6]),
      .write_data    (write_data[b*128 + 64 +: 64])
    );
  end

endmodule
