module tnr_output_buffer #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             second_present;
  logic [WIDTH-1:0] second_data;
  logic             pop;
  logic             load_when_ready;
  logic             load_when_stalled;
  logic             head_load;
  logic             second_load;

  assign pop = out_valid & out_ready;
  assign room = !second_present;

  // out_ready only selects between two enables prepared from flops
  assign load_when_ready = push || second_present;
  assign load_when_stalled = push && !out_valid;
  assign head_load = out_ready ? load_when_ready : load_when_stalled;
  assign second_load = push && out_valid && !pop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      second_present <= 1'b0;
    end else begin
      if (push && !pop) begin
        out_valid <= 1'b1;
        second_present <= out_valid;
      end else if (pop && !push) begin
        out_valid <= second_present;
        second_present <= 1'b0;
      end
    end
  end

  // the head keeps the last transferred beat while the buffer is empty
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else if (head_load) begin
      out_data <= second_present ? second_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_data <= push_data;
    end
  end

endmodule
