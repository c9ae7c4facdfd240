module tnr_union_engine (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        queue_valid,
    input  logic [9:0]  queue_a,
    input  logic [9:0]  queue_b,
    output logic        queue_pop,
    output logic        merge_read_enable,
    output logic [9:0]  merge_read_address,
    input  logic [10:0] merge_entry,
    output logic        merge_write_enable,
    output logic [9:0]  merge_write_address,
    output logic [11:0] merge_write_data,
    output logic        idle
);

    // each read takes an issue cycle and a wait cycle; the entry is
    // checked in the cycle after the wait, which is already the issue
    // cycle of whatever follows (next parent, first read of b, or link)
    typedef enum logic [2:0] {
        IDLE,
        FIRST_A,
        WAIT_A,
        CHECK_A,
        WAIT_B,
        CHECK_B
    } state_t;

    state_t     state;
    logic [9:0] current;
    logic [9:0] pending_b;
    logic [9:0] root_a;
    logic       linked;
    logic [9:0] parent;

    assign linked = merge_entry[10];
    assign parent = merge_entry[9:0];
    assign idle = (state == IDLE);
    assign queue_pop = idle && queue_valid;

    // parent reads
    always_comb begin
        merge_read_enable = 1'b0;
        merge_read_address = current;
        case (state)
            FIRST_A: begin
                merge_read_enable = 1'b1;
            end
            CHECK_A: begin
                merge_read_enable = 1'b1;
                merge_read_address = linked ? parent : pending_b;
            end
            CHECK_B: begin
                merge_read_enable = linked;
                merge_read_address = parent;
            end
            default: begin
            end
        endcase
    end

    // state
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            merge_write_enable <= 1'b0;
        end else begin
            merge_write_enable <= 1'b0;
            case (state)
                IDLE: begin
                    if (queue_valid) begin
                        state <= FIRST_A;
                    end
                end
                FIRST_A: begin
                    state <= WAIT_A;
                end
                WAIT_A: begin
                    state <= CHECK_A;
                end
                CHECK_A: begin
                    state <= linked ? WAIT_A : WAIT_B;
                end
                WAIT_B: begin
                    state <= CHECK_B;
                end
                default: begin
                    if (linked) begin
                        state <= WAIT_B;
                    end else begin
                        state <= IDLE;
                        merge_write_enable <= (root_a != current);
                    end
                end
            endcase
        end
    end

    // walk and link
    // the link is written from flops in the idle cycle after the link
    // cycle; no read is issued in that cycle, and the next request reads
    // one cycle later at the earliest
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (queue_valid) begin
                    current <= queue_a;
                    pending_b <= queue_b;
                end
            end
            CHECK_A: begin
                if (linked) begin
                    current <= parent;
                end else begin
                    root_a <= current;
                    current <= pending_b;
                end
            end
            CHECK_B: begin
                if (linked) begin
                    current <= parent;
                end else begin
                    merge_write_address <= (root_a > current) ? root_a : current;
                    merge_write_data <= {2'b01, (root_a > current) ? current : root_a};
                end
            end
            default: begin
            end
        endcase
    end

endmodule
