// Pairing of up and down peaks, history median for fallback pixels, and the detection words of a pixel.
module ifg_pair_select #(
    parameter PEAKS = 6
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                scan_en,
    input  wire                sweep_active,
    input  wire [7:0]          sweep_address,

    input  wire                pass_start,
    input  wire [5:0]          pass_channel,
    input  wire [10:0]         pass_doppler_window,
    input  wire                mask_over_half,

    input  wire                lists_valid,
    input  wire [PEAKS-1:0]    up_valid,
    input  wire [PEAKS*11-1:0] up_bins,
    input  wire [PEAKS*16-1:0] up_values,
    input  wire [PEAKS-1:0]    down_valid,
    input  wire [PEAKS*11-1:0] down_bins,
    input  wire [PEAKS*16-1:0] down_values,

    output reg                 word_valid,
    output reg  [48:0]         word_data,
    output reg                 pixel_done,
    output reg                 event_fallback
);

    localparam ORDERS      = PEAKS * (PEAKS - 1) / 2;
    localparam PIXEL_WORDS = (PEAKS > 4) ? PEAKS : 4;
    localparam integer LAST_UP  = PEAKS - 1;
    localparam [2:0]   LAST_PICK = LAST_UP[2:0];

    // Position of the pair (lower, upper), lower < upper, in a packed triangle of PEAKS entries.
    function integer order_index;
        input integer lower;
        input integer upper;
        begin
            order_index = lower * (PEAKS - 1) - lower * (lower - 1) / 2 + upper - lower - 1;
        end
    endfunction

    function [10:0] median;
        input [10:0] first;
        input [10:0] second;
        input [10:0] third;
        reg first_ge_second;
        reg second_ge_third;
        reg first_ge_third;
        begin
            first_ge_second = first >= second;
            second_ge_third = second >= third;
            first_ge_third  = first >= third;
            if (first_ge_second == second_ge_third) begin
                median = second;
            end else if (first_ge_second) begin
                median = first_ge_third ? third : first;
            end else begin
                median = first_ge_third ? first : third;
            end
        end
    endfunction

    function [8:0] median_magnitude;
        input [8:0] first;
        input [8:0] second;
        input [8:0] third;
        reg first_ge_second;
        reg second_ge_third;
        reg first_ge_third;
        begin
            first_ge_second = first >= second;
            second_ge_third = second >= third;
            first_ge_third  = first >= third;
            if (first_ge_second == second_ge_third) begin
                median_magnitude = second;
            end else if (first_ge_second) begin
                median_magnitude = first_ge_third ? third : first;
            end else begin
                median_magnitude = first_ge_third ? first : third;
            end
        end
    endfunction

    function [2:0] encode;
        input [PEAKS-1:0] one_hot;
        integer index;
        begin
            encode = 3'd0;
            for (index = 0; index < PEAKS; index = index + 1) begin
                encode = encode | ({3{one_hot[index]}} & index[2:0]);
            end
        end
    endfunction

    genvar down;
    genvar other;
    genvar entry;

    // UP PEAK ROWS
    // The up peaks pass one a cycle, in rank order, through the distance and preference stages ahead
    // of the picks. The up list is final from the up-chirp's last beat, so the rows load it freely
    // until lists_valid starts the shifts. The later stages run freely, and the lists hold still from
    // lists_valid until the next pixel's mask pass.
    reg [PEAKS*11-1:0] row_bins;
    reg [PEAKS*16-1:0] row_values;
    reg [PEAKS-1:0]    row_valid;
    reg [PEAKS*12-1:0] down_reach;
    reg                prepare;
    reg                picking;

    always @(posedge clk) begin
        if (lists_valid | prepare | picking) begin
            row_bins   <= row_bins >> 11;
            row_values <= row_values >> 16;
            row_valid  <= row_valid >> 1;
        end else begin
            row_bins   <= up_bins;
            row_values <= up_values;
            row_valid  <= up_valid;
        end
    end

    generate
        for (down = 0; down < PEAKS; down = down + 1) begin : reach
            always @(posedge clk) begin
                down_reach[down*12 +: 12] <= {1'b0, down_bins[down*11 +: 11]} + {1'b0, pass_doppler_window};
            end
        end
    endgenerate

    // DISTANCES
    reg [PEAKS*16-1:0] distance;
    reg [11:0]         up_reach;
    reg [10:0]         up_bin;
    reg                up_present;

    always @(posedge clk) begin
        up_reach   <= {1'b0, row_bins[10:0]} + {1'b0, pass_doppler_window};
        up_bin     <= row_bins[10:0];
        up_present <= row_valid[0];
    end

    generate
        for (down = 0; down < PEAKS; down = down + 1) begin : distance_column
            wire [16:0] up_minus_down = {1'b0, row_values[15:0]} - {1'b0, down_values[down*16 +: 16]};
            wire [15:0] down_minus_up = down_values[down*16 +: 16] - row_values[15:0];

            always @(posedge clk) begin
                distance[down*16 +: 16] <= up_minus_down[16] ? down_minus_up : up_minus_down[15:0];
            end
        end
    endgenerate

    // CANDIDATES AND PREFERENCES
    reg [PEAKS-1:0]  row_reachable;
    reg [ORDERS-1:0] row_nearer;

    generate
        for (down = 0; down < PEAKS; down = down + 1) begin : reachable_column
            always @(posedge clk) begin
                row_reachable[down] <= up_present & down_valid[down]
                                     & ({1'b0, down_bins[down*11 +: 11]} <= up_reach)
                                     & ({1'b0, up_bin} <= down_reach[down*12 +: 12]);
            end
        end

        // Down peak a is preferred to a later down peak b when it is at most as far in value.
        for (down = 0; down < PEAKS; down = down + 1) begin : nearer_first
            for (other = down + 1; other < PEAKS; other = other + 1) begin : nearer_second
                always @(posedge clk) begin
                    row_nearer[order_index(down, other)] <= distance[down*16 +: 16] <= distance[other*16 +: 16];
                end
            end
        end
    endgenerate

    // GREEDY PICKS
    // One up peak a cycle, in rank order, takes the preferred unused down peak that it can reach.
    reg  [2:0]              pick_index;
    reg  [PEAKS-1:0]        down_used;
    reg  [2:0]              pair_count;
    reg  [PIXEL_WORDS*3-1:0] pair_up;
    reg  [PIXEL_WORDS*3-1:0] pair_down;
    wire [PEAKS-1:0]        available     = {PEAKS{picking}} & row_reachable & ~down_used;
    wire [PEAKS-1:0]        chosen;
    wire [2:0]              chosen_index;

    generate
        for (down = 0; down < PEAKS; down = down + 1) begin : choose
            wire [PEAKS-1:0] beats;
            for (other = 0; other < PEAKS; other = other + 1) begin : versus
                if (other < down) begin : earlier
                    assign beats[other] = ~available[other] | ~row_nearer[order_index(other, down)];
                end else if (other > down) begin : later
                    assign beats[other] = ~available[other] | row_nearer[order_index(down, other)];
                end else begin : itself
                    assign beats[other] = available[down];
                end
            end
            assign chosen[down] = &beats;
        end
    endgenerate

    assign chosen_index = encode(chosen);

    // EMISSION CONTROL
    reg        emitting;
    reg  [2:0] emit_index;
    wire       pixel_fallback = mask_over_half | (pair_count == 3'd0);
    wire [2:0] emit_last      = (pixel_fallback | (pair_count <= 3'd4)) ? 3'd3 : pair_count - 3'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            prepare        <= 1'b0;
            picking        <= 1'b0;
            emitting       <= 1'b0;
            event_fallback <= 1'b0;
        end else begin
            prepare        <= lists_valid;
            event_fallback <= emitting & (emit_index == 3'd0) & pixel_fallback;
            if (prepare) begin
                picking <= 1'b1;
            end else if (pick_index == LAST_PICK) begin
                picking <= 1'b0;
            end
            if (picking & (pick_index == LAST_PICK)) begin
                emitting <= 1'b1;
            end else if (emit_index == emit_last) begin
                emitting <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (prepare) begin
            pick_index <= 3'd0;
            down_used  <= {PEAKS{1'b0}};
            pair_count <= 3'd0;
        end else if (picking) begin
            pick_index <= pick_index + 3'd1;
            down_used  <= down_used | chosen;
            if (|chosen) begin
                pair_count <= pair_count + 3'd1;
            end
        end
        if (~emitting) begin
            emit_index <= 3'd0;
        end else begin
            emit_index <= emit_index + 3'd1;
        end
    end

    // PAIR STORE
    // Each entry has its own decoded write, because a write at a computed part-select offset is
    // written out by Yosys as a partly negative part-select, which Verilator evaluates wrongly.
    wire [PIXEL_WORDS-1:0] pair_load;
    wire                   pair_clk;

    ifg_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (|pair_load),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    generate
        for (entry = 0; entry < PIXEL_WORDS; entry = entry + 1) begin : pair_store
            assign pair_load[entry] = ~prepare & picking & (|chosen) & (pair_count == entry);

            always @(posedge pair_clk) begin
                if (pair_load[entry]) begin
                    pair_up[entry*3 +: 3]   <= pick_index;
                    pair_down[entry*3 +: 3] <= chosen_index;
                end
            end
        end
    endgenerate

    // HISTORY READS
    // Own channel, then the lower and the upper neighbour, for each slot in turn.
    reg       reading;
    reg [1:0] read_slot;
    reg [1:0] read_entry;
    reg [3:0] median_due;
    reg [7:0] median_slots;
    wire      read_last = reading & (read_entry == 2'd2);

    always @(posedge clk) begin
        if (core_reset) begin
            reading    <= 1'b0;
            median_due <= 4'd0;
        end else begin
            median_due <= {median_due[2:0], read_last};
            if (pass_start) begin
                reading <= 1'b1;
            end else if (read_last & (read_slot == 2'd3)) begin
                reading <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        median_slots <= {median_slots[5:0], read_slot};
        if (pass_start | read_last) begin
            read_entry <= 2'd0;
        end else if (reading) begin
            read_entry <= read_entry + 2'd1;
        end
        if (pass_start) begin
            read_slot <= 2'd0;
        end else if (read_last) begin
            read_slot <= read_slot + 2'd1;
        end
    end

    reg  [5:0]  read_channel;
    wire [31:0] history_read_data;
    reg  [31:0] history_newest;
    reg  [31:0] history_middle;
    reg  [31:0] history_oldest;

    always @* begin
        case (read_entry)
            2'd1:    read_channel = pass_channel - 6'd1;
            2'd2:    read_channel = pass_channel + 6'd1;
            default: read_channel = pass_channel;
        endcase
    end

    reg         lower_exists;
    reg         upper_exists;

    always @(posedge clk) begin
        lower_exists   <= pass_channel != 6'd0;
        upper_exists   <= pass_channel != 6'd63;
        history_newest <= history_read_data;
        history_middle <= history_newest;
        history_oldest <= history_middle;
    end

    // MEDIAN OF THREE
    // An invalid entry is replaced by the first valid one of own, lower and upper. With one entry
    // missing the first valid one then appears twice and is the median of every field, so the field
    // medians are needed only when all three are valid. Channels -1 and 64 do not exist, and their
    // entries are invalid whatever the read returned.
    wire        own_valid   = history_oldest[31];
    wire        lower_valid = history_middle[31] & lower_exists;
    wire        upper_valid = history_newest[31] & upper_exists;
    wire        any_valid   = own_valid | lower_valid | upper_valid;
    wire        all_valid   = own_valid & lower_valid & upper_valid;
    wire [30:0] first_valid = own_valid ? history_oldest[30:0] : lower_valid ? history_middle[30:0] : history_newest[30:0];
    wire [10:0] median_up   = median(history_oldest[10:0], history_middle[10:0], history_newest[10:0]);
    wire [10:0] median_down = median(history_oldest[21:11], history_middle[21:11], history_newest[21:11]);
    wire [8:0]  median_mag  = median_magnitude(history_oldest[30:22], history_middle[30:22], history_newest[30:22]);
    wire [31:0] median_word = ~any_valid ? 32'd0
                            : all_valid  ? {1'b1, median_mag, median_down, median_up}
                            :              {1'b1, first_valid};
    wire [1:0]  median_slot = median_slots[7:6];

    wire [127:0] results;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : result
            wire       result_clk;
            reg [31:0] result_word;

            ifg_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (median_due[3] & (median_slot == slot)),
                .test_enable (scan_en),
                .gated_clk   (result_clk)
            );

            always @(posedge result_clk) begin
                result_word <= median_word;
            end

            assign results[slot*32 +: 32] = result_word;
        end
    endgenerate

    wire [3:0] result_valid = {results[127], results[95], results[63], results[31]};
    wire       any_result   = |result_valid;
    wire [2:0] last_result  = result_valid[3] ? 3'd3 : result_valid[2] ? 3'd2 : result_valid[1] ? 3'd1 : 3'd0;

    // WORD SELECTION
    // A fallback entry carries its Q8.1 magnitude as both values, so that their mean is the magnitude.
    wire [2:0]  up_index   = pair_up[emit_index*3 +: 3];
    wire [2:0]  down_index = pair_down[emit_index*3 +: 3];
    wire [31:0] result_now = results[emit_index[1:0]*32 +: 32];
    wire        pair_now   = emit_index < pair_count;
    wire        word_empty = pixel_fallback & ~any_result;
    wire        word_here  = pixel_fallback ? (result_now[31] | (word_empty & (emit_index == 3'd0)))
                                            : pair_now;
    wire        word_last  = pixel_fallback ? (word_empty | (emit_index == last_result))
                                            : (emit_index == pair_count - 3'd1);

    reg         entry_word;
    reg         entry_store;
    reg         entry_done;
    reg         entry_valid;
    reg         entry_last;
    reg         entry_empty;
    reg         entry_fallback;
    reg [1:0]   entry_slot;
    reg [10:0]  entry_up_bin;
    reg [10:0]  entry_down_bin;
    reg [15:0]  entry_up_value;
    reg [15:0]  entry_down_value;

    always @(posedge clk) begin
        if (core_reset) begin
            entry_word  <= 1'b0;
            entry_store <= 1'b0;
            entry_done  <= 1'b0;
        end else begin
            entry_word  <= emitting & word_here;
            entry_store <= emitting & (emit_index < 3'd4);
            entry_done  <= emitting & (emit_index == emit_last);
        end
        entry_valid    <= pixel_fallback ? result_now[31] : pair_now;
        entry_last     <= word_last;
        entry_empty    <= word_empty;
        entry_fallback <= pixel_fallback;
        entry_slot     <= emit_index[1:0];
        if (pixel_fallback) begin
            entry_up_bin     <= result_now[10:0];
            entry_down_bin   <= result_now[21:11];
            entry_up_value   <= {result_now[30:22], 7'd0};
            entry_down_value <= {result_now[30:22], 7'd0};
        end else begin
            entry_up_bin     <= up_bins[up_index*11 +: 11];
            entry_down_bin   <= down_bins[down_index*11 +: 11];
            entry_up_value   <= up_values[up_index*16 +: 16];
            entry_down_value <= down_values[down_index*16 +: 16];
        end
    end

    // WORDS AND HISTORY ENTRIES
    wire [15:0] word_mag   = {1'b0, entry_up_value[15:1]} + {1'b0, entry_down_value[15:1]}
                           + {15'd0, entry_up_value[0] & entry_down_value[0]};
    wire [11:0] word_range = {1'b0, entry_up_bin} + {1'b0, entry_down_bin};
    wire [11:0] word_speed = {1'b0, entry_down_bin} - {1'b0, entry_up_bin};
    wire [31:0] store_data = entry_valid ? {1'b1, word_mag[15:7], entry_down_bin, entry_up_bin} : 32'd0;

    always @(posedge clk) begin
        if (core_reset) begin
            word_valid <= 1'b0;
            pixel_done <= 1'b0;
        end else begin
            word_valid <= entry_word;
            pixel_done <= entry_done;
        end
        word_data <= {entry_last, entry_empty, entry_fallback, pass_channel, word_range, word_speed, word_mag};
    end

    // HISTORY PORT
    // Sweep, stores and reads never overlap in time. The sweep clears every word after reset.
    reg        history_enable;
    reg        history_write;
    reg [7:0]  history_address;
    reg [31:0] history_write_data;

    always @(posedge clk) begin
        if (core_reset) begin
            history_enable <= 1'b0;
            history_write  <= 1'b0;
        end else begin
            history_enable <= sweep_active | entry_store | reading;
            history_write  <= sweep_active | entry_store;
        end
        if (sweep_active) begin
            history_address    <= sweep_address;
            history_write_data <= 32'd0;
        end else if (entry_store) begin
            history_address    <= {pass_channel, entry_slot};
            history_write_data <= store_data;
        end else begin
            history_address    <= {read_channel, read_slot};
            history_write_data <= store_data;
        end
    end

    ifg_sram_history u_history (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (history_enable),
        .write_enable (history_write),
        .address      (history_address),
        .write_data   (history_write_data),
        .read_data    (history_read_data)
    );

endmodule
