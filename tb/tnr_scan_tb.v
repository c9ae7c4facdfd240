`timescale 1ns/1ps
module tnr_scan_tb;
  reg clk_core = 0;
  reg clk_ring = 0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire [31:0] m_wb_tdata;
  wire [31:0] ring_out_data;
  wire [23:0] m_dm_tdata;
  wire [9:0] unused;

  // shift mode: both clocks at 40 ns, resets held inactive at the pins
  always #20 clk_core = ~clk_core;
  always #20 clk_ring = ~clk_ring;

  tnr dut (.clk_core(clk_core), .rst_core_n(1'b1), .clk_ring(clk_ring), .rst_ring_n(1'b1),
    .s_pix_tdata(24'd0), .s_pix_tvalid(1'b0), .s_pix_tready(unused[0]), .s_pix_tlast(1'b0), .s_pix_tuser(1'b0),
    .s_ref_tdata(32'd0), .s_ref_tvalid(1'b0), .s_ref_tready(unused[1]), .s_ref_tlast(1'b0), .s_ref_tuser(1'b0),
    .m_wb_tdata(m_wb_tdata), .m_wb_tvalid(unused[2]), .m_wb_tready(1'b1), .m_wb_tlast(unused[3]), .m_wb_tuser(unused[4]),
    .m_dm_tdata(m_dm_tdata), .m_dm_tvalid(unused[5]), .m_dm_tready(1'b1), .m_dm_tlast(unused[6]), .m_dm_tuser(unused[7]),
    .ring_in_valid(1'b0), .ring_in_ready(unused[8]), .ring_in_data(32'd0), .ring_out_valid(unused[9]),
    .ring_out_ready(1'b1), .ring_out_data(ring_out_data), .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  integer length [0:8];
  integer chain;
  integer cycle;
  integer errors;
  integer checked;
  integer longest;
  integer value;
  reg [8:0] pattern [0:4095];
  reg [31:0] state;

  initial begin
    errors = 0;
    checked = 0;
    longest = 0;
    for (chain = 0; chain < 9; chain = chain + 1) length[chain] = 0;
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("length6=%d", value)) length[6] = value;
    if ($value$plusargs("length7=%d", value)) length[7] = value;
    if ($value$plusargs("length8=%d", value)) length[8] = value;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // pseudo-random bits, a different stream per chain
    state = 32'h1d872b41;
    for (cycle = 0; cycle < 4096; cycle = cycle + 1) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[cycle] = state[8:0] ^ state[20:12];
    end

    // flush: a bit applied after edge t leaves the chain after edge t+length
    for (cycle = 0; cycle < longest + 200; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < 9; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
            errors = errors + 1;
            if (errors < 10) $display("SCAN FAIL chain %0d cycle %0d expected %b got %b", chain, cycle, pattern[cycle - length[chain]][chain], scan_out[chain]);
          end
        end
      end
      scan_in = pattern[cycle];
    end

    if (errors == 0) $display("SCAN PASS %0d bits checked over 9 chains", checked);
    else $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    $finish;
  end
endmodule
