// Spectral interference gate for 64 lidar channels.
module ifg #(
    parameter PEAKS = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [255:0] s_axis_tdata,
    input  wire [6:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [63:0]  det_data,
    output wire         det_valid,
    input  wire         det_ready,

    input  wire         s_axil_aresetn,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,
    output wire         axil_clk,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // CLOCKS AND RESETS
    wire core_reset;
    wire axil_reset_request;
    wire axil_reset;
    wire axil_port_hold;
    wire axil_edge;
    wire clk_axil;

    // CONFIGURATION AND STATUS
    wire [15:0] cfg_det_threshold;
    wire [15:0] cfg_peak_threshold;
    wire [2:0]  cfg_floor_shift;
    wire [4:0]  cfg_window;
    wire [7:0]  cfg_guard;
    wire [10:0] cfg_doppler_window;
    wire        event_pixel;
    wire        event_drop;
    wire        event_fallback;
    wire        event_detection;
    wire        sweep_active;
    wire [7:0]  sweep_address;

    // PIXEL CONTEXT, FRONT END TO BACK END
    // Each band is {valid, hi[10:0], lo[10:0]}, already widened by the guard and clamped.
    wire        context_valid;
    wire        context_ready;
    wire        context_bank;
    wire [5:0]  context_channel;
    wire [15:0] context_peak_threshold;
    wire [10:0] context_doppler_window;
    wire [22:0] context_up_track_band;
    wire [22:0] context_up_plateau_band;
    wire [22:0] context_down_track_band;
    wire [22:0] context_down_plateau_band;

    // SPECTRUM BANK READ PORT
    // Read data follows its request by exactly two cycles.
    wire         bank_read_enable;
    wire         bank_read_select;
    wire [7:0]   bank_read_address;
    wire [255:0] bank_read_data;
    wire         bank_release;
    wire         bank_release_select;

    assign scan_out = 8'd0;

    ifg_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .reset       (core_reset)
    );

    ifg_reset_sync u_axil_reset_sync (
        .clk         (clk),
        .reset_pin_n (s_axil_aresetn),
        .reset       (axil_reset_request)
    );

    ifg_clock_divider u_clock_divider (
        .clk                (clk),
        .core_reset         (core_reset),
        .axil_reset_request (axil_reset_request),
        .scan_en            (scan_en),
        .clk_axil           (clk_axil),
        .axil_clk           (axil_clk),
        .axil_reset         (axil_reset),
        .axil_port_hold     (axil_port_hold),
        .axil_edge          (axil_edge)
    );

    ifg_axil_regs #(
        .PEAKS (PEAKS)
    ) u_axil_regs (
        .clk                (clk),
        .clk_axil           (clk_axil),
        .core_reset         (core_reset),
        .axil_reset         (axil_reset),
        .axil_port_hold     (axil_port_hold),
        .axil_edge          (axil_edge),
        .scan_en            (scan_en),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .irq                (irq),
        .cfg_det_threshold  (cfg_det_threshold),
        .cfg_peak_threshold (cfg_peak_threshold),
        .cfg_floor_shift    (cfg_floor_shift),
        .cfg_window         (cfg_window),
        .cfg_guard          (cfg_guard),
        .cfg_doppler_window (cfg_doppler_window),
        .event_pixel        (event_pixel),
        .event_drop         (event_drop),
        .event_fallback     (event_fallback),
        .event_detection    (event_detection),
        .sweep_busy         (sweep_active)
    );

    // FRONT END
    wire         stream_valid;
    wire         stream_drop;
    wire [7:0]   stream_number;
    wire [255:0] stream_data;
    wire [5:0]   pixel_channel;
    wire [15:0]  pixel_det_threshold;
    wire [15:0]  pixel_peak_threshold;
    wire [2:0]   pixel_floor_shift;
    wire [4:0]   pixel_window;
    wire [7:0]   pixel_guard;
    wire [10:0]  pixel_doppler_window;
    wire         bank_available;
    wire [15:0]  subband_floor;
    wire         pixel_seeding;
    wire [63:0]  subband_plateau;
    wire         chirp_valid;
    wire         chirp_down;
    wire         chirp_any;
    wire         chirp_wide;
    wire [10:0]  chirp_start;
    wire [10:0]  chirp_end;
    wire         learning_valid;
    wire         learning_up;
    wire         learning_down;
    wire         context_load;
    wire [22:0]  up_track_band;
    wire [22:0]  up_plateau_band;
    wire [22:0]  down_track_band;
    wire [22:0]  down_plateau_band;

    ifg_stream_in u_stream_in (
        .clk                  (clk),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .cfg_det_threshold    (cfg_det_threshold),
        .cfg_peak_threshold   (cfg_peak_threshold),
        .cfg_floor_shift      (cfg_floor_shift),
        .cfg_window           (cfg_window),
        .cfg_guard            (cfg_guard),
        .cfg_doppler_window   (cfg_doppler_window),
        .bank_available       (bank_available),
        .beat_valid           (stream_valid),
        .beat_drop            (stream_drop),
        .beat_number          (stream_number),
        .beat_data            (stream_data),
        .pixel_channel        (pixel_channel),
        .pixel_det_threshold  (pixel_det_threshold),
        .pixel_peak_threshold (pixel_peak_threshold),
        .pixel_floor_shift    (pixel_floor_shift),
        .pixel_window         (pixel_window),
        .pixel_guard          (pixel_guard),
        .pixel_doppler_window (pixel_doppler_window),
        .sweep_active         (sweep_active),
        .sweep_address        (sweep_address),
        .event_drop           (event_drop)
    );

    ifg_noise_floor u_noise_floor (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .beat_valid          (stream_valid),
        .beat_number         (stream_number),
        .beat_data           (stream_data),
        .pixel_channel       (pixel_channel),
        .pixel_floor_shift   (pixel_floor_shift),
        .subband_plateau     (subband_plateau),
        .learning_valid      (learning_valid),
        .learning_up         (learning_up),
        .learning_down       (learning_down),
        .subband_floor       (subband_floor),
        .pixel_seeding       (pixel_seeding)
    );

    ifg_chirp_detector u_chirp_detector (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .beat_valid          (stream_valid),
        .beat_drop           (stream_drop),
        .beat_number         (stream_number),
        .beat_data           (stream_data),
        .subband_floor       (subband_floor),
        .pixel_det_threshold (pixel_det_threshold),
        .pixel_seeding       (pixel_seeding),
        .pixel_window        (pixel_window),
        .subband_plateau     (subband_plateau),
        .chirp_valid         (chirp_valid),
        .chirp_down          (chirp_down),
        .chirp_any           (chirp_any),
        .chirp_wide          (chirp_wide),
        .chirp_start         (chirp_start),
        .chirp_end           (chirp_end)
    );

    ifg_track_update u_track_update (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .beat_valid        (stream_valid),
        .beat_number       (stream_number),
        .pixel_channel     (pixel_channel),
        .pixel_guard       (pixel_guard),
        .sweep_active      (sweep_active),
        .sweep_address     (sweep_address),
        .chirp_valid       (chirp_valid),
        .chirp_down        (chirp_down),
        .chirp_any         (chirp_any),
        .chirp_wide        (chirp_wide),
        .chirp_start       (chirp_start),
        .chirp_end         (chirp_end),
        .learning_valid    (learning_valid),
        .learning_up       (learning_up),
        .learning_down     (learning_down),
        .context_load      (context_load),
        .up_track_band     (up_track_band),
        .up_plateau_band   (up_plateau_band),
        .down_track_band   (down_track_band),
        .down_plateau_band (down_plateau_band),
        .event_pixel       (event_pixel)
    );

    ifg_spectrum_buffer u_spectrum_buffer (
        .clk                       (clk),
        .core_reset                (core_reset),
        .scan_en                   (scan_en),
        .beat_valid                (stream_valid),
        .beat_drop                 (stream_drop),
        .beat_number               (stream_number),
        .beat_data                 (stream_data),
        .bank_available            (bank_available),
        .context_load              (context_load),
        .pixel_channel             (pixel_channel),
        .pixel_peak_threshold      (pixel_peak_threshold),
        .pixel_doppler_window      (pixel_doppler_window),
        .up_track_band             (up_track_band),
        .up_plateau_band           (up_plateau_band),
        .down_track_band           (down_track_band),
        .down_plateau_band         (down_plateau_band),
        .context_valid             (context_valid),
        .context_ready             (context_ready),
        .context_bank              (context_bank),
        .context_channel           (context_channel),
        .context_peak_threshold    (context_peak_threshold),
        .context_doppler_window    (context_doppler_window),
        .context_up_track_band     (context_up_track_band),
        .context_up_plateau_band   (context_up_plateau_band),
        .context_down_track_band   (context_down_track_band),
        .context_down_plateau_band (context_down_plateau_band),
        .bank_read_enable          (bank_read_enable),
        .bank_read_select          (bank_read_select),
        .bank_read_address         (bank_read_address),
        .bank_read_data            (bank_read_data),
        .bank_release              (bank_release),
        .bank_release_select       (bank_release_select)
    );

    // BACK END
    wire         fifo_room;
    wire         pixel_done;
    wire         pass_start;
    wire [5:0]   pass_channel;
    wire [10:0]  pass_doppler_window;
    wire         mask_over_half;
    wire         peak_valid;
    wire [7:0]   peak_beat;
    wire [255:0] peak_values;
    wire         lists_valid;
    wire [PEAKS-1:0]    up_valid;
    wire [PEAKS*11-1:0] up_bins;
    wire [PEAKS*16-1:0] up_values;
    wire [PEAKS-1:0]    down_valid;
    wire [PEAKS*11-1:0] down_bins;
    wire [PEAKS*16-1:0] down_values;
    wire         word_valid;
    wire [48:0]  word_data;

    ifg_peak_mask u_peak_mask (
        .clk                       (clk),
        .core_reset                (core_reset),
        .scan_en                   (scan_en),
        .sweep_active              (sweep_active),
        .context_valid             (context_valid),
        .context_ready             (context_ready),
        .context_bank              (context_bank),
        .context_channel           (context_channel),
        .context_peak_threshold    (context_peak_threshold),
        .context_doppler_window    (context_doppler_window),
        .context_up_track_band     (context_up_track_band),
        .context_up_plateau_band   (context_up_plateau_band),
        .context_down_track_band   (context_down_track_band),
        .context_down_plateau_band (context_down_plateau_band),
        .bank_read_enable          (bank_read_enable),
        .bank_read_select          (bank_read_select),
        .bank_read_address         (bank_read_address),
        .bank_read_data            (bank_read_data),
        .bank_release              (bank_release),
        .bank_release_select       (bank_release_select),
        .fifo_room                 (fifo_room),
        .pixel_done                (pixel_done),
        .pass_start                (pass_start),
        .pass_channel              (pass_channel),
        .pass_doppler_window       (pass_doppler_window),
        .mask_over_half            (mask_over_half),
        .peak_valid                (peak_valid),
        .peak_beat                 (peak_beat),
        .peak_values               (peak_values)
    );

    ifg_rank_network #(
        .PEAKS (PEAKS)
    ) u_rank_network (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .peak_valid  (peak_valid),
        .peak_beat   (peak_beat),
        .peak_values (peak_values),
        .lists_valid (lists_valid),
        .up_valid    (up_valid),
        .up_bins     (up_bins),
        .up_values   (up_values),
        .down_valid  (down_valid),
        .down_bins   (down_bins),
        .down_values (down_values)
    );

    ifg_pair_select #(
        .PEAKS (PEAKS)
    ) u_pair_select (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .pass_start          (pass_start),
        .pass_channel        (pass_channel),
        .pass_doppler_window (pass_doppler_window),
        .mask_over_half      (mask_over_half),
        .lists_valid         (lists_valid),
        .up_valid            (up_valid),
        .up_bins             (up_bins),
        .up_values           (up_values),
        .down_valid          (down_valid),
        .down_bins           (down_bins),
        .down_values         (down_values),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .pixel_done          (pixel_done),
        .event_fallback      (event_fallback)
    );

    ifg_detection_out #(
        .PEAKS (PEAKS)
    ) u_detection_out (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .fifo_room       (fifo_room),
        .det_data        (det_data),
        .det_valid       (det_valid),
        .det_ready       (det_ready),
        .event_detection (event_detection)
    );

endmodule
