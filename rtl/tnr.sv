module tnr #(
  parameter int NOISE_SEGMENTS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [23:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  input  logic [31:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic        s_ref_tlast,
  input  logic        s_ref_tuser,

  output logic [31:0] m_wb_tdata,
  output logic        m_wb_tvalid,
  input  logic        m_wb_tready,
  output logic        m_wb_tlast,
  output logic        m_wb_tuser,
  output logic [23:0] m_dm_tdata,
  output logic        m_dm_tvalid,
  input  logic        m_dm_tready,
  output logic        m_dm_tlast,
  output logic        m_dm_tuser,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic                           core_reset_n;
  logic                           ring_reset_n;

  logic [11:0]                    frame_width;
  logic [11:0]                    frame_height;
  logic [21:0]                    min_region;
  logic [16*9-1:0]                blend_weight;
  logic [4*NOISE_SEGMENTS*60-1:0] noise_table;

  logic                           core_ready;
  logic                           init_active;
  logic                           wait_sof;
  logic                           frame_start;
  logic                           busy;
  logic                           accept_wait;
  logic                           accept_frame;
  logic                           step;
  logic                           input_step;
  logic                           last_step;
  logic [9:0]                     column;
  logic [10:0]                    row;
  logic                           column_first;
  logic                           column_last;
  logic                           position_first;
  logic                           output_first;
  logic                           row_input;
  logic                           row_top;
  logic                           row_centre;
  logic [9:0]                     read_address;
  logic [3:0]                     read_select;

  logic                           pix_present;
  logic                           ref_present;
  logic                           pix_head_user;
  logic                           ref_head_user;
  logic [23:0]                    pix_data;
  logic [31:0]                    ref_data;
  logic                           pix_framing_event;
  logic                           ref_framing_event;

  logic [23:0]                    cur_top;
  logic [23:0]                    cur_middle;
  logic [23:0]                    cur_bottom;
  logic [31:0]                    ref_top;
  logic [31:0]                    ref_middle;
  logic [31:0]                    ref_bottom;

  logic                           loop_valid;
  logic [9:0]                     loop_pair;
  logic [10:0]                    loop_row;
  logic [1:0]                     loop_low;
  logic [1:0]                     loop_high;
  logic                           pixel_valid;
  logic                           pixel_first;
  logic                           pixel_last;
  logic [23:0]                    pixel_cur;
  logic [31:0]                    pixel_ref;

  logic                           pair_masked;
  logic                           pair_motion_forced;
  logic                           resolve_done;
  logic [10:0]                    labels_used;
  logic                           label_overflow_event;
  logic                           merge_overflow_event;

  logic                           loop_masked;
  logic                           memory_owner;
  logic                           merge_read_enable;
  logic [9:0]                     merge_read_address;
  logic                           merge_write_enable;
  logic [9:0]                     merge_write_address;
  logic [11:0]                    merge_write_data;
  logic                           stats_read_enable;
  logic [9:0]                     stats_read_address;
  logic                           stats_write_enable;
  logic [9:0]                     stats_write_address;
  logic [22:0]                    stats_write_data;
  logic [11:0]                    merge_data;
  logic [22:0]                    stats_data;
  logic                           unions_done;
  logic                           block_write;
  logic [10:0]                    block_entry;

  logic                           push;
  logic                           push_first;
  logic                           push_last;
  logic [31:0]                    write_back_data;
  logic [23:0]                    demosaic_data;
  logic                           output_room;

  assign scan_out = '0;

  // resets
  tnr_reset_sync u_reset_core (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  tnr_reset_sync u_reset_ring (
    .clk(clk_ring),
    .reset_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .reset_out_n(ring_reset_n)
  );

  // input streams
  tnr_stream_in u_stream_in (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .s_ref_tdata(s_ref_tdata),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tready(s_ref_tready),
    .s_ref_tlast(s_ref_tlast),
    .s_ref_tuser(s_ref_tuser),
    .accept_wait(accept_wait),
    .accept_frame(accept_frame),
    .frame_start(frame_start),
    .pair_count(frame_width[11:1]),
    .frame_height(frame_height),
    .wait_sof(wait_sof),
    .input_step(input_step),
    .position_first(position_first),
    .column_last(column_last),
    .pix_present(pix_present),
    .ref_present(ref_present),
    .pix_head_user(pix_head_user),
    .ref_head_user(ref_head_user),
    .pix_data(pix_data),
    .ref_data(ref_data),
    .pix_framing_event(pix_framing_event),
    .ref_framing_event(ref_framing_event)
  );

  // frame state and steps
  tnr_frame_control u_frame_control (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .pair_count(frame_width[11:1]),
    .frame_height(frame_height),
    .pix_present(pix_present),
    .ref_present(ref_present),
    .pix_head_user(pix_head_user),
    .ref_head_user(ref_head_user),
    .output_room(output_room),
    .resolve_done(resolve_done),
    .core_ready(core_ready),
    .init_active(init_active),
    .wait_sof(wait_sof),
    .frame_start(frame_start),
    .busy(busy),
    .accept_wait(accept_wait),
    .accept_frame(accept_frame),
    .step(step),
    .input_step(input_step),
    .last_step(last_step),
    .column(column),
    .row(row),
    .column_first(column_first),
    .column_last(column_last),
    .position_first(position_first),
    .output_first(output_first),
    .row_input(row_input),
    .row_top(row_top),
    .row_centre(row_centre),
    .read_address(read_address),
    .read_select(read_select)
  );

  // line memories
  tnr_line_buffers u_lines (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .step(step),
    .input_step(input_step),
    .column(column),
    .row_phase(row[1:0]),
    .pix_data(pix_data),
    .ref_data(ref_data),
    .read_address(read_address),
    .read_select(read_select),
    .cur_top(cur_top),
    .cur_middle(cur_middle),
    .cur_bottom(cur_bottom),
    .ref_top(ref_top),
    .ref_middle(ref_middle),
    .ref_bottom(ref_bottom)
  );

  // motion and thresholds
  tnr_motion #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) u_motion (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .step(step),
    .noise_table(noise_table),
    .column(column),
    .row(row),
    .column_first(column_first),
    .column_last(column_last),
    .output_first(output_first),
    .row_input(row_input),
    .row_top(row_top),
    .row_centre(row_centre),
    .cur_top(cur_top),
    .cur_middle(cur_middle),
    .cur_bottom(cur_bottom),
    .ref_top(ref_top),
    .ref_middle(ref_middle),
    .ref_bottom(ref_bottom),
    .loop_valid(loop_valid),
    .loop_pair(loop_pair),
    .loop_row(loop_row),
    .loop_low(loop_low),
    .loop_high(loop_high),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .pixel_cur(pixel_cur),
    .pixel_ref(pixel_ref)
  );

  // labeling and resolve
  tnr_labeler u_labeler (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .frame_start(frame_start),
    .step(step),
    .loop_valid(loop_valid),
    .loop_pair(loop_pair),
    .loop_row(loop_row),
    .loop_low(loop_low),
    .loop_high(loop_high),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .loop_masked(loop_masked),
    .memory_owner(memory_owner),
    .resolve_merge_read_enable(merge_read_enable),
    .resolve_merge_read_address(merge_read_address),
    .resolve_merge_write_enable(merge_write_enable),
    .resolve_merge_write_address(merge_write_address),
    .resolve_merge_write_data(merge_write_data),
    .resolve_stats_read_enable(stats_read_enable),
    .resolve_stats_read_address(stats_read_address),
    .resolve_stats_write_enable(stats_write_enable),
    .resolve_stats_write_address(stats_write_address),
    .resolve_stats_write_data(stats_write_data),
    .merge_data(merge_data),
    .stats_data(stats_data),
    .unions_done(unions_done),
    .block_write(block_write),
    .block_entry(block_entry),
    .pair_masked(pair_masked),
    .pair_motion_forced(pair_motion_forced),
    .labels_used(labels_used),
    .label_overflow_event(label_overflow_event),
    .merge_overflow_event(merge_overflow_event)
  );

  tnr_resolve u_resolve (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .init_active(init_active),
    .frame_start(frame_start),
    .step(step),
    .last_step(last_step),
    .loop_valid(loop_valid),
    .loop_pair(loop_pair),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .min_region(min_region),
    .labels_used(labels_used),
    .unions_done(unions_done),
    .block_write(block_write),
    .block_entry(block_entry),
    .merge_data(merge_data),
    .stats_data(stats_data),
    .memory_owner(memory_owner),
    .merge_read_enable(merge_read_enable),
    .merge_read_address(merge_read_address),
    .merge_write_enable(merge_write_enable),
    .merge_write_address(merge_write_address),
    .merge_write_data(merge_write_data),
    .stats_read_enable(stats_read_enable),
    .stats_read_address(stats_read_address),
    .stats_write_enable(stats_write_enable),
    .stats_write_address(stats_write_address),
    .stats_write_data(stats_write_data),
    .loop_masked(loop_masked),
    .resolve_done(resolve_done)
  );

  // count and blend
  tnr_filter u_filter (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .step(step),
    .blend_weight(blend_weight),
    .pair_masked(pair_masked),
    .pair_motion_forced(pair_motion_forced),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .pixel_cur(pixel_cur),
    .pixel_ref(pixel_ref),
    .pixel_high(loop_high),
    .push(push),
    .push_first(push_first),
    .push_last(push_last),
    .write_back_data(write_back_data),
    .demosaic_data(demosaic_data)
  );

  // output streams
  tnr_stream_out u_stream_out (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .push(push),
    .write_back_data(write_back_data),
    .demosaic_data(demosaic_data),
    .push_last(push_last),
    .push_user(push_first),
    .room(output_room),
    .m_wb_tdata(m_wb_tdata),
    .m_wb_tvalid(m_wb_tvalid),
    .m_wb_tready(m_wb_tready),
    .m_wb_tlast(m_wb_tlast),
    .m_wb_tuser(m_wb_tuser),
    .m_dm_tdata(m_dm_tdata),
    .m_dm_tvalid(m_dm_tvalid),
    .m_dm_tready(m_dm_tready),
    .m_dm_tlast(m_dm_tlast),
    .m_dm_tuser(m_dm_tuser)
  );

  // registers and ring node
  tnr_regfile #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) u_regfile (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .core_ready(core_ready),
    .busy(busy),
    .frame_start(frame_start),
    .frame_done(resolve_done),
    .labels_used(labels_used),
    .label_overflow_event(label_overflow_event),
    .merge_overflow_event(merge_overflow_event),
    .pix_framing_event(pix_framing_event),
    .ref_framing_event(ref_framing_event),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .min_region(min_region),
    .blend_weight(blend_weight),
    .noise_table(noise_table)
  );

endmodule
