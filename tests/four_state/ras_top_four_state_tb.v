// Four-state check of the synthesized unit: no control output unknown after reset
`timescale 1ps/1ps
module ras_top_four_state_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg          pt_valid = 1'b0;
    reg  [127:0] pt_data = 128'd0;
    reg          px_ready = 1'b1;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [12:0]  scan_in = 13'd0;

    wire         pt_ready;
    wire         px_valid;
    wire [63:0]  px_data;
    wire         px_last;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [12:0]  scan_out;

    ras_top dut (
        .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
        .pt_valid (pt_valid), .pt_ready (pt_ready), .pt_data (pt_data),
        .px_valid (px_valid), .px_ready (px_ready), .px_data (px_data), .px_last (px_last),
        .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
        .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
        .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Clocks
    always #454 clk = ~clk;
    always #5000 pclk = ~pclk;

    integer failures = 0;
    integer words = 0;
    integer lasts = 0;
    reg checking = 1'b0;
    reg checking_apb = 1'b0;

    // Control outputs on every edge once the reset has reached the registers
    always @(posedge clk) begin
        if (checking) begin
            if (^{pt_ready, px_valid} === 1'bx) begin
                failures = failures + 1;
                $display("FAIL clk control output unknown at %0t: pt_ready=%b px_valid=%b", $time, pt_ready, px_valid);
            end
            if (px_valid === 1'b1 && (^{px_last, px_data} === 1'bx)) begin
                failures = failures + 1;
                $display("FAIL pixel word unknown at %0t: px_last=%b px_data=%h", $time, px_last, px_data);
            end
            if (px_valid === 1'b1 && px_ready === 1'b1) begin
                words = words + 1;
                if (px_last === 1'b1) lasts = lasts + 1;
            end
        end
    end

    always @(posedge pclk) begin
        if (checking_apb && (^{apb_pready, apb_pslverr} === 1'bx)) begin
            failures = failures + 1;
            $display("FAIL pclk control output unknown at %0t: apb_pready=%b apb_pslverr=%b", $time, apb_pready, apb_pslverr);
        end
    end

    task apb_write(input [11:0] address, input [31:0] data);
        begin
            @(posedge pclk);
            apb_psel <= 1'b1;
            apb_pwrite <= 1'b1;
            apb_paddr <= address;
            apb_pwdata <= data;
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(posedge pclk);
            while (apb_pready !== 1'b1) @(posedge pclk);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'b0;
        end
    endtask

    task send(input [127:0] word);
        begin
            pt_data <= word;
            pt_valid <= 1'b1;
            @(posedge clk);
            while (pt_ready !== 1'b1) @(posedge clk);
            pt_valid <= 1'b0;
        end
    endtask

    integer cycle;

    initial begin
        // Resets held; each clock's checks start once four of its edges have passed
        repeat (4) @(posedge clk);
        checking = 1'b1;
        repeat (4) @(posedge pclk);
        checking_apb = 1'b1;
        @(posedge clk);
        rst_n = 1'b1;
        @(posedge pclk);
        presetn = 1'b1;

        // One group: start at origin, one centered point of radius 4, end
        apb_write(12'h004, 32'h0000_0100);
        apb_write(12'h000, 32'h0000_0000);
        send({2'd1, 126'd0});
        send({2'd0, 30'd0, 8'd255, 8'd40, 8'd120, 8'd200, 16'h0400, 16'h0100, 16'd128, 16'd256});
        send({2'd2, 126'd0});

        cycle = 0;
        while (lasts == 0 && cycle < 8000) begin
            @(posedge clk);
            cycle = cycle + 1;
        end

        if (lasts != 1) begin
            failures = failures + 1;
            $display("FAIL no complete group within 8000 cycles (%0d words)", words);
        end else if (words != 1024) begin
            failures = failures + 1;
            $display("FAIL group of %0d words", words);
        end

        if (failures == 0) $display("FOUR-STATE PASS words=%0d", words);
        else $display("FOUR-STATE FAIL failures=%0d", failures);
        $finish;
    end

endmodule
