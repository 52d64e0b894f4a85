// Warp compactor: sorted quads in, warps of up to eight slots of one draw out.
// Each gather group is cut into segments of one draw, sent one a cycle, except that a
// head segment which goes on with its draw is sent together with the next segment, which
// starts a new draw. So a draw change inside a group costs no cycle. The table entry of
// each new draw is read ahead of its segment, and stage 2 takes it from a queue when the
// draw's first segment arrives. Stage 2 ORs the slot images into rank order, so the
// fully covered quads of a coarse block share one slot, and stage 3
// rotates them into the warp register behind the slots already there. Of a pair, the head
// segment's slots close the warp of its draw and the second segment's start the next.
// A quad whose covered pixels carry more than one draw (record bit 124) never merges,
// and its fine slot carries the flag in bit 94.
module vbs_compactor #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 sorted_valid,
  output logic                 sorted_ready,
  output logic                 take_soon,
  input  logic [LANES-1:0]     sorted_lane_valid,
  input  logic [LANES*128-1:0] sorted_record,
  input  logic [LANES*8-1:0]   sorted_index,
  input  logic [LANES*10-1:0]  sorted_draw,
  input  logic                 sorted_last,

  input  logic                 gathered_valid,
  input  logic                 gathered_move,
  input  logic [LANES-1:0]     gathered_lane_valid,
  input  logic [LANES*10-1:0]  gathered_draw,
  input  logic                 gathered_last,

  output logic [3:0]           read_tile,
  input  logic                 table_hold,
  output logic                 table_read,
  output logic [9:0]           table_read_draw,
  input  logic                 table_read_done,
  input  logic [15:0]          table_read_entry,

  output logic                 warp_valid,
  input  logic                 warp_ready,
  output logic [767:0]         warp_data,
  output logic [9:0]           warp_draw,
  output logic [15:0]          warp_state,
  output logic                 warp_last
);

  // A lane is kept as {draw, index, coverage, triangles of pixels 3 to 0}.
  localparam int QUAD = 102;
  localparam int SLOT = 96;

  // group register
  logic [LANES*QUAD-1:0] incoming_lanes;
  logic [LANES-1:0]      incoming_boundary;
  logic                  group_load;
  logic [LANES*QUAD-1:0] group_lanes;
  logic [LANES-1:0]      group_boundary;
  logic                  group_valid;
  logic                  group_last;
  logic                  group_fresh;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      incoming_mixed;
  logic [LANES-1:0]      group_mixed;

  for (genvar i = 0; i < LANES; i++) begin : incoming
    logic [127:0] record;

    assign record = sorted_record[128*i +: 128];
    assign incoming_lanes[QUAD*i +: QUAD] = {sorted_draw[10*i +: 10], sorted_index[8*i +: 8], record[123:120],
                                             record[109:90], record[79:60], record[49:30], record[19:0]};
    assign incoming_mixed[i] = record[124];

    if (i == 0) begin : first
      assign incoming_boundary[i] = 1'b0;
    end else begin : other
      assign incoming_boundary[i] = sorted_draw[10*i +: 10] != sorted_draw[10*(i-1) +: 10];
    end
  end

  // A group with no valid lane is taken and dropped, unless it ends an empty tile.
  assign group_load = sorted_valid && sorted_ready && (sorted_lane_valid[0] || sorted_last);

  vbs_gated_register #(
    .WIDTH      (LANES*(QUAD+1)),
    .GATE_WIDTH (16)
  ) u_group (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (group_load),
    .data_in  ({incoming_boundary, incoming_lanes}),
    .data_out ({group_boundary, group_lanes})
  );

  // First two segments of the incoming group, for pairing at the group register
  logic [LANES-1:0] incoming_second;
  logic             incoming_two_segments;
  logic [9:0]       incoming_second_draw;
  logic [LANES-1:0] group_second;
  logic             group_two_segments;
  logic             group_has_second;
  logic [9:0]       group_second_draw;

  always_comb begin
    logic [1:0] cuts;

    cuts = '0;
    incoming_second = '0;
    incoming_second_draw = '0;
    for (int i = 0; i < LANES; i++) begin
      if (sorted_lane_valid[i] && incoming_boundary[i] && cuts != 2'd2) begin
        cuts = cuts + 2'd1;
        if (cuts == 2'd1) begin
          incoming_second_draw = sorted_draw[10*i +: 10];
        end
      end
      if (sorted_lane_valid[i] && cuts == 2'd1) begin
        incoming_second[i] = 1'b1;
      end
    end
    incoming_two_segments = cuts == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_second <= incoming_second;
      group_two_segments <= incoming_two_segments;
      group_has_second <= incoming_second != '0;
      group_second_draw <= incoming_second_draw;
    end
  end

  // mixed flags beside the lanes, in vectors of their own so that no lane word moves
  vbs_gated_register #(
    .WIDTH      (LANES),
    .GATE_WIDTH (16)
  ) u_group_mixed (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (group_load),
    .data_in  (incoming_mixed),
    .data_out (group_mixed)
  );

  // head segment of the group
  logic [LANES-1:0] segment_mask;
  logic [LANES-1:0] cut;
  logic [9:0]       segment_draw;
  logic             segment_final;
  logic             segment_empty;
  logic [LANES-1:0] segment_cont;
  logic [9:0]       last_draw;
  logic             tile_first;
  logic             needs_read;
  logic             offered_read;
  logic             offered_ready;
  logic             group_read;
  logic             advance;
  logic             stage1_accept;
  logic [9:0]       tail_draw;
  logic [5:0]       tail_block;
  logic             tail_valid;
  logic [5:0]       segment_tail_block;
  logic             pair;
  logic [LANES-1:0] send_mask;
  logic [9:0]       send_draw;
  logic             send_final;
  logic             send_new_draw;
  logic [5:0]       send_tail_block;

  always_comb begin
    segment_draw = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        segment_draw = group_lanes[QUAD*i + 92 +: 10];
      end
    end

    for (int i = 0; i < LANES; i++) begin
      cut[i] = (i > 0) && pending[i] && group_boundary[i] && pending[(i > 0) ? i - 1 : 0];
    end

    for (int i = 0; i < LANES; i++) begin
      segment_mask[i] = pending[i];
      for (int j = 0; j <= i; j++) begin
        if (cut[j]) begin
          segment_mask[i] = 1'b0;
        end
      end
    end

    segment_tail_block = '0;
    send_tail_block = '0;
    for (int i = 0; i < LANES; i++) begin
      if (segment_mask[i]) begin
        segment_tail_block = group_lanes[QUAD*i + 86 +: 6];
      end
      if (group_second[i]) begin
        send_tail_block = group_lanes[QUAD*i + 86 +: 6];
      end
    end
    if (!pair) begin
      send_tail_block = segment_tail_block;
    end

    for (int i = 0; i < LANES; i++) begin
      segment_cont[i] = group_fresh && tail_valid && segment_mask[i] && segment_draw == tail_draw
                        && group_lanes[QUAD*i + 86 +: 6] == tail_block;
    end
  end

  assign segment_final = (pending & ~segment_mask) == '0;
  assign segment_empty = pending == '0;
  // Later segments of a group always start a new draw, so only lane 0 is compared.
  assign needs_read = !segment_empty && (!group_fresh || tile_first || group_lanes[92 +: 10] != last_draw);

  // A group's later starts may still be read while its first segments leave. A segment
  // whose entry has not arrived waits in stage 2.
  assign advance = group_valid && stage1_accept;
  assign sorted_ready = (!group_valid || (advance && send_final)) && offered_ready && group_read;

  // A pair is the head segment and the next one, sent as one segment
  assign send_mask = pair ? segment_mask | group_second : segment_mask;
  assign send_draw = pair ? group_second_draw : segment_draw;
  assign send_final = pair ? group_two_segments : segment_final;
  assign send_new_draw = needs_read || pair;

  // The head segment continues its draw and the next segment starts a new draw.
  assign pair = group_fresh && group_has_second && !needs_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      group_fresh <= 1'b0;
      pending <= '0;
      tile_first <= 1'b1;
      last_draw <= '0;
      tail_valid <= 1'b0;
      tail_draw <= '0;
      tail_block <= '0;
    end else begin
      if (advance) begin
        pending <= pending & ~send_mask;
        group_fresh <= 1'b0;
        tile_first <= send_final && group_last;
        if (send_new_draw) begin
          last_draw <= send_draw;
        end
        if (send_final) begin
          group_valid <= 1'b0;
          tail_valid <= !group_last;
          tail_draw <= send_draw;
          tail_block <= send_tail_block;
        end
      end

      if (group_load) begin
        group_valid <= 1'b1;
        group_last <= sorted_last;
        group_fresh <= 1'b1;
        pending <= sorted_lane_valid;
      end
    end
  end

  // stage 1: the segment, while its table read is on its way
  logic                  stage1_valid;
  logic [LANES-1:0]      stage1_mask;
  logic [LANES-1:0]      stage1_cont;
  logic [9:0]            stage1_draw;
  logic                  stage1_new_draw;
  logic                  stage1_pair;
  logic [LANES-1:0]      stage1_second;
  logic                  stage1_trailing;
  logic                  stage1_tile_end;
  logic [LANES*QUAD-1:0] stage1_lanes;
  logic [LANES-1:0]      stage1_mixed;
  logic                  stage2_accept;

  assign stage1_accept = !stage1_valid || stage2_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (stage1_accept) begin
      stage1_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_mask <= send_mask;
      stage1_cont <= segment_cont;
      stage1_draw <= send_draw;
      stage1_new_draw <= send_new_draw;
      stage1_pair <= pair;
      stage1_second <= pair ? group_second : '0;
      stage1_trailing <= send_final;
      stage1_tile_end <= send_final && group_last;
    end
  end

  vbs_gated_register #(
    .WIDTH      (LANES*QUAD),
    .GATE_WIDTH (16)
  ) u_stage1 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (advance),
    .data_in  (group_lanes),
    .data_out (stage1_lanes)
  );

  vbs_gated_register #(
    .WIDTH      (LANES),
    .GATE_WIDTH (16)
  ) u_stage1_mixed (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (advance),
    .data_in  (group_mixed),
    .data_out (stage1_mixed)
  );

  // Slot ranks for a fine draw (F), a coarse draw (A), and a coarse draw whose first
  // block goes on from an open coarse slot of the previous group (B). A rank is kept
  // one-hot and moves up one place past each lane that makes a slot, which is one
  // AND-OR level a lane instead of an adder chain.
  logic [LANES-1:0] full;
  logic [LANES-1:0] coarse_full;
  logic [LANES-1:0] merge;
  logic [LANES-1:0] make_a;
  logic [LANES-1:0] make_b;
  logic [2:0]       first_lane [LANES];
  logic [8:0]       onehot_a [LANES+1];
  logic [8:0]       onehot_b [LANES+1];
  logic [8:0]       onehot_f [LANES+1];
  logic [8:0]       onehot_s [LANES+1];
  logic [7:0]       place_a [LANES];
  logic [7:0]       place_b [LANES];
  logic [7:0]       place_f [LANES];
  logic [7:0]       place_s [LANES];
  logic [3:0]       count_a;
  logic [3:0]       count_b;
  logic [3:0]       count_f;
  logic [5:0]       block [LANES];
  logic [5:0]       trailing_block;
  logic             trailing_full;
  logic             trailing_index3;
  logic             trailing_cont;
  logic [8:0]       trailing_onehot_a;
  logic [8:0]       trailing_onehot_b;
  logic [2:0]       trailing_rank_a;
  logic [2:0]       trailing_rank_b;
  logic             all_cont;
  logic             cont_index3;
  logic [8:0]       head_onehot_a;
  logic [8:0]       head_onehot_b;
  logic [8:0]       head_onehot_f;

  function automatic logic [3:0] rank_of(input logic [8:0] onehot);
    rank_of = '0;
    for (int k = 0; k < 9; k++) begin
      if (onehot[k]) begin
        rank_of = rank_of | 4'(k);
      end
    end
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      full[i] = stage1_lanes[QUAD*i + 80 +: 4] == 4'hf && !stage1_mixed[i];
      block[i] = stage1_lanes[QUAD*i + 86 +: 6];
      coarse_full[i] = stage1_mask[i] && full[i];
    end

    for (int i = 0; i < LANES; i++) begin
      merge[i] = 1'b0;
      first_lane[i] = 3'(i);
      for (int d = 1; d <= 3; d++) begin
        if (i >= d) begin
          if (coarse_full[i] && coarse_full[i-d] && block[i-d] == block[i]
              && stage1_second[i] == stage1_second[i-d]) begin
            merge[i] = 1'b1;
            first_lane[i] = 3'(i - d);
          end
        end
      end
      make_a[i] = stage1_mask[i] && !merge[i];
      make_b[i] = make_a[i] && !(stage1_cont[i] && full[i]);
    end

    onehot_a[0] = 9'd1;
    onehot_b[0] = 9'd1;
    onehot_f[0] = 9'd1;
    onehot_s[0] = 9'd1;
    for (int i = 0; i < LANES; i++) begin
      onehot_a[i+1] = make_a[i] ? onehot_a[i] << 1 : onehot_a[i];
      onehot_b[i+1] = make_b[i] ? onehot_b[i] << 1 : onehot_b[i];
      onehot_f[i+1] = stage1_mask[i] ? onehot_f[i] << 1 : onehot_f[i];
      onehot_s[i+1] = (stage1_second[i] ? make_a[i] : stage1_mask[i]) ? onehot_s[i] << 1 : onehot_s[i];
    end

    for (int i = 0; i < LANES; i++) begin
      place_a[i] = onehot_a[first_lane[i]][7:0];
      place_b[i] = onehot_b[first_lane[i]][7:0];
      place_f[i] = onehot_f[i][7:0];
      place_s[i] = onehot_s[first_lane[i]][7:0];
    end

    count_a = rank_of(onehot_a[LANES]);
    count_b = rank_of(onehot_b[LANES]);
    count_f = rank_of(onehot_f[LANES]);

    trailing_block = '0;
    trailing_index3 = 1'b0;
    trailing_cont = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (stage1_mask[i]) begin
        trailing_block = block[i];
        trailing_index3 = stage1_lanes[QUAD*i + 84 +: 2] == 2'd3;
        trailing_cont = stage1_cont[i];
      end
    end

    trailing_full = 1'b0;
    trailing_onehot_a = '0;
    trailing_onehot_b = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (coarse_full[i] && block[i] == trailing_block && (stage1_second[i] || !stage1_pair)) begin
        trailing_full = 1'b1;
        trailing_onehot_a = stage1_pair ? onehot_s[i] : onehot_a[i];
        trailing_onehot_b = onehot_b[i];
      end
    end
    trailing_rank_a = rank_of(trailing_onehot_a)[2:0];
    trailing_rank_b = rank_of(trailing_onehot_b)[2:0];

    all_cont = stage1_mask != '0 && (stage1_mask & ~stage1_cont) == '0;

    // slots made by the head segment of a pair
    head_onehot_a = onehot_a[LANES];
    head_onehot_b = onehot_b[LANES];
    head_onehot_f = onehot_f[LANES];
    for (int i = LANES - 1; i >= 0; i--) begin
      if (stage1_second[i]) begin
        head_onehot_a = onehot_a[i];
        head_onehot_b = onehot_b[i];
        head_onehot_f = onehot_f[i];
      end
    end
    cont_index3 = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (stage1_cont[i] && stage1_lanes[QUAD*i + 84 +: 2] == 2'd3) begin
        cont_index3 = 1'b1;
      end
    end
  end

  // stage 2: the entry is taken from the queue and the slots are built in rank order
  logic                  stage2_valid;
  logic [LANES-1:0]      stage2_mask;
  logic [LANES-1:0]      stage2_cont;
  logic [LANES-1:0]      stage2_full;
  logic [9:0]            stage2_draw;
  logic                  stage2_new_draw;
  logic                  stage2_pair;
  logic [LANES-1:0]      stage2_second;
  logic [2:0]            stage2_second_start;
  logic [3:0]            stage2_second_count_a;
  logic [3:0]            stage2_second_count_f;
  logic                  stage2_trailing;
  logic                  stage2_tile_end;
  logic [LANES*QUAD-1:0] stage2_lanes;
  logic [LANES-1:0]      stage2_mixed;
  logic [7:0]            stage2_place_a [LANES];
  logic [7:0]            stage2_place_b [LANES];
  logic [7:0]            stage2_place_f [LANES];
  logic [3:0]            stage2_count_a;
  logic [3:0]            stage2_count_b;
  logic [3:0]            stage2_count_f;
  logic                  stage2_trailing_full;
  logic                  stage2_trailing_index3;
  logic                  stage2_trailing_cont;
  logic [2:0]            stage2_trailing_rank_a;
  logic [2:0]            stage2_trailing_rank_b;
  logic                  stage2_has_cont;
  logic                  stage2_all_cont;
  logic                  stage2_cont_index3;
  logic                  stage2_move;
  logic                  stage3_accept;

  assign stage2_accept = !stage2_valid || stage2_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (stage2_accept) begin
      stage2_valid <= stage1_valid;
    end
  end

  // Of a pair, the head segment keeps its ranks from 0 and its counts. The second
  // segment's ranks start at the head segment's lane count (its start), which no head
  // rank reaches, and its lanes carry their coarse ranks in the places of kind A. Its
  // counts and trailing block count from its start.
  always_ff @(posedge clk) begin
    if (stage2_accept && stage1_valid) begin
      stage2_mask <= stage1_mask;
      stage2_cont <= stage1_cont;
      stage2_full <= full;
      stage2_draw <= stage1_draw;
      stage2_new_draw <= stage1_new_draw;
      stage2_pair <= stage1_pair;
      stage2_second <= stage1_second;
      stage2_trailing <= stage1_trailing;
      stage2_tile_end <= stage1_tile_end;
      for (int i = 0; i < LANES; i++) begin
        stage2_place_a[i] <= stage1_second[i] ? place_s[i] : place_a[i];
        stage2_place_b[i] <= place_b[i];
        stage2_place_f[i] <= place_f[i];
      end
      stage2_count_a <= stage1_pair ? rank_of(head_onehot_a) : count_a;
      stage2_count_b <= stage1_pair ? rank_of(head_onehot_b) : count_b;
      stage2_count_f <= stage1_pair ? rank_of(head_onehot_f) : count_f;
      stage2_second_start <= rank_of(head_onehot_f)[2:0];
      stage2_second_count_a <= rank_of(onehot_s[LANES]) - rank_of(head_onehot_f);
      stage2_second_count_f <= count_f - rank_of(head_onehot_f);
      stage2_trailing_full <= trailing_full;
      stage2_trailing_index3 <= trailing_index3;
      stage2_trailing_cont <= trailing_cont;
      stage2_trailing_rank_a <= stage1_pair ? trailing_rank_a - rank_of(head_onehot_f)[2:0] : trailing_rank_a;
      stage2_trailing_rank_b <= stage1_pair ? trailing_rank_a - rank_of(head_onehot_f)[2:0] : trailing_rank_b;
      stage2_has_cont <= stage1_cont != '0;
      stage2_all_cont <= all_cont;
      stage2_cont_index3 <= cont_index3;
    end
  end

  vbs_gated_register #(
    .WIDTH      (LANES*QUAD),
    .GATE_WIDTH (16)
  ) u_stage2 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage2_accept && stage1_valid),
    .data_in  (stage1_lanes),
    .data_out (stage2_lanes)
  );

  vbs_gated_register #(
    .WIDTH      (LANES),
    .GATE_WIDTH (16)
  ) u_stage2_mixed (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage2_accept && stage1_valid),
    .data_in  (stage1_mixed),
    .data_out (stage2_mixed)
  );

  // draw-state entries, in the order of the reads
  localparam int ENTRIES = 8;

  logic [15:0] entry_queue [ENTRIES];
  logic [2:0]  entry_head;
  logic [2:0]  entry_tail;
  logic [3:0]  entry_count;
  logic        entry_ready;
  logic [15:0] entry;
  logic [15:0] draw_entry;
  logic [15:0] segment_entry;
  logic        take_entry;
  logic        entry_push;
  logic        entry_pop;

  // The entry is always taken from the queue, one cycle after it arrives, so that the
  // coarse bit, which selects every slot image, starts from a register. Of a pair, the
  // head segment goes on with the entry of the draw being placed, and the second
  // segment takes the next entry from the queue.
  assign entry_ready = !stage2_new_draw || entry_count != 4'd0;
  assign entry = entry_queue[entry_head];
  assign segment_entry = stage2_new_draw ? entry : draw_entry;
  assign stage2_move = stage2_valid && entry_ready && stage3_accept;
  assign take_entry = stage2_move && stage2_new_draw;
  assign entry_pop = take_entry;
  assign entry_push = table_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_count <= '0;
      draw_entry <= '0;
    end else begin
      if (entry_push) begin
        entry_tail <= entry_tail + 3'd1;
      end
      if (entry_pop) begin
        entry_head <= entry_head + 3'd1;
      end
      entry_count <= entry_count + 4'(entry_push) - 4'(entry_pop);
      if (take_entry) begin
        draw_entry <= entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_push) begin
      entry_queue[entry_tail] <= table_read_entry;
    end
  end

  // table reads ahead of the segments
  // Draw starts are read in stream order, one a cycle: first the starts that the group
  // register still holds, then those of the gather's offered group, then those of its group
  // register behind it. The offered group is taken once its first start is read, and its
  // other starts are then read from the group register, one a cycle, as its segments leave
  // one a cycle. The group register takes the next group only when all its starts are read.
  logic [LANES-1:0]    offered_unread;
  logic [LANES-1:0]    gathered_unread;
  logic [LANES-1:0]    gathered_boundary;
  logic [LANES-1:0]    group_starts;
  logic [LANES-1:0]    group_first;
  logic [9:0]          group_start_draw;
  logic [3:0]          reserved;
  logic                read_first;
  logic [9:0]          last_read_draw;
  logic [1:0]          present;
  logic [LANES-1:0]    unread [2];
  logic [LANES-1:0]    lanes [2];
  logic [LANES-1:0]    boundary [2];
  logic [LANES*10-1:0] draws [2];
  logic [1:0]          last;
  logic [LANES-1:0]    starts [2];
  logic [LANES-1:0]    through [2];
  logic [LANES-1:0]    unread_after [2];
  logic [LANES-1:0]    offered_after;
  logic [9:0]          start_draw [2];
  logic                on_group;
  logic                on_offered;
  logic                on_gathered;
  logic                look_start;
  logic                look_last;
  logic                look_step;
  logic [LANES-1:0]    look_after;
  logic                tile_passed;
  logic                offered_first_read;
  logic                gathered_first_read;

  always_comb begin
    gathered_boundary[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      gathered_boundary[i] = gathered_draw[10*i +: 10] != gathered_draw[10*(i-1) +: 10];
    end
  end

  assign present = {gathered_valid, sorted_valid};
  assign unread[0] = offered_unread;
  assign unread[1] = gathered_unread;
  assign lanes[0] = sorted_lane_valid;
  assign lanes[1] = gathered_lane_valid;
  assign boundary[0] = incoming_boundary;
  assign boundary[1] = gathered_boundary;
  assign draws[0] = sorted_draw;
  assign draws[1] = gathered_draw;
  assign last = {gathered_last, sorted_last};

  // Both groups are looked at side by side, and the choice between them comes last.
  always_comb begin
    logic found;

    for (int p = 0; p < 2; p++) begin
      // Lane 0 starts a draw at a tile's start or when it differs from the last read.
      for (int i = 0; i < LANES; i++) begin
        if (i == 0) begin
          starts[p][i] = present[p] && unread[p][i] && lanes[p][i]
                         && (read_first || draws[p][9:0] != last_read_draw);
        end else begin
          starts[p][i] = present[p] && unread[p][i] && lanes[p][i] && boundary[p][i];
        end
      end

      found = 1'b0;
      start_draw[p] = '0;
      for (int i = 0; i < LANES; i++) begin
        through[p][i] = !found;
        if (starts[p][i] && !found) begin
          start_draw[p] = draws[p][10*i +: 10];
        end
        found = found || starts[p][i];
      end

      // The group is done once no start remains behind the one read now.
      unread_after[p] = unread[p] & ~through[p];
      if ((starts[p] & ~through[p]) == '0) begin
        unread_after[p] = '0;
      end
    end
  end

  // first start left in the group register
  always_comb begin
    logic found;

    found = 1'b0;
    group_start_draw = '0;
    for (int i = 0; i < LANES; i++) begin
      group_first[i] = group_starts[i] && !found;
      if (group_starts[i] && !found) begin
        group_start_draw = group_lanes[QUAD*i + 92 +: 10];
      end
      found = found || group_starts[i];
    end
  end

  // A group is looked at only after every start ahead of it is read, so its lane 0 is
  // compared with the right draw, and only a looked-at group is taken.
  assign offered_read = !sorted_valid || offered_unread == '0;
  assign offered_ready = offered_read || offered_first_read;
  assign on_group = group_starts != '0;
  assign on_offered = !on_group && !offered_read;
  assign on_gathered = !on_group && offered_read && gathered_valid && gathered_unread != '0;
  assign look_start = on_group || (on_gathered ? starts[1] != '0 : starts[0] != '0);
  assign look_last = on_group ? group_last : (on_gathered ? gathered_last : sorted_last);
  assign look_after = on_group ? group_starts & ~group_first : (on_gathered ? unread_after[1] : unread_after[0]);

  assign table_read = look_start && !table_hold && reserved < 4'(ENTRIES);
  assign table_read_draw = on_group ? group_start_draw : (on_gathered ? start_draw[1] : start_draw[0]);
  assign look_step = (on_group || on_offered || on_gathered) && (!look_start || table_read);
  assign tile_passed = look_step && look_after == '0 && look_last;

  assign group_read = on_group ? look_step && look_after == '0 : 1'b1;
  assign offered_after = (look_step && on_offered) ? starts[0] & ~through[0] : starts[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      offered_unread <= '0;
      gathered_unread <= '0;
      group_starts <= '0;
      offered_first_read <= 1'b0;
      gathered_first_read <= 1'b0;
      read_first <= 1'b1;
      last_read_draw <= '0;
      read_tile <= '0;
      reserved <= '0;
    end else begin
      if (gathered_move) begin
        offered_unread <= (look_step && on_gathered) ? unread_after[1] : gathered_unread;
        offered_first_read <= gathered_first_read || (table_read && on_gathered);
      end else if (look_step && on_offered) begin
        offered_unread <= unread_after[0];
        if (table_read) begin
          offered_first_read <= 1'b1;
        end
      end

      if (gathered_move || !gathered_valid) begin
        gathered_unread <= '1;
        gathered_first_read <= 1'b0;
      end else if (look_step && on_gathered) begin
        gathered_unread <= unread_after[1];
        if (table_read) begin
          gathered_first_read <= 1'b1;
        end
      end

      if (group_load) begin
        group_starts <= offered_after;
      end else if (look_step && on_group) begin
        group_starts <= look_after;
      end

      if (table_read) begin
        read_first <= 1'b0;
        last_read_draw <= table_read_draw;
      end
      if (tile_passed) begin
        read_first <= 1'b1;
        read_tile <= read_tile + 4'd1;
      end
      reserved <= reserved + 4'(table_read) - 4'(entry_pop);
    end
  end

  // The gather goes on reading records while its output waits, when the offered group
  // will be taken within two cycles if nothing stalls, so that the reads land as it leaves.
  // A group not yet looked at is looked at in the cycle after the group register's last
  // start is read, and can be taken in the cycle after that.
  always_comb begin
    logic [3:0] cuts_left;
    logic [3:0] starts_left;

    cuts_left = '0;
    starts_left = '0;
    for (int i = 0; i < LANES; i++) begin
      cuts_left = cuts_left + 4'(cut[i]);
      starts_left = starts_left + 4'(group_starts[i]);
    end
    take_soon = (!group_valid || cuts_left <= 4'd2) && (warp_ready || !final_valid)
                && (offered_ready ? starts_left <= 4'd3 : starts_left <= 4'd1);
  end

  // Slots in rank order. Merging lanes share their block's rank, so the OR of their
  // images is the coarse slot. Lanes that merge into the open coarse slot of the
  // previous group are ORed into a slot of their own instead.
  logic                  coarse;
  logic                  second_coarse;
  logic [3:0]            second_count_in;
  logic                  open_ahead;
  logic                  use_b;
  logic [SLOT-1:0]       image [LANES];
  logic [7:0]            place [LANES];
  logic [LANES-1:0]      to_open;
  logic [8*SLOT-1:0]     ranked;
  logic [SLOT-1:0]       open_image;
  logic [3:0]            count_in;
  logic [2:0]            trailing_rank_in;

  // coarse bits of the head segment's draw and of a pair's second draw
  assign coarse = (stage2_new_draw && !stage2_pair) ? entry[0] : draw_entry[0];
  assign second_coarse = entry[0];
  assign use_b = coarse && stage2_has_cont && open_ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [QUAD-1:0] lane;
      logic [1:0]      quad;
      logic [SLOT-1:0] fine_image;
      logic [SLOT-1:0] coarse_image;

      lane = stage2_lanes[QUAD*i +: QUAD];
      quad = lane[85:84];
      fine_image = {1'b0, stage2_mixed[i], lane[79:0], lane[83:80], lane[91:84], 1'b0, 1'b1};
      coarse_image = '0;
      coarse_image[0] = 1'b1;
      coarse_image[1] = 1'b1;
      coarse_image[9:2] = {2'b00, lane[91:86]};
      for (int j = 0; j < 4; j++) begin
        coarse_image[10 + j] = (quad == 2'(j));
        coarse_image[14 + 20*j +: 20] = (quad == 2'(j)) ? lane[19:0] : 20'd0;
      end
      image[i] = ((stage2_second[i] ? second_coarse : coarse) && stage2_full[i]) ? coarse_image : fine_image;
      to_open[i] = use_b && stage2_cont[i] && stage2_full[i];
      if (stage2_second[i]) begin
        place[i] = second_coarse ? stage2_place_a[i] : stage2_place_f[i];
      end else if (!coarse) begin
        place[i] = stage2_place_f[i];
      end else if (use_b) begin
        place[i] = stage2_place_b[i];
      end else begin
        place[i] = stage2_place_a[i];
      end
      if (!stage2_mask[i] || to_open[i]) begin
        place[i] = '0;
      end
    end

    for (int r = 0; r < 8; r++) begin
      ranked[SLOT*r +: SLOT] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (place[i][r]) begin
          ranked[SLOT*r +: SLOT] = ranked[SLOT*r +: SLOT] | image[i];
        end
      end
    end

    open_image = '0;
    for (int i = 0; i < 3 && i < LANES; i++) begin
      if (to_open[i]) begin
        open_image = open_image | image[i];
      end
    end

    if (!coarse) begin
      count_in = stage2_count_f;
    end else if (use_b) begin
      count_in = stage2_count_b;
    end else begin
      count_in = stage2_count_a;
    end
    second_count_in = '0;
    if (stage2_pair) begin
      second_count_in = second_coarse ? stage2_second_count_a : stage2_second_count_f;
    end
    trailing_rank_in = use_b ? stage2_trailing_rank_b : stage2_trailing_rank_a;
  end

  // stage 3: slot placer
  logic                  stage3_valid;
  logic [9:0]            stage3_draw;
  logic [15:0]           stage3_entry;
  logic                  stage3_coarse;
  logic                  stage3_use_b;
  logic                  stage3_new_draw;
  logic                  stage3_new_warp;
  logic                  stage3_trailing;
  logic                  stage3_tile_end;
  logic [3:0]            stage3_count;
  logic                  stage3_pair;
  logic [3:0]            stage3_second_count;
  logic [2:0]            stage3_second_start;
  logic                  stage3_trailing_full;
  logic                  stage3_trailing_index3;
  logic                  stage3_trailing_cont;
  logic [2:0]            stage3_trailing_rank;
  logic                  stage3_all_cont;
  logic                  stage3_cont_index3;
  logic [8*SLOT-1:0]     stage3_ranked;
  logic [SLOT-1:0]       stage3_open_image;
  logic                  stage3_merged;
  logic                  proceed;
  logic                  absorb;
  logic                  head_over;

  assign stage3_accept = !stage3_valid || proceed;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else if (stage3_accept) begin
      stage3_valid <= stage2_move;
    end
  end

  // A pair's coarse bit and trailing block are those of its second draw, whose slots
  // start the next warp. The count is that of the head segment, and drops to 0 once the
  // head segment has gone on alone (head_over).
  always_ff @(posedge clk) begin
    if (stage2_move) begin
      stage3_draw <= stage2_draw;
      stage3_entry <= segment_entry;
      stage3_coarse <= stage2_pair ? second_coarse : coarse;
      stage3_use_b <= use_b;
      stage3_new_draw <= stage2_new_draw;
      stage3_new_warp <= stage2_new_draw && !stage2_pair;
      stage3_trailing <= stage2_trailing;
      stage3_tile_end <= stage2_tile_end;
      stage3_count <= count_in;
      stage3_pair <= stage2_pair;
      stage3_second_count <= second_count_in;
      stage3_second_start <= stage2_second_start;
      stage3_trailing_full <= stage2_trailing_full;
      stage3_trailing_index3 <= stage2_trailing_index3;
      stage3_trailing_cont <= stage2_trailing_cont;
      stage3_trailing_rank <= trailing_rank_in;
      stage3_all_cont <= stage2_all_cont;
      stage3_cont_index3 <= stage2_cont_index3;
    end else if (head_over) begin
      stage3_count <= '0;
    end
  end

  vbs_gated_register #(
    .WIDTH      (9*SLOT),
    .GATE_WIDTH (16)
  ) u_stage3 (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (stage2_move),
    .data_in  ({open_image, ranked}),
    .data_out ({stage3_open_image, stage3_ranked})
  );

  // warp register, output register and the open coarse slot
  logic [767:0] warp;
  logic [3:0]   warp_count;
  logic [9:0]   warp_draw_id;
  logic [15:0]  warp_entry;
  logic         close_pending;
  logic [767:0] final_data;
  logic [9:0]   final_draw;
  logic [15:0]  final_state;
  logic         final_last;
  logic         final_valid;
  logic         final_wait;
  logic         final_leaving;
  logic         final_free;
  logic         open_valid;
  logic [2:0]   open_position;
  logic         open_in_final;

  assign final_leaving = final_valid && !final_wait && warp_ready;
  assign final_free = !final_valid || final_leaving;

  assign warp_valid = final_valid && !final_wait;
  assign warp_data = final_data;
  assign warp_draw = final_draw;
  assign warp_state = final_state;
  assign warp_last = final_last;

  // merge into the open coarse slot
  logic open_stays;
  logic open_closes;

  assign open_stays = stage3_all_cont && stage3_trailing && !stage3_tile_end && !stage3_cont_index3;
  assign open_closes = absorb && !open_stays;
  assign absorb = stage3_valid && open_valid && !stage3_merged && !close_pending;

  // slot placement
  logic [3:0]      base;
  logic [4:0]      total;
  logic            overflow;
  logic            close_now;
  logic            emit;
  logic [SLOT-1:0] placed [8];
  logic [7:0]      placed_next;
  logic [SLOT-1:0] warp_merged [8];
  logic [767:0]    emitted;
  logic [767:0]    warp_next;
  logic [767:0]    final_absorbed;
  logic            create_open;
  logic [4:0]      open_target;
  logic            keep_open;

  // Of a pair, the head segment's slots close the warp of its draw, which leaves unless
  // it is empty, and the second segment's slots start the next warp. Both go in one cycle
  // when the head segment's slots fit behind the warp and the second segment's fit below
  // them. Otherwise the head segment goes first (head_over): it sends its warp, keeps any
  // slots beyond a full warp for the next, and the second segment follows a cycle later.
  logic pair_two;

  assign base = (stage3_new_warp && warp_count != 4'd0) ? 4'd8 : warp_count;
  assign total = 5'(base) + 5'(stage3_count);
  assign overflow = total > 5'd8;
  assign pair_two = stage3_pair && stage3_count != 4'd0 && (overflow || stage3_second_count > base);
  assign close_now = stage3_tile_end && !overflow && !stage3_pair;
  assign emit = overflow || close_now || (stage3_pair && total != 5'd0);
  assign head_over = stage3_valid && pair_two && !close_pending && final_free;
  assign proceed = stage3_valid && !close_pending && !pair_two && (!emit || final_free);

  // Position s takes rank (s - base) mod 8, and belongs to the next warp below base.
  // Of a pair, the positions that the head segment leaves free below its slots take the
  // second segment's ranks, from its start up, and belong to the next warp.
  // The selects are registered one cycle ahead from the next fill count, because each
  // one fans out to a whole slot.
  logic [3:0] warp_count_next;
  logic       next_new_warp;
  logic [3:0] next_count;
  logic [3:0] next_base;
  logic       next_pair;
  logic [3:0] next_second_count;
  logic [2:0] next_start;
  logic       next_second;
  logic [7:0] select_next [8];
  logic [7:0] select [8];
  logic [7:0] next_placed_next;

  always_comb begin
    warp_count_next = warp_count;
    if (reset) begin
      warp_count_next = '0;
    end else if (close_pending && final_free) begin
      warp_count_next = '0;
    end else if (head_over) begin
      warp_count_next = overflow ? 4'(total - 5'd8) : 4'd0;
    end else if (proceed) begin
      if (stage3_pair) begin
        warp_count_next = stage3_second_count;
      end else if (close_now) begin
        warp_count_next = '0;
      end else if (overflow) begin
        warp_count_next = 4'(total - 5'd8);
      end else begin
        warp_count_next = total[3:0];
      end
    end

    next_new_warp = stage2_move ? stage2_new_draw && !stage2_pair : stage3_new_warp;
    next_count = stage2_move ? count_in : (head_over ? 4'd0 : stage3_count);
    next_base = (next_new_warp && warp_count_next != 4'd0) ? 4'd8 : warp_count_next;
    next_pair = stage2_move ? stage2_pair : stage3_pair;
    next_second_count = stage2_move ? second_count_in : stage3_second_count;
    next_start = stage2_move ? stage2_second_start : stage3_second_start;
    next_second = next_pair && (next_count == 4'd0
                                || (5'(next_base) + 5'(next_count) <= 5'd8 && next_second_count <= next_base));
    for (int p = 0; p < 8; p++) begin
      logic [2:0] rank;
      logic       head;

      rank = 3'(p) - next_base[2:0];
      head = 4'(rank) < next_count;
      select_next[p] = '0;
      if (head) begin
        select_next[p][rank] = 1'b1;
      end else if (next_second && 4'(p) < next_second_count) begin
        select_next[p][3'(p) + next_start] = 1'b1;
      end
      next_placed_next[p] = next_pair ? !(head && 4'(p) >= next_base) : 4'(p) < next_base;
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
    placed_next <= next_placed_next;
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      placed[p] = '0;
      for (int r = 0; r < 8; r++) begin
        if (select[p][r]) begin
          placed[p] = placed[p] | stage3_ranked[SLOT*r +: SLOT];
        end
      end
    end

    for (int s = 0; s < 8; s++) begin
      warp_merged[s] = warp[SLOT*s +: SLOT];
      if (absorb && !open_in_final && open_position == 3'(s)) begin
        warp_merged[s] = warp_merged[s] | stage3_open_image;
      end
    end

    for (int s = 0; s < 8; s++) begin
      emitted[SLOT*s +: SLOT] = warp_merged[s] | (placed_next[s] ? '0 : placed[s]);
      if (close_pending) begin
        warp_next[SLOT*s +: SLOT] = '0;
      end else if ((proceed || head_over) && emit) begin
        warp_next[SLOT*s +: SLOT] = placed_next[s] ? placed[s] : '0;
      end else if (proceed) begin
        warp_next[SLOT*s +: SLOT] = warp_merged[s] | placed[s];
      end else begin
        warp_next[SLOT*s +: SLOT] = warp_merged[s];
      end
      if (reset) begin
        warp_next[SLOT*s +: SLOT] = '0;
      end
    end

    for (int s = 0; s < 8; s++) begin
      final_absorbed[SLOT*s +: SLOT] = final_data[SLOT*s +: SLOT];
      if (absorb && open_in_final && open_position == 3'(s)) begin
        final_absorbed[SLOT*s +: SLOT] = final_data[SLOT*s +: SLOT] | stage3_open_image;
      end
    end
  end

  // A new open coarse slot: the segment ends its group, the tile goes on, and the
  // trailing block has a fully covered quad but not yet its last quad.
  assign open_target = (stage3_pair ? 5'd8 : 5'(base)) + 5'(stage3_trailing_rank);
  assign create_open = stage3_coarse && stage3_trailing && !stage3_tile_end && stage3_trailing_full
                       && !stage3_trailing_index3 && !(stage3_use_b && stage3_trailing_cont);
  assign keep_open = stage3_use_b && stage3_trailing_cont && open_stays;

  // Stage 2 moves on only when stage 3 is empty or proceeds, and every segment that
  // proceeds while a slot is open either keeps it open or closes it.
  assign open_ahead = stage3_valid ? (create_open || keep_open) : open_valid;

  logic        load_final;
  logic        final_gets_open;
  logic [9:0]  emitted_draw;
  logic [15:0] emitted_state;

  assign load_final = (proceed && emit) || head_over || (close_pending && final_free);

  // A pair's head segment belongs to the draw of the warp register.
  always_comb begin
    if (warp_count != 4'd0 || stage3_pair) begin
      emitted_draw = warp_draw_id;
      emitted_state = warp_entry;
    end else if (stage3_count != 4'd0) begin
      emitted_draw = stage3_draw;
      emitted_state = stage3_entry;
    end else begin
      emitted_draw = '0;
      emitted_state = '0;
    end

    final_gets_open = 1'b0;
    if (proceed && emit && create_open && !open_target[3]) begin
      final_gets_open = 1'b1;
    end
    if (proceed && emit && keep_open && !open_in_final) begin
      final_gets_open = 1'b1;
    end
  end

  vbs_gated_register #(
    .WIDTH      (768),
    .GATE_WIDTH (16)
  ) u_warp (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (proceed || absorb || head_over || (close_pending && final_free)),
    .data_in  (warp_next),
    .data_out (warp)
  );

  vbs_gated_register #(
    .WIDTH      (768 + 10 + 16 + 1),
    .GATE_WIDTH (16)
  ) u_final (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (load_final || (absorb && open_in_final)),
    .data_in  (load_final ? {close_pending || close_now, emitted_state, emitted_draw, close_pending ? warp : emitted}
                          : {final_last, final_state, final_draw, final_absorbed}),
    .data_out ({final_last, final_state, final_draw, final_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      warp_count <= '0;
      warp_draw_id <= '0;
      warp_entry <= '0;
      close_pending <= 1'b0;
      final_valid <= 1'b0;
      final_wait <= 1'b0;
      open_valid <= 1'b0;
      open_position <= '0;
      open_in_final <= 1'b0;
      stage3_merged <= 1'b0;
    end else begin
      warp_count <= warp_count_next;
      if (close_pending && final_free) begin
        close_pending <= 1'b0;
      end else if (proceed) begin
        close_pending <= stage3_tile_end && (overflow || stage3_pair);
        if (stage3_new_draw) begin
          warp_draw_id <= stage3_draw;
          warp_entry <= stage3_entry;
        end
      end

      if (load_final) begin
        final_valid <= 1'b1;
        final_wait <= final_gets_open;
      end else if (final_leaving) begin
        final_valid <= 1'b0;
      end else if (absorb && open_in_final && !open_stays) begin
        final_wait <= 1'b0;
      end

      if (proceed) begin
        stage3_merged <= 1'b0;
      end else if (absorb) begin
        stage3_merged <= 1'b1;
      end

      if (proceed && create_open) begin
        open_valid <= 1'b1;
        open_position <= open_target[2:0];
        open_in_final <= emit && !open_target[3];
      end else if (proceed && keep_open) begin
        open_in_final <= open_in_final || emit;
      end else if (open_closes) begin
        open_valid <= 1'b0;
      end
    end
  end

  // checks
  no_read_while_held: assert property (@(posedge clk) disable iff (reset)
    table_read |-> !table_hold);

  no_lost_open_slot: assert property (@(posedge clk) disable iff (reset)
    (final_valid && final_wait) |-> (open_valid && open_in_final));

  // A group is taken only once its first start is read, and lane 0 holds that
  // start if it holds one.
  no_unread_first_lane: assert property (@(posedge clk) disable iff (reset)
    !group_starts[0]);

endmodule
