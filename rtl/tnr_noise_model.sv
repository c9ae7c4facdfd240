module tnr_noise_model #(
  parameter int NOISE_SEGMENTS = 16
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,
  input  logic                             step,
  input  logic [4*NOISE_SEGMENTS*60-1:0]   noise_table,
  input  logic [23:0]                      value,
  input  logic                             row_odd,
  output logic [31:0]                      low_threshold,
  output logic [31:0]                      high_threshold
);

  localparam int S = NOISE_SEGMENTS;

  logic          step_clk;
  logic [59:0]   entry [4][S];
  logic [11:0]   search_value [2];
  logic [S-1:0]  search_above [2];
  logic          search_odd;
  logic [S-1:0]  above_higher [2];
  logic [S-1:0]  chosen [2];
  logic          any_above [2];
  logic [59:0]   chosen_entry [2];
  logic [11:0]   segment_offset [2];
  logic [7:0]    low_slope [2];
  logic [7:0]    high_slope [2];
  logic [15:0]   low_base_selected [2];
  logic [15:0]   high_base_selected [2];
  logic [19:0]   low_product [2];
  logic [19:0]   high_product [2];
  logic [15:0]   low_base [2];
  logic [15:0]   high_base [2];
  logic [16:0]   low_sum [2];
  logic [16:0]   high_sum [2];

  tnr_clock_gate u_step_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < S; s++) begin
        entry[c][s] = noise_table[60 * (c * S + s) +: 60];
      end
    end
  end

  // start comparisons
  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < S; s++) begin
        search_above[lane][s] <= value[12 * lane +: 12] >= entry[2 * row_odd + lane][s][11:0];
      end
      search_value[lane] <= value[12 * lane +: 12];
    end
    search_odd <= row_odd;
  end

  // highest segment whose start is at most the value
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      above_higher[lane][S-1] = 1'b0;
      for (int s = S - 2; s >= 0; s--) begin
        above_higher[lane][s] = above_higher[lane][s+1] || search_above[lane][s+1];
      end
      for (int s = 1; s < S; s++) begin
        chosen[lane][s] = search_above[lane][s] && !above_higher[lane][s];
      end
      chosen[lane][0] = !above_higher[lane][0];
      any_above[lane] = above_higher[lane][0] || search_above[lane][0];
      // fold the row parity into the one-hot select so that it does not fan out to every table bit
      chosen_entry[lane] = '0;
      for (int s = 0; s < S; s++) begin
        chosen_entry[lane] = chosen_entry[lane] | ({60{chosen[lane][s] && !search_odd}} & entry[lane][s]);
        chosen_entry[lane] = chosen_entry[lane] | ({60{chosen[lane][s] && search_odd}} & entry[2 + lane][s]);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (any_above[lane]) begin
        segment_offset[lane] <= search_value[lane] - chosen_entry[lane][11:0];
      end else begin
        segment_offset[lane] <= '0;
      end
      low_slope[lane] <= chosen_entry[lane][19:12];
      high_slope[lane] <= chosen_entry[lane][27:20];
      low_base_selected[lane] <= chosen_entry[lane][43:28];
      high_base_selected[lane] <= chosen_entry[lane][59:44];
    end
  end

  // slopes
  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      low_product[lane] <= 20'(low_slope[lane]) * 20'(segment_offset[lane]);
      high_product[lane] <= 20'(high_slope[lane]) * 20'(segment_offset[lane]);
      low_base[lane] <= low_base_selected[lane];
      high_base[lane] <= high_base_selected[lane];
    end
  end

  // thresholds, saturated to 16 bits
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      low_sum[lane] = {1'b0, low_base[lane]} + {1'b0, low_product[lane][19:4]};
      high_sum[lane] = {1'b0, high_base[lane]} + {1'b0, high_product[lane][19:4]};
      low_threshold[16 * lane +: 16] = low_sum[lane][16] ? 16'hffff : low_sum[lane][15:0];
      high_threshold[16 * lane +: 16] = high_sum[lane][16] ? 16'hffff : high_sum[lane][15:0];
    end
  end

endmodule
