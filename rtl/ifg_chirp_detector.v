// Hot bins, window count and the widest plateau of each chirp.
module ifg_chirp_detector (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_drop,
    input  wire [7:0]   beat_number,
    input  wire [255:0] beat_data,
    input  wire [15:0]  subband_floor,
    input  wire [15:0]  pixel_det_threshold,
    input  wire         pixel_seeding,
    input  wire [4:0]   pixel_window,

    output reg  [63:0]  subband_plateau,
    output reg          chirp_valid,
    output reg          chirp_down,
    output reg          chirp_any,
    output reg          chirp_wide,
    output reg  [10:0]  chirp_start,
    output reg  [10:0]  chirp_end
);

    // DATA DELAY
    // Beat data waits three cycles for the floor of its sub-band, which comes from the floor memory. On
    // the way each bin's excess over the detection threshold is formed, the low byte in the second
    // cycle and the high byte with the borrow in the third, so that neither half holds a 17-bit
    // subtract behind the threshold's fanout to 16 lanes.
    reg         delay1_valid;
    reg         delay2_valid;
    reg         delay3_valid;
    reg         delay1_drop;
    reg         delay2_drop;
    reg         delay3_drop;
    reg [7:0]   delay1_number;
    reg [7:0]   delay2_number;
    reg [7:0]   delay3_number;
    reg [15:0]  threshold;                  // detection threshold of the pixel in the delay
    reg [255:0] delay1_data;
    reg [255:0] delay2_data;                // high byte of the bin, low byte of its excess
    reg [15:0]  delay2_borrow;
    reg [255:0] delay3_data;                // excess of the bin over the threshold
    reg [15:0]  delay3_negative;
    wire        delay1_clock;
    wire        delay2_clock;
    wire        delay3_clock;

    always @(posedge clk) begin
        if (core_reset) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
            delay3_valid <= 1'b0;
            delay1_drop <= 1'b0;
            delay2_drop <= 1'b0;
            delay3_drop <= 1'b0;
        end else begin
            delay1_valid <= beat_valid;
            delay2_valid <= delay1_valid;
            delay3_valid <= delay2_valid;
            delay1_drop <= beat_drop;
            delay2_drop <= delay1_drop;
            delay3_drop <= delay2_drop;
        end
    end

    always @(posedge clk) begin
        delay1_number <= beat_number;
        delay2_number <= delay1_number;
        delay3_number <= delay2_number;
    end

    // The threshold is taken with beat 0, so every beat of a pixel sees the same one in both halves.
    always @(posedge clk) begin
        if (beat_valid & (beat_number == 8'd0)) begin
            threshold <= pixel_det_threshold;
        end
    end

    ifg_clock_gate u_delay1_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (delay1_clock)
    );

    ifg_clock_gate u_delay2_gate (
        .clk         (clk),
        .enable      (delay1_valid),
        .test_enable (scan_en),
        .gated_clk   (delay2_clock)
    );

    ifg_clock_gate u_delay3_gate (
        .clk         (clk),
        .enable      (delay2_valid),
        .test_enable (scan_en),
        .gated_clk   (delay3_clock)
    );

    always @(posedge delay1_clock) begin
        delay1_data <= beat_data;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_excess
            wire [8:0] low = {1'b0, delay1_data[16*lane +: 8]} - {1'b0, threshold[7:0]};
            wire [8:0] high = {1'b0, delay2_data[16*lane + 8 +: 8]} - {1'b0, threshold[15:8]} - {8'd0, delay2_borrow[lane]};

            always @(posedge delay2_clock) begin
                delay2_data[16*lane +: 16] <= {delay1_data[16*lane + 8 +: 8], low[7:0]};
                delay2_borrow[lane] <= low[8];
            end

            always @(posedge delay3_clock) begin
                delay3_data[16*lane +: 16] <= {high[7:0], delay2_data[16*lane +: 8]};
                delay3_negative[lane] <= high[8];
            end
        end
    endgenerate

    // HOT BINS
    // A bin is hot when its excess is above the floor, which equals a value above the floor plus the
    // threshold saturated at 0xFFFF. A negative excess is never hot.
    reg         hot_valid;
    reg         hot_drop;
    reg  [7:0]  hot_number;
    reg  [15:0] hot_bits;
    wire [15:0] hot;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_hot
            assign hot[lane] = ~pixel_seeding & ~delay3_negative[lane] & (delay3_data[16*lane +: 16] > subband_floor);
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            hot_valid <= 1'b0;
            hot_drop <= 1'b0;
        end else begin
            hot_valid <= delay3_valid;
            hot_drop <= delay3_drop;
        end
    end

    always @(posedge clk) begin
        hot_number <= delay3_number;
        hot_bits <= hot;
    end

    // CENTER BEAT
    // A beat is counted once the next beat of its chirp has arrived, or at once if it ends the chirp.
    reg         center_valid;
    reg         center_done;
    reg  [7:0]  center_number;
    reg  [15:0] center_bits;
    reg  [7:0]  tail_bits;

    wire center_first = (center_number[6:0] == 7'd0);
    wire center_last = (center_number[6:0] == 7'd127);
    wire emit = center_valid & ~center_done & (hot_valid | center_last);
    wire [31:0] extended = {center_last ? 8'd0 : hot_bits[7:0], center_bits, center_first ? 8'd0 : tail_bits};

    always @(posedge clk) begin
        if (core_reset) begin
            center_valid <= 1'b0;
            center_done <= 1'b0;
        end else if (hot_valid | hot_drop) begin
            center_valid <= hot_valid;
            center_done <= 1'b0;
        end else if (emit) begin
            center_done <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (hot_valid) begin
            center_number <= hot_number;
            center_bits <= hot_bits;
            tail_bits <= center_bits[15:8];
        end
    end

    // WINDOW COUNT
    // Bit k of the extended vector is bin 16*beat - 8 + k. Each lane's 17-bin window is two
    // counts of eight bins and one single bin, and the counts of eight are shared between lanes.
    reg          window_valid;
    reg  [7:0]   window_number;
    reg  [95:0]  window_octet;
    reg  [15:0]  window_single;
    wire [95:0]  octet;

    genvar offset;
    generate
        for (offset = 0; offset < 24; offset = offset + 1) begin : g_octet
            wire [7:0] bits = extended[offset +: 8];
            assign octet[4*offset +: 4] = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]}
                                        + {3'd0, bits[4]} + {3'd0, bits[5]} + {3'd0, bits[6]} + {3'd0, bits[7]};
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= emit;
        end
    end

    always @(posedge clk) begin
        window_number <= center_number;
        window_octet <= octet;
        window_single <= extended[31:16];
    end

    reg         plateau_valid;
    reg  [7:0]  plateau_number;
    reg  [15:0] plateau_bits;
    wire [15:0] in_plateau;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_count
            wire [4:0] count = {1'b0, window_octet[4*lane +: 4]} + {1'b0, window_octet[4*lane + 32 +: 4]}
                             + {4'd0, window_single[lane]};
            assign in_plateau[lane] = (count >= pixel_window);
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            plateau_valid <= 1'b0;
        end else begin
            plateau_valid <= window_valid;
        end
    end

    always @(posedge clk) begin
        plateau_number <= window_number;
        plateau_bits <= in_plateau;
    end

    // SUB-BAND FLAGS
    integer subband;

    always @(posedge clk) begin
        for (subband = 0; subband < 64; subband = subband + 1) begin
            if (plateau_valid & (plateau_number[7:2] == subband[5:0])) begin
                subband_plateau[subband] <= ((plateau_number[1:0] != 2'd0) & subband_plateau[subband]) | (|plateau_bits);
            end
        end
    end

    // RUNS WITHIN A BEAT
    // Bit j of run level L is set when lanes j to j+L-1 are all in a plateau. The widest run of
    // the beat is the highest level with a bit set, and the lowest set bit of that level is its
    // start. A run that touches lane 0 or lane 15 may go on into the next beat, and is counted
    // there as well. Within the beat it can only hide runs that never win, so it is kept.
    wire [16:1]  level_any;
    wire [15:0]  level_lead;
    wire [15:0]  level_trail;
    wire [255:0] level_top;

    genvar level;
    genvar position;
    generate
        for (level = 1; level <= 16; level = level + 1) begin : g_run
            localparam integer HALF = (level > 8) ? 8 : (level > 4) ? 4 : (level > 2) ? 2 : 1;
            wire [15:0] bits;
            for (position = 0; position < 16; position = position + 1) begin : g_position
                if (position + level > 16) begin : g_outside
                    assign bits[position] = 1'b0;
                end else if (level == 1) begin : g_single
                    assign bits[position] = plateau_bits[position];
                end else begin : g_join
                    assign bits[position] = g_run[HALF].bits[position] & g_run[level - HALF].bits[position + HALF];
                end
            end
            assign level_any[level] = |bits;
            assign level_lead[level - 1] = bits[0];
            assign level_trail[level - 1] = bits[16 - level];
            if (level == 16) begin : g_highest
                assign level_top[16*(level - 1) +: 16] = bits;
            end else begin : g_lower
                assign level_top[16*(level - 1) +: 16] = (level_any[level] & ~level_any[level + 1]) ? bits : 16'd0;
            end
        end
    endgenerate

    reg [4:0]  run_width;
    reg [4:0]  run_lead;
    reg [4:0]  run_trail;
    reg [15:0] run_select;
    integer    step;

    always @(*) begin
        run_width = 5'd0;
        run_lead = 5'd0;
        run_trail = 5'd0;
        run_select = 16'd0;
        for (step = 1; step <= 16; step = step + 1) begin
            if (level_any[step]) begin
                run_width = step[4:0];
            end
            if (level_lead[step - 1]) begin
                run_lead = step[4:0];
            end
            if (level_trail[step - 1]) begin
                run_trail = step[4:0];
            end
            run_select = run_select | level_top[16*(step - 1) +: 16];
        end
    end

    reg         segment_valid;
    reg  [7:0]  segment_number;
    reg  [4:0]  segment_width;
    reg  [15:0] segment_select;
    reg  [4:0]  segment_lead;
    reg  [4:0]  segment_trail;

    always @(posedge clk) begin
        if (core_reset) begin
            segment_valid <= 1'b0;
        end else begin
            segment_valid <= plateau_valid;
        end
    end

    always @(posedge clk) begin
        segment_number <= plateau_number;
        segment_width <= run_width;
        segment_select <= run_select;
        segment_lead <= run_lead;
        segment_trail <= run_trail;
    end

    // RUNS ACROSS BEATS
    // The open run is the only state carried from beat to beat. A beat gives at most two
    // candidates: the span that closes the open run (or reaches bin 2047) and the widest run
    // inside the beat. The span always starts lower.
    reg         open_run;
    reg  [10:0] open_start;

    wire [6:0]  segment_beat = segment_number[6:0];
    wire        segment_first = (segment_beat == 7'd0);
    wire        segment_last = (segment_beat == 7'd127);
    wire        segment_full = segment_lead[4];
    wire        segment_open = ~segment_first & open_run;
    wire [10:0] segment_base = {segment_beat, 4'd0};
    wire [10:0] span_start = segment_open ? open_start : segment_base;
    wire [11:0] span_stop = {1'b0, segment_beat, segment_full ? 4'd0 : segment_lead[3:0]} + {7'd0, segment_full, 4'd0};
    wire        span_valid = (segment_open & ~segment_full) | (segment_full & segment_last);
    wire [11:0] span_width = span_stop - {1'b0, span_start};
    wire [10:0] span_end = span_stop[10:0] - 11'd1;
    wire [3:0]  trail_start = 4'd0 - segment_trail[3:0];

    reg  [3:0]  inner_offset;
    integer     bit_index;

    always @(*) begin
        inner_offset = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            if (segment_select[bit_index]) begin
                inner_offset = bit_index[3:0];
            end
        end
    end

    wire [3:0] inner_stop = inner_offset + segment_width[3:0] - 4'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            open_run <= 1'b0;
        end else if (segment_valid) begin
            open_run <= segment_full | (segment_trail != 5'd0);
        end
    end

    always @(posedge clk) begin
        if (segment_valid) begin
            open_start <= segment_full ? span_start : {segment_beat, trail_start};
        end
    end

    reg         candidate_valid;
    reg  [7:0]  candidate_number;
    reg         span_present;
    reg  [10:0] span_low;
    reg  [10:0] span_high;
    reg  [11:0] span_size;
    reg         inner_present;
    reg  [10:0] inner_low;
    reg  [10:0] inner_high;
    reg  [4:0]  inner_size;

    always @(posedge clk) begin
        if (core_reset) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= segment_valid;
        end
    end

    always @(posedge clk) begin
        candidate_number <= segment_number;
        span_present <= span_valid;
        span_low <= span_start;
        span_high <= span_end;
        span_size <= span_width;
        inner_present <= (segment_width != 5'd0);
        inner_low <= {segment_beat, inner_offset};
        inner_high <= {segment_beat, inner_stop};
        inner_size <= segment_width;
    end

    // BEST CANDIDATE OF THE BEAT
    wire take_span = span_present & (~inner_present | (span_size >= {7'd0, inner_size}));

    reg         choice_valid;
    reg  [7:0]  choice_number;
    reg         choice_present;
    reg  [10:0] choice_start;
    reg  [10:0] choice_end;
    reg  [11:0] choice_width;

    always @(posedge clk) begin
        if (core_reset) begin
            choice_valid <= 1'b0;
        end else begin
            choice_valid <= candidate_valid;
        end
    end

    always @(posedge clk) begin
        choice_number <= candidate_number;
        choice_present <= span_present | inner_present;
        choice_start <= take_span ? span_low : inner_low;
        choice_end <= take_span ? span_high : inner_high;
        choice_width <= take_span ? span_size : {7'd0, inner_size};
    end

    // WIDEST PLATEAU OF THE CHIRP
    // Earlier plateaus start lower, so a later one replaces the best only when it is wider.
    reg         best_present;
    reg  [10:0] best_start;
    reg  [10:0] best_end;
    reg  [11:0] best_width;

    wire        choice_first = (choice_number[6:0] == 7'd0);
    wire        choice_last = (choice_number[6:0] == 7'd127);
    wire        best_kept = ~choice_first & best_present;
    wire        better = choice_present & (~best_kept | (choice_width > best_width));
    wire        next_present = best_kept | choice_present;
    wire        replace = better | ~best_kept;
    wire [10:0] next_start = replace ? choice_start : best_start;
    wire [10:0] next_end = replace ? choice_end : best_end;
    wire [11:0] next_width = replace ? choice_width : best_width;

    always @(posedge clk) begin
        if (core_reset) begin
            best_present <= 1'b0;
        end else if (choice_valid) begin
            best_present <= next_present;
        end
    end

    always @(posedge clk) begin
        if (choice_valid) begin
            best_start <= next_start;
            best_end <= next_end;
            best_width <= next_width;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            chirp_valid <= 1'b0;
        end else begin
            chirp_valid <= choice_valid & choice_last;
        end
    end

    wire chirp_clock;

    ifg_clock_gate u_chirp_gate (
        .clk         (clk),
        .enable      (choice_valid & choice_last),
        .test_enable (scan_en),
        .gated_clk   (chirp_clock)
    );

    always @(posedge chirp_clock) begin
        chirp_down <= choice_number[7];
        chirp_any <= next_present;
        chirp_wide <= next_present & (next_width > 12'd1024);
        chirp_start <= next_start;
        chirp_end <= next_end;
    end

endmodule
