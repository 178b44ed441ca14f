// Scan shift through every chain of the assembled unit
`timescale 1ps/1ps
module ras_scan_shift_tb;

    localparam integer CHAINS = 13;
    localparam integer CHECKED = 200;

    reg          clk = 1'b0;
    reg  [12:0]  scan_in = 13'd0;
    wire [12:0]  scan_out;
    wire         pt_ready;
    wire         px_valid;
    wire [63:0]  px_data;
    wire         px_last;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    // Both clocks shift together at 10 ns, resets held off, shift mode
    ras_top dut (
        .clk (clk), .rst_n (1'b1), .pclk (clk), .presetn (1'b1),
        .pt_valid (1'b0), .pt_ready (pt_ready), .pt_data (128'd0),
        .px_valid (px_valid), .px_ready (1'b0), .px_data (px_data), .px_last (px_last),
        .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
        .apb_paddr (12'd0), .apb_pwdata (32'd0), .apb_prdata (apb_prdata),
        .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    always #5000 clk = ~clk;

    integer length [0:CHAINS-1];
    reg     sent [0:CHAINS-1][0:16383];
    integer chain;
    integer given;
    integer cycle;
    integer longest;
    integer failures;
    integer compared [0:CHAINS-1];
    reg [31:0] lfsr;
    reg expected;

    initial begin
        longest = 0;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] > longest) longest = length[chain];
            compared[chain] = 0;
        end
        lfsr = 32'h1234_5679;

        // Drive between edges, compare just before each rising edge
        for (cycle = 0; cycle < longest + CHECKED; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && compared[chain] < CHECKED) begin
                    // Every SDFH stage inverts, so a chain of odd length inverts.
                    expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        failures = failures + 1;
                        if (failures <= 20)
                            $display("SCAN FAIL chain %0d cycle %0d: expected %b got %b", chain, cycle, expected, scan_out[chain]);
                    end
                    compared[chain] = compared[chain] + 1;
                end
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain][cycle] = lfsr[0];
                scan_in[chain] = lfsr[0];
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (compared[chain] != CHECKED) begin
                failures = failures + 1;
                $display("SCAN FAIL chain %0d compared %0d bits", chain, compared[chain]);
            end
        if (failures == 0) $display("SCAN PASS %0d chains, longest %0d", CHAINS, longest);
        else $display("SCAN FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
