// Pompeion-RAS top. Points enter on the west through the point queue, setup and
// broadcast, the four slices splat them along the spine, and resolve and the
// output queue send the finished pixels east. APB settings and counters cross
// between pclk and clk through two handshakes.
module ras_top (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // Point input
    input  logic         pt_valid,
    output logic         pt_ready,
    input  logic [127:0] pt_data,

    // Pixel output
    output logic         px_valid,
    input  logic         px_ready,
    output logic [63:0]  px_data,
    output logic         px_last,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [12:0]  scan_out
);

    // Resets
    logic       core_sync_reset_n;
    logic       core_reset_n;
    logic       apb_reset_n;
    logic [3:0] slice_reset_n;

    ras_reset_sync u_reset_sync_core (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_n_in  (rst_n),
        .reset_n_out (core_sync_reset_n)
    );

    ras_reset_sync u_reset_sync_apb (
        .clk         (pclk),
        .test_mode   (test_mode),
        .reset_n_in  (presetn),
        .reset_n_out (apb_reset_n)
    );

    ras_core_reset u_core_reset (
        .clk           (clk),
        .sync_reset_n  (core_sync_reset_n),
        .core_reset_n  (core_reset_n),
        .slice_reset_n (slice_reset_n)
    );

    // Settings and counters
    logic        settings_request;
    logic [16:0] settings_hold;
    logic        settings_ack;
    logic        settings_valid;
    logic        staging_shape;
    logic [15:0] staging_scale;
    logic        core_ready;
    logic        point_accepted;
    logic        group_sent;
    logic        snapshot_request;
    logic [63:0] snapshot_data;
    logic        snapshot_ack;

    ras_apb u_apb (
        .pclk             (pclk),
        .rst_n            (apb_reset_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .settings_request (settings_request),
        .settings_hold    (settings_hold),
        .settings_ack     (settings_ack),
        .core_ready       (core_ready),
        .snapshot_request (snapshot_request),
        .snapshot_data    (snapshot_data),
        .snapshot_ack     (snapshot_ack)
    );

    ras_core_registers u_core_registers (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .settings_request (settings_request),
        .settings_hold    (settings_hold),
        .settings_ack     (settings_ack),
        .settings_valid   (settings_valid),
        .staging_shape    (staging_shape),
        .staging_scale    (staging_scale),
        .core_ready       (core_ready),
        .point_accepted   (point_accepted),
        .group_sent       (group_sent),
        .snapshot_request (snapshot_request),
        .snapshot_data    (snapshot_data),
        .snapshot_ack     (snapshot_ack)
    );

    // Point queue
    logic        slices_ready;
    logic        advance;
    logic        word_valid;
    logic [1:0]  word_kind;
    logic [95:0] word_fields;
    logic        word_shape;
    logic [15:0] word_scale;

    ras_point_queue u_point_queue (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .slices_ready   (slices_ready),
        .settings_valid (settings_valid),
        .staging_shape  (staging_shape),
        .staging_scale  (staging_scale),
        .point_accepted (point_accepted),
        .advance        (advance),
        .word_valid     (word_valid),
        .word_kind      (word_kind),
        .word_fields    (word_fields),
        .word_shape     (word_shape),
        .word_scale     (word_scale)
    );

    // Setup
    logic        issue_valid;
    logic [3:0]  issue_mask;
    logic [90:0] issue_data;

    ras_setup u_setup (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .word_valid  (word_valid),
        .word_kind   (word_kind),
        .word_fields (word_fields),
        .word_shape  (word_shape),
        .word_scale  (word_scale),
        .issue_valid (issue_valid),
        .issue_mask  (issue_mask),
        .issue_data  (issue_data)
    );

    // Broadcast
    logic [3:0]       bc_valid;
    logic [3:0][90:0] bc_data;
    logic [3:0]       bc_credit;
    logic [3:0]       credit_arrived;

    ras_broadcast u_broadcast (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .issue_valid    (issue_valid),
        .issue_mask     (issue_mask),
        .issue_data     (issue_data),
        .advance        (advance),
        .bc_valid       (bc_valid),
        .bc_data        (bc_data),
        .bc_credit      (bc_credit),
        .credit_arrived (credit_arrived),
        .slices_ready   (slices_ready)
    );

    // Slices
    logic [3:0]        rs_valid;
    logic [3:0][127:0] rs_data;
    logic [3:0]        rs_credit;

    ras_slice u_slice0 (
        .clk       (clk),
        .rst_n     (slice_reset_n[0]),
        .bc_valid  (bc_valid[0]),
        .bc_data   (bc_data[0]),
        .bc_credit (bc_credit[0]),
        .rs_valid  (rs_valid[0]),
        .rs_data   (rs_data[0]),
        .rs_credit (rs_credit[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[1:0]),
        .scan_out  (scan_out[1:0])
    );

    ras_slice u_slice1 (
        .clk       (clk),
        .rst_n     (slice_reset_n[1]),
        .bc_valid  (bc_valid[1]),
        .bc_data   (bc_data[1]),
        .bc_credit (bc_credit[1]),
        .rs_valid  (rs_valid[1]),
        .rs_data   (rs_data[1]),
        .rs_credit (rs_credit[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:2]),
        .scan_out  (scan_out[3:2])
    );

    ras_slice u_slice2 (
        .clk       (clk),
        .rst_n     (slice_reset_n[2]),
        .bc_valid  (bc_valid[2]),
        .bc_data   (bc_data[2]),
        .bc_credit (bc_credit[2]),
        .rs_valid  (rs_valid[2]),
        .rs_data   (rs_data[2]),
        .rs_credit (rs_credit[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[5:4]),
        .scan_out  (scan_out[5:4])
    );

    ras_slice u_slice3 (
        .clk       (clk),
        .rst_n     (slice_reset_n[3]),
        .bc_valid  (bc_valid[3]),
        .bc_data   (bc_data[3]),
        .bc_credit (bc_credit[3]),
        .rs_valid  (rs_valid[3]),
        .rs_data   (rs_data[3]),
        .rs_credit (rs_credit[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:6]),
        .scan_out  (scan_out[7:6])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[12:8] = 5'b00000;

    // Readout
    logic [3:0]        pop;
    logic [3:0]        not_empty;
    logic [3:0][127:0] head_data;

    ras_receive u_receive (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .rs_valid       (rs_valid),
        .rs_data        (rs_data),
        .rs_credit      (rs_credit),
        .credit_arrived (credit_arrived),
        .pop            (pop),
        .not_empty      (not_empty),
        .head_data      (head_data)
    );

    // Resolve
    logic        out_room;
    logic        reserve;
    logic        write_valid;
    logic [63:0] write_data;

    ras_resolve u_resolve (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .not_empty   (not_empty),
        .head_data   (head_data),
        .pop         (pop),
        .out_room    (out_room),
        .reserve     (reserve),
        .write_valid (write_valid),
        .write_data  (write_data)
    );

    // Output queue
    ras_out_queue u_out_queue (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .write_valid (write_valid),
        .write_data  (write_data),
        .reserve     (reserve),
        .room        (out_room),
        .px_valid    (px_valid),
        .px_ready    (px_ready),
        .px_data     (px_data),
        .px_last     (px_last),
        .group_sent  (group_sent)
    );

endmodule
