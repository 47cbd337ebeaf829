// One spectrum bank of 256 beats by 256 bits, built from two macros side by side.
module ifg_sram_spectrum (
    input  wire           clk,
    input  wire           enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [255:0]   write_data,
    output reg  [255:0]   read_data
);

    wire [127:0] low_data;
    wire [127:0] high_data;
    reg          read_pending;

    fakeram_256x128 u_ram_low (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[127:0]),
        .rd_out  (low_data)
    );

    fakeram_256x128 u_ram_high (
        .clk     (clk),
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

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= {high_data, low_data};
        end
    end

endmodule
