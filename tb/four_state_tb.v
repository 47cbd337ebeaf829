`timescale 1ns/1ps
module four_state_tb;

    // TIMING
    localparam real HALF_PERIOD  = 0.4705;
    localparam integer RESET_CYCLES = 4;        // minimum length of both resets
    localparam integer SETTLE_CYCLES = 8;       // clk edges from release until the register file is out of reset
    localparam integer IDLE_CYCLES = 400;       // covers the 256-cycle clearing sweep

    // STIMULUS
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg s_axil_aresetn = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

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
        .s_axis_tdata   (256'd0),
        .s_axis_tuser   (7'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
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

    // CONTROL OUTPUTS
    wire [8:0] control = {s_axis_tready, det_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                          s_axil_bvalid, s_axil_rvalid, irq, axil_clk};

    reg [8*16-1:0] control_name [0:8];
    initial begin
        control_name[8] = "s_axis_tready";
        control_name[7] = "det_valid";
        control_name[6] = "s_axil_awready";
        control_name[5] = "s_axil_wready";
        control_name[4] = "s_axil_arready";
        control_name[3] = "s_axil_bvalid";
        control_name[2] = "s_axil_rvalid";
        control_name[1] = "irq";
        control_name[0] = "axil_clk";
    end

    // FIRST KNOWN EDGE OF EACH OUTPUT
    integer edge_count = 0;
    integer known_from [0:8];
    integer index;
    integer ready_from = -1;                    // end of the clearing sweep

    initial begin
        for (index = 0; index < 9; index = index + 1) begin
            known_from[index] = -1;
        end
    end

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        #(HALF_PERIOD / 2);
        if (s_axis_tready === 1'b1 && ready_from < 0) begin
            ready_from = edge_count;
        end
        for (index = 0; index < 9; index = index + 1) begin
            if (control[index] === 1'bx || control[index] === 1'bz) begin
                known_from[index] = -1;
            end else if (known_from[index] < 0) begin
                known_from[index] = edge_count;
            end
        end
    end

    // CHECK WINDOW
    // Every change of a control output is checked, so a glitch to X on axil_clk is caught too.
    reg     checking = 1'b0;
    integer unknown_events = 0;

    always @(control or checking) begin
        if (checking && ^control === 1'bx) begin
            unknown_events = unknown_events + 1;
            if (unknown_events <= 20) begin
                for (index = 0; index < 9; index = index + 1) begin
                    if (control[index] === 1'bx || control[index] === 1'bz) begin
                        $display("unknown: %0s = %b at %0t ps", control_name[index], control[index], $realtime);
                    end
                end
            end
        end
    end

    // SEQUENCE
    integer release_edge;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(HALF_PERIOD / 2);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        release_edge = edge_count;
        repeat (SETTLE_CYCLES) @(posedge clk);
        #(HALF_PERIOD / 2);
        checking = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        #(HALF_PERIOD / 2);
        checking = 1'b0;

        $display("both resets low for %0d clk cycles from power-up, released after edge %0d", RESET_CYCLES, release_edge);
        $display("checked from edge %0d to edge %0d", release_edge + SETTLE_CYCLES, release_edge + SETTLE_CYCLES + IDLE_CYCLES);
        for (index = 8; index >= 0; index = index - 1) begin
            if (known_from[index] < 0) begin
                $display("  %-16s unknown at the end", control_name[index]);
            end else begin
                $display("  %-16s known from clk edge %0d", control_name[index], known_from[index]);
            end
        end

        $display("s_axis_tready first high at clk edge %0d", ready_from);

        if (unknown_events == 0) begin
            $display("FOUR-STATE PASS");
            $finish(0);
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown events on control outputs", unknown_events);
            $fatal(1);
        end
    end

endmodule
