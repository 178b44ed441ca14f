// Self-checking top-level bench of Pompeion-RAS against ras_model_pkg

// State of the white-box probes that tb/ras_top_probes.sv binds into the RTL.
// The sign-off bench builds without that file, so the probes stay unbound there.
package ras_probe_pkg;

  // Set once the first core reset has acted, since registers start at random
  bit checks_enabled = 1'b0;

  // Walk of one buffer in one slice, from its open to the next open
  typedef struct {
    int quads;
    longint first_quad;
    longint last_quad;
    int stalls;
    int swap_stalls;
  } walk_t;

  bit walker_bound [4] = '{default: 1'b0};
  walk_t walks [4][$];

  // Counter snapshot handshake, counted in clk edges
  bit snapshot_bound = 1'b0;
  longint snapshot_edge = 0;
  longint snapshot_ack_fall = -1;
  longint snapshot_rise = -1;
  int snapshot_reset_offset = -1;
  int snapshot_open_resets = 0;

endpackage

module ras_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ras_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SCALE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_POINTS = 12'h00C;
  localparam logic [11:0] ADDRESS_GROUPS = 12'h010;
  localparam logic [11:0] ADDRESS_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5241_5331;
  localparam int DEFAULT_SCALE = 'h100;

  // Interface figures
  localparam real PCLK_PERIOD = 10.0;
  localparam int READY_BOUND = 260;
  localparam int READY_PCLK_RUN = 16;
  localparam int RESET_HOLD = 32;
  localparam int COUNTER_AGE = 16;
  localparam int CORE_READY_LAG = 3;

  // Bench limits
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int SETTLE_POLLS = 200;
  localparam int APB_WAIT_LIMIT = 64;

  // Tasks drive 100 ps after a clock edge: in Verilator 5.046 a nonblocking
  // write made by a task that resumes on an edge reaches the design's flops
  // on that same edge
  localparam real DRIVE_SKEW = 0.1;

  // px_ready patterns
  localparam int PX_ALWAYS = 0;
  localparam int PX_RANDOM = 1;
  localparam int PX_LOW = 2;
  localparam int PX_BURSTS = 3;
  localparam int PX_HOLD_LAST = 4;

  // Run selection and results
  string test_name;
  string then_name;
  int seed;
  real period_ns;
  real clk_period;
  int errors;
  string first_error;
  longint cycle;
  longint watchdog_cycles;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic pt_valid_drive;
  logic [127:0] pt_data;
  logic px_ready_drive;
  logic probe_flip;
  logic psel_drive;
  logic penable_drive;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_en;
  logic test_mode;
  logic [12:0] scan_in;

  wire pt_valid = pt_valid_drive ^ probe_flip;
  wire px_ready = px_ready_drive ^ probe_flip;
  logic drive_in_reset;
  wire apb_psel = psel_drive & (presetn | drive_in_reset);
  wire apb_penable = penable_drive & (presetn | drive_in_reset);
  wire pt_ready;
  wire px_valid;
  wire [63:0] px_data;
  wire px_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [12:0] scan_out;

  ras_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_last(px_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Random numbers (xorshift, so a run is the same on every simulator)

  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random_word()) % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_filler();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic real random_phase(real period);
    return period * random_range(100, 800) / 1000.0;
  endfunction

  // Point stream driver

  logic [127:0] send_words [$];
  int pt_gap_percent;
  int pt_gap_max;
  int gap_left;
  longint point_words_accepted;
  longint words_accepted;

  always @(posedge clk) begin
    if (!pt_valid_drive || pt_ready === 1'b1) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
        pt_valid_drive <= 1'b0;
      end else if (send_words.size() > 0) begin
        pt_data <= send_words.pop_front();
        pt_valid_drive <= 1'b1;
        gap_left <= chance(pt_gap_percent) ? random_range(1, pt_gap_max) : 0;
      end else begin
        pt_valid_drive <= 1'b0;
      end
    end
  end

  function automatic void push_start(int gx, int gy);
    send_words.push_back(encode_start(gx, gy, random_filler()));
  endfunction

  function automatic void push_end();
    send_words.push_back(encode_marker(KIND_END, random_filler()));
  endfunction

  function automatic void push_reserved();
    send_words.push_back(encode_marker(KIND_RESERVED, random_filler()));
  endfunction

  function automatic void push_point(point_t p);
    send_words.push_back(encode_point(p, random_filler()));
  endfunction

  // px_ready patterns, driven from the core monitor
  int px_mode;
  int px_percent;
  int burst_left;
  bit burst_state;
  int burst_max;
  int last_held;
  int last_hold_cycles;

  // The last word of each group waits for last_hold_cycles, so GROUPS is read
  // while px_last is offered but not yet taken
  function automatic bit next_px_ready();
    case (px_mode)
      PX_ALWAYS: return 1'b1;
      PX_RANDOM: return chance(px_percent);
      PX_LOW: return 1'b0;
      PX_HOLD_LAST: begin
        if (expected_groups.size() > 0 && expected_groups[0].next_word == GROUP_WORDS - 1 && last_held < last_hold_cycles) begin
          last_held++;
          return 1'b0;
        end
        if (expected_groups.size() == 0 || expected_groups[0].next_word != GROUP_WORDS - 1)
          last_held = 0;
        return 1'b1;
      end
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = random_range(1, burst_max);
        end
        burst_left = burst_left - 1;
        return burst_state;
      end
    endcase
  endfunction

  // Combinational probe: flip pt_valid and px_ready inside the cycle and
  // require pt_ready and px_valid to stay put
  bit probe_enabled;

  initial begin
    probe_flip = 1'b0;
    forever begin
      @(posedge clk);
      if (probe_enabled) begin
        logic ready_before;
        logic valid_before;
        #(clk_period / 4.0);
        ready_before = pt_ready;
        valid_before = px_valid;
        probe_flip = 1'b1;
        #0.002;
        if (pt_ready !== ready_before || px_valid !== valid_before)
          fail("pt_ready or px_valid follows pt_valid or px_ready combinationally");
        probe_flip = 1'b0;
        #0.002;
        if (pt_ready !== ready_before || px_valid !== valid_before)
          fail("pt_ready or px_valid follows pt_valid or px_ready combinationally");
      end
    end
  end

  // Settings as APB holds them, and every set that a new group may carry

  bit register_shape;
  int register_scale;
  settings_t candidates [$];

  function automatic void add_candidate();
    settings_t entry;
    entry.shape = register_shape;
    entry.scale = register_scale;
    candidates.push_back(entry);
  endfunction

  function automatic void confirm_settings();
    candidates.delete();
    add_candidate();
  endfunction

  // Expected groups

  class group_record;
    int ordinal;
    int gx;
    int gy;
    ras_group_model models [$];
    bit alive [$];
    int reference;
    int next_word;
    int samples;
    int mismatches;

    function new(int number, int origin_x, int origin_y);
      ordinal = number;
      gx = origin_x;
      gy = origin_y;
      reference = 0;
      next_word = 0;
      samples = 0;
      mismatches = 0;
    endfunction

    function void add_settings(settings_t entry);
      ras_group_model model;
      foreach (models[i]) begin
        if (models[i].settings.shape == entry.shape && models[i].settings.scale == entry.scale)
          return;
      end
      model = new(gx, gy, entry);
      models.push_back(model);
      alive.push_back(1'b1);
    endfunction
  endclass

  group_record open_group;
  group_record last_started;
  group_record expected_groups [$];
  int groups_started;
  int groups_completed;
  longint words_checked;
  longint px_last_cycle [int];
  realtime px_last_time [int];
  int group_samples [int];

  // Counters as the interface defines them, with their history for the age bound

  typedef struct {
    realtime at;
    longint value;
  } count_sample_t;

  longint counts [2];
  count_sample_t count_log [2][$];

  function automatic void log_count(int which);
    count_sample_t entry;
    entry.at = $realtime;
    entry.value = counts[which];
    count_log[which].push_back(entry);
    while (count_log[which].size() > 2 && count_log[which][1].at < $realtime - 2000.0)
      void'(count_log[which].pop_front());
  endfunction

  function automatic void count_event(int which);
    counts[which] = counts[which] + 1;
    log_count(which);
  endfunction

  function automatic bit count_seen(int which, longint value, realtime from_time, realtime to_time);
    longint low;
    longint high;
    low = 0;
    foreach (count_log[which][i]) begin
      if (count_log[which][i].at <= from_time)
        low = count_log[which][i].value;
    end
    high = low;
    foreach (count_log[which][i]) begin
      if (count_log[which][i].at > from_time && count_log[which][i].at <= to_time) begin
        if (count_log[which][i].value < low)
          low = count_log[which][i].value;
        if (count_log[which][i].value > high)
          high = count_log[which][i].value;
      end
    end
    return value >= low && value <= high;
  endfunction

  // Reset bookkeeping

  realtime rst_fall_time;
  realtime rst_rise_time;
  realtime presetn_fall_time;
  realtime presetn_rise_time;
  realtime ready_time;
  bit rst_flush_pending;
  bit resets_overlap;
  bit accept_blocked;
  bit waiting_ready;
  bit outputs_judged;
  bit apb_judged;
  int apb_generation;

  always @(negedge rst_n) begin
    if (!presetn)
      resets_overlap = 1'b1;
    rst_fall_time = $realtime;
    rst_flush_pending = 1'b1;
    accept_blocked = 1'b1;
    waiting_ready = 1'b0;
    ready_time = -1.0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    waiting_ready = 1'b1;
  end

  always @(negedge presetn) begin
    if (!rst_n || core_in_reset($realtime))
      resets_overlap = 1'b1;
    presetn_fall_time = $realtime;
    apb_generation++;
    register_shape = SHAPE_GAUSSIAN;
    register_scale = DEFAULT_SCALE;
  end

  // The reset values can reach the core only once the APB side is out of
  // reset, on the fourth pclk edge after presetn rises, so groups accepted
  // until then keep the settings from before presetn
  always @(posedge presetn) begin
    int generation;
    presetn_rise_time = $realtime;
    resets_overlap = 1'b0;
    generation = apb_generation;
    repeat (3)
      @(posedge pclk);
    if (presetn && generation == apb_generation) begin
      settings_t entry;
      entry.shape = SHAPE_GAUSSIAN;
      entry.scale = DEFAULT_SCALE;
      candidates.push_back(entry);
    end
  end

  function automatic bit core_in_reset(realtime at);
    if (!rst_n)
      return (at - rst_fall_time) > 3.0 * clk_period;
    return at <= rst_rise_time + RESET_HOLD * clk_period;
  endfunction

  function automatic bit apb_side_in_reset(realtime at);
    if (!presetn)
      return (at - presetn_fall_time) > 3.0 * PCLK_PERIOD;
    return (at - presetn_rise_time) < 4.0 * PCLK_PERIOD;
  endfunction

  // After presetn alone both counter copies read zero until the first copy
  // taken after it, which lands within 16 pclk cycles of the release on the
  // fourth edge. A read set up back to back after that copy completes by the
  // 23rd edge after presetn rises.
  localparam int COPY_EDGE_BOUND = 4 + COUNTER_AGE + 3;
  bit copy_read = 1'b0;
  realtime copy_deadline = -1.0;
  longint counts_at_apb_reset [2];

  always @(negedge presetn) begin
    copy_read = 1'b0;
    copy_deadline = -1.0;
    counts_at_apb_reset = counts;
  end

  always @(posedge presetn) begin
    int generation;
    generation = apb_generation;
    @(posedge pclk);
    if (presetn && generation == apb_generation)
      copy_deadline = $realtime + (COPY_EDGE_BOUND - 1) * PCLK_PERIOD;
  end

  function automatic bit copy_pending(logic [31:0] value, realtime at);
    return value === 32'h0 && !copy_read && at <= copy_deadline + 0.001;
  endfunction

  function automatic void flush_core();
    ras_probe_pkg::checks_enabled = 1'b1;
    expected_groups.delete();
    open_group = null;
    accept_blocked = 1'b0;
    outputs_judged = 1'b1;
    counts[0] = 0;
    counts[1] = 0;
    log_count(0);
    log_count(1);
  endfunction

  // Accepted point words

  function automatic void accept_word(logic [127:0] word);
    point_t p;
    int gx;
    int gy;
    words_accepted++;
    case (word_kind(word))
      KIND_POINT: begin
        count_event(0);
        point_words_accepted++;
        if (open_group != null) begin
          p = decode_point(word);
          foreach (open_group.models[i])
            open_group.models[i].add_point(p);
          open_group.samples = open_group.models[0].samples;
        end
      end
      KIND_START: begin
        if (open_group == null) begin
          // Function results handed straight to new arrive as zeros in Verilator 5.046
          gx = start_gx(word);
          gy = start_gy(word);
          open_group = new(groups_started, gx, gy);
          foreach (candidates[i])
            open_group.add_settings(candidates[i]);
          last_started = open_group;
          groups_started++;
        end
      end
      KIND_END: begin
        if (open_group != null) begin
          group_samples[open_group.ordinal] = open_group.samples;
          expected_groups.push_back(open_group);
          open_group = null;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Pixel words taken. In test mode they are kept apart, since the RAMs no
  // longer follow the model.

  bit test_phase;
  logic [63:0] test_words [$];

  function automatic void take_pixel_word();
    group_record group;
    int index;
    int reference;
    logic [63:0] expected;
    bit matched;
    if (expected_groups.size() == 0) begin
      fail($sformatf("pixel word %016h taken with no complete group pending", px_data));
      return;
    end
    group = expected_groups[0];
    index = group.next_word;
    reference = -1;
    foreach (group.alive[i]) begin
      if (group.alive[i] && reference < 0)
        reference = i;
    end
    if (reference < 0)
      reference = group.reference;
    expected = group.models[reference].word(index);
    matched = 1'b0;
    if (test_phase) begin
      test_words.push_back(px_data);
      matched = 1'b1;
    end else begin
      foreach (group.models[i]) begin
        if (group.alive[i]) begin
          if (group.models[i].word(index) === px_data)
            matched = 1'b1;
          else
            group.alive[i] = 1'b0;
        end
      end
    end
    if (!matched) begin
      group.reference = reference;
      group.mismatches++;
      if (group.mismatches == 1)
        fail($sformatf("group %0d (origin %0d,%0d, shape %0d, scale %04h, %0d candidate sets) word %0d (row %0d, columns %0d,%0d): expected %016h got %016h",
                       group.ordinal, group.gx, group.gy, group.models[reference].settings.shape,
                       group.models[reference].settings.scale, group.models.size(), index,
                       index / 32, 2 * (index % 32), 2 * (index % 32) + 1, expected, px_data));
    end
    if (px_last !== (index == GROUP_WORDS - 1))
      fail($sformatf("group %0d word %0d: px_last is %b", group.ordinal, index, px_last));
    if (px_last === 1'b1)
      count_event(1);
    words_checked++;
    group.next_word++;
    if (group.next_word == GROUP_WORDS) begin
      if (group.mismatches > 0)
        $display("  group %0d: %0d of %0d words differ", group.ordinal, group.mismatches, GROUP_WORDS);
      px_last_cycle[group.ordinal] = cycle;
      px_last_time[group.ordinal] = $realtime;
      groups_completed++;
      void'(expected_groups.pop_front());
    end
  endfunction

  // Core clock monitor

  bit hold_previous;
  logic [63:0] held_data;
  logic held_last;
  int idle_cycles;

  always @(posedge clk) begin
    realtime now;
    realtime deadline;
    bit transfer;
    now = $realtime;
    cycle = cycle + 1;

    // Reset takes effect on the third edge
    if (rst_flush_pending && (now - rst_fall_time) > 3.0 * clk_period) begin
      flush_core();
      rst_flush_pending = 1'b0;
      hold_previous = 1'b0;
    end

    // Nothing accepted or valid during a core reset
    if (core_in_reset(now)) begin
      if (pt_ready !== 1'b0)
        fail("pt_ready is not low during a core reset");
      if (px_valid !== 1'b0)
        fail("px_valid is not low during a core reset");
    end

    // Both resets: no point before presetn is released
    if (resets_overlap && !presetn && (now - rst_fall_time) > 3.0 * clk_period && pt_ready === 1'b1)
      fail("pt_ready is high while presetn still holds after both resets");

    // Release bound
    if (waiting_ready && presetn) begin
      if (pt_ready === 1'b1) begin
        waiting_ready = 1'b0;
        ready_time = now - clk_period;
        $display("  pt_ready rose %0d cycles after rst_n rose", $rtoi((ready_time - rst_rise_time) / clk_period + 0.999));
      end else begin
        deadline = rst_rise_time;
        if (presetn_rise_time + READY_PCLK_RUN * PCLK_PERIOD > deadline)
          deadline = presetn_rise_time + READY_PCLK_RUN * PCLK_PERIOD;
        deadline = deadline + READY_BOUND * clk_period;
        if (now - clk_period > deadline + 0.001) begin
          fail($sformatf("pt_ready did not rise within %0d cycles of the reset release", READY_BOUND));
          waiting_ready = 1'b0;
        end
      end
    end

    if (outputs_judged) begin
      // Known control outputs
      if ($isunknown(pt_ready) || $isunknown(px_valid))
        fail("pt_ready or px_valid is unknown");
      if (px_valid === 1'b1 && ($isunknown(px_data) || $isunknown(px_last)))
        fail("px_data or px_last is unknown while px_valid is high");

      // Held word
      if (hold_previous && !core_in_reset(now)) begin
        if (px_valid !== 1'b1 || px_data !== held_data || px_last !== held_last)
          fail($sformatf("px word %016h (last %b) changed or was withdrawn before it was taken", held_data, held_last));
      end

      // A word needs a complete group
      if (px_valid === 1'b1 && expected_groups.size() == 0)
        fail("px_valid is high with no complete group pending");

      if (px_valid === 1'b1 && px_ready === 1'b1)
        take_pixel_word();
    end
    hold_previous = (px_valid === 1'b1 && px_ready !== 1'b1);
    held_data = px_data;
    held_last = px_last;

    // Words lost to a reset still count until the reset acts
    if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
      if (accept_blocked || !outputs_judged) begin
        if (word_kind(pt_data) == KIND_POINT)
          count_event(0);
      end else begin
        accept_word(pt_data);
      end
    end

    // Progress
    transfer = (pt_valid === 1'b1 && pt_ready === 1'b1) || (px_valid === 1'b1 && px_ready === 1'b1);
    if (transfer || !rst_n)
      idle_cycles = 0;
    else if ((send_words.size() > 0 || pt_valid_drive || expected_groups.size() > 0) && px_ready_drive)
      idle_cycles++;
    if (idle_cycles == STALL_LIMIT) begin
      fail($sformatf("no word moved for %0d cycles with work pending", STALL_LIMIT));
      report_and_finish();
    end
    px_ready_drive <= next_px_ready();

    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
      report_and_finish();
    end
  end

  // APB clock monitor

  // In test mode presetn reaches the APB side without its synchronizer.
  always @(posedge pclk) begin
    if (!test_phase) begin
      if (apb_side_in_reset($realtime)) begin
        apb_judged = 1'b1;
        if (apb_pready !== 1'b0)
          fail("apb_pready is not low while the APB side is in reset");
      end else if (apb_judged && $isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end
    end
  end

  // APB master

  bit apb_busy;

  function automatic void check_access(bit write, logic [11:0] address, logic [31:0] data,
                                       logic [31:0] read_data, logic error, realtime at);
    int index;
    bit mapped;
    bit read_only;
    bit expect_low;
    bit expect_high;
    realtime lag_start;
    index = int'(address[11:2]);
    mapped = index <= 5;
    read_only = index >= 2;
    if ($isunknown(error) || (!write && $isunknown(read_data))) begin
      fail($sformatf("APB %s of %03h completes with unknown bits", write ? "write" : "read", address));
      return;
    end
    if (error !== (!mapped || (write && read_only))) begin
      fail($sformatf("APB %s of %03h: pslverr is %b", write ? "write" : "read", address, error));
      return;
    end
    if (write) begin
      if (index == 0) begin
        register_shape = data[0];
        add_candidate();
      end else if (index == 1) begin
        register_scale = int'(data[15:0]);
        add_candidate();
      end
      return;
    end
    if (!mapped) begin
      if (read_data !== 32'h0)
        fail($sformatf("APB read of unmapped %03h returns %08h", address, read_data));
      return;
    end
    lag_start = at - CORE_READY_LAG * PCLK_PERIOD;
    expect_low = (rst_fall_time + 3.0 * clk_period <= lag_start)
              && (!rst_n || at <= rst_rise_time + RESET_HOLD * clk_period);
    expect_high = ready_time >= 0.0 && ready_time <= lag_start
               && presetn_rise_time + 4.0 * PCLK_PERIOD <= lag_start;
    case (index)
      0: if (read_data !== {31'h0, register_shape})
           fail($sformatf("CTRL reads %08h, expected %08h", read_data, {31'h0, register_shape}));
      1: if (read_data !== {16'h0, 16'(register_scale)})
           fail($sformatf("SCALE reads %08h, expected %08h", read_data, register_scale));
      2: begin
        if (read_data[31:2] !== 30'h0)
          fail($sformatf("STATUS reads %08h, bits 31:2 set", read_data));
        if (read_data[0] === 1'b0)
          confirm_settings();
        if (expect_low && read_data[1] !== 1'b0)
          fail("STATUS.CORE_READY is high while the core is in reset");
        if (expect_high && read_data[1] !== 1'b1)
          fail("STATUS.CORE_READY is low while the core is running");
      end
      3: if (expect_low ? read_data !== 0 : !(copy_pending(read_data, at) || count_seen(0, longint'(read_data), at - COUNTER_AGE * PCLK_PERIOD, at)))
           fail($sformatf("POINTS reads %0d, not a count of the last %0d pclk cycles (now %0d)", read_data, COUNTER_AGE, counts[0]));
      4: if (expect_low ? read_data !== 0 : !(copy_pending(read_data, at) || count_seen(1, longint'(read_data), at - COUNTER_AGE * PCLK_PERIOD, at)))
           fail($sformatf("GROUPS reads %0d, not a count of the last %0d pclk cycles (now %0d)", read_data, COUNTER_AGE, counts[1]));
      default: if (read_data !== ID_VALUE)
           fail($sformatf("ID reads %08h", read_data));
    endcase
    if ((index == 3 || index == 4) && read_data !== 32'h0)
      copy_read = 1'b1;
  endfunction

  // One transfer: setup from now, access until apb_pready
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    int generation;
    int waits;
    bit done;
    logic error;
    while (apb_busy || !presetn)
      @(posedge pclk);
    apb_busy = 1'b1;
    generation = apb_generation;
    #(DRIVE_SKEW);
    psel_drive = 1'b1;
    penable_drive = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_SKEW);
    penable_drive = 1'b1;
    done = 1'b0;
    waits = 0;
    read_data = 32'h0;
    error = 1'b0;
    while (!done && generation == apb_generation && waits < APB_WAIT_LIMIT) begin
      @(posedge pclk);
      if (generation != apb_generation)
        break;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end else if (!apb_side_in_reset($realtime)) begin
        fail($sformatf("apb_pready is low in the access phase of a %s of %03h", write ? "write" : "read", address));
      end
      waits++;
    end
    if (!done && generation == apb_generation)
      fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
    if (done)
      check_access(write, address, data, read_data, error, $realtime);

    // A transfer that follows at once sets up in this cycle, back to back
    #(DRIVE_SKEW);
    psel_drive = 1'b0;
    penable_drive = 1'b0;
    apb_busy = 1'b0;
    completed = done;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    apb_transfer(1'b1, address, data, ignored, completed);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    apb_transfer(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] ignored;
    apb_read(address, ignored);
  endtask

  // Poll STATUS until PENDING reads 0
  task automatic settle();
    logic [31:0] status;
    for (int poll = 0; poll < SETTLE_POLLS; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail($sformatf("STATUS.PENDING still high after %0d reads", SETTLE_POLLS));
  endtask

  task automatic write_settings(input bit shape, input int scale);
    apb_write(ADDRESS_CTRL, {31'h0, shape});
    apb_write(ADDRESS_SCALE, scale);
    settle();
  endtask

  // Background APB traffic

  bit apb_background;
  bit apb_background_writes;
  int apb_write_choices [6] = '{'h0080, 'h0100, 'h0155, 'h0200, 'h03FF, 'h00C0};

  initial begin
    forever begin
      wait (apb_background);
      repeat (random_range(1, 12))
        @(posedge pclk);
      if (apb_background && presetn) begin
        int choice;
        choice = random_range(0, 99);
        if (apb_background_writes && choice < 10)
          apb_write(ADDRESS_CTRL, random_word());
        else if (apb_background_writes && choice < 20)
          apb_write(ADDRESS_SCALE, apb_write_choices[random_range(0, 5)]);
        else if (choice < 25)
          apb_write(12'(random_range(6, 1023) * 4), random_word());
        else if (choice < 30)
          apb_check(12'(random_range(6, 1023) * 4 + random_range(0, 3)));
        else if (choice < 33)
          apb_write(12'(random_range(2, 5) * 4), random_word());
        else
          apb_check(12'(random_range(0, 5) * 4 + random_range(0, 3)));
      end
    end
  end

  // Waiting

  task automatic wait_clk(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  task automatic wait_ready();
    while (pt_ready !== 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (send_words.size() > 0 || pt_valid_drive)
      @(posedge clk);
  endtask

  task automatic drain();
    wait_sent();
    while (expected_groups.size() > 0 || open_group != null)
      @(posedge clk);
    wait_clk(4);
  endtask

  // Exact counters once the stream is quiet
  task automatic check_counters();
    logic [31:0] value;
    wait_pclk(COUNTER_AGE + 4);
    apb_read(ADDRESS_POINTS, value);
    if (value !== 32'(counts[0]))
      fail($sformatf("POINTS reads %0d after a quiet stream, expected %0d", value, counts[0]));
    apb_read(ADDRESS_GROUPS, value);
    if (value !== 32'(counts[1]))
      fail($sformatf("GROUPS reads %0d after a quiet stream, expected %0d", value, counts[1]));
  endtask

  // Resets

  task automatic core_reset_fall();
    @(posedge clk);
    #(random_phase(clk_period));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rise(input int low_edges);
    repeat (low_edges)
      @(posedge clk);
    #(random_phase(clk_period));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_now(input int low_edges);
    presetn = 1'b0;
    repeat (low_edges)
      @(posedge pclk);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_fall_time = 0.0;
    presetn_fall_time = 0.0;
    rst_flush_pending = 1'b1;
    accept_blocked = 1'b1;
    wait_pclk(4);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b1;
    wait_clk(random_range(4, 20));
    #(random_phase(clk_period));
    rst_n = 1'b1;
    wait_ready();
    settle();
  endtask

  // First access after presetn: its access phase starts on the third edge,
  // is refused on the fourth and must complete on the fifth. STATUS reads 3
  // after presetn alone, and PENDING is high after both resets.
  task automatic apb_first_access(input bit core_running);
    logic [31:0] status;
    apb_busy = 1'b1;
    wait_pclk(2);
    #(DRIVE_SKEW);
    psel_drive = 1'b1;
    penable_drive = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_STATUS;
    @(posedge pclk);
    #(DRIVE_SKEW);
    penable_drive = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b0)
      fail("apb_pready is high on the fourth pclk edge after presetn rose");
    @(posedge pclk);
    status = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail("the first access after presetn did not complete in its first cycle out of reset");
    end else begin
      check_access(1'b0, ADDRESS_STATUS, 32'h0, status, apb_pslverr, $realtime);
      if (core_running ? status !== 32'h3 : status[0] !== 1'b1)
        fail($sformatf("the first STATUS read after presetn returns %08h", status));
    end
    #(DRIVE_SKEW);
    psel_drive = 1'b0;
    penable_drive = 1'b0;
    apb_busy = 1'b0;
  endtask

  // A read whose setup phase falls inside presetn completes on the fifth edge
  // after presetn rises, with the reset value of SCALE
  task automatic apb_access_inside_reset();
    int edges;
    apb_busy = 1'b1;
    @(posedge pclk);
    #(DRIVE_SKEW);
    drive_in_reset = 1'b1;
    psel_drive = 1'b1;
    penable_drive = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_SCALE;
    @(posedge pclk);
    #(DRIVE_SKEW);
    penable_drive = 1'b1;
    @(posedge presetn);
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 8);
    if (edges != 5)
      fail($sformatf("an access set up inside presetn completes on edge %0d after the release, not the fifth", edges));
    else if (apb_pslverr !== 1'b0 || apb_prdata !== DEFAULT_SCALE)
      fail($sformatf("an access set up inside presetn reads SCALE as %08h (pslverr %b)", apb_prdata, apb_pslverr));
    #(DRIVE_SKEW);
    psel_drive = 1'b0;
    penable_drive = 1'b0;
    drive_in_reset = 1'b0;
    apb_busy = 1'b0;
  endtask

  // Point shapes

  function automatic point_t colored(point_t p);
    p.red = random_range(0, 255);
    p.green = random_range(0, 255);
    p.blue = random_range(0, 255);
    p.alpha = random_range(64, 255);
    return p;
  endfunction

  // A 32-pixel point at the group center, clamped by z = 0, by a large
  // radius, at the clamp exactly, or just past it
  function automatic point_t centered_point(int gx, int gy);
    point_t p;
    p = colored(p);
    p.x = 1024 * gx + 512 + random_range(-15, 15);
    p.y = 512 * gy + 256 + random_range(-15, 15);
    case (random_range(0, 3))
      0: begin
        p.z = 0;
        p.rw = random_range(0, 'hFFFF);
      end
      1: begin
        p.z = random_range(1, 255);
        p.rw = 'hFFFF;
      end
      2: begin
        p.z = 'h100;
        p.rw = 'h2000;
      end
      default: begin
        p.z = random_range('h40, 'h400);
        p.rw = 32 * p.z + random_range(0, 100);
      end
    endcase
    if (sample_count(p, gx, gy, DEFAULT_SCALE) != 2048)
      fail("bench generator: centered point does not cover the group");
    return p;
  endfunction

  // A point whose box is the single quad (column, row) of the group
  function automatic point_t quad_point(int gx, int gy, int column, int row);
    point_t p;
    int r6;
    int r16;
    p = colored(p);
    r6 = random_range(32, 63);
    r16 = r6 >> 2;
    p.z = 'h100;
    p.rw = 4 * r6 + random_range(0, 3);
    p.x = 1024 * gx + 32 * column + random_range(r16, 31 - r16);
    p.y = 512 * gy + 32 * row + random_range(r16, 31 - r16);
    if (sample_count(p, gx, gy, DEFAULT_SCALE) != 4)
      fail("bench generator: quad point is not one quad");
    return p;
  endfunction

  // A point at the center of quad (column, row) that reaches all four pixel
  // centers, so every bank of the quad takes a weight
  function automatic point_t lit_quad_point(int gx, int gy, int column, int row);
    point_t p;
    int r6;
    p = colored(p);
    r6 = random_range(52, 63);
    p.z = 'h100;
    p.rw = 4 * r6;
    p.x = 1024 * gx + 32 * column + 16;
    p.y = 512 * gy + 32 * row + 16;
    if (sample_count(p, gx, gy, DEFAULT_SCALE) != 4 || scaled_distance(128, inverse_m(r6), inverse_sh(r6)) >= 64)
      fail("bench generator: lit quad point misses a pixel of its quad");
    return p;
  endfunction

  // A point of 3x3 quads inside one slice
  function automatic point_t tile_point(int gx, int gy, int slice);
    point_t p;
    p = colored(p);
    p.z = 'h100;
    p.rw = 4 * random_range(124, 127);
    p.x = 1024 * gx + 32 * (8 * slice + random_range(1, 6)) + 16;
    p.y = 512 * gy + 32 * random_range(1, 14) + 16;
    if (slice_quads(p, gx, gy, DEFAULT_SCALE, slice) != 9 || sample_count(p, gx, gy, DEFAULT_SCALE) != 36)
      fail("bench generator: tile point is not 3x3 quads in its slice");
    return p;
  endfunction

  function automatic int clamp_coordinate(longint value);
    if (value < 0)
      return 0;
    if (value > 'hFFFF)
      return 'hFFFF;
    return int'(value);
  endfunction

  // A point of random size, depth and place, partly outside the group at times
  function automatic point_t random_point(int gx, int gy, int scale);
    point_t p;
    int r6;
    int size;
    longint rw;
    p = colored(p);
    if (chance(5))
      p.alpha = 0;
    else if (chance(10))
      p.alpha = 255;
    size = random_range(0, 99);
    if (size < 40)
      r6 = random_range(32, 80);
    else if (size < 70)
      r6 = random_range(80, 300);
    else if (size < 90)
      r6 = random_range(300, 1000);
    else
      r6 = random_range(1000, 3000);
    p.z = chance(6) ? 0 : random_range(16, 4096);
    if (scale == 0)
      rw = random_range(0, 'hFFFF);
    else
      rw = (longint'(r6) * 4 * p.z) / scale;
    p.rw = (rw > 'hFFFF) ? 'hFFFF : int'(rw);
    r6 = radius_r6(p.rw, p.z, scale);
    if (chance(8)) begin
      p.x = random_range(0, 'hFFFF);
      p.y = random_range(0, 'hFFFF);
    end else begin
      p.x = clamp_coordinate(1024 * longint'(gx) + random_range(-(r6 >> 2) - 48, 1023 + (r6 >> 2) + 48));
      p.y = clamp_coordinate(512 * longint'(gy) + random_range(-(r6 >> 2) - 48, 511 + (r6 >> 2) + 48));
    end
    return p;
  endfunction

  // A group of random points, with stray and discarded words around it when noisy
  function automatic void push_random_group(int most_points, bit noisy);
    int gx;
    int gy;
    int count;
    gx = random_range(0, 63);
    gy = random_range(0, 127);
    if (noisy && chance(30)) begin
      push_point(random_point(gx, gy, register_scale));
      push_end();
      push_reserved();
    end
    push_start(gx, gy);
    count = random_range(0, most_points);
    for (int i = 0; i < count; i++) begin
      if (noisy && chance(4))
        push_reserved();
      if (noisy && chance(3))
        push_start(random_range(0, 63), random_range(0, 127));
      push_point(random_point(gx, gy, register_scale));
    end
    push_end();
  endfunction

  // Background point traffic keeps a few groups in flight
  bit traffic_enabled;
  int traffic_points;
  int traffic_depth;
  bit traffic_noisy;

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_enabled && send_words.size() < 8 && expected_groups.size() < traffic_depth)
        push_random_group(traffic_points, traffic_noisy);
    end
  end

  // Stray point words between the groups keep POINTS moving every few cycles
  int trickle_gap = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (trickle_gap > 0 && send_words.size() < 8) begin
        push_point(random_point(0, 0, register_scale));
        wait_clk(random_range(1, trickle_gap));
      end
    end
  end

  // Runs

  task automatic run_workload();
    int groups;
    int first;
    int last;
    longint samples;
    longint cycles;
    longint milli;
    groups = 12;
    watchdog_cycles = 60000;
    power_up();
    for (int group = 0; group < groups; group++) begin
      int gx;
      int gy;
      gx = random_range(0, 63);
      gy = random_range(0, 127);
      push_start(gx, gy);
      for (int i = 0; i < 9; i++)
        push_point(centered_point(gx, gy));
      push_end();
    end
    drain();
    check_counters();

    // Steady window from the second group's px_last to the last one's
    first = groups_started - groups;
    last = first + groups - 1;
    first = first + 1;
    samples = 0;
    for (int ordinal = first + 1; ordinal <= last; ordinal++)
      samples += group_samples[ordinal];
    cycles = px_last_cycle[last] - px_last_cycle[first];
    milli = (samples * 1000) / cycles;
    $display("  workload: %0d samples in %0d cycles from group %0d to group %0d", samples, cycles, first, last);
    $display("FIGURE samples_per_cycle %0d.%03d", milli / 1000, milli % 1000);
    $display("FIGURE steady_start_ns %0.1f", px_last_time[first]);
    $display("FIGURE steady_end_ns %0.1f", px_last_time[last]);
  endtask

  // Dense overlap, four groups to each slice in turn. Each group walks six
  // segments of 200 one-quad points, one for every spacing of same-pixel hits
  // from 1 to 6, and three 3x3-quad points after the first segment. Those give
  // the walker 24 more cycles a group than the input has words, so from the
  // first of them on its FIFO never runs dry and the walker sets the pace. A
  // group opens on the quads that closed the one before it in the same slice,
  // and each px_last then comes exactly as many cycles after the one before
  // as the walker spent on the group: its quads, plus one for every cycle
  // that it stalled. A group of 1,227 walker cycles also outlasts the 1,024
  // of resolve, so no swap waits. The first group after an idle spell and the
  // last of a stream can see px_last a cycle early, so the third group of each
  // slice, with neighbours in the same slice on both sides, is the one timed.
  task automatic run_dense();
    int slices [16] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
    int tail_quads [$];
    int gx;
    int gy;
    int first_ordinal;
    int walk_base [4];
    longint stalls;
    watchdog_cycles = 60000;
    power_up();
    write_settings(SHAPE_BOX, DEFAULT_SCALE);

    // Short groups into slice 0 ahead of the dense ones. Each group change
    // folds an end and a start into slice 0's next point token, so a token
    // that returned fewer than its three credits would leave slice 0 below
    // the seven that it needs at one point a cycle.
    for (int group = 0; group < 8; group++) begin
      gx = random_range(0, 63);
      gy = random_range(0, 127);
      push_start(gx, gy);
      for (int i = 0; i < 4; i++)
        push_point(quad_point(gx, gy, random_range(0, 7), random_range(0, 15)));
      push_end();
    end
    drain();
    first_ordinal = groups_started;
    for (int slice = 0; slice < 4; slice++)
      walk_base[slice] = ras_probe_pkg::walks[slice].size();
    for (int group = 0; group < 16; group++) begin
      int spacings [$];
      int slice;
      bit same_slice;
      slice = slices[group];
      same_slice = group % 4 != 0;

      // Same slice and origin: the group opens on the quads that closed the last one
      if (!same_slice) begin
        gx = random_range(0, 63);
        gy = random_range(0, 127);
      end
      for (int spacing = 1; spacing <= 6; spacing++) begin
        if (!same_slice || spacing != tail_quads.size())
          spacings.push_back(spacing);
      end
      spacings.shuffle();
      push_start(gx, gy);
      for (int segment = 0; segment < 6; segment++) begin
        int quads [$];
        if (segment == 0 && same_slice) begin
          quads = tail_quads;
        end else begin
          int spacing;
          spacing = spacings.pop_front();
          while (quads.size() < spacing) begin
            int quad;
            bit fresh;
            quad = 16 * (8 * slice + random_range(0, 7)) + random_range(0, 15);
            fresh = 1'b1;
            foreach (quads[j])
              fresh = fresh && quads[j] != quad;
            if (fresh)
              quads.push_back(quad);
          end
        end
        for (int i = 0; i < 200; i++)
          push_point(quad_point(gx, gy, quads[i % quads.size()] / 16, quads[i % quads.size()] % 16));
        if (segment == 0) begin
          for (int i = 0; i < 3; i++)
            push_point(tile_point(gx, gy, slice));
        end
        tail_quads = quads;
      end
      push_end();
    end
    drain();
    check_counters();

    // Walker cycles of the third group of each slice against its quads
    stalls = 0;
    for (int group = 2; group < 16; group += 4) begin
      int ordinal;
      longint spacing;
      longint quads;
      ordinal = first_ordinal + group;
      spacing = px_last_cycle[ordinal] - px_last_cycle[ordinal - 1];
      quads = group_samples[ordinal] / 4;
      $display("  dense: group %0d in slice %0d, px_last %0d cycles after the previous one for %0d quads",
               ordinal, slices[group], spacing, quads);
      if (spacing != quads)
        fail($sformatf("dense: slice %0d walked the %0d quads of group %0d in %0d cycles", slices[group], quads, ordinal, spacing));
      stalls += spacing - quads;
    end
    $display("FIGURE same_pixel_stalls %0d", stalls);
    judge_dense_walks(slices, first_ordinal, walk_base);
  endtask

  // With the white-box probes bound (make -f scripts/bench.mk bench-checks),
  // every dense group is also judged inside its slice: a stall is a cycle
  // without a quad after a cycle in which a point token waited at the FIFO
  // head, and each group's quads must be walked in as many cycles.
  function automatic void judge_dense_walks(int slices [16], int first_ordinal, int walk_base [4]);
    longint same_pixel;
    longint swap;
    foreach (ras_probe_pkg::walker_bound[slice]) begin
      if (!ras_probe_pkg::walker_bound[slice])
        return;
    end
    same_pixel = 0;
    swap = 0;
    for (int group = 0; group < 16; group++) begin
      int slice;
      int index;
      int quads;
      longint span;
      ras_probe_pkg::walk_t walk;
      slice = slices[group];
      index = walk_base[slice] + group;
      quads = group_samples[first_ordinal + group] / 4;
      if (index >= ras_probe_pkg::walks[slice].size()) begin
        fail($sformatf("dense: slice %0d opened no buffer for dense group %0d", slice, group));
        continue;
      end
      walk = ras_probe_pkg::walks[slice][index];
      span = (walk.quads == 0) ? 0 : walk.last_quad - walk.first_quad + 1;
      $display("  dense probe: group %0d in slice %0d, %0d quads in %0d walker cycles, %0d same-pixel and %0d swap stall cycles",
               first_ordinal + group, slice, walk.quads, span, walk.stalls, walk.swap_stalls);
      if (walk.quads != quads)
        fail($sformatf("dense probe: slice %0d walked %0d quads of group %0d, expected %0d", slice, walk.quads, first_ordinal + group, quads));
      if (span != walk.quads)
        fail($sformatf("dense probe: slice %0d took %0d cycles for the %0d quads of group %0d", slice, span, walk.quads, first_ordinal + group));
      same_pixel += walk.stalls;
      swap += walk.swap_stalls;
    end
    $display("  dense probe: %0d same-pixel and %0d swap stall cycles in the dense slices", same_pixel, swap);
    if (same_pixel != 0)
      fail($sformatf("dense probe: the slices stalled %0d cycles with a point waiting", same_pixel));
  endfunction

  // A strict group: settings confirmed before its start, no write until it is accepted
  function automatic void push_strict_group(int points);
    int gx;
    int gy;
    gx = random_range(0, 63);
    gy = random_range(0, 127);
    push_start(gx, gy);
    push_point(centered_point(gx, gy));
    for (int i = 0; i < points; i++)
      push_point(random_point(gx, gy, register_scale));
    push_end();
  endfunction

  function automatic void check_strict();
    if (last_started == null || last_started.models.size() != 1)
      fail("bench: a strict group has more than one candidate set");
  endfunction

  task automatic strict_group(input int points);
    push_strict_group(points);
    wait_sent();
    check_strict();
  endtask

  // Recovery after a core reset: a word offered through the reset is either
  // taken before the reset acts or refused until pt_ready rises. The next
  // group waits at the port from the first cycle after the release, lands
  // on quads that held sums before the reset, and carries the programmed
  // settings.
  task automatic core_recover();
    px_mode = PX_ALWAYS;
    wait_ready();
    apb_check(ADDRESS_CTRL);
    apb_check(ADDRESS_SCALE);
    apb_check(ADDRESS_POINTS);
    apb_check(ADDRESS_GROUPS);
    settle();
    strict_group(6);
    drain();
    check_counters();
  endtask

  function automatic void push_recovery_group();
    int gx;
    int gy;
    gx = random_range(0, 63);
    gy = random_range(0, 127);
    push_start(gx, gy);
    for (int slice = 0; slice < 4; slice++) begin
      push_point(quad_point(gx, gy, 8 * slice, 0));
      push_point(quad_point(gx, gy, 8 * slice + 7, 15));
    end
    push_point(centered_point(gx, gy));
    push_end();
  endfunction

  task automatic run_reset_core();
    watchdog_cycles = 60000;
    power_up();
    write_settings(SHAPE_BOX, 'h0180);
    for (int round = 0; round < 3; round++) begin
      traffic_points = 10;
      traffic_noisy = 1'b1;
      traffic_enabled = 1'b1;
      px_mode = (round == 2) ? PX_LOW : PX_RANDOM;
      px_percent = 70;
      apb_background = 1'b1;
      wait_clk(random_range(500, 2500));
      if (round == 1) begin
        fork
          apb_write(ADDRESS_SCALE, 'h0180);
        join_none
        wait_clk(random_range(12, 40));
      end
      traffic_enabled = 1'b0;
      core_reset_fall();
      send_words.delete();
      push_point(random_point(0, 0, register_scale));
      core_reset_rise(3);
      push_recovery_group();
      apb_background = 1'b0;
      core_recover();
    end
    test_mode_phase();
  endtask

  // Test mode with scan_en low. Every RAM's read and write enables are held
  // off, and the synchronized resets are replaced by their pins. A group
  // waits at px_ready with the output queue full: words 0 to 2 in the output
  // stages and words 3 to 130 in the queue's 128 RAM words (even words in one
  // RAM, odd in the other). A few words are then taken in test mode. From the
  // fourth on, each repeats the one two before it, since both RAMs keep the
  // last words that they read. The words that resolve writes meanwhile never
  // reach the RAMs, so once test_mode falls the queue reads words 3 on again
  // where they should be.
  task automatic test_mode_phase();
    int gx;
    int gy;
    int held;
    group_record group;
    px_mode = PX_LOW;
    settle();

    // Row 0 lit quad by quad, so that neighbouring words differ
    gx = random_range(0, 63);
    gy = random_range(0, 127);
    push_start(gx, gy);
    for (int column = 0; column < 32; column++)
      push_point(lit_quad_point(gx, gy, column, 0));
    push_point(centered_point(gx, gy));
    for (int i = 0; i < 8; i++)
      push_point(random_point(gx, gy, register_scale));
    push_end();
    wait_sent();
    wait (expected_groups.size() == 1 && px_valid === 1'b1);
    wait_clk(600);
    group = expected_groups[0];
    if (group.next_word != 0)
      fail("test mode: the group does not wait at px_ready");

    // Words through RAMs whose enables are held off
    test_words.delete();
    test_phase = 1'b1;
    #(DRIVE_SKEW);
    test_mode = 1'b1;
    px_mode = PX_ALWAYS;
    wait (test_words.size() >= 8);
    px_mode = PX_LOW;
    wait_clk(100);
    held = test_words.size();
    for (int index = 0; index < held; index++) begin
      logic [63:0] expected;
      expected = (index < 3) ? group.models[0].word(index) : test_words[index - 2];
      if (test_words[index] !== expected) begin
        fail($sformatf("test mode: word %0d is %016h, expected %016h", index, test_words[index], expected));
        break;
      end
    end

    // Back in functional mode, word k of the group is taken k-th, after the
    // three output stages, up to word 130. Words 131 on were written in test
    // mode, so their RAM words still hold words 3 on, and later words passed
    // the slices' RAMs in test mode.
    #(DRIVE_SKEW);
    test_mode = 1'b0;
    wait_clk(20);
    px_mode = PX_ALWAYS;
    wait (test_words.size() >= held + 131);
    for (int index = held + 3; index < held + 131; index++) begin
      int word;
      word = (index > 130) ? index - 128 : index;
      if (test_words[index] !== group.models[0].word(word)) begin
        fail($sformatf("test mode: word %0d taken after test mode is %016h, not word %0d (%016h)",
                       index, test_words[index], word, group.models[0].word(word)));
        break;
      end
    end
    wait (expected_groups.size() == 0);
    $display("  test mode: %0d words taken with the RAMs held off, 128 read back after it", held);
    test_mode = 1'b1;

    // Resets from their pins
    @(posedge clk);
    #(random_phase(clk_period));
    if (pt_ready !== 1'b1)
      fail("test mode: pt_ready is low before the core reset");
    rst_n = 1'b0;
    @(posedge clk);
    #(DRIVE_SKEW);
    if (pt_ready !== 1'b0)
      fail("test mode: pt_ready is still high one clk edge after rst_n fell");
    @(posedge pclk);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b0;
    #(DRIVE_SKEW);
    if (apb_pready !== 1'b0)
      fail("test mode: apb_pready does not fall with presetn");
    wait_pclk(3);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b1;
    #(DRIVE_SKEW);
    if (apb_pready !== 1'b1)
      fail("test mode: apb_pready does not rise with presetn");
    wait_pclk(2);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b0;

    // Back to functional mode under both resets, then a clean release
    wait_pclk(2);
    test_mode = 1'b0;
    wait_pclk(4);
    #(random_phase(PCLK_PERIOD));
    presetn = 1'b1;
    core_reset_rise(4);
    wait_ready();
    wait_pclk(8);
    test_phase = 1'b0;
    settle();
    strict_group(6);
    drain();
    check_counters();
  endtask

  // A burst that fills every slice FIFO in turn
  function automatic void push_burst_group();
    int gx;
    int gy;
    gx = random_range(0, 63);
    gy = random_range(0, 127);
    push_start(gx, gy);
    for (int slice = 3; slice >= 0; slice--) begin
      for (int i = 0; i < 20; i++)
        push_point(tile_point(gx, gy, slice));
    end
    push_end();
  endfunction

  // rst_n swept over every cycle after one point's acceptance while a settings
  // write crosses the clocks; each reset is followed by a burst, so a credit
  // counter that overshoots overflows a FIFO and loses a point
  task automatic run_credit_sweep();
    int offsets;
    offsets = 48;
    watchdog_cycles = 2000 * offsets + 10000;
    power_up();
    write_settings(SHAPE_BOX, DEFAULT_SCALE);
    push_burst_group();
    for (int offset = 0; offset < offsets; offset++) begin
      int gx;
      int gy;
      longint accepted;
      drain();

      fork
        apb_write(ADDRESS_SCALE, DEFAULT_SCALE);
      join_none
      wait_clk(18);
      accepted = point_words_accepted;
      gx = random_range(0, 63);
      gy = random_range(0, 127);
      push_start(gx, gy);
      push_point(centered_point(gx, gy));
      wait (point_words_accepted > accepted);
      wait_clk(offset);
      #(random_phase(clk_period));
      rst_n = 1'b0;
      send_words.delete();
      push_reserved();
      core_reset_rise(3);
      push_burst_group();
      wait_ready();
    end
    drain();
    settle();
    strict_group(4);
    drain();
    check_counters();
  endtask

  // presetn swept from the access phase of a write over the cycles of its crossing
  task automatic run_reset_apb();
    watchdog_cycles = 80000;
    power_up();
    write_settings(SHAPE_BOX, 'h0180);
    traffic_points = 8;
    traffic_noisy = 1'b1;
    for (int offset = -1; offset < 7; offset++) begin
      traffic_enabled = 1'b1;
      px_mode = PX_RANDOM;
      px_percent = 80;
      apb_background = 1'b1;
      wait_clk(random_range(200, 900));
      apb_background = 1'b0;
      while (apb_busy)
        @(posedge pclk);
      if (offset < 0) begin
        fork
          apb_write(ADDRESS_SCALE, 'h0155);
        join_none
        @(posedge pclk);
      end else begin
        apb_write(ADDRESS_SCALE, apb_write_choices[random_range(0, 5)]);
        wait_pclk(offset);
      end
      #(random_phase(PCLK_PERIOD));
      if (offset < 0 || offset % 2 == 0) begin
        apb_reset_now(3);
        apb_first_access(1'b1);
      end else begin
        fork
          apb_reset_now(4);
        join_none
        apb_access_inside_reset();
      end
      apb_check(ADDRESS_CTRL);
      apb_check(ADDRESS_SCALE);
      apb_check(ADDRESS_ID);
      settle();
      traffic_enabled = 1'b0;
      if (offset % 2 == 0)
        strict_group(4);
      write_settings(SHAPE_BOX, 'h0180 + offset + 1);
      strict_group(4);
    end

    // A group accepted while presetn holds the APB side keeps the settings
    // from before it
    write_settings(SHAPE_BOX, 'h01A0);
    fork
      apb_reset_now(24);
    join_none
    wait_pclk(8);
    strict_group(4);
    @(posedge presetn);
    apb_first_access(1'b1);
    settle();
    strict_group(4);
    px_mode = PX_ALWAYS;
    drain();
    check_counters();
  endtask

  task automatic run_reset_both();
    watchdog_cycles = 60000;
    power_up();
    write_settings(SHAPE_BOX, 'h00C0);
    traffic_points = 8;
    traffic_noisy = 1'b1;
    for (int round = 0; round < 4; round++) begin
      traffic_enabled = 1'b1;
      px_mode = PX_RANDOM;
      px_percent = 60;
      apb_background = 1'b1;
      apb_background_writes = (round == 1);
      wait_clk(random_range(400, 2000));
      apb_background = 1'b0;
      traffic_enabled = 1'b0;
      while (apb_busy)
        @(posedge pclk);
      if (round == 2) begin
        fork
          apb_write(ADDRESS_CTRL, 32'h1);
        join_none
        @(posedge pclk);
      end
      @(posedge pclk);
      #(random_phase(PCLK_PERIOD));
      fork
        begin
          rst_n = 1'b0;
          core_reset_rise(3);
        end
        begin
          #(random_phase(clk_period));
          apb_reset_now((round == 3) ? 40 : 3);
        end
      join_none
      @(negedge rst_n);
      send_words.delete();
      push_point(random_point(0, 0, register_scale));
      @(posedge rst_n);
      push_recovery_group();
      @(posedge presetn);
      apb_first_access(1'b0);
      apb_check(ADDRESS_CTRL);
      apb_check(ADDRESS_SCALE);
      px_mode = PX_ALWAYS;
      wait_ready();
      settle();
      strict_group(4);
      write_settings(SHAPE_BOX, 'h00C0);
      strict_group(4);
      drain();
      check_counters();
    end
  endtask

  task automatic run_apb();
    logic [31:0] value;
    int points_before;
    watchdog_cycles = 60000;
    power_up();

    // Reset values and identity
    for (int index = 0; index < 6; index++)
      apb_check(12'(4 * index));

    // Readback of every writable bit, sub-word addresses alias
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDRESS_CTRL);
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDRESS_CTRL);
    apb_write(ADDRESS_SCALE, 32'hFFFF_FFFF);
    apb_check(ADDRESS_SCALE);
    apb_write(ADDRESS_SCALE, 32'h1234_5678);
    apb_check(ADDRESS_SCALE);
    apb_write(12'h003, 32'h1);
    for (int offset = 0; offset < 4; offset++)
      apb_check(ADDRESS_CTRL + offset);
    apb_write(12'h006, 32'h0000_A5C3);
    for (int offset = 0; offset < 4; offset++)
      apb_check(ADDRESS_SCALE + offset);
    apb_check(12'h017);

    // Errors: unmapped addresses, read-only registers
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      address = (i < 8) ? 12'(32'h018 << i) : 12'(random_range(6, 1023) * 4);
      if (address < 12'h018)
        address = 12'h018;
      apb_write(address, random_word());
      apb_check(address);
    end
    apb_write(12'h800, 32'h0);
    apb_write(12'h804, 32'h0);
    apb_write(12'hC00, 32'h0);
    apb_write(12'h400, 32'h0);
    apb_check(12'h800);
    apb_check(12'h804);
    apb_check(12'hFFC);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_POINTS, 32'h1234_5678);
    apb_write(ADDRESS_GROUPS, 32'h1234_5678);
    apb_write(ADDRESS_ID, 32'h0);
    for (int index = 0; index < 6; index++)
      apb_check(12'(4 * index));
    settle();

    // Scale corners drawn: zero scale leaves every radius at its lower clamp
    write_settings(SHAPE_GAUSSIAN, 0);
    strict_group(8);
    write_settings(SHAPE_BOX, 'hFFFF);
    strict_group(8);

    // Several writes while PENDING is high: the last one reaches the core
    apb_write(ADDRESS_SCALE, 'h0040);
    apb_write(ADDRESS_SCALE, 'h0400);
    apb_write(ADDRESS_CTRL, 'h0);
    apb_write(ADDRESS_SCALE, 'h0123);
    settle();
    strict_group(8);
    drain();

    // Counters after a known stream, read back to back while a slow stream
    // moves POINTS every few cycles, so a copy older than 16 pclk cycles shows
    points_before = counts[0];
    pt_gap_percent = 80;
    pt_gap_max = 6;
    push_point(random_point(0, 0, register_scale));
    push_end();
    push_reserved();
    for (int group = 0; group < 3; group++)
      push_random_group(12, 1'b1);
    push_start(3, 3);
    for (int i = 0; i < 120; i++)
      push_point(quad_point(3, 3, random_range(0, 31), random_range(0, 15)));
    push_end();
    while (send_words.size() > 20)
      apb_check(ADDRESS_POINTS);
    apb_background = 1'b1;
    drain();
    apb_background = 1'b0;
    pt_gap_percent = 0;
    check_counters();
    if (counts[0] - points_before < 1)
      fail("bench: the counter stream has no points");

    // A long core reset: CORE_READY low and counters at zero during it
    core_reset_fall();
    wait_clk(400);
    apb_check(ADDRESS_STATUS);
    wait_pclk(COUNTER_AGE + 2);
    apb_read(ADDRESS_POINTS, value);
    if (value !== 0)
      fail($sformatf("POINTS reads %0d during a core reset", value));
    apb_read(ADDRESS_GROUPS, value);
    if (value !== 0)
      fail($sformatf("GROUPS reads %0d during a core reset", value));
    apb_check(ADDRESS_STATUS);
    core_reset_rise(1);
    wait_ready();
    wait_pclk(CORE_READY_LAG + 1);
    apb_check(ADDRESS_STATUS);
    settle();
    strict_group(4);
    drain();
    check_counters();
  endtask

  // Settings changed between groups while the queues are full
  task automatic run_settings();
    int full_cycles;
    watchdog_cycles = 80000;
    power_up();
    px_mode = PX_LOW;
    for (int group = 0; group < 8; group++) begin
      int gx;
      int gy;
      gx = random_range(0, 63);
      gy = random_range(0, 127);
      push_start(gx, gy);
      push_point(centered_point(gx, gy));
      for (int i = 0; i < 50; i++)
        push_point(chance(50) ? tile_point(gx, gy, random_range(0, 3)) : random_point(gx, gy, DEFAULT_SCALE));
      push_end();
    end
    full_cycles = 0;
    while (full_cycles < 64 && (send_words.size() > 0 || pt_valid_drive)) begin
      @(posedge clk);
      full_cycles = (pt_ready === 1'b0 && pt_valid_drive) ? full_cycles + 1 : 0;
    end
    if (full_cycles < 64)
      $display("  settings: every word was taken before the queues filled");
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_SCALE, 'h0200);
    settle();
    push_strict_group(6);
    push_strict_group(6);
    px_mode = PX_RANDOM;
    px_percent = 70;
    wait_sent();
    check_strict();
    drain();

    // Changes while groups flow: either set per group, never a mix
    traffic_points = 10;
    traffic_noisy = 1'b0;
    traffic_enabled = 1'b1;
    for (int change = 0; change < 6; change++) begin
      wait_clk(random_range(200, 1200));
      if (chance(50))
        apb_write(ADDRESS_CTRL, random_word());
      apb_write(ADDRESS_SCALE, apb_write_choices[random_range(0, 5)]);
      if (chance(50))
        apb_write(ADDRESS_SCALE, apb_write_choices[random_range(0, 5)]);
      if (chance(50))
        apb_write(ADDRESS_CTRL, random_word());
      if (chance(50))
        settle();
    end
    traffic_enabled = 1'b0;
    settle();
    strict_group(6);
    px_mode = PX_ALWAYS;
    drain();
    check_counters();
  endtask

  // Coordinates past 16 bits have no point word
  function automatic void push_representable(point_t p);
    if (p.x >= 0 && p.x <= 'hFFFF && p.y >= 0 && p.y <= 'hFFFF)
      push_point(p);
  endfunction

  // Points at the arithmetic corners of one group
  function automatic void push_corner_group(int gx, int gy);
    point_t p;
    push_start(gx, gy);
    p = colored(p);
    p.z = 'h100;
    p.rw = 'h100;

    // Clamps: z = 0, rw = 0, the upper clamp exactly and one below it
    p.x = 1024 * gx + 300;
    p.y = 512 * gy + 100;
    p.z = 0;
    p.rw = 0;
    push_representable(p);
    p.z = 'h100;
    push_representable(p);
    p.rw = 'h2000;
    push_representable(p);
    p.rw = 'h1FFF;
    p.x = 1024 * gx + 700;
    push_representable(p);

    // Box edges: dropped and kept one step apart (r16 = 16)
    p.rw = 'h100;
    p.y = 512 * gy + 136;
    p.x = 1024 * gx - 17;
    push_representable(p);
    p.x = 1024 * gx - 16;
    push_representable(p);
    p.x = 1024 * gx + 1039;
    push_representable(p);
    p.x = 1024 * gx + 1040;
    push_representable(p);
    p.x = 1024 * gx + 136;
    p.y = 512 * gy - 17;
    push_representable(p);
    p.y = 512 * gy - 16;
    push_representable(p);
    p.y = 512 * gy + 527;
    push_representable(p);
    p.y = 512 * gy + 528;
    push_representable(p);

    // Far points that wrap into the group if cx or cy lose their upper bits
    p.y = 512 * gy + 136;
    for (int k = 1; k <= 3; k++) begin
      p.x = 1024 * gx + 4096 * k + 100;
      push_representable(p);
      p.x = 1024 * gx - 4096 * k + 100;
      push_representable(p);
    end
    p.x = 1024 * gx + 136;
    for (int k = 1; k <= 3; k++) begin
      p.y = 512 * gy + 4096 * k + 100;
      push_representable(p);
      p.y = 512 * gy - 4096 * k + 100;
      push_representable(p);
    end
    p.x = 'hFFFF;
    p.y = 'hFFFF;
    push_representable(p);
    p.x = 0;
    p.y = 0;
    push_representable(p);

    // Zero alpha over a lit pixel, and a full-group point
    p.x = 1024 * gx + 136;
    p.y = 512 * gy + 136;
    p.alpha = 0;
    push_representable(p);
    push_point(centered_point(gx, gy));
    push_end();
  endfunction

  // Two groups on one origin. Both buffers are empty first, so the swap does
  // not wait, and 72 cycles of tile points per slice keep each FIFO backed up
  // while the tail, the markers and the head arrive, so they are walked back
  // to back. Quad k of the tail and head is column k, row 3 + k of each tile.
  function automatic void push_swap_pair(int tail [$], int head [$]);
    push_start(20, 40);
    for (int i = 0; i < 8; i++) begin
      for (int slice = 0; slice < 4; slice++)
        push_point(tile_point(20, 40, slice));
    end
    foreach (tail[i]) begin
      for (int slice = 0; slice < 4; slice++)
        push_point(lit_quad_point(20, 40, 8 * slice + tail[i], 3 + tail[i]));
    end
    push_end();
    push_start(20, 40);
    foreach (head[i]) begin
      for (int slice = 0; slice < 4; slice++)
        push_point(lit_quad_point(20, 40, 8 * slice + head[i], 3 + head[i]));
    end
    push_end();
  endfunction

  task automatic run_markers();
    point_t p;
    watchdog_cycles = 60000;
    power_up();

    // Stray words before any group
    push_point(random_point(0, 0, DEFAULT_SCALE));
    push_end();
    push_reserved();
    push_point(centered_point(0, 0));
    push_end();

    // Empty and back-to-back groups
    push_start(5, 9);
    push_end();
    push_start(0, 0);
    push_end();
    push_start(63, 127);
    push_end();

    // Start inside a group, reserved words, stray end and points after it
    push_start(10, 20);
    push_point(random_point(10, 20, DEFAULT_SCALE));
    push_start(11, 21);
    push_point(centered_point(10, 20));
    push_reserved();
    push_point(random_point(10, 20, DEFAULT_SCALE));
    push_end();
    push_end();
    push_point(centered_point(10, 20));
    push_reserved();

    // Last points of a group and first of the next on the same quads, at full
    // rate, so the head revisits the tail across the buffer swap at every
    // spacing from 1 to 6
    drain();
    push_swap_pair('{0, 1, 2}, '{2, 1, 0});
    drain();
    push_swap_pair('{0, 1, 2, 3}, '{2, 1, 0, 3});

    // Large points at 128 walker cycles each keep every slice FIFO full for
    // long stretches, with the head token at every entry in turn
    push_start(7, 11);
    for (int i = 0; i < 34; i++)
      push_point(centered_point(7, 11));
    push_end();

    // Arithmetic corners, then a stack that saturates every sum of one quad per slice
    push_corner_group(1, 2);
    push_start(33, 66);
    for (int i = 0; i < 300; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        p = quad_point(33, 66, 8 * slice + 5, 3);
        p.alpha = 255;
        p.red = 255;
        p.green = (slice == 0) ? 0 : 128;
        push_point(p);
      end
    end
    push_end();

    // Lowest and highest origins, points reaching past their edges
    push_corner_group(0, 0);
    push_corner_group(63, 127);
    drain();
    check_counters();
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 80000;
    power_up();
    probe_enabled = 1'b1;
    traffic_points = 12;
    traffic_depth = 16;
    traffic_noisy = 1'b1;
    traffic_enabled = 1'b1;
    apb_background = 1'b1;
    pt_gap_percent = 10;
    pt_gap_max = 4;
    px_mode = PX_LOW;
    wait_clk(3000);
    px_mode = PX_RANDOM;
    px_percent = 50;
    wait_clk(2000);
    px_mode = PX_LOW;
    wait_clk(2500);
    px_mode = PX_BURSTS;
    burst_max = 200;
    wait_clk(3000);
    px_mode = PX_RANDOM;
    px_percent = 10;
    wait_clk(2500);
    px_mode = PX_HOLD_LAST;
    wait_clk(4000);
    px_mode = PX_RANDOM;
    px_percent = 95;
    traffic_enabled = 1'b0;
    apb_background = 1'b0;
    drain();
    check_counters();
  endtask

  task automatic run_random();
    watchdog_cycles = 80000;
    power_up();
    probe_enabled = 1'b1;
    pt_gap_percent = random_range(0, 40);
    pt_gap_max = random_range(1, 8);
    traffic_points = random_range(4, 20);
    traffic_noisy = 1'b1;
    traffic_enabled = 1'b1;
    apb_background = 1'b1;
    apb_background_writes = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      px_mode = random_range(0, 3);
      px_percent = random_range(20, 95);
      burst_max = random_range(10, 400);
      wait_clk(random_range(800, 2000));
    end
    traffic_enabled = 1'b0;
    apb_background = 1'b0;
    px_mode = PX_ALWAYS;
    settle();
    strict_group(6);
    drain();
    check_counters();
  endtask

  // Crossing tests. Each one starts from power-up when it runs alone, or
  // from the quiet state that the run before it left, and all share the
  // closing checks. Every task below is inlined at each call, so the tests
  // keep to one call site of each APB access.
  task automatic run_crossing(input string name);
    watchdog_cycles = cycle + 120000;
    if (cycle == 0) begin
      power_up();
    end else begin
      traffic_enabled = 1'b0;
      apb_background = 1'b0;
      apb_background_writes = 1'b0;
      probe_enabled = 1'b0;
      pt_gap_percent = 0;
      px_mode = PX_ALWAYS;
      drain();
      wait_ready();
    end
    case (name)
      "status_reset": status_sweep();
      "counter_copy": counter_sweep();
      default: snapshot_sweep();
    endcase
    traffic_enabled = 1'b0;
    pt_gap_percent = 0;
    px_mode = PX_ALWAYS;
    settle();
    strict_group(4);
    drain();
    check_counters();
  endtask

  // STATUS read back to back across core resets of 3 to 300 edges, each
  // falling at its own phase against the reads
  task automatic status_sweep();
    int lengths [12] = '{3, 4, 5, 6, 8, 12, 20, 35, 60, 100, 200, 300};
    for (int round = 0; round < 48; round++)
      status_across_reset(lengths[round % 12], 0.15 + 0.5 * ((7 * round) % 40));
  endtask

  // The reset falls once STATUS reads 2. Once CORE_READY reads 0, PENDING
  // must read 1 until the settings have been sent again, so a read of 0
  // fails, and so does PENDING falling before CORE_READY has risen.
  task automatic status_across_reset(input int low_edges, input real phase);
    logic [31:0] status;
    string seen;
    bit fired;
    bit reset_seen;
    bit resent;
    fired = 1'b0;
    reset_seen = 1'b0;
    resent = 1'b0;
    seen = "";
    for (int read = 0; read < SETTLE_POLLS && !resent; read++) begin
      apb_read(ADDRESS_STATUS, status);
      if (!fired) begin
        if (status === 32'h2) begin
          seen = "2";
          fired = 1'b1;
          fork
            begin
              #(phase - DRIVE_SKEW);
              rst_n = 1'b0;
              repeat (low_edges)
                @(posedge clk);
              #(random_phase(clk_period));
              rst_n = 1'b1;
            end
          join_none
        end
      end else begin
        seen = {seen, $sformatf(" %0d", status)};
        if (status[1] === 1'b0) begin
          if (status[0] !== 1'b1)
            fail($sformatf("STATUS reads %0d after CORE_READY fell in a core reset of %0d clk edges, before the settings were sent again",
                           status, low_edges));
          reset_seen = 1'b1;
        end else if (reset_seen && status[0] === 1'b0) begin
          resent = 1'b1;
        end
      end
    end
    $display("  status_reset: rst_n low over %0d clk edges, %0.2f ns after a read: STATUS %s", low_edges, phase, seen);
    if (!fired)
      fail("STATUS never read 2 before a core reset");
    else if (!reset_seen)
      fail($sformatf("STATUS never read CORE_READY as 0 across a core reset of %0d clk edges", low_edges));
    else if (!resent)
      fail($sformatf("STATUS.PENDING still high %0d reads after a core reset of %0d clk edges", SETTLE_POLLS, low_edges));
    wait (rst_n === 1'b1);
    wait_ready();
  endtask

  // POINTS and GROUPS read back to back from the first access after presetn
  // alone, held for 20 to 1,000 pclk cycles while points and groups flow.
  // check_access holds every read to the counts of the last 16 pclk cycles,
  // and allows zero only before the first copy after the reset. The first
  // non-zero read must complete by edge COPY_EDGE_BOUND after presetn rises.
  task automatic counter_sweep();
    int lengths [8] = '{20, 1000, 33, 250, 64, 500, 130, 21};
    traffic_points = 20;
    traffic_noisy = 1'b1;
    traffic_depth = 3;
    pt_gap_percent = 30;
    pt_gap_max = 6;
    px_mode = PX_ALWAYS;
    traffic_enabled = 1'b1;
    trickle_gap = 12;
    for (int round = 0; round < 8; round++) begin
      wait_clk(random_range(600, 1500));
      while (counts[1] == 0)
        @(posedge clk);
      while (apb_busy)
        @(posedge pclk);
      @(posedge pclk);
      #(random_phase(PCLK_PERIOD));
      apb_reset_now(lengths[round]);
      counter_reads(lengths[round], round % 3);
    end
    trickle_gap = 0;
  endtask

  string counter_names [3] = '{"POINTS", "GROUPS", "POINTS and GROUPS"};

  function automatic logic [11:0] counter_address(int pattern, int read);
    if (pattern == 0 || (pattern == 2 && read % 2 == 0))
      return ADDRESS_POINTS;
    return ADDRESS_GROUPS;
  endfunction

  // The first access is set up after the second edge after presetn rises,
  // is refused on the fourth and completes on the fifth. The rest follow
  // back to back, completing on every second edge.
  task automatic counter_reads(input int low_cycles, input int pattern);
    logic [31:0] value;
    logic [11:0] address;
    realtime first_edge;
    int first_nonzero;
    string seen;
    apb_busy = 1'b1;
    @(posedge pclk);
    first_edge = $realtime;
    @(posedge pclk);
    #(DRIVE_SKEW);
    address = counter_address(pattern, 0);
    psel_drive = 1'b1;
    penable_drive = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(DRIVE_SKEW);
    penable_drive = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b0)
      fail("apb_pready is high on the fourth pclk edge after presetn rose");
    @(posedge pclk);
    value = apb_prdata;
    if (apb_pready !== 1'b1)
      fail("the first access after presetn did not complete in its first cycle out of reset");
    else
      check_access(1'b0, address, 32'h0, value, apb_pslverr, $realtime);
    #(DRIVE_SKEW);
    psel_drive = 1'b0;
    penable_drive = 1'b0;
    apb_busy = 1'b0;
    first_nonzero = (value !== 32'h0) ? 5 : 0;
    seen = $sformatf("%0d", value);

    for (int read = 1; read < 30; read++) begin
      int completed;
      address = counter_address(pattern, read);
      apb_read(address, value);
      completed = $rtoi(($realtime - DRIVE_SKEW - first_edge) / PCLK_PERIOD + 0.5) + 1;
      if (first_nonzero == 0 && value !== 32'h0)
        first_nonzero = completed;
      if (read < 12)
        seen = {seen, $sformatf(" %0d", value)};
    end
    $display("  counter_copy: presetn low over %0d pclk edges, counts %0d and %0d when it fell, %s reads from edge 5: %s, first non-zero on edge %0d",
             low_cycles, counts_at_apb_reset[0], counts_at_apb_reset[1], counter_names[pattern], seen, first_nonzero);
    if (first_nonzero == 0 || first_nonzero > COPY_EDGE_BOUND)
      fail($sformatf("the first non-zero counter read after presetn completes on edge %0d, later than edge %0d", first_nonzero, COPY_EDGE_BOUND));
  endtask

  // Core resets aimed across the counter snapshot's handshake. For each
  // length, the reset acts at every clk offset from 1 to 44 after the core
  // raises its request and loads the word. The probe sees the APB
  // acknowledge fall, after which the request rises on the second clk edge,
  // and reports the offset at which each reset acted. Without the probe
  // the resets fall at the same offsets from an arbitrary edge, and only
  // the ports are judged.
  task automatic snapshot_sweep();
    int lengths [3] = '{3, 5, 40};
    int offsets;
    bit aimed;
    offsets = 44;
    aimed = ras_probe_pkg::snapshot_bound;
    if (!aimed)
      $display("  snapshot_reset: the probe is not bound, so the resets are not aimed at the handshake");
    foreach (lengths[l]) begin
      bit reached [int];
      int open_start;
      int missing;
      open_start = ras_probe_pkg::snapshot_open_resets;
      for (int offset = 1; offset <= offsets; offset++) begin
        // Counters away from zero, so a reload of the cleared counters shows
        for (int i = 0; i < 3; i++)
          push_point(random_point(0, 0, register_scale));
        wait_sent();
        wait_clk(8);

        // rst_n falls after edge ack_fall + offset - 1 and acts two edges after the next
        if (aimed) begin
          longint fall;
          fall = ras_probe_pkg::snapshot_ack_fall;
          do begin
            @(posedge clk);
            #(DRIVE_SKEW);
          end while (ras_probe_pkg::snapshot_ack_fall == fall);
          while (ras_probe_pkg::snapshot_edge < ras_probe_pkg::snapshot_ack_fall + offset - 1) begin
            @(posedge clk);
            #(DRIVE_SKEW);
          end
        end else begin
          wait_clk(offset);
          #(DRIVE_SKEW);
        end
        #(clk_period * random_range(100, 600) / 1000.0);
        rst_n = 1'b0;
        core_reset_rise(lengths[l]);
        if (aimed)
          reached[ras_probe_pkg::snapshot_reset_offset] = 1'b1;
        wait_ready();
      end
      if (aimed) begin
        missing = 0;
        for (int offset = 1; offset <= offsets; offset++)
          missing += reached.exists(offset) ? 0 : 1;
        $display("  snapshot_reset: rst_n low over %0d clk edges, %0d of offsets 1 to %0d reached, %0d resets acted with the APB side's request open on the next edge",
                 lengths[l], offsets - missing, offsets, ras_probe_pkg::snapshot_open_resets - open_start);
        if (missing > 0)
          fail($sformatf("snapshot_reset: %0d offsets from the request's rise were not reached with rst_n low over %0d edges", missing, lengths[l]));
        if (ras_probe_pkg::snapshot_open_resets == open_start)
          fail($sformatf("snapshot_reset: no reset of %0d edges acted while the APB side's request was open", lengths[l]));
      end
    end
  endtask

  task automatic run_named(input string name);
    case (name)
      "workload": run_workload();
      "dense": run_dense();
      "reset_core": run_reset_core();
      "credit_sweep": run_credit_sweep();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "apb": run_apb();
      "settings": run_settings();
      "markers": run_markers();
      "backpressure": run_backpressure();
      "random": run_random();
      "status_reset", "counter_copy", "snapshot_reset": run_crossing(name);
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Verdict

  function automatic void report_and_finish();
    $display("  %0d groups started, %0d checked, %0d pixel words compared, %0d point words accepted",
             groups_started, groups_completed, words_checked, words_accepted);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at: %s", errors, first_error);
    $finish;
  endfunction

  initial begin
    int failures;
    string names [$];
    errors = 0;
    first_error = "";
    cycle = 0;
    watchdog_cycles = 100000;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    pt_valid_drive = 1'b0;
    pt_data = '0;
    px_ready_drive = 1'b0;
    psel_drive = 1'b0;
    penable_drive = 1'b0;
    drive_in_reset = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pt_gap_percent = 0;
    pt_gap_max = 1;
    gap_left = 0;
    point_words_accepted = 0;
    words_accepted = 0;
    px_mode = PX_ALWAYS;
    px_percent = 100;
    burst_left = 0;
    burst_state = 1'b0;
    burst_max = 100;
    last_held = 0;
    last_hold_cycles = 600;
    probe_enabled = 1'b0;
    register_shape = SHAPE_GAUSSIAN;
    register_scale = DEFAULT_SCALE;
    candidates.delete();
    add_candidate();
    open_group = null;
    groups_started = 0;
    groups_completed = 0;
    words_checked = 0;
    counts[0] = 0;
    counts[1] = 0;
    rst_fall_time = 0.0;
    rst_rise_time = -1.0e9;
    presetn_fall_time = 0.0;
    presetn_rise_time = -1.0e9;
    ready_time = -1.0;
    rst_flush_pending = 1'b1;
    resets_overlap = 1'b1;
    accept_blocked = 1'b1;
    waiting_ready = 1'b0;
    outputs_judged = 1'b0;
    apb_judged = 1'b0;
    apb_generation = 0;
    apb_busy = 1'b0;
    apb_background = 1'b0;
    apb_background_writes = 1'b0;
    traffic_enabled = 1'b0;
    traffic_points = 8;
    traffic_depth = 3;
    traffic_noisy = 1'b0;
    hold_previous = 1'b0;
    test_phase = 1'b0;
    idle_cycles = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ longint'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;

    failures = self_test();
    if (failures > 0)
      fail($sformatf("model self-test: %0d mismatches", failures));
    else
      $display("  model self-test passed");

    // Clocks: clk from period_ns in whole picoseconds, pclk 10 ns at a phase
    // that is no multiple of the clk period
    begin
      int period_ps;
      int high_ps;
      real pclk_phase;
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      high_ps = (period_ps + 1) / 2;
      clk_period = period_ps / 1000.0;
      pclk_phase = 1.0 + random_range(0, 7000) / 1000.0 + 0.137;
      fork
        forever begin
          #((period_ps - high_ps) / 1000.0);
          clk = 1'b1;
          #(high_ps / 1000.0);
          clk = 1'b0;
        end
        begin
          #(pclk_phase);
          forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
          end
        end
      join_none
    end

    $display("  run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    // The bench is limited to twelve runs, so a second test can follow in the same run.
    // One call site keeps Verilator from inlining every test twice.
    names.push_back(test_name);
    if ($value$plusargs("then=%s", then_name))
      names.push_back(then_name);
    foreach (names[i]) begin
      if (i > 0)
        $display("  then run %s", names[i]);
      run_named(names[i]);
    end
    if (expected_groups.size() > 0)
      fail($sformatf("%0d complete groups were never output", expected_groups.size()));
    report_and_finish();
  end

endmodule
