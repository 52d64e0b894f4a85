// Root clock select, reset synchronizer and the logic reset
module vbs_clocks (
  input  logic gpu_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk,
  output logic reset_sync_n,
  output logic reset
);

  logic synchronized_n;

  vbs_clock_mux u_clock_mux (
    .gpu_clk   (gpu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  vbs_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_sync_n (synchronized_n)
  );

  // Test mode bypass
  assign reset_sync_n = test_mode ? rst_n : synchronized_n;

  // Logic reset
  always_ff @(posedge clk) begin
    reset <= ~reset_sync_n;
  end

endmodule
