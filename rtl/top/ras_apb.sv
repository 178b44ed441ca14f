// APB registers and the APB side of both crossings. A write of CTRL or SCALE, the
// APB reset and the core's ready flag being low each mark the settings for sending,
// and a transfer starts once the last handshake has closed and the core is ready.
// The counter snapshot is taken on its synchronized request and acknowledged at once,
// except for a request already waiting when the APB reset ends, which is only
// acknowledged.
module ras_apb (
    input  logic        pclk,
    input  logic        rst_n,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Settings to the core
    output logic        settings_request,
    output logic [16:0] settings_hold,
    input  logic        settings_ack,
    input  logic        core_ready,

    // Snapshot from the core
    input  logic        snapshot_request,
    input  logic [63:0] snapshot_data,
    output logic        snapshot_ack
);

    localparam logic [9:0] INDEX_CTRL = 10'd0;
    localparam logic [9:0] INDEX_SCALE = 10'd1;
    localparam logic [9:0] INDEX_STATUS = 10'd2;
    localparam logic [9:0] INDEX_POINTS = 10'd3;
    localparam logic [9:0] INDEX_GROUPS = 10'd4;
    localparam logic [9:0] INDEX_ID = 10'd5;
    localparam logic [31:0] IDENTITY = 32'h5241_5331;

    // Synchronizers
    logic ack_synced;
    logic ready_synced;
    logic snapshot_request_synced;

    ras_sync #(
        .WIDTH (1)
    ) u_sync_settings_ack (
        .clk (pclk),
        .d   (settings_ack),
        .q   (ack_synced)
    );

    ras_sync #(
        .WIDTH (1)
    ) u_sync_core_ready (
        .clk (pclk),
        .d   (core_ready),
        .q   (ready_synced)
    );

    ras_sync #(
        .WIDTH (1)
    ) u_sync_snapshot_request (
        .clk (pclk),
        .d   (snapshot_request),
        .q   (snapshot_request_synced)
    );

    // Decode
    logic [9:0] index;
    logic       access_phase;
    logic       error;
    logic       write;

    assign index = apb_paddr[11:2];
    assign access_phase = apb_psel & apb_penable;
    assign error = (index > INDEX_ID) | (apb_pwrite & (index >= INDEX_STATUS));
    assign write = access_phase & apb_pwrite & ~error;
    assign apb_pready = rst_n;

    // Registers
    logic        shape;
    logic [15:0] scale;
    logic        dirty;
    logic        pending;
    logic [31:0] points_copy;
    logic [31:0] groups_copy;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            shape <= 1'b0;
            scale <= 16'h0100;
        end else if (write && index == INDEX_CTRL) begin
            shape <= apb_pwdata[0];
        end else if (write && index == INDEX_SCALE) begin
            scale <= apb_pwdata[15:0];
        end
    end

    // Read data
    // Data and error are registered in the setup phase and held until the next
    // one, so both are stable through the access phase. They also load while an
    // access phase is refused during the reset, ahead of the reset itself, so an
    // access that completes on the first edge out of reset reads the reset values.
    logic [31:0] read_value;
    logic        read_load;

    always_comb begin
        case (index)
            INDEX_CTRL: read_value = {31'd0, shape};
            INDEX_SCALE: read_value = {16'd0, scale};
            INDEX_STATUS: read_value = {30'd0, ready_synced, pending};
            INDEX_POINTS: read_value = points_copy;
            INDEX_GROUPS: read_value = groups_copy;
            INDEX_ID: read_value = IDENTITY;
            default: read_value = 32'd0;
        endcase
    end

    assign read_load = apb_psel & ~(apb_penable & apb_pready);

    always_ff @(posedge pclk) begin
        if (read_load) begin
            apb_prdata <= (apb_pwrite | error) ? 32'd0 : read_value;
            apb_pslverr <= error;
        end else if (!rst_n) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b0;
        end
    end

    // Settings transfer
    // Every accepted write is to CTRL or SCALE. dirty is held while the core is
    // in reset, so the settings are sent again once it is ready.
    logic start;

    // The core's ready flag reaches dirty one edge late, so it also counts as
    // pending on its own, and PENDING never reads 0 beside a CORE_READY of 0.
    assign start = dirty & ~settings_request & ~ack_synced & ready_synced;
    assign pending = dirty | settings_request | ~ready_synced;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            dirty <= 1'b1;
            settings_request <= 1'b0;
        end else begin
            dirty <= (dirty & ~start) | write | ~ready_synced;
            settings_request <= start | (settings_request & ~ack_synced);
        end
    end

    always_ff @(posedge pclk) begin
        if (start) begin
            settings_hold <= {shape, scale};
        end
    end

    // Snapshot capture
    // No snapshot crosses while the core is in reset, so the copies read zero
    // then, as the core's own counters do. A request that is already high when
    // the APB reset ends carries counts from before that reset, so it is only
    // acknowledged. request_seen_low marks that the request has been low since,
    // and the copies load only after that.
    logic request_seen_low;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            snapshot_ack <= 1'b0;
            request_seen_low <= 1'b0;
            points_copy <= '0;
            groups_copy <= '0;
        end else begin
            snapshot_ack <= snapshot_request_synced;
            request_seen_low <= request_seen_low | ~snapshot_request_synced;
            if (!ready_synced) begin
                points_copy <= '0;
                groups_copy <= '0;
            end else if (snapshot_request_synced & ~snapshot_ack & request_seen_low) begin
                points_copy <= snapshot_data[31:0];
                groups_copy <= snapshot_data[63:32];
            end
        end
    end

endmodule
