`timescale 1ns/1ps

module snowfinch_mce_tb;

  localparam int RING_CYCLES = 384;
  localparam int REFRESH_CYCLES = 310;
  localparam int WINDOW_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int MAX_MISMATCHES = 10;
  localparam real CFG_HALF_PERIOD_NS = 2.0;

  typedef struct packed {
    logic        rst_n;
    logic        cfg_rst_n;
    logic        valid;
    logic        block_start;
    logic        pilot;
    logic [63:0] data;
  } stim_line_t;

  typedef struct packed {
    logic        block_start;
    logic        pilot;
    logic [63:0] data;
  } output_line_t;

  typedef struct packed {
    int          cycle;
    logic [7:0]  kind;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
  } cfg_op_t;

  typedef struct packed {
    int   start;
    logic pilot;
  } window_t;

  // ports
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  // resets start high, so that line 0 gives their asynchronous inputs a falling edge at time 0
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic        fft_block_start = 1'b0;
  logic        fft_pilot = 1'b0;
  logic [63:0] fft_word = '0;
  logic        ifft_valid;
  logic        ifft_block_start;
  logic        ifft_pilot;
  logic [7:0]  ifft_b0_xi;
  logic [7:0]  ifft_b0_xq;
  logic [7:0]  ifft_b0_yi;
  logic [7:0]  ifft_b0_yq;
  logic [7:0]  ifft_b1_xi;
  logic [7:0]  ifft_b1_xq;
  logic [7:0]  ifft_b1_yi;
  logic [7:0]  ifft_b1_yq;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic        cfg_ready;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_ready = 1'b1;
  logic [7:0]  scan_out;
  logic [63:0] ifft_word;

  assign ifft_word = {ifft_b1_yq, ifft_b1_yi, ifft_b1_xq, ifft_b1_xi, ifft_b0_yq, ifft_b0_yi, ifft_b0_xq, ifft_b0_xi};

  snowfinch_mce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .fft_valid        (fft_valid),
    .fft_block_start  (fft_block_start),
    .fft_pilot        (fft_pilot),
    .fft_b0_xi        (fft_word[7:0]),
    .fft_b0_xq        (fft_word[15:8]),
    .fft_b0_yi        (fft_word[23:16]),
    .fft_b0_yq        (fft_word[31:24]),
    .fft_b1_xi        (fft_word[39:32]),
    .fft_b1_xq        (fft_word[47:40]),
    .fft_b1_yi        (fft_word[55:48]),
    .fft_b1_yq        (fft_word[63:56]),
    .ifft_valid       (ifft_valid),
    .ifft_block_start (ifft_block_start),
    .ifft_pilot       (ifft_pilot),
    .ifft_b0_xi       (ifft_b0_xi),
    .ifft_b0_xq       (ifft_b0_xq),
    .ifft_b0_yi       (ifft_b0_yi),
    .ifft_b0_yq       (ifft_b0_yq),
    .ifft_b1_xi       (ifft_b1_xi),
    .ifft_b1_xq       (ifft_b1_xq),
    .ifft_b1_yi       (ifft_b1_yi),
    .ifft_b1_yq       (ifft_b1_yq),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // run settings and case files
  string        run_name = "";
  real          period_ns = 0.941;
  int           cfg_phase_ps = 0;
  int           latency = -1;
  stim_line_t   stim[$];
  output_line_t expected[$];
  cfg_op_t      cfg_ops[$];
  bit           running = 1'b0;
  int           mismatches = 0;
  int           mismatch_cycles[$];

  // core side
  int           cycles_done = 0;
  bit           core_reset_seen = 1'b0;
  int           core_released = 0;
  bit           window_open = 1'b0;
  int           window_start = 0;
  window_t      in_flight[$];
  window_t      opened[$];
  bit           output_open = 1'b0;
  int           output_offset = 0;
  int           output_index = 0;
  int           longest_latency = -1;
  int           windows_measured = 0;
  bit           presented[int];
  int           valid_cycles[$];

  // configuration side
  int           cfg_edges = 0;
  bit           cfg_reset_seen = 1'b0;
  int           cfg_released = 0;
  int           cfg_reset_count = 0;
  int           cfg_resets_handled = 0;
  int           op_index = 0;
  bit           op_active = 1'b0;
  int           op_step = 0;
  int           op_done_edge = -1;
  int           hold_left = 0;
  bit           expect_data_word = 1'b0;
  bit           read_waiting = 1'b0;
  int           read_edge = 0;
  bit           response_late = 1'b0;
  bit           spurious_seen = 1'b0;

  function automatic string show(output_line_t line);
    return $sformatf("(block_start %0d, pilot %0d, word %016h)", line.block_start, line.pilot, line.data);
  endfunction

  function automatic void mismatch(int cycle, string what);
    mismatches++;
    mismatch_cycles.push_back(cycle);
    $display("MISMATCH run=%s cycle=%0d: %s", run_name, cycle, what);
    if (mismatches >= MAX_MISMATCHES) begin
      $display("stopping after %0d mismatches", mismatches);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void setup_error(string what);
    $display("ERROR run=%s: %s", run_name, what);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic bit next_line(int fd, output string text);
    string token;
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s", token) < 1)
        continue;
      if (token.substr(0, 0) == "#")
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_case(string file);
    int fd;
    fd = $fopen({"tests/cases/", run_name, "/", file}, "r");
    if (fd == 0)
      setup_error({"cannot open tests/cases/", run_name, "/", file});
    return fd;
  endfunction

  // case loading
  function automatic void load_stim();
    int fd;
    string text;
    int fields;
    int rst_bit;
    int cfg_rst_bit;
    int valid_bit;
    int start_bit;
    int pilot_bit;
    logic [63:0] data;

    fd = open_case("stim.txt");
    while (next_line(fd, text)) begin
      fields = $sscanf(text, "%d %d %d %d %d %h", rst_bit, cfg_rst_bit, valid_bit, start_bit, pilot_bit, data);
      if (fields != 6)
        setup_error({"stim.txt: cannot read line: ", text});
      stim.push_back('{rst_bit[0], cfg_rst_bit[0], valid_bit[0], start_bit[0], pilot_bit[0], data});
    end
    $fclose(fd);
    if (stim.size() == 0)
      setup_error("stim.txt holds no cycles");
  endfunction

  function automatic void load_cfg();
    int fd;
    string text;
    string kind;
    int cycle;
    int count;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] mask;

    fd = open_case("cfg.txt");
    while (next_line(fd, text)) begin
      address = '0;
      value = '0;
      mask = '0;
      if ($sscanf(text, "%d %s", cycle, kind) != 2)
        setup_error({"cfg.txt: cannot read line: ", text});
      case (kind)
        "W": if ($sscanf(text, "%d %s %h %h", cycle, kind, address, value) != 4)
               setup_error({"cfg.txt: cannot read line: ", text});
        "R": if ($sscanf(text, "%d %s %h %h %h", cycle, kind, address, value, mask) != 5)
               setup_error({"cfg.txt: cannot read line: ", text});
        "H": if ($sscanf(text, "%d %s %h", cycle, kind, value) != 3)
               setup_error({"cfg.txt: cannot read line: ", text});
        "B": begin
          if ($sscanf(text, "%d %s %d", cycle, kind, count) != 3 || count < 0)
            setup_error({"cfg.txt: cannot read line: ", text});
          value = count;
        end
        default: setup_error({"cfg.txt: unknown operation: ", text});
      endcase
      cfg_ops.push_back('{cycle, kind.getc(0), address, value, mask});
    end
    $fclose(fd);
  endfunction

  function automatic void load_expected();
    int fd;
    string text;
    string token;
    int start_bit;
    int pilot_bit;
    logic [63:0] data;

    fd = open_case("exp.txt");
    while (next_line(fd, text)) begin
      void'($sscanf(text, "%s", token));
      if (token == "L") begin
        if ($sscanf(text, "%s %d", token, latency) != 2)
          setup_error({"exp.txt: cannot read line: ", text});
      end else if (token != "F") begin
        if ($sscanf(text, "%d %d %h", start_bit, pilot_bit, data) != 3)
          setup_error({"exp.txt: cannot read line: ", text});
        expected.push_back('{start_bit[0], pilot_bit[0], data});
      end
    end
    $fclose(fd);
    if (latency < 0)
      setup_error("exp.txt has no L line");
  endfunction

  // stimulus
  function automatic stim_line_t line_at(int n);
    stim_line_t idle;
    if (n < stim.size())
      return stim[n];
    idle = '0;
    idle.rst_n = stim[stim.size() - 1].rst_n;
    idle.cfg_rst_n = stim[stim.size() - 1].cfg_rst_n;
    return idle;
  endfunction

  task automatic apply_line(int n);
    stim_line_t line;
    line = line_at(n);
    rst_n <= line.rst_n;
    cfg_rst_n <= line.cfg_rst_n;
    fft_valid <= line.valid;
    fft_block_start <= line.block_start;
    fft_pilot <= line.pilot;
    fft_word <= line.data;
  endtask

  initial begin
    int period_ps;
    real low_ns;
    real high_ns;

    if (!$value$plusargs("test=%s", run_name))
      setup_error("no +test=<run> given");
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2 || cfg_phase_ps < 0)
      setup_error($sformatf("bad clock settings: period %0d ps, cfg phase %0d ps", period_ps, cfg_phase_ps));
    low_ns = (period_ps / 2) / 1000.0;
    high_ns = (period_ps - period_ps / 2) / 1000.0;

    load_stim();
    load_cfg();
    load_expected();
    $display("run %s: %0d cycles, %0d configuration operations, %0d output lines, clk %0d ps, cfg_clk phase %0d ps",
             run_name, stim.size(), cfg_ops.size(), expected.size(), period_ps, cfg_phase_ps);

    running = 1'b1;
    apply_line(0);
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(cfg_phase_ps / 1000.0);
        forever begin
          #(CFG_HALF_PERIOD_NS) cfg_clk = 1'b1;
          #(CFG_HALF_PERIOD_NS) cfg_clk = 1'b0;
        end
      end
      begin
        // backstop in simulated time, in case clk itself stops
        #((stim.size() + WATCHDOG_CYCLES + 4) * period_ps / 1000.0);
        $display("MISMATCH run=%s: watchdog, simulated time ran out at %0t", run_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  always @(posedge clk)
    cycles_done <= cycles_done + 1;

  // core side: edge m samples stim line m, and ifft_* presented from edge m is checked at the falling edge after it
  always @(negedge clk)
    if (running)
      core_cycle(cycles_done - 1);

  task automatic core_cycle(int m);
    stim_line_t line;
    line = line_at(m);

    if (!line.rst_n) begin
      core_reset_seen = 1'b1;
      core_released = 0;
      window_open = 1'b0;
      in_flight.delete();
      output_open = 1'b0;
    end else if (core_reset_seen) begin
      core_released++;
      // fft_* is sampled from the third edge after rst_n rises
      if (core_released >= 3)
        track_window(m, line);
    end

    if (core_reset_seen && m < stim.size())
      check_output(m);

    apply_line(m + 1);

    if (m + 1 >= stim.size() && cfg_finished())
      finish_run();
    else if (m + 1 >= stim.size() + WATCHDOG_CYCLES) begin
      $display("MISMATCH run=%s cycle=%0d: watchdog, %0d of %0d configuration operations done after %0d cycles",
               run_name, m, op_index, cfg_ops.size(), m + 1);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic void track_window(int m, stim_line_t line);
    if (window_open && m - window_start >= WINDOW_CYCLES)
      window_open = 1'b0;
    if (!window_open && line.valid && line.block_start) begin
      window_open = 1'b1;
      window_start = m;
      in_flight.push_back('{m, line.pilot});
      opened.push_back('{m, line.pilot});
    end
  endfunction

  function automatic void check_output(int m);
    output_line_t got;
    output_line_t want;
    window_t window;
    int measured;

    got = '{ifft_block_start, ifft_pilot, ifft_word};

    // window shape and latency
    if (output_open) begin
      output_offset++;
      if (output_offset == WINDOW_CYCLES)
        output_open = 1'b0;
    end
    if (ifft_valid && ifft_block_start) begin
      if (output_open)
        mismatch(m, $sformatf("ifft_block_start at offset %0d of an output window", output_offset));
      if (in_flight.size() == 0)
        mismatch(m, "ifft_block_start with no input window in flight");
      else begin
        window = in_flight.pop_front();
        measured = m - window.start;
        windows_measured++;
        if (measured > longest_latency)
          longest_latency = measured;
        if (measured != latency)
          mismatch(m, $sformatf("latency of the window opened at edge %0d: expected %0d, got %0d",
                                window.start, latency, measured));
        else
          presented[window.start] = 1'b1;
      end
      output_open = 1'b1;
      output_offset = 0;
    end else if (ifft_valid && !output_open)
      mismatch(m, "ifft_valid high outside every output window");
    else if (!ifft_valid && output_open)
      mismatch(m, $sformatf("ifft_valid low at offset %0d of an output window", output_offset));
    while (in_flight.size() > 0 && in_flight[0].start + latency + WINDOW_CYCLES <= m) begin
      mismatch(m, $sformatf("no ifft_block_start for the window opened at edge %0d (due at cycle %0d)",
                            in_flight[0].start, in_flight[0].start + latency));
      void'(in_flight.pop_front());
    end

    // samples against the model
    if (ifft_valid) begin
      valid_cycles.push_back(m);
      output_index++;
      if (expected.size() == 0)
        mismatch(m, $sformatf("output %0d beyond the last expected line: got %s", output_index, show(got)));
      else begin
        want = expected.pop_front();
        if (got !== want)
          mismatch(m, $sformatf("output %0d: expected %s, got %s", output_index, show(want), show(got)));
      end
    end else if (got !== '0)
      mismatch(m, $sformatf("ifft_* while ifft_valid is low: expected all zero, got %s", show(got)));
  endfunction

  // configuration side: outputs are sampled at the rising edge and the bench drives with nonblocking assignments
  always @(posedge cfg_clk)
    if (running)
      cfg_edge();

  // a configuration reset can fall between two cfg_clk edges
  always @(negedge cfg_rst_n)
    cfg_reset_count++;

  function automatic void cfg_mismatch(string what);
    mismatch(cycles_done - 1, $sformatf("cfg_clk edge %0d: %s", cfg_edges, what));
  endfunction

  function automatic bit cfg_finished();
    return op_index >= cfg_ops.size() && !op_active && hold_left == 0;
  endfunction

  function automatic void finish_op();
    op_active = 1'b0;
    op_index++;
    op_done_edge = cfg_edges;
    cfg_valid <= 1'b0;
    cfg_data <= '0;
  endfunction

  function automatic void parse_word(logic [31:0] word);
    if (expect_data_word)
      expect_data_word = 1'b0;
    else if (word[23:8] == 16'h0000 && word[31:24] == 8'h01)
      expect_data_word = 1'b1;
    else if (word[23:8] == 16'h0000 && word[31:24] == 8'h02) begin
      read_waiting = 1'b1;
      read_edge = cfg_edges;
      response_late = 1'b0;
    end
  endfunction

  function automatic void cfg_edge();
    bit accepted;
    bit taken;
    logic [31:0] word;
    logic [31:0] response;
    cfg_op_t op;

    cfg_edges++;
    accepted = 1'b0;
    taken = 1'b0;
    word = cfg_data;
    response = cfg_rsp_data;

    // configuration reset and release
    if (!cfg_rst_n || cfg_reset_count != cfg_resets_handled) begin
      cfg_resets_handled = cfg_reset_count;
      cfg_reset_seen = 1'b1;
      cfg_released = cfg_rst_n ? 1 : 0;
      if (!cfg_rst_n && cfg_ready)
        cfg_mismatch("cfg_ready high while cfg_rst_n is low");
      if (!cfg_rst_n && cfg_rsp_valid)
        cfg_mismatch("cfg_rsp_valid high while cfg_rst_n is low");
      expect_data_word = 1'b0;
      if (op_active && op_step == 2) begin
        cfg_mismatch($sformatf("the read of register %02h lost its response to a configuration reset, so it cannot be checked",
                               cfg_ops[op_index].address));
        finish_op();
      end
      read_waiting = 1'b0;
    end else if (cfg_reset_seen)
      cfg_released++;
    if (!cfg_reset_seen)
      return;

    // cfg_ready rises at the third edge after release, so edge 4 is the first that accepts a word
    if (cfg_rst_n && cfg_released <= 3 && cfg_ready)
      cfg_mismatch($sformatf("cfg_ready high at edge %0d after cfg_rst_n rose", cfg_released));
    if (cfg_rst_n && cfg_released == 4 && !cfg_ready && !cfg_rsp_valid)
      cfg_mismatch("cfg_ready still low at edge 4 after cfg_rst_n rose");

    // handshakes
    if (cfg_rst_n) begin
      if (cfg_rsp_valid && cfg_ready)
        cfg_mismatch("cfg_ready high while cfg_rsp_valid is high");
      if (read_waiting && !cfg_rsp_valid && !response_late) begin
        cfg_mismatch($sformatf("no cfg_rsp_valid after the read header accepted at cfg_clk edge %0d", read_edge));
        response_late = 1'b1;
      end
      if (!read_waiting && cfg_rsp_valid && !spurious_seen)
        cfg_mismatch("cfg_rsp_valid high with no read outstanding");
      spurious_seen = !read_waiting && cfg_rsp_valid;
      taken = read_waiting && cfg_rsp_valid && cfg_rsp_ready;
      if (taken)
        read_waiting = 1'b0;
      accepted = cfg_valid && cfg_ready;
      if (accepted)
        parse_word(word);
    end

    // response back-pressure
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0)
        cfg_rsp_ready <= 1'b1;
    end

    // operation in progress
    if (op_active) begin
      op = cfg_ops[op_index];
      case (op_step)
        0: if (accepted) begin
          if (op.kind == "W") begin
            op_step = 1;
            cfg_data <= op.value;
          end else if (op.kind == "R") begin
            op_step = 2;
            cfg_valid <= 1'b0;
            cfg_data <= '0;
            if (!read_waiting) begin
              cfg_mismatch($sformatf("the read header of register %02h was not taken as a header", op.address));
              finish_op();
            end
          end else
            finish_op();
        end
        1: if (accepted)
          finish_op();
        default: if (taken) begin
          if (((response ^ op.value) & op.mask) != 32'h0)
            cfg_mismatch($sformatf("read of register %02h: expected %08h under mask %08h, got %08h",
                                   op.address, op.value, op.mask, response));
          finish_op();
        end
      endcase
    end

    // next operation
    if (!op_active && op_index < cfg_ops.size() && op_done_edge < cfg_edges && cycles_done > cfg_ops[op_index].cycle) begin
      op = cfg_ops[op_index];
      case (op.kind)
        "W", "R", "H": begin
          op_active = 1'b1;
          op_step = 0;
          cfg_valid <= 1'b1;
          if (op.kind == "W")
            cfg_data <= {8'h01, 16'h0000, op.address};
          else if (op.kind == "R")
            cfg_data <= {8'h02, 16'h0000, op.address};
          else
            cfg_data <= op.value;
        end
        default: begin
          hold_left = op.value;
          cfg_rsp_ready <= hold_left == 0;
          op_index++;
          op_done_edge = cfg_edges;
        end
      endcase
    end
  endfunction

  // end of run
  function automatic bit clean_span(int first, int last);
    foreach (mismatch_cycles[k])
      if (mismatch_cycles[k] >= first && mismatch_cycles[k] <= last)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_figures();
    window_t x_window;
    window_t y_window;
    int probe_start;
    int probe_offset[$];
    bit probe_matched[$];
    int first;
    int last;
    int count;
    int bound;
    int i;
    string bank;
    string outcome;

    // pilot pairs, and the probes among them (X and Y windows apart)
    probe_start = -1;
    i = 0;
    while (i + 1 < opened.size()) begin
      if (opened[i].pilot && opened[i + 1].pilot) begin
        x_window = opened[i];
        y_window = opened[i + 1];
        if (y_window.start - x_window.start > WINDOW_CYCLES) begin
          if (probe_start < 0)
            probe_start = x_window.start;
          probe_offset.push_back(x_window.start + RING_CYCLES - (y_window.start + WINDOW_CYCLES - 1));
          probe_matched.push_back(presented.exists(x_window.start) &&
                                  clean_span(x_window.start + latency, x_window.start + latency + WINDOW_CYCLES - 1));
        end
        i += 2;
      end else
        i += 1;
    end

    // throughput over the gapless part ahead of the probes
    first = -1;
    last = -1;
    count = 0;
    foreach (valid_cycles[k])
      if (probe_start < 0 || valid_cycles[k] < probe_start + latency) begin
        if (first < 0)
          first = valid_cycles[k];
        last = valid_cycles[k];
        count++;
      end
    if (count == 0)
      mismatch(stim.size() - 1, "no output ahead of the probe pairs, so bins_per_cycle cannot be measured");
    else
      $display("FIGURE bins_per_cycle %.3f", 2.0 * count / (last - first + 1));

    $display("FIGURE latency_cycles %0d", longest_latency);

    // a probe whose X window re-emerges at offset o after t0 and carries the new weights, next to one at o - 1 that carries the old
    bound = -1;
    foreach (probe_offset[a]) begin
      bank = probe_offset[a] >= REFRESH_CYCLES ? "new" : "old";
      outcome = probe_matched[a] ? "matched" : "not matched";
      $display("probe pair %0d: X window re-emerges at t0 + %0d, %s bank, output %s", a, probe_offset[a], bank, outcome);
      foreach (probe_offset[b])
        if (probe_matched[a] && probe_matched[b] && probe_offset[b] == probe_offset[a] - 1 &&
            probe_offset[a] >= REFRESH_CYCLES && probe_offset[b] < REFRESH_CYCLES)
          bound = probe_offset[a];
    end
    if (bound < 0)
      mismatch(stim.size() - 1, "no matched probe pairs one cycle apart across the bank swap, so weight_live_cycles cannot be bounded");
    else
      $display("FIGURE weight_live_cycles %0d", bound);
  endfunction

  function automatic void finish_run();
    int last_cycle;

    running = 1'b0;
    last_cycle = stim.size() - 1;
    if (expected.size() > 0)
      mismatch(last_cycle, $sformatf("%0d expected output lines never presented, the first being %s",
                                     expected.size(), show(expected[0])));
    foreach (in_flight[k])
      if (in_flight[k].start + latency <= last_cycle)
        mismatch(last_cycle, $sformatf("no ifft_block_start for the window opened at edge %0d (due at cycle %0d)",
                                       in_flight[k].start, in_flight[k].start + latency));
    if (!core_reset_seen)
      mismatch(last_cycle, "rst_n was never low, so no output was checked");
    if (windows_measured == 0)
      mismatch(last_cycle, "no window came out, so the latency was not measured");
    if (run_name == "workload")
      report_figures();

    $display("run %s: %0d output cycles, %0d windows, %0d configuration operations, %0d mismatches",
             run_name, output_index, windows_measured, op_index, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
