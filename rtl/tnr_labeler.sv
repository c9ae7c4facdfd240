module tnr_labeler (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        frame_start,
    input  logic        step,
    input  logic        loop_valid,
    input  logic [9:0]  loop_pair,
    input  logic [10:0] loop_row,
    input  logic [1:0]  loop_low,
    input  logic [1:0]  loop_high,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] frame_width,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0] frame_height,
    input  logic        loop_masked,
    input  logic        memory_owner,
    input  logic        resolve_merge_read_enable,
    input  logic [9:0]  resolve_merge_read_address,
    input  logic        resolve_merge_write_enable,
    input  logic [9:0]  resolve_merge_write_address,
    input  logic [11:0] resolve_merge_write_data,
    input  logic        resolve_stats_read_enable,
    input  logic [9:0]  resolve_stats_read_address,
    input  logic        resolve_stats_write_enable,
    input  logic [9:0]  resolve_stats_write_address,
    input  logic [22:0] resolve_stats_write_data,
    output logic [11:0] merge_data,
    output logic [22:0] stats_data,
    output logic        unions_done,
    output logic        block_write,
    output logic [10:0] block_entry,
    output logic        pair_masked,
    output logic        pair_motion_forced,
    output logic [10:0] labels_used,
    output logic        label_overflow_event,
    output logic        merge_overflow_event
);

    // the label row word of pair k is read this many loop steps before
    // pair k of the next row, and written this many steps after pair k
    localparam int FETCH_AHEAD = 3;
    localparam int WRITE_DELAY = 9;
    localparam int QUEUE_DEPTH = 16;

    logic        loop_step;
    logic [10:0] row_pairs;
    logic        first_row;
    logic        first_pair;

    assign loop_step = step && loop_valid;
    assign row_pairs = frame_width[11:1];
    assign first_row = (loop_row == 11'd0);
    assign first_pair = (loop_pair == 10'd0);

    // label row prefetch
    logic [9:0]  fetch_pair;
    logic [10:0] fetch_row;
    logic        fetch_enable;
    logic        fetch_wrap;
    logic [10:0] fetch_row_next;
    logic [1:0]  fetch_flight;
    logic [31:0] row_read_data;
    logic [31:0] row_capture;
    logic [31:0] row_word [3];
    logic [1:0]  row_count;
    logic [1:0]  row_slot;
    logic        row_push;
    logic        row_pop;

    assign fetch_wrap = ({1'b0, fetch_pair} == row_pairs - 11'd1);
    assign fetch_row_next = fetch_row + {10'd0, fetch_wrap};
    assign row_push = fetch_flight[1];
    assign row_pop = loop_step && !first_row;
    assign row_slot = row_count - {1'b0, row_pop};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_pair <= 10'd0;
            fetch_row <= 11'd0;
            fetch_enable <= 1'b0;
            fetch_flight <= 2'b00;
            row_count <= 2'd0;
        end else if (frame_start) begin
            fetch_pair <= 10'(FETCH_AHEAD);
            fetch_row <= 11'd0;
            fetch_enable <= 1'b0;
            fetch_flight <= 2'b00;
            row_count <= 2'd0;
        end else begin
            fetch_flight <= {fetch_flight[0], loop_step && fetch_enable};
            row_count <= row_count + {1'b0, row_push} - {1'b0, row_pop};
            if (loop_step) begin
                fetch_pair <= fetch_wrap ? 10'd0 : fetch_pair + 10'd1;
                fetch_row <= fetch_row_next;
                fetch_enable <= (fetch_row_next != 11'd0) && ({1'b0, fetch_row_next} < frame_height);
            end
        end
    end

    // read data lands two cycles after the read whatever the steps do, so
    // it waits in a short queue until its loop step
    always_ff @(posedge clk) begin
        row_capture <= row_read_data;
        if (row_pop) begin
            row_word[0] <= row_word[1];
            row_word[1] <= row_word[2];
        end
        if (row_push) begin
            row_word[row_slot] <= row_capture;
        end
    end

    // labeling loop
    logic [31:0] above;
    logic        above_fg0;
    logic        above_fg1;
    logic [9:0]  above_label;
    logic        left_fg;
    logic [9:0]  left_label;
    logic        left_present;
    logic        stopped;
    logic        fg0;
    logic        fg1;
    logic [9:0]  new_label;
    logic [9:0]  label0;
    logic [9:0]  label1;
    logic        needs_label;
    logic        request;
    logic        queue_full;
    logic        label_overflow;
    logic        merge_overflow;
    logic        overflow;
    logic        keep0;
    logic        keep1;

    assign above = row_word[0];
    assign above_fg0 = !first_row && above[10];
    assign above_fg1 = !first_row && above[11];
    assign above_label = above[9:0];
    assign left_present = !first_pair && left_fg;
    assign fg0 = loop_low[0] && !stopped;
    assign fg1 = loop_low[1] && !stopped;
    assign new_label = labels_used[9:0];

    assign label0 = left_present ? left_label : (above_fg0 ? above_label : new_label);
    assign label1 = fg0 ? label0 : (above_fg1 ? above_label : new_label);
    assign needs_label = (fg0 && !left_present && !above_fg0) || (!fg0 && fg1 && !above_fg1);
    assign request = (fg0 && left_present && above_fg0 && (left_label != above_label))
                  || (fg0 && fg1 && !above_fg0 && above_fg1 && (label0 != above_label));

    assign label_overflow = needs_label && labels_used[10];
    assign merge_overflow = request && queue_full;
    assign overflow = label_overflow || merge_overflow;
    assign keep0 = fg0 && !overflow;
    assign keep1 = fg1 && !overflow;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            labels_used <= 11'd0;
            stopped <= 1'b0;
            left_fg <= 1'b0;
            pair_masked <= 1'b0;
            pair_motion_forced <= 1'b0;
            label_overflow_event <= 1'b0;
            merge_overflow_event <= 1'b0;
        end else begin
            label_overflow_event <= loop_step && label_overflow;
            merge_overflow_event <= loop_step && merge_overflow;
            if (frame_start) begin
                labels_used <= 11'd0;
                stopped <= 1'b0;
                left_fg <= 1'b0;
            end else if (loop_step) begin
                labels_used <= labels_used + {10'd0, needs_label && !overflow};
                stopped <= stopped || overflow;
                left_fg <= keep1;
                pair_masked <= loop_masked;
                pair_motion_forced <= stopped || overflow;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (loop_step) begin
            left_label <= label1;
        end
    end

    // union request queue
    logic [9:0] queue_a [QUEUE_DEPTH];
    logic [9:0] queue_b [QUEUE_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic       queue_push;
    logic       queue_pop;

    assign queue_full = queue_count[4];
    assign queue_push = loop_step && request && !overflow;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            queue_head <= queue_head + {3'd0, queue_pop};
            queue_tail <= queue_tail + {3'd0, queue_push};
            queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_a[queue_tail] <= label0;
            queue_b[queue_tail] <= above_label;
        end
    end

    // union engine
    logic        engine_idle;
    logic        engine_read_enable;
    logic [9:0]  engine_read_address;
    logic        engine_write_enable;
    logic [9:0]  engine_write_address;
    logic [11:0] engine_write_data;

    tnr_union_engine u_union_engine (
        .clk                 (clk),
        .reset_n             (reset_n),
        .queue_valid         (queue_count != 5'd0),
        .queue_a             (queue_a[queue_head]),
        .queue_b             (queue_b[queue_head]),
        .queue_pop           (queue_pop),
        .merge_read_enable   (engine_read_enable),
        .merge_read_address  (engine_read_address),
        .merge_entry         (merge_data[10:0]),
        .merge_write_enable  (engine_write_enable),
        .merge_write_address (engine_write_address),
        .merge_write_data    (engine_write_data),
        .idle                (engine_idle)
    );

    assign unions_done = engine_idle && (queue_count == 5'd0);

    // statistics read-modify-write
    // one operation per loop step moves through read, wait, add and write
    // on consecutive cycles; a read whose label is still in one of the
    // three operations ahead is not issued, and the newest of their values
    // is taken instead
    logic        issue_valid;
    logic [9:0]  issue_label;
    logic [1:0]  issue_pixels;
    logic        issue_seed;
    logic        issue_read;
    logic [3:1]  issue_match;
    logic        wait_valid;
    logic [9:0]  wait_label;
    logic [1:0]  wait_pixels;
    logic        wait_seed;
    logic [3:1]  wait_match;
    logic        add_valid;
    logic [9:0]  add_label;
    logic [1:0]  add_pixels;
    logic        add_seed;
    logic [3:1]  add_match;
    logic [22:0] add_base;
    logic        store_valid [3];
    logic [9:0]  store_label [3];
    logic [22:0] store_value [3];
    logic [3:1]  new_match;

    assign new_match[1] = issue_valid && (issue_label == label1);
    assign new_match[2] = wait_valid && (wait_label == label1);
    assign new_match[3] = add_valid && (add_label == label1);

    always_comb begin
        if (add_match[1]) begin
            add_base = store_value[0];
        end else if (add_match[2]) begin
            add_base = store_value[1];
        end else if (add_match[3]) begin
            add_base = store_value[2];
        end else begin
            add_base = stats_data;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            issue_read <= 1'b0;
            wait_valid <= 1'b0;
            add_valid <= 1'b0;
            store_valid[0] <= 1'b0;
            store_valid[1] <= 1'b0;
            store_valid[2] <= 1'b0;
        end else begin
            issue_valid <= loop_step && (keep0 || keep1);
            issue_read <= loop_step && (keep0 || keep1) && (new_match == 3'b000);
            wait_valid <= issue_valid;
            add_valid <= wait_valid;
            store_valid[0] <= add_valid;
            store_valid[1] <= store_valid[0];
            store_valid[2] <= store_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        if (loop_step) begin
            issue_label <= label1;
            issue_pixels <= {1'b0, keep0} + {1'b0, keep1};
            issue_seed <= (keep0 && loop_high[0]) || (keep1 && loop_high[1]);
            issue_match <= new_match;
        end
        wait_label <= issue_label;
        wait_pixels <= issue_pixels;
        wait_seed <= issue_seed;
        wait_match <= issue_match;
        add_label <= wait_label;
        add_pixels <= wait_pixels;
        add_seed <= wait_seed;
        add_match <= wait_match;
        store_label[0] <= add_label;
        store_value[0] <= {add_base[22] || add_seed, add_base[21:0] + {20'd0, add_pixels}};
        store_label[1] <= store_label[0];
        store_value[1] <= store_value[0];
        store_label[2] <= store_label[1];
        store_value[2] <= store_value[1];
    end

    // label row write delay
    // a word is written nine steps late so that the first word of each
    // block column can carry the column's vote state, final only after the
    // column's last pair has been voted
    logic        delay_valid [WRITE_DELAY];
    logic [9:0]  delay_label [WRITE_DELAY];
    logic        delay_fg0 [WRITE_DELAY];
    logic        delay_fg1 [WRITE_DELAY];
    logic        delay_column_start;
    logic        delay_column_end;
    logic        delay_block_top;
    logic        delay_block_bottom;
    logic [19:0] delay_carried;
    logic [9:0]  write_pair;
    logic        row_write;

    assign row_write = step && delay_valid[WRITE_DELAY-1];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < WRITE_DELAY; i++) begin
                delay_valid[i] <= 1'b0;
            end
            write_pair <= 10'd0;
        end else if (frame_start) begin
            for (int i = 0; i < WRITE_DELAY; i++) begin
                delay_valid[i] <= 1'b0;
            end
            write_pair <= 10'd0;
        end else if (step) begin
            delay_valid[0] <= loop_valid;
            for (int i = 1; i < WRITE_DELAY; i++) begin
                delay_valid[i] <= delay_valid[i-1];
            end
            if (row_write) begin
                write_pair <= ({1'b0, write_pair} == row_pairs - 11'd1) ? 10'd0 : write_pair + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            delay_label[0] <= label1;
            delay_fg0[0] <= keep0;
            delay_fg1[0] <= keep1;
            for (int i = 1; i < WRITE_DELAY; i++) begin
                delay_label[i] <= delay_label[i-1];
                delay_fg0[i] <= delay_fg0[i-1];
                delay_fg1[i] <= delay_fg1[i-1];
            end
            delay_column_start <= (loop_pair[2:0] == 3'd0);
            delay_column_end <= (loop_pair[2:0] == 3'd7);
            delay_block_top <= (loop_row[3:0] == 4'd0);
            delay_block_bottom <= (loop_row[3:0] == 4'd15);
            delay_carried <= above[31:12];
        end
    end

    // block vote
    // state: [9:0] candidate, [18:10] counter, [19] block has a labeled pixel
    logic [19:0] vote_state;
    logic [19:0] vote_in;
    logic [1:0]  vote_pixels;
    logic [9:0]  vote_candidate;
    logic [8:0]  vote_counter;
    logic        vote_seen;

    assign vote_pixels = {1'b0, delay_fg0[0]} + {1'b0, delay_fg1[0]};

    always_comb begin
        vote_in = vote_state;
        if (delay_column_start) begin
            vote_in = delay_block_top ? 20'd0 : delay_carried;
        end

        vote_candidate = vote_in[9:0];
        vote_counter = vote_in[18:10];
        vote_seen = vote_in[19];
        if (vote_pixels != 2'd0) begin
            vote_seen = 1'b1;
            if (vote_in[18:10] == 9'd0) begin
                vote_candidate = delay_label[0];
                vote_counter = {7'd0, vote_pixels};
            end else if (vote_in[9:0] == delay_label[0]) begin
                vote_counter = vote_in[18:10] + {7'd0, vote_pixels};
            end else if (vote_pixels == 2'd2 && vote_in[18:10] == 9'd1) begin
                vote_candidate = delay_label[0];
                vote_counter = 9'd1;
            end else begin
                vote_counter = vote_in[18:10] - {7'd0, vote_pixels};
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            block_write <= 1'b0;
        end else begin
            block_write <= step && delay_valid[0] && delay_column_end && delay_block_bottom;
        end
    end

    always_ff @(posedge clk) begin
        if (step && delay_valid[0]) begin
            vote_state <= {vote_seen, vote_counter, vote_candidate};
            block_entry <= {vote_seen, vote_candidate};
        end
    end

    // memories
    // label row word: [9:0] label of the pair, [10] lane 0 labeled,
    // [11] lane 1 labeled, [31:12] vote state of the block column
    // merge entry: [9:0] parent, [10] linked, [11] marked
    // statistics entry: [21:0] count, [22] seed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] merge_read_data;
    logic [31:0] stats_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    tnr_sram_2p label_row (
        .clk           (clk),
        .write_enable  (row_write),
        .write_address (write_pair),
        .write_data    ({vote_state, delay_fg1[WRITE_DELAY-1], delay_fg0[WRITE_DELAY-1], delay_label[WRITE_DELAY-1]}),
        .write_mask    (32'hFFFF_FFFF),
        .read_enable   (loop_step && fetch_enable),
        .read_address  (fetch_pair),
        .read_data     (row_read_data)
    );

    tnr_sram_2p merge_table (
        .clk           (clk),
        .write_enable  (memory_owner ? resolve_merge_write_enable : engine_write_enable),
        .write_address (memory_owner ? resolve_merge_write_address : engine_write_address),
        .write_data    ({20'd0, memory_owner ? resolve_merge_write_data : engine_write_data}),
        .write_mask    (32'hFFFF_FFFF),
        .read_enable   (memory_owner ? resolve_merge_read_enable : engine_read_enable),
        .read_address  (memory_owner ? resolve_merge_read_address : engine_read_address),
        .read_data     (merge_read_data)
    );

    tnr_sram_2p region_stats (
        .clk           (clk),
        .write_enable  (memory_owner ? resolve_stats_write_enable : store_valid[0]),
        .write_address (memory_owner ? resolve_stats_write_address : store_label[0]),
        .write_data    ({9'd0, memory_owner ? resolve_stats_write_data : store_value[0]}),
        .write_mask    (32'hFFFF_FFFF),
        .read_enable   (memory_owner ? resolve_stats_read_enable : issue_read),
        .read_address  (memory_owner ? resolve_stats_read_address : issue_label),
        .read_data     (stats_read_data)
    );

    always_ff @(posedge clk) begin
        merge_data <= merge_read_data[11:0];
        stats_data <= stats_read_data[22:0];
    end

endmodule
