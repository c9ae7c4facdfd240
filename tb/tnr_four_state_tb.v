`timescale 1ns/1ps
module tnr_four_state_tb;
  reg clk_core = 0, clk_ring = 0, rst_core_n = 0, rst_ring_n = 0;
  always #4.76 clk_core = ~clk_core;
  always #20 clk_ring = ~clk_ring;
  wire s_pix_tready, s_ref_tready, m_wb_tvalid, m_wb_tlast, m_wb_tuser, m_dm_tvalid, m_dm_tlast, m_dm_tuser;
  wire ring_in_ready, ring_out_valid;
  wire [31:0] m_wb_tdata, ring_out_data; wire [23:0] m_dm_tdata; wire [8:0] scan_out;
  tnr dut (.clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .s_pix_tdata(24'd0), .s_pix_tvalid(1'b0), .s_pix_tready(s_pix_tready), .s_pix_tlast(1'b0), .s_pix_tuser(1'b0),
    .s_ref_tdata(32'd0), .s_ref_tvalid(1'b0), .s_ref_tready(s_ref_tready), .s_ref_tlast(1'b0), .s_ref_tuser(1'b0),
    .m_wb_tdata(m_wb_tdata), .m_wb_tvalid(m_wb_tvalid), .m_wb_tready(1'b1), .m_wb_tlast(m_wb_tlast), .m_wb_tuser(m_wb_tuser),
    .m_dm_tdata(m_dm_tdata), .m_dm_tvalid(m_dm_tvalid), .m_dm_tready(1'b1), .m_dm_tlast(m_dm_tlast), .m_dm_tuser(m_dm_tuser),
    .ring_in_valid(1'b0), .ring_in_ready(ring_in_ready), .ring_in_data(32'd0), .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1), .ring_out_data(ring_out_data), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));
  wire [9:0] control = {s_pix_tready, s_ref_tready, m_wb_tvalid, m_wb_tlast, m_wb_tuser, m_dm_tvalid, m_dm_tlast, m_dm_tuser, ring_in_ready, ring_out_valid};
  initial begin
    #400;
    rst_core_n = 1;
    rst_ring_n = 1;
    #200;
    if (^control === 1'bx) begin $display("FOUR_STATE FAIL control outputs unknown after reset: %b", control); $finish; end
    #11000;
    if (^control === 1'bx) begin $display("FOUR_STATE FAIL control outputs unknown after INIT: %b", control); $finish; end
    $display("FOUR_STATE PASS control outputs known: %b", control);
    $finish;
  end
endmodule
