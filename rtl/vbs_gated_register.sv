// Data register loaded through clock gates, at most GATE_WIDTH flops behind each gate
module vbs_gated_register #(
  parameter int WIDTH = 32,
  parameter int GATE_WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int GATES = (WIDTH + GATE_WIDTH - 1) / GATE_WIDTH;

  for (genvar g = 0; g < GATES; g++) begin : chunk
    localparam int LOW = g * GATE_WIDTH;
    localparam int HIGH = (LOW + GATE_WIDTH < WIDTH) ? LOW + GATE_WIDTH - 1 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH:LOW]   stored;

    vbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= data_in[HIGH:LOW];
    end

    assign data_out[HIGH:LOW] = stored;
  end

endmodule
