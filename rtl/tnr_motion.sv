module tnr_motion #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_enable,
  input  logic                           step,
  input  logic [4*NOISE_SEGMENTS*60-1:0] noise_table,

  input  logic [9:0]                     column,
  input  logic [10:0]                    row,
  input  logic                           column_first,
  input  logic                           column_last,
  input  logic                           output_first,
  input  logic                           row_input,
  input  logic                           row_top,
  input  logic                           row_centre,

  input  logic [23:0]                    cur_top,
  input  logic [23:0]                    cur_middle,
  input  logic [23:0]                    cur_bottom,
  input  logic [31:0]                    ref_top,
  input  logic [31:0]                    ref_middle,
  input  logic [31:0]                    ref_bottom,

  output logic                           loop_valid,
  output logic [9:0]                     loop_pair,
  output logic [10:0]                    loop_row,
  output logic [1:0]                     loop_low,
  output logic [1:0]                     loop_high,

  output logic                           pixel_valid,
  output logic                           pixel_first,
  output logic                           pixel_last,
  output logic [23:0]                    pixel_cur,
  output logic [31:0]                    pixel_ref
);

  logic        step_clk;

  logic        position_valid;
  logic        position_first;
  logic        position_column_first;
  logic        position_column_last;
  logic        position_top;
  logic        position_bottom;
  logic [9:0]  position_column;
  logic [10:0] position_row;

  logic        difference_valid;
  logic        difference_first;
  logic        difference_column_first;
  logic        difference_column_last;
  logic [9:0]  difference_column;
  logic [10:0] difference_row;
  logic [11:0] difference_top [2];
  logic [11:0] difference_middle [2];
  logic [11:0] difference_bottom [2];
  logic [23:0] difference_cur;
  logic [31:0] difference_ref;

  logic        column_sum_valid;
  logic        column_sum_first;
  logic        column_sum_column_first;
  logic        column_sum_column_last;
  logic [9:0]  column_sum_column;
  logic [10:0] column_sum_row;
  logic [13:0] column_sum [2];
  logic [23:0] column_sum_cur;
  logic [31:0] column_sum_ref;

  logic        window_valid;
  logic        window_first;
  logic        window_column_first;
  logic        window_column_last;
  logic [9:0]  window_column;
  logic [10:0] window_row;
  logic [13:0] window_centre [2];
  logic [13:0] window_left [2];
  logic [23:0] window_cur;
  logic [31:0] window_ref;

  logic [13:0] left_sum [2];
  logic [13:0] right_sum [2];
  logic [15:0] motion_value [2];
  logic [31:0] low_threshold;
  logic [31:0] high_threshold;
  logic        loop_stage_valid;

  tnr_clock_gate u_step_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  function automatic logic [11:0] absolute_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    absolute_difference = difference[12] ? 12'(-difference) : difference[11:0];
  endfunction

  // position of the input pair
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= row_centre;
    end
  end

  always_ff @(posedge step_clk) begin
    position_first <= output_first;
    position_column_first <= column_first;
    position_column_last <= column_last;
    position_top <= row_top;
    position_bottom <= row_input;
    position_column <= column;
    position_row <= row - 11'd2;
  end

  // same-colour differences, rows outside the frame replaced by the centre row
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= position_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      difference_middle[lane] <= absolute_difference(cur_middle[12 * lane +: 12], ref_middle[16 * lane +: 12]);
      if (position_top) begin
        difference_top[lane] <= absolute_difference(cur_top[12 * lane +: 12], ref_top[16 * lane +: 12]);
      end else begin
        difference_top[lane] <= absolute_difference(cur_middle[12 * lane +: 12], ref_middle[16 * lane +: 12]);
      end
      if (position_bottom) begin
        difference_bottom[lane] <= absolute_difference(cur_bottom[12 * lane +: 12], ref_bottom[16 * lane +: 12]);
      end else begin
        difference_bottom[lane] <= absolute_difference(cur_middle[12 * lane +: 12], ref_middle[16 * lane +: 12]);
      end
    end
    difference_cur <= cur_middle;
    difference_ref <= ref_middle;
    difference_first <= position_first;
    difference_column_first <= position_column_first;
    difference_column_last <= position_column_last;
    difference_column <= position_column;
    difference_row <= position_row;
  end

  // column sums
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      column_sum_valid <= 1'b0;
    end else begin
      column_sum_valid <= difference_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      column_sum[lane] <= 14'(difference_top[lane]) + 14'(difference_middle[lane]) + 14'(difference_bottom[lane]);
    end
    column_sum_cur <= difference_cur;
    column_sum_ref <= difference_ref;
    column_sum_first <= difference_first;
    column_sum_column_first <= difference_column_first;
    column_sum_column_last <= difference_column_last;
    column_sum_column <= difference_column;
    column_sum_row <= difference_row;
  end

  // window of three columns; the newest column sum is the right neighbour
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= column_sum_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    window_centre <= column_sum;
    window_left <= window_centre;
    window_cur <= column_sum_cur;
    window_ref <= column_sum_ref;
    window_first <= column_sum_first;
    window_column_first <= column_sum_column_first;
    window_column_last <= column_sum_column_last;
    window_column <= column_sum_column;
    window_row <= column_sum_row;
  end

  tnr_noise_model #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) u_noise (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .step(step),
    .noise_table(noise_table),
    .value({ref_middle[27:16], ref_middle[11:0]}),
    .row_odd(position_row[0]),
    .low_threshold(low_threshold),
    .high_threshold(high_threshold)
  );

  // motion value and thresholds
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      left_sum[lane] = window_column_first ? window_centre[lane] : window_left[lane];
      right_sum[lane] = window_column_last ? window_centre[lane] : column_sum[lane];
      motion_value[lane] = 16'(left_sum[lane]) + 16'(window_centre[lane]) + 16'(right_sum[lane]);
    end
  end

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_stage_valid <= 1'b0;
    end else begin
      loop_stage_valid <= window_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      loop_low[lane] <= motion_value[lane] > low_threshold[16 * lane +: 16];
      loop_high[lane] <= motion_value[lane] > high_threshold[16 * lane +: 16];
    end
    loop_pair <= window_column;
    loop_row <= window_row;
    pixel_first <= window_first;
    pixel_last <= window_column_last;
    pixel_cur <= window_cur;
    pixel_ref <= window_ref;
  end

  // loop_valid is only seen in the step that presents the pair
  assign loop_valid = loop_stage_valid && step;
  assign pixel_valid = loop_stage_valid;

endmodule
