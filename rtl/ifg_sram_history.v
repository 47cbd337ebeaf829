// History memory, four detection slots for each channel, with its read data registered beside the macro.
module ifg_sram_history (
    input  wire           clk,
    input  wire           scan_en,
    input  wire           enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [31:0]    write_data,
    output reg  [31:0]    read_data
);

    wire [31:0] macro_data;
    wire        macro_clock;
    wire        read_clock;
    reg         read_pending;

    // MACRO CLOCK
    // The macro sees an edge only in a cycle that selects it. Its inputs are sampled on that edge,
    // as on the free clock, and its output is read only through the register below.
    ifg_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clock)
    );

    fakeram7_256x32 u_ram (
        .clk     (macro_clock),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // OUTPUT REGISTER
    always @(posedge clk) begin
        read_pending <= enable & ~write_enable;
    end

    ifg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= macro_data;
    end

endmodule
