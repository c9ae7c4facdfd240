module tnr_filter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         step,
  input  logic [143:0] blend_weight,
  input  logic         pair_masked,
  input  logic         pair_motion_forced,

  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic         pixel_last,
  input  logic [23:0]  pixel_cur,
  input  logic [31:0]  pixel_ref,
  input  logic [1:0]   pixel_high,

  output logic         push,
  output logic         push_first,
  output logic         push_last,
  output logic [31:0]  write_back_data,
  output logic [23:0]  demosaic_data
);

  logic               step_clk;

  logic               held_valid;
  logic               held_first;
  logic               held_last;
  logic [23:0]        held_cur;
  logic [31:0]        held_ref;
  logic [1:0]         held_high;

  logic [8:0]         weight_limited [16];
  logic [3:0]         count_next [2];
  logic               restart [2];

  logic               blend_valid;
  logic               blend_first;
  logic               blend_last;
  logic [3:0]         blend_count [2];
  logic signed [9:0]  blend_weight_chosen [2];
  logic signed [12:0] blend_difference [2];
  logic [11:0]        blend_cur [2];
  logic [11:0]        blend_ref [2];

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_count [2];
  logic signed [21:0] product [2];
  logic [11:0]        product_cur [2];
  logic [11:0]        product_ref [2];

  logic [21:0]        rounded [2];
  logic [11:0]        out_value [2];

  tnr_clock_gate u_step_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  // pair at the loop step
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pixel_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    held_first <= pixel_first;
    held_last <= pixel_last;
    held_cur <= pixel_cur;
    held_ref <= pixel_ref;
    held_high <= pixel_high;
  end

  // new count and weight
  // pair_masked and pair_motion_forced were loaded for this pair at the previous step
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      weight_limited[n] = blend_weight[9 * n +: 9];
      if (blend_weight[9 * n + 8] && blend_weight[9 * n +: 8] != 8'd0) begin
        weight_limited[n] = 9'd256;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      restart[lane] = held_high[lane] || pair_motion_forced || pair_masked;
      if (restart[lane]) begin
        count_next[lane] = 4'd0;
      end else if (held_ref[16 * lane + 12 +: 4] == 4'd15) begin
        count_next[lane] = 4'd15;
      end else begin
        count_next[lane] = held_ref[16 * lane + 12 +: 4] + 4'd1;
      end
    end
  end

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= held_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      blend_count[lane] <= count_next[lane];
      blend_weight_chosen[lane] <= {1'b0, weight_limited[count_next[lane]]};
      blend_difference[lane] <= {1'b0, held_cur[12 * lane +: 12]} - {1'b0, held_ref[16 * lane +: 12]};
      blend_cur[lane] <= held_cur[12 * lane +: 12];
      blend_ref[lane] <= held_ref[16 * lane +: 12];
    end
    blend_first <= held_first;
    blend_last <= held_last;
  end

  // weighted difference
  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= blend_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product[lane] <= blend_difference[lane] * blend_weight_chosen[lane];
      product_count[lane] <= blend_count[lane];
      product_cur[lane] <= blend_cur[lane];
      product_ref[lane] <= blend_ref[lane];
    end
    product_first <= blend_first;
    product_last <= blend_last;
  end

  // ref * 256 + 128 is a plain concatenation, so one adder both rounds and adds the reference
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rounded[lane] = product[lane] + {2'b00, product_ref[lane], 8'h80};
      if (product_count[lane] == 4'd0) begin
        out_value[lane] = product_cur[lane];
      end else begin
        out_value[lane] = rounded[lane][19:8];
      end
    end
  end

  assign push = step && product_valid;
  assign push_first = product_first;
  assign push_last = product_last;
  assign write_back_data = {product_count[1], out_value[1], product_count[0], out_value[0]};
  assign demosaic_data = {out_value[1], out_value[0]};

endmodule
