// Noise floor memory, detection limit of each sub-band and the floor update of a finished pixel.
module ifg_noise_floor (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [7:0]   beat_number,
    input  wire [255:0] beat_data,
    input  wire [5:0]   pixel_channel,
    input  wire [15:0]  pixel_det_threshold,
    input  wire [2:0]   pixel_floor_shift,

    input  wire [63:0]  subband_plateau,
    input  wire         learning_valid,     // both learning bits of a finished pixel are known
    input  wire         learning_up,
    input  wire         learning_down,

    output reg  [15:0]  floor_limit,        // limit of the beat three cycles behind beat_data
    output reg          pixel_seeding
);

    reg  [63:0]  seeded;
    reg          update_active;
    reg  [2:0]   update_phase;
    wire [255:0] floor_word;
    wire [255:0] update_word;

    // FLOOR MEMORY PORT
    // Group words are read as the stream reaches them. After a finished pixel every group is read
    // again and written back, in the order read 0, read 1, write 0, write 1, then groups 2 and 3.
    wire       stream_read = beat_valid & (beat_number[5:0] == 6'd0);
    wire [1:0] update_group = {update_phase[2], update_phase[0]};
    wire       update_write = update_active & update_phase[1];

    ifg_sram_floor u_floor (
        .clk          (clk),
        .enable       (stream_read | update_active),
        .write_enable (update_write),
        .address      ({pixel_channel, update_active ? update_group : beat_number[7:6]}),
        .write_data   (update_word),
        .read_data    (floor_word)
    );

    // SEEDED BITS
    always @(posedge clk) begin
        if (core_reset) begin
            seeded <= 64'd0;
        end else if (update_active & (update_phase == 3'd7)) begin
            seeded[pixel_channel] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (beat_valid & (beat_number == 8'd0)) begin
            pixel_seeding <= ~seeded[pixel_channel];
        end
    end

    // BEAT PIPELINE
    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg  [7:0] stage1_number;
    reg  [7:0] stage2_number;
    reg  [7:0] stage3_number;

    always @(posedge clk) begin
        if (core_reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage1_number <= beat_number;
        stage2_number <= stage1_number;
        stage3_number <= stage2_number;
    end

    // LIMIT
    wire [15:0] floor_selected = floor_word[16*stage2_number[5:2] +: 16];
    wire [16:0] limit_sum = {1'b0, floor_selected} + {1'b0, pixel_det_threshold};
    reg  [15:0] stage3_floor;

    always @(posedge clk) begin
        if (stage2_valid) begin
            floor_limit <= limit_sum[16] ? 16'hFFFF : limit_sum[15:0];
            stage3_floor <= floor_selected;
        end
    end

    // SUB-BAND SUMS
    reg  [17:0] stage1_partial [0:3];
    reg  [19:0] stage2_sum;
    reg  [21:0] stage3_sum;
    integer quarter;

    always @(posedge clk) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            stage1_partial[quarter] <= {2'b00, beat_data[64*quarter +: 16]}
                                     + {2'b00, beat_data[64*quarter + 16 +: 16]}
                                     + {2'b00, beat_data[64*quarter + 32 +: 16]}
                                     + {2'b00, beat_data[64*quarter + 48 +: 16]};
        end
    end

    always @(posedge clk) begin
        stage2_sum <= {2'b00, stage1_partial[0]} + {2'b00, stage1_partial[1]}
                    + {2'b00, stage1_partial[2]} + {2'b00, stage1_partial[3]};
    end

    always @(posedge clk) begin
        if (stage2_valid) begin
            stage3_sum <= ((stage2_number[1:0] == 2'd0) ? 22'd0 : stage3_sum) + {2'b00, stage2_sum};
        end
    end

    // UPDATE CANDIDATE
    // The candidate of each sub-band is staged and only reaches the memory if the pixel finishes.
    wire [15:0] mean = stage3_sum[21:6];
    reg         candidate_valid;
    reg  [5:0]  candidate_index;
    reg  [16:0] candidate_difference;
    reg  [15:0] candidate_mean;
    reg  [15:0] candidate_floor;

    always @(posedge clk) begin
        if (core_reset) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= stage3_valid & (stage3_number[1:0] == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (stage3_valid) begin
            candidate_index <= stage3_number[7:2];
            candidate_difference <= {1'b0, mean} - {1'b0, stage3_floor};
            candidate_mean <= mean;
            candidate_floor <= stage3_floor;
        end
    end

    wire signed [16:0] step = $signed(candidate_difference) >>> pixel_floor_shift;
    wire signed [17:0] moved = $signed({2'b00, candidate_floor}) + step;
    wire [15:0] moved_clamped = moved[17] ? 16'h0000 : (moved[16] ? 16'hFFFF : moved[15:0]);
    wire [15:0] candidate = pixel_seeding ? candidate_mean : moved_clamped;

    wire [1023:0] staged_floor;

    genvar subband;
    generate
        for (subband = 0; subband < 64; subband = subband + 1) begin : g_stage
            localparam [5:0] INDEX = subband;
            wire       stage_clock;
            reg [15:0] value;

            ifg_clock_gate u_gate (
                .clk         (clk),
                .enable      (candidate_valid & (candidate_index == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (stage_clock)
            );

            always @(posedge stage_clock) begin
                value <= candidate;
            end

            assign staged_floor[16*subband +: 16] = value;
        end
    endgenerate

    // WRITE-BACK SEQUENCE
    always @(posedge clk) begin
        if (core_reset) begin
            update_active <= 1'b0;
            update_phase <= 3'd0;
        end else if (learning_valid) begin
            update_active <= 1'b1;
            update_phase <= 3'd0;
        end else if (update_active) begin
            update_phase <= update_phase + 3'd1;
            if (update_phase == 3'd7) begin
                update_active <= 1'b0;
            end
        end
    end

    // A flagged sub-band writes back the floor that was just read.
    wire         learning_group = update_group[1] ? learning_down : learning_up;
    wire [255:0] staged_group = staged_floor[256*update_group +: 256];
    wire [15:0]  flagged = subband_plateau[16*update_group +: 16] & ~{16{learning_group}};

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_merge
            assign update_word[16*lane +: 16] = flagged[lane] ? floor_word[16*lane +: 16] : staged_group[16*lane +: 16];
        end
    endgenerate

endmodule
