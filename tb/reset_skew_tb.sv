// ============================================================================
// reset_skew_tb.sv : register port rules across skewed bridge resets
// ============================================================================

`timescale 1ns/1ps

module reset_skew_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real W_PERIOD_NS    = 8.138;
  localparam real CFG_PERIOD_NS  = 2.0 * W_PERIOD_NS;
  localparam real N_PERIOD_NS    = 9.765;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RESET_NS       = 66.0;
  localparam real WATCHDOG_NS    = 1.0e7;

  localparam int ACCESS_CYCLES   = 200;
  localparam int RECOVERY_CYCLES = 8;
  localparam int POLL_LIMIT      = 50;
  localparam int OFFSETS         = 12;
  localparam int EVENT_OFFSETS   = 30;

  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CTRL       = 12'h010;
  localparam logic [11:0] ADDR_MODE       = 12'h014;
  localparam logic [11:0] ADDR_SCAN_CFG   = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_GAIN_5     = 12'h214;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] GAIN_RESET = 32'h0000_4000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk_w = 1'b0;
  logic        clk_n = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [27:0] dfe_sample = '0;
  logic        dfe_valid = 1'b0;
  logic [5:0]  dfe_gain = '0;
  logic        dfe_settle = 1'b0;
  logic [39:0] rt_data;
  logic        rt_valid;
  logic        rt_ready = 1'b1;
  logic [63:0] cand_tdata;
  logic        cand_tvalid;
  logic        cand_tlast;
  logic        cand_tready = 1'b1;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = 4'hF;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic        cfg_irq;

  festoon_rse dut (.*);

  // --------------------------------------------------------------------------
  // Plusargs
  // --------------------------------------------------------------------------

  int    seed = 1;
  string scenarios = "123";
  int    report_limit = 5;
  real   skew_ns = 1.5;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenarios=%s", scenarios));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("skew_ns=%f", skew_ns));
  end

  // The offsets split the skew range into equal steps, and each seed takes
  // another quarter of a step, so four seeds place a reset every 0.03 ns
  function automatic real offset_ns(input int index, input int steps);
    real range_ns = skew_ns > 0.0 ? skew_ns : 1.5;
    return range_ns * (index + 0.125 + 0.25 * ((seed - 1) % 4)) / steps;
  endfunction

  function automatic bit scenario_selected(input int number);
    for (int i = 0; i < scenarios.len(); i++)
      if (scenarios[i] == "0" + number)
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_cfg toggles on every clk_w rising edge, as the chip's divider does
  initial begin : clock_w_and_cfg
    forever begin
      #(W_PERIOD_NS / 2.0);
      clk_w = 1'b1;
      clk_cfg = ~clk_cfg;
      #(W_PERIOD_NS / 2.0);
      clk_w = 1'b0;
    end
  end

  // The start phase is read here, because the plusarg block may run later
  initial begin : clock_n
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(real'(phase_seed * 7919 % 9765) / 1000.0);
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

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int    scenario = 0;
  string trial_name = "setup";
  bit    trial_failed = 1'b0;
  int    trial_count [1:3];
  int    violation_count [1:3];
  int    report_count [1:3];
  int    error_count = 0;

  // Outcomes of the trials that passed, to show that the resets land on
  // both sides of each write and each acknowledge
  int    writes_cut_done = 0;
  int    writes_cut_undone = 0;
  int    reads_okay = 0;
  int    reads_slverr = 0;

  initial begin
    for (int number = 1; number <= 3; number++) begin
      trial_count[number] = 0;
      violation_count[number] = 0;
      report_count[number] = 0;
    end
  end

  // A trial counts once however many of its checks fail
  function automatic void violation(input string message);
    if (scenario == 0) begin
      error(message);
      return;
    end
    if (!trial_failed)
      violation_count[scenario]++;
    trial_failed = 1'b1;
    report_count[scenario]++;
    if (report_count[scenario] <= report_limit)
      $display("VIOLATION scenario %0d seed %0d at %0.3f ns, %s: %s", scenario, seed, $realtime, trial_name,
               message);
  endfunction

  // Errors are faults of the run itself, not of the design
  function automatic void error(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A master on the configuration reset drops its valids with the reset
  int cfg_resets = 0;

  task automatic cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_resets++;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    #(RESET_NS);
    rst_cfg_n = 1'b1;
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic both_resets();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_resets++;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit  write_open = 1'b0;
  bit  read_open = 1'b0;
  real issue_ns = 0.0;
  real response_ns = 0.0;

  // An access cut by a configuration reset returns unanswered, any other
  // access must be answered
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    int cycles = 0;
    bit taken = 1'b0;
    int resets;

    answered = 1'b0;
    response = 2'bxx;
    @(negedge clk_cfg);
    resets = cfg_resets;
    issue_ns = $realtime;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    write_open = 1'b1;
    while (cycles < ACCESS_CYCLES && cfg_resets == resets) begin
      @(posedge clk_cfg);
      if (cfg_resets != resets)
        break;
      if (taken && cfg_bvalid === 1'b1) begin
        response = cfg_bresp;
        response_ns = $realtime;
        answered = 1'b1;
        break;
      end
      if (cfg_awready === 1'b1)
        taken = 1'b1;
      @(negedge clk_cfg);
      if (taken && cfg_resets == resets) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
      end
      cycles++;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    write_open = 1'b0;
    if (!answered && cfg_resets == resets)
      violation($sformatf("write %03h got no response", address));
    else if (answered && $isunknown(response))
      violation($sformatf("write %03h: unknown response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int cycles = 0;
    bit taken = 1'b0;
    int resets;

    answered = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(negedge clk_cfg);
    resets = cfg_resets;
    issue_ns = $realtime;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    read_open = 1'b1;
    while (cycles < ACCESS_CYCLES && cfg_resets == resets) begin
      @(posedge clk_cfg);
      if (cfg_resets != resets)
        break;
      if (taken && cfg_rvalid === 1'b1) begin
        data = cfg_rdata;
        response = cfg_rresp;
        response_ns = $realtime;
        answered = 1'b1;
        break;
      end
      if (cfg_arready === 1'b1)
        taken = 1'b1;
      @(negedge clk_cfg);
      if (taken && cfg_resets == resets)
        cfg_arvalid = 1'b0;
      cycles++;
    end
    cfg_arvalid = 1'b0;
    read_open = 1'b0;
    if (!answered && cfg_resets == resets)
      violation($sformatf("read %03h got no response", address));
    else if (answered && ($isunknown(response) || $isunknown(data)))
      violation($sformatf("read %03h: unknown response %b or data %08h", address, response, data));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    axi_write(address, data, response, answered);
    if (answered && response !== RESP_OKAY)
      violation($sformatf("write %03h = %08h: response %b", address, data, response));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    axi_read(address, data, response, answered);
    if (answered && response !== RESP_OKAY)
      violation($sformatf("read %03h: response %b", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_okay(address, data);
    if (data !== expected)
      violation($sformatf("%03h reads %08h, expected %08h", address, data, expected));
  endtask

  // A response is only taken while an access of its kind is open. Checked on
  // the falling edge, after the valids have settled.
  always @(negedge clk_cfg) begin
    if (cfg_bvalid === 1'b1 && !write_open)
      violation("B response without an open write");
    if (cfg_rvalid === 1'b1 && !read_open)
      violation("R response without an open read");
  end

  // --------------------------------------------------------------------------
  // Tracked words
  // --------------------------------------------------------------------------

  // Words that a skewed write could reach: the five targets, and for each
  // the words at its address with one or two address bits cleared
  localparam int WORDS = 15;

  localparam int LIST_TARGET     = 3;
  localparam int COEF_TARGET     = 7;
  localparam int GAIN_TARGET     = 11;
  localparam int CTRL_TARGET     = 12;
  localparam int MODE_WORD       = 13;
  localparam int SCAN_CFG_TARGET = 14;

  logic [31:0] word_value [WORDS];

  function automatic logic [11:0] word_address(input int word);
    case (word)
      0:       return 12'h800;
      1:       return 12'h804;
      2:       return 12'h808;
      3:       return 12'h80C;
      4:       return 12'h40C;
      5:       return 12'h414;
      6:       return 12'h418;
      7:       return 12'h41C;
      8:       return 12'h200;
      9:       return 12'h204;
      10:      return 12'h208;
      11:      return 12'h20C;
      12:      return ADDR_CTRL;
      13:      return ADDR_MODE;
      default: return ADDR_SCAN_CFG;
    endcase
  endfunction

  // Neighbour values share bits with both target values, so a neighbour
  // that takes part of either is seen
  function automatic logic [31:0] word_reset_value(input int word);
    case (word)
      0:       return 32'h6A09_E667;
      1:       return 32'h0000_BB67;
      2:       return 32'h9E37_79B9;
      3:       return 32'h0000_C3A5;
      4:       return 32'h510E_527F;
      5:       return 32'h9B05_688C;
      6:       return 32'h1F83_D9AB;
      7:       return 32'hC3A5_5A3C;
      8:       return 32'h0000_4812;
      9:       return 32'h0000_8421;
      10:      return 32'h0000_6006;
      11:      return 32'h0000_C3A5;
      12:      return 32'h0000_0004;
      13:      return 32'h0000_0000;
      default: return 32'h0000_C3A4;
    endcase
  endfunction

  // The two values written in turn share no bit, so a partly taken word
  // equals neither. SCAN_CFG and CTRL values keep START (bit 0) clear.
  function automatic logic [31:0] target_value(input int word, input bit second);
    case (word)
      LIST_TARGET:     return second ? 32'h0000_3C5A : 32'h0000_C3A5;
      COEF_TARGET:     return second ? 32'h3C5A_A5C3 : 32'hC3A5_5A3C;
      GAIN_TARGET:     return second ? 32'h0000_3C5A : 32'h0000_C3A5;
      CTRL_TARGET:     return second ? 32'h0000_0008 : 32'h0000_0004;
      default:         return second ? 32'h0000_3C5A : 32'h0000_C3A4;
    endcase
  endfunction

  function automatic string target_name(input int word);
    case (word)
      LIST_TARGET:     return "LIST";
      COEF_TARGET:     return "COEF";
      GAIN_TARGET:     return "GAIN";
      CTRL_TARGET:     return "CTRL";
      default:         return "SCAN_CFG";
    endcase
  endfunction

  function automatic int related_word(input int target, input int index);
    case (target)
      LIST_TARGET:     return 2 - index;
      COEF_TARGET:     return 6 - index;
      GAIN_TARGET:     return 10 - index;
      CTRL_TARGET:     return index == 0 ? SCAN_CFG_TARGET : MODE_WORD;
      default:         return index == 0 ? CTRL_TARGET : MODE_WORD;
    endcase
  endfunction

  function automatic int related_count(input int target);
    return (target == CTRL_TARGET || target == SCAN_CFG_TARGET) ? 2 : 3;
  endfunction

  task automatic load_words();
    for (int word = 0; word < WORDS; word++)
      write_okay(word_address(word), word_value[word]);
  endtask

  // Both resets, then every tracked word written again
  task automatic restore();
    both_resets();
    load_words();
  endtask

  // --------------------------------------------------------------------------
  // Scenario 1: configuration reset during a core write
  // --------------------------------------------------------------------------

  task automatic write_trial(input int target, input int edge_number, input real lead_ns);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    int          word;

    address = word_address(target);
    old_value = word_value[target];
    new_value = target_value(target, old_value == target_value(target, 1'b0));
    trial_name = $sformatf("%s write %03h = %08h, reset %0.3f ns before clk_w edge %0d", target_name(target), address,
                           new_value, lead_ns, edge_number);
    trial_failed = 1'b0;
    trial_count[1]++;

    fork
      axi_write(address, new_value, response, answered);
      begin
        @(negedge clk_cfg);
        #(edge_number * W_PERIOD_NS - lead_ns);
        cfg_reset();
      end
    join
    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);

    if (answered && response !== RESP_OKAY)
      violation($sformatf("write answered with response %b", response));

    read_okay(address, data);
    if (data === new_value) begin
      word_value[target] = new_value;
    end else if (data === old_value) begin
      if (answered)
        violation($sformatf("write answered, but %03h still reads the old %08h", address, data));
    end else begin
      violation($sformatf("%03h reads %08h, neither old %08h nor new %08h", address, data, old_value, new_value));
    end

    for (int index = 0; index < related_count(target); index++) begin
      word = related_word(target, index);
      read_okay(word_address(word), data);
      if (data !== word_value[word])
        violation($sformatf("other word %03h reads %08h, expected %08h", word_address(word), data, word_value[word]));
    end

    if (trial_failed) begin
      word_value[target] = old_value;
      restore();
    end else if (!answered) begin
      if (word_value[target] === new_value)
        writes_cut_done++;
      else
        writes_cut_undone++;
    end
  endtask

  // The edges swept are those from the write's issue to its response in a
  // run without reset
  task automatic scenario_writes();
    int targets [5] = '{LIST_TARGET, COEF_TARGET, GAIN_TARGET, SCAN_CFG_TARGET, CTRL_TARGET};
    int edges;
    int target;

    scenario = 1;
    trial_name = "setup";
    for (int word = 0; word < WORDS; word++)
      word_value[word] = word_reset_value(word);
    restore();

    foreach (targets[position]) begin
      target = targets[position];
      trial_name = $sformatf("%s calibration", target_name(target));
      word_value[target] = target_value(target, 1'b1);
      write_okay(word_address(target), word_value[target]);
      edges = $rtoi((response_ns - issue_ns) / W_PERIOD_NS + 0.5);
      $display("scenario 1: %s write %03h answered after %0d clk_w edges", target_name(target),
               word_address(target), edges);
      for (int edge_number = 1; edge_number <= edges; edge_number++)
        for (int offset = 0; offset < OFFSETS; offset++)
          write_trial(target, edge_number, offset_ns(offset, OFFSETS));
    end
  endtask

  // --------------------------------------------------------------------------
  // Scenario 2: core reset after an odd number of events
  // --------------------------------------------------------------------------

  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;

  always @(posedge clk_cfg) begin
    if (irq_watch && cfg_irq !== 1'b0 && !irq_seen) begin
      irq_seen = 1'b1;
      violation($sformatf("cfg_irq is %b", cfg_irq));
    end
  end

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int count = 0; count < POLL_LIMIT; count++) begin
      read_okay(address, data);
      if ((data & mask) === value)
        return;
    end
    violation($sformatf("%03h never reads %08h under %08h", address, value, mask));
  endtask

  // One MODE_SWITCHED event since the last core reset leaves its toggle at 1
  task automatic event_trial(input real lead_ns);
    logic [31:0] data;

    trial_name = $sformatf("core reset %0.3f ns before a clk_cfg edge, one MODE_SWITCHED", lead_ns);
    trial_failed = 1'b0;
    trial_count[2]++;

    write_okay(ADDR_MODE, 32'h1);
    poll(ADDR_STATUS, 32'h4, 32'h4);
    poll(ADDR_IRQ_STATUS, 32'h10, 32'h10);
    write_okay(ADDR_IRQ_STATUS, 32'h1F);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    if (trial_failed) begin
      both_resets();
      write_okay(ADDR_IRQ_ENABLE, 32'h1F);
      return;
    end

    irq_seen = 1'b0;
    irq_watch = 1'b1;
    @(posedge clk_cfg);
    #(CFG_PERIOD_NS - lead_ns);
    core_reset();
    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);
    read_okay(ADDR_IRQ_STATUS, data);
    if (data !== 32'h0)
      violation($sformatf("IRQ_STATUS reads %08h after the core reset", data));
    read_expect(ADDR_STATUS, 32'h2);
    irq_watch = 1'b0;

    if (trial_failed) begin
      write_okay(ADDR_IRQ_STATUS, 32'h1F);
      read_expect(ADDR_IRQ_STATUS, 32'h0);
    end
  endtask

  task automatic scenario_events();
    scenario = 2;
    trial_name = "setup";
    both_resets();
    write_okay(ADDR_IRQ_ENABLE, 32'h1F);
    for (int offset = 0; offset < EVENT_OFFSETS; offset++)
      event_trial(offset_ns(offset, EVENT_OFFSETS));
  endtask

  // --------------------------------------------------------------------------
  // Scenario 3: core reset with a core read open
  // --------------------------------------------------------------------------

  // Three core writes since the last core reset leave the acknowledge toggle
  // at 1, and the last one leaves 0 as the bridge's read data
  task automatic prepare_read();
    write_okay(ADDR_GAIN_5, 32'h1234);
    write_okay(ADDR_SCAN_CFG, 32'h0305);
    write_okay(ADDR_CTRL, 32'h0);
  endtask

  task automatic read_trial(input logic [11:0] address, input logic [31:0] held, input int edge_number,
                            input real lead_ns);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    trial_name = $sformatf("read %03h holding %08h, core reset %0.3f ns before clk_cfg edge %0d", address, held,
                           lead_ns, edge_number);
    trial_failed = 1'b0;
    trial_count[3]++;

    prepare_read();
    fork
      axi_read(address, data, response, answered);
      begin
        @(negedge clk_cfg);
        #((edge_number - 0.5) * CFG_PERIOD_NS - lead_ns);
        core_reset();
      end
    join
    if (answered) begin
      if (response === RESP_SLVERR) begin
        reads_slverr++;
        if (data !== 32'h0)
          violation($sformatf("SLVERR with read data %08h", data));
      end else if (response === RESP_OKAY) begin
        reads_okay++;
        if (data !== held)
          violation($sformatf("OKAY with read data %08h, the core held %08h", data, held));
      end else begin
        violation($sformatf("response %b", response));
      end
    end

    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);
    read_expect(ADDR_GAIN_5, GAIN_RESET);
    read_expect(ADDR_SCAN_CFG, 32'h0);
    if (trial_failed)
      both_resets();
  endtask

  task automatic scenario_reads();
    logic [31:0] data;
    int          edges;

    scenario = 3;
    trial_name = "calibration";
    both_resets();
    prepare_read();
    read_okay(ADDR_GAIN_5, data);
    edges = $rtoi((response_ns - issue_ns) / CFG_PERIOD_NS + 0.75);
    $display("scenario 3: read %03h answered after %0d clk_cfg edges", ADDR_GAIN_5, edges);
    core_reset();
    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);

    for (int edge_number = 1; edge_number <= edges; edge_number++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if ((edge_number + offset) % 2 == 0)
          read_trial(ADDR_GAIN_5, 32'h1234, edge_number, offset_ns(offset, OFFSETS));
        else
          read_trial(ADDR_SCAN_CFG, 32'h0305, edge_number, offset_ns(offset, OFFSETS));
      end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  bit finished = 1'b0;

  function automatic void finish_run();
    int total = 0;
    if (finished)
      return;
    finished = 1'b1;
    $display("outcome %0d %0d %0d %0d", writes_cut_done, writes_cut_undone, reads_okay, reads_slverr);
    for (int number = 1; number <= 3; number++) begin
      $display("scenario %0d: %0d trials, %0d failed", number, trial_count[number], violation_count[number]);
      total += violation_count[number];
    end
    if (error_count > 0)
      $display("RESET SKEW ERROR");
    else if (total > 0)
      $display("RESET SKEW FAIL");
    else
      $display("RESET SKEW PASS");
    $finish(0);
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    error("watchdog expired");
    finish_run();
  end

  initial begin : stimulus
    $display("seed %0d, scenarios %s, skew 0 to %0.2f ns", seed, scenarios, skew_ns);

    // Both resets from the unknown start
    #(10.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (RECOVERY_CYCLES) @(posedge clk_cfg);

    if (scenario_selected(1))
      scenario_writes();
    if (scenario_selected(2))
      scenario_events();
    if (scenario_selected(3))
      scenario_reads();
    finish_run();
  end

endmodule
