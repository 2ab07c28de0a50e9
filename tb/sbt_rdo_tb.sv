module sbt_rdo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int StimulusDepth = 1 << 17;
  localparam int RecordDepth = 1 << 13;
  localparam int LevelDepth = 1 << 18;
  localparam int ErrorLimit = 12;
  localparam int StallLimit = 40000;
  localparam int TailCycles = 300;
  localparam int MinimumReset = 4;
  localparam int QuietCycles = 3;

  localparam int TriggerNone = 0;
  localparam int TriggerBeatOffered = 1;
  localparam int TriggerBeatAccepted = 2;
  localparam int TriggerLevelOffered = 3;
  localparam int TriggerProgress = 4;
  localparam int TriggerRecordOffered = 5;

  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyStalls = 2;

  logic clk = 1'b0;
  logic rst_n;
  logic cu_valid;
  logic cu_ready;
  logic [255:0] cu_data;
  logic cu_last;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic lvl_valid;
  logic lvl_ready;
  logic [127:0] lvl_data;
  logic lvl_last;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  sbt_rdo dut (
    .clk(clk),
    .rst_n(rst_n),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_data(cu_data),
    .cu_last(cu_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_data(lvl_data),
    .lvl_last(lvl_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run settings
  string test_name;
  string cases_dir;
  int seed;
  int multipliers;
  int max_cycles;
  int errors = 0;
  int cycle = 0;

  // bench random source, independent of the simulator's own
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // case data
  string case_name = "none";
  // each array is a hex digit wider than its lines, so that a line never read keeps the marker
  logic [259:0] stimulus [StimulusDepth];
  logic [67:0] expected_record [RecordDepth];
  logic [131:0] expected_level [LevelDepth];
  logic [35:0] case_counts [3];
  int stimulus_count = 0;
  int record_count = 0;
  int level_count = 0;
  int packet_count = 0;

  int record_header_beat [RecordDepth];
  int record_last_beat [RecordDepth];
  int record_level_base [RecordDepth];
  int record_level_length [RecordDepth];
  int packet_record [RecordDepth];
  int packet_start [RecordDepth];

  // scoreboard state
  int stimulus_next = 0;
  int records_matched = 0;
  int record_oldest = 0;
  int record_next_accept = 0;
  int level_next = 0;
  int packet_next = 0;
  bit record_seen [RecordDepth];
  int record_accept_cycle [RecordDepth];
  int record_taken_cycle [RecordDepth];
  int reorder_max = 0;

  // driver state
  bit driving = 1'b0;
  bit offering = 1'b0;
  bit early_offer = 1'b0;
  int idle_left = 0;
  int idle_percent;
  int idle_max;
  int hold_at = -1;

  // output ready generators, index 0 for res_ready and 1 for lvl_ready
  int ready_mode [2];
  int ready_percent [2];
  int stall_low_min [2];
  int stall_low_max [2];
  int stall_high_min [2];
  int stall_high_max [2];
  int ready_left [2];
  bit ready_level [2];
  bit force_ready = 1'b0;

  // reset state
  int reset_left = 0;
  int reset_length = MinimumReset;
  bit [QuietCycles-1:0] low_history = '0;
  bit reset_applied = 1'b0;
  bit reset_finished = 1'b0;
  int reset_count = 0;
  int rise_cycle = 0;
  bit waiting_first_beat = 1'b0;
  int first_beat_min = 1 << 30;
  int first_beat_max = 0;

  // reset trigger
  int trigger_kind = TriggerNone;
  int trigger_value = 0;
  int trigger_delay = 0;
  string trigger_text;

  // sampled outputs and held offers
  logic sample_cu_ready;
  logic sample_res_valid;
  logic [63:0] sample_res_data;
  logic sample_lvl_valid;
  logic [127:0] sample_lvl_data;
  logic sample_lvl_last;
  logic [35:0] sample_scan_out;
  bit res_pending = 1'b0;
  logic [63:0] res_pending_data;
  bit lvl_pending = 1'b0;
  logic [128:0] lvl_pending_beat;
  int stall_cycles = 0;
  int blocked_cycles = 0;
  int blocked_max = 0;

  // run totals
  int total_records = 0;
  int total_levels = 0;
  int total_beats = 0;

  function automatic void finish_fail(string text);
    $display("BENCH FAIL: %s (%0d errors, test %s, seed %0d, cycle %0d)", text, errors, test_name, seed, cycle);
    $fatal(1, "sbt_rdo_tb failed");
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d, case %s: %s", cycle, case_name, text);
    if (errors >= ErrorLimit) begin
      finish_fail("error limit reached");
    end
  endfunction

  function automatic string record_fields(logic [63:0] value);
    return $sformatf("cost %0d winner %0d valid %02h tag %02h qp %0d wcode %0d hcode %0d packet %0d bit63 %0d",
      value[31:0], value[35:32], value[43:36], value[51:44], value[57:52], value[59:58], value[61:60],
      value[62], value[63]);
  endfunction

  function automatic int size_of(logic [1:0] code);
    return 8 << code;
  endfunction

  function automatic logic [7:0] size_rule(int width, int height);
    logic [7:0] rule;
    rule = 8'h0f;
    if (width >= 16) rule |= 8'h30;
    if (height >= 16) rule |= 8'hc0;
    return rule;
  endfunction

  // kept region of a candidate: width and height
  function automatic int kept_width(int candidate, int width);
    case (candidate)
      0, 1: return width / 2;
      4, 5: return width / 4;
      default: return width;
    endcase
  endfunction

  function automatic int kept_height(int candidate, int height);
    case (candidate)
      2, 3: return height / 2;
      6, 7: return height / 4;
      default: return height;
    endcase
  endfunction

  function automatic int min16(int value);
    return value < 16 ? value : 16;
  endfunction

  // case files
  task automatic load_case(string name);
    string base;
    case_name = name;
    base = {cases_dir, "/", name};

    for (int i = 0; i < 3; i++) case_counts[i] = '1;
    $readmemh({base, ".cnt"}, case_counts);
    if (case_counts[0][35:32] != 0 || case_counts[1][35:32] != 0 || case_counts[2][35:32] != 0) begin
      finish_fail($sformatf("cannot read %s.cnt", base));
    end
    stimulus_count = int'(case_counts[0]);
    record_count = int'(case_counts[1]);
    level_count = int'(case_counts[2]);
    if (stimulus_count < 1 || stimulus_count >= StimulusDepth || record_count >= RecordDepth ||
        level_count >= LevelDepth) begin
      finish_fail($sformatf("%s.cnt gives sizes beyond the bench's arrays", base));
    end

    for (int i = 0; i <= stimulus_count; i++) stimulus[i] = '1;
    $readmemh({base, ".stim"}, stimulus);
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[i][259:257] != 0 || $isunknown(stimulus[i])) finish_fail($sformatf("%s.stim line %0d missing", base, i + 1));
    end
    if (stimulus[stimulus_count][259:257] == 0) finish_fail($sformatf("%s.stim has more lines than its count", base));

    if (record_count > 0) begin
      for (int i = 0; i <= record_count; i++) expected_record[i] = '1;
      $readmemh({base, ".rec"}, expected_record);
      for (int i = 0; i < record_count; i++) begin
        if (expected_record[i][67:64] != 0 || $isunknown(expected_record[i])) begin
          finish_fail($sformatf("%s.rec line %0d missing", base, i + 1));
        end
      end
      if (expected_record[record_count][67:64] == 0) finish_fail($sformatf("%s.rec has more lines than its count", base));
    end

    if (level_count > 0) begin
      for (int i = 0; i <= level_count; i++) expected_level[i] = '1;
      $readmemh({base, ".lvl"}, expected_level);
      for (int i = 0; i < level_count; i++) begin
        if (expected_level[i][131:129] != 0 || $isunknown(expected_level[i])) begin
          finish_fail($sformatf("%s.lvl line %0d missing", base, i + 1));
        end
      end
      if (expected_level[level_count][131:129] == 0) finish_fail($sformatf("%s.lvl has more lines than its count", base));
    end

    parse_case();
    $display("case %s: %0d beats, %0d records, %0d level packets of %0d beats",
      name, stimulus_count, record_count, packet_count, level_count);
  endtask

  // split the stream into packets and tie each record and level packet to its CU
  function automatic void parse_case();
    int beat;
    int start;
    int record;
    int level;
    int configs;
    int dropped;
    logic [7:0] mask;
    logic [255:0] header;
    logic [63:0] value;
    int width;
    int height;
    int length;
    int winner;
    int kept_w;
    int kept_h;
    logic [127:0] level_header;

    beat = 0;
    record = 0;
    level = 0;
    configs = 0;
    dropped = 0;
    mask = 8'h00;
    packet_count = 0;

    while (beat < stimulus_count) begin
      start = beat;
      while (beat < stimulus_count && !stimulus[beat][256]) beat++;
      if (beat == stimulus_count) begin
        finish_fail($sformatf("%s.stim ends inside a packet that starts at line %0d", case_name, start + 1));
      end
      length = beat - start + 1;
      header = stimulus[start][255:0];
      beat++;

      if (header[1:0] == 2'd0) begin
        if (length == (header[2] ? 2 : 1)) begin
          mask = header[36:29];
          configs++;
        end else begin
          dropped++;
        end
        continue;
      end
      if (header[1:0] != 2'd1 || header[3:2] == 2'd3 || header[5:4] == 2'd3) begin
        dropped++;
        continue;
      end
      width = size_of(header[3:2]);
      height = size_of(header[5:4]);
      if (length != 1 + width * height / 8) begin
        dropped++;
        continue;
      end

      if (record >= record_count) finish_fail($sformatf("%s.rec has fewer records than CU packets", case_name));
      value = expected_record[record][63:0];
      record_header_beat[record] = start;
      record_last_beat[record] = beat - 1;
      record_level_base[record] = level;
      record_level_length[record] = 0;
      if (value[51:44] != header[13:6] || value[59:58] != header[3:2] || value[61:60] != header[5:4] ||
          value[43:36] != (mask & size_rule(width, height)) || value[63]) begin
        finish_fail($sformatf("%s.rec line %0d does not fit the CU at stimulus line %0d: %s",
          case_name, record + 1, start + 1, record_fields(value)));
      end
      winner = int'(value[35:32]);
      if (value[62] != (winner != 8) || winner > 8 || (value[43:36] == 8'h00 && winner != 8) ||
          (winner < 8 && !value[36 + winner])) begin
        finish_fail($sformatf("%s.rec line %0d has an impossible winner: %s", case_name, record + 1, record_fields(value)));
      end

      if (value[62]) begin
        kept_w = kept_width(winner, width);
        kept_h = kept_height(winner, height);
        length = 1 + min16(kept_w) * min16(kept_h) / 8 + kept_w * kept_h / 8;
        if (level + length > level_count) finish_fail($sformatf("%s.lvl is shorter than its records need", case_name));
        level_header = expected_level[level][127:0];
        if (level_header[7:0] != value[51:44] || level_header[10:8] != value[34:32] ||
            level_header[16:11] != 6'(kept_w) || level_header[22:17] != 6'(kept_h) ||
            level_header[28:23] != value[57:52] || level_header[60:29] != value[31:0] ||
            level_header[127:61] != '0) begin
          finish_fail($sformatf("%s.lvl line %0d is not the header of record %0d", case_name, level + 1, record + 1));
        end
        for (int i = 0; i < length; i++) begin
          if (expected_level[level + i][128] != (i == length - 1)) begin
            finish_fail($sformatf("%s.lvl line %0d has a wrong last flag", case_name, level + i + 1));
          end
        end
        record_level_length[record] = length;
        packet_record[packet_count] = record;
        packet_start[packet_count] = level;
        packet_count++;
        level += length;
      end
      record++;
    end

    if (record != record_count || level != level_count) begin
      finish_fail($sformatf("%s: the stream gives %0d records and %0d level beats, the counts %0d and %0d",
        case_name, record, level, record_count, level_count));
    end
    if (dropped > 0) $display("case %s: %0d malformed packets, %0d configuration packets", case_name, dropped, configs);
  endfunction

  function automatic void restart_stream();
    stimulus_next = 0;
    records_matched = 0;
    record_oldest = 0;
    level_next = 0;
    packet_next = 0;
    record_next_accept = 0;
    offering = 1'b0;
    res_pending = 1'b0;
    lvl_pending = 1'b0;
    for (int i = 0; i < record_count; i++) begin
      record_seen[i] = 1'b0;
      record_accept_cycle[i] = -1;
      record_taken_cycle[i] = -1;
    end
    idle_left = early_offer ? 0 : pick(QuietCycles + 1, 40);
  endfunction

  function automatic bit case_done();
    return stimulus_next == stimulus_count && records_matched == record_count && level_next == level_count;
  endfunction

  // scoreboards
  function automatic void check_record(logic [63:0] value);
    int found;
    int older;
    found = -1;
    older = 0;
    for (int i = record_oldest; i < record_count; i++) begin
      if (!record_seen[i]) begin
        if (expected_record[i][51:44] == value[51:44]) begin
          found = i;
          break;
        end
        older++;
      end
    end

    if (value[63] !== 1'b0) report_error($sformatf("record bit 63 is not 0: %016h", value));
    if (found < 0) begin
      report_error($sformatf("record with no outstanding CU of its tag: %016h (%s)", value, record_fields(value)));
      return;
    end
    if (record_accept_cycle[found] < 0) begin
      report_error($sformatf("record %0d (tag %02h) leaves before the last beat of its CU was accepted",
        found, value[51:44]));
    end
    if (value !== expected_record[found][63:0]) begin
      report_error($sformatf("record %0d (tag %02h) differs\n  expected %016h %s\n  got      %016h %s",
        found, value[51:44], expected_record[found][63:0], record_fields(expected_record[found][63:0]), value,
        record_fields(value)));
    end

    record_seen[found] = 1'b1;
    record_taken_cycle[found] = cycle;
    records_matched++;
    total_records++;
    if (older > reorder_max) reorder_max = older;
    while (record_oldest < record_count && record_seen[record_oldest]) record_oldest++;
  endfunction

  function automatic void check_level(logic [128:0] beat);
    int record;
    int offset;
    int kept_w;
    int kept_h;
    int levels;
    string part;
    if (level_next >= level_count) begin
      report_error($sformatf("level beat beyond the %0d expected: last %0d data %032h", level_count, beat[128],
        beat[127:0]));
      return;
    end
    while (packet_next + 1 < packet_count && packet_start[packet_next + 1] <= level_next) packet_next++;
    record = packet_record[packet_next];
    offset = level_next - packet_start[packet_next];

    if (beat !== expected_level[level_next][128:0]) begin
      kept_w = int'(expected_level[packet_start[packet_next]][16:11]);
      kept_h = int'(expected_level[packet_start[packet_next]][22:17]);
      levels = min16(kept_w) * min16(kept_h) / 8;
      if (offset == 0) part = "header";
      else if (offset <= levels) part = $sformatf("levels beat %0d", offset - 1);
      else part = $sformatf("residual beat %0d", offset - 1 - levels);
      report_error($sformatf("level packet %0d (record %0d, tag %02h), beat %0d (%s) differs\n  expected last %0d %032h\n  got      last %0d %032h",
        packet_next, record, expected_record[record][51:44], offset, part, expected_level[level_next][128],
        expected_level[level_next][127:0], beat[128], beat[127:0]));
    end
    if (record_accept_cycle[record] < 0) begin
      report_error($sformatf("level packet %0d leaves before the last beat of its CU was accepted", packet_next));
    end
    level_next++;
    total_levels++;
  endfunction

  // one clock cycle: outputs are sampled and inputs driven at the falling edge, and the
  // handshakes are settled for the next rising edge, because every top port is registered
  function automatic void step();
    bit quiet;
    bit low_now;
    bit first_low;
    bit moved;
    cycle++;
    if (cycle > max_cycles) finish_fail($sformatf("watchdog: %0d cycles", max_cycles));

    sample_cu_ready = cu_ready;
    sample_res_valid = res_valid;
    sample_res_data = res_data;
    sample_lvl_valid = lvl_valid;
    sample_lvl_data = lvl_data;
    sample_lvl_last = lvl_last;
    sample_scan_out = scan_out;

    // ready generators
    for (int port = 0; port < 2; port++) begin
      case (ready_mode[port])
        ReadyRandom: ready_level[port] = chance(ready_percent[port]);
        ReadyStalls: begin
          if (ready_left[port] == 0) begin
            ready_level[port] = !ready_level[port];
            ready_left[port] = ready_level[port] ? pick(stall_high_min[port], stall_high_max[port])
                                                 : pick(stall_low_min[port], stall_low_max[port]);
          end
          ready_left[port]--;
        end
        default: ready_level[port] = 1'b1;
      endcase
    end
    res_ready = ready_level[0] || force_ready;
    lvl_ready = ready_level[1] || force_ready;

    // driver
    if (!offering) begin
      cu_valid = 1'b0;
      if (driving && stimulus_next < stimulus_count && (hold_at < 0 || stimulus_next < hold_at)) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          offering = 1'b1;
          cu_valid = 1'b1;
          cu_data = stimulus[stimulus_next][255:0];
          cu_last = stimulus[stimulus_next][256];
        end
      end
    end

    // reset trigger
    if (trigger_kind != TriggerNone && reset_left == 0) begin
      bit fire;
      fire = 1'b0;
      case (trigger_kind)
        TriggerBeatOffered: fire = offering && stimulus_next == trigger_value;
        TriggerBeatAccepted: fire = stimulus_next == trigger_value + 1;
        TriggerLevelOffered, TriggerRecordOffered: begin
          // with a delay the output is held off that long first, so that the units behind it sit idle
          if (trigger_kind == TriggerLevelOffered ? sample_lvl_valid === 1'b1 && level_next == trigger_value
                                                  : sample_res_valid === 1'b1 && records_matched == trigger_value) begin
            if (trigger_delay == 0) begin
              fire = 1'b1;
            end else begin
              trigger_delay--;
              if (trigger_kind == TriggerLevelOffered) lvl_ready = 1'b0;
              else res_ready = 1'b0;
            end
          end
        end
        TriggerProgress: begin
          if (stimulus_next >= trigger_value || case_done()) begin
            if (trigger_delay == 0) fire = 1'b1;
            else trigger_delay--;
          end
        end
        default: fire = 1'b0;
      endcase
      if (fire) begin
        $display("reset %0d at cycle %0d: %s, %0d beats, %0d records and %0d level beats in", reset_count + 1, cycle,
          trigger_text, stimulus_next, records_matched, level_next);
        trigger_kind = TriggerNone;
        reset_left = reset_length;
      end
    end

    // reset pin
    low_now = reset_left > 0;
    if (reset_left > 0) reset_left--;
    rst_n = !low_now;
    first_low = low_now && !low_history[0];
    quiet = |low_history;
    if (!low_now && low_history[0]) rise_cycle = cycle;

    // outputs in and after reset
    if (quiet) begin
      if (sample_cu_ready !== 1'b0) report_error($sformatf("cu_ready is %b within %0d cycles of reset", sample_cu_ready, QuietCycles));
      if (sample_res_valid !== 1'b0) report_error($sformatf("res_valid is %b within %0d cycles of reset", sample_res_valid, QuietCycles));
      if (sample_lvl_valid !== 1'b0) report_error($sformatf("lvl_valid is %b within %0d cycles of reset", sample_lvl_valid, QuietCycles));
    end
    if (reset_applied && !quiet && !low_now) reset_finished = 1'b1;
    if (reset_finished) begin
      if ($isunknown(sample_cu_ready)) report_error("cu_ready is unknown");
      if ($isunknown(sample_res_valid)) report_error("res_valid is unknown");
      if ($isunknown(sample_lvl_valid)) report_error("lvl_valid is unknown");
      if ($isunknown(sample_lvl_last)) report_error("lvl_last is unknown");
      if ($isunknown(sample_scan_out)) report_error($sformatf("scan_out is unknown: %b", sample_scan_out));
      if (sample_res_valid === 1'b1 && $isunknown(sample_res_data)) report_error($sformatf("res_data is unknown: %h", sample_res_data));
      if (sample_lvl_valid === 1'b1 && $isunknown(sample_lvl_data)) report_error($sformatf("lvl_data is unknown: %h", sample_lvl_data));
    end

    // offers held while not taken
    if (res_pending && (sample_res_valid !== 1'b1 || sample_res_data !== res_pending_data)) begin
      report_error($sformatf("record withdrawn or changed while not taken: was %016h, now valid %b data %016h",
        res_pending_data, sample_res_valid, sample_res_data));
    end
    if (lvl_pending && (sample_lvl_valid !== 1'b1 || {sample_lvl_last, sample_lvl_data} !== lvl_pending_beat)) begin
      report_error($sformatf("level beat withdrawn or changed while not taken: was %033h, now valid %b beat %033h",
        lvl_pending_beat, sample_lvl_valid, {sample_lvl_last, sample_lvl_data}));
    end

    // handshakes at the next rising edge
    moved = 1'b0;
    if (cu_valid && sample_cu_ready !== 1'b1 && !quiet && !low_now) begin
      blocked_cycles++;
      if (blocked_cycles > blocked_max) blocked_max = blocked_cycles;
    end else begin
      blocked_cycles = 0;
    end
    if (reset_applied && cu_valid && sample_cu_ready === 1'b1 && !low_now) begin
      moved = 1'b1;
      if (waiting_first_beat) begin
        int delay;
        delay = cycle - rise_cycle + 1;
        if (delay < first_beat_min) first_beat_min = delay;
        if (delay > first_beat_max) first_beat_max = delay;
        waiting_first_beat = 1'b0;
      end
      while (record_next_accept < record_count && record_last_beat[record_next_accept] < stimulus_next) record_next_accept++;
      if (record_next_accept < record_count && record_last_beat[record_next_accept] == stimulus_next) begin
        record_accept_cycle[record_next_accept] = cycle;
      end
      stimulus_next++;
      total_beats++;
      offering = 1'b0;
      if (chance(idle_percent)) idle_left = pick(1, idle_max);
    end
    if (reset_applied && sample_res_valid === 1'b1 && res_ready && !quiet) begin
      moved = 1'b1;
      check_record(sample_res_data);
    end
    if (reset_applied && sample_lvl_valid === 1'b1 && lvl_ready && !quiet) begin
      moved = 1'b1;
      check_level({sample_lvl_last, sample_lvl_data});
    end
    res_pending = reset_applied && sample_res_valid === 1'b1 && !res_ready && !low_now;
    res_pending_data = sample_res_data;
    lvl_pending = reset_applied && sample_lvl_valid === 1'b1 && !lvl_ready && !low_now;
    lvl_pending_beat = {sample_lvl_last, sample_lvl_data};

    // progress watchdog
    if (moved || case_done()) stall_cycles = 0;
    else stall_cycles++;
    if (stall_cycles > StallLimit) begin
      finish_fail($sformatf("no transfer for %0d cycles: %0d of %0d beats in, %0d of %0d records and %0d of %0d level beats out",
        StallLimit, stimulus_next, stimulus_count, records_matched, record_count, level_next, level_count));
    end

    // the first reset edge ends the stream in flight
    low_history = {low_history[QuietCycles-2:0], low_now};
    if (first_low) begin
      reset_applied = 1'b1;
      reset_count++;
      restart_stream();
      waiting_first_beat = early_offer;
    end
  endfunction

  event stepped;

  always @(negedge clk) begin
    step();
    ->stepped;
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic apply_reset(int length);
    reset_length = length;
    reset_left = length;
    while (reset_left > 0 || |low_history) tick();
  endtask

  task automatic run_to_end();
    while (!case_done()) tick();
  endtask

  task automatic run_tail();
    force_ready = 1'b1;
    repeat (TailCycles) tick();
    force_ready = 1'b0;
    if (!case_done()) report_error("case not complete after its tail");
  endtask

  task automatic set_ready(int port, int mode, int percent);
    ready_mode[port] = mode;
    ready_percent[port] = percent;
    ready_left[port] = 0;
    ready_level[port] = 1'b1;
  endtask

  task automatic set_stalls(int port, int low_min, int low_max, int high_min, int high_max);
    ready_mode[port] = ReadyStalls;
    stall_low_min[port] = low_min;
    stall_low_max[port] = low_max;
    stall_high_min[port] = high_min;
    stall_high_max[port] = high_max;
    ready_left[port] = pick(0, 200);
    ready_level[port] = 1'b1;
  endtask

  // one case from a reset to its last output
  task automatic play_case(string name);
    load_case(name);
    driving = 1'b0;
    apply_reset(pick(MinimumReset, MinimumReset + 4));
    driving = 1'b1;
    run_to_end();
    run_tail();
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  task automatic arm_trigger(int kind, int value, int delay, string text);
    trigger_kind = kind;
    trigger_value = value;
    trigger_delay = delay;
    trigger_text = text;
    reset_length = MinimumReset;
  endtask

  // wait until the armed reset has fired and ended
  task automatic wait_trigger();
    int limit;
    limit = cycle + 4 * StallLimit;
    while (trigger_kind != TriggerNone) begin
      tick();
      if (cycle > limit) finish_fail($sformatf("reset trigger never reached: %s", trigger_text));
    end
    while (reset_left > 0 || |low_history) tick();
  endtask

  // mid-traffic resets of minimum length from random points of a case
  task automatic resets_in_case(string name, int count);
    load_case(name);
    driving = 1'b0;
    apply_reset(MinimumReset);
    driving = 1'b1;
    for (int i = 0; i < count; i++) begin
      int beat;
      int delay;
      early_offer = chance(50);
      beat = pick(1, stimulus_count - 1);
      delay = pick(0, 300);
      arm_trigger(TriggerProgress, beat, delay, early_offer ? "random point, first beat offered at once" : "random point");
      wait_trigger();
    end
    early_offer = 1'b0;
    run_to_end();
    run_tail();
    $display("case %s done at cycle %0d after %0d resets", name, cycle, count);
  endtask

  // a reset in each phase of a CU packet and of a level packet
  task automatic reset_phases(string name);
    int record;
    int start;
    int samples;
    int packet;
    int levels;
    int kept_w;
    int kept_h;
    int base;
    int length;
    int beat;
    int delay;
    load_case(name);
    if (record_count < 3 || packet_count < 2) finish_fail($sformatf("case %s is too short for the reset phases", name));
    driving = 1'b0;
    apply_reset(MinimumReset);
    driving = 1'b1;
    early_offer = 1'b1;

    record = pick(1, 2);
    start = record_header_beat[record];
    samples = (record_last_beat[record] - start) / 2;
    arm_trigger(TriggerBeatOffered, start, 0, $sformatf("CU header of record %0d offered", record));
    wait_trigger();
    arm_trigger(TriggerBeatAccepted, start, 0, $sformatf("CU header of record %0d accepted", record));
    wait_trigger();
    arm_trigger(TriggerBeatOffered, start + pick(1, samples), 0, $sformatf("original samples of record %0d", record));
    wait_trigger();
    arm_trigger(TriggerBeatOffered, start + samples + pick(1, samples - 1), 0,
      $sformatf("prediction samples of record %0d", record));
    wait_trigger();
    arm_trigger(TriggerBeatOffered, start + 2 * samples, 0, $sformatf("last beat of record %0d offered", record));
    wait_trigger();
    arm_trigger(TriggerBeatAccepted, start + 2 * samples, 0, $sformatf("last beat of record %0d accepted", record));
    wait_trigger();

    packet = pick(0, 1);
    base = packet_start[packet];
    length = record_level_length[packet_record[packet]];
    kept_w = int'(expected_level[base][16:11]);
    kept_h = int'(expected_level[base][22:17]);
    levels = min16(kept_w) * min16(kept_h) / 8;
    arm_trigger(TriggerLevelOffered, base, 0, $sformatf("header of level packet %0d offered", packet));
    wait_trigger();
    arm_trigger(TriggerLevelOffered, base + pick(1, levels), 0, $sformatf("levels of level packet %0d", packet));
    wait_trigger();
    if (length - 1 > levels + 1) begin
      arm_trigger(TriggerLevelOffered, base + pick(levels + 1, length - 2), 0,
        $sformatf("residual of level packet %0d", packet));
      wait_trigger();
    end
    arm_trigger(TriggerLevelOffered, base + length - 1, 0, $sformatf("last beat of level packet %0d offered", packet));
    wait_trigger();
    beat = base + pick(1, length - 1);
    delay = pick(200, 600);
    arm_trigger(TriggerLevelOffered, beat, delay, $sformatf("level packet %0d held by lvl_ready", packet));
    wait_trigger();
    record = pick(1, 3);
    delay = pick(200, 600);
    arm_trigger(TriggerRecordOffered, record, delay, $sformatf("record %0d held by res_ready", record));
    wait_trigger();

    early_offer = 1'b0;
    run_to_end();
    run_tail();
    $display("case %s done at cycle %0d after the phase resets", name, cycle);
  endtask

  // the workload, with an idle-start 16x16 CU of eight candidates measured on its own
  task automatic play_workload();
    int target;
    int saved_idle;
    int cu16_cycles;
    int first;
    int best_first;
    int best_length;
    int length;
    int earliest;
    int latest;

    load_case("workload");
    target = -1;
    for (int i = 0; i < record_count; i++) begin
      if (expected_record[i][59:58] == 2'd1 && expected_record[i][61:60] == 2'd1 && expected_record[i][43:36] == 8'hff) begin
        target = i;
        break;
      end
    end
    if (target < 0) finish_fail("the workload has no 16x16 CU with all eight candidates valid");

    driving = 1'b0;
    apply_reset(MinimumReset);
    driving = 1'b1;

    // drain everything ahead of the measured CU so that every lane is idle
    hold_at = record_header_beat[target];
    while (!(stimulus_next == hold_at && records_matched == target && level_next == record_level_base[target])) tick();
    force_ready = 1'b1;
    repeat (200) tick();
    saved_idle = idle_percent;
    idle_percent = 0;
    idle_left = 0;
    hold_at = -1;
    while (!record_seen[target]) tick();
    force_ready = 1'b0;
    idle_percent = saved_idle;
    cu16_cycles = record_taken_cycle[target] - record_accept_cycle[target];

    run_to_end();
    run_tail();

    // longest run of consecutive 16x16 CUs after the measured one
    best_first = -1;
    best_length = 0;
    first = target + 1;
    while (first < record_count) begin
      length = 0;
      while (first + length < record_count && expected_record[first + length][59:58] == 2'd1 &&
             expected_record[first + length][61:60] == 2'd1) length++;
      if (length > best_length) begin
        best_first = first;
        best_length = length;
      end
      first += length + 1;
    end
    if (best_length < 4) finish_fail($sformatf("the workload has no sustained 16x16 stream (longest run %0d CUs)", best_length));
    earliest = record_taken_cycle[best_first];
    latest = earliest;
    for (int i = best_first; i < best_first + best_length; i++) begin
      if (record_taken_cycle[i] < earliest) earliest = record_taken_cycle[i];
      if (record_taken_cycle[i] > latest) latest = record_taken_cycle[i];
    end

    $display("measured CU: record %0d, tag %02h, last beat accepted at cycle %0d, record valid at cycle %0d",
      target, expected_record[target][51:44], record_accept_cycle[target], record_taken_cycle[target]);
    $display("sustained 16x16 stream: records %0d to %0d", best_first, best_first + best_length - 1);
    $display("FIGURE cu16_cycles %0d", cu16_cycles);
    $display("FIGURE multipliers %0d", multipliers);
    $display("FIGURE cu16_interval %0.1f", real'(latest - earliest) / real'(best_length - 1));

    // throughput goal, scaled to eight multipliers
    if (cu16_cycles * multipliers > 640 * 8)
      report_error($sformatf("cu16_cycles %0d at %0d multipliers is over 640 scaled to eight", cu16_cycles, multipliers));
  endtask

  // pacing of a case: 0 full rate, 1 moderate, 2 sparse
  task automatic set_pacing(int pacing);
    case (pacing)
      0: begin
        idle_percent = 0;
        set_ready(0, ReadyAlways, 100);
        set_ready(1, ReadyAlways, 100);
      end
      1: begin
        idle_percent = 20;
        idle_max = 6;
        set_ready(0, ReadyRandom, 70);
        set_ready(1, ReadyRandom, 70);
      end
      default: begin
        idle_percent = 40;
        idle_max = 8;
        set_ready(0, ReadyRandom, 40);
        set_ready(1, ReadyRandom, 40);
      end
    endcase
  endtask

  task automatic play_cases(string names [$], bit paced);
    foreach (names[i]) begin
      if (paced) begin
        set_pacing((i + seed) % 3);
        $display("case %s: pacing %0d, %0d%% idle, readies high %0d%% and %0d%%", names[i], (i + seed) % 3,
          idle_percent, ready_percent[0], ready_percent[1]);
      end
      play_case(names[i]);
    end
  endtask

  // runs
  string small_cases [$];

  // rst_n starts low, so the first rising edge resets too, and assertions held off by reset stay quiet
  initial begin
    rst_n = 1'b0;
    cu_valid = 1'b0;
    cu_data = '0;
    cu_last = 1'b0;
    res_ready = 1'b0;
    lvl_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;


    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 4000000;
    if (!$value$plusargs("multipliers=%d", multipliers)) multipliers = -1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

    small_cases = '{"qp_change", "empty_sets", "saturate", "zeroed32", "malformed", "mixed_sizes", "fullwins", "large_levels"};
    if ($value$plusargs("case=%s", case_name)) small_cases = '{case_name};
    idle_percent = 20;
    idle_max = 6;
    set_ready(0, ReadyRandom, 70);
    set_ready(1, ReadyRandom, 70);

    case (test_name)
      "workload": begin
        if (multipliers < 1) finish_fail("the workload run needs +multipliers=N, the transform engine's multiplier count");
        idle_percent = 5;
        idle_max = 3;
        set_ready(0, ReadyRandom, 90);
        set_ready(1, ReadyRandom, 90);
        play_workload();
      end
      "cases": play_cases(small_cases, 1'b1);
      "stall_res": begin
        idle_percent = 5;
        set_stalls(0, 1500, 3000, 50, 300);
        set_ready(1, ReadyAlways, 100);
        play_cases('{"empty_sets"}, 1'b0);
      end
      "stall_lvl": begin
        idle_percent = 5;
        set_ready(0, ReadyAlways, 100);
        set_stalls(1, 1500, 3000, 50, 300);
        play_cases('{"mixed_sizes"}, 1'b0);
      end
      "stall_both": begin
        idle_percent = 5;
        set_stalls(0, 1500, 3000, 50, 300);
        set_stalls(1, 1500, 3000, 50, 300);
        play_cases('{"qp_change"}, 1'b0);
      end
      "resets": begin
        resets_in_case("mixed_sizes", 2);
        resets_in_case("qp_change", 2);
        resets_in_case("malformed", 1);
      end
      "reset_phases": reset_phases("qp_change");
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d beats in, %0d records and %0d level beats checked, %0d resets, records overtook at most %0d older ones",
      total_beats, total_records, total_levels, reset_count, reorder_max);
    if (first_beat_max > 0) begin
      $display("first beat after a reset accepted in cycle %0d to %0d after rst_n rose", first_beat_min, first_beat_max);
    end
    $display("longest wait of an offered beat for cu_ready: %0d cycles", blocked_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) finish_fail("mismatches");
    $display("BENCH PASS");
    $finish(0);
  end

  // simulated-time watchdog, in case the clock or the bench itself stops
  initial begin
    int limit;
    real period;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 4000000;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8888;
    #((limit + 100000) * period);
    $display("BENCH FAIL: simulated-time watchdog");
    $fatal(1, "sbt_rdo_tb watchdog");
  end

endmodule
