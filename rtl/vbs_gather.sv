// Gather: reads a tile's sorted descriptors from half B and its records in that order.
// Descriptor groups land in a 16-entry queue. From the queue head, lanes that
// meet in one record bank are read in successive waves, and the returning records
// are assembled into a group register and then moved to the output register. When
// the output holds, a wave that finds the group register full is dropped and the
// queue replays from its oldest group, so no data buffer is needed for the reads
// in flight.
module vbs_gather #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 sorted_tile,
  input  logic                 sorted_tile_slot,
  input  logic [8:0]           sorted_tile_covered,
  output logic                 descriptors_released,

  output logic [7:0]           descriptor_read_enable,
  output logic [47:0]          descriptor_read_address,
  input  logic [8*18-1:0]      descriptor_read_data,

  output logic [7:0]           record_read_enable,
  output logic [47:0]          record_read_address,
  input  logic [1023:0]        record_read_data,

  output logic                 slot_release,
  output logic                 slot_release_slot,
  output logic                 lower_release,
  output logic                 lower_release_slot,
  input  logic [7:0]           lower_covered_0,
  input  logic [7:0]           lower_covered_1,

  output logic                 gathered_valid,
  output logic                 gathered_move,
  output logic [LANES-1:0]     gathered_lane_valid,
  output logic [LANES*10-1:0]  gathered_draw,
  output logic                 gathered_last,

  output logic                 sorted_valid,
  input  logic                 sorted_ready,
  input  logic                 take_soon,
  output logic [LANES-1:0]     sorted_lane_valid,
  output logic [LANES*128-1:0] sorted_record,
  output logic [LANES*8-1:0]   sorted_index,
  output logic [LANES*10-1:0]  sorted_draw,
  output logic                 sorted_last
);

  localparam bit ROTATE = (LANES != 8);
  localparam int DEPTH = 16;
  localparam int POINTER = $clog2(DEPTH) + 1;
  localparam int ENTRY = LANES*9 + 2;

  // descriptor reads, one group a cycle while the queue has room
  logic               reader_active;
  logic               reader_slot;
  logic [8:0]         reader_covered;
  logic [5:0]         reader_group;
  logic [POINTER-1:0] reserved;
  logic               reader_issue;
  logic [2:0]         reader_low;
  logic [LANES-1:0]   reader_lanes;
  logic               reader_last;
  logic               group_free;

  assign reader_issue = reader_active && reserved < POINTER'(DEPTH);

  vbs_bank_read #(.LANES(LANES), .HALF(1'b1)) u_reader (
    .group(reader_group),
    .covered(reader_covered),
    .issue(reader_issue),
    .low(reader_low),
    .lanes(reader_lanes),
    .last(reader_last),
    .read_enable(descriptor_read_enable),
    .read_address(descriptor_read_address)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
      descriptors_released <= 1'b0;
      reserved <= '0;
    end else begin
      descriptors_released <= reader_issue && reader_last;
      if (sorted_tile) begin
        reader_active <= 1'b1;
      end else if (reader_issue && reader_last) begin
        reader_active <= 1'b0;
      end
      reserved <= reserved + POINTER'(reader_issue) - POINTER'(group_free);
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_tile) begin
      reader_slot <= sorted_tile_slot;
      reader_covered <= sorted_tile_covered;
      reader_group <= '0;
    end else if (reader_issue) begin
      reader_group <= reader_group + 6'd1;
    end
  end

  // reads in flight: request register, then the macro, whose output the queue takes
  logic             read_a_valid;
  logic             landed_valid;
  logic [LANES+4:0] read_a_info;
  logic [LANES+4:0] landed_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_a_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      read_a_valid <= reader_issue;
      landed_valid <= read_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_a_info <= {reader_slot, reader_last, reader_low, reader_lanes};
    landed_info <= read_a_info;
  end

  // landed group: quad indices in lane order
  logic [ENTRY-1:0] landed_entry;

  always_comb begin
    logic [2:0] bank;

    for (int lane = 0; lane < LANES; lane++) begin
      bank = (ROTATE ? landed_info[LANES +: 3] : 3'd0) + 3'(lane);
      landed_entry[lane*8 +: 8] = descriptor_read_data[bank*18 +: 8];
    end
    landed_entry[LANES*8 +: LANES] = landed_info[LANES-1:0];
    landed_entry[LANES*9] = landed_info[LANES+3];
    landed_entry[LANES*9 + 1] = landed_info[LANES+4];
  end

  // group queue: written at landing, freed when a group's last wave is in the group register
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] issue_pointer;
  logic [POINTER-1:0] free_pointer;
  logic [ENTRY-1:0]   queue [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    vbs_gated_register #(
      .WIDTH (ENTRY)
    ) u_entry (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (landed_valid && write_pointer[POINTER-2:0] == e),
      .data_in  (landed_entry),
      .data_out (queue[e])
    );
  end

  // record waves from the group at the issue pointer
  logic [ENTRY-1:0] issue_entry;
  logic [LANES-1:0] issue_pending;
  logic [LANES-1:0] pending;
  logic             fresh;
  logic [LANES-1:0] grant;
  logic             wave_last;
  logic             queue_has;
  logic             hold;
  logic             reject;
  logic             issue_wave;
  logic [7:0]       bank_read;
  logic [47:0]      bank_address;

  assign issue_entry = queue[issue_pointer[POINTER-2:0]];
  assign queue_has = (issue_pointer != write_pointer);
  assign issue_pending = fresh ? issue_entry[LANES*8 +: LANES] : pending;

  always_comb begin
    logic earlier_in_bank;

    for (int lane = 0; lane < LANES; lane++) begin
      earlier_in_bank = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (issue_pending[earlier] && issue_entry[earlier*8 +: 3] == issue_entry[lane*8 +: 3]) begin
          earlier_in_bank = 1'b1;
        end
      end
      grant[lane] = issue_pending[lane] && !earlier_in_bank;
    end
    wave_last = (issue_pending & ~grant) == '0;

    for (int bank = 0; bank < 8; bank++) begin
      bank_read[bank] = 1'b0;
      bank_address[bank*6 +: 6] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && issue_entry[lane*8 +: 3] == bank) begin
          bank_read[bank] = 1'b1;
          bank_address[bank*6 +: 6] |= {issue_entry[LANES*9 + 1], issue_entry[lane*8 + 3 +: 5]};
        end
      end
    end
  end

  // While the output waits, waves go on only when the compactor expects to take the
  // offered group by the time they land. A wave that lands on a held group is dropped.
  assign issue_wave = queue_has && !reject && (!hold || take_soon);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= '0;
      fresh <= 1'b1;
      record_read_enable <= '0;
    end else begin
      record_read_enable <= issue_wave ? bank_read : 8'd0;
      if (reject) begin
        issue_pointer <= free_pointer;
        fresh <= 1'b1;
      end else if (issue_wave) begin
        if (wave_last) begin
          issue_pointer <= issue_pointer + 1'b1;
          fresh <= 1'b1;
        end else begin
          fresh <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_wave) begin
      pending <= issue_pending & ~grant;
    end
  end

  // the read addresses load whenever a group waits, only the enables follow the grants
  for (genvar b = 0; b < 8; b++) begin : bank
    vbs_gated_register #(
      .WIDTH (6)
    ) u_read (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (queue_has),
      .data_in  (bank_address[b*6 +: 6]),
      .data_out (record_read_address[b*6 +: 6])
    );
  end

  // wave tags beside the reads in flight: lanes, their banks, last wave of the group
  localparam int TAG = LANES*4 + 1;

  logic [TAG-1:0] wave_tag;
  logic           tag_a_valid;
  logic           tag_w_valid;
  logic [TAG-1:0] tag_a;
  logic [TAG-1:0] tag_w;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wave_tag[lane*3 +: 3] = issue_entry[lane*8 +: 3];
    end
    wave_tag[LANES*3 +: LANES] = grant;
    wave_tag[LANES*4] = wave_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_a_valid <= 1'b0;
      tag_w_valid <= 1'b0;
    end else begin
      tag_a_valid <= issue_wave;
      tag_w_valid <= tag_a_valid && !reject;
    end
  end

  vbs_gated_register #(
    .WIDTH (TAG)
  ) u_tag_a (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (issue_wave),
    .data_in  (wave_tag),
    .data_out (tag_a)
  );

  vbs_gated_register #(
    .WIDTH (TAG)
  ) u_tag_w (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (tag_a_valid),
    .data_in  (tag_a),
    .data_out (tag_w)
  );

  // group register, first stage of the data crossbar
  logic                 group_complete;
  logic                 group_move;
  logic                 accept;
  logic                 output_valid;
  logic [ENTRY-1:0]     free_entry;
  logic [LANES*128-1:0] group_record;
  logic [LANES-1:0]     group_lane_valid;
  logic [LANES*8-1:0]   group_index;
  logic                 group_last;

  assign free_entry = queue[free_pointer[POINTER-2:0]];
  assign group_move = group_complete && (!output_valid || sorted_ready);
  assign hold = group_complete && !group_move;
  assign accept = tag_w_valid && !hold;
  assign reject = tag_w_valid && hold;
  assign group_free = accept && tag_w[LANES*4];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_record
    logic [2:0] select;

    assign select = tag_w[lane*3 +: 3];

    vbs_gated_register #(
      .WIDTH (128)
    ) u_record (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .enable   (accept && tag_w[LANES*3 + lane]),
      .data_in  (record_read_data[select*128 +: 128]),
      .data_out (group_record[lane*128 +: 128])
    );
  end

  vbs_gated_register #(
    .WIDTH (ENTRY - 1)
  ) u_group_info (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (accept),
    .data_in  (free_entry[ENTRY-2:0]),
    .data_out ({group_last, group_lane_valid, group_index})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      group_complete <= 1'b0;
      write_pointer <= '0;
      free_pointer <= '0;
      slot_release <= 1'b0;
    end else begin
      if (group_free) begin
        group_complete <= 1'b1;
      end else if (group_move) begin
        group_complete <= 1'b0;
      end
      if (landed_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (group_free) begin
        free_pointer <= free_pointer + 1'b1;
      end
      slot_release <= group_free && free_entry[LANES*9];
    end
  end

  always_ff @(posedge clk) begin
    if (group_free) begin
      slot_release_slot <= free_entry[LANES*9 + 1];
    end
  end

  // lower half of the slot (quads 0 to 127): released once every covered quad of it is read
  logic [7:0] lower_read;
  logic [7:0] lower_read_next;
  logic [3:0] lower_lanes;

  always_comb begin
    lower_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lower_lanes = lower_lanes + 4'(free_entry[LANES*8 + lane] && !free_entry[lane*8 + 7]);
    end
  end

  assign lower_read_next = lower_read + 8'(lower_lanes);

  always_ff @(posedge clk) begin
    if (reset) begin
      lower_read <= '0;
      lower_release <= 1'b0;
    end else begin
      lower_release <= group_free && lower_read_next == (free_entry[LANES*9 + 1] ? lower_covered_1 : lower_covered_0);
      if (group_free) begin
        lower_read <= free_entry[LANES*9] ? 8'd0 : lower_read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_free) begin
      lower_release_slot <= free_entry[LANES*9 + 1];
    end
  end

  // output register: the writer stored each quad's draw in record bits 29:20
  logic [LANES*10-1:0] group_draw;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_draw[lane*10 +: 10] = group_record[lane*128 + 20 +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (group_move) begin
      output_valid <= 1'b1;
    end else if (sorted_ready) begin
      output_valid <= 1'b0;
    end
  end

  vbs_gated_register #(
    .WIDTH (LANES*147 + 1)
  ) u_output (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .enable   (group_move),
    .data_in  ({group_last, group_lane_valid, group_draw, group_index, group_record}),
    .data_out ({sorted_last, sorted_lane_valid, sorted_draw, sorted_index, sorted_record})
  );

  assign sorted_valid = output_valid;

  // the complete group register, a step ahead of the output, for the compactor's table reads
  assign gathered_valid = group_complete;
  assign gathered_move = group_move;
  assign gathered_lane_valid = group_lane_valid;
  assign gathered_draw = group_draw;
  assign gathered_last = group_last;

  assert property (@(posedge clk) disable iff (reset) sorted_tile |-> !reader_active);
  assert property (@(posedge clk) disable iff (reset) reserved <= POINTER'(DEPTH));
  assert property (@(posedge clk) disable iff (reset) landed_valid |-> POINTER'(write_pointer - free_pointer) < POINTER'(DEPTH));

endmodule
