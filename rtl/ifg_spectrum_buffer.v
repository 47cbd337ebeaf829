// Two spectrum banks with their ownership and the pixel context of each bank.
module ifg_spectrum_buffer (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_drop,
    input  wire [7:0]   beat_number,
    input  wire [255:0] beat_data,
    output wire         bank_available,

    input  wire         context_load,
    input  wire [5:0]   pixel_channel,
    input  wire [15:0]  pixel_peak_threshold,
    input  wire [10:0]  pixel_doppler_window,
    input  wire [22:0]  up_track_band,
    input  wire [22:0]  up_plateau_band,
    input  wire [22:0]  down_track_band,
    input  wire [22:0]  down_plateau_band,

    output wire         context_valid,
    input  wire         context_ready,
    output wire         context_bank,
    output wire [5:0]   context_channel,
    output wire [15:0]  context_peak_threshold,
    output wire [10:0]  context_doppler_window,
    output wire [22:0]  context_up_track_band,
    output wire [22:0]  context_up_plateau_band,
    output wire [22:0]  context_down_track_band,
    output wire [22:0]  context_down_plateau_band,

    input  wire         bank_read_enable,
    input  wire         bank_read_select,
    input  wire [7:0]   bank_read_address,
    output wire [255:0] bank_read_data,
    input  wire         bank_release,
    input  wire         bank_release_select
);

    localparam CONTEXT_WIDTH = 6 + 16 + 11 + 4 * 23;

    reg [1:0] busy;
    reg       streaming;
    reg       stream_bank;
    reg [1:0] pending;
    reg       older;

    // BANK OWNERSHIP
    wire pixel_start = beat_valid & (beat_number == 8'd0);
    wire start_bank = busy[0];
    wire write_bank = pixel_start ? start_bank : stream_bank;
    wire drop_release = beat_drop & streaming;
    wire [1:0] allocate = {pixel_start & start_bank, pixel_start & ~start_bank};
    wire [1:0] release_hit = {(bank_release & bank_release_select) | (drop_release & stream_bank),
                              (bank_release & ~bank_release_select) | (drop_release & ~stream_bank)};

    assign bank_available = ~busy[0] | ~busy[1] | bank_release;

    always @(posedge clk) begin
        if (core_reset) begin
            busy <= 2'b00;
            streaming <= 1'b0;
        end else begin
            if (pixel_start) begin
                streaming <= 1'b1;
            end else if (drop_release | (beat_valid & (beat_number == 8'd255))) begin
                streaming <= 1'b0;
            end
            busy <= (busy & ~release_hit) | allocate;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            stream_bank <= 1'b0;
        end else if (pixel_start) begin
            stream_bank <= start_bank;
        end
    end

    // BANK MEMORIES
    wire [1:0]   bank_write;
    wire [1:0]   bank_read;
    wire [255:0] bank0_data;
    wire [255:0] bank1_data;
    reg          select_delay1;
    reg          select_delay2;

    assign bank_write[0] = beat_valid & ~write_bank;
    assign bank_write[1] = beat_valid & write_bank;
    assign bank_read[0] = bank_read_enable & ~bank_read_select & ~bank_write[0];
    assign bank_read[1] = bank_read_enable & bank_read_select & ~bank_write[1];

    ifg_sram_spectrum u_bank0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_write[0] | bank_read[0]),
        .write_enable (bank_write[0]),
        .address      (bank_write[0] ? beat_number : bank_read_address),
        .write_data   (beat_data),
        .read_data    (bank0_data)
    );

    ifg_sram_spectrum u_bank1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_write[1] | bank_read[1]),
        .write_enable (bank_write[1]),
        .address      (bank_write[1] ? beat_number : bank_read_address),
        .write_data   (beat_data),
        .read_data    (bank1_data)
    );

    always @(posedge clk) begin
        select_delay1 <= bank_read_select;
        select_delay2 <= select_delay1;
    end

    assign bank_read_data = select_delay2 ? bank1_data : bank0_data;

    // CONTEXT OF EACH BANK
    wire [CONTEXT_WIDTH-1:0] context_in = {pixel_channel, pixel_peak_threshold, pixel_doppler_window,
                                           up_track_band, up_plateau_band, down_track_band, down_plateau_band};
    wire                     context0_clock;
    wire                     context1_clock;
    reg  [CONTEXT_WIDTH-1:0] context0;
    reg  [CONTEXT_WIDTH-1:0] context1;

    ifg_clock_gate u_context0_gate (
        .clk         (clk),
        .enable      (context_load & ~stream_bank),
        .test_enable (scan_en),
        .gated_clk   (context0_clock)
    );

    ifg_clock_gate u_context1_gate (
        .clk         (clk),
        .enable      (context_load & stream_bank),
        .test_enable (scan_en),
        .gated_clk   (context1_clock)
    );

    always @(posedge context0_clock) begin
        context0 <= context_in;
    end

    always @(posedge context1_clock) begin
        context1 <= context_in;
    end

    // CONTEXT ORDER
    // With both contexts pending the older one is presented.
    wire present = (pending[0] & pending[1]) ? older : pending[1];
    wire take = context_ready & context_valid;
    wire [1:0] taken = {take & present, take & ~present};

    assign context_valid = pending[0] | pending[1];
    assign context_bank = present;

    always @(posedge clk) begin
        if (core_reset) begin
            pending <= 2'b00;
            older <= 1'b0;
        end else begin
            pending <= (pending & ~taken) | {context_load & stream_bank, context_load & ~stream_bank};
            if (context_load) begin
                if (stream_bank) begin
                    older <= (pending[0] & ~taken[0]) ? 1'b0 : 1'b1;
                end else begin
                    older <= (pending[1] & ~taken[1]) ? 1'b1 : 1'b0;
                end
            end
        end
    end

    wire [CONTEXT_WIDTH-1:0] context_out = present ? context1 : context0;

    assign context_channel = context_out[CONTEXT_WIDTH-1 -: 6];
    assign context_peak_threshold = context_out[CONTEXT_WIDTH-7 -: 16];
    assign context_doppler_window = context_out[CONTEXT_WIDTH-23 -: 11];
    assign context_up_track_band = context_out[91:69];
    assign context_up_plateau_band = context_out[68:46];
    assign context_down_track_band = context_out[45:23];
    assign context_down_plateau_band = context_out[22:0];

endmodule
