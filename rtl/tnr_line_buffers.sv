module tnr_line_buffers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        step,
  input  logic        input_step,
  input  logic [9:0]  column,
  input  logic [1:0]  row_phase,
  input  logic [23:0] pix_data,
  input  logic [31:0] ref_data,
  input  logic [9:0]  read_address,
  input  logic [3:0]  read_select,

  output logic [23:0] cur_top,
  output logic [23:0] cur_middle,
  output logic [23:0] cur_bottom,
  output logic [31:0] ref_top,
  output logic [31:0] ref_middle,
  output logic [31:0] ref_bottom
);

  logic        step_clk;
  logic [9:0]  write_column;
  logic [1:0]  phase;
  logic [1:0]  phase_middle;
  logic [3:0]  write_enable;
  logic [31:0] cur_read_data [4];
  logic [31:0] ref_read_data [4];
  logic [23:0] cur_capture [4];
  logic [31:0] ref_capture [4];

  // gate the capture clock with step so that the macro outputs reach their flops without a mux
  tnr_clock_gate u_step_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  // input row, written one cycle after its step
  always_ff @(posedge step_clk) begin
    cur_bottom <= pix_data;
    ref_bottom <= ref_data;
    write_column <= column;
    phase <= row_phase;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= input_step && (row_phase == 2'(b));
      end
    end
  end

  // line memories
  tnr_sram_2p lb_cur_0 (
    .clk(clk),
    .write_enable(write_enable[0]),
    .write_address(write_column),
    .write_data({8'd0, cur_bottom}),
    .write_mask(32'h00ff_ffff),
    .read_enable(step && read_select[0]),
    .read_address(read_address),
    .read_data(cur_read_data[0])
  );

  tnr_sram_2p lb_cur_1 (
    .clk(clk),
    .write_enable(write_enable[1]),
    .write_address(write_column),
    .write_data({8'd0, cur_bottom}),
    .write_mask(32'h00ff_ffff),
    .read_enable(step && read_select[1]),
    .read_address(read_address),
    .read_data(cur_read_data[1])
  );

  tnr_sram_2p lb_cur_2 (
    .clk(clk),
    .write_enable(write_enable[2]),
    .write_address(write_column),
    .write_data({8'd0, cur_bottom}),
    .write_mask(32'h00ff_ffff),
    .read_enable(step && read_select[2]),
    .read_address(read_address),
    .read_data(cur_read_data[2])
  );

  tnr_sram_2p lb_cur_3 (
    .clk(clk),
    .write_enable(write_enable[3]),
    .write_address(write_column),
    .write_data({8'd0, cur_bottom}),
    .write_mask(32'h00ff_ffff),
    .read_enable(step && read_select[3]),
    .read_address(read_address),
    .read_data(cur_read_data[3])
  );

  tnr_sram_2p lb_ref_0 (
    .clk(clk),
    .write_enable(write_enable[0]),
    .write_address(write_column),
    .write_data(ref_bottom),
    .write_mask(32'hffff_ffff),
    .read_enable(step && read_select[0]),
    .read_address(read_address),
    .read_data(ref_read_data[0])
  );

  tnr_sram_2p lb_ref_1 (
    .clk(clk),
    .write_enable(write_enable[1]),
    .write_address(write_column),
    .write_data(ref_bottom),
    .write_mask(32'hffff_ffff),
    .read_enable(step && read_select[1]),
    .read_address(read_address),
    .read_data(ref_read_data[1])
  );

  tnr_sram_2p lb_ref_2 (
    .clk(clk),
    .write_enable(write_enable[2]),
    .write_address(write_column),
    .write_data(ref_bottom),
    .write_mask(32'hffff_ffff),
    .read_enable(step && read_select[2]),
    .read_address(read_address),
    .read_data(ref_read_data[2])
  );

  tnr_sram_2p lb_ref_3 (
    .clk(clk),
    .write_enable(write_enable[3]),
    .write_address(write_column),
    .write_data(ref_bottom),
    .write_mask(32'hffff_ffff),
    .read_enable(step && read_select[3]),
    .read_address(read_address),
    .read_data(ref_read_data[3])
  );

  // read data of the previous step
  always_ff @(posedge step_clk) begin
    for (int b = 0; b < 4; b++) begin
      cur_capture[b] <= cur_read_data[b][23:0];
      ref_capture[b] <= ref_read_data[b];
    end
  end

  // row r-4 shares its memory with the input row r, row r-2 sits two further
  assign phase_middle = phase + 2'd2;
  assign cur_top = cur_capture[phase];
  assign ref_top = ref_capture[phase];
  assign cur_middle = cur_capture[phase_middle];
  assign ref_middle = ref_capture[phase_middle];

endmodule
