// Mask pass over one spectrum bank, with band masks, masked-bin counts and the local-maximum test.
module ifg_peak_mask (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         sweep_active,

    input  wire         context_valid,
    output wire         context_ready,
    input  wire         context_bank,
    input  wire [5:0]   context_channel,
    input  wire [15:0]  context_peak_threshold,
    input  wire [10:0]  context_doppler_window,
    input  wire [22:0]  context_up_track_band,
    input  wire [22:0]  context_up_plateau_band,
    input  wire [22:0]  context_down_track_band,
    input  wire [22:0]  context_down_plateau_band,

    output reg          bank_read_enable,
    output reg          bank_read_select,
    output reg  [7:0]   bank_read_address,
    input  wire [255:0] bank_read_data,
    output reg          bank_release,
    output reg          bank_release_select,

    input  wire         fifo_room,
    input  wire         pixel_done,

    output reg          pass_start,
    output reg  [5:0]   pass_channel,
    output reg  [10:0]  pass_doppler_window,
    output reg          mask_over_half,

    output reg          peak_valid,
    output reg  [7:0]   peak_beat,
    output reg  [255:0] peak_values
);

    // CONTEXT COPY
    reg         pixel_busy;
    reg  [15:0] peak_threshold;
    reg  [22:0] up_track_band;
    reg  [22:0] up_plateau_band;
    reg  [22:0] down_track_band;
    reg  [22:0] down_plateau_band;
    wire        context_accept;
    wire        context_clk;

    // The previous pixel must have written its history and words before this one reads history.
    assign context_ready  = ~pixel_busy & ~sweep_active & fifo_room;
    assign context_accept = context_valid & context_ready;

    ifg_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (context_accept),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        bank_read_select    <= context_bank;
        pass_channel        <= context_channel;
        pass_doppler_window <= context_doppler_window;
        peak_threshold      <= context_peak_threshold;
        up_track_band       <= context_up_track_band;
        up_plateau_band     <= context_up_plateau_band;
        down_track_band     <= context_down_track_band;
        down_plateau_band   <= context_down_plateau_band;
    end

    // PASS SEQUENCER
    always @(posedge clk) begin
        if (core_reset) begin
            pixel_busy       <= 1'b0;
            bank_read_enable <= 1'b0;
            bank_release     <= 1'b0;
            pass_start       <= 1'b0;
        end else begin
            pass_start   <= context_accept;
            bank_release <= bank_read_enable & (&bank_read_address);
            if (context_accept) begin
                pixel_busy <= 1'b1;
            end else if (pixel_done) begin
                pixel_busy <= 1'b0;
            end
            if (context_accept) begin
                bank_read_enable <= 1'b1;
            end else if (&bank_read_address) begin
                bank_read_enable <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        bank_release_select <= bank_read_select;
        if (context_accept) begin
            bank_read_address <= 8'd0;
        end else if (bank_read_enable) begin
            bank_read_address <= bank_read_address + 8'd1;
        end
    end

    // READ LATENCY
    reg       request_valid;
    reg       arrival_valid;
    reg [7:0] request_beat;
    reg [7:0] arrival_beat;

    always @(posedge clk) begin
        if (core_reset) begin
            request_valid <= 1'b0;
            arrival_valid <= 1'b0;
        end else begin
            request_valid <= bank_read_enable;
            arrival_valid <= request_valid;
        end
    end

    always @(posedge clk) begin
        request_beat <= bank_read_address;
        arrival_beat <= request_beat;
    end

    // BAND MASK
    function [15:0] band_mask;
        input [22:0] band;
        input [6:0]  beat;
        integer lane;
        reg [3:0] lane_bits;
        reg       from_low;
        reg       to_high;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                lane_bits       = lane[3:0];
                from_low        = (beat > band[10:4]) | ((beat == band[10:4]) & (lane_bits >= band[3:0]));
                to_high         = (beat < band[21:15]) | ((beat == band[21:15]) & (lane_bits <= band[14:11]));
                band_mask[lane] = band[22] & from_low & to_high;
            end
        end
    endfunction

    wire [22:0] track_band   = arrival_beat[7] ? down_track_band : up_track_band;
    wire [22:0] plateau_band = arrival_beat[7] ? down_plateau_band : up_plateau_band;
    wire [15:0] arrival_mask = band_mask(track_band, arrival_beat[6:0]) | band_mask(plateau_band, arrival_beat[6:0]);

    // LANDING STAGE
    reg         land_valid;
    reg [7:0]   land_beat;
    reg [255:0] land_values;
    reg [15:0]  land_mask;

    always @(posedge clk) begin
        if (core_reset) begin
            land_valid <= 1'b0;
        end else begin
            land_valid <= arrival_valid;
        end
    end

    always @(posedge clk) begin
        land_beat   <= arrival_beat;
        land_values <= bank_read_data;
        land_mask   <= arrival_mask;
    end

    // NEIGHBOUR AND THRESHOLD COMPARES
    reg         flag_valid;
    reg [7:0]   flag_beat;
    reg [255:0] flag_values;
    reg [15:0]  flag_mask;
    reg [15:0]  flag_over_threshold;
    reg [15:0]  flag_over_lower;

    wire [15:0] over_threshold;
    wire [15:0] over_lower;
    wire        boundary_rise;

    // Beats follow each other every cycle within a pass, so the flag stage holds the beat below.
    assign boundary_rise = land_values[15:0] > flag_values[255:240];
    assign over_lower[0] = (land_beat[6:0] == 7'd0) | boundary_rise;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : lane_compare
            assign over_threshold[lane] = land_values[16*lane +: 16] > peak_threshold;
            if (lane > 0) begin : inner
                assign over_lower[lane] = land_values[16*lane +: 16] > land_values[16*lane - 16 +: 16];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            flag_valid <= 1'b0;
        end else begin
            flag_valid <= land_valid;
        end
    end

    always @(posedge clk) begin
        flag_beat           <= land_beat;
        flag_values         <= land_values;
        flag_mask           <= land_mask;
        flag_over_threshold <= over_threshold;
        flag_over_lower     <= over_lower;
    end

    // PEAKS
    wire [15:0] not_under_upper;
    wire [15:0] peak;

    assign not_under_upper[14:0] = ~flag_over_lower[15:1];
    assign not_under_upper[15]   = (flag_beat[6:0] == 7'd127) | ~boundary_rise;
    assign peak = {16{flag_valid}} & ~flag_mask & flag_over_threshold & flag_over_lower & not_under_upper;

    always @(posedge clk) begin
        if (core_reset) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= flag_valid;
        end
    end

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : peak_select
            always @(posedge clk) begin
                peak_values[16*lane +: 16] <= {16{peak[lane]}} & flag_values[16*lane +: 16];
            end
        end
    endgenerate

    always @(posedge clk) begin
        peak_beat <= flag_beat;
    end

    // MASKED BIN COUNTS
    function [4:0] count_ones;
        input [15:0] bits;
        integer index;
        begin
            count_ones = 5'd0;
            for (index = 0; index < 16; index = index + 1) begin
                count_ones = count_ones + {4'd0, bits[index]};
            end
        end
    endfunction

    reg  [11:0] up_masked;
    reg  [11:0] down_masked;
    wire [4:0]  beat_masked = count_ones(flag_mask);

    always @(posedge clk) begin
        if (context_accept) begin
            up_masked   <= 12'd0;
            down_masked <= 12'd0;
        end else if (flag_valid & ~flag_beat[7]) begin
            up_masked <= up_masked + {7'd0, beat_masked};
        end else if (flag_valid & flag_beat[7]) begin
            down_masked <= down_masked + {7'd0, beat_masked};
        end
        mask_over_half <= (up_masked > 12'd1024) | (down_masked > 12'd1024);
    end

endmodule
