// Band tracks of both chirps of each channel, and the mask bands of a finished pixel.
module ifg_track_update (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        beat_valid,
    input  wire [7:0]  beat_number,
    input  wire [5:0]  pixel_channel,
    input  wire [7:0]  pixel_guard,
    input  wire        sweep_active,
    input  wire [7:0]  sweep_address,

    input  wire        chirp_valid,
    input  wire        chirp_down,
    input  wire        chirp_any,
    input  wire        chirp_wide,
    input  wire [10:0] chirp_start,
    input  wire [10:0] chirp_end,

    output reg         learning_valid,
    output reg         learning_up,
    output reg         learning_down,
    output reg         context_load,
    output reg  [22:0] up_track_band,
    output reg  [22:0] up_plateau_band,
    output reg  [22:0] down_track_band,
    output reg  [22:0] down_plateau_band,
    output reg         event_pixel
);

    // Track word: lo [10:0], hi [21:11], drift [29:22], confidence [31:30], learning bit [32].
    reg  [32:0] up_word;
    reg  [32:0] down_word;

    // TRACK MEMORY PORT
    // Both tracks are read at beat 0 and written back after the down-chirp result. The sweep
    // clears the 128 words in the first half of its run.
    reg         read_second;
    reg         capture_up;
    reg         capture_down;
    wire        read_first = beat_valid & (beat_number == 8'd0);
    wire        sweep_write = sweep_active & ~sweep_address[7];
    wire [32:0] write_word = event_pixel ? down_word : up_word;
    wire [63:0] track_word;

    ifg_sram_track u_track (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (sweep_write | read_first | read_second | context_load | event_pixel),
        .write_enable (sweep_write | context_load | event_pixel),
        .address      (sweep_active ? sweep_address[6:0] : {pixel_channel, read_second | event_pixel}),
        .write_data   (sweep_active ? 64'd0 : {31'd0, write_word}),
        .read_data    (track_word)
    );

    always @(posedge clk) begin
        if (core_reset) begin
            read_second <= 1'b0;
            capture_up <= 1'b0;
            capture_down <= 1'b0;
        end else begin
            read_second <= read_first;
            capture_up <= read_second;
            capture_down <= capture_up;
        end
    end

    // OLD TRACKS AND PREDICTED EDGES
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0]        stored_word = track_word;    // bits 63:33 are always written as 0
    // verilator lint_on UNUSEDSIGNAL
    wire signed [12:0] stored_drift = {{5{stored_word[29]}}, stored_word[29:22]};
    wire signed [12:0] stored_lo = $signed({2'b00, stored_word[10:0]}) + stored_drift;
    wire signed [12:0] stored_hi = $signed({2'b00, stored_word[21:11]}) + stored_drift;

    reg  [32:0]        up_old;
    reg  [32:0]        down_old;
    reg  signed [12:0] up_predicted_lo;
    reg  signed [12:0] up_predicted_hi;
    reg  signed [12:0] down_predicted_lo;
    reg  signed [12:0] down_predicted_hi;
    wire               up_old_clock;
    wire               down_old_clock;

    ifg_clock_gate u_up_old_gate (
        .clk         (clk),
        .enable      (capture_up),
        .test_enable (scan_en),
        .gated_clk   (up_old_clock)
    );

    ifg_clock_gate u_down_old_gate (
        .clk         (clk),
        .enable      (capture_down),
        .test_enable (scan_en),
        .gated_clk   (down_old_clock)
    );

    always @(posedge up_old_clock) begin
        up_old <= stored_word[32:0];
        up_predicted_lo <= stored_lo;
        up_predicted_hi <= stored_hi;
    end

    always @(posedge down_old_clock) begin
        down_old <= stored_word[32:0];
        down_predicted_lo <= stored_lo;
        down_predicted_hi <= stored_hi;
    end

    // RESIDUALS AND PLATEAU BAND
    wire               chirp_old_learning = chirp_down ? down_old[32] : up_old[32];
    wire signed [12:0] chirp_predicted_lo = chirp_down ? down_predicted_lo : up_predicted_lo;
    wire signed [12:0] chirp_predicted_hi = chirp_down ? down_predicted_hi : up_predicted_hi;
    wire [11:0]        plateau_low = {1'b0, chirp_start} - {4'd0, pixel_guard};
    wire [11:0]        plateau_high = {1'b0, chirp_end} + {4'd0, pixel_guard};

    reg                stage1_valid;
    reg                stage1_down;
    reg                stage1_measured;
    reg                stage1_learning;
    reg  signed [12:0] stage1_residual_lo;
    reg  signed [12:0] stage1_residual_hi;
    reg  [22:0]        stage1_plateau_band;

    always @(posedge clk) begin
        if (core_reset) begin
            stage1_valid <= 1'b0;
            learning_valid <= 1'b0;
        end else begin
            stage1_valid <= chirp_valid;
            learning_valid <= chirp_valid & chirp_down;
        end
    end

    wire chirp_learning = chirp_wide | (chirp_any & chirp_old_learning);
    wire stage1_clock;

    ifg_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (chirp_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_down <= chirp_down;
        stage1_measured <= chirp_any & ~chirp_learning;
        stage1_learning <= chirp_learning;
        stage1_residual_lo <= $signed({2'b00, chirp_start}) - chirp_predicted_lo;
        stage1_residual_hi <= $signed({2'b00, chirp_end}) - chirp_predicted_hi;
        stage1_plateau_band <= {chirp_any,
                                plateau_high[11] ? 11'd2047 : plateau_high[10:0],
                                plateau_low[11] ? 11'd0 : plateau_low[10:0]};
    end

    always @(posedge clk) begin
        if (chirp_valid & ~chirp_down) begin
            learning_up <= chirp_learning;
        end
    end

    always @(posedge clk) begin
        if (chirp_valid & chirp_down) begin
            learning_down <= chirp_learning;
        end
    end

    // EDGE UPDATE
    wire signed [12:0] stage1_predicted_lo = stage1_down ? down_predicted_lo : up_predicted_lo;
    wire signed [12:0] stage1_predicted_hi = stage1_down ? down_predicted_hi : up_predicted_hi;
    wire signed [12:0] fit_lo = stage1_predicted_lo + (stage1_residual_lo >>> 1);
    wire signed [12:0] fit_hi = stage1_predicted_hi + (stage1_residual_hi >>> 1);

    reg                stage2_valid;
    reg                stage2_down;
    reg                stage2_measured;
    reg                stage2_learning;
    reg  [10:0]        stage2_lo_fit;
    reg  [10:0]        stage2_hi_fit;
    reg  signed [13:0] stage2_residual_sum;
    reg  [22:0]        stage2_plateau_band;

    always @(posedge clk) begin
        if (core_reset) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    wire stage2_clock;

    ifg_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clock)
    );

    always @(posedge stage2_clock) begin
        stage2_down <= stage1_down;
        stage2_measured <= stage1_measured;
        stage2_learning <= stage1_learning;
        stage2_lo_fit <= fit_lo[12] ? 11'd0 : (fit_lo[11] ? 11'd2047 : fit_lo[10:0]);
        stage2_hi_fit <= fit_hi[12] ? 11'd0 : (fit_hi[11] ? 11'd2047 : fit_hi[10:0]);
        stage2_residual_sum <= {stage1_residual_lo[12], stage1_residual_lo} + {stage1_residual_hi[12], stage1_residual_hi};
        stage2_plateau_band <= stage1_plateau_band;
    end

    // NEW TRACK AND TRACK BAND
    wire [31:0]        stage2_old = stage2_down ? down_old[31:0] : up_old[31:0];
    wire signed [12:0] stage2_predicted_lo = stage2_down ? down_predicted_lo : up_predicted_lo;
    wire signed [12:0] stage2_predicted_hi = stage2_down ? down_predicted_hi : up_predicted_hi;
    wire [10:0]        old_lo = stage2_old[10:0];
    wire [10:0]        old_hi = stage2_old[21:11];
    wire [7:0]         old_drift = stage2_old[29:22];
    wire [1:0]         old_confidence = stage2_old[31:30];
    wire               old_active = (old_confidence != 2'd0);
    wire [10:0]        coast_lo = stage2_predicted_lo[12] ? 11'd0 : (stage2_predicted_lo[11] ? 11'd2047 : stage2_predicted_lo[10:0]);
    wire [10:0]        coast_hi = stage2_predicted_hi[12] ? 11'd0 : (stage2_predicted_hi[11] ? 11'd2047 : stage2_predicted_hi[10:0]);
    wire signed [13:0] drift_step = stage2_residual_sum >>> 3;
    wire signed [13:0] drift_sum = $signed({{6{old_drift[7]}}, old_drift}) + drift_step;
    wire [7:0]         drift_fit = (drift_sum > 14'sd127) ? 8'h7F : ((drift_sum < -14'sd128) ? 8'h80 : drift_sum[7:0]);

    reg [10:0] new_lo;
    reg [10:0] new_hi;
    reg [7:0]  new_drift;
    reg [1:0]  new_confidence;

    always @(*) begin
        if (stage2_measured & ~old_active) begin
            new_lo = chirp_start;
            new_hi = chirp_end;
            new_drift = 8'd0;
            new_confidence = 2'd1;
        end else if (stage2_measured) begin
            new_lo = stage2_lo_fit;
            new_hi = stage2_hi_fit;
            new_drift = drift_fit;
            new_confidence = (old_confidence == 2'd3) ? 2'd3 : old_confidence + 2'd1;
        end else if (old_active) begin
            new_lo = coast_lo;
            new_hi = coast_hi;
            new_drift = old_drift;
            new_confidence = old_confidence - 2'd1;
        end else begin
            new_lo = old_lo;
            new_hi = old_hi;
            new_drift = old_drift;
            new_confidence = old_confidence;
        end
    end

    wire [11:0] track_low = {1'b0, new_lo} - {4'd0, pixel_guard};
    wire [11:0] track_high = {1'b0, new_hi} + {4'd0, pixel_guard};
    wire [22:0] track_band = {new_confidence != 2'd0,
                              track_high[11] ? 11'd2047 : track_high[10:0],
                              track_low[11] ? 11'd0 : track_low[10:0]};
    wire [32:0] track_new = {stage2_learning, new_confidence, new_drift, new_hi, new_lo};

    // RESULTS OF EACH CHIRP
    wire up_clock;
    wire down_clock;

    ifg_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (stage2_valid & ~stage2_down),
        .test_enable (scan_en),
        .gated_clk   (up_clock)
    );

    ifg_clock_gate u_down_gate (
        .clk         (clk),
        .enable      (stage2_valid & stage2_down),
        .test_enable (scan_en),
        .gated_clk   (down_clock)
    );

    always @(posedge up_clock) begin
        up_word <= track_new;
        up_track_band <= track_band;
        up_plateau_band <= stage2_plateau_band;
    end

    always @(posedge down_clock) begin
        down_word <= track_new;
        down_track_band <= track_band;
        down_plateau_band <= stage2_plateau_band;
    end

    // WRITE-BACK
    // The up track is written with the context hand-off and the down track one cycle later,
    // which is the edge at which the pixel counts as finished.
    always @(posedge clk) begin
        if (core_reset) begin
            context_load <= 1'b0;
            event_pixel <= 1'b0;
        end else begin
            context_load <= stage2_valid & stage2_down;
            event_pixel <= context_load;
        end
    end

endmodule
