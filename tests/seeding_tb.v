// Two pixels of one channel from power-up with unknown memories, checked for unknown floors and outputs.
`timescale 1ns/1ps
module seeding_tb;

    // TIMING
    localparam real HALF_PERIOD = 0.4;
    localparam integer CHANNEL = 5;
    localparam integer WATCHDOG_CYCLES = 3000;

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
        .s_axil_awaddr  (8'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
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

    // CHECKS
    // The floor memory's write port is watched directly, because a seeding pixel's own detection
    // words do not depend on its floors.
    wire         floor_write = u_ifg.u_noise_floor.u_floor.enable & u_ifg.u_noise_floor.u_floor.write_enable;
    wire [255:0] floor_data = u_ifg.u_noise_floor.u_floor.write_data;
    reg          checking = 1'b0;
    integer      errors = 0;
    integer      floor_writes = 0;
    integer      words = 0;

    always @(posedge clk) begin
        if (checking) begin
            if (floor_write === 1'bx || (floor_write === 1'b1 && ^floor_data === 1'bx)) begin
                errors = errors + 1;
                if (errors <= 10) $display("unknown floor write at %0t ps", $realtime);
            end
            if (floor_write === 1'b1) floor_writes = floor_writes + 1;
            if (det_valid === 1'bx || (det_valid === 1'b1 && ^det_data === 1'bx)) begin
                errors = errors + 1;
                if (errors <= 10) $display("unknown detection word at %0t ps: valid %b data %h", $realtime, det_valid, det_data);
            end
            if (det_valid === 1'b1) words = words + 1;
        end
    end

    // STREAM
    integer beat;
    integer lane;
    integer seed = 7;
    reg     ready_sample = 1'b0;

    // tready changes only after a rising edge, so its value at the falling edge decides the next one.
    always @(negedge clk) ready_sample = s_axis_tready;

    task send_pixel;
        begin
            for (beat = 0; beat < 256; beat = beat + 1) begin
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    s_axis_tdata[16*lane +: 16] = 16'd200 + ($random(seed) & 16'h03FF);
                end
                s_axis_tuser = {beat[7], CHANNEL[5:0]};
                s_axis_tlast = (beat[6:0] == 7'd127);
                s_axis_tvalid = 1'b1;
                @(posedge clk);
                while (ready_sample !== 1'b1) @(posedge clk);
                #(HALF_PERIOD / 2);
            end
            s_axis_tvalid = 1'b0;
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
        send_pixel;
        send_pixel;
        repeat (800) @(posedge clk);
        #(HALF_PERIOD / 2);

        $display("floor writes %0d, detection words %0d, unknown events %0d", floor_writes, words, errors);
        if (errors == 0 && floor_writes == 8 && words > 0) begin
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
