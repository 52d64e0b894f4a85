// Busselton-VBS top: visibility-buffer quad sorter
module busselton_vbs #(
  parameter int SORT_LANES = 8
) (
  input  logic         gpu_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_cfg,
  input  logic         in_last,
  input  logic [511:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [767:0] out_data,
  output logic [9:0]   out_draw,
  output logic [15:0]  out_state,
  output logic         out_last
);

  // Scan chains are stitched in the layout, which rewires these ports.
  assign scan_out = '0;

  // clocks and reset
  logic clk;
  logic reset_sync_n;
  logic reset;

  vbs_clocks u_clocks (
    .gpu_clk      (gpu_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .clk          (clk),
    .reset_sync_n (reset_sync_n),
    .reset        (reset)
  );

  // writer
  logic          writer_in_ready;
  logic          config_valid;
  logic          config_ready;
  logic [7:0]    config_address;
  logic [63:0]   config_word;
  logic          tile_start;
  logic          table_clear_done;
  logic [7:0]    record_write_enable;
  logic [47:0]   record_write_address;
  logic [1023:0] record_write_data;
  logic          key_write;
  logic          key_write_slot;
  logic [5:0]    key_write_row;
  logic [39:0]   key_write_keys;
  logic          tile_done;
  logic          tile_done_slot;
  logic [8:0]    tile_done_covered;
  logic          histogram_slot;
  logic          histogram_digit;
  logic [255:0]  histogram_counts;
  logic          slot_release;
  logic          slot_release_slot;
  logic          lower_release;
  logic          lower_release_slot;
  logic [7:0]    lower_covered_0;
  logic [7:0]    lower_covered_1;

  vbs_writer u_writer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_ready             (writer_in_ready),
    .in_cfg               (in_cfg),
    .in_last              (in_last),
    .in_data              (in_data),
    .config_valid         (config_valid),
    .config_ready         (config_ready),
    .config_address       (config_address),
    .config_word          (config_word),
    .tile_start           (tile_start),
    .table_clear_done     (table_clear_done),
    .record_write_enable  (record_write_enable),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .key_write            (key_write),
    .key_write_slot       (key_write_slot),
    .key_write_row        (key_write_row),
    .key_write_keys       (key_write_keys),
    .tile_done            (tile_done),
    .tile_done_slot       (tile_done_slot),
    .tile_done_covered    (tile_done_covered),
    .histogram_slot       (histogram_slot),
    .histogram_digit      (histogram_digit),
    .histogram_counts     (histogram_counts),
    .slot_release         (slot_release),
    .slot_release_slot    (slot_release_slot),
    .lower_release        (lower_release),
    .lower_release_slot   (lower_release_slot),
    .lower_covered_0      (lower_covered_0),
    .lower_covered_1      (lower_covered_1)
  );

  // No port takes a transfer while the logic behind it is in reset.
  assign in_ready = writer_in_ready & reset_sync_n;

  // sorter
  logic [7:0]            descriptor_write_enable;
  logic [47:0]           descriptor_write_address;
  logic [8*18-1:0]       descriptor_write_data;
  logic [7:0]            sorter_read_enable;
  logic [47:0]           sorter_read_address;
  logic [8*18-1:0]       descriptor_read_data;
  logic [8*18-1:0]       descriptor_macro_data;
  logic                  sorted_tile;
  logic                  sorted_tile_slot;
  logic [8:0]            sorted_tile_covered;
  logic                  descriptors_released;

  vbs_sorter #(
    .LANES (SORT_LANES)
  ) u_sorter (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .key_write                (key_write),
    .key_write_slot           (key_write_slot),
    .key_write_row            (key_write_row),
    .key_write_keys           (key_write_keys),
    .tile_done                (tile_done),
    .tile_done_slot           (tile_done_slot),
    .tile_done_covered        (tile_done_covered),
    .histogram_slot           (histogram_slot),
    .histogram_digit          (histogram_digit),
    .histogram_counts         (histogram_counts),
    .descriptor_write_enable  (descriptor_write_enable),
    .descriptor_write_address (descriptor_write_address),
    .descriptor_write_data    (descriptor_write_data),
    .descriptor_read_enable   (sorter_read_enable),
    .descriptor_read_address  (sorter_read_address),
    .descriptor_read_data     (descriptor_read_data),
    .sorted_tile              (sorted_tile),
    .sorted_tile_slot         (sorted_tile_slot),
    .sorted_tile_covered      (sorted_tile_covered),
    .descriptors_released     (descriptors_released)
  );

  // gather
  logic [7:0]                 gather_descriptor_read_enable;
  logic [47:0]                gather_descriptor_read_address;
  logic [7:0]                 record_read_enable;
  logic [47:0]                record_read_address;
  logic [1023:0]              record_read_data;
  logic                       sorted_valid;
  logic                       sorted_ready;
  logic                       take_soon;
  logic [SORT_LANES-1:0]      sorted_lane_valid;
  logic [SORT_LANES*128-1:0]  sorted_record;
  logic [SORT_LANES*8-1:0]    sorted_index;
  logic [SORT_LANES*10-1:0]   sorted_draw;
  logic                       sorted_last;
  logic                       gathered_valid;
  logic                       gathered_move;
  logic [SORT_LANES-1:0]      gathered_lane_valid;
  logic [SORT_LANES*10-1:0]   gathered_draw;
  logic                       gathered_last;

  vbs_gather #(
    .LANES (SORT_LANES)
  ) u_gather (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .sorted_tile             (sorted_tile),
    .sorted_tile_slot        (sorted_tile_slot),
    .sorted_tile_covered     (sorted_tile_covered),
    .descriptors_released    (descriptors_released),
    .descriptor_read_enable  (gather_descriptor_read_enable),
    .descriptor_read_address (gather_descriptor_read_address),
    .descriptor_read_data    (descriptor_macro_data),
    .record_read_enable      (record_read_enable),
    .record_read_address     (record_read_address),
    .record_read_data        (record_read_data),
    .slot_release            (slot_release),
    .slot_release_slot       (slot_release_slot),
    .lower_release           (lower_release),
    .lower_release_slot      (lower_release_slot),
    .lower_covered_0         (lower_covered_0),
    .lower_covered_1         (lower_covered_1),
    .sorted_valid            (sorted_valid),
    .sorted_ready            (sorted_ready),
    .take_soon               (take_soon),
    .sorted_lane_valid       (sorted_lane_valid),
    .sorted_record           (sorted_record),
    .sorted_index            (sorted_index),
    .sorted_draw             (sorted_draw),
    .sorted_last             (sorted_last),
    .gathered_valid          (gathered_valid),
    .gathered_move           (gathered_move),
    .gathered_lane_valid     (gathered_lane_valid),
    .gathered_draw           (gathered_draw),
    .gathered_last           (gathered_last)
  );

  // record and descriptor storage
  vbs_records u_records (
    .clk           (clk),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data)
  );

  vbs_descriptors u_descriptors (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_enable        (descriptor_write_enable),
    .write_address       (descriptor_write_address),
    .write_data          (descriptor_write_data),
    .sorter_read_enable  (sorter_read_enable),
    .sorter_read_address (sorter_read_address),
    .gather_read_enable  (gather_descriptor_read_enable),
    .gather_read_address (gather_descriptor_read_address),
    .read_data           (descriptor_read_data),
    .macro_read_data     (descriptor_macro_data)
  );

  // compactor
  logic [3:0]   read_tile;
  logic         table_hold;
  logic         table_read;
  logic [9:0]   table_read_draw;
  logic         table_read_done;
  logic [15:0]  table_read_entry;
  logic         warp_valid;
  logic         warp_ready;
  logic [767:0] warp_data;
  logic [9:0]   warp_draw;
  logic [15:0]  warp_state;
  logic         warp_last;

  vbs_compactor #(
    .LANES (SORT_LANES)
  ) u_compactor (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .sorted_valid        (sorted_valid),
    .sorted_ready        (sorted_ready),
    .take_soon           (take_soon),
    .sorted_lane_valid   (sorted_lane_valid),
    .sorted_record       (sorted_record),
    .sorted_index        (sorted_index),
    .sorted_draw         (sorted_draw),
    .sorted_last         (sorted_last),
    .gathered_valid      (gathered_valid),
    .gathered_move       (gathered_move),
    .gathered_lane_valid (gathered_lane_valid),
    .gathered_draw       (gathered_draw),
    .gathered_last       (gathered_last),
    .read_tile           (read_tile),
    .table_hold          (table_hold),
    .table_read          (table_read),
    .table_read_draw     (table_read_draw),
    .table_read_done     (table_read_done),
    .table_read_entry    (table_read_entry),
    .warp_valid          (warp_valid),
    .warp_ready          (warp_ready),
    .warp_data           (warp_data),
    .warp_draw           (warp_draw),
    .warp_state          (warp_state),
    .warp_last           (warp_last)
  );

  // fence and output register
  logic         fence_out_valid;
  logic         table_write;
  logic [7:0]   table_write_address;
  logic [63:0]  table_write_data;

  vbs_fence u_fence (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .config_ready        (config_ready),
    .config_address      (config_address),
    .config_word         (config_word),
    .tile_start          (tile_start),
    .table_clear_done    (table_clear_done),
    .read_tile           (read_tile),
    .table_hold          (table_hold),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .warp_valid          (warp_valid),
    .warp_ready          (warp_ready),
    .warp_data           (warp_data),
    .warp_draw           (warp_draw),
    .warp_state          (warp_state),
    .warp_last           (warp_last),
    .out_valid           (fence_out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_draw            (out_draw),
    .out_state           (out_state),
    .out_last            (out_last)
  );

  assign out_valid = fence_out_valid & reset_sync_n;

  // Both qualifiers only matter while reset_sync_n falls, which is asynchronous. When it
  // rises, the writer and the fence are still held in reset, so its rising edge never
  // reaches a port.
  quiet_at_reset_release: assert property (@(posedge clk)
    $rose(reset_sync_n) |-> (!fence_out_valid && !writer_in_ready));

  // draw-state table
  vbs_draw_state u_draw_state (
    .clk           (clk),
    .reset         (reset),
    .read_request  (table_read),
    .read_draw     (table_read_draw),
    .read_done     (table_read_done),
    .read_entry    (table_read_entry),
    .write_request (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data)
  );

endmodule
