// Pixels at several detection thresholds, each hot bit checked against the floor plus the threshold.
`timescale 1ns/1ps
module threshold_tb;

    // TIMING
    localparam real HALF_PERIOD = 0.4;
    localparam integer CHANNEL = 9;
    localparam integer WATCHDOG_CYCLES = 6000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg s_axil_aresetn = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    // DESIGN
    reg  [255:0] s_axis_tdata = 256'd0;
    reg  [6:0]   s_axis_tuser = 7'd0;
    reg          s_axis_tlast = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg  [7:0]   s_axil_awaddr = 8'd0;
    reg          s_axil_awvalid = 1'b0;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg          s_axil_wvalid = 1'b0;
    wire [63:0]  det_data;
    wire         det_valid;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire         irq;
    wire         axil_clk;
    wire [7:0]   scan_out;

    ifg u_ifg (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .det_data       (det_data),
        .det_valid      (det_valid),
        .det_ready      (1'b1),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (4'hF),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (8'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .irq            (irq),
        .axil_clk       (axil_clk),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // REFERENCE
    // Every beat that enters the detector is queued with the threshold and seeding of its pixel. When
    // it reaches the compare, the floor beside it must be its sub-band's word in the floor memory, which
    // no write changes during a stream pass, and each lane must be hot exactly when its bin is above that
    // floor plus the threshold, saturated at 0xFFFF.
    reg  [255:0] queue_data [0:15];
    reg  [15:0]  queue_threshold [0:15];
    reg  [7:0]   queue_number [0:15];
    reg          queue_seeding [0:15];
    integer      queue_in = 0;
    integer      queue_out = 0;
    reg  [15:0]  threshold = 16'h0300;
    reg          seeding = 1'b1;
    reg          checking = 1'b0;
    integer      errors = 0;
    integer      compared = 0;
    integer      hot_count = 0;
    integer      lane;
    reg  [16:0]  limit;
    reg  [15:0]  expected;
    reg  [15:0]  floor;
    reg  [7:0]   number;
    reg  [255:0] floor_word;

    always @(negedge clk) begin
        if (checking) begin
            if (u_ifg.u_chirp_detector.delay3_valid === 1'b1) begin
                number = queue_number[queue_out % 16];
                floor_word = u_ifg.u_noise_floor.u_floor.u_ram.mem[{CHANNEL[5:0], number[7:6]}];
                floor = floor_word[16*number[5:2] +: 16];
                if (!queue_seeding[queue_out % 16] && u_ifg.u_noise_floor.subband_floor !== floor) begin
                    errors = errors + 1;
                    if (errors <= 10) $display("floor %h beside beat %0d, memory holds %h at %0t ps",
                        u_ifg.u_noise_floor.subband_floor, number, floor, $realtime);
                end
                limit = {1'b0, floor} + {1'b0, queue_threshold[queue_out % 16]};
                if (limit[16]) limit = 17'h0FFFF;
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    expected[lane] = ~queue_seeding[queue_out % 16] & ({1'b0, queue_data[queue_out % 16][16*lane +: 16]} > limit);
                end
                if (u_ifg.u_chirp_detector.hot !== expected) begin
                    errors = errors + 1;
                    if (errors <= 10) $display("hot bits %h, expected %h, beat %0d, threshold %h, floor %h at %0t ps",
                        u_ifg.u_chirp_detector.hot, expected, number,
                        queue_threshold[queue_out % 16], floor, $realtime);
                end
                compared = compared + 1;
                for (lane = 0; lane < 16; lane = lane + 1) hot_count = hot_count + expected[lane];
                queue_out = queue_out + 1;
            end
            if (u_ifg.stream_valid === 1'b1) begin
                queue_data[queue_in % 16] = u_ifg.stream_data;
                queue_threshold[queue_in % 16] = threshold;
                queue_number[queue_in % 16] = u_ifg.stream_number;
                queue_seeding[queue_in % 16] = seeding;
                queue_in = queue_in + 1;
            end
        end
    end

    // REGISTER WRITE
    // Valid stays up until the response, so a second write of the same value may follow. It is
    // harmless.
    task write_threshold(input [15:0] value);
        begin
            s_axil_awaddr = 8'h04;
            s_axil_wdata = {16'd0, value};
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            @(posedge clk);
            while (s_axil_bvalid !== 1'b1) @(posedge clk);
            #(HALF_PERIOD / 2);
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            repeat (40) @(posedge clk);
            #(HALF_PERIOD / 2);
            threshold = value;
        end
    endtask

    // STREAM
    // Kind 0 gives the bins of sub-band N the value 0x0400 + 16 N, which become the floors. Kind 1 puts
    // the bins of beat 0 between the limits that a threshold of 0x0155 and one of 0x0100 give on
    // sub-band 0's floor, and the other beats around the limit and below the threshold. Kind 2 spreads
    // the bins over the full range.
    // Gaps of one to three cycles follow beat 36 and every 37th beat after it, and the last beat of
    // every floor word (63, 127, 191, 255).
    integer beat;
    integer seed = 11;
    reg     ready_sample = 1'b0;

    always @(negedge clk) ready_sample = s_axis_tready;

    task send_pixel(input integer kind);
        begin
            for (beat = 0; beat < 256; beat = beat + 1) begin
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    case (kind)
                        0: s_axis_tdata[16*lane +: 16] = 16'h0400 + 16 * (beat / 4);
                        1: s_axis_tdata[16*lane +: 16] = (beat == 0) ? 16'h0520 + lane : 16'h0080 + ($random(seed) & 16'h07FF);
                        default: s_axis_tdata[16*lane +: 16] = $random(seed);
                    endcase
                end
                s_axis_tuser = {beat[7], CHANNEL[5:0]};
                s_axis_tlast = (beat[6:0] == 7'd127);
                s_axis_tvalid = 1'b1;
                @(posedge clk);
                while (ready_sample !== 1'b1) @(posedge clk);
                #(HALF_PERIOD / 2);
                if (beat % 37 == 36 || beat % 64 == 63) begin
                    s_axis_tvalid = 1'b0;
                    repeat (1 + beat % 3) @(posedge clk);
                    #(HALF_PERIOD / 2);
                end
            end
            s_axis_tvalid = 1'b0;
            repeat (300) @(posedge clk);
            #(HALF_PERIOD / 2);
            seeding = 1'b0;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #(HALF_PERIOD / 2);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (8) @(posedge clk);
        #(HALF_PERIOD / 2);
        checking = 1'b1;
        send_pixel(0);
        write_threshold(16'h0155);
        send_pixel(1);
        write_threshold(16'h0100);
        send_pixel(1);
        write_threshold(16'hFC40);
        send_pixel(2);
        write_threshold(16'h0003);
        send_pixel(2);

        $display("beats compared %0d, hot bins %0d, mismatches %0d", compared, hot_count, errors);
        if (errors == 0 && compared == 5 * 256 && hot_count > 0) begin
            $display("TEST PASS");
            $finish(0);
        end else begin
            $display("TEST FAIL");
            $fatal(1);
        end
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("TEST FAIL: watchdog");
        $fatal(1);
    end

endmodule
