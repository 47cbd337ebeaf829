// Shifts a pseudo-random pattern through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns/10ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam COMPARED = 256;
    localparam DEPTH = 16384;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    ifg dut (
        .clk(clk),
        .rst_n(1'b1),
        .s_axil_aresetn(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // CHAIN FIGURES
    integer length [0:CHAINS-1];
    integer parity [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:DEPTH-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg [8*16-1:0] name;
    integer value;
    integer chain;
    integer cycle;
    integer cycles;
    integer failed;
    reg expected;

    initial begin
        failed = 0;
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL: no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            $sformat(name, "parity%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL: no parity given for chain %0d", chain);
                $finish;
            end
            parity[chain] = value;
            if (length[chain] < 1 || length[chain] + COMPARED > DEPTH) begin
                $display("SCAN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] + COMPARED > cycles)
                cycles = length[chain] + COMPARED;
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            lfsr[chain] = 32'h1D87_2B41 + 32'h0101_0A0B * chain;
        end

        // SHIFT
        // The bit sent before edge N must appear at scan_out before edge N + length, inverted
        // when the chain inverts.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
            end
            sent[cycle] = scan_in;
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
                    expected = sent[cycle - length[chain]][chain] ^ parity[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_mismatch[chain] < 0)
                            first_mismatch[chain] = cycle;
                    end
                end
            end
            #1 clk = 1'b1;
            #5 clk = 1'b0;
        end

        // RESULT
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0)
                $display("chain %0d: %0d flops, %0d bits compared, no mismatch",
                         chain, length[chain], compared[chain]);
            else
                $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches from cycle %0d",
                         chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
            if (mismatches[chain] != 0 || compared[chain] != COMPARED)
                failed = 1;
        end
        if (failed)
            $display("SCAN FAIL: a pattern did not arrive intact");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
