// White-box probes and occupancy checks, bound into the RTL by the bench build
// of scripts/bench.mk. The sign-off bench may not reach inside the design, so
// it is built without this file and judges the same runs at the ports alone.

// Walker probe. A cycle with no quad after a cycle in which a point token
// waited at the FIFO head is a stall. It is a swap stall when the token was
// held for its buffer to empty, and a same-pixel stall otherwise.
module ras_walker_probe
  import ras_slice_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic head_valid,
  input point_token_t head_token,
  input logic open_blocked,
  input logic open_valid,
  input logic slot_valid
);

  int slice = -1;
  longint cycle = 0;
  bit point_waited = 1'b0;
  bit held_for_swap = 1'b0;

  // The slice number comes from the instance path (dut.u_sliceN.u_walker)
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3")
        slice = path[i + 7] - "0";
    end
    if (slice >= 0)
      ras_probe_pkg::walker_bound[slice] = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (slice >= 0) begin
      if (rst_n !== 1'b1) begin
        ras_probe_pkg::walks[slice].delete();
        point_waited = 1'b0;
        held_for_swap = 1'b0;
      end else begin
        int last;
        last = ras_probe_pkg::walks[slice].size() - 1;

        // This cycle's quad belongs to the buffer that was open during it
        if (last >= 0) begin
          if (slot_valid === 1'b1) begin
            if (ras_probe_pkg::walks[slice][last].quads == 0)
              ras_probe_pkg::walks[slice][last].first_quad = cycle;
            ras_probe_pkg::walks[slice][last].last_quad = cycle;
            ras_probe_pkg::walks[slice][last].quads++;
          end else if (point_waited && held_for_swap) begin
            ras_probe_pkg::walks[slice][last].swap_stalls++;
          end else if (point_waited) begin
            ras_probe_pkg::walks[slice][last].stalls++;
          end
        end

        if (open_valid === 1'b1) begin
          ras_probe_pkg::walk_t fresh;
          fresh.quads = 0;
          fresh.first_quad = 0;
          fresh.last_quad = 0;
          fresh.stalls = 0;
          fresh.swap_stalls = 0;
          ras_probe_pkg::walks[slice].push_back(fresh);
        end
        point_waited = head_valid === 1'b1 && head_token.has_point === 1'b1;
        held_for_swap = open_blocked === 1'b1;
      end
    end
  end

endmodule

// Occupancy bounds of the top

module ras_broadcast_checks (
  input logic clk,
  input logic rst_n,
  input logic [3:0][4:0] count
);

  // A slice's point FIFO holds 16 words
  for (genvar s = 0; s < 4; s++) begin : g_slice
    credit_bound: assert property (@(posedge clk) disable iff (!ras_probe_pkg::checks_enabled || !rst_n) count[s] <= 5'd16)
      else $error("slice %0d holds %0d broadcast credits", s, count[s]);
  end

endmodule

module ras_point_queue_checks (
  input logic clk,
  input logic rst_n,
  input logic [7:0] occupancy
);

  occupancy_bound: assert property (@(posedge clk) disable iff (!ras_probe_pkg::checks_enabled || !rst_n) occupancy <= 8'd128)
    else $error("point queue occupancy %0d", occupancy);

endmodule

module ras_out_queue_checks (
  input logic clk,
  input logic rst_n,
  input logic [7:0] reserved
);

  reserved_bound: assert property (@(posedge clk) disable iff (!ras_probe_pkg::checks_enabled || !rst_n) reserved <= 8'd128)
    else $error("output queue holds %0d reserved words", reserved);

endmodule

module ras_receive_checks (
  input logic clk,
  input logic rst_n,
  input logic [3:0][3:0] owed
);

  // Eight readout credits circulate per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    owed_bound: assert property (@(posedge clk) disable iff (!ras_probe_pkg::checks_enabled || !rst_n) owed[s] <= 4'd8)
      else $error("slice %0d is owed %0d readout credits", s, owed[s]);
  end

endmodule

module ras_receive_fifo_checks (
  input logic clk,
  input logic rst_n,
  input logic write_valid,
  input logic pop,
  input logic [3:0] count
);

  // Readout credits bound the words in flight to eight
  fifo_bound: assert property (@(posedge clk) disable iff (!ras_probe_pkg::checks_enabled || !rst_n) !(write_valid && !pop && count == 4'd8))
    else $error("receive FIFO written while full");

endmodule

// Snapshot crossing. The APB side may load the core's snapshot word on any
// pclk edge while its synchronized request is high and its acknowledge low,
// so the word must hold still over that time, core resets included. The APB
// reset forces the acknowledge low but loads nothing, so the request counts
// as open only while the APB side is out of reset. Both clocks' edges are
// watched, and each sample is the value held up to the edge.
module ras_snapshot_probe (
  input logic clk,
  input logic pclk,
  input logic core_reset_n,
  input logic apb_reset_n,
  input logic request,
  input logic request_synced,
  input logic ack,
  input logic [63:0] data
);

  bit armed = 1'b0;
  int apb_reset_edges = 0;
  bit open_before = 1'b0;
  logic [63:0] data_before;
  bit request_before = 1'b0;
  bit ack_before = 1'b0;
  bit running_before = 1'b0;
  bit reset_acted = 1'b0;

  initial
    ras_probe_pkg::snapshot_bound = 1'b1;

  // The APB side's handshake flops start at random, so the check waits for
  // the APB reset to clear them and for the first core reset to act
  always @(posedge pclk) begin
    if (apb_reset_n === 1'b0)
      apb_reset_edges++;
  end

  // Word held while the request is open
  always @(posedge clk or posedge pclk) begin
    bit open;
    open = apb_reset_n === 1'b1 && request_synced === 1'b1 && ack === 1'b0;
    if (armed && open && open_before && data !== data_before) begin
      if (core_reset_n === 1'b0)
        $error("snapshot_data changed from %016h to %016h while the APB side's request was open, in a core reset that acted %0d clk edges after the request rose",
               data_before, data, ras_probe_pkg::snapshot_reset_offset);
      else
        $error("snapshot_data changed from %016h to %016h while the APB side's request was open", data_before, data);
    end
    open_before = open;
    data_before = data;
    armed = armed || (ras_probe_pkg::checks_enabled && apb_reset_edges >= 3);
  end

  // Handshake events, for the run that aims core resets at the handshake
  always @(posedge clk) begin
    longint now;
    bit open;
    ras_probe_pkg::snapshot_edge++;
    now = ras_probe_pkg::snapshot_edge;
    open = apb_reset_n === 1'b1 && request_synced === 1'b1 && ack === 1'b0;

    // Open on the edge after a reset acts, where a reload would land
    if (reset_acted && open)
      ras_probe_pkg::snapshot_open_resets++;
    reset_acted = 1'b0;

    if (request === 1'b1 && !request_before)
      ras_probe_pkg::snapshot_rise = now - 1;
    if (ack === 1'b0 && ack_before)
      ras_probe_pkg::snapshot_ack_fall = now;
    if (core_reset_n === 1'b0 && running_before) begin
      ras_probe_pkg::snapshot_reset_offset = int'(now - ras_probe_pkg::snapshot_rise);
      reset_acted = 1'b1;
    end
    request_before = request === 1'b1;
    ack_before = ack === 1'b1;
    running_before = core_reset_n === 1'b1;
  end

endmodule

bind ras_walker ras_walker_probe u_stall_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .head_valid   (head_valid),
  .head_token   (head_token),
  .open_blocked (open_blocked),
  .open_valid   (open_valid),
  .slot_valid   (slot_valid)
);

bind ras_broadcast ras_broadcast_checks u_occupancy_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .count ({g_credit[3].count, g_credit[2].count, g_credit[1].count, g_credit[0].count})
);

bind ras_point_queue ras_point_queue_checks u_occupancy_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .occupancy (occupancy)
);

bind ras_out_queue ras_out_queue_checks u_occupancy_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .reserved (reserved)
);

bind ras_receive ras_receive_checks u_occupancy_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .owed  ({g_slice[3].owed, g_slice[2].owed, g_slice[1].owed, g_slice[0].owed})
);

bind ras_receive_fifo ras_receive_fifo_checks u_occupancy_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_valid (write_valid),
  .pop         (pop),
  .count       (count)
);

bind ras_top ras_snapshot_probe u_snapshot_probe (
  .clk            (clk),
  .pclk           (pclk),
  .core_reset_n   (core_reset_n),
  .apb_reset_n    (apb_reset_n),
  .request        (u_core_registers.snapshot_request),
  .request_synced (u_apb.snapshot_request_synced),
  .ack            (u_apb.snapshot_ack),
  .data           (u_core_registers.snapshot_data)
);
