`timescale 1ns/1ps

module fpr_engine_tb;
  import fpr_tb_ref::*;

  // kept equal to the default of LANES in fpr_engine
  localparam int LANES_EXPECTED = 16;
  localparam int PASSES = (CHIPS + LANES_EXPECTED - 1) / LANES_EXPECTED;
  localparam int FULL_CHIP = 16 * PASSES;
  localparam int BAND_CYCLES = 1008 * PASSES;
  localparam int LATENCY_LIMIT = 80;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] CHIP_PERIOD = 16'h0004;
  localparam logic [15:0] FRAME_GAP = 16'h0008;
  localparam logic [15:0] SHIFT = 16'h000C;
  localparam logic [15:0] HYSTERESIS = 16'h0010;
  localparam logic [15:0] SET_VALID = 16'h0014;
  localparam logic [15:0] FORCE = 16'h0018;
  localparam logic [15:0] STATUS = 16'h001C;
  localparam logic [15:0] FLAGS = 16'h0020;
  localparam logic [15:0] COUNTER_BASE = 16'h0024;
  localparam logic [15:0] SCORE_BASE = 16'h0040;
  localparam logic [15:0] HOP_HOLDOFF = 16'h0060;
  localparam logic [15:0] CODE_BASE = 16'h1000;
  localparam logic [15:0] CAL_BASE = 16'h8000;

  localparam int C_SHORT = 0;
  localparam int C_LONG = 1;
  localparam int C_UNMARKED = 2;
  localparam int C_OVERRUN = 3;
  localparam int C_LISTEN_SHORT = 4;
  localparam int C_BAND = 5;
  localparam int C_FRAME = 6;
  localparam int FLAG_FORCE_REJECT = 5;
  localparam int FLAG_HOPPED = 6;
  localparam int FLAG_HOP_HELD = 7;
  localparam int FLAG_CLIPPED = 8;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int K_NONE = 0;
  localparam int K_BAND = 1;
  localparam int K_SLOT = 2;
  localparam int K_DISCARD = 3;
  localparam int K_DROPPED = 4;

  localparam int FAULT_DROP = 1;
  localparam int FAULT_EXTRA = 2;
  localparam int FAULT_MARK = 3;

  localparam int NOISE_RANDOM = 0;
  localparam int NOISE_CONSTANT = 1;
  localparam int NOISE_FOLLOW = 2;

  localparam int RING = 8;
  localparam int HISTORY = 4096;
  localparam int MAX_VERSIONS = 48;
  localparam int CAL_MARGIN = 160;
  localparam int OVERRUN_MARGIN = 24;
  localparam int WATCHDOG_US = 3000;
  localparam int HOLDOFF_WATCHDOG_US = 4000;

  // loop bounds held in variables, so the compiler keeps the loops rolled
  int chip_total = CHIPS;
  int column_total = COLUMNS;
  int set_total = 8;

  // ports
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        afe_in_valid = 1'b0;
  logic [47:0] afe_in_data = '0;
  logic        afe_in_band_start = 1'b0;
  logic        afe_in_frame_start = 1'b0;
  logic [62:0] afe_row_drive;
  logic        afe_row_strobe;
  logic        afe_row_group;
  logic        afe_row_park;
  logic [2:0]  afe_col_band;
  logic        afe_row_band_start;
  logic        afe_row_frame_start;
  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_band_start;
  logic        pix_frame_start;
  logic [3:0]  pix_band;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  fpr_engine dut (.*);

  // clocks
  real core_half_ns = 5.0;
  real host_half_ns = 10.065;

  initial begin
    #1;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(host_half_ns) hclk = ~hclk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  string test_name = "workload";

  function automatic void fail(string message);
    $display("%0.1f ns, core cycle %0d, test %s: %s", $realtime, core_cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // golden vectors
  logic [15:0] golden_table[1024];
  logic [63:0] golden_cal[3072];
  logic [47:0] golden_samples[3024];
  logic [11:0] golden_pixels[12096];
  logic [15:0] golden_config[4];
  bit golden_on = 1'b0;

  // code set versions written by the bench, so a band's kernel follows from its drive
  logic [62:0] version_code[MAX_VERSIONS];
  int version_kernel[MAX_VERSIONS][63];
  int version_set[MAX_VERSIONS];
  int version_count = 0;
  int current_version[8] = '{default: -1};
  bit table_junk = 1'b0;

  // memory mirrors
  logic [15:0] code_mirror[1024];
  bit code_known[1024];
  logic [63:0] cal_now[3072];
  logic [63:0] cal_before[3072];
  longint cal_until[3072];
  bit [1:0] cal_known[3072];

  // register mirror
  int cfg_run = 0;
  int cfg_listen = 0;
  int cfg_freeze = 0;
  int cfg_bands = 12;
  int cfg_chip = 64;
  int cfg_gap = 80;
  int cfg_shift = 0;
  int cfg_hysteresis = 0;
  int cfg_valid = 0;
  int cfg_force_set = 0;
  int cfg_force_pending = 0;
  int cfg_holdoff = 0;
  longint run_clear_cycle = -100000;
  bit run_write_open = 1'b0;

  // counters and flags, with a short history for reads that overlap events
  int counter[7] = '{default: 0};
  longint counter_time[7][HISTORY];
  int counter_value[7][HISTORY];
  int counter_entries[7] = '{default: 0};
  int flags_model = 0;
  int flags_unknown = 0;
  longint flag_time[HISTORY];
  int flag_value[HISTORY];
  int flag_entries = 0;
  int clipped_pixels = 0;

  // hop model
  int active_set = 0;
  bit code_loaded = 1'b0;
  bit kernel_loaded = 1'b0;
  int loaded_version = -1;
  int score_model[8] = '{default: 0};
  bit score_known[8] = '{default: 1'b1};
  bit slot_done = 1'b0;
  logic [62:0] fetch_code[8];
  bit fetch_known[8] = '{default: 1'b0};
  int fetch_valid = 0;
  int slot_sums[8][16];
  // stops at 16, above any FRAMES, so a reset or a long quiet spell holds nothing
  int boundaries_since_change = 16;
  // a write into the active set whose address phase lies close to the next decision
  bit meet_open = 1'b0;
  int meet_version = -1;
  bit meet_loaded = 1'b0;

  // row monitor
  int reset_cycles = 0;
  bit armed = 1'b0;
  bit frame_open = 1'b0;
  int frame_no = 0;
  int frame_bands = 12;
  int frame_listen = 0;
  int frame_chip = 64;
  int frame_gap = 80;
  int frame_index = 0;
  int chip_index = 0;
  int frame_version = -1;
  logic [62:0] frame_code = '0;
  longint frame_start_cycle = 0;
  realtime frame_start_time = 0.0;
  longint strobe_cycle = 0;
  bit chip_open = 1'b0;
  logic [62:0] chip_drive = '0;
  logic chip_park = 1'b0;
  logic chip_group = 1'b0;
  logic [2:0] chip_column_band = '0;
  int boundary_delay_max = 0;
  bit boundary_loaded = 1'b0;

  // core reset as its two-stage synchronizer takes it
  int reset_high_edges = 0;
  int reset_low_edges = 0;
  bit core_down = 1'b0;
  bit core_reset_seen = 1'b0;
  int edges_up = 0;
  realtime reset_change_time = -1.0;
  realtime core_edge_time = 0.0;
  longint reset_unsure_until = 0;

  // afe model
  int afe_latency = 6;
  int afe_jitter = 0;
  int sample_amplitude = 150;
  bit sample_extremes = 1'b1;
  bit mark_noise = 1'b0;
  int noise_mode = NOISE_RANDOM;
  int noise_target = 0;
  int noise_columns = 16;
  int burst_frame = -1;
  int fault_frame[32];
  int fault_index[32];
  int fault_chip[32];
  int fault_beat[32];
  int fault_kind[32];
  int fault_count = 0;
  int afe_x[63][16];
  logic [47:0] queue_data[$];
  bit queue_band[$];
  bit queue_frame[$];
  longint queue_time[$];
  longint queue_last = 0;
  int noise_columns_sign[16];

  // ingress model
  bit ingress_started = 1'b0;
  int ingress_kind = K_NONE;
  int ingress_index = 0;
  int ingress_count = 0;
  bit ingress_long = 1'b0;
  int ingress_version = -1;
  int ingress_frame = 0;
  logic [47:0] ingress_words[252];
  longint decoder_free = 0;
  longint release_time[$];

  // expected bands, in decode order
  int expect_band[RING];
  int expect_version[RING];
  int expect_shift[RING];
  int expect_frame[RING];
  int expect_golden[RING];
  longint expect_last_beat[RING];
  int expect_sum[RING][1008];
  int expect_head = 0;
  int expect_count = 0;
  int expect_position = 0;

  // figures
  longint last_pixel_cycle = -1;
  longint previous_first_cycle = 0;
  int previous_first_frame = -1;
  int previous_first_band = -1;
  int max_band_cycles = 0;
  int max_latency = 0;
  int band_pairs = 0;
  int idle_bands = 0;
  int bands_decoded = 0;
  int pixels_checked = 0;
  bit exact_band_cycles = 1'b0;
  int first_pixel_frame[$];
  int first_pixel_band[$];
  int first_pixel_latency[$];
  bit first_pixel_idle[$];

  // host side
  int host_resets = 0;
  longint main_resumes_after = 0;
  bit main_waits_pixels = 1'b0;
  int band_flag_checks = 0;
  int address_phases = 0;
  longint issue_cycle = 0;
  realtime hclk_edge_time = 0.0;
  longint done_cycle = 0;
  realtime issue_time = 0;
  realtime done_time = 0;
  int last_waits = 0;
  int host_wait_limit = 120;
  int table_waits_max = 0;
  int table_collisions = 0;
  longint table_access_cycle[$];
  longint frame_strobes[$];

  // counters and flags

  function automatic void history_reset();
    for (int index = 0; index < 7; index++) begin
      counter[index] = 0;
      counter_entries[index] = 1;
      counter_time[index][0] = core_cycle;
      counter_value[index][0] = 0;
    end
    flags_model = 0;
    flags_unknown = 0;
    flag_entries = 1;
    flag_time[0] = core_cycle;
    flag_value[0] = 0;
  endfunction

  function automatic void counter_record(int index);
    counter_time[index][counter_entries[index] % HISTORY] = core_cycle;
    counter_value[index][counter_entries[index] % HISTORY] = counter[index];
    counter_entries[index]++;
  endfunction

  function automatic void flag_record();
    flag_time[flag_entries % HISTORY] = core_cycle;
    flag_value[flag_entries % HISTORY] = flags_model;
    flag_entries++;
  endfunction

  function automatic void set_flag(int position);
    if (!flags_model[position]) begin
      flags_model[position] = 1'b1;
      flag_record();
    end
  endfunction

  function automatic void count_event(int index);
    if (counter[index] < 16'hFFFF)
      counter[index]++;
    counter_record(index);
    if (index <= C_LISTEN_SHORT)
      set_flag(index);
  endfunction

  // true when the counter held value at some time in the window
  function automatic bit counter_held(int index, int value, longint from, longint to);
    int first;
    int held;
    bit seen;
    first = counter_entries[index] > HISTORY ? counter_entries[index] - HISTORY : 0;
    held = -1;
    seen = 1'b0;
    for (int entry = first; entry < counter_entries[index]; entry++) begin
      if (counter_time[index][entry % HISTORY] <= from)
        held = counter_value[index][entry % HISTORY];
      else if (counter_time[index][entry % HISTORY] <= to && counter_value[index][entry % HISTORY] == value)
        seen = 1'b1;
    end
    return seen || held == value || (held < 0 && first > 0);
  endfunction

  function automatic bit flags_held(int value, longint from, longint to);
    int first;
    int held;
    bit seen;
    int mask;
    mask = 32'h1FF & ~flags_unknown;
    first = flag_entries > HISTORY ? flag_entries - HISTORY : 0;
    held = -1;
    seen = 1'b0;
    for (int entry = first; entry < flag_entries; entry++) begin
      if (flag_time[entry % HISTORY] <= from)
        held = flag_value[entry % HISTORY];
      else if (flag_time[entry % HISTORY] <= to && ((flag_value[entry % HISTORY] ^ value) & mask) == 0)
        seen = 1'b1;
    end
    return seen || (held >= 0 && ((held ^ value) & mask) == 0);
  endfunction

  // code set versions

  function automatic int find_version(logic [62:0] code);
    for (int version = 0; version < version_count; version++)
      if (version_code[version] == code)
        return version;
    return -1;
  endfunction

  function automatic int new_version(int set_index, int ones);
    logic [62:0] code;
    int version;
    bit symmetric;
    if (version_count == MAX_VERSIONS)
      fail("bench: too many code set versions");
    version = version_count;
    do begin
      code = '0;
      if (ones < 0) begin
        code = {31'($urandom), 32'($urandom)};
      end else begin
        while (ones_of(code) < ones)
          code[random_range(0, 62)] = 1'b1;
      end
    end while (find_version(code) >= 0 || code == '0);
    do begin
      symmetric = 1'b1;
      for (int tap = 0; tap < chip_total; tap++)
        version_kernel[version][tap] = random_range(-512, 511);
      for (int tap = 1; tap < chip_total; tap++)
        if (version_kernel[version][tap] != version_kernel[version][CHIPS - tap])
          symmetric = 1'b0;
    end while (symmetric);
    version_code[version] = code;
    version_set[version] = set_index;
    version_count++;
    return version;
  endfunction

  // the sequence and kernel copies as a core reset leaves them
  function automatic int cleared_version();
    int version;
    version = find_version('0);
    if (version >= 0)
      return version;
    if (version_count == MAX_VERSIONS)
      fail("bench: too many code set versions");
    version = version_count;
    version_code[version] = '0;
    for (int tap = 0; tap < chip_total; tap++)
      version_kernel[version][tap] = 0;
    version_set[version] = -1;
    version_count++;
    return version;
  endfunction

  function automatic logic [15:0] code_word(logic [62:0] code, int word);
    logic [15:0] value;
    value = '0;
    for (int position = 0; position < column_total; position++)
      if (16 * word + position < CHIPS)
        value[position] = code[16 * word + position];
    return value;
  endfunction

  // calibration words: offset low byte signed, gain high byte
  function automatic logic [63:0] random_cal_word();
    logic [63:0] word;
    int offset;
    int gain;
    int pick;
    for (int field = 0; field < 4; field++) begin
      offset = random_range(-40, -24);
      gain = random_range(96, 160);
      pick = random_range(0, 99);
      if (pick < 2)
        offset = -128;
      else if (pick < 4)
        offset = 127;
      else if (pick < 5)
        gain = 0;
      else if (pick < 6)
        gain = 255;
      else if (pick < 10) begin
        offset = random_range(-128, 127);
        gain = random_range(0, 255);
      end
      word[16 * field +: 16] = {8'(gain), 8'(offset)};
    end
    return word;
  endfunction

  // reference decode of the band held by the ingress model
  function automatic void decode_band(int slot, int version);
    int samples[63][16];
    longint total;
    for (int chip = 0; chip < chip_total; chip++)
      for (int beat = 0; beat < 4; beat++)
        for (int lane = 0; lane < 4; lane++)
          samples[chip][4 * beat + lane] = signed12(ingress_words[4 * chip + beat][12 * lane +: 12]);
    for (int column = 0; column < column_total; column++)
      for (int row = 0; row < chip_total; row++) begin
        total = 0;
        for (int chip = 0; chip < chip_total; chip++)
          total += longint'(samples[chip][column]) * longint'(version_kernel[version][(chip - row + CHIPS) % CHIPS]);
        expect_sum[slot][CHIPS * column + row] = wrap28(total);
      end
  endfunction

  // model of a core reset

  function automatic void model_core_reset();
    cfg_run = 0;
    cfg_listen = 0;
    cfg_freeze = 0;
    cfg_bands = 12;
    cfg_chip = 64;
    cfg_gap = 80;
    cfg_shift = 0;
    cfg_hysteresis = 0;
    cfg_valid = 0;
    cfg_force_set = 0;
    cfg_force_pending = 0;
    cfg_holdoff = 0;
    history_reset();
    active_set = 0;
    code_loaded = 1'b0;
    kernel_loaded = 1'b0;
    loaded_version = cleared_version();
    meet_open = 1'b0;
    for (int set_index = 0; set_index < set_total; set_index++) begin
      score_model[set_index] = 0;
      score_known[set_index] = 1'b1;
      fetch_known[set_index] = 1'b0;
    end
    slot_done = 1'b0;
    boundaries_since_change = 16;
    fetch_valid = 0;
    frame_open = 1'b0;
    chip_open = 1'b0;
    ingress_started = 1'b0;
    ingress_kind = K_NONE;
    release_time.delete();
    decoder_free = 0;
    expect_head = 0;
    expect_count = 0;
    expect_position = 0;
    last_pixel_cycle = -1;
    previous_first_frame = -1;
    previous_first_band = -1;
    queue_data.delete();
    queue_band.delete();
    queue_frame.delete();
    queue_time.delete();
  endfunction

  // hop decision and loads at a frame boundary

  function automatic int hop_rule();
    int candidates;
    int best;
    candidates = cfg_valid & fetch_valid;
    best = -1;
    for (int set_index = 0; set_index < set_total; set_index++)
      if (candidates[set_index]) begin
        if (!score_known[set_index])
          fail($sformatf("bench: hop decision needs the unknown score of set %0d", set_index));
        if (best < 0 || score_model[set_index] < score_model[best])
          best = set_index;
      end
    if (best >= 0 && best != active_set) begin
      if (!score_known[active_set])
        fail("bench: hop decision needs the unknown score of the active set");
      if (score_model[best] + cfg_hysteresis < score_model[active_set])
        return best;
    end
    return active_set;
  endfunction

  function automatic void frame_boundary();
    int previous;
    int wanted;
    bit forced;
    previous = active_set;
    forced = 1'b0;
    if (boundaries_since_change < 16)
      boundaries_since_change++;
    if (ingress_kind == K_SLOT && ingress_count < BAND_WORDS) begin
      count_event(C_LISTEN_SHORT);
      ingress_kind = K_NONE;
    end
    if (cfg_force_pending != 0) begin
      cfg_force_pending = 0;
      if (cfg_valid[cfg_force_set]) begin
        active_set = cfg_force_set;
        forced = 1'b1;
      end else begin
        set_flag(FLAG_FORCE_REJECT);
      end
    end
    if (!forced && slot_done && cfg_freeze == 0) begin
      wanted = hop_rule();
      if (wanted != active_set && boundaries_since_change <= cfg_holdoff)
        set_flag(FLAG_HOP_HELD);
      else
        active_set = wanted;
    end
    slot_done = 1'b0;
    if (active_set != previous) begin
      boundaries_since_change = 0;
      code_loaded = 1'b0;
      kernel_loaded = 1'b0;
      if (forced)
        flags_unknown[FLAG_HOPPED] = 1'b1;
      else
        set_flag(FLAG_HOPPED);
    end
    boundary_loaded = cfg_valid[active_set] && (!code_loaded || !kernel_loaded);
    if (boundary_loaded) begin
      if (current_version[active_set] < 0)
        fail($sformatf("bench: set %0d would be loaded while half written", active_set));
      loaded_version = current_version[active_set];
      code_loaded = 1'b1;
      kernel_loaded = 1'b1;
    end
    fetch_valid = cfg_valid;
    for (int set_index = 0; set_index < set_total; set_index++) begin
      fetch_known[set_index] = 1'b1;
      for (int word = 0; word < 4; word++) begin
        if (!code_known[128 * set_index + 64 + word])
          fetch_known[set_index] = 1'b0;
        for (int position = 0; position < column_total; position++)
          if (16 * word + position < CHIPS)
            fetch_code[set_index][16 * word + position] = code_mirror[128 * set_index + 64 + word][position];
      end
    end
  endfunction

  // afe model

  function automatic void afe_push(logic [47:0] data, bit band_mark, bit frame_mark, longint when);
    if (when <= queue_last)
      when = queue_last + 1;
    queue_data.push_back(data);
    queue_band.push_back(band_mark);
    queue_frame.push_back(frame_mark);
    queue_time.push_back(when);
    queue_last = when;
  endfunction

  function automatic void make_band_samples();
    for (int chip = 0; chip < chip_total; chip++)
      for (int column = 0; column < column_total; column++)
        afe_x[chip][column] = random_range(-sample_amplitude, sample_amplitude);
    if (sample_extremes)
      for (int count = 0; count < 3; count++)
        afe_x[random_range(0, 62)][random_range(0, 15)] = random_range(0, 1) == 1 ? 2047 : -2048;
  endfunction

  // listen-slot noise: each column keeps one sign, or follows a set's code
  function automatic void make_listen_noise();
    bit positive;
    for (int column = 0; column < column_total; column++)
      noise_columns_sign[column] = random_range(0, 1);
    for (int chip = 0; chip < chip_total; chip++)
      for (int column = 0; column < column_total; column++) begin
        if (noise_mode == NOISE_RANDOM)
          positive = random_range(0, 1) == 1;
        else if (noise_mode == NOISE_FOLLOW && column < noise_columns)
          positive = fetch_code[noise_target][chip];
        else
          positive = noise_columns_sign[column] == 1;
        afe_x[chip][column] = positive ? random_range(0, 300) : random_range(-300, -1);
        if (positive && random_range(0, 7) == 0)
          afe_x[chip][column] = 0;
      end
  endfunction

  function automatic logic [47:0] afe_beat(bit slot, int index, int chip, int beat);
    logic [47:0] data;
    if (!slot && golden_on)
      return golden_samples[BAND_WORDS * index + 4 * chip + beat];
    for (int lane = 0; lane < 4; lane++)
      data[12 * lane +: 12] = 12'(afe_x[chip][4 * beat + lane]);
    return data;
  endfunction

  // all bands of the frame at one beat a cycle, ignoring their strobes
  function automatic void afe_burst();
    for (int index = 0; index < frame_bands; index++) begin
      make_band_samples();
      for (int chip = 0; chip < chip_total; chip++)
        for (int beat = 0; beat < 4; beat++)
          afe_push(afe_beat(1'b0, index, chip, beat), chip == 0 && beat == 0, index == 0 && chip == 0 && beat == 0,
                   core_cycle + afe_latency);
    end
  endfunction

  function automatic void afe_chip(bit band_mark, bit frame_mark);
    bit slot;
    longint when;
    bit mark;
    bit skip;
    int extra;
    slot = frame_index >= frame_bands;
    if (!slot && burst_frame == frame_no) begin
      if (frame_index == 0 && chip_index == 0)
        afe_burst();
      return;
    end
    if (chip_index == 0) begin
      if (slot)
        make_listen_noise();
      else
        make_band_samples();
    end
    when = core_cycle + afe_latency + (afe_jitter > 0 ? random_range(0, afe_jitter) : 0);
    for (int beat = 0; beat < 4; beat++) begin
      mark = band_mark && beat == 0;
      skip = 1'b0;
      extra = 0;
      for (int fault = 0; fault < fault_count; fault++)
        if (fault_frame[fault] == frame_no && fault_index[fault] == frame_index && fault_chip[fault] == chip_index
            && fault_beat[fault] == beat) begin
          if (fault_kind[fault] == FAULT_DROP)
            skip = 1'b1;
          else if (fault_kind[fault] == FAULT_MARK)
            mark = 1'b1;
          else
            extra++;
        end
      if (!skip)
        afe_push(afe_beat(slot, frame_index, chip_index, beat), mark, frame_mark && beat == 0, when + beat);
      for (int count = 0; count < extra; count++)
        afe_push({16'($urandom), 32'($urandom)}, 1'b0, 1'b0, when + beat);
    end
    if (queue_last > core_cycle + 64)
      fail("bench: the afe model could not return a chip within 64 cycles");
  endfunction

  function automatic void afe_idle();
    afe_in_valid = 1'b0;
    afe_in_data = {16'($urandom), 32'($urandom)};
    afe_in_band_start = mark_noise ? 1'($urandom) : 1'b0;
    afe_in_frame_start = mark_noise ? 1'($urandom) : 1'b0;
  endfunction

  // ingress model

  function automatic bit overrun_expected();
    int held_surely;
    int held_maybe;
    held_surely = 0;
    held_maybe = 0;
    while (release_time.size() != 0 && release_time[0] < core_cycle - 4 * OVERRUN_MARGIN)
      void'(release_time.pop_front());
    foreach (release_time[entry]) begin
      if (release_time[entry] > core_cycle + OVERRUN_MARGIN)
        held_surely++;
      if (release_time[entry] > core_cycle - OVERRUN_MARGIN)
        held_maybe++;
    end
    if (held_surely >= 2)
      return 1'b1;
    if (held_maybe >= 2)
      fail("bench: a band starts too close to a buffer release to predict an overrun");
    return 1'b0;
  endfunction

  function automatic void band_complete();
    int slot;
    longint start;
    if (expect_count == RING)
      fail("bench: too many bands outstanding");
    slot = (expect_head + expect_count) % RING;
    expect_band[slot] = ingress_index;
    expect_version[slot] = ingress_version;
    expect_shift[slot] = cfg_shift;
    expect_frame[slot] = ingress_frame;
    expect_last_beat[slot] = core_cycle;
    expect_golden[slot] = golden_on ? BAND_PIXELS * ingress_index : -1;
    if (ingress_version < 0)
      fail("bench: band with no known code set");
    decode_band(slot, ingress_version);
    expect_count++;
    start = core_cycle + 2 > decoder_free ? core_cycle + 2 : decoder_free;
    decoder_free = start + BAND_CYCLES;
    release_time.push_back(decoder_free);
  endfunction

  function automatic void slot_beat(logic [47:0] data, int count);
    int chip;
    int column;
    int sign;
    chip = count / 4;
    for (int lane = 0; lane < 4; lane++) begin
      column = 4 * (count % 4) + lane;
      sign = signed12(data[12 * lane +: 12]) >= 0 ? 1 : -1;
      for (int set_index = 0; set_index < set_total; set_index++)
        slot_sums[set_index][column] += fetch_code[set_index][chip] ? sign : -sign;
    end
  endfunction

  function automatic void slot_complete();
    int total;
    for (int set_index = 0; set_index < set_total; set_index++) begin
      total = 0;
      for (int column = 0; column < column_total; column++)
        total += slot_sums[set_index][column] < 0 ? -slot_sums[set_index][column] : slot_sums[set_index][column];
      score_model[set_index] = total;
      score_known[set_index] = fetch_known[set_index];
    end
    slot_done = 1'b1;
  endfunction

  function automatic void ingress_beat(logic [47:0] data, bit band_mark, bit frame_mark);
    if (band_mark) begin
      if (ingress_kind == K_BAND && ingress_count < BAND_WORDS)
        count_event(C_SHORT);
      if (ingress_kind == K_SLOT && ingress_count < BAND_WORDS)
        count_event(C_LISTEN_SHORT);
      ingress_kind = K_NONE;
      if (frame_mark) begin
        ingress_started = 1'b1;
        ingress_index = 0;
      end else if (ingress_started) begin
        ingress_index++;
      end
      if (ingress_started) begin
        ingress_frame = frame_no;
        ingress_version = frame_version;
        ingress_count = 0;
        ingress_long = 1'b0;
        if (ingress_index < frame_bands) begin
          if (overrun_expected()) begin
            count_event(C_OVERRUN);
            ingress_kind = K_DROPPED;
          end else begin
            ingress_kind = K_BAND;
          end
        end else if (ingress_index == frame_bands && frame_listen != 0) begin
          ingress_kind = K_SLOT;
          for (int set_index = 0; set_index < set_total; set_index++)
            for (int column = 0; column < column_total; column++)
              slot_sums[set_index][column] = 0;
        end else begin
          ingress_kind = K_DISCARD;
        end
      end
    end
    if (!ingress_started) begin
      count_event(C_UNMARKED);
      return;
    end
    case (ingress_kind)
      K_BAND, K_SLOT: begin
        if (ingress_count < BAND_WORDS) begin
          if (ingress_kind == K_BAND)
            ingress_words[ingress_count] = data;
          else
            slot_beat(data, ingress_count);
          ingress_count++;
          if (ingress_count == BAND_WORDS) begin
            if (ingress_kind == K_BAND)
              band_complete();
            else
              slot_complete();
          end
        end else if (!ingress_long) begin
          ingress_long = 1'b1;
          count_event(C_LONG);
        end
      end
      K_DROPPED: ;
      default: count_event(C_UNMARKED);
    endcase
  endfunction

  function automatic void afe_send();
    logic [47:0] data;
    bit band_mark;
    bit frame_mark;
    if (queue_time.size() != 0 && queue_time[0] <= core_cycle) begin
      data = queue_data.pop_front();
      band_mark = queue_band.pop_front();
      frame_mark = queue_frame.pop_front();
      void'(queue_time.pop_front());
      afe_in_valid = 1'b1;
      afe_in_data = data;
      afe_in_band_start = band_mark;
      afe_in_frame_start = frame_mark;
      ingress_beat(data, band_mark, frame_mark);
    end else begin
      afe_idle();
    end
  endfunction

  // parked rows

  always @(core_rst_n)
    reset_change_time = $realtime;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (core_rst_n === 1'b1) begin
      reset_low_edges = 0;
      if (reset_high_edges < 3)
        reset_high_edges++;
    end else begin
      reset_high_edges = 0;
      if (reset_low_edges < 3)
        reset_low_edges++;
    end
    if (reset_low_edges == 2) begin
      core_down = 1'b1;
      core_reset_seen = 1'b1;
    end else if (core_down && reset_high_edges == 2) begin
      core_down = 1'b0;
      edges_up = 0;
    end else if (edges_up < 2) begin
      edges_up++;
    end
  end

  // from the edge after the one at which the core leaves reset, while core_rst_n stays high
  function automatic bit park_due();
    return core_reset_seen && !core_down && edges_up >= 1 && reset_low_edges == 0 && core_cycle >= reset_unsure_until;
  endfunction

  function automatic string sequencer_phase();
    if (!frame_open)
      return cfg_run != 0 ? "first frame boundary" : "stopped";
    if (core_cycle - strobe_cycle < frame_chip + frame_gap)
      return "frame gap";
    return cfg_run != 0 ? "frame boundary" : "stopped";
  endfunction

  function automatic void park_reset_check();
    // a reset edge on a clock edge may be taken at that edge or the next
    if (reset_change_time == core_edge_time)
      reset_unsure_until = core_cycle + 4;
    if (!core_reset_seen || core_cycle < reset_unsure_until)
      return;
    if (core_down && (afe_row_park !== 1'b0 || afe_row_drive !== '0))
      fail("afe_row_park or afe_row_drive not 0 while the core is in reset");
    if (!core_down && edges_up == 0 && (afe_row_park !== 1'b0 || afe_row_drive !== '0))
      fail("afe_row_park or afe_row_drive not 0 at the edge at which the core leaves reset");
    if (afe_row_park === 1'b1 && afe_row_drive !== '0)
      fail($sformatf("afe_row_drive %h while the rows are parked", afe_row_drive));
  endfunction

  // row port monitor

  function automatic void row_monitor();
    logic [62:0] expected;
    bit slot;
    longint spacing;
    if (afe_row_strobe !== 1'b1) begin
      if (chip_open && core_cycle - strobe_cycle < frame_chip) begin
        if (afe_row_drive !== chip_drive || afe_row_park !== chip_park)
          fail("afe_row_drive or afe_row_park changed inside a chip");
        if (!chip_park && (afe_row_group !== chip_group || afe_col_band !== chip_column_band))
          fail("afe_row_group or afe_col_band changed inside a chip");
      end else if (park_due() && afe_row_park !== 1'b1) begin
        fail($sformatf("afe_row_park low with no band chip driven (%s)", sequencer_phase()));
      end
      return;
    end
    spacing = core_cycle - strobe_cycle;
    if (afe_row_frame_start === 1'b1) begin
      if (afe_row_band_start !== 1'b1)
        fail("afe_row_frame_start without afe_row_band_start");
      if (cfg_run == 0 && !run_write_open && core_cycle - run_clear_cycle > 400)
        fail("a frame started with RUN clear");
      frame_boundary();
      frame_code = code_of_drive(afe_row_drive);
      frame_version = find_version(frame_code);
      // the written version loaded here shows that the write came before the decision
      if (meet_open) begin
        meet_open = 1'b0;
        meet_loaded = frame_version == meet_version && frame_version != loaded_version;
        if (meet_loaded) begin
          loaded_version = meet_version;
          code_loaded = 1'b1;
          kernel_loaded = 1'b1;
          boundary_loaded = 1'b1;
        end
      end
      if (frame_open) begin
        if (frame_index != frame_bands - 1 + frame_listen || chip_index != 62)
          fail($sformatf("frame %0d ended at band %0d chip %0d", frame_no, frame_index, chip_index));
        if (spacing < frame_chip + frame_gap)
          fail($sformatf("frame started %0d cycles after the last chip, CHIP_PERIOD + FRAME_GAP is %0d",
                         spacing, frame_chip + frame_gap));
      end
      // a frame after a stop starts whenever RUN is set again
      if (frame_open && run_clear_cycle < frame_start_cycle) begin
        if (spacing - frame_chip - frame_gap > boundary_delay_max)
          boundary_delay_max = int'(spacing - frame_chip - frame_gap);
        // the monitor's 32-word fetch follows the frame start, so only the 67-word load may delay it
        if (spacing - frame_chip - frame_gap > (boundary_loaded ? 100 : 32))
          fail($sformatf("frame started %0d cycles after CHIP_PERIOD + FRAME_GAP, %s", spacing - frame_chip - frame_gap,
                         boundary_loaded ? "with a set loaded" : "with nothing to load"));
        // the 67 reads of a set load take a cycle each and come before the frame start
        if (boundary_loaded && spacing - frame_chip - frame_gap < 67)
          fail($sformatf("frame started %0d cycles after CHIP_PERIOD + FRAME_GAP, before the 67 reads of its set load",
                         spacing - frame_chip - frame_gap));
      end
      frame_open = 1'b1;
      frame_no++;
      frame_start_cycle = core_cycle;
      frame_start_time = core_edge_time;
      frame_strobes.push_back(core_cycle);
      frame_bands = cfg_bands;
      frame_listen = cfg_listen;
      frame_chip = cfg_chip;
      frame_gap = cfg_gap;
      frame_index = 0;
      chip_index = 0;
      count_event(C_FRAME);
      if (frame_version < 0)
        fail($sformatf("frame %0d drives a code that no code set written holds (loaded version %0d)", frame_no,
                       loaded_version));
      if (frame_version != loaded_version)
        fail($sformatf("frame %0d drives code set %0d version %0d, expected set %0d version %0d", frame_no,
                       version_set[frame_version], frame_version, active_set, loaded_version));
    end else if (afe_row_band_start === 1'b1) begin
      if (!frame_open)
        fail("band strobe before the first frame strobe after reset");
      if (chip_index != 62)
        fail($sformatf("band %0d ended at chip %0d", frame_index, chip_index));
      if (spacing != frame_chip)
        fail($sformatf("strobes %0d cycles apart, CHIP_PERIOD is %0d", spacing, frame_chip));
      frame_index++;
      chip_index = 0;
      if (frame_index > frame_bands - 1 + frame_listen)
        fail($sformatf("band %0d strobed in a frame of %0d bands, listen %0d", frame_index, frame_bands, frame_listen));
    end else begin
      if (!frame_open)
        fail("chip strobe before the first frame strobe after reset");
      if (spacing != frame_chip)
        fail($sformatf("strobes %0d cycles apart, CHIP_PERIOD is %0d", spacing, frame_chip));
      chip_index++;
      if (chip_index > 62)
        fail("more than 63 chips in a band");
    end
    slot = frame_index >= frame_bands;
    if (slot) begin
      if (afe_row_park !== 1'b1 || afe_row_drive !== '0)
        fail("listen slot chip not parked with a zero drive word");
    end else begin
      expected = drive_word(frame_code, chip_index);
      if (afe_row_park !== 1'b0)
        fail("afe_row_park high in a band");
      if (afe_row_drive !== expected)
        fail($sformatf("band %0d chip %0d drive %h, expected %h", frame_index, chip_index, afe_row_drive, expected));
      if (afe_row_group !== 1'(frame_index % 2) || afe_col_band !== 3'(frame_index / 2))
        fail($sformatf("band %0d drives group %0d column band %0d", frame_index, afe_row_group, afe_col_band));
    end
    strobe_cycle = core_cycle;
    chip_open = 1'b1;
    chip_drive = afe_row_drive;
    chip_park = afe_row_park;
    chip_group = afe_row_group;
    chip_column_band = afe_col_band;
    afe_chip(afe_row_band_start, afe_row_frame_start);
  endfunction

  // pixel scoreboard

  function automatic void first_pixel(int slot);
    longint latency;
    longint spacing;
    bit idle;
    count_event(C_BAND);
    latency = core_cycle - expect_last_beat[slot];
    idle = last_pixel_cycle < expect_last_beat[slot];
    if (idle) begin
      idle_bands++;
      if (latency > max_latency)
        max_latency = int'(latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("band %0d of frame %0d met an idle decoder and took %0d cycles from its last beat to its first pixel",
                       expect_band[slot], expect_frame[slot], latency));
    end
    if (previous_first_frame == expect_frame[slot] && previous_first_band + 1 == expect_band[slot]) begin
      spacing = core_cycle - previous_first_cycle;
      band_pairs++;
      if (spacing > max_band_cycles)
        max_band_cycles = int'(spacing);
      if (exact_band_cycles && spacing != BAND_CYCLES)
        fail($sformatf("first pixels of bands %0d and %0d are %0d cycles apart, expected %0d", previous_first_band,
                       expect_band[slot], spacing, BAND_CYCLES));
    end
    first_pixel_frame.push_back(expect_frame[slot]);
    first_pixel_band.push_back(expect_band[slot]);
    first_pixel_latency.push_back(int'(latency));
    first_pixel_idle.push_back(idle);
    previous_first_cycle = core_cycle;
    previous_first_frame = expect_frame[slot];
    previous_first_band = expect_band[slot];
  endfunction

  function automatic void pixel_monitor();
    int slot;
    int column;
    int row;
    int word;
    int d;
    int expected;
    int earlier;
    bit clip;
    bit clip_before;
    logic [15:0] entry;
    string kernel;
    if (pix_valid !== 1'b1)
      return;
    if (expect_count == 0)
      fail($sformatf("pixel %0d of band %0d while no complete band is outstanding", pix_data, pix_band));
    slot = expect_head;
    column = expect_position / CHIPS;
    row = expect_position % CHIPS;
    if (pix_band !== 4'(expect_band[slot]))
      fail($sformatf("pix_band %0d, expected band %0d", pix_band, expect_band[slot]));
    if (pix_band_start !== (expect_position == 0))
      fail($sformatf("pix_band_start %0d at column %0d row %0d", pix_band_start, column, row));
    if (pix_frame_start !== (expect_position == 0 && expect_band[slot] == 0))
      fail($sformatf("pix_frame_start %0d at band %0d column %0d row %0d", pix_frame_start, expect_band[slot], column, row));
    d = scale(expect_sum[slot][expect_position], expect_shift[slot]);
    word = 256 * expect_band[slot] + 16 * column + row / 4;
    if (cal_known[word] != 2'b11)
      fail($sformatf("bench: pixel uses calibration word %0d, which the bench never wrote", word));
    entry = cal_now[word][16 * (row % 4) +: 16];
    expected = correct(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
    clip = clips(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
    earlier = -1;
    if (core_cycle < cal_until[word]) begin
      entry = cal_before[word][16 * (row % 4) +: 16];
      earlier = correct(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
      clip_before = clips(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
    end
    if (int'(pix_data) != expected) begin
      if (int'(pix_data) != earlier) begin
        kernel = version_set[expect_version[slot]] < 0 ? "kernel cleared by the core reset" :
                 $sformatf("set %0d", version_set[expect_version[slot]]);
        fail($sformatf("band %0d frame %0d column %0d row %0d: pixel %0d, expected %0d (sum %0d, SHIFT %0d, d %0d, %s)",
                       expect_band[slot], expect_frame[slot], column, row, pix_data, expected,
                       expect_sum[slot][expect_position], expect_shift[slot], d, kernel));
      end
      clip = clip_before;
    end else if (int'(pix_data) == earlier && clip_before != clip) begin
      // a calibration write in flight leaves the saturation open
      flags_unknown[FLAG_CLIPPED] = 1'b1;
    end
    if (clip) begin
      clipped_pixels++;
      set_flag(FLAG_CLIPPED);
    end
    if (expect_golden[slot] >= 0 && pix_data !== golden_pixels[expect_golden[slot] + expect_position])
      fail($sformatf("band %0d column %0d row %0d: pixel %0d, golden vector %0d", expect_band[slot], column, row, pix_data,
                     golden_pixels[expect_golden[slot] + expect_position]));
    if (expect_position == 0)
      first_pixel(slot);
    pixels_checked++;
    expect_position++;
    if (expect_position == BAND_PIXELS) begin
      last_pixel_cycle = core_cycle;
      expect_position = 0;
      expect_head = (expect_head + 1) % RING;
      expect_count--;
      bands_decoded++;
    end
  endfunction

  always @(negedge core_clk) begin
    park_reset_check();
    if (core_rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles == 1)
        model_core_reset();
      if (reset_cycles >= 4) begin
        armed = 1'b1;
        if (pix_valid !== 1'b0 || afe_row_strobe !== 1'b0)
          fail("pix_valid or afe_row_strobe high while the core is in reset");
      end
      afe_idle();
    end else begin
      reset_cycles = 0;
      if (armed) begin
        row_monitor();
        afe_send();
        pixel_monitor();
      end
    end
  end

  always @(posedge hclk)
    hclk_edge_time = $realtime;

  // the slave is idle at once in its reset
  always @(negedge hclk)
    if (armed && hresetn !== 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout low or ahb_hresp high during hresetn");

  // host side

  task automatic ahb_transfer(input logic [15:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input bit align, output logic [31:0] rdata, output int resp);
    int waits;
    int resets;
    bit first_error;
    if (align)
      @(negedge hclk);
    while (hresetn !== 1'b1)
      @(negedge hclk);
    resets = host_resets;
    if (ahb_hreadyout !== 1'b1)
      fail("bench: address phase while the slave is not ready");
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    issue_cycle = core_cycle;
    issue_time = $realtime;
    address_phases++;
    // with nothing to load, the frame can start before the OKAY of the write that sets RUN is back
    run_write_open = write && address == CTRL && size == 3'd2 && wdata[0] && wdata[7:4] >= 1 && wdata[7:4] <= 12;
    @(negedge hclk);
    if (op_quiet) begin
      ahb_hsel = 1'b0;
      ahb_haddr = '0;
      ahb_hwrite = 1'b0;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 16'($urandom);
      ahb_hwrite = 1'($urandom);
    end
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    waits = 0;
    first_error = 1'b0;
    rdata = 'x;
    forever begin
      if (host_resets != resets) begin
        resp = ABORTED;
        ahb_hsel = 1'b0;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (first_error)
        fail("ERROR response held longer than two cycles");
      if (ahb_hresp === 1'b1)
        first_error = 1'b1;
      waits++;
      if (waits > host_wait_limit)
        fail($sformatf("AHB transfer to %h hangs", address));
      @(negedge hclk);
    end
    resp = ahb_hresp === 1'b1 ? ERROR : OKAY;
    if (resp == ERROR && !first_error)
      fail("ERROR response without its first cycle");
    if (resp == OKAY && first_error)
      fail("first ERROR cycle followed by OKAY");
    rdata = ahb_hrdata;
    @(posedge hclk);
    if (host_resets != resets) begin
      resp = ABORTED;
      return;
    end
    done_cycle = core_cycle;
    done_time = $realtime;
    last_waits = waits;
  endtask

  function automatic bit register_address(logic [15:0] address);
    return address <= HOP_HOLDOFF;
  endfunction

  function automatic bit mapped(logic [15:0] address);
    return register_address(address) || (address >= CODE_BASE && address <= 16'h1FFC) ||
           (address >= CAL_BASE && address <= 16'hDFFC);
  endfunction

  function automatic int write_response(logic [15:0] address, logic [31:0] data);
    if (address[1:0] != 2'b00 || !mapped(address))
      return ERROR;
    case (address)
      CTRL:
        return data[7:4] >= 1 && data[7:4] <= 12 ? OKAY : ERROR;
      CHIP_PERIOD:
        return data[11:0] >= 48 ? OKAY : ERROR;
      FRAME_GAP:
        return data[11:0] >= 80 ? OKAY : ERROR;
      STATUS:
        return ERROR;
      default:
        return address >= SCORE_BASE && address <= 16'h005C ? ERROR : OKAY;
    endcase
  endfunction

  function automatic void cal_mirror(int word, int half, logic [31:0] data);
    cal_before[word] = cal_now[word];
    cal_now[word][32 * half +: 32] = data;
    cal_known[word][half] = 1'b1;
    cal_until[word] = core_cycle + CAL_MARGIN;
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    int index;
    int set_index;
    int word;
    if (register_address(address)) begin
      case (address)
        CTRL: begin
          if (cfg_run != 0 && !data[0])
            run_clear_cycle = core_cycle;
          cfg_run = int'(data[0]);
          cfg_listen = int'(data[1]);
          cfg_freeze = int'(data[2]);
          cfg_bands = int'(data[7:4]);
        end
        CHIP_PERIOD: cfg_chip = int'(data[11:0]);
        FRAME_GAP: cfg_gap = int'(data[11:0]);
        SHIFT: cfg_shift = int'(data[3:0]);
        HYSTERESIS: cfg_hysteresis = int'(data[9:0]);
        SET_VALID: cfg_valid = int'(data[7:0]);
        FORCE: begin
          cfg_force_set = int'(data[2:0]);
          if (data[8])
            cfg_force_pending = 1;
        end
        FLAGS: begin
          flags_model &= ~int'(data[8:0]);
          flags_unknown &= ~int'(data[8:0]);
          flag_record();
        end
        HOP_HOLDOFF: cfg_holdoff = int'(data[3:0]);
        default: begin
          index = (int'(address) - int'(COUNTER_BASE)) / 4;
          counter[index] = 0;
          counter_record(index);
        end
      endcase
    end else if (address < CAL_BASE) begin
      index = (int'(address) - int'(CODE_BASE)) / 4;
      set_index = index / 128;
      word = index % 128;
      if ((word < 63 || (word >= 64 && word < 68)) && (!code_known[index] || code_mirror[index] != data[15:0]))
        current_version[set_index] = -1;
      code_mirror[index] = data[15:0];
      code_known[index] = 1'b1;
      if (set_index == active_set) begin
        code_loaded = 1'b0;
        kernel_loaded = 1'b0;
      end
    end else begin
      index = (int'(address) - int'(CAL_BASE)) / 8;
      cal_mirror(index, int'(address[2]), data);
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // every transfer goes through one bus master process, so its logic is compiled once
  localparam int OP_RAW = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;

  int op_kind = OP_RAW;
  logic [15:0] op_address = '0;
  logic [31:0] op_data = '0;
  logic [2:0] op_size = 3'd2;
  bit op_write = 1'b0;
  bit op_align = 1'b1;
  int op_expected = OKAY;
  bit op_quiet = 1'b0;
  bit bus_taken = 1'b0;
  int op_posted = 0;
  int op_done = 0;
  logic [31:0] op_rdata = '0;
  int op_resp = OKAY;

  task automatic host_op(int kind, logic [15:0] address, logic [31:0] data, int expected, logic [2:0] size, bit align,
                         bit write_bit, bit quiet = 1'b0);
    while (bus_taken)
      @(negedge hclk);
    bus_taken = 1'b1;
    op_quiet = quiet;
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_expected = expected;
    op_size = size;
    op_align = align;
    op_write = write_bit;
    op_posted++;
    wait (op_done == op_posted);
    bus_taken = 1'b0;
  endtask

  task automatic transfer(input logic [15:0] address, input bit write_bit, input logic [2:0] size, input logic [31:0] data,
                          input bit align, output logic [31:0] rdata, output int resp);
    host_op(OP_RAW, address, data, OKAY, size, align, write_bit);
    rdata = op_rdata;
    resp = op_resp;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, int expected, logic [2:0] size = 3'd2);
    host_op(OP_WRITE, address, data, expected, size, 1'b1, 1'b1);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    host_op(OP_WRITE, address, data, -1, 3'd2, 1'b1, 1'b1);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    host_op(OP_READ, address, 32'h0, OKAY, 3'd2, 1'b1, 1'b0);
    data = op_rdata;
  endtask

  task automatic check(logic [15:0] address);
    host_op(OP_CHECK, address, 32'h0, OKAY, 3'd2, 1'b1, 1'b0);
  endtask

  // a check that draws no random numbers for the idle bus
  task automatic check_quiet(logic [15:0] address);
    host_op(OP_CHECK, address, 32'h0, OKAY, 3'd2, 1'b1, 1'b0, 1'b1);
  endtask

  function automatic logic [31:0] status_model();
    return {24'h0, 2'b00, kernel_loaded, code_loaded, 1'b0, 3'(active_set)};
  endfunction

  // judge a value read between issue and done, from the mirrors
  function automatic void judge_read(logic [15:0] address, logic [31:0] value, longint from, longint to);
    int index;
    logic [31:0] expected;
    bit known;
    known = 1'b1;
    expected = '0;
    if (address >= CODE_BASE && address < CAL_BASE) begin
      index = (int'(address) - int'(CODE_BASE)) / 4;
      known = code_known[index];
      expected = {16'h0, code_mirror[index]};
    end else if (address >= CAL_BASE) begin
      index = (int'(address) - int'(CAL_BASE)) / 8;
      known = cal_known[index][address[2]];
      expected = cal_now[index][32 * int'(address[2]) +: 32];
    end else begin
      case (address)
        CTRL: expected = {24'h0, 4'(cfg_bands), 1'b0, 1'(cfg_freeze), 1'(cfg_listen), 1'(cfg_run)};
        CHIP_PERIOD: expected = 32'(cfg_chip);
        FRAME_GAP: expected = 32'(cfg_gap);
        SHIFT: expected = 32'(cfg_shift);
        HYSTERESIS: expected = 32'(cfg_hysteresis);
        SET_VALID: expected = 32'(cfg_valid);
        FORCE: expected = {23'h0, 1'(cfg_force_pending), 5'h0, 3'(cfg_force_set)};
        HOP_HOLDOFF: expected = 32'(cfg_holdoff);
        STATUS: begin
          if (value[31:8] != 0 || value[3] || value[2:0] != 3'(active_set))
            fail($sformatf("STATUS reads %h, active set %0d expected", value, active_set));
          return;
        end
        FLAGS: begin
          if (value[31:9] != 0 || !flags_held(int'(value), from, to))
            fail($sformatf("FLAGS reads %h, expected %h (bits %h not judged)", value, flags_model, flags_unknown));
          return;
        end
        default: begin
          if (address < SCORE_BASE) begin
            index = (int'(address) - int'(COUNTER_BASE)) / 4;
            if (value[31:16] != 0 || !counter_held(index, int'(value), from, to))
              fail($sformatf("counter at %h reads %0d, expected %0d", address, value, counter[index]));
            return;
          end
          index = (int'(address) - int'(SCORE_BASE)) / 4;
          known = score_known[index];
          expected = 32'(score_model[index]);
        end
      endcase
    end
    if (known && value !== expected)
      fail($sformatf("read of %h gives %h, expected %h", address, value, expected));
  endfunction

  initial begin
    int expected;
    longint from;
    forever begin
      wait (op_posted != op_done);
      ahb_transfer(op_address, op_write, op_size, op_data, op_align, op_rdata, op_resp);
      case (op_kind)
        OP_WRITE: begin
          expected = op_expected < 0 ? write_response(op_address, op_data) : op_expected;
          if (op_resp != expected)
            fail($sformatf("write of %h to %h size %0d answered %s, expected %s", op_data, op_address, op_size,
                           op_resp == OKAY ? "OKAY" : "ERROR", expected == OKAY ? "OKAY" : "ERROR"));
          if (op_resp == OKAY)
            mirror_write(op_address, op_data);
        end
        OP_READ, OP_CHECK: begin
          expected = mapped(op_address) && op_address[1:0] == 2'b00 ? OKAY : ERROR;
          if (op_resp != expected)
            fail($sformatf("read of %h answered %s", op_address, op_resp == OKAY ? "OKAY" : "ERROR"));
          if (op_kind == OP_CHECK) begin
            from = issue_cycle - 16;
            wait_core(6);
            judge_read(op_address, op_rdata, from, core_cycle);
          end
        end
        default: ;
      endcase
      run_write_open = 1'b0;
      op_done = op_posted;
    end
  end

  task automatic check_counters();
    for (int index = 0; index < 7; index++)
      check(COUNTER_BASE + 16'(4 * index));
    check(FLAGS);
  endtask

  task automatic check_scores();
    for (int index = 0; index < 8; index++)
      check(SCORE_BASE + 16'(4 * index));
  endtask

  task automatic check_status(int active, int loaded, int frame_busy, int decode_busy);
    logic [31:0] value;
    read(STATUS, value);
    if (value[31:8] != 0 || value[3] != 1'b0)
      fail($sformatf("STATUS reads %h with unused bits set", value));
    if (active >= 0 && value[2:0] != 3'(active))
      fail($sformatf("STATUS ACTIVE_SET %0d, expected %0d", value[2:0], active));
    if (loaded >= 0 && (value[4] != 1'(loaded) || value[5] != 1'(loaded)))
      fail($sformatf("STATUS SEQ_LOADED %0d KERNEL_LOADED %0d, expected %0d", value[4], value[5], loaded));
    if (frame_busy >= 0 && value[6] != 1'(frame_busy))
      fail($sformatf("STATUS FRAME_BUSY %0d, expected %0d", value[6], frame_busy));
    if (decode_busy >= 0 && value[7] != 1'(decode_busy))
      fail($sformatf("STATUS DECODE_BUSY %0d, expected %0d", value[7], decode_busy));
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    logic [31:0] expected[8] = '{32'hC0, 32'd64, 32'd80, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int index = 0; index < 8; index++) begin
      read(16'(4 * index), value);
      if (value !== expected[index])
        fail($sformatf("register %h reads %h after core reset, expected %h", 4 * index, value, expected[index]));
    end
    for (int index = 8; index < 24; index++) begin
      read(16'(4 * index), value);
      if (value !== 32'h0)
        fail($sformatf("register %h reads %h after core reset, expected 0", 4 * index, value));
    end
  endtask

  task automatic set_ctrl(int run, int listen, int freeze, int bands);
    write(CTRL, 32'(bands << 4 | freeze << 2 | listen << 1 | run));
  endtask

  // loading

  task automatic write_set(int set_index, int version);
    logic [15:0] value;
    for (int tap = 0; tap < chip_total; tap++) begin
      value = {table_junk ? 6'($urandom) : 6'h0, 10'(version_kernel[version][tap])};
      write(CODE_BASE + 16'(4 * (128 * set_index + tap)), {table_junk ? 16'($urandom) : 16'h0, value});
    end
    for (int word = 0; word < 4; word++) begin
      value = code_word(version_code[version], word);
      if (table_junk && word == 3)
        value[15] = 1'($urandom);
      write(CODE_BASE + 16'(4 * (128 * set_index + 64 + word)), {16'h0, value});
    end
    current_version[set_index] = version;
    version_set[version] = set_index;
  endtask

  task automatic write_cal_word(int word, logic [63:0] value);
    write(CAL_BASE + 16'(8 * word), value[31:0]);
    write(CAL_BASE + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic write_cal_band(int band);
    for (int word = 256 * band; word < 256 * band + 256; word++)
      write_cal_word(word, random_cal_word());
  endtask

  // flow

  function automatic int frame_estimate();
    int bands;
    int chip;
    bands = cfg_bands + cfg_listen > frame_bands + frame_listen ? cfg_bands + cfg_listen : frame_bands + frame_listen;
    chip = cfg_chip > frame_chip ? cfg_chip : frame_chip;
    return bands * CHIPS * chip + 4096 + 2 * BAND_CYCLES;
  endfunction

  task automatic wait_frame(int frames = 1);
    int target;
    longint limit;
    main_resumes_after = frame_open ? frame_start_cycle + longint'(frame_bands + frame_listen) * CHIPS * frame_chip +
                                      frame_gap : core_cycle;
    target = frame_no + frames;
    limit = core_cycle + longint'(frames) * frame_estimate();
    while (frame_no < target) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("no frame start within %0d cycles", limit));
    end
    main_resumes_after = core_cycle;
  endtask

  task automatic wait_quiet();
    longint limit;
    limit = core_cycle + frame_estimate() + 4 * BAND_CYCLES;
    main_waits_pixels = 1'b1;
    forever begin
      @(negedge core_clk);
      if (expect_count == 0 && queue_time.size() == 0 && cfg_run == 0 &&
          (!frame_open || core_cycle - strobe_cycle > frame_chip + frame_gap + 400))
        break;
      if (core_cycle > limit)
        fail("the engine does not go quiet");
    end
    main_waits_pixels = 1'b0;
    check_status(-1, -1, 0, 0);
  endtask

  task automatic pause(int cycles);
    main_resumes_after = core_cycle + cycles;
    wait_core(cycles);
  endtask

  // FLAGS after each band, read only while the run's own thread cannot want the bus, so that its transfers and
  // the random numbers they draw stay where they were
  task automatic watch_band_flags();
    int seen;
    seen = bands_decoded;
    forever begin
      @(negedge core_clk);
      if (bands_decoded != seen) begin
        seen = bands_decoded;
        if (main_resumes_after > core_cycle + 100 || (main_waits_pixels && expect_count > 0)) begin
          check_quiet(FLAGS);
          band_flag_checks++;
        end
      end
    end
  endtask

  task automatic wait_pixels(int position);
    longint limit;
    limit = core_cycle + frame_estimate();
    while (expect_count == 0 || expect_position < position) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("no pixels");
    end
  endtask

  task automatic wait_first_pixel(int frame);
    longint limit;
    limit = core_cycle + frame_estimate();
    while (first_pixel_frame.size() == 0 || first_pixel_frame[first_pixel_frame.size() - 1] != frame) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("no pixel of frame %0d", frame));
    end
  endtask

  task automatic wait_host_ready();
    logic [31:0] value;
    int resp;
    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(CTRL, 1'b0, 3'd2, 32'h0, 1'b1, value, resp);
      if (resp == OKAY)
        return;
    end
    fail("the host port answers ERROR long after reset");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    host_resets++;
    #200;
    core_rst_n = 1'b1;
    #3;
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_host_ready();
  endtask

  task automatic add_fault(int frame, int index, int chip, int beat, int kind);
    fault_frame[fault_count] = frame;
    fault_index[fault_count] = index;
    fault_chip[fault_count] = chip;
    fault_beat[fault_count] = beat;
    fault_kind[fault_count] = kind;
    fault_count++;
  endtask

  function automatic int frame_latency(int frame, int band);
    for (int entry = first_pixel_frame.size() - 1; entry >= 0; entry--)
      if (first_pixel_frame[entry] == frame && first_pixel_band[entry] == band)
        return first_pixel_idle[entry] ? first_pixel_latency[entry] : -2;
    return -1;
  endfunction

  task automatic bench_expect(bit condition, string message);
    if (!condition)
      fail({"bench scenario: ", message});
  endtask

  // runs

  task automatic test_workload();
    int version;
    int frame;
    afe_latency = 5;
    afe_jitter = 0;
    sample_amplitude = 150;
    power_on();
    version = new_version(0, -1);
    write_set(0, version);
    for (int band = 0; band < 12; band++)
      write_cal_band(band);
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 80);
    write(SHIFT, 9);
    write(SET_VALID, 1);
    $display("full load at %0d lanes: chip period %0d cycles, band %0d cycles", LANES_EXPECTED, FULL_CHIP, BAND_CYCLES);
    exact_band_cycles = 1'b1;
    fork
      watch_band_flags();
    join_none
    set_ctrl(1, 0, 0, 12);
    wait_frame(1);
    frame = frame_no;
    $display("FIGURE power_start_ns %0d", $time);
    set_ctrl(1, 0, 0, 3);
    pause(2 * CHIPS * FULL_CHIP + 400);
    check_status(0, 1, 1, 1);
    wait_frame(1);
    set_ctrl(0, 0, 0, 3);
    wait_quiet();
    $display("FIGURE power_end_ns %0d", $time);
    check_counters();
    check_status(0, 1, 0, 0);
    if (counter[C_OVERRUN] != 0 || (flags_model & ~(1 << FLAG_CLIPPED)) != 0 || counter[C_BAND] != 15 ||
        counter[C_FRAME] != 2)
      fail("bench: workload model counts are off");
    if (bands_decoded != 15)
      fail($sformatf("%0d of 15 bands decoded", bands_decoded));
    if (band_pairs != 13)
      fail($sformatf("%0d band pairs measured, 13 expected", band_pairs));
    if (frame_latency(frame, 0) < 0 || frame_latency(frame + 1, 0) < 0)
      fail("band 0 of a frame did not meet an idle decoder");
    $display("FIGURE band_cycles %0d", max_band_cycles);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("workload: %0d pixels clipped, FLAGS compared after %0d of 15 bands and at the end", clipped_pixels,
             band_flag_checks);
  endtask

  task automatic test_idle();
    power_on();
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 80);
    write(SHIFT, 9);
    write(SET_VALID, 1);
    set_ctrl(0, 0, 0, 4);
    wait_core(50);
    $display("FIGURE power_start_ns %0d", $time);
    repeat (2000) begin
      @(negedge core_clk);
      if (pix_valid !== 1'b0 || afe_row_strobe !== 1'b0)
        fail("pix_valid or afe_row_strobe high with RUN clear");
    end
    $display("FIGURE power_end_ns %0d", $time);
    check_status(0, 0, 0, 0);
    check_counters();
  endtask

  task automatic test_partial();
    int version;
    afe_latency = 20;
    afe_jitter = 30;
    sample_amplitude = 1;
    noise_mode = NOISE_RANDOM;
    power_on();
    version = new_version(0, -1);
    write_set(0, version);
    write_cal_band(0);
    write(CHIP_PERIOD, 200);
    write(FRAME_GAP, 80);
    write(SHIFT, 0);
    write(SET_VALID, 1);
    fork
      watch_band_flags();
    join_none
    set_ctrl(1, 1, 0, 1);
    wait_frame(1);
    $display("FIGURE power_start_ns %0d", $time);
    wait_frame(1);
    set_ctrl(0, 1, 0, 1);
    check(SCORE_BASE);
    wait_quiet();
    $display("FIGURE power_end_ns %0d", $time);
    check(SCORE_BASE);
    check_counters();
    check_status(0, 1, 0, 0);
    if (bands_decoded != 2 || counter[C_FRAME] != 2 || (flags_model & ~(1 << FLAG_CLIPPED)) != 0)
      fail($sformatf("%0d of 2 bands decoded", bands_decoded));
    $display("partial: %0d pixels clipped, FLAGS compared after %0d of 2 bands and at the end", clipped_pixels,
             band_flag_checks);
  endtask

  task automatic test_golden();
    int bands;
    int set_index;
    int version;
    logic [62:0] code;
    $readmemh("tests/cases/golden/config.hex", golden_config);
    $readmemh("tests/cases/golden/table.hex", golden_table);
    $readmemh("tests/cases/golden/cal.hex", golden_cal);
    $readmemh("tests/cases/golden/samples.hex", golden_samples);
    $readmemh("tests/cases/golden/pixels.hex", golden_pixels);
    bands = int'(golden_config[0]);
    set_index = int'(golden_config[2]);
    if (bands < 1 || bands > 12 || golden_config[1] > 15 || set_index > 7 || golden_config[3] < 48 ||
        golden_config[3] > 4095)
      fail("golden vectors missing or unreadable");
    afe_latency = 3;
    afe_jitter = 0;
    golden_on = 1'b1;
    power_on();
    for (int chip = 0; chip < chip_total; chip++)
      code[chip] = golden_table[128 * set_index + 64 + chip / 16][chip % 16];
    version = version_count;
    version_code[version] = code;
    for (int tap = 0; tap < chip_total; tap++)
      version_kernel[version][tap] = signed10(golden_table[128 * set_index + tap][9:0]);
    version_count++;
    for (int word = 0; word < 68; word++)
      if (word != 63)
        write(CODE_BASE + 16'(4 * (128 * set_index + word)), {16'h0, golden_table[128 * set_index + word]});
    current_version[set_index] = version;
    version_set[version] = set_index;
    for (int word = 0; word < 256 * bands; word++)
      write_cal_word(word, golden_cal[word]);
    write(CHIP_PERIOD, 32'(golden_config[3]));
    write(FRAME_GAP, 80);
    write(SHIFT, 32'(golden_config[1]));
    write(SET_VALID, 32'(1 << set_index));
    write(FORCE, 32'(set_index | 256));
    set_ctrl(1, 0, 0, bands);
    wait_frame(1);
    set_ctrl(0, 0, 0, bands);
    wait_quiet();
    if (bands_decoded != bands)
      fail($sformatf("%0d of %0d golden bands decoded", bands_decoded, bands));
    check_counters();
    $display("golden: %0d bands of set %0d, SHIFT %0d, %0d pixels equal to the model", bands, set_index,
             golden_config[1], pixels_checked);
  endtask

  localparam int MEET_FIRST = -12;
  localparam int MEET_CYCLES = 17;
  localparam int MEET_FRAMES = 36;

  bit meet_covered[MEET_CYCLES];

  // set 0 with one sequence word inverted under mask, kernel unchanged
  function automatic int sequence_variant(int base, int word, logic [15:0] mask);
    logic [62:0] code;
    int version;
    code = version_code[base];
    for (int position = 0; position < column_total; position++)
      if (16 * word + position < CHIPS && mask[position])
        code[16 * word + position] = ~code[16 * word + position];
    version = find_version(code);
    if (version >= 0) begin
      for (int tap = 0; tap < chip_total; tap++)
        if (version_kernel[version][tap] != version_kernel[base][tap])
          fail("bench: a sequence variant repeats the code of another set");
      return version;
    end
    if (version_count == MAX_VERSIONS)
      fail("bench: too many code set versions");
    version = version_count;
    version_code[version] = code;
    for (int tap = 0; tap < chip_total; tap++)
      version_kernel[version][tap] = version_kernel[base][tap];
    version_set[version] = version_set[base];
    version_count++;
    return version;
  endfunction

  // first hclk edge that puts an address phase in an uncovered core cycle around the end of a frame gap, 0 if none
  function automatic realtime meet_edge(realtime gap_end, int skip, output int reachable);
    realtime period;
    realtime host_period;
    realtime chosen;
    int cycle;
    period = 2.0 * core_half_ns;
    host_period = 2.0 * host_half_ns;
    chosen = 0.0;
    reachable = 0;
    for (realtime candidate = hclk_edge_time + host_period * $ceil((gap_end + MEET_FIRST * period - hclk_edge_time) /
                                                                   host_period);
         candidate < gap_end + (MEET_FIRST + MEET_CYCLES) * period; candidate += host_period) begin
      cycle = int'($floor((candidate - gap_end) / period)) - MEET_FIRST;
      if (cycle >= 0 && cycle < MEET_CYCLES && !meet_covered[cycle] && cycle != skip) begin
        reachable++;
        if (chosen == 0.0)
          chosen = candidate;
      end
    end
    return chosen;
  endfunction

  // sequence writes into the active set at boundaries with nothing to load, until an address phase has fallen in
  // each core cycle from 12 before to 4 after the end of the frame gap
  task automatic boundary_writes();
    logic [15:0] masks[4];
    int left;
    int frames;
    int samples;
    int loads;
    int word;
    int cycle;
    int skip;
    int resp;
    int frame;
    int reachable;
    int most;
    int next_gap;
    int delay;
    int delay_plain;
    int delay_load;
    longint limit;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] status;
    realtime period;
    realtime host_period;
    realtime gap_end;
    realtime chosen;
    realtime offset;
    period = 2.0 * core_half_ns;
    host_period = 2.0 * host_half_ns;
    for (int index = 0; index < 4; index++)
      masks[index] = 16'(random_range(1, index == 3 ? 32'h7FFF : 32'hFFFF));
    for (int index = 0; index < MEET_CYCLES; index++)
      meet_covered[index] = 1'b0;
    left = MEET_CYCLES;
    frames = 0;
    samples = 0;
    loads = 0;
    delay_plain = 0;
    delay_load = 84;
    write(CHIP_PERIOD, 48);
    write(FRAME_GAP, 1100);
    write(SET_VALID, 8'hFF);
    frame = frame_no;
    set_ctrl(1, 0, 0, 1);
    if (frame_no == frame)
      wait_frame(1);
    bench_expect(active_set == 0 && code_loaded && kernel_loaded, "set 0 loaded ahead of the boundary writes");
    gap_end = 0.0;
    while (left > 0) begin
      frames++;
      if (frames > MEET_FRAMES)
        fail($sformatf("bench: address phases in %0d of %0d core cycles around the end of the gap after %0d frames",
                       MEET_CYCLES - left, MEET_CYCLES, MEET_FRAMES));
      frame = frame_no;
      if (gap_end > 0.0) begin
        delay = int'($floor((frame_start_time - gap_end) / period + 0.5));
        if (boundary_loaded)
          delay_load = delay;
        else
          delay_plain = delay;
      end
      gap_end = frame_start_time + real'(CHIPS * frame_chip * (frame_bands + frame_listen) + frame_gap) * period;
      chosen = 0.0;
      skip = -1;
      if (code_loaded && kernel_loaded)
        chosen = meet_edge(gap_end, -1, reachable);
      if (chosen != 0.0)
        skip = int'($floor((chosen - gap_end) / period)) - MEET_FIRST;

      // the next gap's parity moves the next frame's end by half an hclk cycle against the hclk edges
      delay = chosen != 0.0 || !code_loaded ? delay_load : delay_plain;
      next_gap = 1100;
      most = -1;
      for (int gap = 1100; gap <= 1101; gap++) begin
        void'(meet_edge(gap_end + real'(delay + CHIPS * cfg_chip * cfg_bands + gap) * period, skip, reachable));
        if (reachable > most) begin
          most = reachable;
          next_gap = gap;
        end
      end
      write(FRAME_GAP, next_gap);
      if (chosen == 0.0) begin
        wait_frame(1);
        continue;
      end

      // one write, resolved by the drive of the frame that starts at the boundary
      word = samples % 4;
      address = CODE_BASE + 16'(4 * (64 + word));
      value = {16'h0, code_mirror[64 + word] ^ masks[word]};
      meet_version = sequence_variant(current_version[0], word, masks[word]);
      meet_open = 1'b1;
      #(chosen - host_period + 1.0 - $realtime);
      transfer(address, 1'b1, 3'd2, value, 1'b1, status, resp);
      offset = issue_time - gap_end;
      if (issue_time > chosen + 0.01 || issue_time < chosen - 0.01)
        fail($sformatf("bench: address phase at %0.3f ns, planned for %0.3f ns", issue_time, chosen));
      if (resp != OKAY)
        fail($sformatf("write of %h to %h answered ERROR", value, address));
      limit = core_cycle + 400;
      while (frame_no == frame) begin
        @(negedge core_clk);
        if (core_cycle > limit)
          fail("no frame start after the boundary that the write met");
      end
      bench_expect(!meet_open, "the write resolved at the boundary it met");
      code_mirror[64 + word] = value[15:0];
      current_version[0] = meet_version;
      if (meet_loaded) begin
        loads++;
      end else begin
        code_loaded = 1'b0;
        kernel_loaded = 1'b0;
      end
      read(STATUS, status);
      if (status[4] != meet_loaded || status[5] != meet_loaded)
        fail($sformatf("write of %h to %h, address phase %0.2f ns from the end of the frame gap: %s, expected %0d (%s)",
                       value, address, offset, $sformatf("STATUS SEQ_LOADED %0d KERNEL_LOADED %0d", status[4], status[5]),
                       meet_loaded, meet_loaded ? "loaded at that boundary" : "to load at the next boundary"));
      meet_covered[skip] = 1'b1;
      left--;
      samples++;
    end

    // the last write's sequence is driven from the next boundary
    wait_frame(1);
    set_ctrl(0, 0, 0, 1);
    wait_quiet();
    check_counters();
    check_status(0, 1, 0, 0);
    if (counter[C_OVERRUN] != 0)
      fail("bench: overrun predicted in the boundary writes");
    $display("hop: %0d sequence writes at boundaries with nothing to load in %0d frames, %0d loaded at the boundary",
             samples, frames, loads);
  endtask

  task automatic test_hop();
    int ones[8] = '{40, 36, 44, 33, 38, 30, 34, 42};
    int version[8];
    int rewritten;
    int slow;
    int first;
    int frame;
    int latency;
    table_junk = 1'b1;
    afe_latency = 9;
    afe_jitter = 4;
    sample_amplitude = 200;
    noise_mode = NOISE_CONSTANT;
    power_on();
    for (int set_index = 0; set_index < 8; set_index++) begin
      version[set_index] = new_version(set_index, ones[set_index]);
      write_set(set_index, version[set_index]);
    end
    write_cal_band(0);
    write_cal_band(1);
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 90);
    write(SHIFT, 8);
    write(HYSTERESIS, 224);
    write(SET_VALID, 8'hFF);
    set_ctrl(1, 1, 0, 1);

    // hysteresis keeps set 0 when score(q) + HYSTERESIS equals score(active)
    wait_frame(1);
    wait_frame(1);
    bench_expect(active_set == 0 && score_model[3] == score_model[5] && score_model[3] < score_model[0] &&
                 score_model[3] + 224 == score_model[0], "hysteresis case");
    check_scores();
    check_status(0, 1, 1, -1);
    write(HYSTERESIS, 100);

    // hop to the quietest set, lowest index on a tie
    wait_frame(1);
    bench_expect(active_set == 3, "tie between sets 3 and 5");
    check_scores();
    check_status(3, -1, 1, -1);
    check(FLAGS);
    write(FLAGS, 32'h40);
    check(FLAGS);
    noise_mode = NOISE_FOLLOW;
    noise_target = 3;
    set_ctrl(1, 1, 1, 1);

    // frozen
    wait_frame(1);
    bench_expect(active_set == 3, "freeze");
    check_scores();
    set_ctrl(1, 0, 0, 2);
    write(CHIP_PERIOD, FULL_CHIP);
    write(SET_VALID, 8'h7F);
    write(FORCE, 32'h107);
    check(FORCE);

    // invalid force rejected, the hop rule moves away from set 3
    wait_frame(1);
    bench_expect(active_set != 3 && active_set != 7 && flags_model[FLAG_FORCE_REJECT], "rejected force");
    check(FORCE);
    check(FLAGS);
    write(FLAGS, 32'h60);
    write(FORCE, 32'h106);
    check(FORCE);

    // forced set change at full load with the listen slot off
    wait_frame(1);
    frame = frame_no;
    bench_expect(active_set == 6, "forced set 6");
    check(FORCE);
    check_status(6, -1, 1, -1);
    rewritten = new_version(6, -1);
    write_set(6, rewritten);
    check_status(6, 0, 1, -1);
    set_ctrl(1, 0, 0, 1);

    // the rewritten set is used from the next frame
    wait_frame(1);
    latency = frame_latency(frame, 0);
    if (latency < 0)
      fail($sformatf("band 0 after the forced set change did not meet an idle decoder (%0d)", latency));
    bench_expect(loaded_version == rewritten, "rewrite of the active set");
    wait_first_pixel(frame_no);
    check_status(6, 1, 1, -1);

    // rewrite of the active set with its valid bit clear, across frame boundaries
    write(SET_VALID, 8'h3F);
    slow = new_version(6, -1);
    first = frame_no;
    for (int tap = 0; tap < chip_total; tap++) begin
      write(CODE_BASE + 16'(4 * (128 * 6 + tap)), {16'h0, 6'h0, 10'(version_kernel[slow][tap])});
      wait_core(150);
    end
    for (int word = 0; word < 4; word++) begin
      write(CODE_BASE + 16'(4 * (128 * 6 + 64 + word)), {16'h0, code_word(version_code[slow], word)});
      wait_core(150);
    end
    current_version[6] = slow;
    version_set[slow] = 6;
    bench_expect(frame_no >= first + 2, "rewrite across two frame boundaries");
    wait_frame(1);
    write(SET_VALID, 8'h7F);
    wait_frame(1);
    bench_expect(loaded_version == slow, "set valid again");
    wait_frame(1);
    set_ctrl(0, 0, 0, 1);
    wait_quiet();
    check_counters();
    if (counter[C_OVERRUN] != 0)
      fail("bench: overrun predicted in the hop run");

    // table loaded after a core reset
    core_rst_n = 1'b0;
    #80;
    core_rst_n = 1'b1;
    wait_host_ready();
    check_reset_values();
    rewritten = new_version(0, -1);
    write_set(0, rewritten);
    write(CHIP_PERIOD, FULL_CHIP);
    write(SHIFT, 8);
    write(SET_VALID, 1);
    first = bands_decoded;
    set_ctrl(1, 0, 0, 1);
    wait_frame(1);
    bench_expect(loaded_version == rewritten, "load after reset");
    set_ctrl(0, 0, 0, 1);
    wait_quiet();
    check_counters();
    if (bands_decoded != first + 1)
      fail("the first frame after the core reset was not decoded");
    $display("hop: latency after the forced change %0d cycles, largest boundary delay %0d cycles", latency,
             boundary_delay_max);
    boundary_writes();
  endtask

  // one frame boundary of the holdoff run; the listen noise then follows the new active set, so the hop rule
  // wants another set at every boundary
  task automatic holdoff_boundary(bit hop, bit held);
    int previous;
    write(FLAGS, 32'hFF);
    previous = active_set;
    wait_frame(1);
    noise_target = active_set;
    bench_expect((active_set != previous) == hop,
                 $sformatf("frame %0d %s set %0d", frame_no, hop ? "leaves" : "keeps", previous));
    bench_expect(flags_model[FLAG_HOP_HELD] == held,
                 $sformatf("HOP_HELD %0d expected at frame %0d", held, frame_no));
    check_status(active_set, 1, 1, -1);
    check(FLAGS);
  endtask

  task automatic test_holdoff();
    int version;
    int forced;
    afe_latency = 9;
    afe_jitter = 4;
    sample_amplitude = 200;
    noise_mode = NOISE_FOLLOW;
    noise_target = 0;
    power_on();
    for (int set_index = 0; set_index < 4; set_index++) begin
      version = new_version(set_index, -1);
      write_set(set_index, version);
    end
    write_cal_band(0);
    write(CHIP_PERIOD, 48);
    write(FRAME_GAP, 80);
    write(SHIFT, 9);
    write(SET_VALID, 8'h0F);
    set_ctrl(1, 1, 0, 1);
    holdoff_boundary(1'b0, 1'b0);

    // FRAMES 0 after reset, hops at consecutive boundaries
    holdoff_boundary(1'b1, 1'b0);
    holdoff_boundary(1'b1, 1'b0);

    // FRAMES 1
    write(HOP_HOLDOFF, 1);
    holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b1, 1'b0);

    // FRAMES 15, with a frozen boundary, a short listen slot, a rejected force and a force of the active set inside
    write(HOP_HOLDOFF, 15);
    holdoff_boundary(1'b0, 1'b1);
    set_ctrl(1, 1, 1, 1);
    holdoff_boundary(1'b0, 1'b0);
    set_ctrl(1, 1, 0, 1);
    add_fault(frame_no, 1, 30, 2, FAULT_DROP);
    holdoff_boundary(1'b0, 1'b0);
    bench_expect(counter[C_LISTEN_SHORT] == 1, "short listen slot");
    write(FORCE, 32'h106);
    holdoff_boundary(1'b0, 1'b1);
    bench_expect(flags_model[FLAG_FORCE_REJECT] == 1'b1, "rejected force");
    check(FORCE);
    write(FORCE, 32'(256 | active_set));
    holdoff_boundary(1'b0, 1'b0);
    check(FORCE);
    holdoff_boundary(1'b0, 1'b1);

    // HOP_HELD is cleared by a one only
    write(FLAGS, 32'h7F);
    check(FLAGS);
    for (int boundary = 7; boundary <= 15; boundary++)
      holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b1, 1'b0);

    // a forced change restarts the hold
    write(HOP_HOLDOFF, 2);
    holdoff_boundary(1'b0, 1'b1);
    forced = (active_set + 1) % 4;
    write(FORCE, 32'(256 | forced));
    holdoff_boundary(1'b1, 1'b0);
    bench_expect(active_set == forced, "force during a hold");
    holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b1, 1'b0);

    // FRAMES lowered and raised during a hold
    write(HOP_HOLDOFF, 6);
    holdoff_boundary(1'b0, 1'b1);
    write(HOP_HOLDOFF, 1);
    holdoff_boundary(1'b1, 1'b0);
    holdoff_boundary(1'b0, 1'b1);
    write(HOP_HOLDOFF, 3);
    holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b0, 1'b1);
    holdoff_boundary(1'b1, 1'b0);

    // hop 40 boundaries after the last change
    // the listen slot is off for 38 of them, because frames without it are half as long. a hold count that
    // wraps instead of stopping would hold this hop.
    write(HOP_HOLDOFF, 15);
    set_ctrl(1, 0, 0, 1);
    holdoff_boundary(1'b0, 1'b1);
    for (int boundary = 2; boundary <= 38; boundary++)
      holdoff_boundary(1'b0, 1'b0);
    set_ctrl(1, 1, 0, 1);
    holdoff_boundary(1'b0, 1'b0);
    holdoff_boundary(1'b1, 1'b0);

    // core reset inside a hold
    write(HOP_HOLDOFF, 15);
    holdoff_boundary(1'b0, 1'b1);
    wait_core(random_range(500, 3000));
    core_rst_n = 1'b0;
    #80;
    core_rst_n = 1'b1;
    wait_host_ready();
    check_reset_values();
    check(HOP_HOLDOFF);

    // HOP_HOLDOFF keeps bits 3 to 0, and every FRAMES value is legal
    write_expect(HOP_HOLDOFF, 32'hFFFF_FFF7, OKAY);
    check(HOP_HOLDOFF);
    for (int frames = 0; frames < 16; frames++) begin
      write_expect(HOP_HOLDOFF, {28'($urandom), 4'(frames)}, OKAY);
      check(HOP_HOLDOFF);
    end

    // nothing held after the reset, the first hop starts a new hold
    noise_target = 0;
    write(CHIP_PERIOD, 48);
    write(SHIFT, 9);
    write(SET_VALID, 8'h0F);
    set_ctrl(1, 1, 0, 1);
    holdoff_boundary(1'b0, 1'b0);
    holdoff_boundary(1'b1, 1'b0);
    holdoff_boundary(1'b0, 1'b1);
    set_ctrl(0, 1, 0, 1);
    wait_quiet();
    check_counters();
    if (counter[C_OVERRUN] != 0 || counter[C_SHORT] != 0)
      fail("bench: band dropped in the holdoff run");
    $display("holdoff: %0d frames, %0d code set versions", frame_no, version_count);
  endtask

  // calibration entries {gain, offset} with a decoder output of 0; the quotients are 1280, 0, 4095, -1, 4096,
  // -16192 and 16320
  localparam logic [15:0] CAL_PLAIN = {8'd128, 8'hEC};
  localparam logic [15:0] CAL_ZERO = {8'd1, 8'h01};
  localparam logic [15:0] CAL_FULL = {8'd65, 8'h82};
  localparam logic [15:0] CAL_BELOW = {8'd2, 8'h01};
  localparam logic [15:0] CAL_ABOVE = {8'd64, 8'h80};
  localparam logic [15:0] CAL_FLOOR = {8'd255, 8'h7F};
  localparam logic [15:0] CAL_CEILING = {8'd255, 8'h80};

  // band 0 clips every pixel, band 1 none, band 2 one below 0 and band 3 one above 4095 in its last pixel
  function automatic logic [15:0] clip_case(int band, int column, int row);
    case (band)
      0: return row % 4 == 0 ? CAL_CEILING : row % 4 == 1 ? CAL_FLOOR : row % 4 == 2 ? CAL_ABOVE : CAL_BELOW;
      1: return row % 3 == 0 ? CAL_ZERO : row % 3 == 1 ? CAL_FULL : CAL_PLAIN;
      2: return column == 7 && row == 30 ? CAL_BELOW : CAL_ZERO;
      default: return column == 15 && row == 62 ? CAL_ABOVE : CAL_FULL;
    endcase
  endfunction

  task automatic write_clip_cases(int band);
    logic [63:0] value;
    for (int word = 0; word < 256; word++) begin
      for (int field = 0; field < 4; field++)
        value[16 * field +: 16] = clip_case(band, word / 16, 4 * (word % 16) + field);
      write_cal_word(256 * band + word, value);
    end
  endtask

  task automatic wait_bands(int bands);
    longint limit;
    limit = core_cycle + frame_estimate() + BAND_CYCLES;
    while (bands_decoded < bands) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("%0d of %0d bands decoded", bands_decoded, bands));
    end
  endtask

  // core reset between clock edges, then FLAGS from the first hclk cycle after the release
  task automatic reset_core_flags();
    logic [31:0] value;
    int resp;
    int attempts;
    @(negedge core_clk);
    #2.5;
    core_rst_n = 1'b0;
    #95;
    core_rst_n = 1'b1;
    transfer(FLAGS, 1'b0, 3'd2, 32'h0, 1'b0, value, resp);
    if (resp != ERROR)
      fail($sformatf("FLAGS read in the first hclk cycle after a core reset answered %0d with %h", resp, value));
    attempts = 0;
    do begin
      transfer(FLAGS, 1'b0, 3'd2, 32'h0, 1'b1, value, resp);
      attempts++;
      if (attempts > 20)
        fail("the host port answers ERROR long after a core reset");
    end while (resp != OKAY);
    if (value !== 32'h0)
      fail($sformatf("FLAGS reads %h in the first transfer after a core reset", value));
  endtask

  task automatic test_park_clip();
    int version;
    afe_latency = 6;
    afe_jitter = 3;
    sample_amplitude = 0;
    sample_extremes = 1'b0;
    noise_mode = NOISE_RANDOM;
    power_on();
    check(FLAGS);
    version = new_version(0, -1);
    write_set(0, version);
    for (int band = 0; band < 4; band++)
      write_clip_cases(band);
    write(CHIP_PERIOD, 128);
    write(FRAME_GAP, 300);
    write(SHIFT, 6);
    write(SET_VALID, 1);
    pause(200);

    // clears among the clipped pixels of band 0
    set_ctrl(1, 1, 0, 4);
    wait_pixels(1);
    while (bands_decoded == 0) begin
      write(FLAGS, 32'h100);
      check(FLAGS);
    end
    check(FLAGS);
    bench_expect(clipped_pixels == BAND_PIXELS, "every pixel of band 0 clipped");
    write(FLAGS, 32'h100);
    check(FLAGS);
    bench_expect(!flags_model[FLAG_CLIPPED], "CLIPPED cleared after band 0");

    // exactly 0 and exactly 4095 are not clipped
    wait_bands(2);
    check(FLAGS);
    bench_expect(!flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS, "band 1 without clipped pixels");

    // one pixel below 0, kept by writes of 0 and of the other bits
    wait_bands(3);
    check(FLAGS);
    bench_expect(flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS + 1, "one pixel of band 2 clipped");
    write(FLAGS, 32'h0);
    check(FLAGS);
    write(FLAGS, 32'hFFFF_FEFF);
    check(FLAGS);
    bench_expect(flags_model == (1 << FLAG_CLIPPED), "CLIPPED kept alone");
    write(FLAGS, 32'h100);
    check(FLAGS);
    set_ctrl(0, 1, 0, 4);

    // one pixel above 4095, the last of band 3, then stopped
    wait_bands(4);
    check(FLAGS);
    bench_expect(flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS + 2, "last pixel of band 3 clipped");
    write(FLAGS, 32'h100);
    check(FLAGS);
    wait_quiet();
    pause(300);

    // core reset in the frame gap, while band 0 clips
    write(CHIP_PERIOD, 48);
    write(FRAME_GAP, 600);
    set_ctrl(1, 0, 0, 1);
    wait_frame(1);
    wait_core(CHIPS * 48 + 250);
    bench_expect(flags_model[FLAG_CLIPPED] && core_cycle - strobe_cycle > frame_chip &&
                 core_cycle - strobe_cycle < frame_chip + frame_gap, "reset in the frame gap");
    reset_core_flags();
    check(FLAGS);

    // core reset in mid-band, after a frame that clipped
    write(CHIP_PERIOD, 48);
    write(FRAME_GAP, 600);
    write(SHIFT, 6);
    write(SET_VALID, 1);
    set_ctrl(1, 0, 0, 1);
    wait_frame(2);
    wait_core(30 * 48 + 20);
    bench_expect(flags_model[FLAG_CLIPPED] && frame_index == 0 && chip_index == 30, "reset in mid-band");
    reset_core_flags();
    check(FLAGS);

    // running again after the reset
    write(CHIP_PERIOD, 48);
    write(FRAME_GAP, 80);
    write(SET_VALID, 1);
    set_ctrl(1, 1, 0, 1);
    wait_frame(1);
    set_ctrl(0, 1, 0, 1);
    wait_quiet();
    pause(300);
    check_counters();
    bench_expect(flags_model == (1 << FLAG_CLIPPED) && counter[C_BAND] == 1, "band after the resets");
    $display("park_clip: %0d pixels clipped", clipped_pixels);
  endtask

  task automatic test_malformed();
    int versions[2];
    int start;
    afe_latency = 7;
    afe_jitter = 3;
    sample_amplitude = 2047;
    mark_noise = 1'b1;
    noise_mode = NOISE_CONSTANT;
    power_on();
    versions[0] = new_version(0, 40);
    versions[1] = new_version(1, 32);
    write_set(0, versions[0]);
    write_set(1, versions[1]);
    for (int band = 0; band < 3; band++)
      write_cal_band(band);

    // beats before the first frame mark
    for (int beat = 0; beat < 6; beat++)
      afe_push({16'($urandom), 32'($urandom)}, beat == 2, 1'b0, core_cycle + 10 + 3 * beat);
    wait_core(60);
    check_counters();
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 100);
    write(SHIFT, 15);
    write(SET_VALID, 1);
    start = frame_no;
    add_fault(start + 1, 1, 20, 2, FAULT_DROP);
    add_fault(start + 1, 2, 62, 3, FAULT_EXTRA);
    add_fault(start + 1, 3, 62, 3, FAULT_EXTRA);
    add_fault(start + 1, 3, 62, 3, FAULT_EXTRA);
    burst_frame = start + 2;
    add_fault(start + 3, 2, 30, 0, FAULT_MARK);
    add_fault(start + 4, 3, 40, 1, FAULT_DROP);
    add_fault(start + 5, 3, 0, 0, FAULT_DROP);
    set_ctrl(1, 1, 0, 3);

    // short band, long band, long slot
    wait_frame(1);
    wait_frame(1);
    check_counters();
    bench_expect(counter[C_SHORT] == 1 && counter[C_LONG] == 2, "short and long");

    // both buffers held
    wait_frame(1);
    check_counters();
    bench_expect(counter[C_OVERRUN] == 1, "overrun");
    check_scores();
    write(SET_VALID, 3);
    noise_mode = NOISE_FOLLOW;
    noise_target = 0;

    // mid-band mark
    wait_frame(1);
    check_counters();
    bench_expect(counter[C_SHORT] == 2 && counter[C_LISTEN_SHORT] == 1 && counter[C_UNMARKED] == 6 + 252,
                 "mid-band mark");

    // listen slot that loses a beat closes at the boundary, before the next frame's first beat
    afe_latency = 56;
    afe_jitter = 0;
    wait_frame(1);
    wait_core(18);
    check(COUNTER_BASE + 16'(4 * C_LISTEN_SHORT));
    bench_expect(done_cycle < frame_start_cycle + 50 && issue_cycle > frame_start_cycle + 16, "read before the first beat");
    set_ctrl(1, 0, 0, 1);
    check_counters();
    bench_expect(counter[C_LISTEN_SHORT] == 2 && active_set == 0, "listen slot timeout");
    check_status(0, 1, 1, -1);
    check_scores();

    // a slot that loses its marked beat never opens, so its beats make the last band long
    wait_frame(1);
    set_ctrl(0, 0, 0, 1);
    check_counters();
    bench_expect(counter[C_LISTEN_SHORT] == 2 && counter[C_LONG] == 3, "slot without its mark");
    check_status(0, 1, 1, -1);
    check_scores();
    wait_quiet();
    check_counters();
    check_status(0, 1, 0, 0);
    if (bands_decoded != 2 + 2 + 2 + 3 + 3 + 1)
      fail($sformatf("%0d bands decoded, 13 expected", bands_decoded));
    check(SCORE_BASE);
    mark_noise = 1'b0;
    write(FLAGS, 32'h15);
    check(FLAGS);
    write(FLAGS, 32'hFFFF_FFFF);
    for (int index = 0; index < 7; index++) begin
      bench_expect(counter[index] != 0, "every counter has counted");
      write(COUNTER_BASE + 16'(4 * index), $urandom);
    end
    check_counters();
  endtask

  // 100 core cycles behind the loads, and a crossing of up to 7 hclk cycles
  function automatic int table_wait_limit();
    return int'(100.0 * core_half_ns / host_half_ns) + 7;
  endfunction

  // from the last chip of a frame to just after the next frame start, table accesses meet the loads
  function automatic bit near_boundary();
    return frame_open && ((frame_index == frame_bands - 1 + frame_listen && chip_index == 62) ||
                          core_cycle - frame_start_cycle < 60);
  endfunction

  task automatic host_traffic_step();
    int choice;
    int word;
    bit loading;
    logic [31:0] value;
    longint from;
    loading = near_boundary();
    if (loading) begin
      word = 128 * random_range(0, 2) + random_range(64, 67);
      check(CODE_BASE + 16'(4 * word));
      if (last_waits > table_waits_max)
        table_waits_max = last_waits;
      if (last_waits > table_wait_limit())
        fail($sformatf("table access waited %0d hclk cycles, more than 100 core cycles and a crossing", last_waits));
      if (near_boundary()) begin
        table_collisions++;
        table_access_cycle.push_back(issue_cycle);
      end
      return;
    end
    choice = random_range(0, 5);
    case (choice)
      0, 1: begin
        word = 128 * random_range(0, 2) + (choice == 0 ? random_range(0, 67) : random_range(68, 127));
        if (word % 128 == 63)
          word++;
        if (choice == 1)
          write(CODE_BASE + 16'(4 * word), $urandom);
        else if (code_known[word])
          write(CODE_BASE + 16'(4 * word), {16'h0, code_mirror[word]});
        if (code_known[word])
          check(CODE_BASE + 16'(4 * word));
        if (last_waits > table_waits_max)
          table_waits_max = last_waits;
        if (last_waits > table_wait_limit())
          fail($sformatf("table access waited %0d hclk cycles, more than 100 core cycles and a crossing", last_waits));
      end
      2: begin
        word = random_range(0, 1) == 1 ? 256 * random_range(0, 1) + random_range(0, 255) : random_range(512, 3071);
        write(CAL_BASE + 16'(8 * word + 4 * random_range(0, 1)), $urandom);
        check(CAL_BASE + 16'(8 * word));
        check(CAL_BASE + 16'(8 * word + 4));
      end
      3: check(COUNTER_BASE + 16'(4 * C_BAND));
      4: begin
        if (frame_open && core_cycle - frame_start_cycle > 200 && core_cycle - frame_start_cycle < 2000)
          check(STATUS);
        check(COUNTER_BASE + 16'(4 * C_FRAME));
      end
      default: check(FLAGS);
    endcase
  endtask

  task automatic idle_and_busy();
    logic [31:0] value;
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = CTRL;
      ahb_htrans = 2'(kind);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h0000_00D1;
      repeat (2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("%s transfer not answered with a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY"));
        @(negedge hclk);
      end
    end
    check(CTRL);
  endtask

  task automatic register_rules();
    logic [31:0] value;
    int resp;
    logic [15:0] unmapped[8] = '{16'h007C, 16'h0100, 16'h0FFC, 16'h2000, 16'h4000, 16'h7FFC, 16'hE000, 16'hFFFC};
    check_reset_values();
    write(CHIP_PERIOD, 32'hFFFF_F030);
    write(FRAME_GAP, 32'hABCD_E0FF);
    write(SHIFT, 32'hFFFF_FFF7);
    write(HYSTERESIS, 32'hFFFF_FFFF);
    write(SET_VALID, 32'h1234_56A5);
    write(FORCE, 32'hFFFF_FE05);
    write(CTRL, 32'hFFFF_FF5E);
    for (int index = 0; index < 8; index++)
      check(16'(4 * index));

    // field ranges
    write_expect(CHIP_PERIOD, 47, ERROR);
    check(CHIP_PERIOD);
    write_expect(CHIP_PERIOD, 4095, OKAY);
    write_expect(CHIP_PERIOD, 48, OKAY);
    write_expect(FRAME_GAP, 79, ERROR);
    check(FRAME_GAP);
    write_expect(FRAME_GAP, 4095, OKAY);
    write_expect(FRAME_GAP, 80, OKAY);
    write_expect(CTRL, 32'h0000_0006, ERROR);
    write_expect(CTRL, 32'h0000_00D1, ERROR);
    write_expect(CTRL, 32'h0000_00F1, ERROR);
    check(CTRL);
    write_expect(CTRL, 32'h0000_00C0, OKAY);
    write_expect(CTRL, 32'h0000_0010, OKAY);
    check(CTRL);

    // read-only, unmapped, size and alignment
    write_expect(STATUS, 32'h7, ERROR);
    write_expect(SCORE_BASE + 16'h0C, 32'h55, ERROR);
    check(STATUS);
    check(SCORE_BASE + 16'h0C);
    foreach (unmapped[index]) begin
      read(unmapped[index], value);
      write_expect(unmapped[index], 32'hFFFF_FFFF, ERROR);
    end
    write(CODE_BASE + 16'h20, 32'hFFFF_1234);
    check(CODE_BASE + 16'h20);
    write_cal_word(100, 64'h0123_4567_89AB_CDEF);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        write_expect(HYSTERESIS, 32'h1, ERROR, 3'(size));
        write_expect(CODE_BASE + 16'h20, 32'h0, ERROR, 3'(size));
        write_expect(CAL_BASE + 16'd800, 32'h0, ERROR, 3'(size));
        transfer(CTRL, 1'b0, 3'(size), 32'h0, 1'b1, value, resp);
        if (resp != ERROR)
          fail($sformatf("read with HSIZE %0d not answered ERROR", size));
      end
    write_expect(HYSTERESIS + 16'h2, 32'h1, ERROR);
    write_expect(CODE_BASE + 16'h21, 32'h0, ERROR);
    write_expect(CAL_BASE + 16'd802, 32'h0, ERROR);
    read(16'h0001, value);
    check(HYSTERESIS);
    check(CODE_BASE + 16'h20);
    check(CAL_BASE + 16'd800);
    check(CAL_BASE + 16'd804);
    idle_and_busy();
  endtask

  task automatic test_host();
    logic [31:0] value;
    int versions[3];
    longint from;
    longint cleared_from;
    longint cleared_to;
    int frames_seen;
    int table_in_loads = 0;
    afe_latency = 11;
    afe_jitter = 6;
    sample_amplitude = 300;
    noise_mode = NOISE_CONSTANT;
    power_on();
    register_rules();

    // counter and flag reads while beats with no frame mark arrive
    write(CTRL, 32'hC0);
    write(FLAGS, 32'hFF);
    write(COUNTER_BASE + 16'(4 * C_UNMARKED), 0);
    from = core_cycle + 20;
    for (int beat = 0; beat < 700; beat++) begin
      from += random_range(1, 9);
      afe_push({16'($urandom), 32'($urandom)}, 1'b0, 1'b0, from);
    end
    for (int step = 0; step < 12; step++)
      check(COUNTER_BASE + 16'(4 * C_UNMARKED));
    write(FLAGS, 32'h4);
    wait_core(30);
    check(FLAGS);
    read(FLAGS, value);
    if (!value[2])
      fail("FLAGS UNMARKED cleared although beats keep arriving");
    for (int step = 0; step < 12; step++)
      check(COUNTER_BASE + 16'(4 * C_UNMARKED));

    // the clear wins over a beat in the same cycle, so the count restarts from the clear
    write(COUNTER_BASE + 16'(4 * C_UNMARKED), $urandom);
    cleared_from = issue_cycle - 4;
    cleared_to = done_cycle;
    read(COUNTER_BASE + 16'(4 * C_UNMARKED), value);
    if (value > counter_events_since(cleared_from))
      fail($sformatf("UNMARKED_COUNT reads %0d after a clear, at most %0d beats since", value,
                     counter_events_since(cleared_from)));
    while (queue_time.size() != 0)
      @(negedge core_clk);
    wait_core(20);
    read(COUNTER_BASE + 16'(4 * C_UNMARKED), value);
    if (value > counter_events_since(cleared_from) || value < counter_events_since(cleared_to))
      fail($sformatf("UNMARKED_COUNT reads %0d after a clear, expected %0d to %0d", value,
                     counter_events_since(cleared_to), counter_events_since(cleared_from)));
    counter[C_UNMARKED] = int'(value);
    counter_record(C_UNMARKED);
    check_counters();

    // traffic with code set loads at every boundary
    for (int set_index = 0; set_index < 3; set_index++) begin
      versions[set_index] = new_version(set_index, random_range(28, 36));
      write_set(set_index, versions[set_index]);
    end
    write_cal_band(0);
    write_cal_band(1);
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 120);
    write(SHIFT, 9);
    write(HYSTERESIS, 1023);
    write(SET_VALID, 7);
    write(FLAGS, 32'hFF);
    for (int index = 0; index < 7; index++)
      write(COUNTER_BASE + 16'(4 * index), 0);
    set_ctrl(1, 1, 0, 2);
    wait_frame(1);
    for (int frame = 0; frame < 5; frame++) begin
      write(FORCE, 32'(256 | (frame % 2 == 0 ? 1 : 2)));
      frames_seen = frame_no;
      while (frame_no == frames_seen)
        host_traffic_step();
    end
    set_ctrl(0, 1, 0, 2);
    wait_quiet();
    check_counters();
    check_scores();
    // accesses that reached the core in the 100 cycles of loads before a frame start
    foreach (table_access_cycle[access])
      foreach (frame_strobes[frame])
        if (frame_strobes[frame] > table_access_cycle[access] && frame_strobes[frame] - table_access_cycle[access] <= 100)
          table_in_loads++;
    if (table_collisions < 20 || table_in_loads < 8)
      fail($sformatf("bench: only %0d table accesses near a frame start, %0d inside its loads", table_collisions,
                     table_in_loads));
    $display("host: %0d table accesses near frame starts, %0d inside the loads, longest %0d hclk wait cycles",
             table_collisions, table_in_loads, table_waits_max);
  endtask

  function automatic int counter_events_since(longint from);
    int first;
    int events;
    first = counter_entries[C_UNMARKED] > HISTORY ? counter_entries[C_UNMARKED] - HISTORY : 0;
    events = 0;
    for (int entry = first; entry < counter_entries[C_UNMARKED]; entry++)
      if (counter_time[C_UNMARKED][entry % HISTORY] > from)
        events++;
    return events;
  endfunction

  int cut_writes_performed = 0;
  int cut_writes_dropped = 0;
  int cut_answers[3] = '{0, 0, 0};

  // one host transfer as the target of a reset
  int target_kind = 0;
  logic [15:0] target_address = '0;
  logic [31:0] target_old = '0;
  logic [31:0] target_new = '0;
  bit target_write = 1'b0;

  task automatic pick_target(int kind);
    int word;
    target_kind = kind;
    case (kind)
      0, 1: begin
        word = 2001;
        target_address = CAL_BASE + 16'(8 * word + 4 * kind);
        target_old = cal_now[word][32 * kind +: 32];
        target_write = 1'b1;
      end
      2: begin
        target_address = CODE_BASE + 16'(4 * (128 * 5 + 71));
        target_old = {16'h0, code_mirror[128 * 5 + 71]};
        target_write = 1'b1;
      end
      3: begin
        target_address = CAL_BASE + 16'(8 * 2000);
        target_write = 1'b0;
      end
      4: begin
        target_address = CODE_BASE + 16'(4 * (128 * 5 + 70));
        target_write = 1'b0;
      end
      5: begin
        target_address = HYSTERESIS;
        target_old = 32'(cfg_hysteresis);
        target_write = 1'b1;
      end
      default: begin
        target_address = STATUS;
        target_write = 1'b0;
      end
    endcase
    target_new = target_address >= CODE_BASE && target_address < CAL_BASE ? {16'h0, 16'($urandom)} :
                 target_address == HYSTERESIS ? 32'(random_range(1, 1023)) : $urandom;
    if (target_write && target_new == target_old)
      target_new = ~target_old & (target_address == HYSTERESIS ? 32'h3FF : target_address < CAL_BASE ? 32'hFFFF :
                                  32'hFFFF_FFFF);
  endtask

  task automatic write_sentinels();
    for (int word = 1999; word <= 2003; word++)
      write_cal_word(word, random_cal_word());
    for (int word = 69; word <= 73; word++)
      write(CODE_BASE + 16'(4 * (128 * 5 + word)), {16'h0, 16'($urandom)});
  endtask

  task automatic check_sentinels();
    for (int word = 1999; word <= 2003; word++) begin
      check(CAL_BASE + 16'(8 * word));
      check(CAL_BASE + 16'(8 * word + 4));
    end
    for (int word = 69; word <= 73; word++)
      check(CODE_BASE + 16'(4 * (128 * 5 + word)));
  endtask

  // the target holds the old or the new value, never changes later, and the mirror follows it; after a core reset
  // a write answered ERROR was never performed
  task automatic settle_target(int resp, bit registers_cleared, bit core_reset);
    logic [31:0] value;
    logic [31:0] later;
    if (!target_write || (registers_cleared && target_address == HYSTERESIS))
      return;
    read(target_address, value);
    if (value !== target_old && value !== target_new)
      fail($sformatf("write of %h to %h cut by a reset left %h (old %h)", target_new, target_address, value, target_old));
    if (resp == OKAY && value !== target_new)
      fail($sformatf("write to %h answered OKAY but was not performed", target_address));
    if (resp != OKAY) begin
      if (value === target_new) begin
        cut_writes_performed++;
        if (core_reset)
          fail($sformatf("write of %h to %h cut by a reset answered ERROR but was performed", target_new, target_address));
      end else begin
        cut_writes_dropped++;
      end
    end
    wait_core(150);
    read(target_address, later);
    if (later !== value)
      fail($sformatf("write to %h cut by a reset was performed later", target_address));
    mirror_write(target_address, value);
  endtask

  task automatic start_frames(int bands);
    write(CHIP_PERIOD, FULL_CHIP);
    write(FRAME_GAP, 80);
    write(SHIFT, 9);
    write(SET_VALID, 1);
    set_ctrl(1, 0, 0, bands);
  endtask

  // the kernel of a forced set, then a core reset and a frame of a set that is not valid
  task automatic reset_core_kernel();
    int decoded;
    int checked;
    int frames;
    for (int set_index = 1; set_index < 8; set_index++)
      write_set(set_index, new_version(set_index, -1));
    write(CHIP_PERIOD, 60);
    write(SHIFT, 15);
    write(SET_VALID, 8'hFF);
    write(FORCE, 32'h102);
    set_ctrl(1, 0, 0, 1);
    wait_frame(2);
    bench_expect(active_set == 2 && loaded_version == current_version[2], "set 2 forced and loaded");
    set_ctrl(0, 0, 0, 1);
    wait_quiet();
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    wait_host_ready();
    check_reset_values();

    // with every copy cleared, each pixel is the correction of d = 0
    write(CHIP_PERIOD, 60);
    write(SHIFT, 15);
    write(SET_VALID, 0);
    set_ctrl(0, 0, 0, 1);
    decoded = bands_decoded;
    checked = pixels_checked;
    frames = frame_no;

    // nothing to load, so the frame can start before the OKAY of the RUN write
    set_ctrl(1, 0, 0, 1);
    if (frame_no == frames)
      wait_frame(1);
    set_ctrl(0, 0, 0, 1);
    wait_quiet();
    check_status(0, 0, 0, 0);
    check_counters();
    bench_expect(bands_decoded == decoded + 1 && pixels_checked == checked + BAND_PIXELS &&
                 loaded_version == cleared_version(), "one band with the cleared kernel");
  endtask

  // core_rst_n low for 80 ns, from the given time after the next address phase
  task automatic pulse_core_reset(real delay);
    int phases;
    phases = address_phases;
    wait (address_phases != phases);
    #(delay);
    core_rst_n = 1'b0;
    #80;
    core_rst_n = 1'b1;
  endtask

  // a core reset swept across a calibration write with the sequencer stopped, so the write takes the macro port in
  // the first free cycle: OKAY means the word was written, ERROR that it was left unchanged
  task automatic cal_write_core_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    int resp;
    int word;
    int half;
    int answers[3] = '{0, 0, 0};
    for (int step = 0; step < 40; step++) begin
      word = 973 + 1024 * (step % 3);
      half = (step / 3) % 2;
      address = CAL_BASE + 16'(8 * word + 4 * half);
      // a known word first, since the bench writes no calibration data to these words before
      old_value = $urandom;
      write(address, old_value);
      new_value = $urandom;
      if (new_value == old_value)
        new_value = ~old_value;
      fork
        transfer(address, 1'b1, 3'd2, new_value, 1'b1, value, resp);
        pulse_core_reset(5.0 * step);
      join
      answers[resp]++;
      wait_host_ready();
      read(address, value);
      if (resp == OKAY && value !== new_value)
        fail($sformatf("calibration write of %h to %h answered OKAY, core_rst_n asserted %0.1f ns after its address phase, left %h",
                       new_value, address, 5.0 * step, value));
      if (resp != OKAY && value !== old_value)
        fail($sformatf("calibration write of %h to %h answered %0d, core_rst_n asserted %0.1f ns after its address phase, left %h (old %h)",
                       new_value, address, resp, 5.0 * step, value, old_value));
      mirror_write(address, value);
    end
    bench_expect(answers[OKAY] > 0 && answers[ERROR] > 0, "core resets before and after the calibration write");
    check_reset_values();
    $display("reset_core: calibration writes swept by a core reset ended OKAY %0d, ERROR %0d", answers[OKAY], answers[ERROR]);
  endtask

  task automatic test_reset_core();
    real delays[12] = '{0.0, 6.0, 13.0, 21.0, 30.0, 40.0, 52.0, 66.0, 82.0, 100.0, 125.0, 160.0};
    logic [31:0] value;
    int resp;
    int first_resp;
    int attempts;
    int version;
    realtime asserted;
    realtime transfer_end;
    logic [31:0] target_value;
    bit strict;
    int first_cycle_checks = 0;
    afe_latency = 8;
    afe_jitter = 8;
    power_on();
    version = new_version(0, -1);
    write_set(0, version);
    write_cal_band(0);
    write_cal_band(1);
    write_sentinels();
    for (int step = 0; step < 12; step++) begin
      start_frames(2);
      wait_pixels(random_range(10, 900));
      pick_target(step % 7);
      transfer_end = 0;
      fork
        begin
          transfer(target_address, target_write, 3'd2, target_new, 1'b1, target_value, resp);
          transfer_end = $realtime;
        end
        begin
          int phases;
          phases = address_phases;
          wait (address_phases != phases);
          #(delays[step]);
          core_rst_n = 1'b0;
          asserted = $realtime;
          #80;
          core_rst_n = 1'b1;
          strict = transfer_end != 0;
          while (transfer_end == 0)
            #1;
          transfer(CTRL, 1'b0, 3'd2, 32'h0, 1'b0, value, first_resp);
        end
      join
      // with the bus free at the release, the access lies in the first hclk cycle after it
      if (strict)
        first_cycle_checks++;
      if ((strict && first_resp != ERROR) || first_resp == ABORTED || (first_resp == OKAY && value !== 32'hC0))
        fail($sformatf("the first transfer after a core reset answered %0d with %h", first_resp, value));
      if (resp == OKAY && transfer_end > asserted + 5 * 2 * host_half_ns)
        fail("a transfer in flight at a core reset ended OKAY long after the reset");
      if (resp == OKAY && !target_write && target_address >= CODE_BASE)
        judge_read(target_address, target_value, 0, core_cycle);
      cut_answers[resp]++;
      attempts = 0;
      do begin
        transfer(CTRL, 1'b0, 3'd2, 32'h0, 1'b1, value, first_resp);
        attempts++;
        if (attempts > 12)
          fail("the host port answers ERROR long after a core reset");
      end while (first_resp != OKAY);
      if (value != 32'hC0)
        fail($sformatf("CTRL reads %h after core reset", value));
      check_reset_values();
      settle_target(resp, 1'b1, 1'b1);
      check_sentinels();
    end

    // resets with the bus idle, each followed by an access in the first hclk cycle
    for (int step = 0; step < 3; step++) begin
      start_frames(2);
      wait_pixels(random_range(10, 900));
      #(random_range(0, 19));
      core_rst_n = 1'b0;
      #80;
      core_rst_n = 1'b1;
      transfer(CTRL, 1'b0, 3'd2, 32'h0, 1'b0, value, first_resp);
      if (first_resp != ERROR)
        fail("the first transfer after a core reset was not answered ERROR");
      first_cycle_checks++;
      wait_host_ready();
      check_reset_values();
    end

    // transfers while the core is held in reset
    pick_target(0);
    core_rst_n = 1'b0;
    #150;
    write_expect(target_address, target_new, ERROR);
    transfer(SHIFT, 1'b0, 3'd2, 32'h0, 1'b1, value, resp);
    if (resp != ERROR)
      fail("a read while the core is in reset was not answered ERROR");
    write_expect(SHIFT, 3, ERROR);
    #100;
    core_rst_n = 1'b1;
    wait_host_ready();
    check_sentinels();

    // memories kept their contents: the frames decode without a reload
    start_frames(2);
    wait_frame(2);
    set_ctrl(0, 0, 0, 2);
    wait_quiet();
    check_counters();
    if (counter[C_BAND] != 4)
      fail("bench: reset_core final frames");
    cal_write_core_reset();
    reset_core_kernel();
    $display("reset_core: transfers cut by the reset ended OKAY %0d, ERROR %0d; cut writes performed %0d, not performed %0d",
             cut_answers[OKAY], cut_answers[ERROR], cut_writes_performed, cut_writes_dropped);
    $display("reset_core: %0d accesses in the first hclk cycle after a reset answered ERROR", first_cycle_checks);
  endtask

  task automatic test_reset_host();
    real delays[8] = '{0.0, 9.0, 19.0, 31.0, 47.0, 63.0, 85.0, 110.0};
    logic [31:0] value;
    logic [31:0] expected;
    int resp;
    int first_resp;
    int version;
    int frames;
    logic [31:0] target_value;
    afe_latency = 4;
    afe_jitter = 8;
    power_on();
    version = new_version(0, -1);
    write_set(0, version);
    write_cal_band(0);
    write_cal_band(1);
    write_sentinels();
    write(HYSTERESIS, 77);
    start_frames(2);
    frames = frame_no;
    for (int step = 0; step < 24; step++) begin
      if (step % 8 == 7) begin
        // a table write that waits behind the monitor fetch at a frame start
        int frames_seen;
        frames_seen = frame_no;
        while (frame_no == frames_seen)
          @(negedge core_clk);
        pick_target(2);
      end else begin
        wait_pixels(random_range(10, 900));
        pick_target(step % 7);
      end
      fork
        transfer(target_address, target_write, 3'd2, target_new, 1'b1, target_value, resp);
        begin
          int phases;
          phases = address_phases;
          wait (address_phases != phases);
          #(delays[step % 8]);
          host_resets++;
          hresetn = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          #0.1;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("the slave is not idle at once in hresetn");
          #80;
          @(posedge hclk);
          hresetn <= 1'b1;
          #0.01;
          // the address phase lies in the first cycle after the release
          transfer(CODE_BASE + 16'(4 * (128 * 5 + 72)), 1'b0, 3'd2, 32'h0, 1'b0, value, first_resp);
        end
      join
      if (first_resp != OKAY || value !== {16'h0, code_mirror[128 * 5 + 72]})
        fail($sformatf("first transfer after hresetn answered %0d with %h, expected OKAY with %h", first_resp, value,
                       code_mirror[128 * 5 + 72]));
      if (resp == ERROR)
        fail("a transfer cut by hresetn was answered ERROR");
      cut_answers[resp]++;
      settle_target(resp, 1'b0, 1'b0);
      check_sentinels();
      for (int index = 0; index < 7; index++)
        check(16'(4 * index));
      check(STATUS);
    end
    bench_expect(frame_no > frames + 2, "frames run on during the host resets");
    set_ctrl(0, 0, 0, 2);
    wait_quiet();
    check_counters();
    $display("reset_host: transfers completed before the reset %0d, cut %0d; cut writes performed %0d, not performed %0d",
             cut_answers[OKAY], cut_answers[ABORTED], cut_writes_performed, cut_writes_dropped);
  endtask

  task automatic random_host_step();
    int word;
    case (random_range(0, 4))
      0: write(HYSTERESIS, random_range(0, 1023));
      1: write(CODE_BASE + 16'(4 * (128 * random_range(1, 7) + random_range(68, 127))), $urandom);
      2: write(CAL_BASE + 16'(8 * random_range(1024, 3071) + 4 * random_range(0, 1)), $urandom);
      3: check(COUNTER_BASE + 16'(4 * random_range(0, 6)));
      default: begin
        word = random_range(0, 255);
        check(CAL_BASE + 16'(8 * word));
      end
    endcase
  endtask

  // a write held for link ready after hresetn, and a core reset 0 to 18.75 ns after its address phase
  task automatic held_write_core_reset();
    logic [31:0] value;
    int resp;
    for (int step = 0; step < 16; step++) begin
      @(negedge hclk);
      host_resets++;
      hresetn = 1'b0;
      #80;

      // released just after a rising edge, as by a register, so the port first sees it at the next edge, which
      // is the address phase
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      fork
        transfer(SHIFT, 1'b1, 3'd2, 32'hC, 1'b0, value, resp);
        pulse_core_reset(1.25 * step);
      join
      if (resp != ERROR)
        fail($sformatf("write of C to SHIFT held after hresetn, core_rst_n asserted %0.2f ns after its address phase: %s",
                       1.25 * step, resp == OKAY ? "answered OKAY, expected ERROR" : "aborted, expected ERROR"));
      wait_host_ready();
      read(SHIFT, value);
      if (value !== 32'h0)
        fail($sformatf("SHIFT reads %h after a write to it was cut by a core reset, %0.2f ns after its address phase",
                       value, 1.25 * step));
    end
    check_reset_values();
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    int resp;
    int version;
    int listen;
    int frames;
    longint deadline;
    int first_answers[3] = '{0, 0, 0};
    afe_latency = random_range(2, 30);
    afe_jitter = random_range(0, 8);
    power_on();
    version = new_version(0, -1);
    write_set(0, version);
    write_cal_band(0);
    listen = random_range(0, 1);
    write(CHIP_PERIOD, random_range(FULL_CHIP, FULL_CHIP + 40));
    write(FRAME_GAP, random_range(80, 200));
    write(SHIFT, random_range(6, 10));
    write(SET_VALID, 1);
    set_ctrl(1, listen, 0, 1);
    for (int round = 0; round < 2; round++) begin
      deadline = core_cycle + random_range(3000, 9000);
      while (core_cycle < deadline)
        random_host_step();
      #(random_range(0, 19));
      core_rst_n = 1'b0;
      host_resets++;
      hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      #80;
      core_rst_n = 1'b1;
      @(posedge hclk);
      hresetn <= 1'b1;
      #0.01;
      // ERROR while the port has not seen core ready, else OKAY with the reset value
      transfer(CTRL, 1'b0, 3'd2, 32'h0, 1'b0, value, resp);
      if (resp == ABORTED || (resp == OKAY && value !== 32'hC0))
        fail($sformatf("first transfer after both resets answered %0d with %h", resp, value));
      first_answers[resp]++;
      wait_host_ready();
      check_reset_values();

      // full reload and a checked frame
      version = new_version(0, -1);
      write_set(0, version);
      write_cal_band(0);
      write(CHIP_PERIOD, random_range(FULL_CHIP, FULL_CHIP + 40));
      write(FRAME_GAP, random_range(80, 200));
      write(SHIFT, random_range(6, 10));
      write(SET_VALID, 1);
      frames = bands_decoded;
      listen = random_range(0, 1);
      set_ctrl(1, listen, 0, 1);
      wait_frame(2);
      deadline = core_cycle + frame_estimate();
      while (counter[C_BAND] == 0) begin
        @(negedge core_clk);
        if (core_cycle > deadline)
          fail("no band decoded after both resets");
      end
    end
    set_ctrl(0, listen, 0, 1);
    wait_quiet();
    check_counters();
    held_write_core_reset();
    $display("reset_both: first transfers after release answered OKAY %0d, ERROR %0d", first_answers[OKAY],
             first_answers[ERROR]);
  endtask

  initial begin
    int limit_us;
    limit_us = WATCHDOG_US;
    #(WATCHDOG_US * 1000.0);
    if (test_name == "holdoff") begin
      limit_us = HOLDOFF_WATCHDOG_US;
      #((HOLDOFF_WATCHDOG_US - WATCHDOG_US) * 1000.0);
    end
    fail($sformatf("watchdog: the run took more than %0d us", limit_us));
  end

  initial begin
    real period;
    int seed;
    if ($value$plusargs("period_ns=%f", period))
      core_half_ns = period / 2.0;
    host_half_ns = core_half_ns * 2.013;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 1024; index++)
      code_known[index] = 1'b0;
    for (int index = 0; index < 3072; index++) begin
      cal_known[index] = 2'b00;
      cal_until[index] = 0;
    end
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "golden": test_golden();
      "hop": test_hop();
      "holdoff": test_holdoff();
      "park_clip": test_park_clip();
      "malformed": test_malformed();
      "host": test_host();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d bands and %0d pixels checked, %0d frames, largest latency at an idle decoder %0d cycles", test_name,
             bands_decoded, pixels_checked, frame_no, max_latency);
    $display("%s: frame starts came at most %0d cycles after CHIP_PERIOD + FRAME_GAP", test_name, boundary_delay_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
