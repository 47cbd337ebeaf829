// One spectrum bank of 256 beats by 256 bits, built from two macros side by side.
module ifg_sram_spectrum (
    input  wire           clk,
    input  wire           scan_en,
    input  wire           enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [255:0]   write_data,
    output reg  [255:0]   read_data
);

    wire [127:0] low_data;
    wire [127:0] high_data;
    wire         low_clock;
    wire         high_clock;
    wire         read_clock;
    reg          read_pending;

    // MACRO CLOCKS
    // Each macro has its own gate beside its clock pin, and sees an edge only in a cycle that
    // selects the bank.
    ifg_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
    );

    ifg_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (high_clock)
    );

    fakeram_256x128 u_ram_low (
        .clk     (low_clock),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[127:0]),
        .rd_out  (low_data)
    );

    fakeram_256x128 u_ram_high (
        .clk     (high_clock),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[255:128]),
        .rd_out  (high_data)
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
        read_data <= {high_data, low_data};
    end

endmodule
