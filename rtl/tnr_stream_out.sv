module tnr_stream_out (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [31:0] write_back_data,
  input  logic [23:0] demosaic_data,
  input  logic        push_last,
  input  logic        push_user,
  output logic        room,

  output logic [31:0] m_wb_tdata,
  output logic        m_wb_tvalid,
  input  logic        m_wb_tready,
  output logic        m_wb_tlast,
  output logic        m_wb_tuser,
  output logic [23:0] m_dm_tdata,
  output logic        m_dm_tvalid,
  input  logic        m_dm_tready,
  output logic        m_dm_tlast,
  output logic        m_dm_tuser
);

  logic wb_room;
  logic dm_room;

  tnr_output_buffer #(
    .WIDTH(34)
  ) u_wb_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .push(push),
    .push_data({push_user, push_last, write_back_data}),
    .room(wb_room),
    .out_valid(m_wb_tvalid),
    .out_ready(m_wb_tready),
    .out_data({m_wb_tuser, m_wb_tlast, m_wb_tdata})
  );

  tnr_output_buffer #(
    .WIDTH(26)
  ) u_dm_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .push(push),
    .push_data({push_user, push_last, demosaic_data}),
    .room(dm_room),
    .out_valid(m_dm_tvalid),
    .out_ready(m_dm_tready),
    .out_data({m_dm_tuser, m_dm_tlast, m_dm_tdata})
  );

  assign room = wb_room & dm_room;

endmodule
