// Two-flop synchronizer for an active-low reset pin, giving an active-high reset on clk.
module ifg_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    output wire reset
);

    reg first_stage;
    reg second_stage;

    // The pin is sampled as data because no ASAP7 scan flop has an asynchronous reset.
    always @(posedge clk) begin
        first_stage  <= ~reset_pin_n;
        second_stage <= first_stage;
    end

    assign reset = second_stage;

endmodule
