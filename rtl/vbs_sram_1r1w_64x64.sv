// One fakeregfile_64x64, with its read data registered beside it when CAPTURE is 1.
// With CAPTURE 0 the read data comes straight from the macro, which holds it until
// its next read.
module vbs_sram_1r1w_64x64 #(
  parameter bit CAPTURE = 1'b1
) (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  output logic [63:0] macro_read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_done;
  logic [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  assign macro_read_data = macro_data;

  if (CAPTURE) begin : capture
    always_ff @(posedge clk) begin
      read_done <= read_enable;
    end

    always_ff @(posedge clk) begin
      if (read_done) begin
        read_data <= macro_data;
      end
    end
  end else begin : direct
    assign read_done = 1'b0;
    assign read_data = macro_data;
  end

  no_read_write_collision: assert property (@(posedge clk)
    (read_enable && write_enable) |-> (read_address != write_address));

endmodule
