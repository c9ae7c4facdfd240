module tnr_ring_node (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  input  logic        core_ready_synced,
  input  logic        acknowledge_synced,
  input  logic [1:0]  result_code,
  input  logic [31:0] result_data,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data
);

  localparam logic [7:0] NODE = 8'h1c;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] KIND_READ_RESPONSE = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd15;
  localparam logic [31:0] CODE_NOT_READY = 32'd1;

  typedef enum logic [2:0] {
    RX_HEAD,
    RX_DATA,
    DECIDE,
    WAIT_ACK_LOW,
    REQ,
    TX_HEAD,
    TX_DATA
  } node_state_t;

  node_state_t state;
  node_state_t state_next;
  logic        receive_ready;
  logic        in_transfer;
  logic        for_this_node;
  logic        enter_tx_head;
  logic [3:0]  response_kind;
  logic [31:0] response_data;
  logic [31:0] hold_header;
  logic [31:0] hold_data;

  // ring_in_ready is a flop cleared by reset, so it rises one cycle after release
  assign ring_in_ready = receive_ready;
  assign in_transfer = ring_in_valid & ring_in_ready;

  assign for_this_node = (hold_header[27:20] == NODE) &&
                         (hold_header[31:28] == KIND_WRITE || hold_header[31:28] == KIND_READ);

  // next state
  always_comb begin
    state_next = state;
    unique case (state)
      RX_HEAD: begin
        if (in_transfer) begin
          state_next = RX_DATA;
        end
      end
      RX_DATA: begin
        if (in_transfer) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (for_this_node && core_ready_synced) begin
          state_next = WAIT_ACK_LOW;
        end else begin
          state_next = TX_HEAD;
        end
      end
      WAIT_ACK_LOW: begin
        if (!core_ready_synced) begin
          state_next = TX_HEAD;
        end else if (!acknowledge_synced) begin
          state_next = REQ;
        end
      end
      REQ: begin
        if (acknowledge_synced || !core_ready_synced) begin
          state_next = TX_HEAD;
        end
      end
      TX_HEAD: begin
        if (ring_out_ready) begin
          state_next = TX_DATA;
        end
      end
      TX_DATA: begin
        if (ring_out_ready) begin
          state_next = RX_HEAD;
        end
      end
      default: begin
        state_next = RX_HEAD;
      end
    endcase
  end

  assign enter_tx_head = (state != TX_HEAD) && (state_next == TX_HEAD);

  // response
  always_comb begin
    response_kind = hold_header[31:28];
    response_data = hold_data;
    if (state == REQ && acknowledge_synced) begin
      response_data = result_data;
      if (result_code != 2'd0) begin
        response_kind = KIND_ERROR;
      end else if (request_write) begin
        response_kind = KIND_WRITE_RESPONSE;
      end else begin
        response_kind = KIND_READ_RESPONSE;
      end
    end else if (for_this_node) begin
      response_kind = KIND_ERROR;
      response_data = CODE_NOT_READY;
    end
  end

  // state and outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= RX_HEAD;
      receive_ready <= 1'b0;
      request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      state <= state_next;
      receive_ready <= (state_next == RX_HEAD) || (state_next == RX_DATA);
      request <= (state_next == REQ);
      ring_out_valid <= (state_next == TX_HEAD) || (state_next == TX_DATA);
      if (enter_tx_head) begin
        ring_out_data <= {response_kind, hold_header[27:0]};
      end else if (state == TX_HEAD && ring_out_ready) begin
        ring_out_data <= hold_data;
      end
    end
  end

  // packet registers
  // no reset here: the core may still sample them for a cycle after a
  // ring reset has cleared the request, and no transfer is taken while held.
  always_ff @(posedge clk) begin
    if (state == RX_HEAD && in_transfer) begin
      hold_header <= ring_in_data;
    end
    if (state == RX_DATA && in_transfer) begin
      hold_data <= ring_in_data;
    end else if (enter_tx_head) begin
      hold_data <= response_data;
    end
  end

  // kind 1 is the only request kind with bit 28 set
  assign request_address = hold_header[11:0];
  assign request_write = hold_header[28];
  assign request_data = hold_data;

endmodule
