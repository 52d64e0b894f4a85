// Two-pass LSD radix sorter over the 10-bit rank key, 5 bits a pass.
// Pass 1 reads the tile's keys from the key buffer in quad order and scatters
// descriptors (key and quad index) into half A of the descriptor banks by the low
// digit. Pass 2 reads half A in order and scatters by the high digit into half B,
// which the gather then reads. Empty and dropped quads (key 1023) are left out,
// so a tile's descriptors fill positions 0 to covered-1.
module vbs_sorter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                key_write,
  input  logic                key_write_slot,
  input  logic [5:0]          key_write_row,
  input  logic [39:0]         key_write_keys,

  input  logic                tile_done,
  input  logic                tile_done_slot,
  input  logic [8:0]          tile_done_covered,

  output logic                histogram_slot,
  output logic                histogram_digit,
  input  logic [255:0]        histogram_counts,

  output logic [7:0]          descriptor_write_enable,
  output logic [47:0]         descriptor_write_address,
  output logic [8*18-1:0]     descriptor_write_data,

  output logic [7:0]          descriptor_read_enable,
  output logic [47:0]         descriptor_read_address,
  input  logic [8*18-1:0]     descriptor_read_data,

  output logic                sorted_tile,
  output logic                sorted_tile_slot,
  output logic [8:0]          sorted_tile_covered,
  input  logic                descriptors_released
);

  localparam int FIRST_GROUPS = (256 + LANES - 1) / LANES;
  localparam bit ROTATE = (LANES != 8);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_PREFIX,
    FIRST_PASS,
    FIRST_DRAIN,
    SECOND_PREFIX,
    SECOND_WAIT,
    SECOND_PASS
  } state_t;

  state_t      state;
  logic [5:0]  group;
  logic        current_slot;
  logic [8:0]  current_covered;
  logic        next_slot;
  logic [1:0]  tile_waiting;
  logic [8:0]  waiting_covered [2];
  logic        handoff_pending;
  logic        handoff_slot;
  logic [8:0]  handoff_covered;
  logic        half_b_busy;

  logic        stall;
  logic        prefix_start;
  logic        prefix_done;
  logic [255:0] prefix_offsets;

  logic        s1_valid;
  logic        s1_half;
  logic [LANES-1:0]    s1_lane_valid;
  logic [LANES*5-1:0]  s1_digit;
  logic [LANES*32-1:0] s1_bucket;
  logic [LANES*18-1:0] s1_descriptor;

  logic        pending_any;
  logic        pending_half;
  logic        write_any;
  logic        write_half;

  // key buffer
  logic [LANES*10-1:0] first_keys;

  vbs_key_buffer #(
    .LANES (LANES)
  ) u_key_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (key_write),
    .write_slot   (key_write_slot),
    .write_row    (key_write_row),
    .write_keys   (key_write_keys),
    .read_start   (state == FIRST_PREFIX && prefix_done),
    .read_slot    (current_slot),
    .read_next    (first_read),
    .read_keys    (first_keys)
  );

  // prefix offsets
  assign histogram_slot = (state == IDLE) ? next_slot : current_slot;
  assign histogram_digit = (state != IDLE);

  vbs_prefix u_prefix (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (prefix_start),
    .counts  (histogram_counts),
    .done    (prefix_done),
    .offsets (prefix_offsets)
  );

  // pass 2 reads of half A, tracked to the wrapper's read register
  logic [2:0]  second_low;
  logic [LANES-1:0] second_lanes;
  logic        second_last;
  logic        second_want;
  logic        second_issue;

  logic        read_a_valid;
  logic [2:0]  read_a_low;
  logic [LANES-1:0] read_a_lanes;
  logic        read_m_valid;
  logic [2:0]  read_m_low;
  logic [LANES-1:0] read_m_lanes;
  logic        landed_pending;
  logic [2:0]  landed_low;
  logic [LANES-1:0] landed_lanes;

  logic [1:0]  skid_count;
  logic [LANES*19-1:0] skid_entry [2];
  logic [LANES*19-1:0] landed_items;
  logic [LANES*19-1:0] head_items;
  logic        head_from_skid;
  logic        head_valid;
  logic        consume;
  logic        landed_consumed;
  logic        landed_save;
  logic        skid_take;
  logic [1:0]  skid_after_take;
  logic [2:0]  outstanding;

  assign second_want = (state == SECOND_PASS);

  // at most three items between the request and the first stage: two in the skid, one in the wrapper
  assign outstanding = 3'(read_a_valid) + 3'(read_m_valid) + 3'(landed_pending) + 3'(skid_count);
  assign second_issue = second_want && (outstanding - 3'(consume) <= 3'd2);

  vbs_bank_read #(.LANES(LANES), .HALF(1'b0)) u_second_read (
    .group(group),
    .covered(current_covered),
    .issue(second_issue),
    .low(second_low),
    .lanes(second_lanes),
    .last(second_last),
    .read_enable(descriptor_read_enable),
    .read_address(descriptor_read_address)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_a_valid <= 1'b0;
      read_m_valid <= 1'b0;
    end else begin
      read_a_valid <= second_issue;
      read_m_valid <= read_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_a_low <= second_low;
    read_a_lanes <= second_lanes;
    read_m_low <= read_a_low;
    read_m_lanes <= read_a_lanes;
    if (read_m_valid) begin
      landed_low <= read_m_low;
      landed_lanes <= read_m_lanes;
    end
  end

  // lane i of a group starting at position p sits in bank (p+i) mod 8
  always_comb begin
    logic [2:0] bank;

    for (int lane = 0; lane < LANES; lane++) begin
      bank = (ROTATE ? landed_low : 3'd0) + 3'(lane);
      landed_items[lane*19 +: 19] = {landed_lanes[lane], descriptor_read_data[bank*18 +: 18]};
    end
  end

  assign head_from_skid = (skid_count != 2'd0);
  assign head_valid = head_from_skid || landed_pending;
  assign head_items = head_from_skid ? skid_entry[0] : landed_items;

  // The wrapper holds its read data until the next read lands, so an item
  // that the stalled first stage can't take is saved only when another lands.
  assign consume = head_valid && !stall && (state != FIRST_PASS);
  assign landed_consumed = consume && !head_from_skid;
  assign landed_save = landed_pending && !landed_consumed && read_m_valid;
  assign skid_take = consume && head_from_skid;
  assign skid_after_take = skid_count - 2'(skid_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      landed_pending <= 1'b0;
    end else begin
      skid_count <= skid_after_take + 2'(landed_save);
      landed_pending <= read_m_valid || (landed_pending && !landed_consumed);
    end
  end

  vbs_gated_register #(
    .WIDTH (LANES*19)
  ) u_skid_first (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   ((skid_take && skid_count == 2'd2) || (landed_save && skid_after_take == 2'd0)),
    .data_in  ((skid_take && skid_count == 2'd2) ? skid_entry[1] : landed_items),
    .data_out (skid_entry[0])
  );

  vbs_gated_register #(
    .WIDTH (LANES*19)
  ) u_skid_second (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (landed_save && skid_after_take == 2'd1),
    .data_in  (landed_items),
    .data_out (skid_entry[1])
  );

  // first stage: pass 1 from the key buffer, pass 2 from the descriptor reads
  logic                s1_next_valid;
  logic                s1_next_half;
  logic [LANES-1:0]    s1_next_lane_valid;
  logic [LANES*5-1:0]  s1_next_digit;
  logic [LANES*32-1:0] s1_next_bucket;
  logic [LANES*18-1:0] s1_next_descriptor;

  always_comb begin
    logic [9:0] position;
    logic [9:0] key;

    for (int lane = 0; lane < LANES; lane++) begin
      position = 10'(group) * 10'(LANES) + 10'(lane);
      if (state == FIRST_PASS) begin
        key = first_keys[lane*10 +: 10];
        s1_next_lane_valid[lane] = position < 10'd256 && key != 10'd1023;
        s1_next_digit[lane*5 +: 5] = key[4:0];
        s1_next_descriptor[lane*18 +: 18] = {key, position[7:0]};
      end else begin
        key = head_items[lane*19 + 8 +: 10];
        s1_next_lane_valid[lane] = head_items[lane*19 + 18];
        s1_next_digit[lane*5 +: 5] = key[9:5];
        s1_next_descriptor[lane*18 +: 18] = head_items[lane*19 +: 18];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bucket = 0; bucket < 32; bucket++) begin
        s1_next_bucket[lane*32 + bucket] = s1_next_lane_valid[lane] && s1_next_digit[lane*5 +: 5] == bucket;
      end
    end
    s1_next_valid = (state == FIRST_PASS) || head_valid;
    s1_next_half = (state != FIRST_PASS);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= s1_next_valid;
    end
  end

  vbs_gated_register #(
    .WIDTH (LANES*56 + 1)
  ) u_first_stage (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (!stall && s1_next_valid),
    .data_in  ({s1_next_half, s1_next_lane_valid, s1_next_digit, s1_next_bucket, s1_next_descriptor}),
    .data_out ({s1_half, s1_lane_valid, s1_digit, s1_bucket, s1_descriptor})
  );

  // scatter into the descriptor banks
  vbs_scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .group_valid     (s1_valid),
    .group_half      (s1_half),
    .lane_valid      (s1_lane_valid),
    .lane_digit      (s1_digit),
    .lane_bucket     (s1_bucket),
    .lane_descriptor (s1_descriptor),
    .stall           (stall),
    .offsets_load    (prefix_done),
    .offsets_in      (prefix_offsets),
    .pending_any     (pending_any),
    .pending_half    (pending_half),
    .write_any       (write_any),
    .write_half      (write_half),
    .write_enable    (descriptor_write_enable),
    .write_address   (descriptor_write_address),
    .write_data      (descriptor_write_data)
  );

  // progress of each pass through the pipeline
  logic second_feed_busy;
  logic first_busy;
  logic second_busy;

  assign second_feed_busy = read_a_valid || read_m_valid || landed_pending || head_from_skid;
  assign first_busy = (s1_valid && !s1_half) || (pending_any && !pending_half) || (write_any && !write_half);
  assign second_busy = second_feed_busy || (s1_valid && s1_half) || (pending_any && pending_half) || (write_any && write_half);

  // sequencer
  logic first_read;
  logic idle_start;
  logic idle_empty;
  logic drain_start;
  logic second_start;
  logic handoff;

  assign first_read = (state == FIRST_PASS) && !stall;
  assign idle_empty = (state == IDLE) && tile_waiting[next_slot] && waiting_covered[next_slot] == 9'd0 && !handoff_pending;
  assign idle_start = (state == IDLE) && tile_waiting[next_slot] && waiting_covered[next_slot] != 9'd0 && !s1_valid && !second_feed_busy;
  assign drain_start = (state == FIRST_DRAIN) && !s1_valid;
  // The gather's last read of half B was issued in the cycle before descriptors_released,
  // so pass 2 may read half A from that cycle on; its first write to half B comes later.
  assign second_start = (state == SECOND_WAIT) && !first_busy && !handoff_pending
                        && (!half_b_busy || descriptors_released);
  assign prefix_start = idle_start || drain_start;
  // The last pass-2 writes may still be in the bank registers: they reach the macros at
  // this edge, and the gather's first read of half B comes three edges later.
  assign handoff = handoff_pending && !second_feed_busy && !(s1_valid && s1_half) && !(pending_any && pending_half)
                   && !half_b_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      group <= '0;
      current_slot <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (idle_start) begin
            state <= FIRST_PREFIX;
            current_slot <= next_slot;
            next_slot <= !next_slot;
          end else if (idle_empty) begin
            next_slot <= !next_slot;
          end
        end
        FIRST_PREFIX: begin
          group <= '0;
          if (prefix_done) begin
            state <= FIRST_PASS;
          end
        end
        FIRST_PASS: begin
          if (first_read) begin
            group <= group + 6'd1;
            if (int'(group) == FIRST_GROUPS - 1) begin
              state <= FIRST_DRAIN;
            end
          end
        end
        FIRST_DRAIN: begin
          if (drain_start) begin
            state <= SECOND_PREFIX;
          end
        end
        SECOND_PREFIX: begin
          group <= '0;
          if (prefix_done) begin
            state <= SECOND_WAIT;
          end
        end
        SECOND_WAIT: begin
          if (second_start) begin
            state <= SECOND_PASS;
          end
        end
        SECOND_PASS: begin
          if (second_issue) begin
            group <= group + 6'd1;
            if (second_last) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (idle_start) begin
      current_covered <= waiting_covered[next_slot];
    end
  end

  // tiles waiting for pass 1, one per slot
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_waiting <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_done && tile_done_slot == s) begin
          tile_waiting[s] <= 1'b1;
        end else if (first_read && current_slot == s && int'(group) == FIRST_GROUPS - 1) begin
          tile_waiting[s] <= 1'b0;
        end else if (idle_empty && next_slot == s) begin
          tile_waiting[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done) begin
      waiting_covered[tile_done_slot] <= tile_done_covered;
    end
  end

  // hand-off to the gather once half B is written and free
  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_pending <= 1'b0;
      half_b_busy <= 1'b0;
      sorted_tile <= 1'b0;
    end else begin
      sorted_tile <= handoff;
      if (handoff) begin
        handoff_pending <= 1'b0;
      end else if (idle_empty || (second_issue && second_last)) begin
        handoff_pending <= 1'b1;
      end
      if (handoff) begin
        half_b_busy <= 1'b1;
      end else if (descriptors_released) begin
        half_b_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle_empty) begin
      handoff_slot <= next_slot;
      handoff_covered <= 9'd0;
    end else if (second_issue && second_last) begin
      handoff_slot <= current_slot;
      handoff_covered <= current_covered;
    end
    if (handoff) begin
      sorted_tile_slot <= handoff_slot;
      sorted_tile_covered <= handoff_covered;
    end
  end

  // R1: keys of a tile still waiting for pass 1 are never overwritten
  assert property (@(posedge clk) disable iff (reset) key_write |-> !tile_waiting[key_write_slot]);

  // R3: pass 2 writes half B only after the gather's last read of the previous tile
  assert property (@(posedge clk) disable iff (reset) write_any && write_half |-> !half_b_busy);

  assert property (@(posedge clk) disable iff (reset) tile_done |-> !tile_waiting[tile_done_slot]);
  assert property (@(posedge clk) disable iff (reset) skid_count != 2'd2 || !landed_save || skid_take);
  assert property (@(posedge clk) disable iff (reset) !(handoff_pending && (idle_empty || (second_issue && second_last))));

endmodule
