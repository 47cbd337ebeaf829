// Noise floor memory, detection limit of each sub-band and the floor update of a finished pixel.
module ifg_noise_floor (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [7:0]   beat_number,
    input  wire [255:0] beat_data,
    input  wire [5:0]   pixel_channel,
    input  wire [2:0]   pixel_floor_shift,

    input  wire [63:0]  subband_plateau,
    input  wire         learning_valid,     // both learning bits of a finished pixel are known
    input  wire         learning_up,
    input  wire         learning_down,

    output reg  [15:0]  subband_floor,      // floor of the beat three cycles behind beat_data
    output reg          pixel_seeding
);

    reg  [63:0]  seeded;
    reg          update_active;
    reg  [3:0]   update_phase;
    reg          update_access;
    reg          update_write;
    reg  [1:0]   update_group;
    reg          merge_enable;
    reg  [255:0] update_word;
    wire [255:0] floor_word;

    // FLOOR MEMORY PORT
    // Group words are read as the stream reaches them. After a finished pixel every group is read
    // again, merged with the staged floors into a register, and written back from it.
    wire stream_read = beat_valid & (beat_number[5:0] == 6'd0);

    ifg_sram_floor u_floor (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (stream_read | update_access),
        .write_enable (update_write),
        .address      ({pixel_channel, update_access ? update_group : beat_number[7:6]}),
        .write_data   (update_word),
        .read_data    (floor_word)
    );

    // SEEDED BITS
    wire seeded_load = update_active & (update_phase == 4'd9);
    wire seeded_clock;

    ifg_clock_gate u_seeded_gate (
        .clk         (clk),
        .enable      (core_reset | seeded_load),
        .test_enable (scan_en),
        .gated_clk   (seeded_clock)
    );

    always @(posedge seeded_clock) begin
        if (core_reset) begin
            seeded <= 64'd0;
        end else if (seeded_load) begin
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
    reg        stage4_valid;
    reg  [7:0] stage1_number;
    reg  [7:0] stage2_number;
    reg  [7:0] stage3_number;
    reg  [7:0] stage4_number;

    always @(posedge clk) begin
        if (core_reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    always @(posedge clk) begin
        stage1_number <= beat_number;
        stage2_number <= stage1_number;
        stage3_number <= stage2_number;
        stage4_number <= stage3_number;
    end

    // FLOOR OF THE BEAT
    reg  [15:0] stage2_subband;
    reg  [15:0] floor_selected;
    integer     select_index;

    always @(posedge clk) begin
        stage2_subband <= 16'd1 << stage1_number[5:2];
    end

    always @(*) begin
        floor_selected = 16'd0;
        for (select_index = 0; select_index < 16; select_index = select_index + 1) begin
            floor_selected = floor_selected | ({16{stage2_subband[select_index]}} & floor_word[16*select_index +: 16]);
        end
    end

    always @(posedge clk) begin
        if (stage2_valid) begin
            subband_floor <= floor_selected;
        end
    end

    // The sums end a cycle after the floor, so the difference takes the floor a cycle later too.
    reg  [15:0] stage3_floor;

    always @(posedge clk) begin
        if (stage3_valid) begin
            stage3_floor <= subband_floor;
        end
    end

    // SUB-BAND SUMS
    // A four-way add of the beat's bins did not fit 800 ps behind the input registers' gated clock,
    // so the bins are added in pairs first and the sums end one stage later than the floor.
    reg  [16:0] stage1_pair [0:7];
    reg  [17:0] stage2_partial [0:3];
    reg  [19:0] stage3_sum;
    reg  [21:0] stage4_sum;
    integer pair;
    integer quarter;

    always @(posedge clk) begin
        for (pair = 0; pair < 8; pair = pair + 1) begin
            stage1_pair[pair] <= {1'b0, beat_data[32*pair +: 16]} + {1'b0, beat_data[32*pair + 16 +: 16]};
        end
    end

    always @(posedge clk) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            stage2_partial[quarter] <= {1'b0, stage1_pair[2*quarter]} + {1'b0, stage1_pair[2*quarter + 1]};
        end
    end

    always @(posedge clk) begin
        stage3_sum <= {2'b00, stage2_partial[0]} + {2'b00, stage2_partial[1]}
                    + {2'b00, stage2_partial[2]} + {2'b00, stage2_partial[3]};
    end

    always @(posedge clk) begin
        if (stage3_valid) begin
            stage4_sum <= ((stage3_number[1:0] == 2'd0) ? 22'd0 : stage4_sum) + {2'b00, stage3_sum};
        end
    end

    // DIFFERENCE
    // The candidate of each sub-band is staged and only reaches the memory if the pixel finishes. A
    // seeding pixel takes the floor operand as 0 and a shift of 0, so the candidate is the mean and the
    // unknown floor of a channel that was never written stays out of the arithmetic.
    wire        subband_done = stage4_valid & (stage4_number[1:0] == 2'd3);
    wire [15:0] mean = stage4_sum[21:6];
    wire [15:0] known_floor = stage3_floor & {16{~pixel_seeding}};
    reg         difference_valid;
    reg  [5:0]  difference_index;
    reg  [16:0] difference;
    reg  [15:0] difference_floor;
    reg  [2:0]  difference_shift;

    always @(posedge clk) begin
        if (core_reset) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= subband_done;
        end
    end

    wire difference_clock;

    ifg_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (subband_done),
        .test_enable (scan_en),
        .gated_clk   (difference_clock)
    );

    always @(posedge difference_clock) begin
        difference_index <= stage4_number[7:2];
        difference <= {1'b0, mean} - {1'b0, known_floor};
        difference_floor <= known_floor;
        difference_shift <= pixel_seeding ? 3'd0 : pixel_floor_shift;
    end

    // UPDATE CANDIDATE
    reg         candidate_valid;
    reg  [5:0]  candidate_index;
    reg  [16:0] candidate_step;
    reg  [15:0] candidate_floor;

    always @(posedge clk) begin
        if (core_reset) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= difference_valid;
        end
    end

    always @(posedge clk) begin
        if (difference_valid) begin
            candidate_index <= difference_index;
            candidate_step <= $signed(difference) >>> difference_shift;
            candidate_floor <= difference_floor;
        end
    end

    wire signed [17:0] moved = $signed({2'b00, candidate_floor}) + $signed({candidate_step[16], candidate_step});
    wire [15:0] moved_clamped = moved[17] ? 16'h0000 : (moved[16] ? 16'hFFFF : moved[15:0]);

    // The new floor is registered once before it fans out to the 64 staging registers.
    reg         staging_valid;
    reg  [5:0]  staging_index;
    reg  [15:0] staging_floor;

    always @(posedge clk) begin
        if (core_reset) begin
            staging_valid <= 1'b0;
        end else begin
            staging_valid <= candidate_valid;
        end
    end

    wire staging_clock;

    ifg_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (candidate_valid),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
    );

    always @(posedge staging_clock) begin
        staging_index <= candidate_index;
        staging_floor <= moved_clamped;
    end

    wire [1023:0] staged_floor;

    genvar subband;
    generate
        for (subband = 0; subband < 64; subband = subband + 1) begin : g_stage
            localparam [5:0] INDEX = subband;
            wire       stage_clock;
            reg [15:0] value;

            ifg_clock_gate u_gate (
                .clk         (clk),
                .enable      (staging_valid & (staging_index == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (stage_clock)
            );

            always @(posedge stage_clock) begin
                value <= staging_floor;
            end

            assign staged_floor[16*subband +: 16] = value;
        end
    endgenerate

    // WRITE-BACK SEQUENCE
    reg          next_active;
    reg  [3:0]   next_phase;

    always @(*) begin
        next_active = update_active;
        next_phase = update_phase;
        if (learning_valid) begin
            next_active = 1'b1;
            next_phase = 4'd0;
        end else if (update_active) begin
            next_phase = update_phase + 4'd1;
            if (update_phase == 4'd9) begin
                next_active = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            update_active <= 1'b0;
            update_phase <= 4'd0;
        end else begin
            update_active <= next_active;
            update_phase <= next_phase;
        end
    end

    // Read data follows its request by two cycles, so each pair of groups is read, merged and written
    // in five cycles.
    always @(*) begin
        update_access = 1'b0;
        update_write = 1'b0;
        update_group = 2'd0;
        merge_enable = 1'b0;
        if (update_active) begin
            case (update_phase)
                4'd0: begin
                    update_access = 1'b1;
                end
                4'd1: begin
                    update_access = 1'b1;
                    update_group = 2'd1;
                end
                4'd2: begin
                    merge_enable = 1'b1;
                end
                4'd3: begin
                    update_access = 1'b1;
                    update_write = 1'b1;
                    merge_enable = 1'b1;
                end
                4'd4: begin
                    update_access = 1'b1;
                    update_write = 1'b1;
                    update_group = 2'd1;
                end
                4'd5: begin
                    update_access = 1'b1;
                    update_group = 2'd2;
                end
                4'd6: begin
                    update_access = 1'b1;
                    update_group = 2'd3;
                end
                4'd7: begin
                    merge_enable = 1'b1;
                end
                4'd8: begin
                    update_access = 1'b1;
                    update_write = 1'b1;
                    update_group = 2'd2;
                    merge_enable = 1'b1;
                end
                4'd9: begin
                    update_access = 1'b1;
                    update_write = 1'b1;
                    update_group = 2'd3;
                end
                default: begin
                    update_access = 1'b0;
                end
            endcase
        end
    end

    // MERGE GROUP
    // The group selects every lane of the merge, so it is decoded from the next phase and registered
    // once for each lane instead of fanning out from the phase decode.
    reg  [1:0]   next_merge_group;

    always @(*) begin
        next_merge_group = 2'd0;
        if (next_active) begin
            case (next_phase)
                4'd3: next_merge_group = 2'd1;
                4'd7: next_merge_group = 2'd2;
                4'd8: next_merge_group = 2'd3;
                default: next_merge_group = 2'd0;
            endcase
        end
    end

    // MERGE
    // A flagged sub-band writes back the floor that was just read.
    wire [255:0] merged_word;
    wire         merge_clock;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_merge
            reg  [1:0]  merge_group;
            wire [15:0] staged_lane;
            wire        learning_group;
            wire        flagged;

            // Synthesis would merge the identical copies into one, so the registers are kept.
            (* keep *)
            always @(posedge clk) begin
                if (core_reset) begin
                    merge_group <= 2'd0;
                end else begin
                    merge_group <= next_merge_group;
                end
            end

            assign staged_lane = staged_floor[256*merge_group + 16*lane +: 16];
            assign learning_group = merge_group[1] ? learning_down : learning_up;
            assign flagged = subband_plateau[16*merge_group + lane] & ~learning_group;
            assign merged_word[16*lane +: 16] = flagged ? floor_word[16*lane +: 16] : staged_lane;
        end
    endgenerate

    ifg_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clock)
    );

    always @(posedge merge_clock) begin
        update_word <= merged_word;
    end

endmodule
