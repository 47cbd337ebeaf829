// Detection FIFO and the output skid buffer at the det_ pins.
module ifg_detection_out #(
    parameter PEAKS = 4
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
    wire [16*49-1:0] entries;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage
            wire       entry_clk;
            reg [48:0] entry_word;

            ifg_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (word_valid & (write_pointer == entry)),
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
    // full FIFO.
    reg        skid_valid;
    wire       fifo_pop = (fill != 5'd0) & ~skid_valid;
    wire [4:0] fill_next = fill + {4'd0, word_valid} - {4'd0, fifo_pop};

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 4'd0;
            read_select   <= 16'd1;
            fill          <= 5'd0;
            fifo_room     <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, word_valid};
            if (fifo_pop) begin
                read_select <= {read_select[14:0], read_select[15]};
            end
            fill          <= fill_next;
            fifo_room     <= fill_next <= DEPTH - PIXEL_WORDS;
        end
    end

    // SKID BUFFER
    // Its upstream ready is the registered ~skid_valid. det_ready only steers the output and skid
    // registers, so det_valid and det_data come straight from flops.
    reg  [48:0] skid_word;
    reg  [48:0] output_word;
    reg  [48:0] fifo_word;

    always @* begin : head_select
        integer index;
        fifo_word = 49'd0;
        for (index = 0; index < 16; index = index + 1) begin
            fifo_word = fifo_word | ({49{read_select[index]}} & entries[index*49 +: 49]);
        end
    end

    wire        output_free = det_ready | ~det_valid;

    always @(posedge clk) begin
        if (core_reset) begin
            det_valid       <= 1'b0;
            skid_valid      <= 1'b0;
            event_detection <= 1'b0;
        end else begin
            event_detection <= det_valid & det_ready;
            if (output_free) begin
                det_valid  <= skid_valid | fifo_pop;
                skid_valid <= 1'b0;
            end else if (fifo_pop) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            output_word <= skid_valid ? skid_word : fifo_word;
        end
        if (~output_free & fifo_pop) begin
            skid_word <= fifo_word;
        end
    end

    assign det_data = {15'd0, output_word};

endmodule
