// AXI4-Lite register file with configuration, status counters, sticky status and interrupt.
module ifg_axil_regs #(
    parameter PEAKS = 6
) (
    input  wire        clk,
    input  wire        clk_axil,
    input  wire        core_reset,
    input  wire        axil_reset,
    input  wire        axil_port_hold,
    input  wire        axil_edge,
    input  wire        scan_en,

    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        irq,

    output wire [15:0] cfg_det_threshold,
    output wire [15:0] cfg_peak_threshold,
    output wire [2:0]  cfg_floor_shift,
    output wire [4:0]  cfg_window,
    output wire [7:0]  cfg_guard,
    output wire [10:0] cfg_doppler_window,

    input  wire        event_pixel,
    input  wire        event_drop,
    input  wire        event_fallback,
    input  wire        event_detection,
    input  wire        sweep_busy
);

    // ADDRESSES
    localparam [7:0] ADDRESS_INFO            = 8'h00;
    localparam [7:0] ADDRESS_DET_THRESHOLD   = 8'h04;
    localparam [7:0] ADDRESS_PEAK_THRESHOLD  = 8'h08;
    localparam [7:0] ADDRESS_FLOOR_SHIFT     = 8'h0C;
    localparam [7:0] ADDRESS_WINDOW          = 8'h10;
    localparam [7:0] ADDRESS_GUARD           = 8'h14;
    localparam [7:0] ADDRESS_DOPPLER_WINDOW  = 8'h18;
    localparam [7:0] ADDRESS_IRQ_ENABLE      = 8'h1C;
    localparam [7:0] ADDRESS_STATUS          = 8'h20;
    localparam [7:0] ADDRESS_PIXEL_COUNT     = 8'h24;
    localparam [7:0] ADDRESS_DROP_COUNT      = 8'h28;
    localparam [7:0] ADDRESS_FALLBACK_COUNT  = 8'h2C;
    localparam [7:0] ADDRESS_DETECTION_COUNT = 8'h30;

    localparam [3:0] INFO_PEAKS = PEAKS[3:0];

    // WRITE CHANNEL
    reg        write_address_valid;
    reg        write_data_valid;
    reg        write_response_valid;
    reg [7:0]  write_address;
    reg [15:0] write_data;
    reg [1:0]  write_strobe;
    wire       write_address_accept;
    wire       write_data_accept;
    wire       write_commit;
    wire       write_address_clk;
    wire       write_data_clk;
    wire       unused_write_bits;

    // Bits that no register holds
    assign unused_write_bits = &{1'b0, s_axil_wdata[31:16], s_axil_wstrb[3:2]};

    // Every ready and valid is forced low by the clk register axil_port_hold, so the fabric sees no
    // handshake while the slave is in reset, even with clk_axil stopped.
    assign s_axil_awready = ~write_address_valid & ~write_response_valid & ~axil_port_hold;
    assign s_axil_wready  = ~write_data_valid & ~write_response_valid & ~axil_port_hold;
    assign s_axil_bvalid  = write_response_valid & ~axil_port_hold;
    assign s_axil_bresp   = 2'b00;

    assign write_address_accept = s_axil_awvalid & s_axil_awready;
    assign write_data_accept    = s_axil_wvalid & s_axil_wready;
    assign write_commit         = write_address_valid & write_data_valid;

    always @(posedge clk_axil) begin
        if (axil_reset) begin
            write_address_valid  <= 1'b0;
            write_data_valid     <= 1'b0;
            write_response_valid <= 1'b0;
        end else begin
            if (write_address_accept) begin
                write_address_valid <= 1'b1;
            end else if (write_commit) begin
                write_address_valid <= 1'b0;
            end

            if (write_data_accept) begin
                write_data_valid <= 1'b1;
            end else if (write_commit) begin
                write_data_valid <= 1'b0;
            end

            if (write_commit) begin
                write_response_valid <= 1'b1;
            end else if (s_axil_bvalid & s_axil_bready) begin
                write_response_valid <= 1'b0;
            end
        end
    end

    ifg_clock_gate u_write_address_gate (
        .clk         (clk_axil),
        .enable      (write_address_accept),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    always @(posedge write_address_clk) begin
        write_address <= s_axil_awaddr;
    end

    ifg_clock_gate u_write_data_gate (
        .clk         (clk_axil),
        .enable      (write_data_accept),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        write_data   <= s_axil_wdata[15:0];
        write_strobe <= s_axil_wstrb[1:0];
    end

    // WRITE DECODE
    // A write is committed one clk_axil edge after both channels are taken, with the reset first.
    wire write_enable;
    wire write_det_threshold;
    wire write_peak_threshold;
    wire write_floor_shift;
    wire write_window;
    wire write_guard;
    wire write_doppler_window;
    wire write_irq_enable;
    wire write_status;

    assign write_enable         = write_commit & ~axil_reset;
    assign write_det_threshold  = write_enable & (write_address == ADDRESS_DET_THRESHOLD);
    assign write_peak_threshold = write_enable & (write_address == ADDRESS_PEAK_THRESHOLD);
    assign write_floor_shift    = write_enable & (write_address == ADDRESS_FLOOR_SHIFT);
    assign write_window         = write_enable & (write_address == ADDRESS_WINDOW);
    assign write_guard          = write_enable & (write_address == ADDRESS_GUARD);
    assign write_doppler_window = write_enable & (write_address == ADDRESS_DOPPLER_WINDOW);
    assign write_irq_enable     = write_enable & (write_address == ADDRESS_IRQ_ENABLE);
    assign write_status         = write_enable & (write_address == ADDRESS_STATUS);

    // CONFIGURATION BYTES
    // One gate for each written byte, opened by the reset or a write with that byte's strobe.
    reg [7:0]  det_threshold_low;
    reg [7:0]  det_threshold_high;
    reg [7:0]  peak_threshold_low;
    reg [7:0]  peak_threshold_high;
    reg [7:0]  guard;
    reg [7:0]  doppler_window_low;
    reg [2:0]  doppler_window_high;
    wire [1:0] det_threshold_load;
    wire [1:0] peak_threshold_load;
    wire       guard_load;
    wire [1:0] doppler_window_load;
    wire [1:0] det_threshold_clk;
    wire [1:0] peak_threshold_clk;
    wire       guard_clk;
    wire [1:0] doppler_window_clk;

    assign det_threshold_load  = {2{axil_reset}} | ({2{write_det_threshold}} & write_strobe[1:0]);
    assign peak_threshold_load = {2{axil_reset}} | ({2{write_peak_threshold}} & write_strobe[1:0]);
    assign guard_load          = axil_reset | (write_guard & write_strobe[0]);
    assign doppler_window_load = {2{axil_reset}} | ({2{write_doppler_window}} & write_strobe[1:0]);

    ifg_clock_gate u_det_threshold_low_gate (
        .clk         (clk_axil),
        .enable      (det_threshold_load[0]),
        .test_enable (scan_en),
        .gated_clk   (det_threshold_clk[0])
    );

    ifg_clock_gate u_det_threshold_high_gate (
        .clk         (clk_axil),
        .enable      (det_threshold_load[1]),
        .test_enable (scan_en),
        .gated_clk   (det_threshold_clk[1])
    );

    ifg_clock_gate u_peak_threshold_low_gate (
        .clk         (clk_axil),
        .enable      (peak_threshold_load[0]),
        .test_enable (scan_en),
        .gated_clk   (peak_threshold_clk[0])
    );

    ifg_clock_gate u_peak_threshold_high_gate (
        .clk         (clk_axil),
        .enable      (peak_threshold_load[1]),
        .test_enable (scan_en),
        .gated_clk   (peak_threshold_clk[1])
    );

    ifg_clock_gate u_guard_gate (
        .clk         (clk_axil),
        .enable      (guard_load),
        .test_enable (scan_en),
        .gated_clk   (guard_clk)
    );

    ifg_clock_gate u_doppler_window_low_gate (
        .clk         (clk_axil),
        .enable      (doppler_window_load[0]),
        .test_enable (scan_en),
        .gated_clk   (doppler_window_clk[0])
    );

    ifg_clock_gate u_doppler_window_high_gate (
        .clk         (clk_axil),
        .enable      (doppler_window_load[1]),
        .test_enable (scan_en),
        .gated_clk   (doppler_window_clk[1])
    );

    always @(posedge det_threshold_clk[0]) begin
        if (axil_reset) begin
            det_threshold_low <= 8'h00;
        end else begin
            det_threshold_low <= write_data[7:0];
        end
    end

    always @(posedge det_threshold_clk[1]) begin
        if (axil_reset) begin
            det_threshold_high <= 8'h03;
        end else begin
            det_threshold_high <= write_data[15:8];
        end
    end

    always @(posedge peak_threshold_clk[0]) begin
        if (axil_reset) begin
            peak_threshold_low <= 8'h00;
        end else begin
            peak_threshold_low <= write_data[7:0];
        end
    end

    always @(posedge peak_threshold_clk[1]) begin
        if (axil_reset) begin
            peak_threshold_high <= 8'h08;
        end else begin
            peak_threshold_high <= write_data[15:8];
        end
    end

    always @(posedge guard_clk) begin
        if (axil_reset) begin
            guard <= 8'd16;
        end else begin
            guard <= write_data[7:0];
        end
    end

    always @(posedge doppler_window_clk[0]) begin
        if (axil_reset) begin
            doppler_window_low <= 8'd128;
        end else begin
            doppler_window_low <= write_data[7:0];
        end
    end

    always @(posedge doppler_window_clk[1]) begin
        if (axil_reset) begin
            doppler_window_high <= 3'd0;
        end else begin
            doppler_window_high <= write_data[10:8];
        end
    end

    // SMALL CONFIGURATION FIELDS
    reg [2:0] floor_shift;
    reg [4:0] window;
    reg [1:0] irq_enable;

    always @(posedge clk_axil) begin
        if (axil_reset) begin
            floor_shift <= 3'd3;
            window      <= 5'd9;
            irq_enable  <= 2'b00;
        end else begin
            if (write_floor_shift & write_strobe[0]) begin
                floor_shift <= write_data[2:0];
            end

            if (write_window & write_strobe[0]) begin
                window <= write_data[4:0];
            end

            if (write_irq_enable & write_strobe[0]) begin
                irq_enable <= write_data[1:0];
            end
        end
    end

    assign cfg_det_threshold  = {det_threshold_high, det_threshold_low};
    assign cfg_peak_threshold = {peak_threshold_high, peak_threshold_low};
    assign cfg_floor_shift    = floor_shift;
    assign cfg_window         = window;
    assign cfg_guard          = guard;
    assign cfg_doppler_window = {doppler_window_high, doppler_window_low};

    // STATUS COUNTERS
    // Counted on clk because a one-cycle event can fall between two clk_axil edges.
    reg [31:0] pixel_count;
    reg [31:0] drop_count;
    reg [31:0] fallback_count;
    reg [31:0] detection_count;
    wire       pixel_count_clk;
    wire       drop_count_clk;
    wire       fallback_count_clk;
    wire       detection_count_clk;

    ifg_clock_gate u_pixel_count_gate (
        .clk         (clk),
        .enable      (event_pixel | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pixel_count_clk)
    );

    ifg_clock_gate u_drop_count_gate (
        .clk         (clk),
        .enable      (event_drop | core_reset),
        .test_enable (scan_en),
        .gated_clk   (drop_count_clk)
    );

    ifg_clock_gate u_fallback_count_gate (
        .clk         (clk),
        .enable      (event_fallback | core_reset),
        .test_enable (scan_en),
        .gated_clk   (fallback_count_clk)
    );

    ifg_clock_gate u_detection_count_gate (
        .clk         (clk),
        .enable      (event_detection | core_reset),
        .test_enable (scan_en),
        .gated_clk   (detection_count_clk)
    );

    always @(posedge pixel_count_clk) begin
        if (core_reset) begin
            pixel_count <= 32'd0;
        end else begin
            pixel_count <= pixel_count + 32'd1;
        end
    end

    always @(posedge drop_count_clk) begin
        if (core_reset) begin
            drop_count <= 32'd0;
        end else begin
            drop_count <= drop_count + 32'd1;
        end
    end

    always @(posedge fallback_count_clk) begin
        if (core_reset) begin
            fallback_count <= 32'd0;
        end else begin
            fallback_count <= fallback_count + 32'd1;
        end
    end

    always @(posedge detection_count_clk) begin
        if (core_reset) begin
            detection_count <= 32'd0;
        end else begin
            detection_count <= detection_count + 32'd1;
        end
    end

    // STICKY STATUS
    // A clear acts on the clk edge that commits the write, the only one in the commit cycle with
    // axil_edge high. An event on that edge sets the bit again.
    reg        status_frame_error;
    reg        status_fallback;
    wire [1:0] status_clear;

    assign status_clear = {2{write_status & write_strobe[0] & axil_edge}} & write_data[1:0];

    always @(posedge clk) begin
        if (core_reset) begin
            status_frame_error <= 1'b0;
            status_fallback    <= 1'b0;
        end else begin
            status_frame_error <= event_drop | (status_frame_error & ~status_clear[0]);
            status_fallback    <= event_fallback | (status_fallback & ~status_clear[1]);
        end
    end

    // INTERRUPT
    reg irq_level;

    always @(posedge clk_axil) begin
        if (axil_reset) begin
            irq_level <= 1'b0;
        end else begin
            irq_level <= |({status_fallback, status_frame_error} & irq_enable);
        end
    end

    // Forced low with the slave's outputs, so irq is known while clk_axil is stopped in a joint reset.
    assign irq = irq_level & ~axil_port_hold;

    // READ CHANNEL
    // Read data is taken on the accepting edge, so counters and status give their value on that clk edge.
    reg        read_data_valid;
    reg [31:0] read_data;
    reg [31:0] read_value;
    wire       read_accept;
    wire       read_data_clk;

    assign s_axil_arready = ~read_data_valid & ~axil_port_hold;
    assign s_axil_rvalid  = read_data_valid & ~axil_port_hold;
    assign s_axil_rdata   = read_data;
    assign s_axil_rresp   = 2'b00;

    assign read_accept = s_axil_arvalid & s_axil_arready;

    always @(*) begin
        case (s_axil_araddr)
            ADDRESS_INFO:            read_value = {28'd0, INFO_PEAKS};
            ADDRESS_DET_THRESHOLD:   read_value = {16'd0, cfg_det_threshold};
            ADDRESS_PEAK_THRESHOLD:  read_value = {16'd0, cfg_peak_threshold};
            ADDRESS_FLOOR_SHIFT:     read_value = {29'd0, floor_shift};
            ADDRESS_WINDOW:          read_value = {27'd0, window};
            ADDRESS_GUARD:           read_value = {24'd0, guard};
            ADDRESS_DOPPLER_WINDOW:  read_value = {21'd0, cfg_doppler_window};
            ADDRESS_IRQ_ENABLE:      read_value = {30'd0, irq_enable};
            ADDRESS_STATUS:          read_value = {29'd0, sweep_busy, status_fallback, status_frame_error};
            ADDRESS_PIXEL_COUNT:     read_value = pixel_count;
            ADDRESS_DROP_COUNT:      read_value = drop_count;
            ADDRESS_FALLBACK_COUNT:  read_value = fallback_count;
            ADDRESS_DETECTION_COUNT: read_value = detection_count;
            default:                 read_value = 32'd0;
        endcase
    end

    always @(posedge clk_axil) begin
        if (axil_reset) begin
            read_data_valid <= 1'b0;
        end else if (read_accept) begin
            read_data_valid <= 1'b1;
        end else if (s_axil_rvalid & s_axil_rready) begin
            read_data_valid <= 1'b0;
        end
    end

    ifg_clock_gate u_read_data_gate (
        .clk         (clk_axil),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= read_value;
    end

endmodule
