// Ranking of each beat's peaks and the running strongest list of each chirp.
module ifg_rank_network #(
    parameter PEAKS = 6
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                scan_en,

    input  wire                peak_valid,
    input  wire [7:0]          peak_beat,
    input  wire [255:0]        peak_values,

    output reg                 lists_valid,
    output wire [PEAKS-1:0]    up_valid,
    output reg  [PEAKS*11-1:0] up_bins,
    output reg  [PEAKS*16-1:0] up_values,
    output wire [PEAKS-1:0]    down_valid,
    output reg  [PEAKS*11-1:0] down_bins,
    output reg  [PEAKS*16-1:0] down_values
);

    // A lane without a peak carries value 0. Every peak is above the peak threshold and so nonzero,
    // which lets the compares below work on values alone. Between equal values the entry from the
    // lower lane or the earlier beat is ranked first.

    // Places of two sorted lists merged into one. Bit [i*PEAKS + j] of second_ahead is set when entry
    // j of the second list ranks ahead of entry i of the first. Bit [place*2*PEAKS + i] of the result
    // takes entry i of the first list to that place, bit [place*2*PEAKS + PEAKS + j] entry j of the
    // second. Only bits with i + j < PEAKS are read.
    function [2*PEAKS*PEAKS-1:0] merge_select;
        input [PEAKS*PEAKS-1:0] second_ahead;
        integer place;
        integer index;
        integer row;
        reg [PEAKS+1:0] ahead_count;
        begin
            merge_select = {2*PEAKS*PEAKS{1'b0}};
            for (place = 0; place < PEAKS; place = place + 1) begin
                for (index = 0; index <= place; index = index + 1) begin
                    // first list: exactly place - index entries of the second ahead of it
                    ahead_count = {1'b0, second_ahead[index*PEAKS +: PEAKS], 1'b1};
                    merge_select[place*2*PEAKS + index] = ahead_count[place - index] & ~ahead_count[place - index + 1];

                    // second list: exactly place - index entries of the first at or ahead of it
                    for (row = 0; row < PEAKS; row = row + 1) begin
                        ahead_count[row + 1] = ~second_ahead[row*PEAKS + index];
                    end
                    ahead_count[0]         = 1'b1;
                    ahead_count[PEAKS + 1] = 1'b0;
                    merge_select[place*2*PEAKS + PEAKS + index] = ahead_count[place - index] & ~ahead_count[place - index + 1];
                end
            end
        end
    endfunction

    genvar group;
    genvar first;
    genvar second;
    genvar place;

    // GROUP SORT
    // Each group of four lanes is sorted by counting, for every lane, the lanes ranked ahead of it.
    localparam KEEP = (PEAKS < 4) ? PEAKS : 4;

    reg [4*KEEP*16-1:0] group_values;
    reg [4*KEEP*4-1:0]  group_lanes;
    reg [7:0]   group_beat;
    reg         group_valid;

    generate
        for (group = 0; group < 4; group = group + 1) begin : group_sort
            wire [15:0] ahead;
            reg  [15:0] sorted_values [0:3];
            reg  [3:0]  sorted_lanes [0:3];
            reg  [1:0]  rank [0:3];

            for (first = 0; first < 4; first = first + 1) begin : ahead_row
                for (second = 0; second < 4; second = second + 1) begin : ahead_column
                    if (first < second) begin : lower
                        assign ahead[first*4 + second] = peak_values[(4*group + first)*16 +: 16] >= peak_values[(4*group + second)*16 +: 16];
                    end else if (first > second) begin : upper
                        assign ahead[first*4 + second] = ~(peak_values[(4*group + second)*16 +: 16] >= peak_values[(4*group + first)*16 +: 16]);
                    end else begin : same
                        assign ahead[first*4 + second] = 1'b0;
                    end
                end
            end

            always @* begin : rank_and_place
                integer lane;
                integer position;
                integer lane_number;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    rank[lane] = {1'b0, ahead[lane]} + {1'b0, ahead[4 + lane]} + {1'b0, ahead[8 + lane]} + {1'b0, ahead[12 + lane]};
                end
                for (position = 0; position < 4; position = position + 1) begin
                    sorted_values[position] = 16'd0;
                    sorted_lanes[position]  = 4'd0;
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        lane_number = 4*group + lane;
                        sorted_values[position] = sorted_values[position] | ({16{rank[lane] == position[1:0]}} & peak_values[lane_number*16 +: 16]);
                        sorted_lanes[position]  = sorted_lanes[position] | ({4{rank[lane] == position[1:0]}} & lane_number[3:0]);
                    end
                end
            end

            for (place = 0; place < KEEP; place = place + 1) begin : group_register
                always @(posedge clk) begin
                    group_values[(KEEP*group + place)*16 +: 16] <= sorted_values[place];
                    group_lanes[(KEEP*group + place)*4 +: 4]    <= sorted_lanes[place];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= peak_valid;
        end
        group_beat <= peak_beat;
    end

    // MERGE OF GROUP PAIRS
    // A group's entries are padded with empty ones when PEAKS is above four.
    reg [2*PEAKS*16-1:0] half_values;
    reg [2*PEAKS*4-1:0]  half_lanes;
    reg [7:0]            half_beat;
    reg                  half_valid;

    generate
        for (group = 0; group < 2; group = group + 1) begin : half_merge
            wire [PEAKS*16-1:0]      first_values;
            wire [PEAKS*4-1:0]       first_lanes;
            wire [PEAKS*16-1:0]      second_values;
            wire [PEAKS*4-1:0]       second_lanes;
            wire [PEAKS*PEAKS-1:0]   second_ahead;
            wire [2*PEAKS*PEAKS-1:0] select;

            for (first = 0; first < PEAKS; first = first + 1) begin : pad
                if (first < KEEP) begin : entry
                    assign first_values[first*16 +: 16]  = group_values[(2*KEEP*group + first)*16 +: 16];
                    assign first_lanes[first*4 +: 4]     = group_lanes[(2*KEEP*group + first)*4 +: 4];
                    assign second_values[first*16 +: 16] = group_values[(2*KEEP*group + KEEP + first)*16 +: 16];
                    assign second_lanes[first*4 +: 4]    = group_lanes[(2*KEEP*group + KEEP + first)*4 +: 4];
                end else begin : empty
                    assign first_values[first*16 +: 16]  = 16'd0;
                    assign first_lanes[first*4 +: 4]     = 4'd0;
                    assign second_values[first*16 +: 16] = 16'd0;
                    assign second_lanes[first*4 +: 4]    = 4'd0;
                end
            end

            for (first = 0; first < PEAKS; first = first + 1) begin : ahead_row
                for (second = 0; second < PEAKS; second = second + 1) begin : ahead_column
                    if (first + second < PEAKS) begin : used
                        assign second_ahead[first*PEAKS + second] = second_values[second*16 +: 16] > first_values[first*16 +: 16];
                    end else begin : unused
                        assign second_ahead[first*PEAKS + second] = 1'b0;
                    end
                end
            end

            assign select = merge_select(second_ahead);

            for (place = 0; place < PEAKS; place = place + 1) begin : merge_place
                reg [15:0] merged_value;
                reg [3:0]  merged_lane;

                always @* begin : place_mux
                    integer index;
                    merged_value = 16'd0;
                    merged_lane  = 4'd0;
                    for (index = 0; index < PEAKS; index = index + 1) begin
                        merged_value = merged_value | ({16{select[place*2*PEAKS + index]}} & first_values[index*16 +: 16])
                                                    | ({16{select[place*2*PEAKS + PEAKS + index]}} & second_values[index*16 +: 16]);
                        merged_lane  = merged_lane | ({4{select[place*2*PEAKS + index]}} & first_lanes[index*4 +: 4])
                                                   | ({4{select[place*2*PEAKS + PEAKS + index]}} & second_lanes[index*4 +: 4]);
                    end
                end

                always @(posedge clk) begin
                    half_values[(group*PEAKS + place)*16 +: 16] <= merged_value;
                    half_lanes[(group*PEAKS + place)*4 +: 4]    <= merged_lane;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= group_valid;
        end
        half_beat <= group_beat;
    end

    // MERGE OF HALVES
    reg [PEAKS*16-1:0] best_values;
    reg [PEAKS*4-1:0]  best_lanes;
    reg [7:0]          best_beat;
    reg                best_valid;

    wire [PEAKS*PEAKS-1:0]   upper_half_ahead;
    wire [2*PEAKS*PEAKS-1:0] half_select;

    generate
        for (first = 0; first < PEAKS; first = first + 1) begin : best_ahead_row
            for (second = 0; second < PEAKS; second = second + 1) begin : best_ahead_column
                if (first + second < PEAKS) begin : used
                    assign upper_half_ahead[first*PEAKS + second] = half_values[(PEAKS + second)*16 +: 16] > half_values[first*16 +: 16];
                end else begin : unused
                    assign upper_half_ahead[first*PEAKS + second] = 1'b0;
                end
            end
        end
    endgenerate

    assign half_select = merge_select(upper_half_ahead);

    generate
        for (place = 0; place < PEAKS; place = place + 1) begin : best_place
            reg [15:0] merged_value;
            reg [3:0]  merged_lane;

            always @* begin : place_mux
                integer index;
                merged_value = 16'd0;
                merged_lane  = 4'd0;
                for (index = 0; index < 2*PEAKS; index = index + 1) begin
                    merged_value = merged_value | ({16{half_select[place*2*PEAKS + index]}} & half_values[index*16 +: 16]);
                    merged_lane  = merged_lane | ({4{half_select[place*2*PEAKS + index]}} & half_lanes[index*4 +: 4]);
                end
            end

            always @(posedge clk) begin
                best_values[place*16 +: 16] <= merged_value;
                best_lanes[place*4 +: 4]    <= merged_lane;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= half_valid;
        end
        best_beat <= half_beat;
    end

    // RUNNING LIST
    // This loop closes every cycle: one level of compares between the list and the beat's best
    // entries, then a select. Between passes the list is held empty.
    reg  [PEAKS*16-1:0]      list_values;
    reg  [PEAKS*11-1:0]      list_bins;
    wire [PEAKS*PEAKS-1:0]   candidate_ahead;
    wire [2*PEAKS*PEAKS-1:0] list_select;
    wire [PEAKS*11-1:0]      candidate_bins;
    reg  [PEAKS*16-1:0]      merged_values;
    reg  [PEAKS*11-1:0]      merged_bins;
    wire                     chirp_end;
    wire                     list_clear;

    generate
        for (first = 0; first < PEAKS; first = first + 1) begin : list_ahead_row
            assign candidate_bins[first*11 +: 11] = {best_beat[6:0], best_lanes[first*4 +: 4]};
            for (second = 0; second < PEAKS; second = second + 1) begin : list_ahead_column
                if (first + second < PEAKS) begin : used
                    assign candidate_ahead[first*PEAKS + second] = best_values[second*16 +: 16] > list_values[first*16 +: 16];
                end else begin : unused
                    assign candidate_ahead[first*PEAKS + second] = 1'b0;
                end
            end
        end
    endgenerate

    assign list_select = merge_select(candidate_ahead);

    always @* begin : list_mux
        integer slot;
        integer index;
        for (slot = 0; slot < PEAKS; slot = slot + 1) begin
            merged_values[slot*16 +: 16] = 16'd0;
            merged_bins[slot*11 +: 11]   = 11'd0;
            for (index = 0; index < PEAKS; index = index + 1) begin
                merged_values[slot*16 +: 16] = merged_values[slot*16 +: 16]
                                             | ({16{list_select[slot*2*PEAKS + index]}} & list_values[index*16 +: 16])
                                             | ({16{list_select[slot*2*PEAKS + PEAKS + index]}} & best_values[index*16 +: 16]);
                merged_bins[slot*11 +: 11]   = merged_bins[slot*11 +: 11]
                                             | ({11{list_select[slot*2*PEAKS + index]}} & list_bins[index*11 +: 11])
                                             | ({11{list_select[slot*2*PEAKS + PEAKS + index]}} & candidate_bins[index*11 +: 11]);
            end
        end
    end

    assign chirp_end  = best_valid & (best_beat[6:0] == 7'd127);
    assign list_clear = core_reset | ~best_valid | chirp_end;

    always @(posedge clk) begin
        if (list_clear) begin
            list_values <= {PEAKS*16{1'b0}};
        end else begin
            list_values <= merged_values;
        end
        list_bins <= merged_bins;
    end

    // CHIRP RESULTS
    wire up_clk;
    wire down_clk;

    ifg_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (chirp_end & ~best_beat[7]),
        .test_enable (scan_en),
        .gated_clk   (up_clk)
    );

    ifg_clock_gate u_down_gate (
        .clk         (clk),
        .enable      (chirp_end & best_beat[7]),
        .test_enable (scan_en),
        .gated_clk   (down_clk)
    );

    always @(posedge up_clk) begin
        up_values <= merged_values;
        up_bins   <= merged_bins;
    end

    always @(posedge down_clk) begin
        down_values <= merged_values;
        down_bins   <= merged_bins;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            lists_valid <= 1'b0;
        end else begin
            lists_valid <= chirp_end & best_beat[7];
        end
    end

    generate
        for (place = 0; place < PEAKS; place = place + 1) begin : result_valid
            assign up_valid[place]   = |up_values[place*16 +: 16];
            assign down_valid[place] = |down_values[place*16 +: 16];
        end
    endgenerate

endmodule
