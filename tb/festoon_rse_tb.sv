// ============================================================================
// festoon_rse_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module festoon_rse_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real W_PERIOD_NS    = 8.138;
  localparam real N_PERIOD_NS    = 9.765;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS   = 66.0;
  localparam real WATCHDOG_NS    = 40_000_000.0;

  localparam int SETUP_LIMIT  = 4096;
  localparam int SAMPLE_LIMIT = 1 << 19;
  localparam int STREAM_LIMIT = 1 << 20;
  localparam int CAND_LIMIT   = 1 << 15;
  localparam int RETUNE_LIMIT = 1 << 13;
  localparam int BAND_WORDS   = 32;
  localparam int RETUNE_MAX_CYCLES = 6;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CTRL        = 12'h010;
  localparam logic [11:0] ADDR_MODE        = 12'h014;
  localparam logic [11:0] ADDR_SCAN_CFG    = 12'h018;
  localparam logic [11:0] ADDR_STATUS      = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED     = 12'h020;
  localparam logic [11:0] ADDR_SHORT       = 12'h024;
  localparam logic [11:0] ADDR_BAND_COUNT  = 12'h028;
  localparam logic [11:0] ADDR_SORT_CYCLES = 12'h02C;
  localparam logic [11:0] ADDR_GAIN        = 12'h200;
  localparam logic [11:0] ADDR_COEF        = 12'h400;
  localparam logic [11:0] ADDR_LIST        = 12'h800;

  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_STOP       = 32'h2;
  localparam logic [31:0] CTRL_CONTINUOUS = 32'h4;
  localparam logic [31:0] CTRL_MEM_LOADED = 32'h8;

  localparam logic [31:0] STATUS_BUSY           = 32'h001;
  localparam logic [31:0] STATUS_IDLE           = 32'h002;
  localparam logic [31:0] STATUS_ACTIVE_MODE    = 32'h004;
  localparam logic [31:0] STATUS_SWITCH_PENDING = 32'h008;
  localparam logic [31:0] STATUS_MEM_LOADED     = 32'h010;
  localparam logic [31:0] STATUS_START_ERROR    = 32'h100;

  localparam logic [31:0] IRQ_LIST_READY    = 32'h01;
  localparam logic [31:0] IRQ_BAND_DROPPED  = 32'h02;
  localparam logic [31:0] IRQ_DWELL_SHORT   = 32'h04;
  localparam logic [31:0] IRQ_SCAN_DONE     = 32'h08;
  localparam logic [31:0] IRQ_MODE_SWITCHED = 32'h10;
  localparam logic [31:0] IRQ_ALL           = 32'h1F;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk_w = 1'b0;
  logic        clk_n = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  logic [27:0] dfe_sample = '0;
  logic        dfe_valid = 1'b0;
  logic [5:0]  dfe_gain = '0;
  logic        dfe_settle = 1'b0;

  wire  [39:0] rt_data;
  wire         rt_valid;
  logic        rt_ready = 1'b1;

  wire  [63:0] cand_tdata;
  wire         cand_tvalid;
  wire         cand_tlast;
  logic        cand_tready = 1'b1;

  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  wire         cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  wire         cfg_wready;
  wire  [1:0]  cfg_bresp;
  wire         cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  wire         cfg_arready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_rvalid;
  logic        cfg_rready = 1'b1;
  wire         cfg_irq;

  festoon_rse dut (.*);

  // --------------------------------------------------------------------------
  // Plusargs, random numbers, verdict
  // --------------------------------------------------------------------------

  string test_name = "";
  string case_root = "tests/cases";
  string phase = "start";
  int    error_count = 0;
  string first_error = "";

  int unsigned random_state = 32'h2545_f491;

  function automatic real plusarg_period();
    real value;
    if ($value$plusargs("period_ns=%f", value) && value > 0.0)
      return value;
    return W_PERIOD_NS;
  endfunction

  function automatic int unsigned plusarg_seed();
    int unsigned value;
    if ($value$plusargs("seed=%d", value))
      return value;
    return 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s), first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%s (%0.3f ns, %s)", message, $realtime, phase);
    $display("ERROR %0.3f ns [%s] %s", $realtime, phase, message);
    if (error_count >= 10)
      finish_bench();
  endfunction

  function automatic void set_phase(string name);
    phase = name;
    $display("PHASE %0.3f ns %s", $realtime, name);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_w_ns = W_PERIOD_NS;

  // clk_cfg toggles on every clk_w rising edge, as the chip's divider does.
  initial begin : clock_w_and_cfg
    period_w_ns = plusarg_period();
    forever begin
      #(period_w_ns / 2.0);
      clk_w = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_w_ns / 2.0);
      clk_w = 1'b0;
    end
  end

  initial begin : clock_n
    #(real'(plusarg_seed() * 7919 % 9765) / 1000.0);
    forever begin
      #(N_PERIOD_NS / 2.0);
      clk_n = ~clk_n;
    end
  end

  initial begin : clock_scan
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // The register port runs on scan_clk in test mode, as the block's own test mux selects.
  wire port_clk = test_mode ? scan_clk : clk_cfg;

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       case_name = "";
  logic [31:0] meta          [0:11];
  logic [43:0] setup_mem     [0:SETUP_LIMIT-1];
  logic [35:0] sample_mem    [0:SAMPLE_LIMIT-1];
  logic [63:0] cand_mem      [0:CAND_LIMIT-1];
  logic [39:0] rt_mem        [0:RETUNE_LIMIT-1];
  logic [31:0] hold_mem      [0:RETUNE_LIMIT-1];
  logic [31:0] dwell_end_mem [0:RETUNE_LIMIT-1];

  int setup_count = 0;
  int sample_words = 0;
  int stream_length = 0;
  int bands_expected = 0;
  int retunes_expected = 0;
  int dwells_expected = 0;
  int branch_offset = 0;
  int dropped_expected = 0;
  int short_expected = 0;
  int band_count_expected = 0;
  bit continuous = 1'b0;

  function automatic int count_lines(string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(line, handle) > 0)
      for (int position = 0; position < line.len(); position++)
        if (line[position] != " " && line[position] != "\n" && line[position] != "\r" && line[position] != "\t") begin
          lines++;
          break;
        end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit file_ready(string path, int expected_lines);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case file %s is missing", path));
      return 0;
    end
    if (expected_lines >= 0 && lines != expected_lines) begin
      fail($sformatf("case file %s has %0d words, meta.hex says %0d", path, lines, expected_lines));
      return 0;
    end
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder = {case_root, "/", name};
    set_phase($sformatf("load case %s", name));
    if (!file_ready({folder, "/meta.hex"}, 12))
      finish_bench();
    $readmemh({folder, "/meta.hex"}, meta);

    setup_count         = int'(meta[0]);
    sample_words        = int'(meta[1]);
    stream_length       = int'(meta[2]);
    bands_expected      = int'(meta[3]);
    retunes_expected    = int'(meta[4]);
    dwells_expected     = int'(meta[5]);
    branch_offset       = int'(meta[6]);
    dropped_expected    = int'(meta[7]);
    short_expected      = int'(meta[8]);
    band_count_expected = int'(meta[9]);
    continuous          = meta[10][0];

    if (setup_count > SETUP_LIMIT || sample_words > SAMPLE_LIMIT || sample_words == 0 ||
        stream_length > STREAM_LIMIT || bands_expected * BAND_WORDS > CAND_LIMIT ||
        retunes_expected > RETUNE_LIMIT || dwells_expected > RETUNE_LIMIT || branch_offset > 63) begin
      fail($sformatf("case %s exceeds the testbench limits", name));
      finish_bench();
    end

    if (!file_ready({folder, "/setup.hex"}, setup_count) ||
        !file_ready({folder, "/cand.hex"}, bands_expected * BAND_WORDS) ||
        !file_ready({folder, "/rt.hex"}, retunes_expected) ||
        !file_ready({folder, "/rt_hold.hex"}, retunes_expected) ||
        !file_ready({folder, "/dwell_end.hex"}, dwells_expected) ||
        !file_ready({folder, "/samples.hex"}, -1))
      finish_bench();

    if (setup_count > 0)
      $readmemh({folder, "/setup.hex"}, setup_mem, 0, setup_count - 1);
    $readmemh({folder, "/samples.hex"}, sample_mem, 0, sample_words - 1);
    if (bands_expected > 0)
      $readmemh({folder, "/cand.hex"}, cand_mem, 0, bands_expected * BAND_WORDS - 1);
    if (retunes_expected > 0) begin
      $readmemh({folder, "/rt.hex"}, rt_mem, 0, retunes_expected - 1);
      $readmemh({folder, "/rt_hold.hex"}, hold_mem, 0, retunes_expected - 1);
    end
    if (dwells_expected > 0)
      $readmemh({folder, "/dwell_end.hex"}, dwell_end_mem, 0, dwells_expected - 1);
    $display("CASE %s: %0d setup writes, %0d samples, %0d bands, %0d retunes, offset %0d",
             name, setup_count, stream_length, bands_expected, retunes_expected, branch_offset);
  endtask

  // --------------------------------------------------------------------------
  // Core-side state
  // --------------------------------------------------------------------------

  typedef enum int {STREAM_OFF, STREAM_FILLER, STREAM_CASE, STREAM_JUNK} stream_kind_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_HELD} ready_mode_t;

  bit           narrowband = 1'b0;
  int           core_cycle = 0;
  int           sample_spacing = 4;
  int           slot_count = 0;
  stream_kind_t stream_kind = STREAM_OFF;
  int           filler_offset = 0;
  int           samples_since_reset = 0;
  int           case_next = 0;
  int           case_sent = 0;
  int           case_total = 0;
  int           pending_case_index = -1;
  bit           stream_finished = 1'b0;
  bit           randomize_idle = 1'b0;
  int           sample_cycle [0:STREAM_LIMIT-1];

  bit           scan_armed = 1'b0;
  int           start_cycle = 0;
  bit           start_seen = 1'b0;
  int           rt_accepted = 0;
  bit           rt_waiting = 1'b0;
  int           rt_wait = 0;
  int           rt_latency_worst = 0;
  bit           rt_latency_exact = 1'b1;

  ready_mode_t  rt_mode = READY_HIGH;
  bit           rt_block = 1'b0;
  ready_mode_t  cand_mode = READY_HIGH;
  bit           cand_hold = 1'b0;

  int           list_depth = 16;
  logic [63:0]  list_words [0:63];
  int           list_length = 0;
  int           lists_received = 0;
  int           last_sequence = -1;
  bit           sequence_gaps = 1'b0;
  int           list_errors = 0;

  bit           reset_applied = 1'b0;
  int           core_reset_count = 0;
  int           core_reset_seen = 0;
  real          core_reset_time = 0.0;
  int           cfg_reset_count = 0;
  real          cfg_reset_time = 0.0;
  real          cfg_release_time = -1.0;

  logic         previous_rt_valid = 1'b0;
  logic         previous_rt_ready = 1'b0;
  logic [39:0]  previous_rt_data = '0;
  logic         previous_cand_tvalid = 1'b0;
  logic         previous_cand_tready = 1'b0;
  logic [63:0]  previous_cand_tdata = '0;
  logic         previous_cand_tlast = 1'b0;
  int           stray_reports = 0;

  bit           burst_level [0:3];
  int           burst_left  [0:3];
  int           burst_low_max [0:3];

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      burst_level[channel] = 1'b1;
      burst_left[channel] = 0;
      burst_low_max[channel] = 8;
    end
  end

  // ready burst patterns
  function automatic bit burst_step(int channel);
    if (burst_left[channel] == 0) begin
      burst_level[channel] = next_random() % 3 != 0;
      burst_left[channel] = burst_level[channel] ? random_range(1, 12) : random_range(1, burst_low_max[channel]);
    end
    burst_left[channel]--;
    return burst_level[channel];
  endfunction

  function automatic void stray(string message);
    if (stray_reports < 3)
      fail(message);
    stray_reports++;
  endfunction

  // --------------------------------------------------------------------------
  // Retune scoreboard
  // --------------------------------------------------------------------------

  function automatic void retune_rise();
    int index;
    int last_sample;
    int latency;
    index = rt_accepted;
    if (index >= retunes_expected) begin
      fail($sformatf("retune %0d issued, the case has %0d", index, retunes_expected));
      return;
    end
    if (index == 0) begin
      if (start_seen && core_cycle - start_cycle > RETUNE_MAX_CYCLES)
        fail($sformatf("first retune rose %0d cycles after the START response", core_cycle - start_cycle));
      return;
    end
    if (index - 1 >= dwells_expected)
      return;
    last_sample = int'(dwell_end_mem[index - 1]);
    if (last_sample >= case_sent) begin
      fail($sformatf("retune %0d rose before sample %0d, the last of dwell %0d (sent %0d)",
                     index, last_sample, index - 1, case_sent));
      return;
    end
    latency = core_cycle - sample_cycle[last_sample];
    latency_bound: assert (latency >= 1 && latency <= RETUNE_MAX_CYCLES)
      else fail($sformatf("retune %0d rose %0d cycles after the last sample of dwell %0d", index, latency, index - 1));
  endfunction

  function automatic void retune_accept();
    int index;
    index = rt_accepted;
    rt_accepted++;
    if (index >= retunes_expected)
      return;
    if (rt_data !== rt_mem[index])
      fail($sformatf("retune %0d: rt_data %010h, expected %010h", index, rt_data, rt_mem[index]));
    if (index > 0 && index - 1 < dwells_expected) begin
      if (core_cycle - sample_cycle[int'(dwell_end_mem[index - 1])] > rt_latency_worst)
        rt_latency_worst = core_cycle - sample_cycle[int'(dwell_end_mem[index - 1])];
      if (hold_mem[index] != 0 || rt_mode != READY_HIGH)
        rt_latency_exact = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Candidate scoreboard
  // --------------------------------------------------------------------------

  function automatic void list_fail(string message);
    list_errors++;
    fail(message);
  endfunction

  function automatic string field_difference(logic [63:0] seen, logic [63:0] expected);
    string text;
    text = "";
    if (seen[23:0] != expected[23:0])
      text = {text, $sformatf(" power %0d/%0d", seen[23:0], expected[23:0])};
    if (seen[31:24] != expected[31:24])
      text = {text, $sformatf(" count-1 %0d/%0d", seen[31:24], expected[31:24])};
    if (seen[40:32] != expected[40:32])
      text = {text, $sformatf(" point %0d/%0d", seen[40:32], expected[40:32])};
    if (seen[41] != expected[41])
      text = {text, $sformatf(" short %b/%b", seen[41], expected[41])};
    if (seen[42] != expected[42])
      text = {text, $sformatf(" empty %b/%b", seen[42], expected[42])};
    if (seen[47:43] != expected[47:43])
      text = {text, $sformatf(" group %0d/%0d", seen[47:43], expected[47:43])};
    if (seen[63:48] != expected[63:48])
      text = {text, $sformatf(" band %0d/%0d", seen[63:48], expected[63:48])};
    return {"seen/expected:", text};
  endfunction

  function automatic void check_list();
    logic [63:0] head;
    logic [63:0] expected;
    int          band;
    bit          empty;
    int          mismatches;
    head = list_words[0];
    band = int'(head[63:48]);
    empty = head[42];

    if (empty && (list_length != 1 || head[41:0] != '0))
      list_fail($sformatf("empty list %0d: %0d words, first %016h", band, list_length, head));
    if (!empty && list_length != list_depth)
      list_fail($sformatf("list %0d has %0d words, SORT_DEPTH is %0d", band, list_length, list_depth));
    for (int word = 1; word < list_length; word++)
      if (list_words[word][63:43] != head[63:43] || list_words[word][42])
        list_fail($sformatf("list %0d word %0d: %016h does not match its head %016h",
                            band, word, list_words[word], head));

    if (band <= last_sequence)
      list_fail($sformatf("list band %0d follows %0d", band, last_sequence));
    else if (!sequence_gaps && band != last_sequence + 1)
      list_fail($sformatf("list band %0d follows %0d with no band dropped", band, last_sequence));

    if (lists_received >= bands_expected) begin
      list_fail($sformatf("list %0d (band %0d) arrived, the case has %0d lists", lists_received, band,
                          bands_expected));
    end else begin
      mismatches = 0;
      for (int word = 0; word < list_length && word < BAND_WORDS; word++) begin
        expected = cand_mem[lists_received * BAND_WORDS + word];
        if (list_words[word] !== expected) begin
          if (mismatches < 4)
            list_fail($sformatf("list %0d (band %0d) word %0d: %016h, expected %016h (%s)",
                                lists_received, band, word, list_words[word], expected,
                                field_difference(list_words[word], expected)));
          mismatches++;
        end
      end
      if (mismatches >= 4)
        $display("NOTE list %0d has %0d mismatching words", lists_received, mismatches);
      if (empty != cand_mem[lists_received * BAND_WORDS][42])
        list_fail($sformatf("list %0d (band %0d) empty %b, expected %b", lists_received, band, empty,
                            cand_mem[lists_received * BAND_WORDS][42]));
    end

    last_sequence = band;
    lists_received++;
    list_length = 0;
  endfunction

  function automatic void candidate_word(logic [63:0] word, logic last);
    if (list_length >= 64) begin
      list_fail("candidate list runs past 64 words without cand_tlast");
      list_length = 0;
      return;
    end
    list_words[list_length] = word;
    list_length++;
    if (list_length == list_depth + 1)
      list_fail($sformatf("cand_tlast missing after %0d words", list_depth));
    if (last)
      check_list();
  endfunction

  // --------------------------------------------------------------------------
  // Core-side clock edges
  // --------------------------------------------------------------------------

  function automatic void observe_core_edge();
    if (!reset_applied)
      return;
    if (!rst_core_n) begin
      if ($realtime - core_reset_time > 0.5) begin
        quiet_in_core_reset: assert (!rt_valid && !cand_tvalid)
          else fail("rt_valid or cand_tvalid high during the core reset");
      end
      previous_rt_valid = 1'b0;
      previous_cand_tvalid = 1'b0;
      return;
    end

    if (core_reset_seen == core_reset_count) begin
      if (previous_rt_valid && !previous_rt_ready) begin
        rt_held: assert (rt_valid && rt_data == previous_rt_data)
          else fail($sformatf("retune changed before acceptance: valid %b data %010h, was %010h",
                              rt_valid, rt_data, previous_rt_data));
      end
      if (previous_cand_tvalid && !previous_cand_tready) begin
        cand_held: assert (cand_tvalid && cand_tdata == previous_cand_tdata && cand_tlast == previous_cand_tlast)
          else fail($sformatf("candidate word changed before acceptance: valid %b data %016h, was %016h",
                              cand_tvalid, cand_tdata, previous_cand_tdata));
      end
    end
    core_reset_seen = core_reset_count;

    if (dfe_valid) begin
      samples_since_reset++;
      if (pending_case_index >= 0) begin
        sample_cycle[pending_case_index] = core_cycle;
        case_sent = pending_case_index + 1;
        if (case_sent == case_total)
          stream_finished = 1'b1;
      end
    end

    if (rt_valid) begin
      if (!scan_armed) begin
        stray($sformatf("rt_valid outside a scan, rt_data %010h", rt_data));
      end else begin
        if (!rt_waiting) begin
          rt_waiting = 1'b1;
          rt_wait = 0;
          retune_rise();
        end else begin
          rt_wait++;
        end
        if (rt_ready) begin
          retune_accept();
          rt_waiting = 1'b0;
        end
      end
    end

    if (cand_tvalid && cand_tready) begin
      if (!scan_armed)
        stray($sformatf("candidate word outside a scan: %016h", cand_tdata));
      else
        candidate_word(cand_tdata, cand_tlast);
    end

    previous_rt_valid = rt_valid;
    previous_rt_ready = rt_ready;
    previous_rt_data = rt_data;
    previous_cand_tvalid = cand_tvalid;
    previous_cand_tready = cand_tready;
    previous_cand_tdata = cand_tdata;
    previous_cand_tlast = cand_tlast;
  endfunction

  function automatic bit retune_ready_next();
    bit allowed;
    bit random_level;
    int first;
    int hold;
    allowed = 1'b1;
    if (scan_armed && !stream_finished && rt_accepted < retunes_expected) begin
      hold = int'(hold_mem[rt_accepted]);
      first = rt_accepted == 0 ? 0 : int'(dwell_end_mem[rt_accepted - 1]) + 1;
      if (hold != 0 && case_sent - first < hold)
        allowed = 1'b0;
    end
    if (rt_block)
      allowed = 1'b0;
    if (rt_mode == READY_RANDOM) begin
      random_level = burst_step(0);
      // The first retune meets the first frame end early, so it is never delayed.
      if (scan_armed && rt_accepted == 0)
        random_level = 1'b1;
      if (rt_waiting && rt_wait >= 12)
        random_level = 1'b1;
      allowed = allowed && random_level;
    end
    return allowed;
  endfunction

  function automatic bit candidate_ready_next();
    case (cand_mode)
      READY_RANDOM: return burst_step(1);
      READY_HELD:   return !cand_hold;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void present_sample(logic [35:0] word);
    dfe_valid = 1'b1;
    dfe_sample = word[27:0];
    dfe_gain = word[33:28];
    dfe_settle = word[34];
    slot_count = 0;
  endfunction

  function automatic void drive_core_inputs();
    rt_ready = retune_ready_next();
    cand_tready = candidate_ready_next();

    dfe_valid = 1'b0;
    pending_case_index = -1;
    slot_count++;
    if (slot_count >= sample_spacing) begin
      case (stream_kind)
        STREAM_FILLER: begin
          if (samples_since_reset % 64 == filler_offset)
            stream_kind = STREAM_OFF;
          else
            present_sample({2'b01, 6'd0, 28'd0});
        end
        STREAM_CASE: begin
          if (case_next < case_total) begin
            present_sample(sample_mem[case_next % sample_words]);
            pending_case_index = case_next;
            case_next++;
          end else begin
            stream_kind = STREAM_OFF;
          end
        end
        STREAM_JUNK: begin
          present_sample({1'b0, next_random() % 2 == 0, 6'(next_random()), 28'(next_random())});
        end
        default: ;
      endcase
    end

    if (!dfe_valid && randomize_idle) begin
      dfe_sample = 28'(next_random());
      dfe_gain = 6'(next_random());
      dfe_settle = next_random() % 2 == 0;
    end
  endfunction

  always begin : core_side
    if (narrowband)
      @(posedge clk_n);
    else
      @(posedge clk_w);
    core_cycle++;
    observe_core_edge();
    if (narrowband)
      @(negedge clk_n);
    else
      @(negedge clk_w);
    drive_core_inputs();
  end

  task automatic core_cycles(int count);
    repeat (count) begin
      if (narrowband)
        @(posedge clk_n);
      else
        @(posedge clk_w);
    end
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge port_clk);
  endtask

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------

  always @(posedge clk_n) begin
    if (reset_applied && !rst_core_n && $realtime - core_reset_time > 0.5) begin
      quiet_in_core_reset_n: assert (!rt_valid && !cand_tvalid)
        else fail("rt_valid or cand_tvalid high during the core reset (clk_n edge)");
    end
  end

  int cfg_edges_since_release = 2;

  always @(posedge port_clk) begin
    if (reset_applied && !rst_cfg_n) begin
      cfg_edges_since_release = 0;
      if ($realtime - cfg_reset_time > 0.5) begin
        quiet_in_cfg_reset: assert (!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid && !cfg_irq)
          else fail("register port active during the configuration reset");
      end
    end else if (reset_applied && cfg_edges_since_release < 2) begin
      if ($realtime - cfg_release_time > 0.5) begin
        cfg_edges_since_release++;
        quiet_after_cfg_reset: assert (!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid && !cfg_irq)
          else fail("register port active within two cycles of the configuration reset");
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite interface rules
  // --------------------------------------------------------------------------

  int writes_open = 0;
  int reads_open = 0;
  int write_handshakes = 0;

  always @(posedge port_clk) begin
    if (!rst_cfg_n || !reset_applied) begin
      writes_open = 0;
      reads_open = 0;
    end else begin
      write_channels_paired: assert (cfg_awready == cfg_wready)
        else fail("cfg_awready and cfg_wready differ");
      write_ready_with_valid: assert (!cfg_awready || (cfg_awvalid && cfg_wvalid))
        else fail("cfg_awready without both write valids");
      response_owed: assert (!cfg_bvalid || writes_open > 0)
        else fail("cfg_bvalid with no write outstanding");
      data_owed: assert (!cfg_rvalid || reads_open > 0)
        else fail("cfg_rvalid with no read outstanding");
      if (cfg_awvalid && cfg_awready) begin
        writes_open++;
        write_handshakes++;
      end
      if (cfg_arvalid && cfg_arready)
        reads_open++;
      if (cfg_bvalid && cfg_bready)
        writes_open--;
      if (cfg_rvalid && cfg_rready)
        reads_open--;
    end
  end

  response_held: assert property (@(posedge port_clk) disable iff (!rst_cfg_n || !reset_applied)
                                  cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp))
    else fail("write response changed before cfg_bready");

  read_data_held: assert property (@(posedge port_clk) disable iff (!rst_cfg_n || !reset_applied)
                                   cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata) && $stable(cfg_rresp))
    else fail("read response changed before cfg_rready");

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  ready_mode_t axi_ready_mode = READY_HIGH;
  int          axi_timeout_cycles = 4000;

  function automatic logic response_ready(int channel);
    if (axi_ready_mode == READY_RANDOM)
      return burst_step(channel);
    return 1'b1;
  endfunction

  function automatic void idle_write_bus();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (randomize_idle) begin
      cfg_awaddr = 12'(next_random());
      cfg_wdata = next_random();
      cfg_wstrb = 4'(next_random());
    end
  endfunction

  function automatic void idle_read_bus();
    cfg_arvalid = 1'b0;
    if (randomize_idle)
      cfg_araddr = 12'(next_random());
  endfunction

  // One access at a time is served by the master process below, and the tasks
  // only post requests to it. A task that waits is inlined at every call when
  // compiled, so a long access task made the bench take half an hour to build.
  bit          master_request = 1'b0;
  bit          master_done = 1'b0;
  bit          master_do_write = 1'b0;
  bit          master_do_read = 1'b0;
  logic [11:0] master_write_address = '0;
  logic [31:0] master_write_data = '0;
  logic [3:0]  master_write_strobe = '0;
  logic [11:0] master_read_address = '0;
  logic [1:0]  master_write_response = '0;
  logic [1:0]  master_read_response = '0;
  logic [31:0] master_read_data = '0;
  bit          master_aborted = 1'b0;

  // One write, one read, or both presented in the same cycle.
  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] write_strobe, input bit do_read, input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data, output bit aborted);
    master_do_write = do_write;
    master_write_address = write_address;
    master_write_data = write_data;
    master_write_strobe = write_strobe;
    master_do_read = do_read;
    master_read_address = read_address;
    master_request = 1'b1;
    wait (master_done);
    write_response = master_write_response;
    read_response = master_read_response;
    read_data = master_read_data;
    aborted = master_aborted;
    master_request = 1'b0;
    wait (!master_done);
  endtask

  initial begin : register_master
    bit write_taken;
    bit write_done;
    bit read_taken;
    bit read_done;
    int cycles;
    int reset_mark;

    forever begin
      wait (master_request);
      write_taken = !master_do_write;
      write_done = !master_do_write;
      read_taken = !master_do_read;
      read_done = !master_do_read;
      master_write_response = RESP_OKAY;
      master_read_response = RESP_OKAY;
      master_read_data = '0;
      master_aborted = 1'b0;
      cycles = 0;

      @(negedge port_clk);
      reset_mark = cfg_reset_count;
      if (master_do_write) begin
        cfg_awaddr = master_write_address;
        cfg_wdata = master_write_data;
        cfg_wstrb = master_write_strobe;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
      end
      if (master_do_read) begin
        cfg_araddr = master_read_address;
        cfg_arvalid = 1'b1;
      end
      cfg_bready = response_ready(2);
      cfg_rready = response_ready(3);

      while (!(write_done && read_done)) begin
        @(posedge port_clk);
        if (cfg_reset_count != reset_mark || !rst_cfg_n) begin
          master_aborted = 1'b1;
          break;
        end
        if (write_taken && cfg_bvalid && cfg_bready) begin
          master_write_response = cfg_bresp;
          write_done = 1'b1;
        end
        if (read_taken && cfg_rvalid && cfg_rready) begin
          master_read_response = cfg_rresp;
          master_read_data = cfg_rdata;
          read_done = 1'b1;
        end
        if (!write_taken && cfg_awready)
          write_taken = 1'b1;
        if (!read_taken && cfg_arready)
          read_taken = 1'b1;

        @(negedge port_clk);
        if (write_taken)
          idle_write_bus();
        if (read_taken)
          idle_read_bus();
        cfg_bready = response_ready(2);
        cfg_rready = response_ready(3);
        cycles++;
        if (cycles > axi_timeout_cycles) begin
          fail($sformatf("register access timed out (write %b at %03h, read %b at %03h)",
                         master_do_write, master_write_address, master_do_read, master_read_address));
          master_aborted = 1'b1;
          break;
        end
      end

      if (master_aborted) begin
        idle_write_bus();
        idle_read_bus();
      end
      if (axi_ready_mode != READY_RANDOM) begin
        cfg_bready = 1'b1;
        cfg_rready = 1'b1;
      end

      master_done = 1'b1;
      wait (!master_request);
      master_done = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    logic [1:0]  unused_response;
    logic [31:0] unused_data;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, response, unused_response, unused_data, aborted);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    logic [1:0] unused_response;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, unused_response, response, data, aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, 4'hF, response, aborted);
    if (aborted)
      fail($sformatf("write %03h aborted", address));
    else if (response != RESP_OKAY)
      fail($sformatf("write %03h = %08h answered %02b", address, data, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    axi_read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read %03h aborted", address));
    else if (response != RESP_OKAY)
      fail($sformatf("read %03h answered %02b", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string name);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, strobe, response, aborted);
    if (aborted || response != expected)
      fail($sformatf("%s: write %03h strobe %h answered %02b, expected %02b", name, address, strobe, response,
                     expected));
  endtask

  task automatic read_expect_response(input logic [11:0] address, input logic [1:0] expected,
                                      input string name);
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    axi_read(address, value, response, aborted);
    if (aborted || response != expected)
      fail($sformatf("%s: read %03h answered %02b, expected %02b", name, address, response, expected));
    else if (expected != RESP_OKAY && value != '0)
      fail($sformatf("%s: read %03h with response %02b returned %08h, expected 0", name, address, response, value));
  endtask

  // --------------------------------------------------------------------------
  // Scan procedure
  // --------------------------------------------------------------------------

  logic [31:0] ctrl_setting = '0;
  logic [31:0] scan_cfg_setting = '0;
  logic [31:0] irq_enable_setting = IRQ_ALL;
  logic [31:0] coef_image [0:255];
  bit          coef_known [0:255];
  logic [31:0] sort_cycles_last = '0;
  bit          irq_exact = 1'b1;
  logic [31:0] irq_extra = '0;

  task automatic apply_reset(input bit core, input bit cfg, input real length_ns);
    reset_applied = 1'b1;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_count++;
      core_reset_time = $realtime;
      scan_armed = 1'b0;
      narrowband = 1'b0;
      sample_spacing = 4;
      stream_kind = STREAM_JUNK;
      rt_waiting = 1'b0;
      list_length = 0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_reset_count++;
      cfg_reset_time = $realtime;
      idle_write_bus();
      idle_read_bus();
    end

    // Junk samples stop well before the release so that none meets the synchronizer.
    if (core && length_ns > 30.0) begin
      #(length_ns - 20.0);
      stream_kind = STREAM_OFF;
      #(20.0);
    end else begin
      if (core)
        stream_kind = STREAM_OFF;
      #(length_ns);
    end

    if (core) begin
      rst_core_n = 1'b1;
      samples_since_reset = 0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      cfg_release_time = $realtime;
    end
  endtask

  // A reset runs beside the stimulus: launch_reset starts it after the given
  // clk_cfg edges, falling clk_cfg edge and delay, and wait_reset waits for its
  // release.
  bit  reset_request = 1'b0;
  bit  reset_done = 1'b0;
  bit  reset_core = 1'b0;
  bit  reset_cfg = 1'b0;
  real reset_length_ns = 0.0;
  int  reset_cfg_edges = 0;
  bit  reset_after_negedge = 1'b0;
  real reset_delay_ns = 0.0;

  function automatic void launch_reset(input bit core, input bit cfg, input real length_ns, input int cfg_edges,
                                       input bit after_negedge, input real delay_ns);
    reset_core = core;
    reset_cfg = cfg;
    reset_length_ns = length_ns;
    reset_cfg_edges = cfg_edges;
    reset_after_negedge = after_negedge;
    reset_delay_ns = delay_ns;
    reset_request = 1'b1;
  endfunction

  task automatic wait_reset();
    wait (reset_done);
    reset_request = 1'b0;
    wait (!reset_done);
  endtask

  initial begin : reset_driver
    forever begin
      wait (reset_request);
      repeat (reset_cfg_edges) @(posedge port_clk);
      if (reset_after_negedge)
        @(negedge clk_cfg);
      #(reset_delay_ns);
      apply_reset(reset_core, reset_cfg, reset_length_ns);
      reset_done = 1'b1;
      wait (!reset_request);
      reset_done = 1'b0;
    end
  end

  task automatic fresh_start();
    set_phase("reset");
    apply_reset(1'b1, 1'b1, 200.0);
    cfg_cycles(6);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after reset");
  endtask

  task automatic read_depth();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value[31:8] != 24'h465253)
      fail($sformatf("ID reads %08h", value));
    if (value[7:0] < 8 || value[7:0] > 32)
      fail($sformatf("ID reports SORT_DEPTH %0d", value[7:0]));
    else
      list_depth = int'(value[7:0]);
  endtask

  task automatic apply_setup();
    logic [11:0] address;
    logic [31:0] data;
    set_phase($sformatf("setup %s", case_name));
    ctrl_setting = '0;
    for (int word = 0; word < 256; word++)
      coef_known[word] = 1'b0;
    for (int index = 0; index < setup_count; index++) begin
      address = setup_mem[index][43:32];
      data = setup_mem[index][31:0];
      reg_write(address, data);
      if (address == ADDR_CTRL)
        ctrl_setting = data & ~(CTRL_START | CTRL_STOP);
      if (address == ADDR_SCAN_CFG)
        scan_cfg_setting = data;
      if (address >= ADDR_COEF && address < ADDR_LIST) begin
        coef_image[8'((address - ADDR_COEF) >> 2)] = data;
        coef_known[8'((address - ADDR_COEF) >> 2)] = 1'b1;
      end
    end
    if (!ctrl_setting[3])
      fail("case setup leaves MEM_LOADED clear");
    if (ctrl_setting[2] != continuous)
      fail("case setup and meta.hex disagree on CONTINUOUS");
    reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic align_branch(int offset);
    filler_offset = offset;
    stream_kind = STREAM_FILLER;
    wait (stream_kind == STREAM_OFF);
  endtask

  task automatic arm_scoreboard();
    scan_armed = 1'b1;
    start_seen = 1'b0;
    rt_accepted = 0;
    rt_waiting = 1'b0;
    rt_latency_worst = 0;
    rt_latency_exact = 1'b1;
    list_length = 0;
    lists_received = 0;
    last_sequence = -1;
    list_errors = 0;
    sequence_gaps = dropped_expected != 0;
    stray_reports = 0;
    stream_finished = 1'b0;
    case_next = 0;
    case_sent = 0;
    case_total = stream_length;
    irq_exact = 1'b1;
    irq_extra = '0;
  endtask

  task automatic begin_scan();
    set_phase($sformatf("scan %s (%s)", case_name, narrowband ? "N" : "W"));
    align_branch(branch_offset);
    arm_scoreboard();
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_START);
    start_cycle = core_cycle;
    start_seen = 1'b1;
    if (stream_length == 0)
      stream_finished = 1'b1;
    else
      stream_kind = STREAM_CASE;
  endtask

  task automatic wait_case_samples(int count);
    wait (case_sent >= count || stream_finished);
  endtask

  task automatic check_scan_running();
    logic [31:0] status;
    if (dwells_expected == 0 || int'(dwell_end_mem[0]) < 400 || case_sent > 50 || stream_finished)
      return;
    wait_case_samples(100);
    if (stream_finished)
      return;
    reg_read(ADDR_STATUS, status);
    if (!status[0] || status[1] || !status[4])
      fail($sformatf("STATUS reads %08h during the first dwell", status));
    reg_expect(ADDR_BAND_COUNT, 32'd1, 32'hFFFF_FFFF, "BAND_COUNT during the first dwell");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string name);
    logic [31:0] status;
    real         started;
    started = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        break;
      if ($realtime - started > limit_ns) begin
        fail($sformatf("%s: STATUS still %08h after %0.0f ns", name, status, limit_ns));
        break;
      end
      cfg_cycles(8);
    end
  endtask

  task automatic wait_idle(input string name);
    wait_status(STATUS_IDLE | STATUS_BUSY, STATUS_IDLE, 200_000.0, name);
  endtask

  task automatic wait_lists(int count, real limit_ns);
    real started;
    started = $realtime;
    while (lists_received < count && $realtime - started < limit_ns)
      cfg_cycles(16);
    if (lists_received < count)
      fail($sformatf("%0d of %0d lists received", lists_received, count));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_expect(ADDR_DROPPED, dropped_expected, 32'hFFFF_FFFF, "DROPPED");
    reg_expect(ADDR_SHORT, short_expected, 32'hFFFF_FFFF, "SHORT");
    reg_expect(ADDR_BAND_COUNT, band_count_expected, 32'hFFFF_FFFF, "BAND_COUNT");
    reg_read(ADDR_SORT_CYCLES, value);
    sort_cycles_last = value;
    if (lists_received > 0 && value != 32'd512)
      fail($sformatf("SORT_CYCLES reads %0d, one map entry per cycle gives 512", value));
  endtask

  task automatic check_interrupts();
    logic [31:0] status;
    logic [31:0] expected;
    cfg_cycles(8);
    expected = IRQ_SCAN_DONE | irq_extra;
    if (lists_received > 0)
      expected |= IRQ_LIST_READY;
    if (dropped_expected > 0)
      expected |= IRQ_BAND_DROPPED;
    if (short_expected > 0)
      expected |= IRQ_DWELL_SHORT;
    reg_read(ADDR_IRQ_STATUS, status);
    if (irq_exact && status != expected)
      fail($sformatf("IRQ_STATUS reads %08h, expected %08h", status, expected));
    if (cfg_irq != |(status & irq_enable_setting))
      fail($sformatf("cfg_irq %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", cfg_irq, status, irq_enable_setting));
    reg_write(ADDR_IRQ_STATUS, status);
    cfg_cycles(3);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    if (cfg_irq)
      fail("cfg_irq still high with IRQ_STATUS clear");
  endtask

  task automatic finish_scan();
    logic [31:0] status;
    check_scan_running();
    wait (stream_finished);
    set_phase($sformatf("drain %s", case_name));
    if (continuous)
      reg_write(ADDR_CTRL, ctrl_setting | CTRL_STOP);
    cand_hold = 1'b0;
    wait_idle("end of scan");
    wait_lists(bands_expected, 400_000.0);
    core_cycles(200);

    set_phase($sformatf("check %s", case_name));
    if (rt_accepted != retunes_expected)
      fail($sformatf("%0d retunes accepted, the case has %0d", rt_accepted, retunes_expected));
    if (lists_received != bands_expected)
      fail($sformatf("%0d lists received, the case gives %0d", lists_received, bands_expected));
    if (list_length != 0)
      fail($sformatf("a list of %0d words has no cand_tlast", list_length));
    if (dropped_expected == 0 && bands_expected > 0 && last_sequence != band_count_expected - 1)
      fail($sformatf("last list has band sequence %0d, expected %0d", last_sequence, band_count_expected - 1));
    check_counters();
    reg_read(ADDR_STATUS, status);
    if (status[0] || !status[1] || status[2] != narrowband || status[3] || !status[4] || status[8])
      fail($sformatf("STATUS reads %08h after the scan", status));
    check_interrupts();
    scan_armed = 1'b0;
  endtask

  task automatic run_case(string name, bit in_narrowband);
    load_case(name);
    fresh_start();
    if (in_narrowband)
      switch_mode(1'b1);
    apply_setup();
    begin_scan();
    finish_scan();
  endtask

  task automatic switch_mode(bit to_narrowband);
    logic [31:0] value;
    set_phase($sformatf("switch to %s", to_narrowband ? "N" : "W"));
    stream_kind = STREAM_OFF;
    wait_idle("before the mode switch");
    reg_write(ADDR_MODE, {31'd0, to_narrowband});
    wait_status(STATUS_ACTIVE_MODE | STATUS_SWITCH_PENDING, to_narrowband ? STATUS_ACTIVE_MODE : 32'h0,
                20_000.0, "mode switch");
    narrowband = to_narrowband;
    sample_spacing = to_narrowband ? 8 : 4;
    cfg_cycles(4);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[4])
      fail($sformatf("IRQ_STATUS %08h lacks MODE_SWITCHED", value));
    reg_write(ADDR_IRQ_STATUS, IRQ_MODE_SWITCHED);
    reg_expect(ADDR_MODE, {31'd0, to_narrowband}, 32'hFFFF_FFFF, "MODE");
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real per_sample;
    run_case("workload", 1'b0);
    if (error_count != 0)
      return;
    per_sample = real'(sample_cycle[stream_length - 1] - sample_cycle[0]) / real'(stream_length - 1);
    $display("FIGURE w_cycles_per_sample %0.2f", per_sample);
    if (!rt_latency_exact)
      fail("retune latency measured with rt_ready held low");
    $display("FIGURE retune_latency_cycles %0d", rt_latency_worst);
    $display("FIGURE sorter_cycles_per_entry %0.4f", real'(sort_cycles_last) / 512.0);
  endtask

  task automatic test_workload_n();
    real per_sample;
    run_case("small", 1'b1);
    if (error_count != 0)
      return;
    per_sample = real'(sample_cycle[stream_length - 1] - sample_cycle[0]) / real'(stream_length - 1);
    $display("FIGURE n_cycles_per_sample %0.2f", per_sample);
  endtask

  task automatic test_ready_random();
    logic [31:0] value;
    int          last_count;
    rt_mode = READY_RANDOM;
    cand_mode = READY_RANDOM;
    axi_ready_mode = READY_RANDOM;
    randomize_idle = 1'b1;
    burst_low_max[0] = 8;
    burst_low_max[1] = 24;
    burst_low_max[2] = 8;
    burst_low_max[3] = 8;
    load_case("workload");
    fresh_start();
    apply_setup();
    begin_scan();
    last_count = 0;
    for (int poll = 1; poll <= 6; poll++) begin
      wait_case_samples(stream_length * poll / 8);
      reg_read(ADDR_BAND_COUNT, value);
      if (int'(value) < last_count || int'(value) > band_count_expected)
        fail($sformatf("BAND_COUNT reads %0d during the scan (before %0d)", value, last_count));
      last_count = int'(value);
      reg_expect(ADDR_SCAN_CFG, scan_cfg_setting, 32'hFFFF_FFFF, "SCAN_CFG during the scan");
    end
    finish_scan();
  endtask

  task automatic test_back_pressure();
    load_case("back_pressure");
    fresh_start();
    apply_setup();
    cand_mode = READY_HELD;
    cand_hold = 1'b1;
    begin_scan();
    finish_scan();
    if (dropped_expected == 0)
      fail("back_pressure case drops no band");
    if (last_sequence < 0 || lists_received == 0)
      fail("no list received");
  endtask

  task automatic test_mode_switch();
    logic [31:0] status;
    int          last_dwell_sample;
    load_case("small");
    fresh_start();
    apply_setup();

    // STOP with a retune waiting on rt_valid
    begin_scan();
    wait_case_samples(int'(dwell_end_mem[2]) - 1);
    rt_block = 1'b1;
    wait (rt_waiting);
    set_phase("stop in W with a retune waiting");
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_STOP);
    stream_kind = STREAM_OFF;
    stream_finished = 1'b1;
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[1])
      fail($sformatf("STATUS %08h after STOP with a retune waiting", status));
    core_cycles(200);
    reg_read(ADDR_STATUS, status);
    if (status[1] || !rt_valid)
      fail($sformatf("STATUS %08h, rt_valid %b, with the retune still waiting", status, rt_valid));
    rt_block = 1'b0;
    wait_idle("after STOP");
    core_cycles(200);
    if (lists_received != 0)
      fail("a list came out of the stopped band");
    if (rt_waiting || rt_accepted != 4)
      fail($sformatf("%0d retunes accepted by IDLE after STOP, expected 4", rt_accepted));
    reg_expect(ADDR_BAND_COUNT, 32'd1, 32'hFFFF_FFFF, "BAND_COUNT after STOP");
    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED after STOP");
    scan_armed = 1'b0;
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // switch to N and scan
    switch_mode(1'b1);
    begin_scan();
    finish_scan();

    // deferred switch to W
    begin_scan();
    wait_case_samples(stream_length / 4);
    set_phase("deferred switch to W");
    reg_write(ADDR_MODE, 32'h0);
    reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, "MODE while busy");
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ACTIVE_MODE | STATUS_SWITCH_PENDING,
               STATUS_BUSY | STATUS_IDLE | STATUS_ACTIVE_MODE | STATUS_SWITCH_PENDING, "STATUS with the switch pending");
    last_dwell_sample = int'(dwell_end_mem[dwells_expected - 1]);
    wait_case_samples(last_dwell_sample + 3);
    core_cycles(16);
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[1] || !status[3])
      fail($sformatf("STATUS reads %08h after the last dwell, before the band completes", status));
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_START);
    reg_read(ADDR_STATUS, status);
    if (!status[8] || status[0])
      fail($sformatf("START with the switch pending: STATUS %08h", status));
    reg_write(ADDR_STATUS, STATUS_START_ERROR);
    cand_mode = READY_HELD;
    cand_hold = 1'b1;
    wait (stream_finished);
    wait_status(STATUS_IDLE | STATUS_ACTIVE_MODE | STATUS_SWITCH_PENDING, STATUS_IDLE, 200_000.0,
                "deferred switch");
    narrowband = 1'b0;
    sample_spacing = 4;
    irq_extra = IRQ_MODE_SWITCHED;
    finish_scan();
    cand_mode = READY_HIGH;

    // STOP after the last dwell
    begin_scan();
    wait_case_samples(int'(dwell_end_mem[dwells_expected - 1]) + 1);
    core_cycles(8);
    set_phase("stop in W after the last dwell");
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_STOP);
    stream_kind = STREAM_OFF;
    stream_finished = 1'b1;
    wait_idle("after STOP with the last frame in flight");
    core_cycles(200);
    if (lists_received != 0)
      fail("a list came out of a band stopped before its last frame");
    if (rt_accepted != retunes_expected)
      fail($sformatf("%0d retunes accepted, expected %0d", rt_accepted, retunes_expected));
    scan_armed = 1'b0;
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // The stopped band's last frame leaves the FFT during this scan and must never be listed.
    begin_scan();
    finish_scan();

    // STOP as band 0 ends, with the stream paused. The reset puts band 0 on map 0 in both scans.
    load_case("restart");
    fresh_start();
    apply_setup();
    begin_scan();
    wait_case_samples(int'(dwell_end_mem[7]) + 1);
    stream_kind = STREAM_OFF;
    stream_finished = 1'b1;
    core_cycles(12);
    set_phase("stop in W as band 0 ends, stream paused");
    if (rt_accepted != 9)
      fail($sformatf("%0d retunes accepted after band 0, expected 9", rt_accepted));
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_STOP);
    wait_idle("after STOP as band 0 ends");
    core_cycles(200);
    if (lists_received != 0)
      fail("a list came out of band 0, stopped with its last frame in the FFT");
    if (samples_since_reset % 64 != 0)
      fail($sformatf("%0d samples since reset, a restart would need filler", samples_since_reset));
    reg_expect(ADDR_BAND_COUNT, 32'd2, 32'hFFFF_FFFF, "BAND_COUNT after STOP as band 0 ends");
    reg_expect(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED after STOP as band 0 ends");
    scan_armed = 1'b0;
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Band 0's last frame still waits in the FFT and leaves with the first frame of this scan. The
    // restarted band 0 claims the same map, so only the epoch keeps the old frame out of it.
    begin_scan();
    finish_scan();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] pattern;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          aborted;
    logic [11:0] unmapped [0:7];
    int          wrong;
    string       first_wrong;

    fresh_start();
    read_depth();

    set_phase("reset values");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    for (int code = 0; code < 64; code++)
      reg_expect(ADDR_GAIN + 12'(code * 4), 32'h4000, 32'hFFFF_FFFF, $sformatf("GAIN[%0d] after reset", code));

    set_phase("read-only registers");
    reg_read(ADDR_ID, saved);
    reg_write(ADDR_ID, ~saved);
    reg_expect(ADDR_ID, saved, 32'hFFFF_FFFF, "ID after a write");
    for (int index = 0; index < 4; index++) begin
      reg_read(ADDR_DROPPED + 12'(index * 4), saved);
      reg_write(ADDR_DROPPED + 12'(index * 4), 32'hFFFF_FFFF);
      reg_expect(ADDR_DROPPED + 12'(index * 4), saved, 32'hFFFF_FFFF, "counter after a write");
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after writing ones");

    set_phase("read-write registers");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_ALL, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_000A);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000A, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, CTRL_CONTINUOUS | CTRL_MEM_LOADED, 32'hFFFF_FFFF, "CTRL");
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_MEM_LOADED, 32'hFFFF_FFFF, "STATUS with MEM_LOADED");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_write(ADDR_MODE, 32'hFFFF_FFFE);
    reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, "MODE");
    reg_write(ADDR_SCAN_CFG, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCAN_CFG, 32'h0000_FFFF, 32'hFFFF_FFFF, "SCAN_CFG");
    reg_write(ADDR_SCAN_CFG, 32'h0000_5AA5);
    reg_expect(ADDR_SCAN_CFG, 32'h0000_5AA5, 32'hFFFF_FFFF, "SCAN_CFG");

    set_phase("gain table");
    for (int code = 0; code < 64; code++)
      reg_write(ADDR_GAIN + 12'(code * 4), 32'hA5C3_0000 | gain_pattern(code));
    for (int code = 0; code < 64; code++)
      reg_expect(ADDR_GAIN + 12'(code * 4), gain_pattern(code), 32'hFFFF_FFFF,
                 $sformatf("GAIN[%0d]", code));

    set_phase("coefficient window");
    for (int word = 0; word < 256; word++)
      reg_write(ADDR_COEF + 12'(word * 4), 32'(word * 32'h9E37_79B9) ^ 32'h1234_5678);
    for (int word = 0; word < 256; word++)
      reg_expect(ADDR_COEF + 12'(word * 4), 32'(word * 32'h9E37_79B9) ^ 32'h1234_5678, 32'hFFFF_FFFF,
                 $sformatf("COEF word %0d", word));

    set_phase("channel list window");
    for (int entry = 0; entry < 256; entry++) begin
      reg_write(ADDR_LIST + 12'(entry * 8), 32'(entry * 32'h85EB_CA6B) ^ 32'hC2B2_AE35);
      reg_write(ADDR_LIST + 12'(entry * 8 + 4), 32'hFFFF_0000 | 32'(entry * 40503));
    end
    for (int entry = 0; entry < 256; entry++) begin
      reg_expect(ADDR_LIST + 12'(entry * 8), 32'(entry * 32'h85EB_CA6B) ^ 32'hC2B2_AE35, 32'hFFFF_FFFF,
                 $sformatf("LIST entry %0d word 0", entry));
      reg_expect(ADDR_LIST + 12'(entry * 8 + 4), {16'h0000, 16'(entry * 40503)}, 32'hFFFF_FFFF,
                 $sformatf("LIST entry %0d word 1", entry));
    end

    set_phase("write strobes");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0005);
    write_expect(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'h7, RESP_SLVERR, "partial IRQ_ENABLE write");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "IRQ_ENABLE after a partial write");
    write_expect(ADDR_GAIN + 12'd12, 32'h0000_1111, 4'hE, RESP_SLVERR, "partial GAIN write");
    reg_expect(ADDR_GAIN + 12'd12, gain_pattern(3), 32'hFFFF_FFFF, "GAIN[3] after a partial write");
    write_expect(ADDR_COEF + 12'd20, 32'h0, 4'h0, RESP_SLVERR, "empty COEF write");
    reg_expect(ADDR_COEF + 12'd20, 32'(5 * 32'h9E37_79B9) ^ 32'h1234_5678, 32'hFFFF_FFFF, "COEF after a partial write");
    write_expect(ADDR_LIST + 12'd16, 32'h0, 4'h1, RESP_SLVERR, "partial LIST write");
    reg_expect(ADDR_LIST + 12'd16, 32'(2 * 32'h85EB_CA6B) ^ 32'hC2B2_AE35, 32'hFFFF_FFFF, "LIST after a partial write");
    write_expect(ADDR_CTRL, CTRL_START | CTRL_MEM_LOADED, 4'hC, RESP_SLVERR, "partial CTRL write");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a partial write");

    // every partial strobe, local and core
    wrong = 0;
    first_wrong = "";
    for (int strobe = 0; strobe < 15; strobe++)
      for (int index = 0; index < 2; index++) begin
        axi_write(index == 0 ? ADDR_IRQ_ENABLE : ADDR_SCAN_CFG, 32'h0000_A55A, 4'(strobe), write_response, aborted);
        if (aborted || write_response != RESP_SLVERR) begin
          if (wrong == 0)
            first_wrong = $sformatf("%03h strobe %h answered %02b", index == 0 ? ADDR_IRQ_ENABLE : ADDR_SCAN_CFG,
                                    4'(strobe), write_response);
          wrong++;
        end
      end
    if (wrong != 0)
      fail($sformatf("%0d of 30 partial writes to IRQ_ENABLE and SCAN_CFG missed SLVERR, first %s", wrong,
                     first_wrong));
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "IRQ_ENABLE after partial writes");
    reg_expect(ADDR_SCAN_CFG, 32'h0000_5AA5, 32'hFFFF_FFFF, "SCAN_CFG after partial writes");

    set_phase("unmapped addresses");
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h034;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h1FC;
    unmapped[5] = 12'h300;
    unmapped[6] = 12'h3FC;
    unmapped[7] = 12'h3A0;
    for (int index = 0; index < 8; index++) begin
      read_expect_response(unmapped[index], RESP_DECERR, "unmapped read");
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "unmapped write");
    end

    // DECERR is decided before the strobes
    wrong = 0;
    first_wrong = "";
    for (int index = 0; index < 8; index++)
      for (int strobe = 0; strobe < 15; strobe++) begin
        axi_write(unmapped[index], 32'h1234_5678, 4'(strobe), write_response, aborted);
        if (aborted || write_response != RESP_DECERR) begin
          if (wrong == 0)
            first_wrong = $sformatf("%03h strobe %h answered %02b", unmapped[index], 4'(strobe), write_response);
          wrong++;
        end
      end
    if (wrong != 0)
      fail($sformatf("%0d of 120 unmapped writes with partial strobes missed DECERR, first %s", wrong, first_wrong));
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
    reg_expect(ADDR_GAIN, gain_pattern(0), 32'hFFFF_FFFF, "GAIN[0] after unmapped writes");
    reg_expect(ADDR_GAIN + 12'hFC, gain_pattern(63), 32'hFFFF_FFFF, "GAIN[63] after unmapped writes");

    set_phase("write and read in one cycle");
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0016, 4'hF, 1'b1, ADDR_IRQ_ENABLE, write_response, read_response,
               value, aborted);
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || value != 32'h16)
      fail($sformatf("IRQ_ENABLE write and read together: %02b %02b %08h", write_response, read_response, value));
    pattern = 32'h0000_7E81;
    axi_access(1'b1, ADDR_GAIN + 12'd28, pattern, 4'hF, 1'b1, ADDR_GAIN + 12'd28, write_response, read_response,
               value, aborted);
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || value != pattern)
      fail($sformatf("GAIN write and read together: %02b %02b %08h", write_response, read_response, value));
    pattern = 32'hDEAD_BEEF;
    axi_access(1'b1, ADDR_COEF + 12'd36, pattern, 4'hF, 1'b1, ADDR_COEF + 12'd36, write_response, read_response,
               value, aborted);
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || value != pattern)
      fail($sformatf("COEF write and read together: %02b %02b %08h", write_response, read_response, value));
    pattern = 32'h0BAD_F00D;
    axi_access(1'b1, ADDR_LIST + 12'd40, pattern, 4'hF, 1'b1, ADDR_LIST + 12'd40, write_response, read_response,
               value, aborted);
    if (aborted || write_response != RESP_OKAY || read_response != RESP_OKAY || value != pattern)
      fail($sformatf("LIST write and read together: %02b %02b %08h", write_response, read_response, value));

    set_phase("START without MEM_LOADED");
    reg_write(ADDR_CTRL, CTRL_START);
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_START_ERROR, 32'hFFFF_FFFF, "STATUS after a refused START");
    core_cycles(40);
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    reg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_START_ERROR, 32'hFFFF_FFFF, "START_ERROR after writing zero to it");
    reg_write(ADDR_STATUS, STATUS_START_ERROR);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after clearing START_ERROR");

    // scan with requests while busy
    load_case("small");
    apply_setup();
    begin_scan();
    wait_case_samples(200);
    set_phase("requests while busy");
    reg_write(ADDR_MODE, 32'h1);
    reg_expect(ADDR_MODE, 32'h1, 32'hFFFF_FFFF, "MODE written while busy");
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_SWITCH_PENDING | STATUS_MEM_LOADED, 32'hFFFF_FFFF,
               "STATUS with the switch pending");
    reg_write(ADDR_CTRL, ctrl_setting | CTRL_START);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_SWITCH_PENDING | STATUS_MEM_LOADED | STATUS_START_ERROR,
               32'hFFFF_FFFF, "STATUS after START while busy");
    reg_expect(ADDR_BAND_COUNT, 32'd1, 32'hFFFF_FFFF, "BAND_COUNT after a refused START");
    reg_write(ADDR_STATUS, STATUS_START_ERROR);
    reg_write(ADDR_MODE, 32'h0);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_MEM_LOADED, 32'hFFFF_FFFF, "STATUS with the request withdrawn");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    irq_enable_setting = IRQ_ALL;
    wait (stream_finished);
    irq_exact = 1'b1;

    // W1C one event at a time
    set_phase("interrupt status");
    wait_idle("end of scan");
    wait_lists(bands_expected, 400_000.0);
    cfg_cycles(8);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value != (IRQ_SCAN_DONE | (lists_received > 0 ? IRQ_LIST_READY : 32'h0)))
      fail($sformatf("IRQ_STATUS reads %08h after the scan", value));
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      cfg_cycles(3);
      if (cfg_irq != value[bit_index])
        fail($sformatf("cfg_irq %b with IRQ_ENABLE bit %0d and IRQ_STATUS %08h", cfg_irq, bit_index, value));
    end
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, value, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");
    reg_write(ADDR_IRQ_STATUS, IRQ_LIST_READY);
    reg_expect(ADDR_IRQ_STATUS, value & ~IRQ_LIST_READY, 32'hFFFF_FFFF, "IRQ_STATUS after clearing LIST_READY");
    reg_write(ADDR_IRQ_STATUS, IRQ_SCAN_DONE);
    cfg_cycles(3);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing SCAN_DONE");
    if (cfg_irq)
      fail("cfg_irq high with IRQ_STATUS clear");
    irq_exact = 1'b0;
    finish_scan();

    test_mode_access();
  endtask

  // Both clocks come from scan_clk and both resets straight from the pins.
  task automatic test_mode_access();
    set_phase("register access in test mode");
    launch_reset(1'b1, 1'b1, 200.0, 0, 1'b0, 0.0);
    #(40.0);
    test_mode = 1'b1;
    wait_reset();
    cfg_cycles(4);
    reg_expect(ADDR_ID, {24'h465253, 8'(list_depth)}, 32'hFFFF_FFFF, "ID in test mode");
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS in test mode");
    reg_write(ADDR_GAIN + 12'd20, 32'h0000_3C5A);
    reg_expect(ADDR_GAIN + 12'd20, 32'h0000_3C5A, 32'hFFFF_FFFF, "GAIN[5] in test mode");
    reg_write(ADDR_CTRL, CTRL_MEM_LOADED);

    set_phase("core reset in test mode");
    launch_reset(1'b1, 1'b0, 800.0, 0, 1'b0, 0.0);
    #(80.0);
    read_expect_response(ADDR_GAIN + 12'd20, RESP_SLVERR, "GAIN read in core reset, test mode");
    read_expect_response(ADDR_ID, RESP_OKAY, "ID read in core reset, test mode");
    wait_reset();
    reg_expect(ADDR_GAIN + 12'd20, 32'h4000, 32'hFFFF_FFFF, "GAIN[5] after the core reset in test mode");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the core reset in test mode");

    set_phase("leave test mode");
    launch_reset(1'b1, 1'b1, 200.0, 0, 1'b0, 0.0);
    #(40.0);
    test_mode = 1'b0;
    wait_reset();
    cfg_cycles(6);
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after test mode");
    reg_expect(ADDR_ID, {24'h465253, 8'(list_depth)}, 32'hFFFF_FFFF, "ID after test mode");
  endtask

  function automatic logic [31:0] gain_pattern(int code);
    return {16'h0000, 16'((code * 1103) ^ 32'h9C3A)};
  endfunction

  task automatic first_access_after_core_reset(int code);
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;
    logic [31:0] pattern;
    pattern = 32'h0000_2345 + 32'(code);
    axi_write(ADDR_GAIN + 12'(code * 4), pattern, 4'hF, response, aborted);
    if (aborted || (response != RESP_OKAY && response != RESP_SLVERR))
      fail($sformatf("GAIN write in the first cycle after the core reset answered %02b", response));
    cfg_cycles(6);
    reg_read(ADDR_GAIN + 12'(code * 4), value);
    $display("NOTE GAIN write in the first cycle after the core reset answered %02b", response);
    if (response == RESP_OKAY && value != pattern)
      fail($sformatf("GAIN[%0d] write served after the core reset, reads %08h", code, value));
    if (response == RESP_SLVERR && value != 32'h4000)
      fail($sformatf("GAIN[%0d] write refused after the core reset, reads %08h", code, value));
  endtask

  task automatic check_after_core_reset();
    logic [31:0] status;
    reg_expect(ADDR_CTRL, 32'h0, CTRL_MEM_LOADED, "CTRL.MEM_LOADED after the core reset");
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after the core reset");
    reg_expect(ADDR_GAIN + 12'd4, 32'h4000, 32'hFFFF_FFFF, "GAIN[1] after the core reset");
    reg_expect(ADDR_GAIN + 12'hFC, 32'h4000, 32'hFFFF_FFFF, "GAIN[63] after the core reset");
    reg_write(ADDR_CTRL, CTRL_START);
    core_cycles(12);
    reg_read(ADDR_STATUS, status);
    if (status != (STATUS_IDLE | STATUS_START_ERROR))
      fail($sformatf("START before reloading: STATUS %08h", status));
    reg_write(ADDR_STATUS, STATUS_START_ERROR);
  endtask

  // A core reset lands at a later clk_w edge of a register access in each round.
  task automatic core_reset_sweep();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [1:0]  response;
    bit          aborted;
    bit          reading;
    int          served;

    set_phase("core reset sweep");
    served = 0;
    for (int step = 0; step < 36; step++) begin
      address = ADDR_GAIN + 12'(4 * (20 + step));
      reading = step % 3 == 2;
      pattern = 32'h0000_6000 + 32'(step);
      launch_reset(1'b1, 1'b0, RESET_MIN_NS, 0, 1'b1,
                   period_w_ns * real'(step) + real'(random_range(0, 8137)) / 1000.0);
      if (reading)
        axi_read(address, value, response, aborted);
      else
        axi_write(address, pattern, 4'hF, response, aborted);
      wait_reset();
      if (aborted || (response != RESP_OKAY && response != RESP_SLVERR))
        fail($sformatf("access to %03h across a core reset answered %02b", address, response));
      if (response == RESP_OKAY)
        served++;
      if (reading && response == RESP_SLVERR && value != 0)
        fail($sformatf("refused read of %03h returned %08h", address, value));
      if (reading && response == RESP_OKAY && value != 32'h4000)
        fail($sformatf("read of %03h across a core reset returned %08h", address, value));
      cfg_cycles(5);
      reg_expect(address, 32'h4000, 32'hFFFF_FFFF, "GAIN entry written across a core reset");
      pattern = 32'h0000_7000 + 32'(step);
      reg_write(ADDR_GAIN + 12'(4 * (56 + step % 8)), pattern);
      reg_expect(ADDR_GAIN + 12'(4 * (56 + step % 8)), pattern, 32'hFFFF_FFFF, "GAIN entry after a core reset");
      reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after a core reset");
    end
    $display("NOTE core reset sweep: %0d of 36 accesses served, the rest refused", served);
    if (served == 0 || served == 36)
      fail("the core reset sweep did not span the access");
  endtask

  // A configuration reset lands at each core clock edge of one coefficient write in turn.
  task automatic configuration_reset_sweep(input real step_ns);
    logic [11:0] targets [0:1];
    logic [11:0] target;
    logic [11:0] neighbour;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    real         started;
    int          span;
    int          slot;
    int          kept_old;
    int          took_new;

    set_phase("configuration reset sweep");
    targets[0] = ADDR_COEF + 12'h1FC;
    targets[1] = ADDR_COEF + 12'h1EC;
    for (int word = 0; word < 128; word++)
      if (!coef_known[word]) begin
        reg_write(ADDR_COEF + 12'(word * 4), 32'(word * 32'h2F0B_3A49));
        coef_image[word] = 32'(word * 32'h2F0B_3A49);
        coef_known[word] = 1'b1;
      end

    kept_old = 0;
    took_new = 0;
    started = $realtime;
    reg_write(targets[0], coef_image[127]);
    span = int'(($realtime - started) / step_ns) + 4;

    for (int step = 0; step < 2 * span; step++) begin
      target = targets[step % 2];
      slot = int'((target - ADDR_COEF) >> 2);
      old_word = coef_image[slot];
      new_word = ~old_word;
      launch_reset(1'b0, 1'b1, RESET_MIN_NS, 0, 1'b1, step_ns * real'(step / 2));
      axi_write(target, new_word, 4'hF, response, aborted);
      wait_reset();
      cfg_cycles(2);
      reg_read(target, value);
      if (value == old_word)
        kept_old++;
      else if (value == new_word)
        took_new++;
      else
        fail($sformatf("COEF %03h reads %08h after a reset %0d half-cycles into its write (old %08h, new %08h)",
                       target, value, step / 2, old_word, new_word));
      coef_image[slot] = value;
      for (int bit_index = 2; bit_index < 9; bit_index++) begin
        neighbour = target ^ (12'h1 << bit_index);
        reg_expect(neighbour, coef_image[8'((neighbour - ADDR_COEF) >> 2)], 32'hFFFF_FFFF,
                   $sformatf("COEF %03h after a reset during the write to %03h", neighbour, target));
      end
      reg_expect(ADDR_COEF, coef_image[0], 32'hFFFF_FFFF, "COEF word 0 after a configuration reset");
    end

    $display("NOTE reset sweep over %0d half-cycles: %0d writes kept the old word, %0d took the new one",
             span, kept_old, took_new);
    if (kept_old == 0 || took_new == 0)
      fail("the reset sweep did not span the write");
    for (int word = 0; word < 256; word++)
      if (coef_known[word])
        reg_expect(ADDR_COEF + 12'(word * 4), coef_image[word], 32'hFFFF_FFFF,
                   $sformatf("COEF word %0d after the sweep", word));
    reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] list_word;
    logic [1:0]  response;
    logic [1:0]  unused_response;
    bit          aborted;
    int          kind;
    string       kind_name;

    load_case("small");
    fresh_start();
    read_depth();
    apply_setup();

    // core reset during a read
    begin_scan();
    wait_case_samples(random_range(stream_length / 8, stream_length / 2));
    set_phase("core reset in mid-scan");
    launch_reset(1'b1, 1'b0, real'(random_range(66, 160)), random_range(1, 5), 1'b0,
                 real'(random_range(0, 16275)) / 1000.0);
    axi_read(ADDR_SCAN_CFG, value, response, aborted);
    wait_reset();
    if (aborted || !(response == RESP_OKAY && value == scan_cfg_setting || response == RESP_SLVERR && value == 0))
      fail($sformatf("SCAN_CFG read across the core reset: %02b %08h", response, value));

    // accesses during the core reset
    set_phase("accesses during the core reset");
    launch_reset(1'b1, 1'b0, 600.0, 0, 1'b0, 0.0);
    #(80.0);
    read_expect_response(ADDR_GAIN, RESP_SLVERR, "GAIN read in core reset");
    write_expect(ADDR_GAIN + 12'd8, 32'h0000_0777, 4'hF, RESP_SLVERR, "GAIN write in core reset");
    read_expect_response(ADDR_STATUS, RESP_SLVERR, "STATUS read in core reset");
    read_expect_response(ADDR_ID, RESP_OKAY, "ID read in core reset");
    wait_reset();
    cfg_cycles(6);
    reg_expect(ADDR_GAIN + 12'd8, 32'h4000, 32'hFFFF_FFFF, "GAIN[2] after a write refused in reset");
    check_after_core_reset();

    // configuration reset during a list write
    apply_setup();
    reg_read(ADDR_LIST + 12'h7F8, list_word);
    begin_scan();
    wait_case_samples(random_range(stream_length / 8, stream_length / 2));
    set_phase("configuration reset in mid-scan");
    launch_reset(1'b0, 1'b1, real'(random_range(66, 160)), random_range(1, 6), 1'b0,
                 real'(random_range(0, 16275)) / 1000.0);
    axi_write(ADDR_LIST + 12'h7F8, ~list_word, 4'hF, response, aborted);
    wait_reset();
    axi_read(ADDR_SCAN_CFG, value, unused_response, aborted);
    if (aborted || unused_response != RESP_OKAY || value != scan_cfg_setting)
      fail($sformatf("SCAN_CFG read in the first cycle after the configuration reset: %02b %08h",
                     unused_response, value));
    reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
    reg_read(ADDR_LIST + 12'h7F8, value);
    if (value != list_word && value != ~list_word)
      fail($sformatf("LIST entry 255 reads %08h after a reset during its write (old %08h)", value, list_word));
    irq_exact = short_expected == 0 && dropped_expected == 0;
    finish_scan();

    // both resets during a gain write
    begin_scan();
    wait_case_samples(random_range(stream_length / 8, stream_length / 2));
    set_phase("both resets in mid-scan");
    launch_reset(1'b1, 1'b1, real'(random_range(66, 160)), random_range(1, 5), 1'b0,
                 real'(random_range(0, 16275)) / 1000.0);
    axi_write(ADDR_GAIN + 12'd16, 32'h0000_1357, 4'hF, response, aborted);
    wait_reset();
    first_access_after_core_reset(7);
    reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
    reg_expect(ADDR_GAIN + 12'd16, 32'h4000, 32'hFFFF_FFFF, "GAIN[4] after both resets");
    check_after_core_reset();

    // minimum-length resets
    for (int round = 0; round < 3; round++) begin
      kind = (round + int'(plusarg_seed())) % 3;
      apply_setup();
      begin_scan();
      wait_case_samples(random_range(1, stream_length - 1));
      case (kind)
        0:       kind_name = "core";
        1:       kind_name = "configuration";
        default: kind_name = "double";
      endcase
      set_phase($sformatf("minimum %s reset", kind_name));
      launch_reset(kind != 1, kind != 0, RESET_MIN_NS, 0, 1'b0, real'(random_range(0, 40000)) / 1000.0);
      axi_read(ADDR_BAND_COUNT, value, response, aborted);
      wait_reset();
      if (kind == 1) begin
        axi_read(ADDR_SCAN_CFG, value, response, aborted);
        if (aborted || response != RESP_OKAY || value != scan_cfg_setting)
          fail($sformatf("SCAN_CFG read in the first cycle after the configuration reset: %02b %08h",
                         response, value));
        reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
        irq_exact = 1'b0;
        finish_scan();
      end else begin
        first_access_after_core_reset(9 + round);
        reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
        check_after_core_reset();
      end
    end

    core_reset_sweep();
    configuration_reset_sweep(period_w_ns / 2.0);

    // clean scan
    set_phase("clean scan after the resets");
    apply_setup();
    begin_scan();
    finish_scan();
  endtask

  // --------------------------------------------------------------------------
  // Resets from random start states and across transfers
  // --------------------------------------------------------------------------

  bit setup_loaded = 1'b0;

  task automatic check_reset_values(input string when);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {"CTRL ", when});
    reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, {"MODE ", when});
    reg_expect(ADDR_SCAN_CFG, 32'h0, 32'hFFFF_FFFF, {"SCAN_CFG ", when});
    reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, {"STATUS ", when});
    reg_expect(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, {"DROPPED ", when});
    reg_expect(ADDR_SHORT, 32'h0, 32'hFFFF_FFFF, {"SHORT ", when});
    reg_expect(ADDR_BAND_COUNT, 32'h0, 32'hFFFF_FFFF, {"BAND_COUNT ", when});
    reg_expect(ADDR_SORT_CYCLES, 32'h0, 32'hFFFF_FFFF, {"SORT_CYCLES ", when});
  endtask

  // The register read that is open when the reset starts
  function automatic logic [11:0] random_register();
    case (random_range(0, 7))
      0:       return ADDR_ID;
      1:       return ADDR_IRQ_ENABLE;
      2:       return ADDR_STATUS;
      3:       return ADDR_BAND_COUNT;
      4:       return ADDR_SCAN_CFG;
      5:       return ADDR_GAIN + 12'(4 * random_range(0, 63));
      6:       return ADDR_COEF + 12'(4 * random_range(0, 255));
      default: return ADDR_LIST + 12'(4 * random_range(0, 511));
    endcase
  endfunction

  // Of the mapped registers, CTRL and those above it are core resources
  function automatic bit core_resource(logic [11:0] address);
    return address >= ADDR_CTRL;
  endfunction

  // One minimum-length reset of the given kind (0 core, 1 configuration, 2 both) from a random
  // point of a scan: a random sample, a list held on cand_tready or a retune held on rt_ready.
  task automatic random_reset_round(input int round, input int kind, input bit in_narrowband);
    logic [11:0] address;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    bit          core;
    bit          cfg;
    int          moment;
    string       kind_name;

    core = kind != 1;
    cfg = kind != 0;
    moment = random_range(0, core ? 2 : 1);
    case (kind)
      0:       kind_name = "core";
      1:       kind_name = "configuration";
      default: kind_name = "double";
    endcase

    // random start state
    set_phase($sformatf("random start %0d (%s)", round, in_narrowband ? "N" : "W"));
    if (!setup_loaded) begin
      apply_setup();
      setup_loaded = 1'b1;
    end
    if (in_narrowband != narrowband)
      switch_mode(in_narrowband);
    rt_mode = READY_RANDOM;
    cand_mode = READY_RANDOM;
    axi_ready_mode = next_random() % 2 == 0 ? READY_RANDOM : READY_HIGH;
    randomize_idle = 1'b1;
    irq_enable_setting = 32'(random_range(1, 31));
    reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
    begin_scan();
    case (moment)
      0: wait_case_samples(random_range(1, stream_length - 1));
      1: begin
        cand_mode = READY_HELD;
        cand_hold = 1'b1;
        wait (cand_tvalid);
        core_cycles(random_range(0, 8));
      end
      default: begin
        wait_case_samples(random_range(1, stream_length / 2));
        rt_block = 1'b1;
        wait (rt_waiting);
        core_cycles(random_range(0, 24));
      end
    endcase

    // reset with a read open
    set_phase($sformatf("minimum %s reset from random start %0d, %s", kind_name, round,
                        moment == 0 ? "samples flowing" : moment == 1 ? "list held" : "retune held"));
    address = random_register();
    launch_reset(core, cfg, RESET_MIN_NS, 0, 1'b0, real'(random_range(0, 40000)) / 1000.0);
    axi_read(address, value, response, aborted);
    wait_reset();
    rt_block = 1'b0;
    if (aborted && !cfg)
      fail($sformatf("read of %03h aborted by a core reset", address));
    else if (!aborted && response == RESP_SLVERR && (!core || !core_resource(address) || value != 0))
      fail($sformatf("read of %03h across the reset answered SLVERR with %08h", address, value));
    else if (!aborted && response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("read of %03h across the reset answered %02b", address, response));
    else if (!aborted && address == ADDR_ID && value != {24'h465253, 8'(list_depth)})
      fail($sformatf("ID read across the reset returned %08h", value));

    if (core) begin
      first_access_after_core_reset(40 + round % 16);
      reg_expect(ADDR_IRQ_ENABLE, cfg ? 32'h0 : irq_enable_setting, 32'hFFFF_FFFF,
                 "IRQ_ENABLE after the reset");
      check_reset_values("after the reset");
      reg_expect(ADDR_GAIN + 12'(4 * (round % 16)), 32'h4000, 32'hFFFF_FFFF, "GAIN entry after the reset");
      check_after_core_reset();
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      core_cycles(100);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the reset, once cleared");
      setup_loaded = 1'b0;
      cand_hold = 1'b0;
    end else begin
      axi_read(ADDR_SCAN_CFG, value, response, aborted);
      if (aborted || response != RESP_OKAY || value != scan_cfg_setting)
        fail($sformatf("SCAN_CFG read in the first cycle after the configuration reset: %02b %08h",
                       response, value));
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the configuration reset");
      if (cfg_irq)
        fail("cfg_irq high with IRQ_ENABLE cleared");
      reg_expect(ADDR_CTRL, ctrl_setting, 32'hFFFF_FFFF, "CTRL after the configuration reset");
      reg_expect(ADDR_MODE, {31'd0, narrowband}, 32'hFFFF_FFFF, "MODE after the configuration reset");
      reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
      irq_exact = 1'b0;
      finish_scan();
    end
  endtask

  task automatic test_reset_random();
    int kinds [0:3];
    bit modes [0:3];
    int first;

    set_phase("reset values after the power-up reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the power-up reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the power-up reset");
    check_reset_values("after the power-up reset");
    for (int code = 0; code < 64; code++)
      reg_expect(ADDR_GAIN + 12'(code * 4), 32'h4000, 32'hFFFF_FFFF,
                 $sformatf("GAIN[%0d] after the power-up reset", code));

    // every kind once, in W and in N, then one drawn at random
    first = int'(plusarg_seed() % 3);
    for (int round = 0; round < 3; round++) begin
      kinds[round] = (first + round) % 3;
      modes[round] = round == 1;
    end
    kinds[3] = random_range(0, 2);
    modes[3] = next_random() % 2 == 0;

    load_case("small");
    for (int round = 0; round < 4; round++)
      random_reset_round(round, kinds[round], modes[round]);

    set_phase("clean scan after the resets");
    rt_mode = READY_HIGH;
    cand_mode = READY_HIGH;
    axi_ready_mode = READY_HIGH;
    randomize_idle = 1'b0;
    irq_enable_setting = IRQ_ALL;
    if (!setup_loaded)
      apply_setup();
    begin_scan();
    finish_scan();
  endtask

  // A minimum-length core reset, alone or with the configuration reset, lands at a later core
  // clock edge of a register access in each round.
  task automatic transfer_sweep(input bit with_cfg, input bit in_narrowband);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [1:0]  response;
    bit          aborted;
    bit          reading;
    real         period;
    int          served;
    int          refused;

    set_phase($sformatf("%s reset sweep in %s", with_cfg ? "double" : "core", in_narrowband ? "N" : "W"));
    period = in_narrowband ? N_PERIOD_NS : period_w_ns;
    served = 0;
    refused = 0;
    for (int step = 0; step < 36; step++) begin
      if (in_narrowband)
        switch_mode(1'b1);
      address = ADDR_GAIN + 12'(4 * (20 + step));
      reading = step % 3 == 2;
      pattern = 32'h0000_5000 + 32'(step);
      launch_reset(1'b1, with_cfg, RESET_MIN_NS, 0, 1'b1,
                   period * real'(step) + real'(random_range(0, int'(period * 1000.0) - 1)) / 1000.0);
      if (reading)
        axi_read(address, value, response, aborted);
      else
        axi_write(address, pattern, 4'hF, response, aborted);
      wait_reset();

      // the next access starts in the first clk_cfg cycle after the release
      first_access_after_core_reset(step % 8);
      if (aborted && !with_cfg)
        fail($sformatf("access to %03h aborted by a core reset", address));
      else if (!aborted && response != RESP_OKAY && response != RESP_SLVERR)
        fail($sformatf("access to %03h across the reset answered %02b", address, response));
      else if (!aborted && reading && response == RESP_SLVERR && value != 0)
        fail($sformatf("refused read of %03h returned %08h", address, value));
      else if (!aborted && reading && response == RESP_OKAY && value != 32'h4000)
        fail($sformatf("read of %03h across the reset returned %08h", address, value));
      if (!aborted && response == RESP_OKAY)
        served++;
      else
        refused++;

      reg_expect(address, 32'h4000, 32'hFFFF_FFFF, "GAIN entry accessed across the reset");
      reg_expect(ADDR_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after the reset");
      reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after the reset");
      reg_expect(ADDR_IRQ_ENABLE, with_cfg ? 32'h0 : irq_enable_setting, 32'hFFFF_FFFF, "IRQ_ENABLE after the reset");
      if (with_cfg)
        reg_write(ADDR_IRQ_ENABLE, irq_enable_setting);
    end
    $display("NOTE %s reset sweep in %s: %0d of 36 accesses served, %0d refused or cut",
             with_cfg ? "double" : "core", in_narrowband ? "N" : "W", served, refused);
    if (served == 0 || refused == 0)
      fail("the reset sweep did not span the access");
  endtask

  task automatic test_reset_sweep();
    transfer_sweep(1'b1, 1'b0);
    transfer_sweep(1'b0, 1'b1);
    transfer_sweep(1'b1, 1'b1);
    switch_mode(1'b1);
    configuration_reset_sweep(N_PERIOD_NS / 2.0);

    // clean scan
    switch_mode(1'b0);
    set_phase("clean scan after the sweeps");
    load_case("small");
    apply_setup();
    begin_scan();
    finish_scan();
  endtask

  // --------------------------------------------------------------------------
  // Configuration resets across writes
  // --------------------------------------------------------------------------

  logic [31:0] list_image [0:511];
  logic [31:0] gain_image [0:63];
  logic [31:0] register_image [0:15];

  function automatic logic [31:0] image_word(logic [11:0] address);
    if (address >= ADDR_LIST)
      return list_image[9'((address - ADDR_LIST) >> 2)];
    if (address >= ADDR_COEF)
      return coef_image[8'((address - ADDR_COEF) >> 2)];
    if (address >= ADDR_GAIN)
      return gain_image[6'((address - ADDR_GAIN) >> 2)];
    return register_image[address[5:2]];
  endfunction

  function automatic void set_image(logic [11:0] address, logic [31:0] value);
    if (address >= ADDR_LIST)
      list_image[9'((address - ADDR_LIST) >> 2)] = value;
    else if (address >= ADDR_COEF)
      coef_image[8'((address - ADDR_COEF) >> 2)] = value;
    else if (address >= ADDR_GAIN)
      gain_image[6'((address - ADDR_GAIN) >> 2)] = value;
    else
      register_image[address[5:2]] = value;
    if (address == ADDR_CTRL)
      register_image[ADDR_STATUS[5:2]][4] = value[3];
  endfunction

  // The value read back once data has been written over old
  function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] old, logic [31:0] data);
    if (address >= ADDR_LIST)
      return address[2] ? {16'h0000, data[15:0]} : data;
    if (address >= ADDR_COEF)
      return data;
    if (address >= ADDR_GAIN)
      return {16'h0000, data[15:0]};
    case (address)
      ADDR_CTRL:     return data & (CTRL_CONTINUOUS | CTRL_MEM_LOADED);
      ADDR_MODE:     return {31'd0, data[0]};
      ADDR_SCAN_CFG: return {16'h0000, data[15:0]};
      ADDR_STATUS:   return old & ~(data & STATUS_START_ERROR);
      default:       return old;
    endcase
  endfunction

  // Data that changes every field of a register, or a memory word to a value other than 0
  function automatic logic [31:0] write_data(logic [11:0] address, logic [31:0] old);
    logic [31:0] data;
    data = next_random();
    case (address)
      ADDR_CTRL:     return old ^ (CTRL_CONTINUOUS | CTRL_MEM_LOADED);
      ADDR_MODE:     return {data[31:1], ~old[0]};
      ADDR_SCAN_CFG: return {data[31:16], ~old[15:0]};
      ADDR_STATUS:   return STATUS_START_ERROR;
      default: begin
        while (written_value(address, old, data) == old || written_value(address, old, data) == '0)
          data = next_random();
        return data;
      end
    endcase
  endfunction

  // Words and registers that a cut write must leave alone: the other word of the same macro
  // row and a word of a neighbouring row, or two other core registers
  function automatic int bystander_count(logic [11:0] target);
    if (target >= ADDR_GAIN && target < ADDR_COEF)
      return 1;
    return 2;
  endfunction

  function automatic logic [11:0] bystander(logic [11:0] target, int index);
    if (target >= ADDR_LIST)
      return index == 0 ? target ^ 12'h004 : target ^ 12'h008;
    if (target >= ADDR_COEF)
      return index == 0 ? target ^ 12'h004 : target ^ 12'h010;
    if (target >= ADDR_GAIN)
      return target ^ 12'h004;
    case (target)
      ADDR_CTRL:     return index == 0 ? ADDR_STATUS : ADDR_SCAN_CFG;
      ADDR_MODE:     return index == 0 ? ADDR_STATUS : ADDR_CTRL;
      ADDR_SCAN_CFG: return index == 0 ? ADDR_CTRL : ADDR_MODE;
      default:       return index == 0 ? ADDR_CTRL : ADDR_SCAN_CFG;
    endcase
  endfunction

  // The reset is kept 0.2 ns or more off every clk_w and clk_cfg edge, so that it never falls in
  // the same time step as a clock edge.
  function automatic real cut_delay(int step, real step_ns);
    real delay;
    real phase;
    delay = 0.5 + step_ns * real'(step);
    phase = delay - (period_w_ns / 2.0) * $floor(delay / (period_w_ns / 2.0));
    if (phase < 0.2 || phase > period_w_ns / 2.0 - 0.2)
      delay += 0.4;
    return delay;
  endfunction

  task automatic fill_windows();
    set_phase("fill the memory windows");
    for (int word = 0; word < 512; word++) begin
      list_image[word] = next_random();
      reg_write(ADDR_LIST + 12'(word * 4), list_image[word]);
      if (word % 2 == 1)
        list_image[word][31:16] = 16'h0000;
    end
    for (int word = 0; word < 256; word++) begin
      coef_image[word] = next_random();
      coef_known[word] = 1'b1;
      reg_write(ADDR_COEF + 12'(word * 4), coef_image[word]);
    end
    for (int code = 0; code < 64; code++) begin
      gain_image[code] = {16'h0000, 16'(next_random())};
      reg_write(ADDR_GAIN + 12'(code * 4), gain_image[code]);
    end
    for (int index = 0; index < 16; index++)
      register_image[index] = '0;
    register_image[ADDR_STATUS[5:2]] = STATUS_IDLE;
    set_image(ADDR_CTRL, CTRL_MEM_LOADED);
    set_image(ADDR_SCAN_CFG, 32'h0000_3C96);
    reg_write(ADDR_CTRL, CTRL_MEM_LOADED);
    reg_write(ADDR_SCAN_CFG, 32'h0000_3C96);
  endtask

  task automatic check_windows();
    logic [11:0] address;
    set_phase("memory windows after the sweeps");
    for (int word = 0; word < 832; word++) begin
      address = word < 512 ? ADDR_LIST + 12'(word * 4) : word < 768 ? ADDR_COEF + 12'((word - 512) * 4)
                                                                    : ADDR_GAIN + 12'((word - 768) * 4);
      reg_expect(address, image_word(address), 32'hFFFF_FFFF, $sformatf("%03h after the sweeps", address));
    end
  endtask

  // A minimum-length configuration reset lands at a later point of a write in each round, from
  // before the address handshake to after the response. The write goes to each of two targets
  // in turn, and the read-back of the target is the first access after the release. A word
  // found wrong is rewritten with fresh data, so that one fault is not hidden by the next.
  task automatic cut_write_sweep(input string name, input logic [11:0] first_target,
                                 input logic [11:0] second_target, input real step_ns);
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    bit          taken;
    bit          wrong;
    int          handshakes;
    real         started;
    real         delay;
    int          steps;
    int          unaccepted;
    int          kept_old;
    int          took_new;
    int          answered;
    string       where;

    where = $sformatf("%s writes in %s", name, narrowband ? "N" : "W");
    set_phase($sformatf("configuration reset across %s", where));
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    // a write of the value held sets the length
    started = $realtime;
    reg_write(first_target, first_target == ADDR_STATUS ? 32'h0 : image_word(first_target));
    steps = int'(($realtime - started + 2.0 * period_w_ns) / step_ns);
    if (first_target != second_target)
      steps *= 2;

    unaccepted = 0;
    kept_old = 0;
    took_new = 0;
    answered = 0;
    for (int step = 0; step < steps; step++) begin
      target = step % 2 == 0 ? first_target : second_target;
      if (target == ADDR_STATUS) begin
        reg_write(ADDR_CTRL, CTRL_START);
        set_image(ADDR_CTRL, 32'h0);
        register_image[ADDR_STATUS[5:2]] |= STATUS_START_ERROR;
      end
      old_value = image_word(target);
      data = write_data(target, old_value);
      new_value = written_value(target, old_value, data);
      handshakes = write_handshakes;
      delay = cut_delay(first_target != second_target ? step / 2 : step, step_ns);
      launch_reset(1'b0, 1'b1, RESET_MIN_NS, 0, 1'b1, delay);
      axi_write(target, data, 4'hF, response, aborted);
      wait_reset();
      taken = write_handshakes != handshakes;

      // first access after the release
      reg_read(target, value);
      wrong = 1'b0;
      if (!aborted) begin
        answered++;
        if (response != RESP_OKAY || value != new_value) begin
          fail($sformatf("%03h write answered %02b before a reset %0.1f ns in, reads %08h (new %08h)", target,
                         response, delay, value, new_value));
          wrong = 1'b1;
        end
      end else if (!taken) begin
        unaccepted++;
        if (value != old_value) begin
          fail($sformatf("%03h write cut before its address handshake (%0.1f ns in) reads %08h (old %08h)",
                         target, delay, value, old_value));
          wrong = 1'b1;
        end
      end else if (value == old_value) begin
        kept_old++;
      end else if (value == new_value) begin
        took_new++;
      end else begin
        fail($sformatf("%03h reads %08h after a reset %0.1f ns into its write (old %08h, new %08h)", target, value,
                       delay, old_value, new_value));
        wrong = 1'b1;
      end
      set_image(target, value);

      // A MODE write that took effect switches the clock at once, as the engine is idle.
      if (target == ADDR_MODE) begin
        wait_status(STATUS_ACTIVE_MODE | STATUS_SWITCH_PENDING, value[0] ? STATUS_ACTIVE_MODE : 32'h0, 20_000.0,
                    "clock switch after a cut MODE write");
        narrowband = value[0];
        sample_spacing = value[0] ? 8 : 4;
        register_image[ADDR_STATUS[5:2]][2] = value[0];
      end

      if (wrong && target >= ADDR_GAIN) begin
        data = write_data(target, value);
        reg_write(target, data);
        set_image(target, written_value(target, value, data));
      end

      for (int index = 0; index < bystander_count(target); index++) begin
        other = bystander(target, index);
        reg_read(other, value);
        if (value != image_word(other)) begin
          fail($sformatf("%03h reads %08h after a reset %0.1f ns into the write to %03h (was %08h)", other, value,
                         delay, target, image_word(other)));
          if (other < ADDR_GAIN)
            set_image(other, value);
          else
            reg_write(other, image_word(other));
        end
      end
    end

    $display("NOTE %s: %0d resets %0.1f to %0.1f ns after the write was presented, ", where, steps,
             cut_delay(0, step_ns), delay, "%0d before the address handshake, %0d with the write open ", unaccepted,
             kept_old + took_new, "(%0d kept the old value, %0d took the new one), %0d after the response", kept_old,
             took_new, answered);
    if (unaccepted == 0 || kept_old == 0 || took_new == 0 || answered == 0)
      fail($sformatf("the configuration reset sweep over %s did not span the write", where));

    // The resets clear IRQ_ENABLE and leave every core register, MEM_LOADED included.
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the configuration resets");
    for (int index = 4; index < 8; index++)
      reg_expect(12'(index * 4), register_image[index], 32'hFFFF_FFFF,
                 $sformatf("%03h after the sweep over %s", 12'(index * 4), where));
  endtask

  task automatic test_reset_writes();
    fill_windows();
    cut_write_sweep("LIST", ADDR_LIST + 12'h128, ADDR_LIST + 12'h12C, period_w_ns / 3.0);
    cut_write_sweep("COEF", ADDR_COEF + 12'h0D4, ADDR_COEF + 12'h0D8, period_w_ns / 3.0);
    cut_write_sweep("GAIN", ADDR_GAIN + 12'h054, ADDR_GAIN + 12'h0A8, period_w_ns / 3.0);
    cut_write_sweep("CTRL", ADDR_CTRL, ADDR_CTRL, period_w_ns / 2.0);
    cut_write_sweep("SCAN_CFG", ADDR_SCAN_CFG, ADDR_SCAN_CFG, period_w_ns / 2.0);
    cut_write_sweep("STATUS", ADDR_STATUS, ADDR_STATUS, period_w_ns / 2.0);
    cut_write_sweep("MODE", ADDR_MODE, ADDR_MODE, period_w_ns / 2.0);

    // N
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    if (!narrowband)
      switch_mode(1'b1);
    set_image(ADDR_MODE, 32'h1);
    register_image[ADDR_STATUS[5:2]][2] = 1'b1;
    cut_write_sweep("LIST", ADDR_LIST + 12'h350, ADDR_LIST + 12'h354, N_PERIOD_NS / 3.0);
    switch_mode(1'b0);
    check_windows();
  endtask

  task automatic test_two_cases(string first, string second);
    run_case(first, 1'b0);
    run_case(second, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  int selected_run = 0;

  initial begin : main
    string root;
    random_state = plusarg_seed() * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    if ($value$plusargs("cases=%s", root))
      case_root = root;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    for (int word = 0; word < 256; word++) begin
      coef_image[word] = '0;
      coef_known[word] = 1'b0;
    end
    $display("TEST %s seed %0d clk_w %0.3f ns", test_name, plusarg_seed(), plusarg_period());

    // The block first runs unreset from its initial state, which the gate-level runs draw at random.
    // The falling pins then reach every reset net as an edge, as a reset acts on its level in silicon,
    // whereas a pin held low from time 0 resets a flop only at one of its clock edges.
    if (test_name == "reset_random") begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      set_phase("power-up without reset");
      #(101.0);
      set_phase("power-up reset at the minimum length");
      apply_reset(1'b1, 1'b1, RESET_MIN_NS);
    end else begin
      #(1.0);
      fresh_start();
    end
    read_depth();

    case (test_name)
      "workload":      selected_run = 1;
      "workload_n":    selected_run = 2;
      "resets":        selected_run = 3;
      "mode_switch":   selected_run = 4;
      "ready_random":  selected_run = 5;
      "back_pressure": selected_run = 6;
      "gain_steps":    selected_run = 7;
      "masked":        selected_run = 8;
      "full_scale":    selected_run = 9;
      "list_extremes": selected_run = 10;
      "late_ready":    selected_run = 11;
      "registers":     selected_run = 12;
      "reset_random":  selected_run = 13;
      "reset_sweep":   selected_run = 14;
      "reset_writes":  selected_run = 15;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
  end

  // Each run is a process of its own, which keeps every compiled function small.
  initial begin : run_workload
    wait (selected_run == 1);
    test_workload();
    finish_bench();
  end

  initial begin : run_workload_n
    wait (selected_run == 2);
    test_workload_n();
    finish_bench();
  end

  initial begin : run_resets
    wait (selected_run == 3);
    test_resets();
    finish_bench();
  end

  initial begin : run_mode_switch
    wait (selected_run == 4);
    test_mode_switch();
    finish_bench();
  end

  initial begin : run_ready_random
    wait (selected_run == 5);
    test_ready_random();
    finish_bench();
  end

  initial begin : run_back_pressure
    wait (selected_run == 6);
    test_back_pressure();
    finish_bench();
  end

  initial begin : run_gain_steps
    wait (selected_run == 7);
    run_case("gain_steps", 1'b0);
    finish_bench();
  end

  initial begin : run_masked
    wait (selected_run == 8);
    run_case("masked", 1'b0);
    finish_bench();
  end

  initial begin : run_full_scale
    wait (selected_run == 9);
    test_two_cases("full_scale", "dwell_max");
    finish_bench();
  end

  initial begin : run_list_extremes
    wait (selected_run == 10);
    test_two_cases("list_one", "list_full");
    finish_bench();
  end

  initial begin : run_late_ready
    wait (selected_run == 11);
    test_two_cases("late_ready", "short");
    finish_bench();
  end

  initial begin : run_registers
    wait (selected_run == 12);
    test_registers();
    finish_bench();
  end

  initial begin : run_reset_random
    wait (selected_run == 13);
    test_reset_random();
    finish_bench();
  end

  initial begin : run_reset_sweep
    wait (selected_run == 14);
    test_reset_sweep();
    finish_bench();
  end

  initial begin : run_reset_writes
    wait (selected_run == 15);
    test_reset_writes();
    finish_bench();
  end

endmodule
