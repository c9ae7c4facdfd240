module tnr_input_buffer #(
  parameter int WIDTH = 26
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             accept_wait,
  input  logic             wait_take,
  input  logic             accept_frame,
  input  logic             frame_start,
  input  logic [10:0]      pair_count,
  input  logic [11:0]      frame_height,
  input  logic             pop,
  output logic             head_present,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0]       occupancy;
  logic [1:0]       occupancy_next;
  logic [WIDTH-1:0] second_data;
  logic [WIDTH-1:0] third_data;
  logic             push;
  logic             head_load;
  logic             second_load;
  logic             third_load;
  logic [9:0]       taken_column;
  logic [10:0]      taken_row;
  logic [9:0]       taken_column_next;
  logic [10:0]      taken_row_next;
  logic             frame_open_next;

  assign push = in_valid & in_ready;
  assign head_present = (occupancy != 2'd0);

  // occupancy
  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) begin
      occupancy_next = occupancy + 2'd1;
    end else if (pop && !push) begin
      occupancy_next = occupancy - 2'd1;
    end
  end

  // loads after a pop shift the beats up by one place
  assign head_load = (push && (occupancy == 2'd0 || (pop && occupancy == 2'd1))) || (pop && occupancy >= 2'd2);
  assign second_load = (push && ((occupancy == 2'd1 && !pop) || (pop && occupancy == 2'd2))) || (pop && occupancy == 2'd3);
  assign third_load = push && occupancy == 2'd2 && !pop;

  // beats of this frame taken so far, as a position in the frame
  // the beats waiting at the frame start belong to the frame, so the count starts from them
  always_comb begin
    taken_column_next = taken_column;
    taken_row_next = taken_row;
    if (frame_start) begin
      taken_column_next = 10'(occupancy_next);
      taken_row_next = '0;
    end else if (push && accept_frame) begin
      if ({1'b0, taken_column} == pair_count - 11'd1) begin
        taken_column_next = '0;
        taken_row_next = taken_row + 11'd1;
      end else begin
        taken_column_next = taken_column + 10'd1;
      end
    end
  end

  assign frame_open_next = ({1'b0, taken_row_next} < frame_height);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupancy <= '0;
      taken_column <= '0;
      taken_row <= '0;
      in_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      taken_column <= taken_column_next;
      taken_row <= taken_row_next;
      in_ready <= (occupancy_next != 2'd3) && ((accept_wait && wait_take) || (accept_frame && frame_open_next));
    end
  end

  // beats
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= (occupancy >= 2'd2) ? second_data : in_data;
    end
    if (second_load) begin
      second_data <= (occupancy == 2'd3) ? third_data : in_data;
    end
    if (third_load) begin
      third_data <= in_data;
    end
  end

endmodule
