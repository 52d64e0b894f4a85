// Draw-state table: 1,024 entries of 16 bits, four to a word of one single-port macro
module vbs_draw_state (
  input  logic        clk,
  input  logic        reset,

  input  logic        read_request,
  input  logic [9:0]  read_draw,
  output logic        read_done,
  output logic [15:0] read_entry,

  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data
);

  // macro inputs, registered beside the macro
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic [1:0]  entry_q;
  logic [1:0]  entry_pending;
  logic [1:0]  entry_select;
  logic        read_pending;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_q <= read_request || write_request;
      read_pending <= enable_q && !write_q;
      read_done <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write_request;
    address_q <= write_request ? write_address : read_draw[9:2];
    data_q <= write_data;
    entry_q <= read_draw[1:0];
    entry_pending <= entry_q;
    entry_select <= entry_pending;
  end

  vbs_sram_1rw_256x64 u_ram (
    .clk          (clk),
    .enable       (enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (data_q),
    .read_data    (word)
  );

  // entry select
  always_comb begin
    case (entry_select)
      2'd0: read_entry = word[15:0];
      2'd1: read_entry = word[31:16];
      2'd2: read_entry = word[47:32];
      default: read_entry = word[63:48];
    endcase
  end

  one_access_a_cycle: assert property (@(posedge clk) disable iff (reset)
    !(read_request && write_request));

endmodule
