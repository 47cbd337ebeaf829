// Detection FIFO and the output skid buffer at the det_ pins.
module ifg_detection_out #(
    parameter PEAKS = 6
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        word_valid,
    input  wire [48:0] word_data,
    output reg         fifo_room,

    output wire [63:0] det_data,
    output reg         det_valid,
    input  wire        det_ready,
    output reg         event_detection
);

    localparam [4:0]   DEPTH       = 5'd16;
    localparam integer WORDS       = (PEAKS > 4) ? PEAKS : 4;
    localparam [4:0]   PIXEL_WORDS = WORDS[4:0];

    // FIFO STORAGE
    reg  [3:0]         write_pointer;
    reg  [15:0]        read_select;       // one-hot head entry
    reg  [4:0]         fill;
    wire [16*49-1:0]   entries;
    wire               push;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage
            wire       entry_clk;
            reg [48:0] entry_word;

            ifg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= word_data;
            end

            assign entries[entry*49 +: 49] = entry_word;
        end
    endgenerate

    // FIFO CONTROL
    // A mask pass starts only while fifo_room shows space for a whole pixel, so a push never meets a
    // full FIFO. A word that finds the FIFO empty and the skid register free bypasses the FIFO.
    reg        skid_valid;
    wire       fifo_ready = (fill != 5'd0);
    wire       take       = (fifo_ready | word_valid) & ~skid_valid;
    wire       fifo_pop   = take & fifo_ready;
    wire [4:0] fill_next  = fill + {4'd0, push} - {4'd0, fifo_pop};

    assign push = word_valid & (fifo_ready | skid_valid);

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 4'd0;
            fill          <= 5'd0;
            fifo_room     <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, push};
            fill          <= fill_next;
            fifo_room     <= fill_next <= DEPTH - PIXEL_WORDS;
        end
    end

    wire read_select_clk;

    ifg_clock_gate u_read_select_gate (
        .clk         (clk),
        .enable      (fifo_pop | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_select_clk)
    );

    always @(posedge read_select_clk) begin
        if (core_reset) begin
            read_select <= 16'd1;
        end else begin
            read_select <= {read_select[14:0], read_select[15]};
        end
    end

    // SKID BUFFER
    // Its upstream ready is the registered ~skid_valid, and det_valid and det_data come straight from
    // flops. det_ready reaches only the valid flags and the enable of the output gate.
    reg  [48:0] skid_word;
    reg  [48:0] output_word;
    reg  [48:0] fifo_word;
    wire [48:0] input_word;

    always @* begin : head_select
        integer index;
        fifo_word = 49'd0;
        for (index = 0; index < 16; index = index + 1) begin
            fifo_word = fifo_word | ({49{read_select[index]}} & entries[index*49 +: 49]);
        end
    end

    assign input_word = fifo_ready ? fifo_word : word_data;

    wire        output_free = det_ready | ~det_valid;

    always @(posedge clk) begin
        if (core_reset) begin
            det_valid       <= 1'b0;
            skid_valid      <= 1'b0;
            event_detection <= 1'b0;
        end else begin
            event_detection <= det_valid & det_ready;
            if (output_free) begin
                det_valid  <= skid_valid | take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    wire output_clk;
    wire skid_clk;

    ifg_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_free),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    ifg_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge output_clk) begin
        output_word <= skid_valid ? skid_word : input_word;
    end

    // A taken word is also copied to the skid register, which counts only when the output is held.
    always @(posedge skid_clk) begin
        skid_word <= input_word;
    end

    assign det_data = {15'd0, output_word};

endmodule
