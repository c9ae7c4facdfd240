module tnr_regfile #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic                           clk_core,
  input  logic                           clk_ring,
  input  logic                           core_reset_n,
  input  logic                           ring_reset_n,
  input  logic                           scan_en,

  input  logic                           ring_in_valid,
  output logic                           ring_in_ready,
  input  logic [31:0]                    ring_in_data,
  output logic                           ring_out_valid,
  input  logic                           ring_out_ready,
  output logic [31:0]                    ring_out_data,

  input  logic                           core_ready,
  input  logic                           busy,
  input  logic                           frame_start,
  input  logic                           frame_done,
  input  logic [10:0]                    labels_used,
  input  logic                           label_overflow_event,
  input  logic                           merge_overflow_event,
  input  logic                           pix_framing_event,
  input  logic                           ref_framing_event,

  output logic [11:0]                    frame_width,
  output logic [11:0]                    frame_height,
  output logic [21:0]                    min_region,
  output logic [16*9-1:0]                blend_weight,
  output logic [4*NOISE_SEGMENTS*60-1:0] noise_table
);

  localparam int ENTRIES = 4 * NOISE_SEGMENTS;
  localparam int NOISE_STEP = 4096 / NOISE_SEGMENTS;
  localparam logic [5:0] SEGMENT_LIMIT = 6'(NOISE_SEGMENTS);
  localparam logic [31:0] ID_VALUE = 32'h544e5201;
  localparam logic [23:0] FRAME_SIZE_RESET = {12'd1280, 12'd1920};
  localparam logic [21:0] MIN_REGION_RESET = 22'd64;
  localparam logic [31:0] NOISE_B_RESET = {16'd288, 16'd96};
  localparam logic [1:0] CODE_OK = 2'd0;
  localparam logic [1:0] CODE_PENDING = 2'd2;
  localparam logic [1:0] CODE_NO_REGISTER = 2'd3;

  function automatic logic [8:0] blend_reset(int n);
    return 9'((512 + n + 1) / (2 * (n + 1)));
  endfunction

  function automatic logic [27:0] noise_a_reset(int s);
    return {8'd12, 8'd4, 12'(s * NOISE_STEP)};
  endfunction

  function automatic logic [16*9-1:0] blend_table_reset();
    logic [16*9-1:0] table_value;
    for (int n = 0; n < 16; n++) begin
      table_value[9*n +: 9] = blend_reset(n);
    end
    return table_value;
  endfunction

  function automatic logic [ENTRIES*60-1:0] noise_table_reset();
    logic [ENTRIES*60-1:0] table_value;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < NOISE_SEGMENTS; s++) begin
        table_value[60*(c*NOISE_SEGMENTS+s) +: 60] = {NOISE_B_RESET, noise_a_reset(s)};
      end
    end
    return table_value;
  endfunction

  localparam logic [16*9-1:0] BLEND_RESET = blend_table_reset();
  localparam logic [ENTRIES*60-1:0] NOISE_RESET = noise_table_reset();

  logic        request;
  logic        request_synced;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic [1:0]  result_code;
  logic [31:0] result_data;

  // ring side
  tnr_ring_node u_ring_node (
    .clk(clk_ring),
    .reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .core_ready_synced(core_ready_synced),
    .acknowledge_synced(acknowledge_synced),
    .result_code(result_code),
    .result_data(result_data),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data)
  );

  tnr_sync u_sync_acknowledge (
    .clk(clk_ring),
    .reset_n(ring_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  tnr_sync u_sync_ready (
    .clk(clk_ring),
    .reset_n(ring_reset_n),
    .data_in(core_ready),
    .data_out(core_ready_synced)
  );

  // core side of the crossing
  tnr_sync u_sync_request (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .data_in(request),
    .data_out(request_synced)
  );

  logic access;

  assign access = request_synced & ~acknowledge & core_ready;

  // address decode
  logic [1:0] channel;
  logic [4:0] segment;
  logic       noise_half;
  logic       is_id;
  logic       is_frame_size;
  logic       is_min_region;
  logic       is_commit;
  logic       is_status;
  logic       is_labels;
  logic       is_blend;
  logic       is_noise;
  logic       is_staged;
  logic       is_known;
  logic       is_read_only;
  logic [1:0] access_code;
  logic       write_accepted;

  assign channel = request_address[7:6];
  assign segment = request_address[5:1];
  assign noise_half = request_address[0];

  assign is_id = (request_address == 12'h000);
  assign is_frame_size = (request_address == 12'h001);
  assign is_min_region = (request_address == 12'h002);
  assign is_commit = (request_address == 12'h003);
  assign is_status = (request_address == 12'h004);
  assign is_labels = (request_address == 12'h005);
  assign is_blend = (request_address[11:4] == 8'h01);
  assign is_noise = (request_address[11:8] == 4'h1) && ({1'b0, segment} < SEGMENT_LIMIT);

  assign is_staged = is_frame_size | is_min_region | is_blend | is_noise;
  assign is_read_only = is_id | is_labels;
  assign is_known = is_staged | is_read_only | is_commit | is_status;

  logic commit_pending;

  always_comb begin
    if (!is_known || (request_write && is_read_only)) begin
      access_code = CODE_NO_REGISTER;
    end else if (request_write && (is_staged || is_commit) && commit_pending) begin
      access_code = CODE_PENDING;
    end else begin
      access_code = CODE_OK;
    end
  end

  assign write_accepted = access & request_write & (access_code == CODE_OK);

  // staging registers
  logic [23:0]            frame_size_stage;
  logic [21:0]            min_region_stage;
  logic [16*9-1:0]        blend_stage;
  logic [ENTRIES*60-1:0]  noise_stage;

  tnr_stage_register #(
    .WIDTH(24),
    .RESET_VALUE(FRAME_SIZE_RESET)
  ) u_stage_frame_size (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .write(write_accepted & is_frame_size),
    .data_in({request_data[27:16], request_data[11:0]}),
    .data_out(frame_size_stage)
  );

  tnr_stage_register #(
    .WIDTH(22),
    .RESET_VALUE(MIN_REGION_RESET)
  ) u_stage_min_region (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .write(write_accepted & is_min_region),
    .data_in(request_data[21:0]),
    .data_out(min_region_stage)
  );

  for (genvar n = 0; n < 16; n++) begin : g_blend
    tnr_stage_register #(
      .WIDTH(9),
      .RESET_VALUE(BLEND_RESET[9*n +: 9])
    ) u_stage (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .write(write_accepted && is_blend && (request_address[3:0] == 4'(n))),
      .data_in(request_data[8:0]),
      .data_out(blend_stage[9*n +: 9])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar s = 0; s < NOISE_SEGMENTS; s++) begin : g_segment
      localparam int ENTRY = c * NOISE_SEGMENTS + s;

      logic select;

      assign select = write_accepted && is_noise && (channel == 2'(c)) && (segment == 5'(s));

      tnr_stage_register #(
        .WIDTH(28),
        .RESET_VALUE(NOISE_RESET[60*ENTRY +: 28])
      ) u_stage_a (
        .clk(clk_core),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .write(select & ~noise_half),
        .data_in({request_data[31:16], request_data[11:0]}),
        .data_out(noise_stage[60*ENTRY +: 28])
      );

      tnr_stage_register #(
        .WIDTH(32),
        .RESET_VALUE(NOISE_RESET[60*ENTRY+28 +: 32])
      ) u_stage_b (
        .clk(clk_core),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .write(select & noise_half),
        .data_in(request_data),
        .data_out(noise_stage[60*ENTRY+28 +: 32])
      );
    end
  end

  // active copies
  logic load_active;
  logic active_clk;

  assign load_active = frame_start & commit_pending;

  tnr_clock_gate u_gate_active (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .enable(load_active),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_width <= FRAME_SIZE_RESET[11:0];
      frame_height <= FRAME_SIZE_RESET[23:12];
      min_region <= MIN_REGION_RESET;
      blend_weight <= BLEND_RESET;
      noise_table <= NOISE_RESET;
    end else begin
      frame_width <= frame_size_stage[11:0];
      frame_height <= frame_size_stage[23:12];
      min_region <= min_region_stage;
      blend_weight <= blend_stage;
      noise_table <= noise_stage;
    end
  end

  // status and counters
  logic        label_overflow;
  logic        merge_overflow;
  logic        pix_framing;
  logic        ref_framing;
  logic [15:0] frames;
  logic [10:0] labels_completed;
  logic        status_write;

  assign status_write = write_accepted & is_status;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_pending <= 1'b0;
      label_overflow <= 1'b0;
      merge_overflow <= 1'b0;
      pix_framing <= 1'b0;
      ref_framing <= 1'b0;
      frames <= '0;
      labels_completed <= '0;
    end else begin
      if (load_active) begin
        commit_pending <= 1'b0;
      end else if (write_accepted & is_commit) begin
        commit_pending <= 1'b1;
      end

      label_overflow <= label_overflow_event | (label_overflow & ~(status_write & request_data[1]));
      merge_overflow <= merge_overflow_event | (merge_overflow & ~(status_write & request_data[2]));
      pix_framing <= pix_framing_event | (pix_framing & ~(status_write & request_data[4]));
      ref_framing <= ref_framing_event | (ref_framing & ~(status_write & request_data[5]));

      if (frame_done) begin
        frames <= frames + 16'd1;
        labels_completed <= labels_used;
      end
    end
  end

  // read data
  logic [31:0] misc_word [8];
  logic [31:0] blend_word [16];
  logic [31:0] noise_word [256];
  logic [31:0] read_value;

  assign misc_word[0] = ID_VALUE;
  assign misc_word[1] = {4'd0, frame_size_stage[23:12], 4'd0, frame_size_stage[11:0]};
  assign misc_word[2] = {10'd0, min_region_stage};
  assign misc_word[3] = 32'd0;
  assign misc_word[4] = {frames, 10'd0, ref_framing, pix_framing, busy, merge_overflow,
                         label_overflow, commit_pending};
  assign misc_word[5] = {21'd0, labels_completed};
  assign misc_word[6] = 32'd0;
  assign misc_word[7] = 32'd0;

  for (genvar n = 0; n < 16; n++) begin : g_blend_word
    assign blend_word[n] = {23'd0, blend_stage[9*n +: 9]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_noise_word
    for (genvar s = 0; s < 32; s++) begin : g_segment
      if (s < NOISE_SEGMENTS) begin : g_used
        localparam int ENTRY = c * NOISE_SEGMENTS + s;

        assign noise_word[64*c+2*s] = {noise_stage[60*ENTRY+12 +: 16], 4'd0, noise_stage[60*ENTRY +: 12]};
        assign noise_word[64*c+2*s+1] = noise_stage[60*ENTRY+28 +: 32];
      end else begin : g_unused
        assign noise_word[64*c+2*s] = 32'd0;
        assign noise_word[64*c+2*s+1] = 32'd0;
      end
    end
  end

  always_comb begin
    if (is_noise) begin
      read_value = noise_word[request_address[7:0]];
    end else if (is_blend) begin
      read_value = blend_word[request_address[3:0]];
    end else begin
      read_value = misc_word[request_address[2:0]];
    end
  end

  // result and acknowledge
  // the result has no reset, so that a ring node that still sees the
  // acknowledge for a cycle after a core reset reads the finished access.
  always_ff @(posedge clk_core) begin
    if (access) begin
      result_code <= access_code;
      if (access_code != CODE_OK) begin
        result_data <= {30'd0, access_code};
      end else if (request_write) begin
        result_data <= 32'd0;
      end else begin
        result_data <= read_value;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
