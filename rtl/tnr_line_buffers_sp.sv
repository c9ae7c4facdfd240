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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  read_select,

  output logic [23:0] cur_top,
  output logic [23:0] cur_middle,
  output logic [23:0] cur_bottom,
  output logic [31:0] ref_top,
  output logic [31:0] ref_middle,
  output logic [31:0] ref_bottom
);

  logic        step_clk;
  logic        odd_clk;
  logic        even_clk;
  logic        odd_step;
  logic        even_step;
  logic        column_odd;
  logic [23:0] cur_pair_low;
  logic [31:0] ref_pair_low;
  logic [8:0]  write_word;
  logic [1:0]  write_phase;
  logic        pair_ready;
  logic [8:0]  address;
  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [3:0]  write_gate;
  logic [47:0] cur_write_data [4];
  logic [63:0] ref_write_data [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cur_read_data [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] ref_read_data [4];
  logic [1:0]  phase_middle;
  logic [47:0] cur_top_word;
  logic [47:0] cur_middle_word;
  logic [63:0] ref_top_word;
  logic [63:0] ref_middle_word;

  assign odd_step = step && column[0];
  assign even_step = step && !column[0];

  // step clocks
  tnr_clock_gate u_step_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  tnr_clock_gate u_odd_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(odd_step),
    .test_enable(test_enable),
    .gated_clk(odd_clk)
  );

  tnr_clock_gate u_even_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(even_step),
    .test_enable(test_enable),
    .gated_clk(even_clk)
  );

  // input row
  always_ff @(posedge step_clk) begin
    cur_bottom <= pix_data;
    ref_bottom <= ref_data;
    column_odd <= column[0];
  end

  // write pair: the even column waits for its odd neighbour
  always_ff @(posedge odd_clk) begin
    cur_pair_low <= cur_bottom;
    ref_pair_low <= ref_bottom;
    write_word <= column[9:1];
    write_phase <= row_phase;
  end

  // A pair is written at the next step, which is always at an even column.
  // At a row's end that step belongs to the next row and can be a flush
  // step, so the write is enabled by the input step that completed the pair.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_ready <= 1'b0;
    end else if (step) begin
      pair_ready <= input_step && column[0];
    end
  end

  // requests
  // Odd steps read the next word of the rows above, or word 0 of the next
  // row's buffers at the row's last step; even steps write the pair.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = odd_step && read_select[b];
      write_request[b] = step && pair_ready && (write_phase == 2'(b));
    end
  end

  // Write data: each memory sees the pair on its write-data pins only while
  // its write is pending, from the odd step that completes the pair to the
  // even step that writes it, and zero otherwise, since the kit's models
  // charge every write-data toggle, enabled or not. The pair registers hold
  // between steps, so the pins are steady in the write cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_gate[b] = pair_ready && (write_phase == 2'(b));
      cur_write_data[b] = {cur_bottom, cur_pair_low} & {48{write_gate[b]}};
      ref_write_data[b] = {ref_bottom, ref_pair_low} & {64{write_gate[b]}};
    end
  end

  assign address = column[0] ? read_address[9:1] : write_word;

  always_ff @(posedge clk) begin
    assert ($onehot0(write_gate))
      else $error("tnr_line_buffers: write data open to more than one buffer");
    for (int b = 0; b < 4; b++) begin
      assert (!(read_request[b] && write_request[b]))
        else $error("tnr_line_buffers: read and write request on buffer %0d in one cycle", b);
      assert (!write_request[b] || write_gate[b])
        else $error("tnr_line_buffers: buffer %0d written with its write data gated off", b);
      assert (write_gate[b] || (cur_write_data[b] == '0 && ref_write_data[b] == '0))
        else $error("tnr_line_buffers: buffer %0d write data toggles with no write pending", b);
    end
  end

  // line memories
  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_cur_0 (
    .clk(clk),
    .enable(read_request[0] || write_request[0]),
    .write(write_request[0]),
    .address(address),
    .write_data({16'd0, cur_write_data[0]}),
    .write_mask(64'h0000_ffff_ffff_ffff),
    .read_data(cur_read_data[0])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_cur_1 (
    .clk(clk),
    .enable(read_request[1] || write_request[1]),
    .write(write_request[1]),
    .address(address),
    .write_data({16'd0, cur_write_data[1]}),
    .write_mask(64'h0000_ffff_ffff_ffff),
    .read_data(cur_read_data[1])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_cur_2 (
    .clk(clk),
    .enable(read_request[2] || write_request[2]),
    .write(write_request[2]),
    .address(address),
    .write_data({16'd0, cur_write_data[2]}),
    .write_mask(64'h0000_ffff_ffff_ffff),
    .read_data(cur_read_data[2])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_cur_3 (
    .clk(clk),
    .enable(read_request[3] || write_request[3]),
    .write(write_request[3]),
    .address(address),
    .write_data({16'd0, cur_write_data[3]}),
    .write_mask(64'h0000_ffff_ffff_ffff),
    .read_data(cur_read_data[3])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_ref_0 (
    .clk(clk),
    .enable(read_request[0] || write_request[0]),
    .write(write_request[0]),
    .address(address),
    .write_data(ref_write_data[0]),
    .write_mask(64'hffff_ffff_ffff_ffff),
    .read_data(ref_read_data[0])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_ref_1 (
    .clk(clk),
    .enable(read_request[1] || write_request[1]),
    .write(write_request[1]),
    .address(address),
    .write_data(ref_write_data[1]),
    .write_mask(64'hffff_ffff_ffff_ffff),
    .read_data(ref_read_data[1])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_ref_2 (
    .clk(clk),
    .enable(read_request[2] || write_request[2]),
    .write(write_request[2]),
    .address(address),
    .write_data(ref_write_data[2]),
    .write_mask(64'hffff_ffff_ffff_ffff),
    .read_data(ref_read_data[2])
  );

  tnr_sram_1p #(.WORDS(512), .BITS(64)) lb_ref_3 (
    .clk(clk),
    .enable(read_request[3] || write_request[3]),
    .write(write_request[3]),
    .address(address),
    .write_data(ref_write_data[3]),
    .write_mask(64'hffff_ffff_ffff_ffff),
    .read_data(ref_read_data[3])
  );

  // read-ahead words
  // Each even step takes the word read at the step before it, which serves
  // this column and the next. Row r-4 shares its memory with the input row r,
  // row r-2 sits two further.
  assign phase_middle = row_phase + 2'd2;

  always_ff @(posedge even_clk) begin
    cur_top_word <= cur_read_data[row_phase][47:0];
    cur_middle_word <= cur_read_data[phase_middle][47:0];
    ref_top_word <= ref_read_data[row_phase];
    ref_middle_word <= ref_read_data[phase_middle];
  end

  assign cur_top = column_odd ? cur_top_word[47:24] : cur_top_word[23:0];
  assign cur_middle = column_odd ? cur_middle_word[47:24] : cur_middle_word[23:0];
  assign ref_top = column_odd ? ref_top_word[63:32] : ref_top_word[31:0];
  assign ref_middle = column_odd ? ref_middle_word[63:32] : ref_middle_word[31:0];

endmodule
