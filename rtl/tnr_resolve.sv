module tnr_resolve (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        init_active,
    input  logic        frame_start,
    input  logic        step,
    input  logic        last_step,
    input  logic        loop_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  loop_pair,
    input  logic [11:0] frame_width,
    input  logic [11:0] frame_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [21:0] min_region,
    input  logic [10:0] labels_used,
    input  logic        unions_done,
    input  logic        block_write,
    input  logic [10:0] block_entry,
    input  logic [11:0] merge_data,
    input  logic [22:0] stats_data,
    output logic        memory_owner,
    output logic        merge_read_enable,
    output logic [9:0]  merge_read_address,
    output logic        merge_write_enable,
    output logic [9:0]  merge_write_address,
    output logic [11:0] merge_write_data,
    output logic        stats_read_enable,
    output logic [9:0]  stats_read_address,
    output logic        stats_write_enable,
    output logic [9:0]  stats_write_address,
    output logic [22:0] stats_write_data,
    output logic        loop_masked,
    output logic        resolve_done
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        FLATTEN,
        MARK,
        MASK,
        CLEAR
    } phase_t;

    logic        loop_step;
    logic [7:0]  block_columns;
    logic [7:0]  block_rows;
    logic        labels_none;

    assign loop_step = step && loop_valid;
    assign block_columns = frame_width[11:4];
    assign block_rows = frame_height[11:4];
    assign labels_none = (labels_used == 11'd0);

    // phase sequence
    // each phase runs its items back to back at a fixed number of cycles
    // per item and then eight tail cycles, in which the last item's late
    // accesses complete
    phase_t      phase;
    logic [13:0] item;
    logic [2:0]  slot;
    logic [2:0]  slot_last;
    logic        tail;
    logic [2:0]  tail_count;
    logic        item_last;
    logic        item_start;
    logic [7:0]  mask_column;
    logic [7:0]  mask_row;
    logic        init_clearing;
    logic        init_finished;
    logic [9:0]  init_count;

    always_comb begin
        case (phase)
            FLATTEN: slot_last = 3'd7;
            MARK: slot_last = 3'd5;
            MASK: slot_last = 3'd1;
            default: slot_last = 3'd0;
        endcase
    end

    assign item_last = (phase == MASK)
                     ? (mask_column == block_columns - 8'd1) && (mask_row == block_rows - 8'd1)
                     : (item[10:0] == labels_used - 11'd1);
    assign item_start = (phase == FLATTEN || phase == MARK || phase == MASK || phase == CLEAR)
                     && !tail && (slot == 3'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= IDLE;
            item <= 14'd0;
            slot <= 3'd0;
            tail <= 1'b0;
            tail_count <= 3'd0;
            mask_column <= 8'd0;
            mask_row <= 8'd0;
            resolve_done <= 1'b0;
            memory_owner <= 1'b0;
            init_clearing <= 1'b0;
            init_finished <= 1'b0;
            init_count <= 10'd0;
        end else begin
            resolve_done <= (phase == CLEAR) && tail && (tail_count == 3'd6);

            // init clearing
            if (init_active && !init_finished && !init_clearing) begin
                init_clearing <= 1'b1;
                init_count <= 10'd0;
                memory_owner <= 1'b1;
            end else if (init_clearing) begin
                init_count <= init_count + 10'd1;
                if (init_count == 10'd1023) begin
                    init_clearing <= 1'b0;
                    init_finished <= 1'b1;
                    memory_owner <= 1'b0;
                end
            end
            if (!init_active) begin
                init_finished <= 1'b0;
            end

            case (phase)
                IDLE: begin
                    if (step && last_step) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (unions_done) begin
                        phase <= FLATTEN;
                        item <= 14'd0;
                        slot <= 3'd0;
                        tail <= labels_none;
                        tail_count <= 3'd0;
                        memory_owner <= 1'b1;
                    end
                end
                default: begin
                    if (!tail) begin
                        if (slot == slot_last) begin
                            slot <= 3'd0;
                            if (item_last) begin
                                tail <= 1'b1;
                            end else begin
                                item <= item + 14'd1;
                            end
                            if (phase == MASK && mask_column == block_columns - 8'd1) begin
                                mask_column <= 8'd0;
                                mask_row <= mask_row + 8'd1;
                            end else if (phase == MASK) begin
                                mask_column <= mask_column + 8'd1;
                            end
                        end else begin
                            slot <= slot + 3'd1;
                        end
                    end else if (tail_count != 3'd7) begin
                        tail_count <= tail_count + 3'd1;
                    end else begin
                        item <= 14'd0;
                        slot <= 3'd0;
                        tail_count <= 3'd0;
                        mask_column <= 8'd0;
                        mask_row <= 8'd0;
                        case (phase)
                            FLATTEN: begin
                                phase <= MARK;
                                tail <= labels_none;
                            end
                            MARK: begin
                                phase <= MASK;
                                tail <= 1'b0;
                            end
                            MASK: begin
                                phase <= CLEAR;
                                tail <= labels_none;
                            end
                            default: begin
                                phase <= IDLE;
                                tail <= 1'b0;
                                memory_owner <= 1'b0;
                            end
                        endcase
                    end
                end
            endcase
        end
    end

    logic flatten_start;
    logic mark_start;
    logic mask_start;
    logic clear_start;
    logic [9:1] flatten_age;
    logic [6:1] mark_age;
    logic [5:1] mask_age;

    assign flatten_start = item_start && (phase == FLATTEN);
    assign mark_start = item_start && (phase == MARK);
    assign mask_start = item_start && (phase == MASK);
    assign clear_start = item_start && (phase == CLEAR);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flatten_age <= 9'd0;
            mark_age <= 6'd0;
            mask_age <= 5'd0;
        end else begin
            flatten_age <= {flatten_age[8:1], flatten_start};
            mark_age <= {mark_age[5:1], mark_start};
            mask_age <= {mask_age[4:1], mask_start};
        end
    end

    // flatten
    // age 0 reads entry and statistics of label i, age 3 the parent's
    // entry, age 6 the root's statistics; the root's sum is written at
    // age 9, in the next label's slot, before anyone reads it again
    logic [9:0]  flatten_label;
    logic [9:0]  flatten_parent;
    logic        flatten_linked;
    logic [9:0]  flatten_root;
    logic [22:0] flatten_stats;
    logic [22:0] flatten_sum;

    always_ff @(posedge clk) begin
        if (flatten_start) begin
            flatten_label <= item[9:0];
        end
        if (flatten_age[2]) begin
            flatten_parent <= merge_data[9:0];
            flatten_linked <= merge_data[10];
            flatten_stats <= stats_data;
        end
        if (flatten_age[5]) begin
            flatten_root <= merge_data[10] ? merge_data[9:0] : flatten_parent;
        end
        if (flatten_age[8]) begin
            flatten_sum <= {stats_data[22] || flatten_stats[22], stats_data[21:0] + flatten_stats[21:0]};
        end
    end

    // mark
    logic [9:0]  mark_label;
    logic [10:0] mark_entry;
    logic [9:0]  mark_root;
    logic        mark_ghost;

    always_ff @(posedge clk) begin
        if (mark_start) begin
            mark_label <= item[9:0];
        end
        if (mark_age[2]) begin
            mark_entry <= merge_data[10:0];
            mark_root <= merge_data[10] ? merge_data[9:0] : mark_label;
        end
        if (mark_age[5]) begin
            mark_ghost <= stats_data[22] && (stats_data[21:0] >= min_region);
        end
    end

    // mask
    // label map entry: [9:0] label, [10] block has a label, [11] spare
    logic [10:0] map_word;
    logic [2:0]  map_entry;
    logic        map_read;
    logic [10:0] map_capture_0 [5];
    logic [10:0] map_capture_1 [5];
    logic [10:0] map_field;
    logic [2:0]  pick_entry;
    logic        pick_select;
    logic [4:0]  pick_bit;
    logic        pick_last;
    logic [8:0]  pick_word;
    logic        probe_valid;
    logic [9:0]  probe_label;
    logic [4:0]  probe_bit;
    logic        probe_last;
    logic [8:0]  probe_word;
    logic        result_valid;
    logic [4:0]  result_bit;
    logic        result_last;
    logic [8:0]  result_word;
    logic [31:0] ghost_word;
    logic        ghost_write;
    logic [8:0]  ghost_write_address;

    assign map_read = mask_start && (map_entry == 3'd0);
    assign map_field = pick_select ? map_capture_1[pick_entry] : map_capture_0[pick_entry];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            map_word <= 11'd0;
            map_entry <= 3'd0;
            ghost_write <= 1'b0;
        end else begin
            ghost_write <= mask_age[5] && result_last;
            if (phase != MASK) begin
                map_word <= 11'd0;
                map_entry <= 3'd0;
            end else if (mask_start) begin
                map_entry <= (map_entry == 3'd4) ? 3'd0 : map_entry + 3'd1;
                map_word <= map_word + {10'd0, map_entry == 3'd4};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (mask_start) begin
            pick_entry <= map_entry;
            pick_select <= map_word[10];
            pick_bit <= item[4:0];
            pick_last <= (item[4:0] == 5'd31) || item_last;
            pick_word <= item[13:5];
        end
        if (mask_age[2]) begin
            probe_valid <= map_field[10];
            probe_label <= map_field[9:0];
            probe_bit <= pick_bit;
            probe_last <= pick_last;
            probe_word <= pick_word;
        end
        if (mask_age[3]) begin
            result_valid <= probe_valid;
            result_bit <= probe_bit;
            result_last <= probe_last;
            result_word <= probe_word;
        end
        if (mask_age[5]) begin
            ghost_word <= ((result_bit == 5'd0) ? 32'd0 : ghost_word) | ({31'd0, result_valid && merge_data[11]} << result_bit);
            ghost_write_address <= result_word;
        end
    end

    // merge table and statistics accesses
    always_comb begin
        merge_read_enable = flatten_start || mark_start;
        merge_read_address = item[9:0];
        if (flatten_age[3]) begin
            merge_read_enable = flatten_linked;
            merge_read_address = flatten_parent;
        end
        if (mask_age[3]) begin
            merge_read_enable = probe_valid;
            merge_read_address = probe_label;
        end

        merge_write_enable = init_clearing || clear_start;
        merge_write_address = init_clearing ? init_count : item[9:0];
        merge_write_data = 12'd0;
        if (flatten_age[6]) begin
            merge_write_enable = flatten_linked;
            merge_write_address = flatten_label;
            merge_write_data = {2'b01, flatten_root};
        end
        if (mark_age[6]) begin
            merge_write_enable = 1'b1;
            merge_write_address = mark_label;
            merge_write_data = {mark_ghost, mark_entry};
        end

        stats_read_enable = flatten_start;
        stats_read_address = item[9:0];
        if (flatten_age[6]) begin
            stats_read_enable = flatten_linked;
            stats_read_address = flatten_root;
        end
        if (mark_age[3]) begin
            stats_read_enable = 1'b1;
            stats_read_address = mark_root;
        end

        stats_write_enable = init_clearing || clear_start;
        stats_write_address = init_clearing ? init_count : item[9:0];
        stats_write_data = 23'd0;
        if (flatten_age[9]) begin
            stats_write_enable = flatten_linked;
            stats_write_address = flatten_root;
            stats_write_data = flatten_sum;
        end
    end

    // ghost mask fetch for the loop
    // the bit of the next block in pair order is fetched at the first pair
    // of each block and handed to the loop at the block's last pair
    logic [13:0] fetch_block;
    logic [13:0] fetch_base;
    logic [7:0]  fetch_column;
    logic [3:0]  fetch_line;
    logic        fetch_read;
    logic [4:0]  fetch_bit;
    logic        fetch_first;
    logic [1:0]  fetch_flight;
    logic        next_masked;
    logic [31:0] ghost_capture;

    assign fetch_read = frame_start || (loop_step && (loop_pair[2:0] == 3'd0));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_block <= 14'd0;
            fetch_base <= 14'd0;
            fetch_column <= 8'd0;
            fetch_line <= 4'd0;
            fetch_flight <= 2'b00;
            fetch_first <= 1'b0;
            loop_masked <= 1'b0;
            next_masked <= 1'b0;
        end else begin
            fetch_flight <= {fetch_flight[0], fetch_read};
            if (frame_start) begin
                fetch_block <= 14'd1;
                fetch_base <= 14'd0;
                fetch_column <= 8'd1;
                fetch_line <= 4'd0;
                fetch_first <= 1'b1;
            end else if (fetch_read) begin
                fetch_first <= 1'b0;
                if (fetch_column == block_columns - 8'd1) begin
                    fetch_column <= 8'd0;
                    if (fetch_line == 4'd15) begin
                        fetch_line <= 4'd0;
                        fetch_base <= fetch_base + {6'd0, block_columns};
                        fetch_block <= fetch_base + {6'd0, block_columns};
                    end else begin
                        fetch_line <= fetch_line + 4'd1;
                        fetch_block <= fetch_base;
                    end
                end else begin
                    fetch_column <= fetch_column + 8'd1;
                    fetch_block <= fetch_block + 14'd1;
                end
            end

            if (fetch_flight[1] && fetch_first) begin
                loop_masked <= ghost_capture[fetch_bit];
            end else if (fetch_flight[1]) begin
                next_masked <= ghost_capture[fetch_bit];
            end
            if (loop_step && (loop_pair[2:0] == 3'd7)) begin
                loop_masked <= next_masked;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_read) begin
            fetch_bit <= frame_start ? 5'd0 : fetch_block[4:0];
        end
    end

    // label map writes of the frame
    logic [10:0] store_word;
    logic [4:0]  store_entry;
    logic [63:0] store_mask;

    assign store_mask = {4'd0, {12{store_entry[4]}}, {12{store_entry[3]}}, {12{store_entry[2]}},
                         {12{store_entry[1]}}, {12{store_entry[0]}}};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            store_word <= 11'd0;
            store_entry <= 5'b00001;
        end else if (frame_start) begin
            store_word <= 11'd0;
            store_entry <= 5'b00001;
        end else if (block_write) begin
            store_word <= store_word + {10'd0, store_entry[4]};
            store_entry <= {store_entry[3:0], store_entry[4]};
        end
    end

    // memories
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] map_read_data_0;
    logic [63:0] map_read_data_1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] ghost_read_data;
    logic        map_write_0;
    logic        map_write_1;
    logic        ghost_clear;

    assign map_write_0 = init_clearing || (block_write && !store_word[10]);
    assign map_write_1 = init_clearing || (block_write && store_word[10]);
    assign ghost_clear = init_clearing && !init_count[9];

    tnr_sram_1p #(
        .WORDS (1024),
        .BITS  (64)
    ) label_map_0 (
        .clk          (clk),
        .enable       (map_write_0 || (map_read && !map_word[10])),
        .write        (map_write_0),
        .address      (init_clearing ? init_count : (block_write ? store_word[9:0] : map_word[9:0])),
        .write_data   (init_clearing ? 64'd0 : {4'd0, {5{1'b0, block_entry}}}),
        .write_mask   (init_clearing ? {64{1'b1}} : store_mask),
        .read_data    (map_read_data_0)
    );

    tnr_sram_1p #(
        .WORDS (1024),
        .BITS  (64)
    ) label_map_1 (
        .clk          (clk),
        .enable       (map_write_1 || (map_read && map_word[10])),
        .write        (map_write_1),
        .address      (init_clearing ? init_count : (block_write ? store_word[9:0] : map_word[9:0])),
        .write_data   (init_clearing ? 64'd0 : {4'd0, {5{1'b0, block_entry}}}),
        .write_mask   (init_clearing ? {64{1'b1}} : store_mask),
        .read_data    (map_read_data_1)
    );

    tnr_sram_1p #(
        .WORDS (512),
        .BITS  (32)
    ) ghost_mask (
        .clk          (clk),
        .enable       (ghost_clear || ghost_write || fetch_read),
        .write        (ghost_clear || ghost_write),
        .address      (init_clearing ? init_count[8:0] : (ghost_write ? ghost_write_address : (frame_start ? 9'd0 : fetch_block[13:5]))),
        .write_data   (init_clearing ? 32'd0 : ghost_word),
        .write_mask   (32'hFFFF_FFFF),
        .read_data    (ghost_read_data)
    );

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++) begin
            map_capture_0[i] <= map_read_data_0[12*i +: 11];
            map_capture_1[i] <= map_read_data_1[12*i +: 11];
        end
        ghost_capture <= ghost_read_data;
    end

endmodule
