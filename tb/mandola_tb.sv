`timescale 1ns/1ps

module mandola_tb;

  localparam int ENTRIES = 1024;
  localparam int BUCKETS = 1024;
  localparam int NONE = -1;
  localparam int FILE_WORDS = 8192;
  localparam int ERROR_LIMIT = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint SETTLE_PS = 20000;     // core-side reactions to a reset, in ps
  localparam longint CARRY_PS = 5000;       // a beat presented this soon after a core reset may still leave

  // stimulus markers
  localparam logic [3:0] WINDOW_START = 4'd1;
  localparam logic [3:0] WINDOW_END = 4'd2;
  localparam logic [3:0] OUTER_START = 4'd3;
  localparam logic [3:0] OUTER_END = 4'd4;
  localparam logic [3:0] DRAIN = 4'd5;
  localparam logic [3:0] STALL = 4'd6;
  localparam logic [3:0] LATENCY = 4'd7;
  localparam logic [3:0] MARK = 4'd8;
  localparam logic [3:0] WATCH = 4'd9;
  localparam logic [3:0] NOT_EXISTS_START = 4'd10;
  localparam logic [3:0] NOT_EXISTS_END = 4'd11;
  localparam logic [3:0] NOT_EXISTS_LATENCY = 4'd12;

  // opcodes and kinds
  localparam logic [3:0] BUILD_START = 4'd1;
  localparam logic [3:0] BUILD_ROW = 4'd2;
  localparam logic [3:0] PROBE_ROW = 4'd3;
  localparam logic [3:0] PROBE_END = 4'd4;
  localparam logic [3:0] SURVIVOR = 4'd1;
  localparam logic [3:0] MATCH = 4'd2;
  localparam logic [3:0] NULL_PADDED = 4'd3;
  localparam logic [3:0] TRAILER = 4'd15;

  typedef struct packed {
    logic [127:0] beat;
    logic         last;
    logic [7:0]   gap;
    logic [3:0]   marker;
    logic [7:0]   reads;
  } offer_t;

  typedef struct packed {
    logic [127:0] data;
    logic         trailer;
    logic         lossable;
    logic         lost_core;     // made lossable by a core reset
    logic         lost_together; // made lossable by both resets at once
    longint       lost_ps;
    longint       taken_ps;
    longint       phase_ps;      // trailers: first probe of the phase, or NEVER
  } expect_t;

  typedef struct packed {
    logic   core;
    logic   together;
    longint assert_ps;
    longint release_ps;
  } reset_t;

  typedef struct packed {
    logic       core;
    logic       active;
    int         reset_index;
    logic [5:0] flags_assert;    // trailer [53:48], abort bit clear
    logic [5:0] flags_release;
  } credit_t;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_noc;
  logic rst_core_n;
  logic rst_noc_n;
  real  core_period;
  real  noc_period;
  real  min_reset;
  string test;
  int   seed;
  string cases = "tests/cases";

  // PORTS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [7:0]   scan_out;

  mandola dut (
    .clk_core      (clk_core),
    .clk_noc       (clk_noc),
    .rst_core_n    (rst_core_n),
    .rst_noc_n     (rst_noc_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // BENCH STATE
  int errors = 0;
  longint core_edges = 0;
  longint noc_edges = 0;
  bit checks_armed = 0;

  offer_t offers[$];
  bit presenting = 0;
  bit gap_loaded = 0;
  int idle_left = 0;
  int gap_percent = 0;
  int gap_longest = 0;
  int drop_percent = 0;
  int quiet_edges = 0;
  int ready_run = 0;

  int ready_percent = 100;
  int burst_percent = 0;
  int burst_longest = 0;
  int burst_left = 0;
  int stall_left = 0;
  int stall_length = 1500;
  int let_through = 0;        // beats taken during a stall

  expect_t expected[$];
  int firm_count = 0;
  longint row_times[$];
  longint prev_trailer_ps = 0;
  int egress_rows = 0;
  longint lost_beats = 0;
  longint rows_seen = 0;
  longint trailers_seen = 0;
  longint aborts_seen = 0;

  bit held = 0;
  logic [127:0] held_data = '0;
  logic held_last = 0;
  bit was_valid = 0;
  longint present_ps = 0;

  reset_t resets[$];
  credit_t credits[$];
  bit core_abort_next = 0;
  bit core_abort_may = 0;
  bit core_abort_allow = 0;
  longint core_abort_ps = 0;
  logic [127:0] core_abort_beat = '0;
  bit noc_abort_owed = 0;
  int core_guard = 0;
  int noc_low_edges = 0;

  int sweeps_owed = 0;
  int sweep_beats = 0;
  int low_run = 0;

  logic [159:0] file_stimulus [FILE_WORDS];
  logic [127:0] file_expected [FILE_WORDS];
  int file_count = 0;
  int file_position = 0;
  bit file_checking = 0;

  bit in_window = 0;
  bit in_outer = 0;
  bit in_not_exists = 0;
  longint window_edge = 0;
  longint window_noc_edge = 0;
  longint window_probes = 0;
  longint window_reads = 0;
  longint window_ready = 0;
  longint window_valid = 0;
  bit latency_armed = 0;
  longint latency_edge = 0;
  int latency_cycles = NONE;
  bit not_exists_latency_armed = 0;
  int not_exists_latency_cycles = NONE;
  bit all_modes = 0;          // random BUILD_START beats also select NOT EXISTS
  bit mark_seen = 0;
  longint mark_ps = 0;

  // wait bounds
  localparam int FIRST_ENTRY_CYCLES = 10;   // latency with a one-entry chain
  localparam int ENTRY_CYCLES = 2;          // each further entry, its bank otherwise idle
  localparam int CONTEXTS = 24;
  localparam int FOLLOW_CYCLES = 2;         // after the beat ahead, a row already in the row store
  bit watch_armed = 0;
  logic [39:0] watch_row = '0;
  longint watch_edge = 0;
  longint watch_bound = 0;
  longint ahead_edge = 0;
  int watch_cycles = NONE;

  logic [63:0] unit_keys [10];

  // In an integer expression the simulator gives $realtime in whole time units, so it goes through a real.
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // HASH AND KEYS
  function automatic logic [9:0] bucket_of(logic [63:0] key);
    logic [63:0] masks [10];
    logic [9:0] slot;
    masks = '{64'h9E37_79B9_7F4A_7C15, 64'hBF58_476D_1CE4_E5B9, 64'h94D0_49BB_1331_11EB,
              64'hD6E8_FEB8_6659_FD93, 64'hA076_1D64_78BD_642F, 64'hE703_7ED1_A0B4_28DB,
              64'h8EBC_6AF0_9C88_C6E3, 64'h5899_65CC_7537_4CC3, 64'h1D8E_4E27_C47D_124F,
              64'hC2B2_AE3D_27D4_EB4F};
    for (int i = 0; i < 10; i++) slot[i] = ^(key & masks[i]);
    return slot;
  endfunction

  function automatic void find_unit_keys();
    bit [9:0] have = '0;
    while (have != 10'h3ff) begin
      logic [63:0] key = {$urandom, $urandom};
      logic [9:0] slot = bucket_of(key);
      for (int i = 0; i < 10; i++)
        if (slot == 10'(1 << i) && !have[i]) begin
          unit_keys[i] = key;
          have[i] = 1;
        end
    end
  endfunction

  function automatic logic [63:0] key_in_bucket(logic [9:0] slot);
    logic [63:0] key = {$urandom, $urandom};
    logic [9:0] difference = bucket_of(key) ^ slot;
    for (int i = 0; i < 10; i++)
      if (difference[i]) key ^= unit_keys[i];
    return key;
  endfunction

  // REFERENCE MODEL
  logic [63:0] table_key [ENTRIES];
  logic [39:0] table_row [ENTRIES];
  int          table_next [ENTRIES];
  int          table_head [BUCKETS];
  int          table_used = 0;
  logic        model_mode = 0;
  logic        model_not_exists = 0;
  logic        model_empty = 1;
  logic        model_null = 0;
  logic        model_overflow = 0;
  int          model_probes = 0;
  int          model_results = 0;
  longint      phase_ps = NEVER;

  function automatic void clear_table();
    for (int b = 0; b < BUCKETS; b++) table_head[b] = NONE;
    table_used = 0;
    model_empty = 1;
    model_null = 0;
    model_overflow = 0;
  endfunction

  function automatic void model_reset();
    clear_table();
    model_mode = 0;
    model_not_exists = 0;
    model_probes = 0;
    model_results = 0;
    phase_ps = NEVER;
  endfunction

  function automatic logic [5:0] model_flags();
    return {model_not_exists, 1'b0, model_mode, model_empty, model_null, model_overflow};
  endfunction

  function automatic void expect_beat(logic [127:0] data);
    expect_t item;
    item.data = data;
    item.trailer = data[127:124] == TRAILER;
    item.lossable = !rst_core_n || !rst_noc_n;
    item.lost_core = !rst_core_n;
    item.lost_together = 0;
    item.lost_ps = now_ps();
    item.taken_ps = now_ps();
    item.phase_ps = phase_ps;
    expected.push_back(item);
    if (!item.lossable) firm_count++;
    if (!item.trailer) model_results++;

    if (file_checking) begin
      if (file_position > file_count)
        fail($sformatf("bench model gives %032h beyond the case file's %0d beats", data, file_count));
      else if (file_expected[file_position] !== data)
        fail($sformatf("bench model gives %032h where the case file has %032h (beat %0d)",
                       data, file_expected[file_position], file_position));
      file_position++;
    end
  endfunction

  function automatic void execute(logic [127:0] beat);
    logic [63:0] key = beat[63:0];
    logic [39:0] row = beat[103:64];
    logic null_key = beat[104];
    int match_count = 0;

    case (beat[127:124])
      BUILD_START: begin
        model_mode = beat[0];
        model_not_exists = beat[1:0] == 2'b10;
        clear_table();
      end

      BUILD_ROW: begin
        model_empty = 0;
        if (null_key) model_null = 1;
        else if (table_used == ENTRIES) model_overflow = 1;
        else begin
          logic [9:0] slot = bucket_of(key);
          table_key[table_used] = key;
          table_row[table_used] = row;
          table_next[table_used] = table_head[slot];
          table_head[slot] = table_used;
          table_used++;
        end
      end

      PROBE_ROW: begin
        model_probes++;
        if (phase_ps == NEVER) phase_ps = now_ps();
        if (!null_key)
          for (int entry = table_head[bucket_of(key)]; entry != NONE; entry = table_next[entry])
            if (table_key[entry] == key) begin
              match_count++;
              if (model_mode) expect_beat({MATCH, 44'd0, table_row[entry], row});
            end
        if (model_mode) begin
          if (match_count == 0) expect_beat({NULL_PADDED, 84'd0, row});
        end else if (model_not_exists) begin
          if (match_count == 0) expect_beat({SURVIVOR, 19'd0, null_key, key, row});
        end else if (model_empty || !(model_null || null_key || match_count > 0))
          expect_beat({SURVIVOR, 19'd0, null_key, key, row});
      end

      PROBE_END: begin
        expect_beat({TRAILER, 70'd0, model_flags(), 24'(model_results), 24'(model_probes)});
        model_probes = 0;
        model_results = 0;
        phase_ps = NEVER;
      end

      default: ;
    endcase
  endfunction

  // RESET RECORDS
  function automatic void mark_lost(bit by_core);
    for (int i = 0; i < expected.size(); i++)
      if (!expected[i].lossable) begin
        expected[i].lossable = 1;
        expected[i].lost_core = by_core;
        expected[i].lost_ps = now_ps();
      end
    firm_count = 0;
  endfunction

  function automatic int latest_reset(bit core);
    for (int i = resets.size() - 1; i >= 0; i--)
      if (resets[i].core == core) return i;
    return NONE;
  endfunction

  function automatic void reset_asserted(bit core);
    reset_t record;
    int other = latest_reset(!core);
    bit together = 0;
    bit quiet = 1;

    if (other != NONE && resets[other].release_ps == NEVER && now_ps() - resets[other].assert_ps <= 500) begin
      together = 1;
      resets[other].together = 1;
    end
    foreach (resets[i])
      if (resets[i].release_ps == NEVER || now_ps() - resets[i].release_ps < 50000) quiet = 0;

    record.core = core;
    record.together = together;
    record.assert_ps = now_ps();
    record.release_ps = NEVER;
    resets.push_back(record);
    mark_lost(core);

    if (together) begin
      foreach (credits[i]) credits[i].active = 0;
      foreach (expected[i]) if (expected[i].lossable) expected[i].lost_together = 1;
      core_abort_next = 0;
      core_abort_may = 0;
      noc_abort_owed = 0;
    end

    if (core) begin
      bit presented_row = m_axis_tvalid && m_axis_tdata[127:124] != TRAILER;
      bit presented_trailer = m_axis_tvalid && m_axis_tdata[127:124] == TRAILER;
      bit slots_pending = model_probes > 0;
      bit next_trailer = 0;
      int first = 0;
      credit_t credit;

      // A probe without result rows may still hold a result slot, so any probe since the last
      // trailer seen can leave the egress phase open.
      foreach (expected[i])
        if (!expected[i].trailer || expected[i].data[23:0] != 0) slots_pending = 1;
      if (m_axis_tvalid && expected.size() > 0 && expected[0].data == m_axis_tdata) first = 1;
      if (first < expected.size()) next_trailer = expected[first].trailer;

      noc_abort_owed = 0;
      if (!together && quiet && rst_noc_n && !presented_trailer
          && (presented_row || (egress_rows > 0 && !next_trailer))) begin
        core_abort_next = 1;
        core_abort_may = 0;
        core_abort_allow = m_axis_tvalid;
        core_abort_beat = m_axis_tdata;
        core_abort_ps = now_ps();
      end else if (!together && rst_noc_n && (slots_pending || egress_rows > 0 || m_axis_tvalid)) begin
        credit.core = 1;
        credit.active = 1;
        credit.reset_index = resets.size() - 1;
        credit.flags_assert = '0;
        credit.flags_release = '0;
        credits.push_back(credit);
      end

      model_reset();
      sweeps_owed = 0;
      egress_rows = 0;
    end else begin
      credit_t credit;
      bit trailer_pending = 0;

      foreach (expected[i]) if (expected[i].trailer && expected[i].data[23:0] != 0) trailer_pending = 1;
      if (!together && rst_core_n && trailer_pending) noc_abort_owed = 1;
      core_abort_next = 0;
      core_abort_may = 0;
      held = 0;
      egress_rows = 0;
      if (!together) begin
        credit.core = 0;
        credit.active = 1;
        credit.reset_index = resets.size() - 1;
        credit.flags_assert = model_flags();
        credit.flags_release = model_flags();
        credits.push_back(credit);
      end
    end
  endfunction

  function automatic void reset_released(bit core);
    int index = latest_reset(core);
    if (index == NONE) return;
    resets[index].release_ps = now_ps();
    if (!core)
      foreach (credits[i])
        if (credits[i].reset_index == index) credits[i].flags_release = model_flags();
  endfunction

  always @(negedge rst_core_n) if (checks_armed) begin
    reset_asserted(1);
    #0.001;
    if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall at once on the core reset");
  end

  always @(posedge rst_core_n) if (checks_armed) reset_released(1);

  always @(negedge rst_noc_n) if (checks_armed) begin
    reset_asserted(0);
    #0.001;
    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tlast !== 1'b0)
      fail("m_axis did not fall idle at once on the NoC reset");
  end

  always @(posedge rst_noc_n) if (checks_armed) reset_released(0);

  // EGRESS MATCHING
  function automatic longint rows_since(longint boundary);
    int count = 0;
    foreach (row_times[i]) if (row_times[i] > boundary) count++;
    return longint'(count);
  endfunction

  // The count is fixed when the trailer is presented, so resets after that do not touch it.
  function automatic bit count_fits(logic [23:0] value);
    longint low = longint'(row_times.size());
    longint high = low;
    int latest = NONE;

    foreach (resets[i])
      if (resets[i].assert_ps <= present_ps
          && (resets[i].release_ps == NEVER || resets[i].release_ps + SETTLE_PS >= prev_trailer_ps))
        latest = i;
    if (latest != NONE) begin
      longint settled = resets[latest].release_ps > present_ps ? present_ps : resets[latest].release_ps;
      if (resets[latest].core) settled += SETTLE_PS;
      if (!resets[latest].core || present_ps > resets[latest].assert_ps + CARRY_PS)
        high = rows_since(resets[latest].assert_ps > prev_trailer_ps ? resets[latest].assert_ps : prev_trailer_ps);
      low = rows_since(settled > prev_trailer_ps ? settled : prev_trailer_ps);
    end
    return value >= 24'(low) && value <= 24'(high);
  endfunction

  function automatic string trailer_fault(expect_t item, logic [127:0] data);
    bit must_abort = 0;
    bit may_abort = 0;
    longint start = item.phase_ps == NEVER ? item.taken_ps : item.phase_ps;

    if (data[53] != item.data[53]) return "NOT EXISTS bit";
    if (data[127:53] != item.data[127:53]) return "kind or unused bits";
    if (data[51:48] != item.data[51:48]) return "flags or join mode";
    if (data[23:0] != item.data[23:0]) return "probe count";
    foreach (resets[i]) if (!resets[i].core) begin
      if (item.phase_ps != NEVER && resets[i].assert_ps > item.phase_ps && !resets[i].together
          && resets[i].release_ps != NEVER && item.taken_ps > resets[i].release_ps)
        must_abort = 1;
      if (resets[i].assert_ps + SETTLE_PS >= start) may_abort = 1;
    end
    if (must_abort && !data[52]) return "abort flag missing after a NoC reset in the open phase";
    if (!may_abort && data[52]) return "abort flag without a NoC reset";
    if (!count_fits(data[47:24])) return $sformatf("result count (%0d rows seen)", row_times.size());
    return "";
  endfunction

  function automatic bit abort_form(logic [127:0] data, bit core, logic [5:0] flags_a, logic [5:0] flags_b);
    logic [5:0] flags = {data[53], 1'b0, data[51:48]};
    if (data[127:124] != TRAILER || data[123:54] != '0 || !data[52] || data[23:0] != '0) return 0;
    if (core && flags != 6'd0) return 0;
    if (!core && flags != flags_a && flags != flags_b && flags != model_flags()) return 0;
    return count_fits(data[47:24]);
  endfunction

  function automatic bit use_credit(logic [127:0] data);
    foreach (credits[i])
      if (credits[i].active && abort_form(data, credits[i].core, credits[i].flags_assert, credits[i].flags_release)) begin
        credits[i].active = 0;
        return 1;
      end
    return 0;
  endfunction

  function automatic void drop_front(int count);
    for (int i = 0; i < count; i++) begin
      if (!expected[0].lossable) firm_count--;
      else lost_beats++;
      void'(expected.pop_front());
    end
  endfunction

  // A beat lost to a reset may still leave if it was on m_axis when the core reset came, or if a NoC
  // reset alone met its probe in the ingress buffer.
  function automatic bit may_leave(expect_t item);
    if (!item.lossable) return 1;
    if (item.lost_together) return 0;
    return !item.lost_core || present_ps <= item.lost_ps + CARRY_PS;
  endfunction

  function automatic string stale(logic [127:0] data);
    foreach (expected[i])
      if (expected[i].lossable && !may_leave(expected[i]) && expected[i].data[127:48] == data[127:48]
          && expected[i].data[23:0] == data[23:0])
        return $sformatf(", a beat lost to the reset at %0.3f ns and presented at %0.3f ns",
                         real'(expected[i].lost_ps) / 1000.0, real'(present_ps) / 1000.0);
    return "";
  endfunction

  function automatic void note_trailer(logic [127:0] data);
    row_times.delete();
    prev_trailer_ps = now_ps();
    egress_rows = 0;
    trailers_seen++;
    if (data[52]) begin
      aborts_seen++;
      noc_abort_owed = 0;
    end
  endfunction

  function automatic void match_row(logic [127:0] data);
    string note = stale(data);

    while (expected.size() > 0) begin
      if (!expected[0].trailer && expected[0].data == data && may_leave(expected[0])) begin
        drop_front(1);
        row_times.push_back(now_ps());
        egress_rows++;
        rows_seen++;
        return;
      end
      if (!expected[0].lossable) begin
        fail($sformatf("expected %032h, seen %032h%s", expected[0].data, data, note));
        drop_front(1);
        return;
      end
      drop_front(1);
    end
    fail($sformatf("unexpected row %032h%s", data, note));
  endfunction

  function automatic void match_trailer(logic [127:0] data);
    int candidate = NONE;
    string fault = "nothing expected";

    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].trailer) begin
        candidate = i;
        fault = may_leave(expected[i]) ? trailer_fault(expected[i], data) : "lost to a reset";
        if (fault == "" || !expected[i].lossable) break;
      end else if (!expected[i].lossable) begin
        fault = "a result row is due first";
        candidate = i;
        break;
      end
    end

    if (candidate != NONE && fault == "" && !expected[candidate].lossable) begin
      drop_front(candidate + 1);
      foreach (credits[i]) credits[i].active = 0;
      note_trailer(data);
      return;
    end
    if (data[52] && use_credit(data)) begin
      note_trailer(data);
      return;
    end
    if (candidate != NONE && fault == "") begin
      drop_front(candidate + 1);
      note_trailer(data);
      return;
    end
    if (candidate != NONE)
      fail($sformatf("expected %032h, seen trailer %032h (%s)%s", expected[candidate].data, data, fault, stale(data)));
    else
      fail($sformatf("unexpected trailer %032h%s", data, stale(data)));
    note_trailer(data);
  endfunction

  function automatic void observe(logic [127:0] data);
    // The egress learns of a core reset through a synchronizer, so a beat it presents within
    // CARRY_PS of the reset is taken as read before it. A trailer among them closes the phase and a
    // row after it opens the next. An empty slot read behind the trailer opens one unseen, so after
    // a trailer the abort trailer may still come.
    if (core_abort_next || core_abort_may) begin
      if (abort_form(data, 1, '0, '0)) begin
        core_abort_next = 0;
        core_abort_may = 0;
        note_trailer(data);
        return;
      end
      if (core_abort_allow && data == core_abort_beat) core_abort_allow = 0;
      else if (present_ps <= core_abort_ps + CARRY_PS) begin
        core_abort_next = data[127:124] != TRAILER;
        core_abort_may = !core_abort_next;
      end else begin
        if (core_abort_next) fail($sformatf("abort trailer due after the core reset, seen %032h%s", data, stale(data)));
        core_abort_next = 0;
        core_abort_may = 0;
      end
    end

    case (data[127:124])
      SURVIVOR, MATCH, NULL_PADDED: match_row(data);
      TRAILER: match_trailer(data);
      default: fail($sformatf("beat of unknown kind %032h", data));
    endcase
  endfunction

  // INGRESS DRIVER
  function automatic bit offer_allowed(offer_t item);
    if (item.marker == DRAIN) return quiet_edges >= 8;
    if (item.marker == LATENCY || item.marker == NOT_EXISTS_LATENCY) return quiet_edges >= 64 && ready_run >= 32;
    return 1;
  endfunction

  always @(negedge clk_core) begin
    if (presenting && drop_percent > 0 && chance(drop_percent)) begin
      presenting = 0;
      idle_left = $urandom_range(3, 0);
    end

    if (!presenting && offers.size() > 0) begin
      if (!gap_loaded) begin
        idle_left += int'(offers[0].gap);
        if (gap_percent > 0 && chance(gap_percent)) idle_left += $urandom_range(gap_longest, 1);
        gap_loaded = 1;
      end
      if (idle_left > 0) idle_left--;
      else if (offer_allowed(offers[0])) begin
        presenting = 1;
        if (offers[0].marker == STALL) stall_left = stall_length;
      end
    end

    s_axis_tvalid = presenting;
    s_axis_tdata = presenting ? offers[0].beat : noise();
    s_axis_tlast = presenting ? offers[0].last : 1'($urandom);
  end

  function automatic void take(offer_t item);
    logic [3:0] code = item.beat[127:124];

    case (item.marker)
      WINDOW_START: begin
        in_window = 1;
        window_edge = core_edges;
        window_noc_edge = noc_edges;
        window_probes = 0;
        window_reads = 0;
        window_ready = 0;
        window_valid = 0;
      end
      WINDOW_END: begin
        in_window = 0;
        $display("FIGURE probe_rows_per_cycle %0.3f", real'(window_probes) / real'(core_edges - window_edge));
        $display("FIGURE mean_chain_length %0.3f", real'(window_reads) / real'(window_probes));
        $display("FIGURE ingress_ready_fraction %0.3f", real'(window_ready) / real'(core_edges - window_edge));
        $display("FIGURE egress_valid_fraction %0.3f", real'(window_valid) / real'(noc_edges - window_noc_edge));
        if (window_reads * 100 < window_probes * 145 || window_reads * 100 > window_probes * 155)
          fail("mean chain length of the workload window is outside 1.45 to 1.55");
      end
      OUTER_START: begin
        in_outer = 1;
        window_edge = core_edges;
        window_probes = 0;
      end
      OUTER_END: begin
        in_outer = 0;
        $display("FIGURE left_outer_probe_rows_per_cycle %0.3f", real'(window_probes) / real'(core_edges - window_edge));
      end
      NOT_EXISTS_START: begin
        in_not_exists = 1;
        window_edge = core_edges;
        window_probes = 0;
        window_reads = 0;
      end
      NOT_EXISTS_END: begin
        in_not_exists = 0;
        $display("FIGURE not_exists_probe_rows_per_cycle %0.3f", real'(window_probes) / real'(core_edges - window_edge));
        $display("FIGURE not_exists_mean_chain_length %0.3f", real'(window_reads) / real'(window_probes));
        if (window_reads * 100 < window_probes * 145 || window_reads * 100 > window_probes * 155)
          fail("mean chain length of the NOT EXISTS window is outside 1.45 to 1.55");
        if (window_probes * 2000 < (core_edges - window_edge) * 1999)
          fail("NOT EXISTS window below one probe row per core cycle");
      end
      // Keep the latency probe's row on m_axis until a core edge has seen it.
      LATENCY: begin
        latency_armed = 1;
        latency_edge = core_edges;
        stall_left = 1000;
      end
      NOT_EXISTS_LATENCY: begin
        not_exists_latency_armed = 1;
        latency_edge = core_edges;
        stall_left = 1000;
      end
      MARK: begin
        mark_seen = 1;
        mark_ps = now_ps();
      end
      WATCH: begin
        watch_armed = 1;
        watch_row = item.beat[103:64];
        watch_edge = core_edges;
        ahead_edge = core_edges;
        watch_cycles = NONE;
      end
      default: ;
    endcase

    if (code == PROBE_ROW && (in_window || in_outer || in_not_exists)) begin
      window_probes++;
      window_reads += longint'(item.reads);
    end

    if (sweeps_owed > 0) begin
      sweep_beats++;
      if (sweep_beats > 64) begin
        fail("no 256-cycle sweep with s_axis_tready low after BUILD_START");
        sweeps_owed = 0;
      end
    end
    if (code == BUILD_START) begin
      sweeps_owed++;
      sweep_beats = 0;
    end

    execute(item.beat);
  endfunction

  always @(posedge clk_core) begin
    core_edges++;

    if (latency_armed && m_axis_tvalid) begin
      latency_cycles = int'(core_edges - latency_edge);
      latency_armed = 0;
      $display("FIGURE latency_cycles %0d", latency_cycles);
    end

    if (not_exists_latency_armed && m_axis_tvalid && m_axis_tdata[127:124] != TRAILER) begin
      not_exists_latency_cycles = int'(core_edges - latency_edge);
      not_exists_latency_armed = 0;
      $display("FIGURE not_exists_latency_cycles %0d", not_exists_latency_cycles);
      if (not_exists_latency_cycles > FIRST_ENTRY_CYCLES)
        fail($sformatf("NOT EXISTS latency %0d core cycles, bound %0d", not_exists_latency_cycles, FIRST_ENTRY_CYCLES));
    end

    if (checks_armed) begin
      if (!rst_core_n) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high in core reset");
        core_guard = 256;
      end else if (core_guard > 0) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready high %0d core cycles after the core reset ended, within the sweep", 257 - core_guard));
        core_guard--;
      end

      if (!rst_noc_n) begin
        noc_low_edges++;
        if (noc_low_edges > 8 && s_axis_tready !== 1'b0) fail("s_axis_tready still high 8 core cycles into the NoC reset");
      end else noc_low_edges = 0;

      if (s_axis_tready === 1'b0) begin
        low_run++;
        if (low_run >= 256 && sweeps_owed > 0) begin
          sweeps_owed--;
          low_run = 0;
        end
      end else low_run = 0;
    end

    if (in_window && s_axis_tready) window_ready++;

    if (s_axis_tready === 1'b1) ready_run++;
    else ready_run = 0;

    if (firm_count == 0 && !presenting) quiet_edges++;
    else quiet_edges = 0;

    if (s_axis_tvalid && s_axis_tready) begin
      if (checks_armed && !rst_core_n) fail("no beat taken in reset: a beat was taken in core reset");
      if (!presenting) fail("bench driver lost track of its beat");
      else begin
        offer_t item;
        item = offers.pop_front();
        presenting = 0;
        gap_loaded = 0;
        take(item);
      end
    end
  end

  // EGRESS SINK
  always @(negedge clk_noc) begin
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = let_through > 0 && m_axis_tvalid === 1'b1;
      if (m_axis_tready) let_through--;
    end else if (burst_left > 0) begin
      burst_left--;
      m_axis_tready = 0;
    end else if (burst_percent > 0 && chance(burst_percent)) begin
      burst_left = $urandom_range(burst_longest, 1);
      m_axis_tready = 0;
    end else
      m_axis_tready = 1'(chance(ready_percent));
  end

  always @(posedge clk_noc) begin
    noc_edges++;
    if (in_window && m_axis_tvalid) window_valid++;

    if (checks_armed) begin
      if (!rst_noc_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in NoC reset");
      if (m_axis_tvalid === 1'b0 && (m_axis_tdata !== '0 || m_axis_tlast !== 1'b0))
        fail($sformatf("m_axis_tdata %032h or tlast %0b not zero while tvalid is low", m_axis_tdata, m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== (m_axis_tdata[127:124] == TRAILER))
        fail($sformatf("m_axis_tlast %0b on beat %032h", m_axis_tlast, m_axis_tdata));
      if (held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail($sformatf("beat %032h withdrawn or changed to %032h before it was taken", held_data, m_axis_tdata));
    end

    // A row can come and go between two core edges, so it counts as seen at the next core edge.
    if (watch_armed && m_axis_tvalid) begin
      if (m_axis_tdata[127:124] != TRAILER && m_axis_tdata[39:0] == watch_row) begin
        longint allowed;
        allowed = watch_edge + watch_bound;
        if (ahead_edge + FOLLOW_CYCLES > allowed) allowed = ahead_edge + FOLLOW_CYCLES;
        watch_cycles = int'(core_edges + 1 - watch_edge);
        watch_armed = 0;
        if (core_edges + 1 > allowed)
          fail($sformatf("row of probe %0h presented %0d core cycles after its handshake, bound %0d (%0d after the beat ahead)",
                         watch_row, watch_cycles, allowed - watch_edge, core_edges + 1 - ahead_edge));
      end else ahead_edge = core_edges + 1;
    end

    if (m_axis_tvalid && !was_valid) present_ps = now_ps();
    was_valid = m_axis_tvalid && !m_axis_tready;
    held = checks_armed && rst_noc_n && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    if (checks_armed && m_axis_tvalid && m_axis_tready) observe(m_axis_tdata);
  end

  // STIMULUS
  function automatic void offer(logic [127:0] beat, int gap = 0, logic [3:0] marker = 4'd0, int reads = 0);
    offer_t item;
    item.beat = beat;
    item.last = 1'($urandom);
    item.gap = 8'(gap);
    item.marker = marker;
    item.reads = 8'(reads);
    offers.push_back(item);
  endfunction

  function automatic logic [127:0] row_beat(logic [3:0] code, logic [63:0] key, logic [39:0] row, logic null_key);
    logic [127:0] beat = noise();
    beat[127:124] = code;
    beat[104] = null_key;
    beat[103:64] = row;
    beat[63:0] = key;
    return beat;
  endfunction

  function automatic logic [127:0] command_beat(logic [3:0] code);
    logic [127:0] beat = noise();
    beat[127:124] = code;
    return beat;
  endfunction

  function automatic logic [127:0] start_beat(logic [1:0] mode);
    logic [127:0] beat = command_beat(BUILD_START);
    beat[1:0] = mode;
    return beat;
  endfunction

  logic [63:0] pool [64];
  logic [39:0] next_row = 40'h1_0000_0000;

  function automatic void fill_pool();
    logic [9:0] slots [16];
    foreach (slots[i]) slots[i] = 10'($urandom);
    foreach (pool[i]) pool[i] = key_in_bucket(slots[$urandom_range(15, 0)]);
  endfunction

  function automatic void offer_random(int count, bit end_phase = 1);
    for (int i = 0; i < count; i++) begin
      int choice = $urandom_range(999, 0);
      logic [63:0] key = chance(85) ? pool[$urandom_range(63, 0)] : {$urandom, $urandom};
      logic null_key = 1'(chance(7));
      next_row++;
      if (choice < 5) offer(start_beat(all_modes ? 2'($urandom) : 2'(1'($urandom))));
      else if (choice < 300) offer(row_beat(BUILD_ROW, key, next_row, null_key));
      else if (choice < 930) offer(row_beat(PROBE_ROW, key, next_row, null_key));
      else if (choice < 975) offer(command_beat(PROBE_END));
      else offer(command_beat(4'($urandom_range(15, 5))));
    end
    if (end_phase) offer(command_beat(PROBE_END));
  endfunction

  task automatic wait_idle(int limit = 100000);
    int waited = 0;
    while (offers.size() > 0 || presenting || firm_count > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d beats not taken, %0d results outstanding%s", offers.size(), firm_count,
                       expected.size() > 0 ? $sformatf(", next %032h", expected[0].data) : ""));
        return;
      end
    end
    repeat (40) @(posedge clk_noc);
  endtask

  task automatic wait_for(input string what, ref bit flag);
    int waited = 0;
    while (!flag) begin
      @(posedge clk_noc);
      waited++;
      if (waited > 50000) begin
        fail({"gave up waiting for ", what});
        return;
      end
    end
  endtask

  task automatic wait_for_presented();
    int waited = 0;
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge clk_noc or posedge m_axis_tvalid);
      waited++;
      if (waited > 50000) begin
        fail("gave up waiting for a beat on m_axis");
        return;
      end
    end
  endtask

  task automatic play_file(string name);
    string path_in = {cases, "/", name, "_in.hex"};
    string path_out = {cases, "/", name, "_out.hex"};

    foreach (file_stimulus[i]) file_stimulus[i] = '0;
    foreach (file_expected[i]) file_expected[i] = '0;
    $readmemh(path_in, file_stimulus);
    $readmemh(path_out, file_expected);
    file_count = int'(file_expected[0]);
    if (file_stimulus[0] == 0 || file_stimulus[0] >= 160'(FILE_WORDS) || file_count >= FILE_WORDS) begin
      fail({"case file missing or malformed: ", path_in});
      return;
    end

    file_position = 1;
    file_checking = 1;
    for (int i = 1; i <= int'(file_stimulus[0]); i++) begin
      offer_t item;
      item.beat = file_stimulus[i][127:0];
      item.last = file_stimulus[i][128];
      item.gap = file_stimulus[i][139:132];
      item.marker = file_stimulus[i][143:140];
      item.reads = file_stimulus[i][151:144];
      offers.push_back(item);
    end
    wait_idle();
    if (file_position != file_count + 1)
      fail($sformatf("%s: bench model gave %0d beats, case file has %0d", name, file_position - 1, file_count));
    file_checking = 0;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_noc_n = 0;
    #(min_reset + 0.3);
    checks_armed = 1;
    model_reset();
    rst_noc_n = 1;
    #(0.41);
    rst_core_n = 1;
    core_guard = 256;
    resets.delete();
  endtask

  // Reset edges fall on 1 ps past a multiple of 5 ps, where no clock edge can fall, so that no
  // edge meets a clock edge in the same time step.
  task automatic off_edge();
    #(real'((6 - now_ps() % 5) % 5) * 0.001);
  endtask

  task automatic pulse_reset(bit core, bit noc, real length, real stagger = 0.0);
    off_edge();
    if (core) rst_core_n = 0;
    if (noc) rst_noc_n = 0;
    #(length);
    off_edge();
    if (stagger >= 0.0) begin
      if (core) rst_core_n = 1;
      #(stagger);
      off_edge();
      if (noc) rst_noc_n = 1;
    end else begin
      if (noc) rst_noc_n = 1;
      #(-stagger);
      off_edge();
      if (core) rst_core_n = 1;
    end
  endtask

  task automatic random_resets(int count, int kinds, int spacing);
    for (int i = 0; i < count; i++) begin
      int kind = kinds == 3 ? $urandom_range(3, 1) : kinds;
      real length = min_reset + $urandom_range(400, 0) * 0.05;
      #($urandom_range(spacing, spacing / 4) * 1.0 + $urandom_range(999, 0) * 0.001);
      if (kind == 3) pulse_reset(1, 1, length, $urandom_range(1, 0) == 1 ? 3.7 : -3.7);
      else pulse_reset(kind == 1, kind == 2, length);
    end
  endtask

  // reset on an open egress phase
  task automatic reset_with_beat_presented(bit core, bit noc);
    logic [63:0] key = {$urandom, $urandom};
    offer(start_beat(1), 0, DRAIN);
    for (int i = 0; i < 24; i++) offer(row_beat(BUILD_ROW, key, next_row + 40'(i), 0));
    offer(row_beat(PROBE_ROW, key, 40'h77, 0), 0, DRAIN);
    wait_idle();
    stall_left = 100000;
    offer(row_beat(PROBE_ROW, key, 40'h78, 0));
    offer(command_beat(PROBE_END));
    wait_for_presented();
    repeat (30) @(posedge clk_noc);
    #0.23;
    pulse_reset(core, noc, min_reset);
    repeat (40) @(posedge clk_noc);
    stall_left = 0;
    offer(row_beat(PROBE_ROW, key, 40'h79, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
  endtask

  // reset swept over a crossing row
  task automatic reset_sweep(bit core, bit noc);
    logic [9:0] slot = 10'($urandom);
    logic [63:0] built = key_in_bucket(slot);
    real presented;
    int steps;

    offer(start_beat(0), 0, DRAIN);
    offer(row_beat(BUILD_ROW, built, 40'h5000, 0));
    offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h5001, 0), 0, DRAIN);
    wait_idle();
    mark_seen = 0;
    offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h5002, 0), 0, MARK);
    wait_for("the marked probe", mark_seen);
    wait_for_presented();
    presented = now_ns() - real'(mark_ps) / 1000.0;
    wait_idle();
    steps = int'((4.5 + noc_period) / 0.125);

    for (int step = 0; step <= steps; step++) begin
      real offset = presented - 4.5 + step * 0.125;
      if (offset < 0.05) offset = 0.05;
      mark_seen = 0;
      offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h6000 + 40'(step), 0), 0, MARK);
      offer(command_beat(PROBE_END));
      wait_for("the marked probe", mark_seen);
      offset -= now_ns() - real'(mark_ps) / 1000.0;
      #(offset > 0.001 ? offset : 0.001);
      if (core) begin
        offer(row_beat(BUILD_ROW, built, 40'h5000, 0));
        offer(row_beat(PROBE_ROW, built, 40'h7000 + 40'(step), 0));
        offer(command_beat(PROBE_END));
      end
      pulse_reset(core, noc, min_reset);
      offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h8000 + 40'(step), 0));
      offer(command_beat(PROBE_END));
      wait_idle();
    end
  endtask

  task automatic wait_let_through();
    int waited = 0;
    while (let_through > 0) begin
      @(posedge clk_noc);
      waited++;
      if (waited > 50000) begin
        fail("gave up waiting for beats let through the stall");
        return;
      end
    end
    @(posedge clk_noc);
  endtask

  task automatic wait_taken();
    while (offers.size() > 0 || presenting) @(posedge clk_core);
  endtask

  // NoC reset with every beat sent
  task automatic reset_between_phases(bit after_core);
    logic [63:0] key = {$urandom, $urandom};
    longint trailers_before;
    longint aborts_before;

    offer(start_beat(0));
    offer(row_beat(BUILD_ROW, key, 40'ha000, 0));
    offer(row_beat(PROBE_ROW, key, 40'ha001, 0));
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'ha002, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    if (after_core) begin
      pulse_reset(1, 0, min_reset);
      offer(start_beat(1));
      offer(row_beat(BUILD_ROW, key, 40'ha003, 0));
      wait_idle();
    end

    repeat (100) @(posedge clk_core);
    trailers_before = trailers_seen;
    aborts_before = aborts_seen;
    pulse_reset(0, 1, min_reset);
    repeat (100) @(posedge clk_core);
    offer(row_beat(PROBE_ROW, key, 40'ha004, 0));
    offer(row_beat(PROBE_ROW, key, 40'ha005, 1));
    offer(command_beat(PROBE_END));
    wait_idle();
    if (trailers_seen != trailers_before + 1 || aborts_seen != aborts_before)
      fail($sformatf("NoC reset with no phase open and every beat sent: %0d trailers and %0d abort flags after it, expected one trailer without abort",
                     trailers_seen - trailers_before, aborts_seen - aborts_before));
  endtask

  // NoC reset on a trailer that waited behind two rows
  task automatic reset_on_held_trailer(logic [1:0] mode = 2'b00);
    longint trailers_before;
    longint aborts_before;

    offer(start_beat(mode));
    wait_idle();
    stall_left = 100000;
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'hb001, 0));
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'hb002, 1));
    offer(command_beat(PROBE_END));
    wait_taken();
    repeat (60) @(posedge clk_noc);
    let_through = 2;
    wait_let_through();
    repeat (60) @(posedge clk_noc);
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("trailer not held on m_axis behind the two rows");

    trailers_before = trailers_seen;
    aborts_before = aborts_seen;
    pulse_reset(0, 1, min_reset);
    stall_left = 0;
    repeat (100) @(posedge clk_core);
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'hb003, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    if (trailers_seen != trailers_before + 2 || aborts_seen != aborts_before + 1)
      fail($sformatf("NoC reset on a held trailer: %0d trailers and %0d abort flags after it, expected an abort trailer and one clean trailer",
                     trailers_seen - trailers_before, aborts_seen - aborts_before));
  endtask

  // core reset while forty matches leave
  task automatic reset_during_emission(int passed, int streamed);
    logic [63:0] key = {$urandom, $urandom};
    logic [63:0] other = {$urandom, $urandom};

    offer(start_beat(1));
    for (int i = 0; i < 40; i++) offer(row_beat(BUILD_ROW, key, 40'hc000 + 40'(i), 0));
    wait_idle();
    stall_left = 100000;
    for (int i = 0; i < 12; i++) offer(row_beat(PROBE_ROW, key, 40'hc100 + 40'(i), 0));
    offer(command_beat(PROBE_END));
    wait_taken();
    repeat (300) @(posedge clk_noc);
    let_through = passed;
    wait_let_through();
    if (streamed > 0) begin
      stall_left = 0;
      repeat (streamed) @(posedge clk_noc);
    end
    #0.23;
    pulse_reset(1, 0, min_reset);
    repeat (20) @(posedge clk_noc);
    stall_left = 0;
    wait_idle();

    offer(start_beat(1));
    for (int i = 0; i < 40; i++) offer(row_beat(BUILD_ROW, i % 3 == 0 ? other : key, 40'hd000 + 40'(i), 0));
    for (int i = 0; i < 12; i++) offer(row_beat(PROBE_ROW, i % 2 == 0 ? other : key, 40'hd100 + 40'(i), i == 5));
    offer(command_beat(PROBE_END));
    wait_idle();
  endtask

  // core reset as the last row of a phase leaves, its trailer and the next phase's rows behind it
  task automatic reset_across_trailer();
    longint trailers_before;
    longint aborts_before;

    offer(start_beat(0), 0, DRAIN);
    wait_idle();
    stall_left = 100000;
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'he001, 0));
    offer(command_beat(PROBE_END));
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'he002, 0));
    offer(row_beat(PROBE_ROW, {$urandom, $urandom}, 40'he003, 0));
    offer(command_beat(PROBE_END));
    wait_taken();
    repeat (60) @(posedge clk_noc);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata[127:124] != SURVIVOR) fail("first row not held on m_axis");

    // The stall ends before the next falling NoC edge, so the row, the trailer and the next row
    // leave before the reset reaches the egress.
    trailers_before = trailers_seen;
    aborts_before = aborts_seen;
    #0.23;
    fork
      pulse_reset(1, 0, min_reset);
      begin
        #0.1;
        stall_left = 0;
      end
    join
    wait_idle();
    if (trailers_seen != trailers_before + 2 || aborts_seen != aborts_before + 1)
      fail($sformatf("core reset across a trailer: %0d trailers and %0d abort flags after it, expected the trailer and an abort trailer",
                     trailers_seen - trailers_before, aborts_seen - aborts_before));
  endtask

  // chain walk held back by four probes that read the same bank
  task automatic bank_wait();
    logic [9:0] walked = 10'($urandom);
    logic [9:0] crowded = walked ^ 10'h155;
    logic [9:0] early = walked ^ 10'h2aa;
    logic [9:0] spare = walked ^ 10'h3ff;
    int length = 48;
    int others = 0;

    // Bank 0 holds the walked chain and the crowded one, the other banks a short chain and spare rows.
    offer(start_beat(0), 0, DRAIN);
    for (int entry = 0; entry < 992; entry++) begin
      logic [9:0] slot;
      if (entry % 4 == 0) slot = entry / 4 < length ? walked : crowded;
      else begin
        slot = others < 6 ? early : spare;
        others++;
      end
      offer(row_beat(BUILD_ROW, key_in_bucket(slot), 40'hf_0000 + 40'(entry), 0));
    end
    wait_idle();

    // Four short probes take contexts 0 to 3, so the walked probe gets context 4. Once they have
    // finished, four probes on the crowded chain take contexts 0 to 3 and compete for bank 0.
    watch_bound = FIRST_ENTRY_CYCLES + ENTRY_CYCLES * (length - 1) + 4 * length + CONTEXTS - 1;
    for (int i = 0; i < 4; i++) offer(row_beat(PROBE_ROW, key_in_bucket(early), 40'hf_1000 + 40'(i), 0));
    offer(row_beat(PROBE_ROW, key_in_bucket(walked), 40'hf_1004, 0), 0, WATCH);
    for (int i = 0; i < 4; i++)
      offer(row_beat(PROBE_ROW, key_in_bucket(crowded), 40'hf_1005 + 40'(i), 0), i == 0 ? 40 : 0);
    offer(command_beat(PROBE_END));
    wait_idle();
    if (watch_cycles == NONE) fail("probe held back on bank 0 gave no row");
    else $display("bank wait: row presented %0d core cycles after the handshake, bound %0d", watch_cycles, watch_bound);
  endtask

  // last free context taken while 23 probes walk
  task automatic context_wait();
    logic [9:0] walked = 10'($urandom);
    logic [9:0] shared = walked ^ 10'h155;
    logic [9:0] vacant = walked ^ 10'h2aa;
    int length = 60;

    // The walked chain is alone in bank 0, the shared chain fills banks 1 to 3.
    offer(start_beat(0), 0, DRAIN);
    for (int entry = 0; entry < 4 * length; entry++)
      offer(row_beat(BUILD_ROW, key_in_bucket(entry % 4 == 0 ? walked : shared), 40'hf_2000 + 40'(entry), 0));
    wait_idle();

    // Probe 21 finds its bucket empty and leaves at once, so context 21 is the only one free when the
    // walked probe arrives.
    watch_bound = FIRST_ENTRY_CYCLES + ENTRY_CYCLES * (length - 1) + CONTEXTS - 1;
    for (int i = 0; i < CONTEXTS; i++)
      offer(row_beat(PROBE_ROW, key_in_bucket(i == 21 ? vacant : shared), 40'hf_3000 + 40'(i), 0));
    offer(row_beat(PROBE_ROW, key_in_bucket(walked), 40'hf_3018, 0), 40, WATCH);
    offer(command_beat(PROBE_END));
    wait_idle();
    if (watch_cycles == NONE) fail("probe on the last free context gave no row");
    else $display("context wait: row presented %0d core cycles after the handshake, bound %0d", watch_cycles, watch_bound);
  endtask

  // reset in an open NOT EXISTS phase
  task automatic reset_in_not_exists(bit core);
    logic [9:0] slot = 10'($urandom);
    logic [63:0] built = key_in_bucket(slot);
    longint trailers_before;
    longint aborts_before;

    offer(start_beat(2'b10), 0, DRAIN);
    offer(row_beat(BUILD_ROW, built, 40'h9000, 0));
    offer(row_beat(BUILD_ROW, key_in_bucket(slot), 40'h9001, 1));
    offer(row_beat(BUILD_ROW, key_in_bucket(slot), 40'h9002, 0));
    offer(row_beat(PROBE_ROW, built, 40'h9003, 0));
    offer(row_beat(PROBE_ROW, built, 40'h9004, 1));
    offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h9005, 0));
    wait_idle();

    // rows of the open phase held on m_axis
    stall_left = 100000;
    for (int i = 0; i < 6; i++) offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h9010 + 40'(i), 1'(i % 2)));
    wait_taken();
    repeat (60) @(posedge clk_noc);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata[127:124] != SURVIVOR) fail("NOT EXISTS row not held on m_axis");
    trailers_before = trailers_seen;
    aborts_before = aborts_seen;
    #0.23;
    pulse_reset(core, !core, min_reset);
    repeat (40) @(posedge clk_noc);
    stall_left = 0;

    // A core reset leaves NOT IN on an empty table, a NoC reset keeps NOT EXISTS and the table.
    offer(row_beat(PROBE_ROW, built, 40'h9020, 0));
    offer(row_beat(PROBE_ROW, built, 40'h9021, 1));
    offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h9022, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    if (core && (trailers_seen != trailers_before + 2 || aborts_seen != aborts_before + 1))
      fail($sformatf("core reset in a NOT EXISTS phase: %0d trailers and %0d abort flags after it, expected an abort trailer and one clean trailer",
                     trailers_seen - trailers_before, aborts_seen - aborts_before));
    if (!core && (trailers_seen != trailers_before + 1 || aborts_seen != aborts_before + 1))
      fail($sformatf("NoC reset in a NOT EXISTS phase: %0d trailers and %0d abort flags after it, expected one trailer with the abort flag",
                     trailers_seen - trailers_before, aborts_seen - aborts_before));

    // a null key added without BUILD_START
    offer(row_beat(BUILD_ROW, built, 40'h9030, 1));
    offer(row_beat(PROBE_ROW, key_in_bucket(slot), 40'h9031, 0));
    offer(row_beat(PROBE_ROW, built, 40'h9032, 1));
    offer(command_beat(PROBE_END));
    offer(start_beat(2'b10));
    offer(row_beat(BUILD_ROW, built, 40'h9033, 1));
    offer(row_beat(PROBE_ROW, built, 40'h9034, 0));
    offer(row_beat(PROBE_ROW, built, 40'h9035, 1));
    offer(command_beat(PROBE_END));
    wait_idle();

    // resets at random points, every join mode
    all_modes = 1;
    ready_percent = 70;
    gap_percent = 10;
    gap_longest = 3;
    fork
      offer_random(1500);
      random_resets(4, core ? 1 : 2, 800);
    join
    wait_idle();
    all_modes = 0;
    ready_percent = 100;
    gap_percent = 0;
  endtask

  function automatic void start_not_exists();
    $display("NOT EXISTS cases from %0.3f ns, %0d errors before them", $realtime, errors);
  endfunction

  // TESTS
  task automatic test_workload();
    play_file("workload");
    $display("FIGURE cycles %0d", core_edges);
    start_not_exists();
    play_file("not_exists_workload");
  endtask

  task automatic test_latency();
    play_file("latency");
    if (latency_cycles == NONE) fail("latency probe gave no row");
    bank_wait();
    context_wait();
    start_not_exists();
    play_file("not_exists_latency");
    if (not_exists_latency_cycles == NONE) fail("NOT EXISTS latency probe gave no row");
  endtask

  task automatic test_nulls_modes();
    ready_percent = 70;
    gap_percent = 10;
    gap_longest = 3;
    play_file("nulls_modes");
    start_not_exists();
    play_file("not_exists");
    all_modes = 1;
    offer_random(2000);
    wait_idle();
  endtask

  task automatic test_duplicates_overflow();
    ready_percent = 60;
    play_file("duplicates_overflow");
  endtask

  task automatic test_backpressure_commands();
    ready_percent = 50;
    burst_percent = 2;
    burst_longest = 200;
    gap_percent = 30;
    gap_longest = 6;
    drop_percent = 10;
    play_file("backpressure_commands");
  endtask

  task automatic test_banks_order();
    play_file("banks_order");
  endtask

  task automatic test_occupancy();
    play_file("occupancy");
    start_not_exists();
    play_file("null_contexts");
  endtask

  task automatic test_random();
    ready_percent = 40 + $urandom_range(60, 0);
    burst_percent = $urandom_range(3, 0);
    burst_longest = 300;
    gap_percent = $urandom_range(40, 0);
    gap_longest = 5;
    drop_percent = $urandom_range(10, 0);
    play_file("mixed");
    offer_random(4000);
    wait_idle();
  endtask

  task automatic test_reset_core();
    logic [63:0] key = pool[0];

    // table empty after a core reset, a beat waiting as it ends
    offer(start_beat(1));
    offer(row_beat(BUILD_ROW, key, 40'h11, 0));
    offer(row_beat(PROBE_ROW, key, 40'h12, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    offer(row_beat(PROBE_ROW, key, 40'h13, 0));
    offer(command_beat(PROBE_END));
    pulse_reset(1, 0, min_reset);
    wait_idle();

    reset_with_beat_presented(1, 0);

    // resets at random points
    ready_percent = 70;
    gap_percent = 10;
    gap_longest = 3;
    fork
      offer_random(2500);
      random_resets(6, 1, 900);
    join
    wait_idle();

    // assertion swept in sub-cycle steps
    ready_percent = 100;
    gap_percent = 0;
    reset_sweep(1, 0);

    // emission stopped at several points
    reset_during_emission(0, 0);
    reset_during_emission(5, 0);
    reset_during_emission(37, 0);
    reset_during_emission(0, 3);
    reset_during_emission(0, 40);
    reset_during_emission(0, 200);

    start_not_exists();
    reset_in_not_exists(1);
  endtask

  task automatic test_reset_noc();
    logic [63:0] key = pool[1];

    // table kept over a NoC reset, a beat waiting as it ends
    offer(start_beat(1));
    for (int i = 0; i < 6; i++) offer(row_beat(BUILD_ROW, pool[i], 40'h20 + 40'(i), 0));
    offer(row_beat(PROBE_ROW, key, 40'h31, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    offer(row_beat(PROBE_ROW, key, 40'h32, 0));
    offer(command_beat(PROBE_END));
    pulse_reset(0, 1, min_reset);
    wait_idle();

    // open phase, then a trailer still unsent
    offer(row_beat(PROBE_ROW, key, 40'h33, 0));
    wait_idle();
    pulse_reset(0, 1, min_reset + 2.0);
    offer(row_beat(PROBE_ROW, key, 40'h34, 0));
    offer(command_beat(PROBE_END));
    wait_idle();
    stall_left = 100000;
    offer(row_beat(PROBE_ROW, key, 40'h35, 0));
    offer(command_beat(PROBE_END));
    while (offers.size() > 0 || presenting) @(posedge clk_core);
    repeat (60) @(posedge clk_noc);
    pulse_reset(0, 1, min_reset);
    stall_left = 0;
    offer(row_beat(PROBE_ROW, key, 40'h36, 0));
    offer(command_beat(PROBE_END));
    wait_idle();

    reset_with_beat_presented(0, 1);

    // resets at random points
    ready_percent = 70;
    gap_percent = 10;
    gap_longest = 3;
    fork
      offer_random(2500);
      random_resets(8, 2, 700);
    join
    wait_idle();

    // assertion swept in sub-cycle steps
    ready_percent = 100;
    gap_percent = 0;
    reset_sweep(0, 1);

    // no phase open
    reset_between_phases(0);
    reset_on_held_trailer();

    start_not_exists();
    reset_in_not_exists(0);
    reset_on_held_trailer(2'b10);
  endtask

  // both resets with beats waiting
  task automatic both_reset(real stagger);
    offer_random(300);
    #(300.0 + $urandom_range(999, 0) * 0.001);
    fork
      pulse_reset(1, 1, min_reset, stagger);
      begin
        #1.0;
        offer_random(40);
      end
    join
    wait_idle();
  endtask

  task automatic test_reset_both();
    // together, then staggered releases
    both_reset(0.0);
    both_reset(6.3);
    both_reset(-6.3);
    both_reset(400.0);
    both_reset(-400.0);

    reset_with_beat_presented(1, 1);

    // any reset at random points
    ready_percent = 60;
    burst_percent = 1;
    burst_longest = 200;
    gap_percent = 15;
    gap_longest = 4;
    drop_percent = 3;
    fork
      offer_random(4000);
      random_resets(10, 3, 800);
    join
    wait_idle();

    // core reset, then a NoC reset before any phase
    ready_percent = 100;
    burst_percent = 0;
    gap_percent = 0;
    drop_percent = 0;
    reset_between_phases(1);

    // core reset after a trailer among the beats still leaving
    reset_across_trailer();
  endtask

  // WATCHDOG
  initial begin
    #(1_000_000.0);
    fail($sformatf("watchdog: the run did not finish, %0d beats not taken, %0d results outstanding, stall %0d",
                   offers.size(), firm_count, stall_left));
    $finish;
  end

  // MAIN
  initial begin
    rst_core_n = 0;
    rst_noc_n = 0;
    clk_core = 0;
    clk_noc = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    test = "";
    seed = 1;
    core_period = 1.25;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    noc_period = test == "latency" ? 0.1 : 1.0;
    min_reset = 10.0;
    if (8.0 * core_period > min_reset) min_reset = 8.0 * core_period;
    if (10.0 * noc_period > min_reset) min_reset = 10.0 * noc_period;

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(0.377);
        forever #(noc_period / 2.0) clk_noc = ~clk_noc;
      end
    join_none

    find_unit_keys();
    fill_pool();
    model_reset();
    power_up();

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "nulls_modes": test_nulls_modes();
      "duplicates_overflow": test_duplicates_overflow();
      "backpressure_commands": test_backpressure_commands();
      "banks_order": test_banks_order();
      "occupancy": test_occupancy();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_noc": test_reset_noc();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test});
    endcase

    wait_idle();
    repeat (200) @(posedge clk_noc);
    if (firm_count > 0) fail($sformatf("%0d results never came", firm_count));
    if (core_abort_next) fail("abort trailer after the core reset never came");
    if (noc_abort_owed) fail("no abort trailer after a NoC reset that met an unsent trailer");
    if (sweeps_owed > 0) fail("no 256-cycle sweep with s_axis_tready low after the last BUILD_START");
    $display("rows %0d, trailers %0d, abort trailers %0d, beats lost across resets %0d, resets %0d",
             rows_seen, trailers_seen, aborts_seen, lost_beats, resets.size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
