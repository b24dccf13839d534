module pimc_tb #(parameter int LANES = 3);

  localparam int TAPS = 32;
  localparam int TAP_WORDS = 4 * LANES * TAPS;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int LATENCY_LIMIT = 5;
  localparam int PIPELINE = 3;
  localparam int CLEAR_CYCLES = 128;
  localparam int READY_LIMIT = 136;
  localparam int RESTART_CANDIDATES = 8;
  localparam int HELD_PAIRS = 8;
  localparam int ALIGN_WORDS = 256;
  localparam real CARRIER_CYCLES = 1062.5 / 30.72;
  localparam logic [32:0] EMPTY = 33'h1_0000_0000;
  localparam int TRACED = 4;
  localparam int TRACE_WIDTH = 2 * TRACED;

  // tap writes of sweep n land after uplink n-2 is accepted and no later
  // than this many cycles after uplink n is accepted (the sweep running when
  // bypass takes effect ends after its uplink sample has passed)
  localparam int TAP_SLACK = 48;
  localparam int HISTORY = 8192;

  // source pacing
  localparam int SATURATE = 0;
  localparam int CARRIER = 1;
  localparam int GAPS = 2;
  localparam int HOLD = 3;
  // each carrier its own master, a new sample 33 to 41 cycles after its own transfer
  localparam int OWN = 4;
  // carriers paced by pairs at random gaps, one of them 1 to 6 cycles late
  localparam int SKEW = 5;

  // sink pacing
  localparam int READY = 0;
  localparam int RANDOM = 1;
  localparam int BURSTS = 2;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] DELAY = 12'h004;
  localparam logic [11:0] NCO_INC = 12'h008;
  localparam logic [11:0] NCO_PHASE = 12'h00C;
  localparam logic [11:0] NCO3_INC = 12'h010;
  localparam logic [11:0] NCO3_PHASE = 12'h014;
  localparam logic [11:0] AVG = 12'h018;
  localparam logic [11:0] BAND = 12'h01C;
  localparam logic [11:0] FREEZE_COH = 12'h020;
  localparam logic [11:0] FREEZE_POW = 12'h024;
  localparam logic [11:0] DELTA = 12'h028;
  localparam logic [11:0] COH_THR = 12'h040;
  localparam logic [11:0] STEP = 12'h080;
  localparam logic [11:0] STATUS = 12'h0C0;
  localparam logic [11:0] TAP_SEL = 12'h0C4;
  localparam logic [11:0] TAP_I = 12'h0C8;
  localparam logic [11:0] TAP_Q = 12'h0CC;
  localparam logic [11:0] TAP_STATUS = 12'h0D0;
  localparam logic [11:0] ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = {24'h50494D, 8'(LANES)};

  // clocks and resets

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real period_ns = 0.941176;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // aclk toggles on every rising edge of clk, in the same step, so the two
  // clocks rise together without a delta between them
  initial begin
    #(period_ns);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // design under test

  logic [31:0] source_data [3];
  logic source_valid [3];
  int source_row [3];
  logic dl0_tready;
  logic dl1_tready;
  logic ul_tready;
  logic [31:0] m_tdata;
  logic m_tvalid;
  logic m_tready_q = 1'b0;
  logic m_tready;
  logic [15:0] scan_out;

  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;

  initial begin
    for (int s = 0; s < 3; s++) begin
      source_data[s] = '0;
      source_valid[s] = 1'b0;
      source_row[s] = 0;
    end
  end

  // the sink takes nothing while rst_n is asserted
  assign m_tready = m_tready_q & rst_n;

  pimc dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axis_dl0_tdata(source_data[0]),
    .s_axis_dl0_tvalid(source_valid[0]),
    .s_axis_dl0_tready(dl0_tready),
    .s_axis_dl1_tdata(source_data[1]),
    .s_axis_dl1_tvalid(source_valid[1]),
    .s_axis_dl1_tready(dl1_tready),
    .s_axis_ul_tdata(source_data[2]),
    .s_axis_ul_tvalid(source_valid[2]),
    .s_axis_ul_tready(ul_tready),
    .m_axis_ul_tdata(m_tdata),
    .m_axis_ul_tvalid(m_tvalid),
    .m_axis_ul_tready(m_tready),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  pimc_tb_axi_master axi (
    .clk(clk),
    .aclk(aclk),
    .aresetn(aresetn),
    .awaddr(awaddr),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wvalid(wvalid),
    .wready(wready),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .araddr(araddr),
    .arvalid(arvalid),
    .arready(arready),
    .rdata(rdata),
    .rresp(rresp),
    .rvalid(rvalid),
    .rready(rready)
  );

  // errors and the verdict

  int errors = 0;
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s: %s (cycle %0d, %0.1f ns)", test_name, text, cycle, $realtime);
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + axi.errors;
    if (total == 0) begin
      $display("%s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish(0);
    // nothing runs after the verdict
    forever @(posedge clk);
  endtask

  task automatic abort(string text);
    report(text);
    finish_run();
  endtask

  // vectors

  logic [32:0] in_words [3 * MAX_ROWS];
  logic [32:0] out_words [MAX_ROWS];
  logic [32:0] upd_words [MAX_ROWS + 8];
  logic [32:0] tap_words [TAP_WORDS + 8];
  logic [32:0] cfg_words [512];
  logic [32:0] evt_words [3 * 64];
  logic [32:0] trace_words [TRACE_WIDTH * (MAX_ROWS + 9)];
  logic [32:0] restart_out [RESTART_CANDIDATES][MAX_ROWS];
  logic [32:0] restart_upd [RESTART_CANDIDATES][MAX_ROWS + 8];
  logic [32:0] restart_taps [RESTART_CANDIDATES][TAP_WORDS + 8];
  int restart_point [RESTART_CANDIDATES];
  int restart_count = 0;
  int rows = 0;
  int cfg_count = 0;
  int evt_count = 0;
  int trace_sweeps = 0;

  // expected outcome in force: the case's own files, or a restart candidate
  logic [32:0] expect_out [MAX_ROWS];
  logic [32:0] expect_upd [MAX_ROWS + 8];
  logic [32:0] expect_taps [TAP_WORDS + 8];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string stem;
    int count;
    stem = {case_folder, "/", name};

    foreach (in_words[i]) in_words[i] = EMPTY;
    foreach (out_words[i]) out_words[i] = EMPTY;
    foreach (upd_words[i]) upd_words[i] = EMPTY;
    foreach (tap_words[i]) tap_words[i] = EMPTY;
    foreach (cfg_words[i]) cfg_words[i] = EMPTY;
    foreach (evt_words[i]) evt_words[i] = EMPTY;
    $readmemh({stem, ".in"}, in_words);
    $readmemh({stem, ".cfg"}, cfg_words);

    count = 0;
    while (count < 3 * MAX_ROWS && !in_words[count][32]) count++;
    rows = count / 3;
    if (rows == 0 || count % 3 != 0) begin
      abort($sformatf("%s.in missing or not in rows of three words", stem));
    end
    cfg_count = 0;
    while (cfg_count < 512 && !cfg_words[cfg_count][32]) cfg_count++;
    if (cfg_count % 2 != 0) begin
      abort($sformatf("%s.cfg not in address and data pairs", stem));
    end
    cfg_count = cfg_count / 2;

    if (file_exists({stem, ".evt"})) begin
      $readmemh({stem, ".evt"}, evt_words);
    end
    evt_count = 0;
    while (evt_count < 3 * 64 && !evt_words[evt_count][32]) evt_count++;
    evt_count = evt_count / 3;

    // lane and tap numbers, then the traced taps as each sweep reads them
    foreach (trace_words[i]) trace_words[i] = EMPTY;
    if (file_exists({stem, ".trace"})) begin
      $readmemh({stem, ".trace"}, trace_words);
    end
    trace_sweeps = 0;
    while (trace_sweeps < MAX_ROWS + 8 && !trace_words[TRACE_WIDTH * (trace_sweeps + 1)][32]) trace_sweeps++;

    restart_count = 0;
    if (file_exists({stem, ".out"})) begin
      $readmemh({stem, ".out"}, out_words);
      $readmemh({stem, ".upd"}, upd_words);
      $readmemh({stem, ".taps"}, tap_words);
      check_loaded(stem, out_words, upd_words, tap_words);
      expect_out = out_words;
      expect_upd = upd_words;
      expect_taps = tap_words;
    end else if (evt_count > 0) begin
      // a case whose writes in mid-traffic end in a restart has one file
      // set for each restart point near the last event
      for (int k = int'(evt_words[3 * evt_count - 3][31:0]) - 8;
           k <= int'(evt_words[3 * evt_count - 3][31:0]) + 8 && restart_count < RESTART_CANDIDATES; k++) begin
        if (file_exists($sformatf("%s.out.%0d", stem, k))) begin
          foreach (out_words[i]) out_words[i] = EMPTY;
          $readmemh($sformatf("%s.out.%0d", stem, k), out_words);
          foreach (upd_words[i]) upd_words[i] = EMPTY;
          foreach (tap_words[i]) tap_words[i] = EMPTY;
          $readmemh($sformatf("%s.upd.%0d", stem, k), upd_words);
          $readmemh($sformatf("%s.taps.%0d", stem, k), tap_words);
          check_loaded($sformatf("%s.*.%0d", stem, k), out_words, upd_words, tap_words);
          restart_out[restart_count] = out_words;
          restart_upd[restart_count] = upd_words;
          restart_taps[restart_count] = tap_words;
          restart_point[restart_count] = k;
          restart_count++;
        end
      end
      if (restart_count == 0) begin
        abort($sformatf("%s has events but no restart files", stem));
      end
    end else begin
      abort($sformatf("%s.out missing", stem));
    end
    set_write_flags();
    $display("%s: case %s, %0d rows, %0d register writes, %0d events, %0d restart candidates, %0d traced sweeps",
             test_name, name, rows, cfg_count, evt_count, restart_count, trace_sweeps);
  endtask

  task automatic check_loaded(string stem, ref logic [32:0] outs [MAX_ROWS],
                              ref logic [32:0] upds [MAX_ROWS + 8],
                              ref logic [32:0] taps [TAP_WORDS + 8]);
    int count;
    count = 0;
    while (count < MAX_ROWS && !outs[count][32]) count++;
    if (count != rows) begin
      abort($sformatf("%s.out has %0d rows, %0d expected", stem, count, rows));
    end
    count = 0;
    while (count < MAX_ROWS + 8 && !upds[count][32]) count++;
    if (count < rows) begin
      abort($sformatf("%s.upd has %0d sweeps, %0d expected", stem, count, rows));
    end
    count = 0;
    while (count < TAP_WORDS + 8 && !taps[count][32]) count++;
    if (count != TAP_WORDS) begin
      abort($sformatf("%s.taps has %0d words, %0d expected", stem, count, TAP_WORDS));
    end
  endtask

  // stream sources, sink and monitors

  int source_mode [3];
  int source_next [3];
  longint gap_until [3];
  real carrier_phase [3];
  real carrier_base = 0.0;
  int carrier_row = 0;
  int source_end = 0;
  bit traffic_on = 1'b0;
  int gap_long = 120;
  int lockstep_rows = 0;
  int lockstep_gap [MAX_ROWS];
  longint alone_cycles [2];
  longint alone_moves [2];
  int carrier_lead = 0;
  int sink_mode = READY;

  int ul_sent = 0;
  int dl_sent = 0;
  int carrier_sent [2];
  int out_count = 0;
  bit check_outputs = 1'b0;
  bit latency_on = 1'b0;
  int latency_from = 0;
  int latency_max = 0;
  int latency_samples = 0;
  longint last_progress = 0;

  logic [31:0] seen_out [MAX_ROWS];
  longint ul_first [MAX_ROWS];
  longint ul_accept [MAX_ROWS];
  longint dl_first [MAX_ROWS];
  longint carrier_first [2][MAX_ROWS];
  longint out_first [MAX_ROWS];
  bit latency_armed [MAX_ROWS];
  bit write_flag [MAX_ROWS + 8];
  longint unsigned write_history [HISTORY];
  longint last_writer = -1000000;
  longint window_count = 0;
  longint window_cycles = 0;
  bit ul_stamped = 1'b0;
  bit carrier_stamped [2];
  bit out_stamped = 1'b0;
  longint out_first_edge = 0;
  bit out_held = 1'b0;
  longint sink_low_edge = -1000;
  longint pipeline_checked = 0;
  logic [31:0] out_held_data = '0;

  // memory access counts, sampled away from the rising edge
  longint unsigned enables_now = 0;
  longint unsigned tap_writes_now = 0;
  bit idle_armed = 1'b0;
  longint unsigned idle_base = 0;
  int idle_allow = 0;

  // reset bookkeeping
  bit reset_seen = 1'b0;
  // the first edge in reset judges nothing: outputs start at random
  logic rst_n_last = 1'b1;
  longint release_edge = 0;
  bit release_pending = 1'b0;
  bit release_dl_ready [2];
  bit release_ul_ready = 1'b0;
  int resets_checked = 0;

  initial begin
    for (int s = 0; s < 3; s++) begin
      source_mode[s] = SATURATE;
      source_next[s] = 0;
      gap_until[s] = 0;
      carrier_phase[s] = 0.0;
    end
    for (int c = 0; c < 2; c++) begin
      carrier_sent[c] = 0;
      carrier_stamped[c] = 1'b0;
      release_dl_ready[c] = 1'b0;
      alone_cycles[c] = 0;
      alone_moves[c] = 0;
    end
    for (int i = 0; i < MAX_ROWS + 8; i++) begin
      write_flag[i] = 1'b1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      write_history[i] = 0;
    end
    for (int i = 0; i < MAX_ROWS; i++) begin
      seen_out[i] = '0;
      ul_first[i] = 0;
      ul_accept[i] = 0;
      dl_first[i] = 0;
      carrier_first[0][i] = 0;
      carrier_first[1][i] = 0;
      out_first[i] = 0;
      latency_armed[i] = 1'b0;
    end
  end

  always @(negedge clk) begin
    enables_now = pimc_mem_pkg::enables;
    tap_writes_now = pimc_mem_pkg::tap_writes;
  end

  function automatic bit may_present(int s, longint now, int row);
    real due;
    if (!traffic_on || row >= source_end) begin
      return 1'b0;
    end
    case (source_mode[s])
      SATURATE: return 1'b1;
      CARRIER: begin
        due = carrier_base + real'(row - carrier_row) * CARRIER_CYCLES + carrier_phase[s];
        return real'(now + 1) >= due;
      end
      GAPS, OWN: return now + 1 >= gap_until[s];
      SKEW: return row == dl_sent && now + 1 >= gap_until[s];
      default: return 1'b0;
    endcase
  endfunction

  // both carriers take the same gaps for the first lockstep_rows samples
  function automatic int own_gap(int row);
    if (row < lockstep_rows) begin
      return lockstep_gap[row];
    end
    return $urandom_range(33, 41);
  endfunction

  function automatic int next_gap(int s);
    int pick;
    pick = $urandom_range(0, 7);
    if (pick < 4) begin
      return 0;
    end
    if (pick < 6) begin
      return $urandom_range(1, 31);
    end
    return $urandom_range(33, gap_long);
  endfunction

  always @(posedge clk) begin : monitor
    longint now;
    bit ul_fire;
    bit dl_fire [2];
    bit pair_done;
    bit out_fire;
    int gap;
    int late;
    bit fire;
    int row;
    int latency;
    now = cycle;
    cycle <= cycle + 1;
    write_history[now % HISTORY] = tap_writes_now;

    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    ul_fire = source_valid[2] && ul_tready;
    // each carrier moves on its own handshake
    dl_fire[0] = source_valid[0] && dl0_tready;
    dl_fire[1] = source_valid[1] && dl1_tready;
    out_fire = m_tvalid && m_tready;

    if (reset_seen) begin
      // stream ready rules
      if (!rst_n && (dl0_tready || dl1_tready || ul_tready)) begin
        report("a stream tready is high while rst_n is asserted");
      end
      if (!rst_n && !rst_n_last && m_tvalid) begin
        report("m_axis_ul_tvalid high after a reset edge");
      end
      if (rst_n && !rst_n_last) begin
        release_edge = now;
        release_pending = 1'b1;
        release_dl_ready[0] = 1'b0;
        release_dl_ready[1] = 1'b0;
        release_ul_ready = 1'b0;
      end
      if (rst_n && release_pending) begin
        if (now - release_edge < CLEAR_CYCLES && (dl0_tready || dl1_tready || ul_tready)) begin
          report($sformatf("a stream tready is high %0d cycles after rst_n, inside the clear sweep",
                           now - release_edge));
          release_pending = 1'b0;
        end
        release_dl_ready[0] |= dl0_tready;
        release_dl_ready[1] |= dl1_tready;
        release_ul_ready |= ul_tready;
        if (now - release_edge == READY_LIMIT) begin
          if (!release_dl_ready[0] || !release_dl_ready[1] || !release_ul_ready) begin
            report($sformatf("tready not raised %0d cycles after rst_n (carrier 0 %0d, carrier 1 %0d, uplink %0d)",
                             READY_LIMIT, release_dl_ready[0], release_dl_ready[1], release_ul_ready));
          end
          resets_checked++;
          release_pending = 1'b0;
        end
      end
      if (!rst_n) begin
        release_pending = 1'b0;
      end

      // output stream rules
      if (out_held && rst_n && rst_n_last && (!m_tvalid || m_tdata !== out_held_data)) begin
        report("m_axis_ul changed while m_axis_ul_tready was low");
      end
      out_held = m_tvalid && !m_tready;
      if (!m_tready) begin
        sink_low_edge = now;
      end
      out_held_data = m_tdata;
    end
    rst_n_last = rst_n;

    // a reset of the clk domain starts the sample numbering again
    if (!rst_n) begin
      ul_sent = 0;
      dl_sent = 0;
      out_count = 0;
      ul_stamped = 1'b0;
      for (int c = 0; c < 2; c++) begin
        carrier_sent[c] = 0;
        carrier_stamped[c] = 1'b0;
      end
      out_stamped = 1'b0;
      last_writer = -1000000;
      for (int s = 0; s < 3; s++) begin
        source_next[s] = 0;
        source_valid[s] <= 1'b0;
      end
      if (ul_fire || dl_fire[0] || dl_fire[1]) begin
        report("a stream transfer while rst_n is asserted");
      end
    end else if (reset_seen) begin

      // uplink first presentation and acceptance
      if (source_valid[2] && !ul_stamped) begin
        ul_first[source_row[2]] = now;
        latency_armed[source_row[2]] = latency_on && source_row[2] >= latency_from;
        ul_stamped = 1'b1;
      end
      if (ul_fire) begin
        row = ul_sent;
        if (source_row[2] != row) begin
          report($sformatf("uplink row %0d accepted as sample %0d", source_row[2], row));
        end
        ul_accept[row] = now;
        check_tap_window(row, now);
        ul_sent++;
        ul_stamped = 1'b0;
        last_progress = now;
      end
      // carrier first presentations and transfers; a pair is complete
      // once both carriers have moved its sample, and it is presented when
      // the later of the two is first shown
      for (int c = 0; c < 2; c++) begin
        if (source_valid[c] && !carrier_stamped[c]) begin
          carrier_first[c][source_row[c]] = now;
          carrier_stamped[c] = 1'b1;
        end
        if (dl_fire[c]) begin
          carrier_stamped[c] = 1'b0;
          if (source_row[c] != carrier_sent[c]) begin
            report($sformatf("carrier %0d row %0d accepted as sample %0d", c, source_row[c], carrier_sent[c]));
          end
          carrier_sent[c]++;
          last_progress = now;
        end
      end
      pair_done = 1'b0;
      while (dl_sent < carrier_sent[0] && dl_sent < carrier_sent[1]) begin
        dl_first[dl_sent] = (carrier_first[0][dl_sent] > carrier_first[1][dl_sent])
                            ? carrier_first[0][dl_sent] : carrier_first[1][dl_sent];
        dl_sent++;
        pair_done = 1'b1;
      end

      // carrier skew seen at the ports
      if (source_valid[0] != source_valid[1]) begin
        alone_cycles[source_valid[1]]++;
      end
      for (int c = 0; c < 2; c++) begin
        if (dl_fire[c] && !source_valid[1 - c]) begin
          alone_moves[c]++;
        end
      end
      if (carrier_sent[0] - carrier_sent[1] > carrier_lead) begin
        carrier_lead = carrier_sent[0] - carrier_sent[1];
      end
      if (carrier_sent[1] - carrier_sent[0] > carrier_lead) begin
        carrier_lead = carrier_sent[1] - carrier_sent[0];
      end

      // cleaned output
      if (m_tvalid && !out_stamped) begin
        out_first_edge = now;
        out_stamped = 1'b1;
      end
      if (out_fire) begin
        row = out_count;
        if (row >= ul_sent) begin
          report($sformatf("cleaned sample %0d presented before its uplink sample was accepted", row));
        end else begin
          seen_out[row] = m_tdata;
          out_first[row] = out_first_edge;
          latency = int'(out_first_edge - ul_first[row]);
          // with the sink ready, the cleaned sample follows its acceptance by exactly three cycles
          if (sink_low_edge < ul_accept[row] - PIPELINE - 1) begin
            pipeline_checked++;
            if (out_first_edge - ul_accept[row] != PIPELINE) begin
              report($sformatf("uplink sample %0d accepted at cycle %0d, cleaned sample presented at %0d",
                               row, ul_accept[row], out_first_edge));
            end
          end
          if (latency_armed[row]) begin
            latency_samples++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              report($sformatf("uplink sample %0d: %0d cycles from first presentation to output",
                               row, latency));
            end
          end
          if (check_outputs && m_tdata !== expect_out[row][31:0]) begin
            report($sformatf("cleaned sample %0d: expected %08h, seen %08h (uplink %08h)",
                             row, expect_out[row][31:0], m_tdata, in_words[3 * row + 2][31:0]));
          end
        end
        out_count++;
        out_stamped = 1'b0;
        last_progress = now;
      end

      // next presentations
      if (pair_done && source_mode[0] == SKEW) begin
        gap = next_gap(0);
        late = $urandom_range(0, 1);
        gap_until[0] = now + 1 + gap;
        gap_until[1] = now + 1 + gap;
        gap_until[late] += $urandom_range(1, 6);
      end
      for (int s = 0; s < 3; s++) begin
        fire = (s == 2) ? ul_fire : (s == 1) ? dl_fire[1] : dl_fire[0];
        if (fire && source_mode[s] == GAPS) begin
          gap_until[s] = now + 1 + next_gap(s);
        end
        if (fire && source_mode[s] == OWN) begin
          gap_until[s] = now + own_gap(source_row[s]);
        end
        if (!source_valid[s] || fire) begin
          if (may_present(s, now, source_next[s])) begin
            source_valid[s] <= 1'b1;
            source_data[s] <= in_words[3 * source_next[s] + s][31:0];
            source_row[s] <= source_next[s];
            source_next[s] = source_next[s] + 1;
          end else begin
            source_valid[s] <= 1'b0;
          end
        end
      end
    end

    // memories stay off while idle
    if (idle_armed && enables_now > idle_base + longint'(idle_allow)) begin
      report($sformatf("%0d memory enables while idle", enables_now - idle_base));
      idle_armed = 1'b0;
    end

    // sink
    case (sink_mode)
      READY: m_tready_q <= 1'b1;
      RANDOM: m_tready_q <= ($urandom_range(0, 3) != 0);
      default: m_tready_q <= ($urandom_range(0, 15) == 0) ? ~m_tready_q : m_tready_q;
    endcase
  end

  // AXI4-Lite outputs stay low from the first edge of aresetn on
  logic aresetn_last = 1'b1;
  bit areset_seen = 1'b0;
  logic rvalid_last = 1'b0;
  logic [31:0] rdata_last = '0;
  bit rdata_checked = 1'b0;
  int areset_edges = 0;

  always @(posedge aclk) begin
    if (!aresetn) begin
      areset_seen = 1'b1;
      areset_edges++;
    end
    if (areset_seen && !aresetn && !aresetn_last
        && (awready || wready || arready || bvalid || rvalid)) begin
      report($sformatf("AXI4-Lite ready or valid high in aresetn (AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d)",
                       awready, wready, arready, bvalid, rvalid));
    end
    aresetn_last = aresetn;

    // read data moves only with the rise of RVALID, and holds until the next read
    if (rdata_checked && rdata !== rdata_last && !(rvalid && !rvalid_last)) begin
      report($sformatf("s_axil_rdata changed from %08h to %08h without a new read (RVALID %0d)",
                       rdata_last, rdata, rvalid));
    end
    // the data register takes its reset value at the first edge in reset
    rdata_checked = areset_edges >= 2;
    rvalid_last = rvalid;
    rdata_last = rdata;
  end

  // register access

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int order = 0);
    bit done;
    axi.write(address, data, strobe, order, done);
    if (!done) begin
      report($sformatf("write of %03h not completed", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    axi.read(address, data, done);
    if (!done) begin
      report($sformatf("read of %03h not completed", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      report($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic apply_cfg(bit nco_only = 1'b0);
    logic [11:0] address;
    for (int i = 0; i < cfg_count; i++) begin
      address = cfg_words[2 * i][11:0];
      if (!nco_only || address == NCO_PHASE || address == NCO3_PHASE) begin
        reg_write(address, cfg_words[2 * i + 1][31:0]);
      end
    end
  endtask

  function automatic logic [31:0] cfg_value(logic [11:0] address, logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < cfg_count; i++) begin
      if (cfg_words[2 * i][11:0] == address) begin
        value = cfg_words[2 * i + 1][31:0];
      end
    end
    return value;
  endfunction

  // tap readback; ok is clear when TAP_STATUS never showed done
  task automatic read_tap(int lane, int tap, output logic [31:0] tap_i, output logic [31:0] tap_q,
                          output bit ok);
    logic [31:0] status;
    tap_i = '0;
    tap_q = '0;
    ok = 1'b0;
    reg_write(TAP_SEL, {22'd0, lane[1:0], 3'd0, tap[4:0]});
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(TAP_STATUS, status);
      if (status[0]) begin
        ok = 1'b1;
        break;
      end
    end
    if (!ok) begin
      report($sformatf("tap readback of lane %0d tap %0d never done", lane, tap));
      return;
    end
    reg_read(TAP_I, tap_i);
    reg_read(TAP_Q, tap_q);
  endtask

  function automatic logic [31:0] extend23(logic [32:0] word);
    return {{9{word[22]}}, word[22:0]};
  endfunction

  // readback during traffic returns the tap as some sweep read it, from the
  // first sweep that can start after the request, or the tap after every
  // update so far; with uplink samples 0 to b-1 accepted at the answer, sweep
  // b+1 may have ended, which gives the tap that sweep b+2 reads
  int traffic_readbacks = 0;

  task automatic read_traced_tap(int which);
    logic [31:0] tap_i;
    logic [31:0] tap_q;
    bit ok;
    bit found;
    int lane;
    int tap;
    int first;
    int last;
    lane = int'(trace_words[2 * which][31:0]);
    tap = int'(trace_words[2 * which + 1][31:0]);
    first = ul_sent;
    read_tap(lane, tap, tap_i, tap_q, ok);
    last = ul_sent + 2;
    if (!ok) begin
      return;
    end
    if (last >= trace_sweeps) begin
      abort($sformatf("readback up to sweep %0d, beyond the %0d traced sweeps", last, trace_sweeps));
    end
    found = 1'b0;
    for (int n = first; n <= last; n++) begin
      if (tap_i === extend23(trace_words[TRACE_WIDTH * (n + 1) + 2 * which])
          && tap_q === extend23(trace_words[TRACE_WIDTH * (n + 1) + 2 * which + 1])) begin
        found = 1'b1;
      end
    end
    traffic_readbacks++;
    if (!found) begin
      report($sformatf("lane %0d tap %0d reads %08h %08h during traffic, which no sweep from %0d to %0d read (sweep %0d read %08h %08h)",
                       lane, tap, tap_i, tap_q, first, last, first,
                       extend23(trace_words[TRACE_WIDTH * (first + 1) + 2 * which]),
                       extend23(trace_words[TRACE_WIDTH * (first + 1) + 2 * which + 1])));
    end
  endtask

  task automatic check_taps(string where);
    logic [31:0] tap_i;
    logic [31:0] tap_q;
    bit ok;
    int lane;
    int tap;
    int misses;
    misses = 0;
    for (int i = 0; i < LANES * TAPS; i++) begin
      lane = int'(expect_taps[4 * i][3:0]);
      tap = int'(expect_taps[4 * i + 1][4:0]);
      read_tap(lane, tap, tap_i, tap_q, ok);
      if (ok && (tap_i !== extend23(expect_taps[4 * i + 2]) || tap_q !== extend23(expect_taps[4 * i + 3]))) begin
        misses++;
        report($sformatf("%s: lane %0d tap %0d reads %08h %08h, expected %08h %08h", where, lane, tap,
                         tap_i, tap_q, extend23(expect_taps[4 * i + 2]), extend23(expect_taps[4 * i + 3])));
      end
    end
    // a lane that does not exist reads zero
    if (LANES < 4) begin
      read_tap(3, 5, tap_i, tap_q, ok);
      if (ok && (tap_i != 0 || tap_q != 0)) begin
        report($sformatf("%s: lane 3 tap 5 reads %08h %08h, expected zero", where, tap_i, tap_q));
      end
    end
    $display("%s: %s, %0d taps read back, %0d differ", test_name, where, LANES * TAPS, misses);
  endtask

  // only sweeps n and n+1 can write taps between the acceptance of uplink
  // n-1 and n, once every earlier sweep that updates is TAP_SLACK cycles
  // past its own uplink sample, so that stretch must show no tap write
  // when neither sweep updates.
  function automatic void check_tap_window(int row, longint now);
    longint start;
    longint unsigned writes;
    if (row > 0) begin
      start = ul_accept[row - 1];
      if (last_writer + TAP_SLACK + 1 > start) begin
        start = last_writer + TAP_SLACK + 1;
      end
      if (now - start >= HISTORY) begin
        start = now - HISTORY + 1;
      end
      if (start < now && !write_flag[row] && !write_flag[row + 1]) begin
        writes = tap_writes_now - write_history[start % HISTORY];
        window_count++;
        window_cycles += now - start;
        if (writes != 0) begin
          report($sformatf("%0d tap writes between cycles %0d and %0d, before uplink %0d, where sweeps %0d and %0d write none",
                           writes, start, now, row, row, row + 1));
        end
      end
    end
    if (write_flag[row]) begin
      last_writer = now;
    end
  endfunction

  task automatic report_tap_windows(string where);
    $display("%s: %s, %0d intervals without a tap update checked, %0d cycles", test_name, where,
             window_count, window_cycles);
  endtask

  // a sweep can write unless every outcome says that it does not
  task automatic set_write_flags();
    logic [32:0] flag;
    for (int n = 0; n < MAX_ROWS + 8; n++) begin
      write_flag[n] = 1'b0;
      if (restart_count == 0) begin
        flag = expect_upd[n];
        write_flag[n] = !flag[32] && (flag[1:0] == 2'd1 || flag[1:0] == 2'd3);
      end
      for (int c = 0; c < restart_count; c++) begin
        flag = restart_upd[c][n];
        write_flag[n] |= !flag[32] && (flag[1:0] == 2'd1 || flag[1:0] == 2'd3);
      end
    end
  endtask

  // sequencing helpers, all called at a falling edge of clk

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_progress(string what);
    if (cycle - last_progress > 8000) begin
      abort($sformatf("no stream progress for 8000 cycles while waiting for %s (uplink %0d, downlink %0d, out %0d)",
                      what, ul_sent, dl_sent, out_count));
    end
  endtask

  task automatic wait_accepted(int target);
    last_progress = cycle;
    while (ul_sent < target) begin
      @(negedge clk);
      wait_progress($sformatf("uplink sample %0d", target));
    end
  endtask

  task automatic wait_presented(int target);
    last_progress = cycle;
    while (ul_sent < target || (ul_sent == target && !source_valid[2])) begin
      @(negedge clk);
      wait_progress($sformatf("uplink sample %0d", target));
    end
  endtask

  task automatic wait_outputs(int target);
    last_progress = cycle;
    while (out_count < target) begin
      @(negedge clk);
      wait_progress($sformatf("cleaned sample %0d", target));
    end
  endtask

  task automatic set_sources(int mode);
    for (int s = 0; s < 3; s++) begin
      source_mode[s] = mode;
      gap_until[s] = cycle;
    end
  endtask

  // carrier rate from the next uplink row on, with a random phase for each stream
  task automatic start_carrier();
    carrier_row = ul_sent;
    carrier_base = real'(cycle) + 2.0;
    for (int s = 0; s < 3; s++) begin
      carrier_phase[s] = real'($urandom_range(0, 34000)) / 1000.0;
      source_mode[s] = CARRIER;
    end
    // the estimates take a few samples to get ahead of the uplink after a
    // saturating load, so the latency is timed from the 17th sample on
    latency_from = carrier_row + 16;
    latency_on = (sink_mode == READY);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    aresetn = 1'b0;
    traffic_on = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    aresetn = 1'b1;
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, status);
      if (!status[6]) begin
        return;
      end
    end
    report("STATUS shows the clear sweep running for too long");
  endtask

  task automatic begin_traffic(int mode, int end_row);
    source_end = end_row;
    set_sources(mode);
    check_outputs = 1'b1;
    traffic_on = 1'b1;
    last_progress = cycle;
  endtask

  // rst_n for exactly count rising edges of clk
  task automatic pulse_rst_n(int count);
    rst_n = 1'b0;
    wait_cycles(count);
    rst_n = 1'b1;
  endtask

  // aresetn for exactly count rising edges of aclk
  task automatic pulse_aresetn(int count);
    @(posedge aclk);
    @(negedge clk);
    @(negedge clk);
    aresetn = 1'b0;
    repeat (count) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  // both at their minimum length, starting together
  task automatic pulse_both();
    @(posedge aclk);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    wait_cycles(5);
    rst_n = 1'b1;
  endtask

  // checks at the end of a case's traffic
  task automatic finish_case(string where);
    wait_outputs(rows);
    wait_cycles(200);
    if (out_count != rows) begin
      report($sformatf("%s: %0d cleaned samples for %0d uplink samples", where, out_count, rows));
    end
    report_tap_windows(where);
    check_status(where);
    check_taps(where);
  endtask

  // STATUS shows bypass and the decision in force for the newest residual
  task automatic check_status(string where);
    logic [31:0] status;
    logic [32:0] last_flag;
    reg_read(STATUS, status);
    if (status[5] !== cfg_value(CTRL, 32'd1)[0]) begin
      report($sformatf("%s: STATUS reads %08h, bypass expected %0d", where, status, cfg_value(CTRL, 32'd1)[0]));
    end
    last_flag = expect_upd[rows + 1];
    if (!last_flag[32] && last_flag[1:0] <= 2'd1 && status[4] !== !last_flag[0]) begin
      report($sformatf("%s: STATUS reads %08h, frozen expected %0d", where, status, !last_flag[0]));
    end
    $display("%s: %s, STATUS %08h, %0d cleaned samples timed from their acceptance", test_name, where,
             status, pipeline_checked);
  endtask

  // the usual profile: a saturating load, then the carrier rate

  task automatic run_profile(int saturating_rows, bit figures);
    real cycles_per_sample;
    realtime carrier_start;
    realtime carrier_end;
    begin_traffic(SATURATE, rows);
    wait_accepted(saturating_rows);
    cycles_per_sample = real'(ul_accept[saturating_rows - 1] - ul_accept[64])
                        / real'(saturating_rows - 1 - 64);
    start_carrier();
    carrier_start = $realtime;
    wait_outputs(rows);
    carrier_end = $realtime;
    if (figures) begin
      $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
      $display("FIGURE ul_latency_cycles %0d", latency_max);
    end else begin
      $display("%s: %0.3f cycles per sample at a saturating load, latency at most %0d cycles",
               test_name, cycles_per_sample, latency_max);
    end
    $display("FIGURE carrier_start_ns %0.1f", carrier_start);
    $display("FIGURE carrier_end_ns %0.1f", carrier_end);
    if (latency_samples == 0) begin
      report("no uplink sample timed at the carrier rate");
    end
  endtask

  task automatic test_workload();
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    run_profile(rows / 4, 1'b1);
    finish_case("after the traffic");
  endtask

  // muted downlink in bypass: no memory is enabled
  task automatic test_idle();
    logic [31:0] status;
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    reg_read(STATUS, status);
    if (!status[5]) begin
      report("STATUS does not show bypass in the idle case");
    end
    wait_cycles(16);
    idle_base = enables_now;
    idle_allow = 0;
    idle_armed = 1'b1;
    run_profile(rows / 4, 1'b0);
    wait_cycles(64);
    if (idle_armed) begin
      $display("%s: %0d memory enables over the idle traffic", test_name, enables_now - idle_base);
    end
    idle_armed = 1'b0;
    finish_case("after the traffic");
  endtask

  task automatic test_frozen();
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    run_profile(rows / 4, 1'b0);
    finish_case("after the traffic");
  endtask

  // delay and corner cases: mostly saturating, for run time
  task automatic test_case();
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    if (evt_count > 0) begin
      run_stalled_writes();
    end else begin
      run_profile(rows - rows / 8, 1'b0);
    end
    finish_case("after the traffic");
  endtask

  // writes in stalls of every stream, each issued once every uplink sample
  // below its number is accepted and cleaned and the sweeps have ended; the
  // rows before the first stall run twice, the first time into rst_n, so that
  // the restart finds every alignment word written by the case itself
  task automatic run_stalled_writes();
    int stop;
    int pairs;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;

    // rst_n in mid-traffic
    stop = int'(evt_words[0][31:0]);
    begin_traffic(SATURATE, stop);
    wait_accepted(stop - 16);
    wait_cycles($urandom_range(0, 31));
    pairs = dl_sent;
    pulse_rst_n(8);
    apply_cfg(1'b1);
    if (pairs < ALIGN_WORDS) begin
      report($sformatf("rst_n after %0d downlink pairs, before every alignment word is written", pairs));
    end
    $display("%s: rst_n after %0d downlink pairs", test_name, pairs);

    for (int i = 0; i < evt_count; i++) begin
      stop = int'(evt_words[3 * i][31:0]);
      address = evt_words[3 * i + 1][11:0];
      data = evt_words[3 * i + 2][31:0];
      wait_outputs(stop);
      last_progress = cycle;
      while (ul_sent != stop || dl_sent != stop) begin
        @(negedge clk);
        wait_progress($sformatf("the stall before uplink %0d", stop));
      end
      wait_cycles(200);

      if (address == CTRL && !data[0]) begin
        idle_armed = 1'b0;
      end
      reg_write(address, data);
      if (address == CTRL) begin
        status = {26'd0, !data[0], 5'd0};
        for (int poll = 0; poll < 100 && status[5] != data[0]; poll++) begin
          reg_read(STATUS, status);
        end
        if (status[5] != data[0]) begin
          report($sformatf("CTRL %08h not in effect in the stall before uplink %0d", data, stop));
        end
      end
      if (address == CTRL && data[0]) begin
        wait_cycles(16);
        idle_base = enables_now;
        idle_allow = 0;
        idle_armed = 1'b1;
      end
      $display("%s: %03h written %08h in the stall before uplink %0d", test_name, address, data, stop);

      source_end = (i + 1 < evt_count) ? int'(evt_words[3 * i + 3][31:0]) : rows;
      last_progress = cycle;
    end
    idle_armed = 1'b0;
    wait_outputs(rows);
  endtask

  // gaps, stalls, backpressure and readback with no sweep running

  task automatic test_stalls();
    logic [31:0] first_i;
    logic [31:0] first_q;
    logic [31:0] again_i;
    logic [31:0] again_q;
    logic [31:0] status;
    bit ok;
    int lane;
    int tap;
    int step;
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    step = rows / 4;

    // uplink gaps longer than a frame against a saturating downlink
    begin_traffic(SATURATE, rows);
    gap_long = 120;
    source_mode[2] = GAPS;
    wait_accepted(step);

    // downlink stalls against a saturating uplink, output backpressure
    source_mode[2] = SATURATE;
    source_mode[0] = GAPS;
    source_mode[1] = GAPS;
    gap_long = 200;
    sink_mode = RANDOM;
    wait_accepted(2 * step);

    // a stall of every stream, with readback through the idle port
    source_mode[0] = HOLD;
    source_mode[1] = HOLD;
    source_mode[2] = HOLD;
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      lane = $urandom_range(0, LANES - 1);
      tap = $urandom_range(0, TAPS - 1);
      read_tap(lane, tap, first_i, first_q, ok);
      read_tap(lane, tap, again_i, again_q, ok);
      if (first_i !== again_i || first_q !== again_q) begin
        report($sformatf("lane %0d tap %0d reads %08h %08h, then %08h %08h in one stall",
                         lane, tap, first_i, first_q, again_i, again_q));
      end
    end

    // a second TAP_SEL write replaces a pending request
    read_tap(1, 9, first_i, first_q, ok);
    reg_write(TAP_SEL, {22'd0, 2'd2, 3'd0, 5'd3});
    read_tap(1, 9, again_i, again_q, ok);
    if (first_i !== again_i || first_q !== again_q) begin
      report($sformatf("lane 1 tap 9 reads %08h %08h after a replaced request, %08h %08h before",
                       again_i, again_q, first_i, first_q));
    end

    // everything at random, with readback during traffic
    set_sources(GAPS);
    gap_long = 100;
    sink_mode = BURSTS;
    for (int i = 0; i < 4; i++) begin
      read_tap($urandom_range(0, LANES - 1), $urandom_range(0, TAPS - 1), first_i, first_q, ok);
    end
    if (trace_sweeps > 0) begin
      while (ul_sent < 3 * step - 40) begin
        read_traced_tap(traffic_readbacks % TRACED);
        wait_cycles($urandom_range(0, 400));
      end
      $display("%s: %0d tap readbacks during traffic checked against the sweeps", test_name, traffic_readbacks);
    end
    wait_accepted(3 * step);
    sink_mode = RANDOM;
    set_sources(SATURATE);
    finish_case("in a stall after the traffic");

    // bypass entered in a stall takes effect at once, and readback still works
    reg_write(CTRL, cfg_value(CTRL, 32'd0) | 32'd1);
    reg_read(STATUS, status);
    wait_cycles(40);
    reg_read(STATUS, status);
    if (!status[5]) begin
      report("bypass not in effect 40 cycles after it was written in a stall");
    end
    wait_cycles(64);
    idle_base = enables_now;
    // one access of the idle read port for each readback
    idle_allow = LANES * TAPS + 1;
    idle_armed = 1'b1;
    check_taps("in bypass after a stall");
    idle_armed = 1'b0;
  endtask

  // resets alone and together, mid-traffic, at their minimum length

  task automatic random_traffic_mode();
    int pick;
    pick = $urandom_range(0, 3);
    sink_mode = (pick == 3) ? RANDOM : READY;
    case (pick)
      0: set_sources(SATURATE);
      1: start_carrier();
      default: set_sources(GAPS);
    endcase
    latency_on = 1'b0;
  endtask

  // rst_n alone: the aclk registers stay, the NCO phase writes are repeated
  task automatic reset_clk_alone(int rows_before);
    int presented;
    random_traffic_mode();
    wait_accepted(rows_before);
    wait_cycles($urandom_range(0, 40));
    presented = ul_sent;
    pulse_rst_n(8);
    // a sample is presented in the first cycle after the reset
    set_sources(SATURATE);
    apply_cfg(1'b1);
    wait_accepted(rows_before / 2 + 8);
  endtask

  // aresetn alone: the registers return to reset, so bypass follows
  task automatic reset_axi_alone(int rows_before);
    int at_reset;
    int first_bypassed;
    int first_difference;
    logic [31:0] data;
    bit done;
    random_traffic_mode();
    sink_mode = READY;
    wait_accepted(rows_before);
    wait_cycles($urandom_range(0, 40));
    check_outputs = 1'b0;
    at_reset = ul_sent;
    pulse_aresetn(2);

    // an access in the first aclk cycle after the reset
    @(posedge aclk);
    @(negedge clk);
    axi.read(ID, data, done);
    if (!done || data !== ID_VALUE) begin
      report($sformatf("ID reads %08h in the first access after aresetn", data));
    end
    reg_expect(CTRL, 32'h1, "after aresetn");

    // bypass takes effect within a few samples and passes the uplink through
    set_sources(SATURATE);
    wait_accepted(at_reset + 40);
    wait_outputs(at_reset + 40);
    // the model holds up to the first difference, and the uplink passes
    // through from at most two samples later, since a sweep that started
    // before bypass took effect may have used the reset configuration
    first_bypassed = out_count;
    for (int n = out_count - 1; n >= 0 && seen_out[n] === in_words[3 * n + 2][31:0]; n--) begin
      first_bypassed = n;
    end
    first_difference = out_count;
    for (int n = out_count - 1; n >= 0; n--) begin
      if (seen_out[n] !== expect_out[n][31:0]) begin
        first_difference = n;
      end
    end
    if (first_difference < at_reset - 2 || first_bypassed > at_reset + 6
        || first_bypassed > first_difference + 2) begin
      report($sformatf("aresetn at uplink %0d: cleaned samples follow the model up to %0d and the uplink from %0d",
                       at_reset, first_difference, first_bypassed));
    end

    // no memory is enabled in bypass once the last sweep has ended
    wait_cycles(64);
    idle_base = enables_now;
    idle_allow = 0;
    idle_armed = 1'b1;
    wait_cycles(300);
    idle_armed = 1'b0;
  endtask

  // readback against rst_n or aresetn in every cycle of the transfer
  task automatic readback_against_reset(bit clk_domain, int offset, logic [31:0] reference_i,
                                        logic [31:0] reference_q, int lane, int tap);
    logic [31:0] status;
    logic [31:0] tap_i;
    logic [31:0] tap_q;
    bit ok;
    bit done;
    fork
      begin
        axi.write(TAP_SEL, {22'd0, lane[1:0], 3'd0, tap[4:0]}, 4'hF, 0, done);
      end
      begin
        wait_cycles(offset);
        if (clk_domain) begin
          pulse_rst_n(8);
        end else begin
          pulse_aresetn(2);
        end
      end
    join
    if (clk_domain) begin
      // the request completes, with the tap or with zero
      for (int poll = 0; poll < 100; poll++) begin
        reg_read(TAP_STATUS, status);
        if (status[0]) begin
          break;
        end
      end
      if (!status[0]) begin
        report($sformatf("readback lost by rst_n %0d cycles into it", offset));
      end
      reg_read(TAP_I, tap_i);
      reg_read(TAP_Q, tap_q);
      if (!((tap_i == reference_i && tap_q == reference_q) || (tap_i == 0 && tap_q == 0))) begin
        report($sformatf("readback cut by rst_n %0d cycles into it reads %08h %08h", offset, tap_i, tap_q));
      end
      wait_clear_done();
      read_tap(lane, tap, tap_i, tap_q, ok);
      if (ok && (tap_i != 0 || tap_q != 0)) begin
        report($sformatf("tap reads %08h %08h after rst_n, expected zero", tap_i, tap_q));
      end
    end else begin
      // nothing is pending after aresetn, and a new request is answered
      wait_cycles(60);
      reg_read(TAP_STATUS, status);
      if (status[0]) begin
        report($sformatf("TAP_STATUS shows done after aresetn cut a readback %0d cycles into it", offset));
      end
      read_tap(lane, tap, tap_i, tap_q, ok);
      if (ok && (tap_i !== reference_i || tap_q !== reference_q)) begin
        report($sformatf("readback after aresetn (%0d cycles into a readback) reads %08h %08h, expected %08h %08h",
                         offset, tap_i, tap_q, reference_i, reference_q));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] reference_i;
    logic [31:0] reference_q;
    logic [31:0] status;
    bit ok;
    int lane;
    int tap;
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    begin_traffic(SATURATE, rows);

    // rst_n alone, from three random states
    for (int i = 0; i < 3; i++) begin
      reset_clk_alone($urandom_range(20, 120));
    end

    // aresetn alone, then rst_n and the whole configuration again
    reset_axi_alone($urandom_range(40, 120));
    traffic_on = 1'b0;
    pulse_rst_n(8);
    apply_cfg();
    wait_clear_done();
    begin_traffic(SATURATE, rows);
    wait_accepted(60);

    // both together
    random_traffic_mode();
    wait_accepted($urandom_range(70, 140));
    traffic_on = 1'b0;
    pulse_both();
    @(posedge aclk);
    @(negedge clk);
    axi.read(CTRL, data, ok);
    if (!ok || data !== 32'h1) begin
      report($sformatf("CTRL reads %08h in the first access after both resets", data));
    end
    apply_cfg();
    wait_clear_done();
    begin_traffic(SATURATE, rows);
    wait_accepted(100);

    // readback while rst_n is asserted completes with zero
    traffic_on = 1'b0;
    wait_cycles(200);
    rst_n = 1'b0;
    read_tap(0, 0, reference_i, reference_q, ok);
    if (ok && (reference_i != 0 || reference_q != 0)) begin
      report($sformatf("readback during rst_n reads %08h %08h", reference_i, reference_q));
    end
    rst_n = 1'b1;
    apply_cfg(1'b1);
    wait_clear_done();
    begin_traffic(SATURATE, rows);
    wait_accepted(60);
    traffic_on = 1'b0;
    wait_cycles(200);

    // a reference tap that is not zero
    lane = 0;
    tap = 0;
    reference_i = 0;
    reference_q = 0;
    for (int i = 0; i < TAPS && reference_i == 0 && reference_q == 0; i++) begin
      tap = i;
      read_tap(lane, tap, reference_i, reference_q, ok);
    end

    // aresetn in every cycle of a readback, then rst_n likewise
    for (int offset = 0; offset < 24; offset++) begin
      readback_against_reset(1'b0, offset, reference_i, reference_q, lane, tap);
    end
    for (int offset = 0; offset < 24; offset++) begin
      readback_against_reset(1'b1, offset, reference_i, reference_q, lane, tap);
    end
    $display("%s: %0d releases of rst_n timed", test_name, resets_checked);
  endtask

  // bypass entered and left at every cycle offset of a sweep

  task automatic test_modes();
    int entry_row;
    int exit_row;
    int first_row;
    int last_block;
    int frozen_first;
    int frozen_last;
    int delay;
    int matched;
    int best;
    int best_length;
    int length;
    int lag;
    logic [31:0] status;
    load_case(case_name);
    if (evt_count == 0) begin
      abort("the modes run needs a case with writes during traffic");
    end
    if (evt_words[1][11:0] != CTRL) begin
      replay_events();
      return;
    end
    entry_row = int'(evt_words[0][31:0]);
    exit_row = int'(evt_words[3][31:0]);
    power_on();
    apply_cfg();
    wait_clear_done();
    check_outputs = 1'b0;
    begin_traffic(SATURATE, rows);
    check_outputs = 1'b0;

    // toggles before the listed entry, where the basis and the running power
    // are zero, so that they leave the outcome unchanged
    first_row = entry_row - 8 * 32 - 8;

    // before them, one detector block frozen by the thresholds; with a zero
    // basis a frozen sweep differs only in its tap writes
    last_block = (first_row - 7) / 64;
    frozen_first = 64 * (last_block - 1) + 4;
    frozen_last = 64 * last_block + 3;
    delay = int'(cfg_value(DELAY, 32'd2) & 32'hFF);
    delay = (delay < 2) ? 2 : delay;
    for (int k = frozen_first - 33 - delay; k <= frozen_last - 2 - delay; k++) begin
      if (in_words[3 * k][31:0] != 0 || in_words[3 * k + 1][31:0] != 0) begin
        abort($sformatf("the modes run needs a muted downlink around pair %0d", k));
      end
    end
    wait_accepted(64 * (last_block - 2) + 32);
    set_sources(GAPS);
    reg_write(FREEZE_COH, 32'h1FFFF);
    reg_write(FREEZE_POW, 32'h0);
    for (int n = frozen_first; n <= frozen_last; n++) begin
      write_flag[n] = 1'b0;
    end
    wait_accepted(64 * (last_block - 1) + 32);
    reg_read(STATUS, status);
    if (!status[4]) begin
      report($sformatf("STATUS reads %08h in a frozen block", status));
    end
    reg_write(FREEZE_POW, cfg_value(FREEZE_POW, 32'hFFFF_FFFF));
    reg_write(FREEZE_COH, cfg_value(FREEZE_COH, 32'h0));
    wait_accepted(frozen_last + 2);
    reg_read(STATUS, status);
    if (status[4]) begin
      report($sformatf("STATUS reads %08h after the frozen block", status));
    end
    $display("%s: sweeps %0d to %0d frozen by the thresholds", test_name, frozen_first, frozen_last);

    wait_accepted(first_row - 8);
    start_carrier();
    latency_on = 1'b0;
    for (int offset = 0; offset < 32; offset++) begin
      wait_accepted(first_row + 8 * offset + 1);
      wait_cycles(offset);
      reg_write(CTRL, evt_words[2][31:0]);
      wait_accepted(first_row + 8 * offset + 4);
      reg_read(STATUS, status);
      if (!status[5]) begin
        report($sformatf("bypass written at offset %0d not in effect after 3 samples", offset));
      end
      wait_cycles(48);
      idle_base = enables_now;
      idle_allow = 0;
      idle_armed = 1'b1;
      wait_accepted(first_row + 8 * offset + 7);
      idle_armed = 1'b0;
      wait_cycles(offset);
      reg_write(CTRL, evt_words[5][31:0]);
    end

    // the listed entry and exit
    wait_presented(entry_row);
    reg_write(evt_words[1][11:0], evt_words[2][31:0]);
    wait_accepted(entry_row + 16);
    wait_cycles(48);
    idle_base = enables_now;
    idle_allow = 0;
    idle_armed = 1'b1;
    // the downlink stalls for the last samples of the bypass and until the
    // exit is in effect, so the restart discards several waiting pairs, which
    // then arrive back to back
    wait_presented(exit_row - HELD_PAIRS);
    source_mode[0] = HOLD;
    source_mode[1] = HOLD;
    wait_presented(exit_row);
    idle_armed = 1'b0;
    reg_write(evt_words[4][11:0], evt_words[5][31:0]);
    status = 32'h20;
    for (int poll = 0; poll < 100 && status[5]; poll++) begin
      reg_read(STATUS, status);
    end
    if (status[5]) begin
      report("bypass still in effect 100 reads after the exit was written");
    end
    lag = ul_sent - dl_sent;
    if (lag < 2) begin
      report($sformatf("the downlink lags the uplink by %0d samples at the exit, not by 2 or more", lag));
    end
    $display("%s: bypass left with the downlink %0d samples behind the uplink", test_name, lag);
    set_sources(SATURATE);
    wait_outputs(rows);
    wait_cycles(200);

    // one restart candidate must match every cleaned sample
    matched = -1;
    best = 0;
    best_length = -1;
    for (int c = 0; c < restart_count; c++) begin
      length = 0;
      while (length < rows && seen_out[length] === restart_out[c][length][31:0]) length++;
      if (length == rows && matched < 0) begin
        matched = c;
      end
      if (length > best_length) begin
        best = c;
        best_length = length;
      end
    end
    if (matched < 0) begin
      report($sformatf("no restart candidate matches: best is restart %0d, first difference at sample %0d (expected %08h, seen %08h)",
                       restart_point[best], best_length, restart_out[best][best_length][31:0],
                       seen_out[best_length]));
      return;
    end
    $display("%s: outputs match the restart at uplink sample %0d", test_name, restart_point[matched]);
    expect_out = restart_out[matched];
    expect_upd = restart_upd[matched];
    expect_taps = restart_taps[matched];
    report_tap_windows("over the traffic");
    check_taps("after the traffic");
  endtask

  // writes during traffic, each a few cycles later into its sample than the one before
  task automatic replay_events();
    power_on();
    apply_cfg();
    wait_clear_done();
    begin_traffic(SATURATE, rows);
    for (int i = 0; i < evt_count; i++) begin
      wait_presented(int'(evt_words[3 * i][31:0]));
      wait_cycles(i % 32);
      reg_write(evt_words[3 * i + 1][11:0], evt_words[3 * i + 2][31:0]);
    end
    finish_case("after the traffic");
  endtask

  // the downlink at its latest phase

  // Pair n-1 is presented in the cycle of uplink n, so pair n-2, whose frame
  // gives b[n], comes one carrier period (34 or 35 cycles) before uplink n.
  // +late_phase=CYCLES moves the downlink for a sweep of the phase.
  localparam real LATE_PHASE = CARRIER_CYCLES - 0.01;

  task automatic start_late_downlink();
    real phase;
    phase = LATE_PHASE;
    void'($value$plusargs("late_phase=%f", phase));
    carrier_row = ul_sent;
    carrier_base = real'(cycle) + 2.0;
    carrier_phase[0] = phase;
    carrier_phase[1] = phase;
    carrier_phase[2] = 0.0;
    for (int s = 0; s < 3; s++) begin
      source_mode[s] = CARRIER;
    end
    latency_from = carrier_row;
    latency_on = 1'b1;
  endtask

  // the first samples after a restart at uplink sample first; b[first + 2]
  // comes from the first frame after the restart
  task automatic report_restart(string where, int first);
    for (int n = first; n < first + 6; n++) begin
      $display("%s: %s, uplink %0d presented at cycle %0d, accepted %0d, cleaned %0d, latency %0d; pair %0d presented at %0d",
               test_name, where, n, ul_first[n], ul_accept[n], out_first[n], out_first[n] - ul_first[n],
               n - 2, (n - 2 >= first) ? dl_first[n - 2] : -1);
    end
  endtask

  // every cleaned sample timed at the latest downlink phase, from the first
  // after rst_n and through a bypass exit
  task automatic test_late_downlink();
    int entry_row;
    int exit_row;
    int matched;
    int length;
    int worst_row;
    int worst;
    load_case(case_name);
    if (evt_count != 2 || evt_words[1][11:0] != CTRL || evt_words[4][11:0] != CTRL) begin
      abort("the late downlink run needs a case that enters and leaves bypass");
    end
    entry_row = int'(evt_words[0][31:0]);
    exit_row = int'(evt_words[3][31:0]);
    power_on();
    apply_cfg();
    wait_clear_done();

    // the streams start at the late phase in the restart after rst_n
    sink_mode = READY;
    begin_traffic(CARRIER, rows);
    check_outputs = 1'b0;
    start_late_downlink();
    wait_presented(entry_row);
    reg_write(CTRL, evt_words[2][31:0]);
    wait_presented(exit_row);
    reg_write(CTRL, evt_words[5][31:0]);
    wait_outputs(rows);
    wait_cycles(200);

    worst = 0;
    worst_row = 0;
    for (int n = 0; n < rows; n++) begin
      if (out_first[n] - ul_first[n] > worst) begin
        worst = int'(out_first[n] - ul_first[n]);
        worst_row = n;
      end
    end
    $display("%s: %0d samples timed, latency at most %0d cycles (uplink sample %0d)", test_name,
             latency_samples, worst, worst_row);
    if (latency_samples != rows) begin
      report($sformatf("%0d of %0d uplink samples timed", latency_samples, rows));
    end

    // the outcome is one of the restart candidates
    matched = -1;
    for (int c = 0; c < restart_count && matched < 0; c++) begin
      length = 0;
      while (length < rows && seen_out[length] === restart_out[c][length][31:0]) length++;
      if (length == rows) begin
        matched = c;
      end
    end
    if (matched < 0) begin
      report("no restart candidate matches the cleaned samples");
      return;
    end
    report_restart("after rst_n", 0);
    report_restart("after the bypass exit", restart_point[matched]);
    expect_out = restart_out[matched];
    expect_upd = restart_upd[matched];
    expect_taps = restart_taps[matched];
    report_tap_windows("over the traffic");
    check_taps("after the traffic");
  endtask

  // carriers from their own masters, skewed against each other

  task automatic test_carrier_skew();
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();
    lockstep_rows = 100;
    for (int k = 0; k < lockstep_rows; k++) begin
      lockstep_gap[k] = $urandom_range(33, 41);
    end

    // both carriers in step, then each on its own schedule, against a
    // saturating uplink
    begin_traffic(SATURATE, rows);
    source_mode[0] = OWN;
    source_mode[1] = OWN;
    wait_accepted(rows / 2);
    $display("%s: own masters up to uplink %0d, carrier 0 alone for %0d cycles and %0d transfers, carrier 1 for %0d and %0d, lead up to %0d samples",
             test_name, ul_sent, alone_cycles[0], alone_moves[0], alone_cycles[1], alone_moves[1], carrier_lead);
    if (alone_moves[0] == 0 || alone_moves[1] == 0) begin
      report("no carrier sample moved while the other carrier was not valid");
    end

    // pairs at random gaps, one carrier 1 to 6 cycles behind the other
    source_mode[0] = SKEW;
    source_mode[1] = SKEW;
    gap_long = 60;
    finish_case("after the traffic");
    $display("%s: carrier 0 alone for %0d cycles and %0d transfers, carrier 1 for %0d and %0d, lead up to %0d samples",
             test_name, alone_cycles[0], alone_moves[0], alone_cycles[1], alone_moves[1], carrier_lead);
  endtask

  // NCO phase writes that meet no pair between them

  task automatic test_nco_loads();
    int pair;
    int pairs_before;
    logic [11:0] address;
    int matched;
    int best;
    int best_length;
    int length;
    load_case(case_name);
    address = evt_words[1][11:0];
    if (evt_count != 2 || (address != NCO_PHASE && address != NCO3_PHASE) || evt_words[4][11:0] != address
        || evt_words[3][31:0] != evt_words[0][31:0]) begin
      abort("the NCO load run needs a case with two writes of one NCO phase register before one pair");
    end
    pair = int'(evt_words[0][31:0]);

    // both writes of the configuration complete before the first pair
    power_on();
    apply_cfg();
    wait_clear_done();

    // at the latest downlink phase a pair starts its frame within a few
    // cycles of its transfer, so two writes that complete between the
    // transfers of pairs pair - 1 and pair meet no pair between them
    sink_mode = READY;
    begin_traffic(CARRIER, rows);
    check_outputs = 1'b0;
    start_late_downlink();
    last_progress = cycle;
    while (dl_sent < pair) begin
      @(negedge clk);
      wait_progress($sformatf("downlink pair %0d", pair - 1));
    end
    pairs_before = dl_sent;
    reg_write(address, evt_words[2][31:0]);
    reg_write(address, evt_words[5][31:0]);
    if (pairs_before != pair || dl_sent != pair) begin
      report($sformatf("writes of %03h issued after %0d pairs and done after %0d, not both after %0d",
                       address, pairs_before, dl_sent, pair));
    end
    $display("%s: %03h written %08h and %08h between the transfers of pairs %0d and %0d", test_name,
             address, evt_words[2][31:0], evt_words[5][31:0], pair - 1, pair);
    wait_outputs(rows);
    wait_cycles(200);

    // the outcome is that of the last value loaded by the next pair or the one after
    matched = -1;
    best = 0;
    best_length = -1;
    for (int c = 0; c < restart_count; c++) begin
      length = 0;
      while (length < rows && seen_out[length] === restart_out[c][length][31:0]) length++;
      if (length == rows && matched < 0) begin
        matched = c;
      end
      if (length > best_length) begin
        best = c;
        best_length = length;
      end
    end
    if (matched < 0) begin
      report($sformatf("no outcome matches: the nearest, with the last write loaded at pair %0d, differs from cleaned sample %0d (expected %08h, seen %08h)",
                       restart_point[best], best_length, restart_out[best][best_length][31:0],
                       seen_out[best_length]));
      return;
    end
    $display("%s: outputs match the last write loaded at pair %0d", test_name, restart_point[matched]);
    expect_out = restart_out[matched];
    expect_upd = restart_upd[matched];
    expect_taps = restart_taps[matched];
    report_tap_windows("over the traffic");
    check_taps("after the traffic");
  endtask

  // a finished tap readback across rst_n, and one that rst_n cuts

  task automatic train_and_stop(int count);
    begin_traffic(SATURATE, rows);
    wait_accepted(count);
    traffic_on = 1'b0;
    wait_outputs(ul_sent);
    wait_cycles(200);
  endtask

  task automatic test_tap_reset();
    logic [31:0] tap_i;
    logic [31:0] tap_q;
    logic [31:0] again_i;
    logic [31:0] again_q;
    logic [31:0] status;
    bit ok;
    bit done;
    int first;
    load_case(case_name);
    power_on();
    apply_cfg();
    wait_clear_done();

    // a finished readback of a tap that is not zero, in a stall; it returns
    // the tap after every update of the accepted samples
    train_and_stop(300);
    first = ul_sent;
    read_tap(0, 0, tap_i, tap_q, ok);
    if (tap_i == 0 && tap_q == 0) begin
      report($sformatf("lane 0 tap 0 reads zero after %0d samples", first));
    end
    if (trace_sweeps > first + 2 && (tap_i !== extend23(trace_words[TRACE_WIDTH * (first + 3)])
                                     || tap_q !== extend23(trace_words[TRACE_WIDTH * (first + 3) + 1]))) begin
      report($sformatf("lane 0 tap 0 reads %08h %08h in a stall after %0d samples, sweep %0d reads %08h %08h",
                       tap_i, tap_q, first, first + 2, extend23(trace_words[TRACE_WIDTH * (first + 3)]),
                       extend23(trace_words[TRACE_WIDTH * (first + 3) + 1])));
    end

    // rst_n alone leaves the answer in place
    pulse_rst_n(8);
    wait_cycles(300);
    reg_expect(TAP_STATUS, 32'h1, "after rst_n alone");
    reg_expect(TAP_I, tap_i, "TAP_I after rst_n alone");
    reg_expect(TAP_Q, tap_q, "TAP_Q after rst_n alone");
    $display("%s: lane 0 tap 0 read %08h %08h before rst_n", test_name, tap_i, tap_q);

    // train again, then rst_n from the cycle after the request is written
    apply_cfg(1'b1);
    wait_clear_done();
    train_and_stop(300);
    read_tap(0, 0, tap_i, tap_q, ok);
    if (tap_i == 0 && tap_q == 0) begin
      report("lane 0 tap 0 reads zero after the second training");
    end
    fork
      axi.write(TAP_SEL, 32'h0, 4'hF, 0, done);
      begin
        do begin
          @(posedge aclk);
          @(negedge clk);
        end while (!bvalid);
        pulse_rst_n(8);
      end
    join
    status = 32'h0;
    for (int poll = 0; poll < 100 && !status[0]; poll++) begin
      reg_read(TAP_STATUS, status);
    end
    if (!status[0]) begin
      report("a readback pending when rst_n fell never completes");
    end
    reg_read(TAP_I, again_i);
    reg_read(TAP_Q, again_q);
    if (again_i != 0 || again_q != 0) begin
      report($sformatf("a readback pending when rst_n fell reads %08h %08h, expected zero", again_i, again_q));
    end
    wait_cycles(300);
    reg_expect(TAP_STATUS, 32'h1, "after the cut readback");
    reg_expect(TAP_I, 32'h0, "TAP_I after the cut readback");
    reg_expect(TAP_Q, 32'h0, "TAP_Q after the cut readback");
  endtask

  // a BAND write after the last bin of a block, before the next sample

  task automatic test_band_late();
    int stop;
    logic [31:0] status;
    load_case(case_name);
    if (evt_count != 1 || evt_words[1][11:0] != BAND) begin
      abort("the late band run needs a case with one BAND write in a stall");
    end
    stop = int'(evt_words[0][31:0]);
    power_on();
    apply_cfg();
    wait_clear_done();

    // every stream stops after the sample that carries the block's last bin
    begin_traffic(SATURATE, stop);
    wait_accepted(stop);
    wait_outputs(stop);
    while (cycle < ul_accept[stop - 1] + 60) begin
      @(negedge clk);
    end
    $display("%s: BAND write of %08h issued %0d cycles after uplink %0d was accepted", test_name,
             evt_words[2][31:0], cycle - ul_accept[stop - 1], stop - 1);
    reg_write(BAND, evt_words[2][31:0]);
    wait_cycles(500);
    source_end = rows;
    last_progress = cycle;

    // the blocks on either side of the write decide from their own bands
    wait_accepted(stop + 35);
    reg_read(STATUS, status);
    if (status[3:0] !== 4'd15) begin
      report($sformatf("STATUS reads %08h after uplink %0d, step index 15 expected from the full band",
                       status, ul_sent));
    end
    wait_accepted(stop + 100);
    reg_read(STATUS, status);
    if (status[3:0] !== 4'd0) begin
      report($sformatf("STATUS reads %08h after uplink %0d, step index 0 expected from the empty band",
                       status, ul_sent));
    end
    finish_case("after the traffic");
  endtask

  // the register map

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      CTRL: return 32'h0000_0003;
      DELAY: return 32'h0000_00FF;
      NCO_INC, NCO_PHASE, NCO3_INC, NCO3_PHASE, FREEZE_POW, DELTA: return 32'hFFFF_FFFF;
      AVG: return 32'h0000_0F0F;
      BAND: return 32'h0000_3F3F;
      FREEZE_COH: return 32'h0001_FFFF;
      TAP_SEL: return 32'h0000_031F;
      default: begin
        if (address >= COH_THR + 4 && address <= COH_THR + 60) begin
          return 32'h0001_FFFF;
        end
        if (address >= STEP && address <= STEP + 60) begin
          return 32'h0000_FFFF;
        end
        return 32'h0000_0000;
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      CTRL: return 32'h0000_0001;
      DELAY: return 32'h0000_0002;
      AVG: return 32'h0000_0404;
      BAND: return 32'h0000_3F00;
      FREEZE_POW: return 32'hFFFF_FFFF;
      DELTA: return 32'h0000_0100;
      ID: return ID_VALUE;
      default: begin
        if (address >= COH_THR + 4 && address <= COH_THR + 60) begin
          return 32'(4096 * ((address - COH_THR) / 4));
        end
        if (address >= STEP && address <= STEP + 60) begin
          return 32'(2048 * ((address - STEP) / 4 + 1));
        end
        return 32'h0000_0000;
      end
    endcase
  endfunction

  logic [11:0] writable [$];

  task automatic check_reset_values(string what);
    logic [31:0] data;
    foreach (writable[i]) begin
      reg_expect(writable[i], reset_value(writable[i]), what);
    end
    reg_expect(ID, ID_VALUE, what);
    reg_expect(TAP_I, 32'h0, what);
    reg_expect(TAP_Q, 32'h0, what);
    reg_expect(TAP_STATUS, 32'h0, what);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] status;
    logic [11:0] address;
    logic [11:0] unmapped [$];
    logic [31:0] snapshot [64];
    int order;
    int same_cycle;
    bit ok;
    power_on();
    for (int a = 0; a < 12'h100; a += 4) begin
      if (field_mask(12'(a)) != 0) begin
        writable.push_back(12'(a));
      end
    end

    // reset values, and the live STATUS once the clear sweep is over
    check_reset_values("after aresetn");
    wait_clear_done();
    reg_read(STATUS, status);
    if (status[6:4] !== 3'b010) begin
      report($sformatf("STATUS reads %08h after reset, expected bypass active only", status));
    end

    // every field, with the address and data in every order; the
    // configuration that the datapath reads is left at its reset values
    for (int pass = 0; pass < 3; pass++) begin
      foreach (writable[i]) begin
        address = writable[i];
        value = $urandom();
        if (address == CTRL) begin
          value[0] = 1'b1;
        end
        reg_write(address, value, 4'hF, pass);
        reg_expect(address, value & field_mask(address), $sformatf("write order %0d", pass));
      end
    end

    // byte strobes
    foreach (writable[i]) begin
      address = writable[i];
      reg_write(address, 32'hFFFF_FFFF);
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(address, previous);
        value = $urandom();
        if (address == CTRL) begin
          value[0] = 1'b1;
        end
        reg_write(address, value, 4'(1 << lane));
        data = previous;
        data[8 * lane +: 8] = value[8 * lane +: 8];
        reg_expect(address, data & field_mask(address), $sformatf("strobe %0d", lane));
      end
    end

    // unmapped and read-only addresses: writes ignored, unmapped reads zero
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h0D4, 12'h0F8, 12'h100, 12'h400, 12'hFFC};
    foreach (writable[i]) begin
      reg_read(writable[i], snapshot[i]);
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_write(ID, 32'h0);
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_write(TAP_STATUS, 32'hFFFF_FFFF);
    reg_write(TAP_I, 32'hFFFF_FFFF);
    reg_write(TAP_Q, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(TAP_I, 32'h0, "TAP_I after a write");
    reg_expect(TAP_Q, 32'h0, "TAP_Q after a write");
    foreach (writable[i]) begin
      reg_expect(writable[i], snapshot[i], "after writes to unmapped and read-only addresses");
    end

    // bits 1:0 of the address are ignored
    reg_expect(ID | 12'h3, ID_VALUE, "ID at a byte address");
    reg_write(DELTA | 12'h2, 32'h1234_5678);
    reg_expect(DELTA, 32'h1234_5678, "write at a byte address");

    // a read and a write of one address in one cycle return the old value
    same_cycle = 0;
    for (int delay = 0; delay < 4; delay++) begin
      reg_write(DELTA, 32'hA5A5_0000 + delay);
      axi.write_and_read(DELTA, 32'h5A5A_0000 + delay, delay, data, order);
      if (order == 0) begin
        same_cycle++;
        if (data !== 32'hA5A5_0000 + delay) begin
          report($sformatf("read in the cycle of a write returns %08h, expected the old %08h",
                           data, 32'hA5A5_0000 + delay));
        end
      end
      reg_expect(DELTA, 32'h5A5A_0000 + delay, "after a write with a read");
    end
    if (same_cycle == 0) begin
      report("no read was accepted in the cycle of a write to the same address");
    end

    // tap readback after the clear sweep reads zero, a missing lane too
    read_tap(1, 7, data, value, ok);
    if (ok && (data != 0 || value != 0)) begin
      report("tap readback after reset is not zero");
    end
    if (LANES < 4) begin
      read_tap(3, 0, data, value, ok);
      if (ok && (data != 0 || value != 0)) begin
        report("readback of lane 3 is not zero");
      end
    end

    // aresetn returns every register to its reset value
    foreach (writable[i]) begin
      value = $urandom();
      if (writable[i] == CTRL) begin
        value[0] = 1'b1;
      end
      reg_write(writable[i], value);
    end
    pulse_aresetn(2);
    @(posedge aclk);
    @(negedge clk);
    check_reset_values("after a second aresetn");
  endtask

  // watchdog

  longint cycle_limit = 2000000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR %s: watchdog after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  function automatic void split_list(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_cases();
    string names [$];
    split_list(case_name, names);
    cycle_limit = cycle + 150000 * names.size();
    foreach (names[i]) begin
      case_name = names[i];
      latency_on = 1'b0;
      test_case();
    end
  endtask

  // the stimulus settings that a test may leave behind
  task automatic clear_bench_state();
    traffic_on = 1'b0;
    check_outputs = 1'b0;
    sink_mode = READY;
    set_sources(SATURATE);
    gap_long = 120;
    lockstep_rows = 0;
    latency_on = 1'b0;
    latency_from = 0;
    latency_max = 0;
    latency_samples = 0;
    idle_armed = 1'b0;
    window_count = 0;
    window_cycles = 0;
    pipeline_checked = 0;
    traffic_readbacks = 0;
    carrier_lead = 0;
    for (int c = 0; c < 2; c++) begin
      alone_cycles[c] = 0;
      alone_moves[c] = 0;
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        cycle_limit = cycle + 400000;
        test_workload();
      end
      "idle": begin
        cycle_limit = cycle + 100000;
        test_idle();
      end
      "frozen": begin
        cycle_limit = cycle + 150000;
        test_frozen();
      end
      "delay", "corner": begin
        // a list of cases (+case=delay2,delay255) runs them one after another,
        // each from its own reset, so that the bench stays within twelve runs
        run_cases();
      end
      "stalls": begin
        cycle_limit = cycle + 300000;
        test_stalls();
      end
      "resets": begin
        cycle_limit = cycle + 200000;
        test_resets();
      end
      "modes": begin
        cycle_limit = cycle + 200000;
        test_modes();
      end
      "regs": begin
        cycle_limit = cycle + 100000;
        test_regs();
      end
      "late_downlink": begin
        cycle_limit = cycle + 100000;
        test_late_downlink();
      end
      "carrier_skew": begin
        cycle_limit = cycle + 250000;
        test_carrier_skew();
      end
      "nco_loads": begin
        cycle_limit = cycle + 40000;
        test_nco_loads();
      end
      "tap_reset": begin
        cycle_limit = cycle + 40000;
        test_tap_reset();
      end
      "band_late": begin
        cycle_limit = cycle + 40000;
        test_band_late();
      end
      default: report($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // a list of tests (+test=resets,tap_reset +case=workload,workload) runs
  // them one after another in one run, each from its own power-on and with
  // the case at the same place in the list
  initial begin : sequencer
    int seed;
    string tests [$];
    string cases [$];
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_folder=%s", case_folder));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    split_list(test_name, tests);
    if (tests.size() > 1) begin
      split_list(case_name, cases);
    end
    @(negedge clk);
    if (tests.size() > 1 && cases.size() != tests.size()) begin
      abort($sformatf("%0d tests and %0d cases", tests.size(), cases.size()));
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (tests.size() > 1) begin
        case_name = cases[i];
        clear_bench_state();
      end
      if (case_name == "") begin
        case_name = test_name;
      end
      run_test();
    end
    finish_run();
  end

endmodule
