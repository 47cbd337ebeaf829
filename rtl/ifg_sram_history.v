// History memory, four detection slots for each channel, with its read data registered beside the macro.
module ifg_sram_history (
    input  wire           clk,
    input  wire           enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [31:0]    write_data,
    output reg  [31:0]    read_data
);

    wire [31:0] macro_data;
    reg        read_pending;

    fakeram7_256x32 u_ram (
        .clk     (clk),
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

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
