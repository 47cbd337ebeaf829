// The stream input unit against release 1.2's copy, cycle by cycle, under random traffic and framing errors.
`timescale 1ns/1ps
module framing_tb;

    localparam real HALF_PERIOD = 0.4;
    localparam integer CYCLES = 400000;

    reg clk = 1'b0;
    always #(HALF_PERIOD) clk = ~clk;

    // STIMULUS
    reg          core_reset = 1'b1;
    reg  [255:0] tdata = 256'd0;
    reg  [6:0]   tuser = 7'd0;
    reg          tlast = 1'b0;
    reg          tvalid = 1'b0;
    reg          bank_available = 1'b1;
    reg  [15:0]  cfg_det_threshold = 16'h0300;
    reg  [15:0]  cfg_peak_threshold = 16'h0800;
    reg  [2:0]   cfg_floor_shift = 3'd3;
    reg  [4:0]   cfg_window = 5'd9;
    reg  [7:0]   cfg_guard = 8'd16;
    reg  [10:0]  cfg_doppler_window = 11'd128;

    // BOTH UNITS
    wire [336:0] outputs [0:1];

    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
            wire         tready;
            wire         beat_valid;
            wire         beat_drop;
            wire [7:0]   beat_number;
            wire [255:0] beat_data;
            wire [5:0]   pixel_channel;
            wire [15:0]  pixel_det_threshold;
            wire [15:0]  pixel_peak_threshold;
            wire [2:0]   pixel_floor_shift;
            wire [4:0]   pixel_window;
            wire [7:0]   pixel_guard;
            wire [10:0]  pixel_doppler_window;
            wire         sweep_active;
            wire [7:0]   sweep_address;
            wire         event_drop;

            if (copy == 0) begin : g_unit
                ifg_stream_in u_unit (
                    .clk (clk), .core_reset (core_reset), .scan_en (1'b0),
                    .s_axis_tdata (tdata), .s_axis_tuser (tuser), .s_axis_tlast (tlast),
                    .s_axis_tvalid (tvalid), .s_axis_tready (tready),
                    .cfg_det_threshold (cfg_det_threshold), .cfg_peak_threshold (cfg_peak_threshold),
                    .cfg_floor_shift (cfg_floor_shift), .cfg_window (cfg_window), .cfg_guard (cfg_guard),
                    .cfg_doppler_window (cfg_doppler_window), .bank_available (bank_available),
                    .beat_valid (beat_valid), .beat_drop (beat_drop), .beat_number (beat_number),
                    .beat_data (beat_data), .pixel_channel (pixel_channel),
                    .pixel_det_threshold (pixel_det_threshold), .pixel_peak_threshold (pixel_peak_threshold),
                    .pixel_floor_shift (pixel_floor_shift), .pixel_window (pixel_window),
                    .pixel_guard (pixel_guard), .pixel_doppler_window (pixel_doppler_window),
                    .sweep_active (sweep_active), .sweep_address (sweep_address), .event_drop (event_drop)
                );
            end else begin : g_release
                ifg_stream_in_release u_unit (
                    .clk (clk), .core_reset (core_reset), .scan_en (1'b0),
                    .s_axis_tdata (tdata), .s_axis_tuser (tuser), .s_axis_tlast (tlast),
                    .s_axis_tvalid (tvalid), .s_axis_tready (tready),
                    .cfg_det_threshold (cfg_det_threshold), .cfg_peak_threshold (cfg_peak_threshold),
                    .cfg_floor_shift (cfg_floor_shift), .cfg_window (cfg_window), .cfg_guard (cfg_guard),
                    .cfg_doppler_window (cfg_doppler_window), .bank_available (bank_available),
                    .beat_valid (beat_valid), .beat_drop (beat_drop), .beat_number (beat_number),
                    .beat_data (beat_data), .pixel_channel (pixel_channel),
                    .pixel_det_threshold (pixel_det_threshold), .pixel_peak_threshold (pixel_peak_threshold),
                    .pixel_floor_shift (pixel_floor_shift), .pixel_window (pixel_window),
                    .pixel_guard (pixel_guard), .pixel_doppler_window (pixel_doppler_window),
                    .sweep_active (sweep_active), .sweep_address (sweep_address), .event_drop (event_drop)
                );
            end

            assign outputs[copy] = {tready, beat_valid, beat_drop, beat_number, beat_data, pixel_channel,
                                    pixel_det_threshold, pixel_peak_threshold, pixel_floor_shift, pixel_window,
                                    pixel_guard, pixel_doppler_window, sweep_active, sweep_address, event_drop};
        end
    endgenerate

    // SOURCE
    // The source walks through pixels and breaks some beats: a wrong channel, direction or tlast, an
    // early restart at beat 0, or a terminal beat (down, tlast) in the middle. Gaps are random, with
    // runs at full rate, and are made more likely around beats 254 to 256.
    integer seed = 5;
    integer cycle;
    integer beat = 0;
    reg [5:0] channel = 6'd0;
    reg       ready_sample;
    integer   gap_percent = 20;
    integer   error_per_mille = 4;
    reg       restart_next = 1'b0;

    task present;
        integer draw;
        begin
            tdata = {8{$random(seed)}};
            tuser = {beat[7], channel};
            tlast = (beat[6:0] == 7'd127);
            draw = $unsigned($random(seed)) % 1000;
            if (draw < ((beat == 255) ? 60 : error_per_mille)) begin
                case ($unsigned($random(seed)) % 5)
                    0: tuser[5:0] = channel + 6'd1;
                    1: tuser[6] = ~tuser[6];
                    2: tlast = ~tlast;
                    3: begin
                        tuser = {1'b0, channel};
                        tlast = 1'b0;
                    end
                    default: begin
                        tuser[6] = 1'b1;
                        tlast = 1'b1;
                        restart_next = 1'b1;
                    end
                endcase
            end
        end
    endtask

    // COUNTS OF THE CASES
    integer finals = 0;
    integer final_errors = 0;
    integer restarts = 0;
    integer late_gaps = 0;
    integer drops = 0;
    integer mismatches = 0;
    reg     previous_drop = 1'b0;

    always @(negedge clk) ready_sample = g_copy[0].tready;

    initial begin
        present;
        repeat (4) @(posedge clk);
        #(HALF_PERIOD / 2);
        core_reset = 1'b0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #(HALF_PERIOD / 2);

            // outputs after the edge
            if (outputs[0] !== outputs[1]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) $display("mismatch in cycle %0d: unit %h, release %h", cycle, outputs[0], outputs[1]);
            end
            if (g_copy[0].beat_drop === 1'b1) drops = drops + 1;
            if (previous_drop && g_copy[0].beat_valid === 1'b1 && g_copy[0].beat_number == 8'd0) restarts = restarts + 1;
            previous_drop = g_copy[0].beat_drop;

            // the beat of the edge
            if (tvalid && ready_sample) begin
                if (beat == 255 && tuser == {1'b1, channel} && tlast) finals = finals + 1;
                if (beat == 255 && !(tuser == {1'b1, channel} && tlast)) final_errors = final_errors + 1;
                beat = restart_next ? 0 : (beat + 1) % 256;
                restart_next = 1'b0;
                if (beat == 0) channel = $random(seed);
                if ($unsigned($random(seed)) % 1000 < 2) beat = 0;
                present;
            end

            // next cycle's valid
            if (beat >= 254 && $unsigned($random(seed)) % 2 == 0) begin
                if (tvalid) late_gaps = late_gaps + 1;
                tvalid = 1'b0;
            end else begin
                tvalid = ($unsigned($random(seed)) % 100) >= gap_percent;
            end
            if (cycle % 20000 == 0) gap_percent = (gap_percent == 0) ? 20 : 0;
            bank_available = ($unsigned($random(seed)) % 100) >= 5;
            if ($unsigned($random(seed)) % 5000 == 0) begin
                cfg_det_threshold = $random(seed);
                cfg_floor_shift = $random(seed);
            end
            core_reset = ($unsigned($random(seed)) % 40000 < 4) ? 1'b1 : (core_reset & ($unsigned($random(seed)) % 4 != 0));
        end

        $display("cycles %0d, beat 255 well-formed %0d and broken %0d, restarts after a drop %0d, gaps at beats 254 to 256 %0d, drops %0d, mismatches %0d",
                 CYCLES, finals, final_errors, restarts, late_gaps, drops, mismatches);
        if (mismatches == 0 && finals > 0 && final_errors > 0 && restarts > 0 && late_gaps > 0 && drops > 0) begin
            $display("TEST PASS");
            $finish(0);
        end else begin
            $display("TEST FAIL");
            $fatal(1);
        end
    end

endmodule
