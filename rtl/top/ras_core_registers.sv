// Core side of the settings and counter crossings: the staging copy of SHAPE and
// SCALE, taken from the APB hold register on the synchronized request and
// acknowledged at once, and the POINTS and GROUPS counters, sent to APB as a
// snapshot by a second handshake that repeats continuously.
module ras_core_registers (
    input  logic        clk,
    input  logic        rst_n,

    // Settings from APB
    input  logic        settings_request,
    input  logic [16:0] settings_hold,
    output logic        settings_ack,
    output logic        settings_valid,
    output logic        staging_shape,
    output logic [15:0] staging_scale,
    output logic        core_ready,

    // Counted events
    input  logic        point_accepted,
    input  logic        group_sent,

    // Snapshot to APB
    output logic        snapshot_request,
    output logic [63:0] snapshot_data,
    input  logic        snapshot_ack
);

    // Settings capture
    logic request_synced;
    logic capture;

    ras_sync #(
        .WIDTH (1)
    ) u_sync_settings_request (
        .clk (clk),
        .d   (settings_request),
        .q   (request_synced)
    );

    assign capture = request_synced & ~settings_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settings_ack <= 1'b0;
            settings_valid <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            settings_ack <= request_synced;
            settings_valid <= settings_valid | capture;
            core_ready <= 1'b1;
        end
    end

    // The hold register is stable from the request until the acknowledge.
    always_ff @(posedge clk) begin
        if (capture) begin
            staging_shape <= settings_hold[16];
            staging_scale <= settings_hold[15:0];
        end
    end

    // Counters
    logic [31:0] points;
    logic [31:0] groups;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            points <= '0;
            groups <= '0;
        end else begin
            points <= points + 32'(point_accepted);
            groups <= groups + 32'(group_sent);
        end
    end

    // Snapshot handshake
    // The request rises with each new snapshot and falls once the acknowledge is
    // seen, so it simply follows the inverted, synchronized acknowledge.
    logic ack_synced;

    ras_sync #(
        .WIDTH (1)
    ) u_sync_snapshot_ack (
        .clk (clk),
        .d   (snapshot_ack),
        .q   (ack_synced)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= ~ack_synced;
        end
    end

    // The snapshot holds through a core reset, because the reset drops the
    // request while the APB side may still be loading it. The reset lasts at
    // least 35 clk edges, longer than the two pclk cycles the APB side takes to
    // see the request fall.
    always_ff @(posedge clk) begin
        if (rst_n & ~snapshot_request & ~ack_synced) begin
            snapshot_data <= {groups, points};
        end
    end

endmodule
