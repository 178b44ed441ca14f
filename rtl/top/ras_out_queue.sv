// Output queue: 128 pixel words in two 64x64 RAMs, even words in one and odd
// words in the other, then a two-entry output register at the east pins. The RAMs
// hold their read data while not read and so form the read stage, which moves on
// only while the second output entry is free, so px_ready reaches only the output
// register. The skid entry loads on every take, so px_ready reaches only the
// main entry's enables and the valid flags beside the east pins. px_last is
// counted here, since every group has exactly 1,024 words.
module ras_out_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Resolve
    input  logic        write_valid,
    input  logic [63:0] write_data,
    input  logic        reserve,
    output logic        room,

    // Pixel output
    output logic        px_valid,
    input  logic        px_ready,
    output logic [63:0] px_data,
    output logic        px_last,
    output logic        group_sent
);

    // Occupancy
    // reserved counts every word from its pop in resolve until it leaves the RAMs,
    // stored only those already written.
    logic [6:0] write_pointer;
    logic [6:0] read_pointer;
    logic [7:0] stored;
    logic [7:0] reserved;
    logic [7:0] reserved_next;
    logic       read_enable;

    assign reserved_next = reserved + 8'(reserve) - 8'(read_enable);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            reserved <= '0;
            room <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 7'(write_valid);
            read_pointer <= read_pointer + 7'(read_enable);
            stored <= stored + 8'(write_valid) - 8'(read_enable);
            reserved <= reserved_next;
            room <= ~reserved_next[7];
        end
    end

    // Queue RAMs
    logic [63:0] read_even;
    logic [63:0] read_odd;

    ras_ram_64x64 u_ram_lo (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_enable & ~read_pointer[0]),
        .read_address  (read_pointer[6:1]),
        .read_data     (read_even),
        .write_enable  (write_valid & ~write_pointer[0]),
        .write_address (write_pointer[6:1]),
        .write_data    (write_data)
    );

    ras_ram_64x64 u_ram_hi (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_enable & read_pointer[0]),
        .read_address  (read_pointer[6:1]),
        .read_data     (read_odd),
        .write_enable  (write_valid & write_pointer[0]),
        .write_address (write_pointer[6:1]),
        .write_data    (write_data)
    );

    // Read stage
    logic        read_valid;
    logic        read_odd_word;
    logic        read_last;
    logic [9:0]  read_count;
    logic        skid_valid;
    logic        take;
    logic [63:0] read_word;

    assign take = read_valid & ~skid_valid;
    assign read_enable = (~read_valid | take) & (stored != 8'd0);
    assign read_word = read_odd_word ? read_odd : read_even;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_count <= '0;
        end else begin
            read_valid <= read_enable | (read_valid & ~take);
            read_count <= read_count + 10'(read_enable);
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_odd_word <= read_pointer[0];
        end
    end

    // Output register
    logic        main_free;
    logic [63:0] skid_data;
    logic        skid_last;

    assign main_free = ~px_valid | px_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
            skid_valid <= 1'b0;
            group_sent <= 1'b0;
        end else begin
            px_valid <= skid_valid | take | ~main_free;
            skid_valid <= ~main_free & (skid_valid | take);
            group_sent <= px_valid & px_ready & px_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_last <= 1'b0;
            px_last <= 1'b0;
            skid_last <= 1'b0;
        end else begin
            if (read_enable) begin
                read_last <= read_count == 10'd1023;
            end
            if (main_free) begin
                px_last <= skid_valid ? skid_last : read_last;
            end
            if (take) begin
                skid_last <= read_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (main_free) begin
            px_data <= skid_valid ? skid_data : read_word;
        end
        if (take) begin
            skid_data <= read_word;
        end
    end

endmodule
