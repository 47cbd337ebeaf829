// Input register, pixel framing, hold-off and clearing sweep for the spectrum stream.
module ifg_stream_in (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire [255:0] s_axis_tdata,
    input  wire [6:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    input  wire [15:0]  cfg_det_threshold,
    input  wire [15:0]  cfg_peak_threshold,
    input  wire [2:0]   cfg_floor_shift,
    input  wire [4:0]   cfg_window,
    input  wire [7:0]   cfg_guard,
    input  wire [10:0]  cfg_doppler_window,

    input  wire         bank_available,     // a bank is free, or is released this cycle

    output reg          beat_valid,
    output reg          beat_drop,
    output reg  [7:0]   beat_number,
    output reg  [255:0] beat_data,
    output reg  [5:0]   pixel_channel,

    output reg  [15:0]  pixel_det_threshold,
    output reg  [15:0]  pixel_peak_threshold,
    output reg  [2:0]   pixel_floor_shift,
    output reg  [4:0]   pixel_window,
    output reg  [7:0]   pixel_guard,
    output reg  [10:0]  pixel_doppler_window,

    output reg          sweep_active,
    output reg  [7:0]   sweep_address,
    output wire         event_drop
);

    reg       ready;
    reg       discard;
    reg [7:0] count;                        // number of the next beat in the pixel
    reg       expect_start;                 // next beat opens a pixel
    reg       expect_last;                  // next beat must carry tlast
    reg       expect_final;                 // next beat is beat 255
    reg       final_accepted;               // beat 255 accepted in the previous cycle
    reg [4:0] holdoff;
    reg       sweep_pending;

    // The reset flop gates the ready flop so that the port drops on the second edge after rst_n falls.
    assign s_axis_tready = ready & ~core_reset;

    // FRAMING CHECK AT THE PINS
    // The expectations of the next beat are registered with count, so the check is a compare of the
    // pins with flops. Beat 0 expects direction and tlast low like the body of an up chirp, and skips
    // the channel.
    wire accept = s_axis_tvalid & s_axis_tready;
    wire direction = s_axis_tuser[6];
    wire channel_error = ~expect_start & (s_axis_tuser[5:0] != pixel_channel);
    wire beat_error = channel_error | (direction != count[7]) | (s_axis_tlast != expect_last);
    wire terminal = s_axis_tlast & direction;
    wire good = accept & ~discard & ~beat_error;
    wire error = accept & ~discard & beat_error;
    wire good_final = good & expect_final;
    wire next_start = accept ? ((discard | beat_error) ? terminal : expect_final) : expect_start;

    always @(posedge clk) begin
        if (core_reset) begin
            discard <= 1'b0;
            count <= 8'd0;
            expect_start <= 1'b1;
            expect_last <= 1'b0;
            expect_final <= 1'b0;
        end else if (accept) begin
            if (discard | beat_error) begin
                discard <= ~terminal;
                count <= 8'd0;
                expect_start <= terminal;
                expect_last <= 1'b0;
                expect_final <= 1'b0;
            end else begin
                count <= count + 8'd1;
                expect_start <= expect_final;
                expect_last <= (count[6:0] == 7'd126);
                expect_final <= (count == 8'd254);
            end
        end
    end

    always @(posedge clk) begin
        if (accept & expect_start) begin
            pixel_channel <= s_axis_tuser[5:0];
        end
    end

    // HOLD-OFF AFTER A FINISHED PIXEL
    // The hold-off is loaded a cycle after beat 255 from a registered flag, which holds ready low in
    // the cycle between, so the port still shows 32 low cycles.
    always @(posedge clk) begin
        if (core_reset) begin
            final_accepted <= 1'b0;
        end else begin
            final_accepted <= good_final;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            holdoff <= 5'd0;
        end else if (final_accepted) begin
            holdoff <= 5'd30;
        end else if (holdoff != 5'd0) begin
            holdoff <= holdoff - 5'd1;
        end
    end

    // CLEARING SWEEP
    wire sweep_last = sweep_active & (sweep_address == 8'hFF);

    always @(posedge clk) begin
        if (core_reset) begin
            sweep_pending <= 1'b1;
            sweep_active <= 1'b0;
        end else begin
            sweep_pending <= 1'b0;
            if (sweep_pending) begin
                sweep_active <= 1'b1;
            end else if (sweep_last) begin
                sweep_active <= 1'b0;
            end
        end
    end

    wire sweep_clock;

    ifg_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_active | core_reset),
        .test_enable (scan_en),
        .gated_clk   (sweep_clock)
    );

    always @(posedge sweep_clock) begin
        if (core_reset) begin
            sweep_address <= 8'd0;
        end else begin
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // READY
    // A dropped pixel gives back its bank before the next beat 0 reaches the buffer, so an error
    // that also ends the discard keeps the port open.
    wire sweep_blocks = sweep_pending | (sweep_active & ~sweep_last);
    wire bank_blocks = next_start & ~bank_available & ~error;
    wire ready_next = ~sweep_blocks & (holdoff == 5'd0) & ~final_accepted & ~good_final & ~bank_blocks;

    always @(posedge clk) begin
        if (core_reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // BEAT REGISTER
    always @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            beat_drop <= 1'b0;
        end else begin
            beat_valid <= good;
            beat_drop <= error;
        end
    end

    always @(posedge clk) begin
        beat_number <= count;
    end

    assign event_drop = beat_drop;

    wire data_clock;

    ifg_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always @(posedge data_clock) begin
        beat_data <= s_axis_tdata;
    end

    // CONFIGURATION COPY AT BEAT 0
    wire config_clock;

    ifg_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (accept & expect_start),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    always @(posedge config_clock) begin
        pixel_det_threshold <= cfg_det_threshold;
        pixel_peak_threshold <= cfg_peak_threshold;
        pixel_floor_shift <= cfg_floor_shift;
        pixel_window <= cfg_window;
        pixel_guard <= cfg_guard;
        pixel_doppler_window <= cfg_doppler_window;
    end

endmodule
