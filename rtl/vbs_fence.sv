// Draw-order fence and the output register at the east edge.
// Draw-state words wait in a queue, tagged with the number of tiles started before them,
// and are written only once every earlier tile has made its last table read, while the
// reads of later tiles are held. The output register loads through clock gates enabled
// straight from out_ready, with a skid register behind it for a registered ready.
module vbs_fence (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         config_valid,
  output logic         config_ready,
  input  logic [7:0]   config_address,
  input  logic [63:0]  config_word,
  input  logic         tile_start,
  output logic         table_clear_done,

  input  logic [3:0]   read_tile,
  output logic         table_hold,
  output logic         table_write,
  output logic [7:0]   table_write_address,
  output logic [63:0]  table_write_data,

  input  logic         warp_valid,
  output logic         warp_ready,
  input  logic [767:0] warp_data,
  input  logic [9:0]   warp_draw,
  input  logic [15:0]  warp_state,
  input  logic         warp_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [767:0] out_data,
  output logic [9:0]   out_draw,
  output logic [15:0]  out_state,
  output logic         out_last
);

  localparam int DEPTH = 4;
  localparam int WARP_BITS = 768 + 10 + 16 + 1;

  // tile count
  logic [3:0] tile_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_count <= '0;
    end else if (tile_start) begin
      tile_count <= tile_count + 4'd1;
    end
  end

  // configuration queue
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [75:0] queue_entry [DEPTH];
  logic        push;
  logic        pop;
  logic [75:0] head_entry;
  logic [3:0]  head_tag;
  logic [3:0]  tiles_past_tag;
  logic        head_due;

  assign config_ready = queue_count != 3'(DEPTH);
  assign push = config_valid & config_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    vbs_gated_register #(
      .WIDTH      (76),
      .GATE_WIDTH (16)
    ) u_entry (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (push && queue_tail == 2'(e)),
      .data_in  ({tile_count, config_address, config_word}),
      .data_out (queue_entry[e])
    );
  end

  assign head_entry = queue_entry[queue_head];
  assign head_tag = head_entry[75:72];

  // The tags wrap at 16. Fewer than eight tiles are ever between the writer and the
  // compactor, so the difference below tells ahead from behind.
  assign tiles_past_tag = read_tile - head_tag;
  assign head_due = queue_count != 3'd0 && !tiles_past_tag[3];

  // table clear after reset
  logic [8:0] clear_address;
  logic       clearing;

  assign clearing = !clear_address[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_address <= '0;
      table_clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 9'd1;
      end
      table_clear_done <= !clearing;
    end
  end

  // table writes
  assign pop = head_due && !clearing;
  assign table_hold = head_due || clearing;
  assign table_write = pop || clearing;
  assign table_write_address = clearing ? clear_address[7:0] : head_entry[71:64];
  assign table_write_data = clearing ? 64'd0 : head_entry[63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // output register and skid
  logic                 skid_valid;
  logic                 load;
  logic                 have_warp;
  logic [WARP_BITS-1:0] incoming;
  logic [WARP_BITS-1:0] skid;
  logic [WARP_BITS-1:0] outgoing;

  assign incoming = {warp_last, warp_state, warp_draw, warp_data};
  assign warp_ready = !skid_valid;

  // The load enable comes straight from out_ready and reaches only the clock-gate
  // enables of the output register, because out_ready arrives late in the cycle.
  // Both registers are clocked only when there is a warp to take.
  assign load = out_ready || !out_valid;
  assign have_warp = skid_valid || warp_valid;

  vbs_gated_register #(
    .WIDTH      (WARP_BITS),
    .GATE_WIDTH (16)
  ) u_skid (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (!skid_valid && warp_valid),
    .data_in  (incoming),
    .data_out (skid)
  );

  vbs_gated_register #(
    .WIDTH      (WARP_BITS),
    .GATE_WIDTH (8)
  ) u_output (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (load && have_warp),
    .data_in  (skid_valid ? skid : incoming),
    .data_out (outgoing)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= have_warp;
      end
      skid_valid <= !load && have_warp;
    end
  end

  assign {out_last, out_state, out_draw, out_data} = outgoing;

  // checks
  untaken_warp_held: assert property (@(posedge clk) disable iff (reset)
    (out_valid && !out_ready) |=> (out_valid && $stable(outgoing)));

endmodule
