module tnr_frame_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [10:0] pair_count,
  input  logic [11:0] frame_height,

  input  logic        pix_present,
  input  logic        ref_present,
  input  logic        pix_head_user,
  input  logic        ref_head_user,
  input  logic        output_room,
  input  logic        resolve_done,

  output logic        core_ready,
  output logic        init_active,
  output logic        wait_sof,
  output logic        frame_start,
  output logic        busy,
  output logic        accept_wait,
  output logic        accept_frame,
  output logic        step,
  output logic        input_step,
  output logic        last_step,

  output logic [9:0]  column,
  output logic [10:0] row,
  output logic        column_first,
  output logic        column_last,
  output logic        position_first,
  output logic        output_first,
  output logic        row_input,
  output logic        row_top,
  output logic        row_centre,

  output logic [9:0]  read_address,
  output logic [3:0]  read_select
);

  localparam logic [10:0] INIT_LAST = 11'd1027;

  typedef enum logic [1:0] {
    INIT,
    WAIT_SOF,
    FRAME,
    DRAIN
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [10:0]  init_count;
  logic         position_last;
  logic [9:0]   pairs_last;
  logic [11:0]  rows_end;
  logic [9:0]   column_next;
  logic [10:0]  row_next;
  logic         row_input_next;
  logic         ahead_column_last;
  logic [10:0]  ahead_row;
  logic [9:0]   ahead_column_next;
  logic [10:0]  ahead_row_next;
  logic [3:0]   read_select_next;

  assign pairs_last = 10'(pair_count - 11'd1);
  assign rows_end = frame_height + 12'd2;

  assign wait_sof = (state == WAIT_SOF);
  assign init_active = (state == INIT);
  assign busy = (state == FRAME) || (state == DRAIN);
  assign frame_start = wait_sof && pix_present && ref_present && pix_head_user && ref_head_user;

  // pipeline enable
  assign step = (state == FRAME) && output_room && (!row_input || (pix_present && ref_present));
  assign input_step = step && row_input;
  assign last_step = step && position_last;

  // frame state
  // DRAIN also covers the resolve pass, which resolve_done ends
  always_comb begin
    state_next = state;
    unique case (state)
      INIT: begin
        if (init_count == INIT_LAST) begin
          state_next = WAIT_SOF;
        end
      end
      WAIT_SOF: begin
        if (frame_start) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (last_step) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (resolve_done) begin
          state_next = WAIT_SOF;
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= INIT;
      init_count <= '0;
      core_ready <= 1'b0;
    end else begin
      state <= state_next;
      core_ready <= (state_next != INIT);
      if (state == INIT) begin
        init_count <= init_count + 11'd1;
      end
    end
  end

  // position of the next step
  always_comb begin
    if (column_last) begin
      column_next = '0;
      row_next = row + 11'd1;
    end else begin
      column_next = column + 10'd1;
      row_next = row;
    end
  end

  always_comb begin
    row_input_next = row_input;
    if (frame_start) begin
      row_input_next = 1'b1;
    end else if (step) begin
      row_input_next = ({1'b0, row_next} < frame_height);
    end
  end

  assign accept_wait = (state_next == WAIT_SOF);
  assign accept_frame = (state_next == FRAME);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= '0;
      row <= '0;
      column_first <= 1'b1;
      column_last <= 1'b0;
      position_first <= 1'b1;
      position_last <= 1'b0;
      output_first <= 1'b0;
      row_input <= 1'b1;
      row_top <= 1'b0;
      row_centre <= 1'b0;
    end else if (frame_start) begin
      column <= '0;
      row <= '0;
      column_first <= 1'b1;
      column_last <= 1'b0;
      position_first <= 1'b1;
      position_last <= 1'b0;
      output_first <= 1'b0;
      row_input <= 1'b1;
      row_top <= 1'b0;
      row_centre <= 1'b0;
    end else if (step) begin
      column <= column_next;
      row <= row_next;
      column_first <= (column_next == 10'd0);
      column_last <= (column_next == pairs_last);
      position_first <= 1'b0;
      position_last <= ({1'b0, row_next} == rows_end) && (column_next == 10'd7);
      output_first <= (row_next == 11'd2) && (column_next == 10'd0);
      row_input <= row_input_next;
      row_top <= (row_next >= 11'd4);
      row_centre <= (row_next >= 11'd2) && ({1'b0, row_next} < rows_end);
    end
  end

  // line buffer reads run one position ahead
  always_comb begin
    if (ahead_column_last) begin
      ahead_column_next = '0;
      ahead_row_next = ahead_row + 11'd1;
    end else begin
      ahead_column_next = read_address + 10'd1;
      ahead_row_next = ahead_row;
    end
  end

  always_comb begin
    read_select_next = '0;
    if (ahead_row_next >= 11'd2 && {1'b0, ahead_row_next} < rows_end) begin
      read_select_next[ahead_row_next[1:0] + 2'd2] = 1'b1;
    end
    if (ahead_row_next >= 11'd4 && {1'b0, ahead_row_next} < rows_end) begin
      read_select_next[ahead_row_next[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= 10'd1;
      ahead_row <= '0;
      ahead_column_last <= 1'b0;
      read_select <= '0;
    end else if (frame_start) begin
      read_address <= 10'd1;
      ahead_row <= '0;
      ahead_column_last <= 1'b0;
      read_select <= '0;
    end else if (step) begin
      read_address <= ahead_column_next;
      ahead_row <= ahead_row_next;
      ahead_column_last <= (ahead_column_next == pairs_last);
      read_select <= read_select_next;
    end
  end

endmodule
