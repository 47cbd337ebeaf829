// Divides clk by two into clk_axil and holds the clk_axil domain's reset.
module ifg_clock_divider (
    input  wire clk,
    input  wire core_reset,
    input  wire axil_reset_request,
    input  wire scan_en,
    output wire clk_axil,
    output wire axil_clk,
    output wire axil_reset,
    output wire axil_port_hold,
    output wire axil_edge
);

    // PHASE AND GATE
    // The phase is held only in a joint reset, so a reset of either domain alone keeps clk_axil running.
    wire joint_reset;
    reg  phase;                                 // 1 in the clk cycle that ends with a clk_axil edge

    assign joint_reset = core_reset & axil_reset_request;

    always @(posedge clk) begin
        if (joint_reset) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    ifg_clock_gate u_axil_gate (
        .clk         (clk),
        .enable      (phase),
        .test_enable (scan_en),
        .gated_clk   (clk_axil)
    );

    assign axil_clk  = clk_axil;
    assign axil_edge = phase;

    // RESET STRETCH AND PORT HOLD
    // One register is both the clk_axil domain's reset and the hold on the slave's ready and valid
    // outputs. It changes only where the next clk edge is no clk_axil edge (on a clk_axil edge, or with
    // the phase held), so the forced outputs keep a whole clk_axil period to the fabric and the slave
    // is never reset on an edge at which the fabric still sees a handshake. It is released after two
    // clk_axil edges have sampled it with the request gone, because clk_axil gives no edge while the
    // phase is held in a joint reset.
    reg  reset_hold;
    reg  first_reset_edge_seen;
    wire reset_edge;
    wire reset_update;
    wire reset_next;

    assign reset_edge   = reset_hold & axil_edge;
    assign reset_update = axil_edge | joint_reset;
    assign reset_next   = axil_reset_request | (reset_hold & ~(reset_edge & first_reset_edge_seen));

    always @(posedge clk) begin
        if (reset_update) begin
            reset_hold <= reset_next;
        end

        if (axil_reset_request | ~reset_hold) begin
            first_reset_edge_seen <= 1'b0;
        end else if (reset_edge) begin
            first_reset_edge_seen <= 1'b1;
        end
    end

    assign axil_reset     = reset_hold;
    assign axil_port_hold = reset_hold;

endmodule
