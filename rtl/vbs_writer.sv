// Tile writer at the west edge: input register, configuration decode, sort keys and record writes.
// Beats are registered straight from the ports and pass a two-entry skid, so the
// registered in_ready never loses a beat. Each quad beat writes its four records into
// four record banks, its four keys into the sorter's key buffer and counts both key
// digits into the histogram of the tile's slot. A tile ends at in_last, at its 64th
// beat or ahead of a configuration beat, and a short tile is padded with empty keys.
module vbs_writer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_cfg,
  input  logic          in_last,
  input  logic [511:0]  in_data,

  output logic          config_valid,
  input  logic          config_ready,
  output logic [7:0]    config_address,
  output logic [63:0]   config_word,
  output logic          tile_start,
  input  logic          table_clear_done,

  output logic [7:0]    record_write_enable,
  output logic [47:0]   record_write_address,
  output logic [1023:0] record_write_data,

  output logic          key_write,
  output logic          key_write_slot,
  output logic [5:0]    key_write_row,
  output logic [39:0]   key_write_keys,

  output logic          tile_done,
  output logic          tile_done_slot,
  output logic [8:0]    tile_done_covered,

  input  logic          histogram_slot,
  input  logic          histogram_digit,
  output logic [255:0]  histogram_counts,

  input  logic          slot_release,
  input  logic          slot_release_slot,
  input  logic          lower_release,
  input  logic          lower_release_slot,
  output logic [7:0]    lower_covered_0,
  output logic [7:0]    lower_covered_1
);

  // input register, nothing but the gate clock ahead of the data flops
  logic         in_ready_q;
  logic         input_valid;
  logic [513:0] input_beat;

  vbs_gated_register #(
    .WIDTH (514)
  ) u_input (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (in_ready_q),
    .data_in  ({in_last, in_cfg, in_data}),
    .data_out (input_beat)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid && in_ready_q;
    end
  end

  assign in_ready = in_ready_q;

  // skid
  logic [1:0]   skid_count;
  logic [513:0] skid_beat [2];
  logic         head_valid;
  logic [513:0] head_beat;
  logic         head_last;
  logic         head_cfg;
  logic [511:0] head_data;

  assign head_valid = (skid_count != 2'd0) || input_valid;
  assign head_beat = (skid_count != 2'd0) ? skid_beat[0] : input_beat;
  assign head_last = head_beat[513];
  assign head_cfg = head_beat[512];
  assign head_data = head_beat[511:0];

  // tile state
  logic       tile_open;
  logic [5:0] beat;
  logic       write_slot;
  logic       padding;
  logic [1:0] slot_free;
  logic [1:0] lower_free;
  logic       row_allowed;
  logic [9:0] draw_base;

  logic       config_free;
  logic       start_tile;
  logic       write_beat;
  logic       pad_row;
  logic       config_take;
  logic       consume;
  logic       row_written;
  logic       close_tile;

  // A tile may start only once the previous configuration word has gone to the
  // fence, so that tile_start follows it in stream order.
  assign config_free = !config_valid || config_ready;
  assign row_allowed = !beat[5] || slot_free[write_slot];
  assign start_tile = head_valid && !padding && !head_cfg && !tile_open && lower_free[write_slot] && config_free;
  assign write_beat = head_valid && !padding && !head_cfg && (tile_open || start_tile) && row_allowed;
  assign pad_row = (padding || (head_valid && head_cfg && tile_open)) && row_allowed;
  assign config_take = head_valid && !padding && head_cfg && !tile_open && (head_data[7:0] != 8'h01 || config_free);
  assign consume = write_beat || config_take;
  assign row_written = write_beat || pad_row;
  assign close_tile = row_written && beat == 6'd63;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      beat <= '0;
      write_slot <= 1'b0;
      padding <= 1'b0;
      slot_free <= 2'b11;
      lower_free <= 2'b11;
      draw_base <= '0;
      tile_start <= 1'b0;
    end else begin
      tile_start <= start_tile;

      if (start_tile) begin
        tile_open <= 1'b1;
      end else if (close_tile) begin
        tile_open <= 1'b0;
      end

      if (row_written) begin
        beat <= beat + 6'd1;
      end

      if (close_tile) begin
        padding <= 1'b0;
        write_slot <= !write_slot;
      end else if (pad_row || (write_beat && head_last)) begin
        padding <= 1'b1;
      end

      for (int s = 0; s < 2; s++) begin
        if (close_tile && write_slot == s) begin
          slot_free[s] <= 1'b0;
          lower_free[s] <= 1'b0;
        end else begin
          if (slot_release && slot_release_slot == s) begin
            slot_free[s] <= 1'b1;
          end
          if (lower_release && lower_release_slot == s) begin
            lower_free[s] <= 1'b1;
          end
        end
      end

      if (config_take && head_data[7:0] == 8'h02) begin
        draw_base <= head_data[25:16];
      end
    end
  end

  // configuration words to the fence
  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else if (config_take && head_data[7:0] == 8'h01) begin
      config_valid <= 1'b1;
    end else if (config_ready) begin
      config_valid <= 1'b0;
    end
  end

  vbs_gated_register #(
    .WIDTH (72)
  ) u_config (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (config_take && head_data[7:0] == 8'h01),
    .data_in  ({head_data[15:8], head_data[79:16]}),
    .data_out ({config_address, config_word})
  );

  // skid bookkeeping and the registered ready
  logic       skid_take;
  logic       input_take;
  logic       input_stays;
  logic [1:0] skid_after_take;
  logic [1:0] skid_count_next;

  assign skid_take = consume && skid_count != 2'd0;
  assign input_take = consume && skid_count == 2'd0;
  assign input_stays = input_valid && !input_take;
  assign skid_after_take = skid_count - 2'(skid_take);
  assign skid_count_next = skid_after_take + 2'(input_stays);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      in_ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      in_ready_q <= table_clear_done && (3'(skid_count_next) + 3'(in_ready_q) <= 3'd1);
    end
  end

  vbs_gated_register #(
    .WIDTH (514)
  ) u_skid_first (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   ((skid_take && skid_count == 2'd2) || (input_stays && skid_after_take == 2'd0)),
    .data_in  ((skid_take && skid_count == 2'd2) ? skid_beat[1] : input_beat),
    .data_out (skid_beat[0])
  );

  vbs_gated_register #(
    .WIDTH (514)
  ) u_skid_second (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (input_stays && skid_after_take == 2'd1),
    .data_in  (input_beat),
    .data_out (skid_beat[1])
  );

  // rank keys: draw of the lowest covered pixel, 1023 for empty quads and padding
  logic [39:0] keys;
  logic [3:0]  key_valid;
  logic [39:0] quad_draws;

  always_comb begin
    logic [127:0] record;
    logic [3:0]   coverage;
    logic [9:0]   draw;

    for (int quad = 0; quad < 4; quad++) begin
      record = head_data[quad*128 +: 128];
      coverage = record[123:120];
      if (coverage[0]) begin
        draw = record[29:20];
      end else if (coverage[1]) begin
        draw = record[59:50];
      end else if (coverage[2]) begin
        draw = record[89:80];
      end else begin
        draw = record[119:110];
      end
      quad_draws[quad*10 +: 10] = draw;
      keys[quad*10 +: 10] = (coverage == 4'd0 || pad_row) ? 10'd1023 : draw - draw_base;
      key_valid[quad] = keys[quad*10 +: 10] != 10'd1023;
    end
  end

  // mixed quads: covered pixels of more than one draw, flagged in record bit 124.
  // The flags are worked out for the input register and the first skid entry
  // apart and picked like the beat, so that the compares start from registers
  // and not from the skid select.
  function automatic logic [3:0] mixed_quads(input logic [511:0] data);
    logic [127:0] record;

    for (int quad = 0; quad < 4; quad++) begin
      record = data[quad*128 +: 128];
      mixed_quads[quad] = 1'b0;
      for (int first = 0; first < 3; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (record[120 + first] && record[120 + second]
              && record[first*30 + 20 +: 10] != record[second*30 + 20 +: 10]) begin
            mixed_quads[quad] = 1'b1;
          end
        end
      end
    end
  endfunction

  logic [3:0] mixed;

  assign mixed = (skid_count != 2'd0) ? mixed_quads(skid_beat[0][511:0]) : mixed_quads(input_beat[511:0]);

  // key row to the key buffer and the histogram
  logic       key_first;
  logic       key_close;
  logic [3:0] key_write_valid;
  logic [8:0] covered;
  logic [7:0] covered_lower;
  logic [7:0] lower_covered [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      key_write <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      key_write <= row_written;
      tile_done <= key_write && key_close;
    end
  end

  vbs_gated_register #(
    .WIDTH (53)
  ) u_key_row (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (row_written),
    .data_in  ({write_slot, beat, beat == 6'd0, close_tile, key_valid, keys}),
    .data_out ({key_write_slot, key_write_row, key_first, key_close, key_write_valid, key_write_keys})
  );

  always_ff @(posedge clk) begin
    if (key_write) begin
      covered <= (key_first ? 9'd0 : covered) + 9'(key_write_valid[0]) + 9'(key_write_valid[1]) + 9'(key_write_valid[2]) + 9'(key_write_valid[3]);
      if (key_write_row == 6'd32) begin
        covered_lower <= covered[7:0];
      end
    end
    if (tile_done) begin
      lower_covered[tile_done_slot] <= covered_lower;
    end
    if (key_write && key_close) begin
      tile_done_slot <= key_write_slot;
    end
  end

  assign tile_done_covered = covered;
  assign lower_covered_0 = lower_covered[0];
  assign lower_covered_1 = lower_covered[1];

  vbs_histogram u_histogram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .count_enable (key_write),
    .count_slot   (key_write_slot),
    .count_first  (key_first),
    .keys         (key_write_keys),
    .key_valid    (key_write_valid),
    .read_slot    (histogram_slot),
    .read_digit   (histogram_digit),
    .counts       (histogram_counts)
  );

  // record writes: quad index 4k+j goes to bank {k[0], j}, word {slot, k[5:1]}
  logic [7:0] bank_write;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = write_beat && beat[0] == bank[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write_enable <= '0;
    end else begin
      record_write_enable <= bank_write;
    end
  end

  // A stored record keeps the triangles, the coverage and the mixed flag in their input
  // places, and the quad's draw in bits 29:20. Bits 59:50, 89:80, 119:110 and 127:125 are 0.
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [5:0]  address;
    logic [94:0] fields;

    vbs_gated_register #(
      .WIDTH (101)
    ) u_write (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (bank_write[b]),
      .data_in  ({write_slot, beat[5:1], mixed[b % 4], head_data[(b % 4)*128 + 120 +: 4],
                  head_data[(b % 4)*128 + 90 +: 20], head_data[(b % 4)*128 + 60 +: 20],
                  head_data[(b % 4)*128 + 30 +: 20], quad_draws[(b % 4)*10 +: 10],
                  head_data[(b % 4)*128 +: 20]}),
      .data_out ({address, fields})
    );

    assign record_write_address[b*6 +: 6] = address;
    assign record_write_data[b*128 +: 128] = {3'd0, fields[94:90], 10'd0, fields[89:70], 10'd0,
                                              fields[69:50], 10'd0, fields[49:0]};
  end

  // the skid holds two beats at most
  assert property (@(posedge clk) disable iff (reset) skid_count_next <= 2'd2 && !(skid_count == 2'd2 && input_stays && !skid_take));

  // R2: records go only into a half slot that the gather has released, and the gather
  // never releases a half that is being written
  assert property (@(posedge clk) disable iff (reset) write_beat |-> lower_free[write_slot] && (!beat[5] || slot_free[write_slot]));
  assert property (@(posedge clk) disable iff (reset) slot_release |-> !slot_free[slot_release_slot]);
  assert property (@(posedge clk) disable iff (reset)
    slot_release && tile_open && slot_release_slot == write_slot |-> beat <= 6'd32 && !(beat == 6'd32 && row_written));
  assert property (@(posedge clk) disable iff (reset)
    lower_release && !lower_free[lower_release_slot] |-> !(tile_open && lower_release_slot == write_slot));

endmodule
