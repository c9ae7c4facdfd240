module tnr_stream_in (
  input  logic        clk,
  input  logic        reset_n,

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

  input  logic        accept_wait,
  input  logic        accept_frame,
  input  logic        frame_start,
  input  logic [10:0] pair_count,
  input  logic [11:0] frame_height,
  input  logic        wait_sof,
  input  logic        input_step,
  input  logic        position_first,
  input  logic        column_last,

  output logic        pix_present,
  output logic        ref_present,
  output logic        pix_head_user,
  output logic        ref_head_user,
  output logic [23:0] pix_data,
  output logic [31:0] ref_data,
  output logic        pix_framing_event,
  output logic        ref_framing_event
);

  logic [25:0] pix_head;
  logic [33:0] ref_head;
  logic        pix_head_last;
  logic        ref_head_last;
  logic        pix_pop;
  logic        ref_pop;
  logic        pix_held;
  logic        ref_held;
  logic        start_held;
  logic        start_taken;
  logic        pix_wait_take;
  logic        ref_wait_take;

  assign pix_pop = input_step || (wait_sof && pix_present && !pix_head_user);
  assign ref_pop = input_step || (wait_sof && ref_present && !ref_head_user);

  // A source must hold a beat that was not taken, so in WAIT_SOF, the first
  // cycle after INIT included, a port opens only for a beat already seen.
  // One without tuser is dropped, and the start beats are taken on both
  // ports in one cycle, so that a core reset loses both of them or neither.
  // Both ports stay open in the cycle that starts the frame, so that the
  // first line is taken at two pixels a cycle.
  assign pix_held = s_pix_tvalid && !s_pix_tready;
  assign ref_held = s_ref_tvalid && !s_ref_tready;
  assign start_held = pix_held && ref_held && s_pix_tuser && s_ref_tuser;
  assign start_taken = s_pix_tvalid && s_pix_tready && s_pix_tuser && s_ref_tvalid && s_ref_tready && s_ref_tuser;
  assign pix_wait_take = start_taken || (pix_held && (!s_pix_tuser || start_held));
  assign ref_wait_take = start_taken || (ref_held && (!s_ref_tuser || start_held));

  tnr_input_buffer #(
    .WIDTH(26)
  ) u_pix_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .in_data({s_pix_tuser, s_pix_tlast, s_pix_tdata}),
    .in_valid(s_pix_tvalid),
    .in_ready(s_pix_tready),
    .accept_wait(accept_wait),
    .wait_take(pix_wait_take),
    .accept_frame(accept_frame),
    .frame_start(frame_start),
    .pair_count(pair_count),
    .frame_height(frame_height),
    .pop(pix_pop),
    .head_present(pix_present),
    .head_data(pix_head)
  );

  tnr_input_buffer #(
    .WIDTH(34)
  ) u_ref_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .in_data({s_ref_tuser, s_ref_tlast, s_ref_tdata}),
    .in_valid(s_ref_tvalid),
    .in_ready(s_ref_tready),
    .accept_wait(accept_wait),
    .wait_take(ref_wait_take),
    .accept_frame(accept_frame),
    .frame_start(frame_start),
    .pair_count(pair_count),
    .frame_height(frame_height),
    .pop(ref_pop),
    .head_present(ref_present),
    .head_data(ref_head)
  );

  assign pix_data = pix_head[23:0];
  assign pix_head_last = pix_head[24];
  assign pix_head_user = pix_head[25];
  assign ref_data = ref_head[31:0];
  assign ref_head_last = ref_head[32];
  assign ref_head_user = ref_head[33];

  // framing checks
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pix_framing_event <= 1'b0;
      ref_framing_event <= 1'b0;
    end else begin
      pix_framing_event <= input_step && (pix_head_last != column_last || pix_head_user != position_first);
      ref_framing_event <= input_step && (ref_head_last != column_last || ref_head_user != position_first);
    end
  end

endmodule
