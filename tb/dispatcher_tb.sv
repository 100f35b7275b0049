// Self-checking top-level testbench of the dispatcher
module dispatcher_tb;
  import dispatcher_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORKLOAD_LINES = 1 << 16;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.37;
  localparam int APB_DONE = 0;
  localparam int APB_ABORTED = 1;
  localparam int WRITE_LANDED = 0;
  localparam int WRITE_LOST = 1;
  localparam int WRITE_UNSURE = 2;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // ---------------------------------------------------------------------------
  // clocks, resets and run options

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.111;
  real clk_high_ns = 0.555;
  real clk_low_ns = 0.556;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int watchdog_cycles = 150000;
  logic [19:0] next_handle [PORTS];
  int salt = 0;

  initial begin
    int total_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (total_ps / 2) / 1000.0;
    clk_low_ns = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // pclk is asynchronous to clk; its phase keeps the two edges from lining up
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    tb_cycle <= tb_cycle + 1;
    if (int'(tb_cycle) > watchdog_cycles) begin
      tb_error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // design and testbench parts

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  wire [36:0] scan_out;
  wire [7:0] pb_in_valid;
  wire [511:0] pb_in_desc;
  wire [7:0] pb_in_ready;
  wire [7:0] pb_out_valid;
  wire [511:0] pb_out_desc;
  wire [31:0] pb_out_verdict;
  wire [7:0] pb_out_ready;
  wire [15:0] eng_disp_valid;
  wire [1023:0] eng_disp_data;
  wire [15:0] eng_disp_credit;
  wire [15:0] eng_ret_valid;
  wire [511:0] eng_ret_data;
  wire [15:0] eng_ret_ready;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dispatcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pb_in_valid(pb_in_valid),
    .pb_in_desc(pb_in_desc),
    .pb_in_ready(pb_in_ready),
    .pb_out_valid(pb_out_valid),
    .pb_out_desc(pb_out_desc),
    .pb_out_verdict(pb_out_verdict),
    .pb_out_ready(pb_out_ready),
    .eng_disp_valid(eng_disp_valid),
    .eng_disp_data(eng_disp_data),
    .eng_disp_credit(eng_disp_credit),
    .eng_ret_valid(eng_ret_valid),
    .eng_ret_data(eng_ret_data),
    .eng_ret_ready(eng_ret_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  tb_pb_source u_source (
    .clk(clk),
    .pb_in_valid(pb_in_valid),
    .pb_in_desc(pb_in_desc),
    .pb_in_ready(pb_in_ready)
  );

  tb_pb_sink u_sink (
    .clk(clk),
    .pb_out_valid(pb_out_valid),
    .pb_out_desc(pb_out_desc),
    .pb_out_verdict(pb_out_verdict),
    .pb_out_ready(pb_out_ready)
  );

  tb_engines u_engines (
    .clk(clk),
    .eng_disp_valid(eng_disp_valid),
    .eng_disp_data(eng_disp_data),
    .eng_disp_credit(eng_disp_credit),
    .eng_ret_valid(eng_ret_valid),
    .eng_ret_data(eng_ret_data),
    .eng_ret_ready(eng_ret_ready)
  );

  tb_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  tb_scoreboard u_sb (
    .clk(clk),
    .presetn(presetn),
    .pb_in_valid(pb_in_valid),
    .pb_in_desc(pb_in_desc),
    .pb_in_ready(pb_in_ready),
    .pb_out_valid(pb_out_valid),
    .pb_out_desc(pb_out_desc),
    .pb_out_verdict(pb_out_verdict),
    .pb_out_ready(pb_out_ready),
    .eng_disp_valid(eng_disp_valid),
    .eng_disp_data(eng_disp_data),
    .eng_disp_credit(eng_disp_credit),
    .eng_ret_valid(eng_ret_valid),
    .eng_ret_data(eng_ret_data),
    .eng_ret_ready(eng_ret_ready)
  );

  // ---------------------------------------------------------------------------
  // end of run

  task automatic finish_run();
    $display("FIGURE cycles %0d", tb_cycle);
    if (error_count == 0) begin
      $display("run %s seed %0d: no errors", test_name, seed);
      $display("BENCH PASS");
    end else begin
      $display("run %s seed %0d: %0d errors", test_name, seed, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // small helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic int unsigned draw(int unsigned bound);
    return random_below(random_state, bound);
  endfunction

  function automatic int unsigned draw_range(int unsigned low, int unsigned high);
    return random_range(random_state, low, high);
  endfunction

  function automatic logic [23:0] scramble(int port, int flow, int extra);
    int unsigned x;
    x = port * 32'h9E37_79B1 ^ flow * 32'h85EB_CA6B ^ extra * 32'hC2B2_AE35 ^ seed * 32'h27D4_EB2F;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x[23:0];
  endfunction

  function automatic logic [23:0] flow_hash_for(int port, int flow, logic [3:0] engine);
    return hash_for_engine(scramble(port, flow, salt), engine);
  endfunction

  function automatic logic [19:0] offer(int port, logic [23:0] flow_hash, int length, int subflow);
    logic [19:0] handle;
    handle = next_handle[port];
    next_handle[port]++;
    u_source.push(port, make_desc(flow_hash, 14'(length), 6'(subflow), handle));
    return handle;
  endfunction

  function automatic int engine_from_mask(logic [15:0] mask, int choice);
    int count;
    count = 0;
    for (int e = 0; e < engine_count; e++) if (mask[e]) count++;
    if (count == 0) return 0;
    choice = choice % count;
    for (int e = 0; e < engine_count; e++) begin
      if (mask[e]) begin
        if (choice == 0) return e;
        choice--;
      end
    end
    return 0;
  endfunction

  // random mice: a pool of flows per port, each tied to one engine of the mask
  function automatic void push_traffic(int port, int count, logic [15:0] engines, int length_min,
                                       int length_max, int flows);
    for (int i = 0; i < count; i++) begin
      int flow;
      int engine;
      flow = draw(flows);
      engine = engine_from_mask(engines, flow);
      void'(offer(port, flow_hash_for(port, flow, 4'(engine)), draw_range(length_min, length_max), draw(64)));
    end
  endfunction

  function automatic void enable_ports(logic [7:0] ports, int percent);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p]) begin
        u_source.set_rate(p, percent);
        u_source.set_enable(p, 1);
      end
    end
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (u_source.total_backlog() > 0 || !u_sb.drained() || u_engines.busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        string text;
        text = "";
        for (int p = 0; p < port_count; p++) text = {text, $sformatf(" %0d/%0d", u_source.backlog(p), u_sb.waiting(p))};
        tb_error($sformatf("traffic did not drain in %0d cycles (offered/waiting per port:%s)", limit, text));
        return;
      end
    end
    wait_cycles(30);
  endtask

  // ---------------------------------------------------------------------------
  // register access

  // Every APB access is made by one process, so that the access and its checks are
  // compiled once; tests hand it a request and wait for the result.
  bit service_busy = 0;
  bit service_write = 0;
  bit service_check = 0;
  bit service_quiet = 0;
  logic [11:0] service_address = '0;
  logic [31:0] service_data = '0;
  logic [31:0] service_value = '0;
  logic service_error = 0;
  int service_status = 0;

  initial begin
    forever begin
      int first;
      int token;
      int outcome;
      logic [31:0] value;
      logic slave_error;
      int status;

      wait (service_busy);
      first = tb_cycle;
      token = u_sb.generation;
      if (service_write) u_sb.write_begin(service_address, service_data, first);
      else u_sb.read_begin();
      u_apb.access(service_write, service_address, service_data, value, slave_error, status);
      if (service_write) begin
        if (status == APB_DONE && !slave_error) outcome = WRITE_LANDED;
        else if (status == APB_ABORTED) outcome = WRITE_UNSURE;
        else outcome = WRITE_LOST;
        u_sb.write_end(service_address, service_data, outcome, tb_cycle, token);
      end else if (service_check) begin
        if (status != APB_DONE) begin
          tb_error($sformatf("read of 0x%03h did not complete (status %0d)", service_address, status));
        end else begin
          u_sb.check_read(service_address, value, slave_error, first, tb_cycle, service_quiet);
        end
      end
      if (int'(tb_cycle) >= u_sb.trace_from && int'(tb_cycle) <= u_sb.trace_to) begin
        $display("trace %0d apb %s 0x%03h data 0x%h read 0x%h pslverr %0d status %0d (from %0d)", tb_cycle,
                 service_write ? "write" : "read", service_address, service_data, value, slave_error, status, first);
      end
      service_value = value;
      service_error = slave_error;
      service_status = status;
      service_busy = 0;
    end
  end

  task automatic apb_request(bit write, bit check, logic [11:0] address, logic [31:0] data, bit quiet,
                             output logic [31:0] value, output logic slave_error, output int status);
    while (service_busy) @(posedge pclk);
    service_write = write;
    service_check = check;
    service_address = address;
    service_data = data;
    service_quiet = quiet;
    service_busy = 1;
    wait (!service_busy);
    value = service_value;
    slave_error = service_error;
    status = service_status;
  endtask

  task automatic reg_write_raw(logic [11:0] address, logic [31:0] data, output logic slave_error,
                               output int status);
    logic [31:0] ignored;
    apb_request(1'b1, 1'b0, address, data, 1'b0, ignored, slave_error, status);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic slave_error;
    int status;
    reg_write_raw(address, data, slave_error, status);
    if (status != APB_DONE || slave_error) begin
      tb_error($sformatf("write of 0x%h to 0x%03h: status %0d, apb_pslverr=%0d", data, address, status, slave_error));
    end
  endtask

  task automatic read_reg(logic [11:0] address, bit quiet, output logic [31:0] value);
    logic slave_error;
    int status;
    apb_request(1'b0, 1'b1, address, '0, quiet, value, slave_error, status);
  endtask

  task automatic check_reg(logic [11:0] address, bit quiet);
    logic [31:0] value;
    read_reg(address, quiet, value);
  endtask

  function automatic logic [11:0] slice_reg(int port, logic [11:0] offset);
    return REG_SLICE + 12'(32 * port) + offset;
  endfunction

  task automatic check_config();
    check_reg(REG_ID, 0);
    check_reg(REG_CTRL, 0);
    check_reg(REG_EPOCH_PERIOD, 0);
    check_reg(REG_THRESHOLD, 0);
    check_reg(REG_AGE_LIMIT, 0);
    check_reg(REG_SPREAD, 0);
    check_reg(REG_PROMO_CHARGE, 0);
    for (int e = 0; e < engine_count; e++) check_reg(REG_ENG_CFG + 12'(4 * e), 0);
  endtask

  task automatic check_status(bit quiet);
    for (int p = 0; p < port_count; p++) begin
      check_reg(slice_reg(p, SLICE_COUNT0), quiet);
      check_reg(slice_reg(p, SLICE_COUNT1), quiet);
      check_reg(slice_reg(p, SLICE_BADTAG), quiet);
      check_reg(slice_reg(p, SLICE_STATE), quiet);
    end
    for (int e = 0; e < engine_count; e++) check_reg(REG_ENG_STAT + 12'(4 * e), quiet);
    check_reg(REG_CREDIT_DROPS, quiet);
  endtask

  // every register, unmapped holes included
  task automatic check_all_registers(bit quiet);
    check_config();
    check_status(quiet);
    check_reg(REG_CREDIT_DROPS + 12'h004, quiet);
    check_reg(12'h03C, quiet);
    check_reg(12'h0C0, quiet);
    check_reg(12'h0FC, quiet);
    for (int p = 0; p < port_count; p++) begin
      check_reg(slice_reg(p, SLICE_CLEAR), quiet);
      check_reg(slice_reg(p, SLICE_FLUSH), quiet);
      check_reg(slice_reg(p, 12'h018), quiet);
    end
    check_reg(12'h200, quiet);
    check_reg(12'hFFC, quiet);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    u_sb.core_reset_fall(tb_cycle);
    u_source.reset_now();
    u_engines.reset_now();
    u_sink.arm(0);
  endtask

  task automatic core_reset_release();
    int generation;
    rst_n = 1'b1;
    generation = u_sb.generation;
    u_sb.core_reset_rise(tb_cycle);
    wait (u_sb.generation != generation);
    u_engines.arm(1);
    u_sink.arm(1);
  endtask

  // minimum lengths: 36 clk cycles for rst_n, four pclk periods for presetn
  task automatic core_reset_pulse();
    core_reset_assert();
    #(36 * period_ns);
    core_reset_release();
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic start_up();
    for (int p = 0; p < port_count; p++) next_handle[p] = '0;
    core_reset_assert();
    presetn = 1'b0;
    fork
      begin
        #(40 * period_ns + 0.2);
        core_reset_release();
      end
      begin
        #(5 * PCLK_PERIOD + 0.3);
        presetn = 1'b1;
      end
    join
    wait_cycles(8);
  endtask

  task automatic wait_ready_all();
    int waited;
    waited = 0;
    while (pb_in_ready !== 8'hFF) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        tb_error($sformatf("pb_in_ready is %h long after reset", pb_in_ready));
        return;
      end
    end
  endtask

  function automatic void set_engines_normal();
    u_engines.set_all_consume(100);
    u_engines.set_latency(1, 24);
    u_engines.set_verdict_max(14);
    u_engines.set_faults(0, 0, 0, 0, 0);
    for (int e = 0; e < engine_count; e++) begin
      u_engines.stop_consuming(e, 0);
      u_engines.stop_returning(e, 0);
      u_engines.hold(e, 0);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // throughput

  function automatic real port_rate(int port);
    int span;
    span = u_source.last_accept_cycle[port] - u_source.first_offer_cycle[port] + 1;
    if (span <= 0 || u_source.accepted[port] == 0) return 0.0;
    return u_source.accepted[port] * 1000.0 / (span * period_ns);
  endfunction

  function automatic real lowest_rate(output int port);
    real lowest;
    lowest = -1.0;
    port = -1;
    for (int p = 0; p < port_count; p++) begin
      if (u_source.accepted[p] > 0) begin
        real rate;
        rate = port_rate(p);
        if (lowest < 0.0 || rate < lowest) begin
          lowest = rate;
          port = p;
        end
      end
    end
    return lowest;
  endfunction

  // ---------------------------------------------------------------------------
  // workload: the generated mixture of mice and elephants at full rate

  logic [103:0] workload_lines [WORKLOAD_LINES];

  task automatic test_workload();
    string path;
    int fd;
    int lines;
    int per_port [PORTS];
    real lowest;
    int lowest_port;
    int start;

    path = "tests/cases/workload.mem";
    void'($value$plusargs("workload=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < WORKLOAD_LINES; i++) workload_lines[i] = '1;
    $readmemh(path, workload_lines);

    start_up();
    write_reg(REG_THRESHOLD, WORKLOAD_THRESHOLD);
    set_engines_normal();
    u_engines.set_latency(1, 32);
    u_engines.set_verdict_max(15);
    u_sink.set_all(READY_HIGH, 100);

    lines = 0;
    for (int p = 0; p < port_count; p++) per_port[p] = 0;
    while (lines < WORKLOAD_LINES && workload_lines[lines][103:96] != 8'hFF) begin
      int port;
      port = workload_lines[lines][103:96];
      if (port >= PORTS) begin
        tb_error($sformatf("%s line %0d names port %0d", path, lines + 1, port));
        return;
      end
      u_source.push(port, workload_lines[lines][95:32]);
      u_sb.expect_estimate(port, workload_lines[lines][31:0]);
      per_port[port]++;
      lines++;
    end
    $display("workload: %0d descriptors from %s (%0d %0d %0d %0d %0d %0d %0d %0d per port)", lines, path,
             per_port[0], per_port[1], per_port[2], per_port[3], per_port[4], per_port[5], per_port[6], per_port[7]);
    if (lines == 0) begin
      tb_error("workload file holds no descriptors");
      return;
    end
    watchdog_cycles = tb_cycle + 40 * lines / PORTS + 20000;

    wait_ready_all();
    u_source.clear_counts();
    start = tb_cycle;
    enable_ports(8'hFF, 100);
    wait_drained(20000 + 4 * lines);
    u_sb.check_promotion_deadline(start, "workload");

    lowest = lowest_rate(lowest_port);
    for (int p = 0; p < port_count; p++) begin
      if (u_source.accepted[p] > 0) begin
        $display("port %0d: %0d descriptors in %0d cycles, %0.1f M/s", p, u_source.accepted[p],
                 u_source.last_accept_cycle[p] - u_source.first_offer_cycle[p] + 1, port_rate(p));
      end
    end
    $display("FIGURE port_mdesc_per_s %0.1f", lowest);
    if (lowest < 600.0) tb_error($sformatf("port %0d accepts %0.1f M descriptors/s, below 600", lowest_port, lowest));
    u_sb.report_latency();
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // burst: one descriptor a cycle on every port, each engine fed by one port a cycle

  task automatic test_burst();
    int count;
    int start;
    bit watching;

    count = 1500;
    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    set_engines_normal();
    u_engines.set_latency(4, 4);
    u_sink.set_all(READY_HIGH, 100);

    // port p feeds engine (2p + c) mod 16 in its c-th cycle, so no two ports meet at an engine
    for (int c = 0; c < count; c++) begin
      for (int p = 0; p < port_count; p++) begin
        int engine;
        engine = (2 * p + c) % ENGINES;
        void'(offer(p, flow_hash_for(p, c, 4'(engine)), draw_range(64, 9000), draw(64)));
      end
    end
    wait_ready_all();
    wait_cycles(4);
    u_source.clear_counts();
    enable_ports(8'hFF, 100);
    start = tb_cycle;
    watching = 1;
    fork
      begin
        @(posedge clk);
        while (watching) begin
          @(posedge clk);
          if (u_source.total_backlog() > 0 && pb_in_ready !== 8'hFF) begin
            tb_error($sformatf("burst: pb_in_ready fell to %h, %0d cycles into the burst", pb_in_ready,
                               tb_cycle - start));
          end
        end
      end
      begin
        wait_drained(count + 4000);
        watching = 0;
      end
    join

    for (int p = 0; p < port_count; p++) begin
      int span;
      span = u_source.last_accept_cycle[p] - u_source.first_offer_cycle[p] + 1;
      if (u_source.accepted[p] != count || span != count) begin
        tb_error($sformatf("burst: port %0d took %0d descriptors in %0d cycles", p, u_source.accepted[p], span));
      end
    end
    u_sb.report_latency();
    check_status(1);
    check_round_robin();
  endtask

  // Every port sends to one engine. While all eight slices wait for it, the engine's
  // arbiter must serve them in strict rotation.
  task automatic check_round_robin();
    int engine;
    int slices [$];
    int waited;

    engine = 3;
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < 48; i++) void'(offer(p, flow_hash_for(p, 3000 + i, 4'(engine)), 64, i));
    end
    waited = 0;
    while (slices.size() < 8 * 48 && waited < 2000) begin
      @(posedge clk);
      waited++;
      if (eng_disp_valid[engine]) slices.push_back(eng_disp_data[64 * engine + 61 +: 3]);
    end
    for (int i = 40; i < 8 * 36; i++) begin
      if (slices[i + 1] != (slices[i] + 1) % 8) begin
        tb_error($sformatf("round robin at engine %0d: slice %0d followed slice %0d (word %0d)", engine,
                           slices[i + 1], slices[i], i + 1));
        break;
      end
    end
    wait_drained(3000);
  endtask

  // ---------------------------------------------------------------------------
  // elephants: one heavy flow per port, all starting in the same cycle

  // With every engine idle and uncharged all deficits tie, and ties go to the lower
  // engine number. Four flows made elephants together then take engines 0-3, 4-7, 8-11
  // and 12-15 in token order, and sub-flow class c goes to the c-th lightest engine.
  // With PROMO_CHARGE at zero nothing tells the engines apart, so all take 0-3.
  task automatic check_ranking(int first_port, int charge);
    logic [23:0] flow [4];
    logic [19:0] handles [4][$];
    int base [4];
    int first;

    write_reg(REG_PROMO_CHARGE, charge);
    write_reg(REG_THRESHOLD, 32'h1);
    for (int k = 0; k < 4; k++) begin
      flow[k] = flow_hash_for(first_port + k, 2000, 4'(12 + k));
      void'(offer(first_port + k, flow[k], 64, 0));
    end
    wait_cycles(120);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) handles[k].push_back(offer(first_port + k, flow[k], 64, c));
    end
    wait_drained(1000);

    first = -1;
    for (int k = 0; k < 4; k++) begin
      bit complete;
      logic [15:0] map;
      map = class_engines(first_port + k, handles[k], 4, complete);
      base[k] = map[3:0];
      $display("ranking: port %0d elephant on engines %0d %0d %0d %0d", first_port + k, map[3:0], map[7:4],
               map[11:8], map[15:12]);
      if (base[k] == 0) first = k;
      for (int c = 0; c < 4; c++) begin
        if (map[4*c +: 4] != base[k] + c || base[k] % 4 != 0) begin
          tb_error($sformatf("ranking: port %0d class %0d on engine %0d, expected the lightest four in order",
                             first_port + k, c, map[4*c +: 4]));
          break;
        end
      end
    end
    if (first < 0) begin
      tb_error("ranking: no elephant got engines 0 to 3 though all engines were idle");
    end else begin
      for (int k = 0; k < 4; k++) begin
        int expected;
        expected = (charge == 0) ? 0 : 4 * k;
        if (base[(first + k) % 4] != expected) begin
          tb_error($sformatf("ranking: port %0d got engines from %0d, expected %0d (PROMO_CHARGE %0d)",
                             first_port + (first + k) % 4, base[(first + k) % 4], expected, charge));
        end
      end
    end
  endtask

  // Ranking on deficits 1 and 2. With PROMO_CHARGE at zero, every LIMIT at 2 and the
  // engines stopped, four engines hold one word and the other twelve two, so the
  // promoted entry must take those four in number order. The waiting flow's own word
  // goes to a full engine and stays in its slice, which keeps every deficit fixed.
  // Groups of four numbers and groups of four residues between them put each pair of
  // engines once on either side, the lower number on deficit 1.
  task automatic check_ladder();
    logic [15:0] groups [8] = '{16'h000F, 16'h00F0, 16'h0F00, 16'hF000,
                                16'h1111, 16'h2222, 16'h4444, 16'h8888};

    write_reg(REG_PROMO_CHARGE, 32'h0);
    write_reg(REG_THRESHOLD, 32'd1000);
    for (int e = 0; e < engine_count; e++) write_reg(REG_ENG_CFG + 12'(4 * e), 32'h0000_0102);
    wait_cycles(300);

    for (int k = 0; k < 8; k++) begin
      logic [19:0] handles [$];
      logic [19:0] last;
      logic [23:0] flow;
      logic [15:0] expected;
      logic [15:0] map;
      int filler_port;
      int home;
      int slot;
      int record;
      bit complete;

      filler_port = (k + 1) % port_count;
      home = (k < 4) ? 4 * ((k + 1) % 4) : (k + 1) % 4;
      for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 1);
      for (int e = 0; e < engine_count; e++) begin
        for (int n = 0; n < (groups[k][e] ? 1 : 2); n++) begin
          last = offer(filler_port, flow_hash_for(filler_port, 3000 + 40 * k + 2 * e + n, 4'(e)), 64, 0);
        end
      end
      wait_record_seen(filler_port, last, 400, record);

      flow = flow_hash_for(k, 2100 + k, 4'(home));
      void'(offer(k, flow, 2000, 0));
      wait_cycles(150);
      for (int c = 0; c < 4; c++) handles.push_back(offer(k, flow, 64, c));
      wait_cycles(40);
      for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 0);
      wait_drained(2000);

      expected = '0;
      slot = 0;
      for (int e = 0; e < engine_count; e++) begin
        if (groups[k][e]) begin
          expected[4*slot +: 4] = 4'(e);
          slot++;
        end
      end
      map = class_engines(k, handles, 4, complete);
      if (!complete || map != expected) begin
        tb_error($sformatf("ranking: port %0d with engines %b on deficit 1 sent its classes to %h, expected %h", k,
                           groups[k], map, expected));
      end
    end

    for (int e = 0; e < engine_count; e++) write_reg(REG_ENG_CFG + 12'(4 * e), ENG_CFG_RESET);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CTRL, 32'h1);
  endtask

  task automatic test_elephants();
    int count;
    logic [23:0] elephant [PORTS];
    int order [$];
    int first_seen [PORTS];
    logic [15:0] engine_sets [PORTS];
    real lowest;
    int lowest_port;
    int start;

    count = 1500;
    start_up();
    set_engines_normal();
    u_engines.set_latency(2, 16);
    u_sink.set_all(READY_HIGH, 100);
    enable_ports(8'hFF, 100);
    check_ranking(0, 16);
    check_ranking(4, 0);
    check_ladder();
    write_reg(REG_PROMO_CHARGE, PROMO_CHARGE_RESET);

    write_reg(REG_THRESHOLD, 32'h0000_4000);
    wait_cycles(200);
    start = tb_cycle;
    for (int p = 0; p < port_count; p++) begin
      elephant[p] = flow_hash_for(p, 1000, 4'(2 * p));
      for (int i = 0; i < count; i++) begin
        if (draw(100) < 70) begin
          void'(offer(p, elephant[p], draw_range(1000, 2000), draw(64)));
        end else begin
          int flow;
          flow = draw(48);
          void'(offer(p, flow_hash_for(p, flow, 4'(draw(16))), draw_range(64, 128), draw(64)));
        end
      end
    end
    wait_ready_all();
    u_source.clear_counts();
    enable_ports(8'hFF, 100);
    wait_drained(count * 4 + 4000);
    u_sb.check_promotion_deadline(start, "elephants");

    // promotion, spread and the order in which elephants were placed
    for (int p = 0; p < port_count; p++) begin
      int crossing;
      int engines;
      first_seen[p] = u_sb.first_nondefault(p, elephant[p]);
      crossing = u_sb.crossing_cycle(p, elephant[p]);
      engine_sets[p] = u_sb.engines_of(p, elephant[p]);
      engines = $countones(engine_sets[p]);
      $display("port %0d: elephant %h crossed at %0d, first off its default engine at %0d, engines %b", p,
               elephant[p], crossing, first_seen[p], engine_sets[p]);
      if (first_seen[p] < 0) tb_error($sformatf("port %0d: elephant %h never left its default engine", p, elephant[p]));
      else if (first_seen[p] - crossing > 200) begin
        tb_error($sformatf("port %0d: elephant %h promoted %0d cycles after crossing the threshold", p, elephant[p],
                           first_seen[p] - crossing));
      end
      if (engines != 4) tb_error($sformatf("port %0d: elephant %h spread over %0d engines, SPREAD is 4", p,
                                           elephant[p], engines));
      if (first_seen[p] >= 0) begin
        int position;
        position = order.size();
        for (int i = 0; i < order.size(); i++) begin
          if (first_seen[order[i]] > first_seen[p]) begin
            position = i;
            break;
          end
        end
        order.insert(position, p);
      end
    end

    // The first four get disjoint sets: a fresh charge of 16 outweighs any engine
    // that carries no elephant (at most LIMIT x WEIGHT = 8).
    for (int i = 0; i < 4 && i < order.size(); i++) begin
      for (int j = 0; j < i; j++) begin
        if ((engine_sets[order[i]] & engine_sets[order[j]]) != 0) begin
          tb_error($sformatf("elephant of port %0d shares engines %b with the earlier elephant of port %0d",
                             order[i], engine_sets[order[i]] & engine_sets[order[j]], order[j]));
        end
      end
    end

    lowest = lowest_rate(lowest_port);
    $display("elephants: lowest port %0d at %0.1f M descriptors/s", lowest_port, lowest);
    if (lowest < 600.0) tb_error($sformatf("port %0d accepts %0.1f M descriptors/s with elephants, below 600",
                                           lowest_port, lowest));
    u_sb.report_latency();
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: reorder buffer full behind pb_out_ready, credit exhaustion and a full top skid

  task automatic test_backpressure();
    int stalled [PORTS];
    bit all_stalled;
    int waited;
    logic [31:0] value;

    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    set_engines_normal();
    u_engines.set_latency(1, 20);
    for (int p = 0; p < 4; p++) u_sink.set_mode(p, READY_LOW, 0);
    for (int p = 4; p < port_count; p++) u_sink.set_mode(p, READY_RANDOM, 50);
    for (int p = 0; p < port_count; p++) push_traffic(p, 600, 16'hFFFF, 64, 1500, 200);
    enable_ports(8'hFF, 100);

    // ports 0 to 3 must stop taking descriptors once their reorder buffers are full
    for (int p = 0; p < port_count; p++) stalled[p] = 0;
    all_stalled = 0;
    waited = 0;
    while (!all_stalled) begin
      @(posedge clk);
      waited++;
      all_stalled = 1;
      for (int p = 0; p < 4; p++) begin
        if (pb_in_valid[p] && !pb_in_ready[p]) stalled[p]++;
        else stalled[p] = 0;
        if (stalled[p] < 60) all_stalled = 0;
      end
      if (waited > 3000) begin
        tb_error($sformatf("pb_in_ready did not fall on ports held by pb_out_ready (%h)", pb_in_ready));
        break;
      end
    end
    for (int p = 0; p < 4; p++) begin
      int held;
      held = u_sb.waiting(p);
      $display("port %0d holds %0d descriptors with pb_out_ready low", p, held);
      if (held < 256 || held > 264) tb_error($sformatf("port %0d stalled holding %0d descriptors", p, held));
    end
    read_reg(slice_reg(0, SLICE_STATE), 0, value);
    if (value[8:0] != 256) tb_error($sformatf("slice 0 reorder occupancy %0d with its buffer full", value[8:0]));
    wait_cycles(200);
    for (int p = 0; p < 4; p++) u_sink.set_mode(p, READY_RANDOM, 70);
    wait_drained(10000);
    check_status(1);

    // credit exhaustion with slow engines and mixed limits
    for (int e = 0; e < engine_count; e++) write_reg(REG_ENG_CFG + 12'(4 * e), {20'h0, 4'(1 + e % 4), 8'(1 + e % 8)});
    u_engines.set_all_consume(15);
    u_sink.set_all(READY_HIGH, 100);
    for (int p = 0; p < port_count; p++) push_traffic(p, 300, 16'hFFFF, 64, 1500, 200);
    wait_cycles(600);
    for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 1);
    wait_cycles(150);
    for (int e = 0; e < 16; e += 3) check_reg(REG_ENG_STAT + 12'(4 * e), 0);
    for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 0);
    wait_cycles(300);
    u_engines.set_all_consume(100);
    wait_drained(20000);
    check_status(1);

    // credits at zero are dropped and counted
    u_engines.add_credit(2);
    u_engines.add_credit(9);
    u_engines.add_credit(9);
    wait_cycles(10);
    check_reg(REG_CREDIT_DROPS, 1);
    write_reg(REG_CREDIT_DROPS, 32'h0);
    check_reg(REG_CREDIT_DROPS, 1);

    // CREDIT_DROPS saturates: sixteen engines at zero drop 65,600 credits in 4,100 cycles
    for (int e = 0; e < engine_count; e++) begin
      for (int i = 0; i < 4100; i++) u_engines.add_credit(e);
    end
    wait_cycles(4130);
    read_reg(REG_CREDIT_DROPS, 1, value);
    if (value != 32'h0000_FFFF) tb_error($sformatf("CREDIT_DROPS reads 0x%h after 65600 dropped credits", value));
    write_reg(REG_CREDIT_DROPS, 32'h0);
    read_reg(REG_CREDIT_DROPS, 1, value);
    if (value != 0) tb_error($sformatf("CREDIT_DROPS reads 0x%h after a clear with no credit moving", value));
    check_skid_refill();
    check_config();
  endtask

  // Port p sends one word that fills engine 2p's limit of one and three that fill its top skid,
  // and then, with disp_ready low, one word for engine 2p+1. That word must enter the slice's
  // dispatch output register although the skid has no room, so that when the limit rises and
  // the skid drains one word a cycle it follows the third word in the next cycle.
  task automatic check_skid_refill();
    int held [PORTS][$];
    int behind [PORTS];
    bit watching;

    for (int p = 0; p < port_count; p++) begin
      write_reg(REG_ENG_CFG + 12'(8 * p), 32'h0000_0101);
      write_reg(REG_ENG_CFG + 12'(8 * p + 4), 32'h0000_0108);
      u_engines.stop_consuming(2 * p, 1);
    end
    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < 4; i++) void'(offer(p, flow_hash_for(p, 4000 + i, 4'(2 * p)), 64, i));
    end
    wait_cycles(50);
    for (int p = 0; p < port_count; p++) void'(offer(p, flow_hash_for(p, 4004, 4'(2 * p + 1)), 64, 4));
    wait_cycles(50);

    for (int p = 0; p < port_count; p++) behind[p] = -1;
    watching = 1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          for (int p = 0; p < port_count; p++) begin
            if (eng_disp_valid[2 * p]) held[p].push_back(tb_cycle);
            if (eng_disp_valid[2 * p + 1]) behind[p] = tb_cycle;
          end
        end
      end
      begin
        for (int p = 0; p < port_count; p++) write_reg(REG_ENG_CFG + 12'(8 * p), 32'h0000_0108);
        wait_cycles(30);
        watching = 0;
      end
    join

    for (int p = 0; p < port_count; p++) begin
      if (held[p].size() != 3 || behind[p] < 0) begin
        tb_error($sformatf("skid refill: port %0d sent %0d of its 3 held words and %0d of 1 behind them", p,
                           held[p].size(), (behind[p] < 0) ? 0 : 1));
      end else if (held[p][1] != held[p][0] + 1 || held[p][2] != held[p][0] + 2 || behind[p] != held[p][0] + 3) begin
        tb_error($sformatf("skid refill: port %0d words reached engines in cycles %0d %0d %0d and %0d, not back to back",
                           p, held[p][0], held[p][1], held[p][2], behind[p]));
      end
    end

    for (int p = 0; p < port_count; p++) u_engines.stop_consuming(2 * p, 0);
    wait_drained(2000);
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // returns: stale, duplicate, corrupted and lost returns, and a late return after reuse

  task automatic test_returns();
    logic [23:0] old_flow;
    logic [23:0] other_flow;
    logic [19:0] old_handle;
    logic [19:0] new_handle;
    logic [31:0] old_return;
    int old_record;
    int new_record;
    int waited;
    int engine;
    logic [31:0] value;

    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(REG_AGE_LIMIT, 32'd200);
    set_engines_normal();
    u_engines.set_latency(1, 20);
    u_engines.set_verdict_max(15);
    u_engines.set_faults(4, 30, 30, 20, 20);
    u_sink.set_all(READY_RANDOM, 80);
    for (int p = 0; p < port_count; p++) push_traffic(p, 600, 16'hFFFF, 64, 1500, 300);
    enable_ports(8'hFF, 60);

    // flush one slice while its lost returns are still quarantined
    wait_cycles(700);
    write_reg(slice_reg(2, SLICE_FLUSH), 32'h1);
    wait_drained(20000);
    u_engines.set_faults(0, 0, 0, 0, 0);
    check_status(1);

    // now the lost returns come back late
    for (int e = 0; e < engine_count; e++) u_engines.release_lost(e, 2 + e);
    wait_drained(2000);
    check_status(1);

    // A return lost past its timeout; after a flush the index is reused and the old
    // return then arrives while the new word is out. It must be dropped.
    engine = 11;
    old_flow = flow_hash_for(3, 1, 4'(engine));
    other_flow = flow_hash_for(3, 2, 4'(4));
    u_engines.hold(engine, 1);
    old_handle = offer(3, old_flow, 100, 0);
    enable_ports(8'hFF, 100);
    waited = 0;
    while (u_engines.held_count(engine) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    old_return = u_engines.held_front(engine);
    u_engines.hold(engine, 0);
    u_engines.drop_held(engine);
    wait_drained(2000);
    old_record = u_sb.record_of(3, old_handle);
    if (old_record < 0 || u_sb.rec_verdict[old_record] != VERDICT_TIMEOUT) begin
      tb_error("returns: descriptor with a lost return did not time out");
    end
    check_reg(slice_reg(3, SLICE_STATE), 1);
    write_reg(slice_reg(3, SLICE_FLUSH), 32'h1);
    check_reg(slice_reg(3, SLICE_STATE), 1);

    for (int i = 0; i < 255; i++) void'(offer(3, other_flow, 80, i % 64));
    u_engines.hold(engine, 1);
    new_handle = offer(3, old_flow, 120, 1);
    waited = 0;
    while (u_engines.held_count(engine) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    new_record = u_sb.record_of(3, new_handle);
    if (new_record < 0 || !u_sb.rec_seen[new_record]) begin
      tb_error("returns: the word that reuses the index never reached its engine");
    end else if (u_sb.rec_index[new_record] != u_sb.rec_index[old_record]
                 || u_sb.rec_gen[new_record] == u_sb.rec_gen[old_record]) begin
      tb_error($sformatf("returns: reuse got index %0d gen %0d, old index %0d gen %0d", u_sb.rec_index[new_record],
                         u_sb.rec_gen[new_record], u_sb.rec_index[old_record], u_sb.rec_gen[old_record]));
    end
    u_engines.inject(engine, old_return, 1);
    wait_cycles(40);
    if (u_sb.rec_egressed[new_record]) tb_error("returns: the reused entry was released on the old return");
    check_reg(slice_reg(3, SLICE_COUNT0), 0);
    check_reg(slice_reg(3, SLICE_BADTAG), 0);
    u_engines.hold(engine, 0);
    u_engines.release_held(engine, 1);
    wait_drained(2000);
    check_status(1);

    // Other writes clear nothing, even while their data stays in the core's command
    // register. A write to a read-only SLICE_COUNT0 is ignored, and its address selects
    // the slice just as a clear would.
    for (int p = 0; p < port_count; p++) begin
      write_reg(slice_reg(p, SLICE_COUNT0), 32'hFFFF_FFFF);
      wait_cycles(60);
      check_reg(slice_reg(p, SLICE_COUNT0), 1);
      check_reg(slice_reg(p, SLICE_COUNT1), 1);
      check_reg(slice_reg(p, SLICE_BADTAG), 1);
    end

    // A clear of another slice or with no bit set clears nothing either.
    write_reg(slice_reg(3, SLICE_CLEAR), 32'h0);
    write_reg(slice_reg(3, SLICE_CLEAR), 32'hFFFF_FFC0);
    write_reg(slice_reg(4, SLICE_CLEAR), 32'h3F);
    wait_cycles(60);
    check_reg(slice_reg(3, SLICE_COUNT0), 1);
    check_reg(slice_reg(3, SLICE_COUNT1), 1);
    check_reg(slice_reg(3, SLICE_BADTAG), 1);

    // Each clear bit clears only its own counter. RETURN_DROPS goes last, so that a
    // clear of bit 0 by another bit's write shows.
    for (int bit_number = 5; bit_number >= 0; bit_number--) begin
      write_reg(slice_reg(3, SLICE_CLEAR), 32'h1 << bit_number);
      check_reg(slice_reg(3, SLICE_COUNT0), 1);
      check_reg(slice_reg(3, SLICE_COUNT1), 1);
      check_reg(slice_reg(3, SLICE_BADTAG), 1);
      check_reg(slice_reg(3, SLICE_STATE), 1);
    end
    write_reg(slice_reg(5, SLICE_CLEAR), 32'h1F);
    check_reg(slice_reg(5, SLICE_COUNT0), 1);
    check_reg(slice_reg(5, SLICE_COUNT1), 1);
    check_reg(slice_reg(5, SLICE_BADTAG), 1);
    read_reg(REG_AGE_LIMIT, 1, value);
    check_return_rotation();
    check_cancel_on_full_ring();
  endtask

  // Every entry of a port but one is quarantined, so the tail waits at the head's index
  // while the head's word waits in the top for a blocked engine. A credit in a sweep of
  // cycles around the head's timeout lets that word be granted before, with or after
  // the cancel. Which of grant and cancel wins depends on the cycle, so both outcomes
  // are accepted, but the next descriptor must follow from the one seen: a dropped word
  // frees the entry at once, and a granted word leaves it quarantined, so the next
  // descriptor waits until the late return frees it.
  task automatic check_cancel_on_full_ring();
    int port;
    int filler_port;
    int parked;
    int blocked;
    int healthy;
    int index;
    int span;
    int granted;
    int dropped;
    int record;
    logic [19:0] handles [$];
    logic [31:0] value;

    port = 6;
    filler_port = 7;
    parked = 10;
    blocked = 11;
    healthy = 12;
    index = 233;
    u_sink.set_all(READY_HIGH, 100);
    write_reg(REG_AGE_LIMIT, 32'd16);
    align_tail(port, healthy, index + 1);

    // the returns of the other 255 entries are held back
    u_engines.hold(parked, 1);
    for (int i = 0; i < 255; i++) handles.push_back(offer(port, flow_hash_for(port, 60 + i % 3, 4'(parked)), 64, i % 64));
    wait_record_egressed(port, handles[254], 255 * 40, record);
    wait_cycles(20);
    read_reg(slice_reg(port, SLICE_STATE), 1, value);
    if (value[17:0] != {9'd255, 9'd0}) begin
      tb_error($sformatf("full ring: slice %0d state 0x%h, expected 255 quarantined entries", port, value));
    end

    write_reg(REG_ENG_CFG + 12'(4 * blocked), 32'h0000_0101);
    u_sb.set_cancel_engines(16'h1 << blocked);
    u_engines.stop_consuming(blocked, 1);
    write_reg(REG_AGE_LIMIT, 32'd300);

    // The first pass gives no credit and measures the cycles from intake to release.
    span = 0;
    granted = 0;
    dropped = 0;
    for (int attempt = 0; attempt < 13; attempt++) begin
      logic [19:0] filler;
      logic [19:0] head;
      logic [19:0] next;
      int accept;
      int head_record;
      int next_record;

      filler = offer(filler_port, flow_hash_for(filler_port, 70 + attempt, 4'(blocked)), 64, 0);
      wait_record_seen(filler_port, filler, 300, record);
      head = offer(port, flow_hash_for(port, 80, 4'(blocked)), 64, attempt);
      next = offer(port, flow_hash_for(port, 81, 4'(healthy)), 64, attempt);
      head_record = -1;
      while (head_record < 0) begin
        @(posedge clk);
        head_record = u_sb.record_of(port, head);
      end
      accept = u_sb.rec_accept[head_record];
      if (attempt > 0) begin
        while (int'(tb_cycle) < accept + span - 9 + attempt) @(posedge clk);
        u_engines.consume_words(blocked, 1);
      end
      wait_record_egressed(port, head, 600, head_record);
      if (head_record < 0 || !u_sb.rec_egressed[head_record]) break;
      if (u_sb.rec_seen[head_record] && u_sb.rec_index[head_record] != index) begin
        tb_error($sformatf("full ring: head took reorder index %0d, expected %0d", u_sb.rec_index[head_record], index));
      end
      if (attempt == 0) begin
        span = u_sb.rec_egress[head_record] - accept;
        u_engines.consume_words(blocked, 1);
      end else if (u_sb.rec_seen[head_record]) begin
        granted++;
        read_reg(slice_reg(port, SLICE_STATE), 0, value);
        if (value[17:0] != {9'd256, 9'd0}) begin
          tb_error($sformatf("full ring: slice %0d state 0x%h with its head's word granted, expected 256 quarantined",
                             port, value));
        end
        next_record = u_sb.record_of(port, next);
        if (next_record >= 0 && u_sb.rec_seen[next_record]) begin
          tb_error($sformatf("full ring: descriptor %h dispatched while every entry was quarantined (sweep step %0d)",
                             u_sb.rec_desc[next_record], attempt));
        end
        u_engines.consume_words(blocked, 1);
      end else begin
        dropped++;
      end
      wait_record_egressed(port, next, 1000, next_record);
      if (next_record >= 0 && u_sb.rec_index[next_record] != index) begin
        tb_error($sformatf("full ring: descriptor after the head took reorder index %0d, expected %0d (sweep step %0d)",
                           u_sb.rec_index[next_record], index, attempt));
      end

      // the tail and then the head skip round the ring back to the one free entry
      wait_cycles(320);
    end
    $display("full ring: head released after %0d cycles, %0d words granted before or with the cancel, %0d dropped",
             span, granted, dropped);
    if (granted == 0 || dropped == 0) tb_error("full ring: the credit sweep did not reach both outcomes");

    u_engines.hold(parked, 0);
    u_engines.release_held(parked, 1);
    u_engines.stop_consuming(blocked, 0);
    wait_drained(3000);
    u_sb.set_cancel_engines(16'h0);
    write_reg(REG_ENG_CFG + 12'(4 * blocked), ENG_CFG_RESET);
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
    check_status(1);
  endtask

  // All sixteen engines return to one slice at once. Each engine takes four returns
  // in a burst, and from then on a port takes a return only after its FIFO has lost
  // one to the slice, whose arbiter takes one a cycle in strict rotation. So the
  // burst holds every engine four times and every later run of sixteen returns taken
  // at the ports holds each engine once.
  task automatic check_return_rotation();
    int per_engine;
    int fill;
    int limit;
    int engines [$];
    int filled [ENGINES];
    int waited;
    int start;

    // The ready keeps a FIFO entry for the word in the port register, so no engine
    // has more than four returns accepted before its first return leaves the FIFO.
    per_engine = 9;
    fill = 4;

    // After the burst each return waits for one pop, and the slice pops one a cycle.
    // The extra 24 cycles cover the burst and the four cycles to the first pop.
    limit = (per_engine - fill) * ENGINES + 24;

    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
    for (int e = 0; e < engine_count; e++) u_engines.hold(e, 1);
    for (int i = 0; i < per_engine; i++) begin
      for (int e = 0; e < engine_count; e++) void'(offer(0, flow_hash_for(0, 5000 + e, 4'(e)), 64, i));
    end
    waited = 0;
    while (waited < 3000) begin
      int held;
      held = 0;
      for (int e = 0; e < engine_count; e++) held += u_engines.held_count(e);
      if (held == per_engine * ENGINES) break;
      @(posedge clk);
      waited++;
    end
    for (int e = 0; e < engine_count; e++) begin
      u_engines.hold(e, 0);
      u_engines.release_held(e, 0);
    end

    start = tb_cycle;
    while (engines.size() < per_engine * ENGINES && int'(tb_cycle) < start + 400) begin
      @(posedge clk);
      for (int e = 0; e < engine_count; e++) if (eng_ret_valid[e] && eng_ret_ready[e]) engines.push_back(e);
    end
    $display("return rotation: %0d of %0d returns taken in %0d cycles (limit %0d)", engines.size(),
             per_engine * ENGINES, tb_cycle - start, limit);
    if (engines.size() < per_engine * ENGINES || int'(tb_cycle) > start + limit) begin
      tb_error($sformatf("return rotation: %0d of %0d returns taken in %0d cycles, limit %0d", engines.size(),
                         per_engine * ENGINES, tb_cycle - start, limit));
    end else begin
      // burst
      for (int e = 0; e < ENGINES; e++) filled[e] = 0;
      for (int i = 0; i < fill * ENGINES; i++) filled[engines[i]]++;
      for (int e = 0; e < ENGINES; e++) begin
        if (filled[e] != fill) begin
          tb_error($sformatf("return rotation: engine %0d has %0d of the first %0d returns taken, expected %0d", e,
                             filled[e], fill * ENGINES, fill));
          break;
        end
      end

      // rotation
      for (int i = fill * ENGINES; i + 16 <= per_engine * ENGINES; i++) begin
        logic [15:0] seen;
        seen = '0;
        for (int j = i; j < i + 16; j++) seen[engines[j]] = 1'b1;
        if (seen != 16'hFFFF) begin
          tb_error($sformatf("return rotation: returns %0d to %0d taken from engines %b only", i, i + 15, seen));
          break;
        end
      end
    end
    wait_drained(2000);
  endtask

  // ---------------------------------------------------------------------------
  // engine_stop: an engine stops consuming and returning, then resumes

  task automatic test_engine_stop();
    int stopped_engine;
    logic [15:0] others;
    int age;
    int last_release [PORTS];
    bit watching;
    int start;

    stopped_engine = 5;
    others = 16'hFFFF & ~(16'h1 << stopped_engine);
    age = 64;
    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(REG_AGE_LIMIT, age);
    u_sb.set_cancel_engines(16'h1 << stopped_engine);
    set_engines_normal();
    u_engines.set_latency(1, 12);
    u_sink.set_all(READY_HIGH, 100);

    for (int p = 0; p < port_count; p++) begin
      for (int i = 0; i < 900; i++) begin
        if (i % 8 == 7) void'(offer(p, flow_hash_for(p, 500 + i % 5, 4'(stopped_engine)), draw_range(64, 1500), draw(64)));
        else push_traffic(p, 1, others, 64, 1500, 100);
      end
    end
    enable_ports(8'hFF, 60);
    wait_cycles(300);

    // The engine stops. Its queued words are cancelled, and the head-age timer keeps
    // every port releasing at least once per AGE_LIMIT cycles.
    u_engines.stop_consuming(stopped_engine, 1);
    u_engines.stop_returning(stopped_engine, 1);
    watching = 1;
    fork
      begin
        for (int p = 0; p < port_count; p++) last_release[p] = tb_cycle;
        while (watching) begin
          @(posedge clk);
          for (int p = 0; p < port_count; p++) begin
            if ((pb_out_valid[p] && pb_out_ready[p]) || u_sb.waiting(p) == 0) begin
              last_release[p] = tb_cycle;
            end else if (int'(tb_cycle) - last_release[p] > age + 40) begin
              tb_error($sformatf("engine_stop: port %0d released nothing for %0d cycles while holding %0d", p,
                                 age + 40, u_sb.waiting(p)));
              last_release[p] = tb_cycle;
            end
          end
        end
      end
      begin
        wait_cycles(1200);
        for (int p = 0; p < port_count; p++) u_source.drop_pending(p);
        wait_drained(10000);
        watching = 0;
      end
    join
    for (int p = 0; p < port_count; p++) begin
      $display("engine_stop: port %0d, %0d timeouts, %0d quarantined", p, u_sb.timed_out_total[p], u_sb.quarantined[p]);
    end
    check_status(1);

    // flush half the slices, then let the engine finish its backlog
    for (int p = 0; p < 4; p++) write_reg(slice_reg(p, SLICE_FLUSH), 32'h1);
    check_status(1);
    u_engines.stop_consuming(stopped_engine, 0);
    u_engines.stop_returning(stopped_engine, 0);
    wait_drained(2000);
    check_status(1);

    // intake is back to full speed
    for (int p = 0; p < port_count; p++) push_traffic(p, 200, 16'hFFFF, 64, 1500, 100);
    u_source.clear_counts();
    enable_ports(8'hFF, 100);
    start = tb_cycle;
    while (u_source.total_backlog() > 0 && int'(tb_cycle) < start + 400) @(posedge clk);
    for (int p = 0; p < port_count; p++) begin
      if (u_source.accepted[p] < 200) begin
        tb_error($sformatf("engine_stop: port %0d took %0d of 200 descriptors in 400 cycles after recovery", p,
                           u_source.accepted[p]));
      end
    end
    wait_drained(5000);
    check_status(1);

    // every slice flushed while idle holds no quarantined entry afterwards
    for (int p = 0; p < port_count; p++) write_reg(slice_reg(p, SLICE_FLUSH), 32'h1);
    for (int p = 0; p < port_count; p++) begin
      logic [31:0] value;
      read_reg(slice_reg(p, SLICE_STATE), 1, value);
      if (value[17:0] != 0) tb_error($sformatf("engine_stop: slice %0d state 0x%h after an idle flush", p, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // rewrite: credit limits and weights rewritten under traffic

  task automatic test_rewrite();
    int limits [8] = '{0, 1, 2, 3, 5, 8, 12, 20};
    int zeroed;

    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    set_engines_normal();
    u_engines.set_latency(1, 16);
    for (int e = 0; e < engine_count; e++) u_engines.set_consume(e, draw_range(30, 100));
    u_sink.set_all(READY_HIGH, 100);
    for (int p = 0; p < port_count; p++) push_traffic(p, 1500, 16'hFFFF, 64, 1500, 200);
    enable_ports(8'hFF, 90);

    zeroed = -1;
    for (int i = 0; i < 24; i++) begin
      int engine;
      int limit;
      engine = draw(ENGINES);
      limit = limits[draw(8)];
      if (zeroed >= 0) begin
        write_reg(REG_ENG_CFG + 12'(4 * zeroed), {20'h0, 4'(draw(16)), 8'd4});
        zeroed = -1;
      end
      if (limit == 0) zeroed = engine;
      write_reg(REG_ENG_CFG + 12'(4 * engine), {20'h0, 4'(draw(16)), 8'(limit)});
      check_reg(REG_ENG_STAT + 12'(4 * draw(ENGINES)), 0);
      check_reg(REG_ENG_CFG + 12'(4 * engine), 0);
      wait_cycles(draw(60));
    end
    if (zeroed >= 0) write_reg(REG_ENG_CFG + 12'(4 * zeroed), 32'h0000_0108);

    // frozen engines keep their counts still, so the reads are exact
    for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 1);
    wait_cycles(80);
    for (int e = 0; e < engine_count; e += 2) check_reg(REG_ENG_STAT + 12'(4 * e), 0);
    for (int e = 0; e < engine_count; e++) u_engines.stop_consuming(e, 0);
    u_engines.set_all_consume(100);
    wait_drained(30000);
    check_config();
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // epoch: pulses with updates in flight, retirement, a full table and the timer

  function automatic logic [15:0] class_engines(int port, logic [19:0] handles [$], int classes,
                                                output bit complete);
    logic [15:0] map;
    bit seen [4];
    map = '0;
    for (int c = 0; c < 4; c++) seen[c] = 0;
    foreach (handles[i]) begin
      int record;
      record = u_sb.record_of(port, handles[i]);
      if (record >= 0 && u_sb.rec_seen[record]) begin
        int c;
        c = desc_subflow(u_sb.rec_desc[record]) % classes;
        map[4*c +: 4] = u_sb.rec_engine[record];
        seen[c] = 1;
      end
    end
    complete = 1;
    for (int c = 0; c < classes; c++) if (!seen[c]) complete = 0;
    return map;
  endfunction

  task automatic offer_until_promoted(int port, logic [23:0] flow_hash, int length, int limit, output bit promoted,
                                      output int sent);
    int waited;
    promoted = 0;
    sent = 0;
    waited = 0;
    while (waited < limit) begin
      void'(offer(port, flow_hash, length, sent % 8));
      sent++;
      wait_cycles(2);
      waited += 2;
      if (u_sb.first_nondefault(port, flow_hash) >= 0) begin
        promoted = 1;
        break;
      end
    end
    wait_drained(2000);
  endtask

  task automatic test_epoch();
    logic [23:0] light;
    logic [23:0] heavy;
    logic [23:0] meter;
    logic [23:0] flows [$];
    logic [19:0] heavy_handles [$];
    logic [19:0] handles [$];
    logic [15:0] heavy_map;
    logic [15:0] map;
    bit complete;
    bit promoted;
    int sent;
    int entries;
    int refused;
    int write_start;
    logic [31:0] value;

    start_up();
    write_reg(REG_THRESHOLD, 32'h0000_4000);
    set_engines_normal();
    u_engines.set_latency(1, 12);
    u_sink.set_all(READY_HIGH, 100);
    enable_ports(8'hFF, 100);

    // epoch 1: two elephants on port 1, a flow just under the threshold on port 0
    light = flow_hash_for(1, 10, 4'd3);
    heavy = flow_hash_for(1, 11, 4'd9);
    meter = flow_hash_for(0, 12, 4'd6);
    for (int i = 0; i < 3; i++) begin
      void'(offer(1, light, 8000, i));
      void'(offer(1, heavy, 8000, i));
    end
    void'(offer(0, meter, 8000, 0));
    void'(offer(0, meter, 4384, 1));
    wait_drained(1000);
    offer_until_promoted(1, light, 64, 400, promoted, sent);
    if (!promoted) tb_error("epoch: flow over the threshold was not promoted");
    for (int i = 0; i < 16; i++) heavy_handles.push_back(offer(1, heavy, 64, i));
    wait_drained(1000);
    offer_until_promoted(1, heavy, 64, 400, promoted, sent);
    if (!promoted) tb_error("epoch: second flow over the threshold was not promoted");
    heavy_handles.delete();
    for (int i = 0; i < 16; i++) heavy_handles.push_back(offer(1, heavy, 64, i));
    wait_drained(1000);
    heavy_map = class_engines(1, heavy_handles, 4, complete);
    if (u_sb.first_nondefault(0, meter) >= 0) tb_error("epoch: flow under the threshold left its default engine");

    // Pulse with the metered flow updating every cycle, so that two updates of its
    // sketch words straddle the pulse. It holds 12384 bytes before and at most 8440
    // after, against a threshold of 16384, so it crosses only if old bytes leak.
    for (int i = 0; i < 150; i++) void'(offer(0, meter, 16, i % 64));
    wait_cycles(20);
    write_start = tb_cycle;
    write_reg(REG_CTRL, 32'h1);
    $display("epoch: pulse written between cycles %0d and %0d", write_start, tb_cycle);
    for (int i = 0; i < 60; i++) void'(offer(0, meter, 100, i % 64));
    for (int i = 0; i < 40; i++) begin
      void'(offer(0, meter, 1, i % 64));
      wait_cycles(4);
    end
    wait_drained(2000);
    if (u_sb.first_nondefault(0, meter) >= 0) begin
      tb_error("epoch: flow promoted on bytes metered before the epoch pulse");
    end

    // the same flow now crosses the threshold on new-epoch bytes alone
    for (int i = 0; i < 3; i++) void'(offer(0, meter, 8000, i));
    offer_until_promoted(0, meter, 1, 400, promoted, sent);
    if (!promoted) tb_error("epoch: flow over the threshold in the new epoch was not promoted");

    // epoch 2: the light flow stays light, the heavy flow crosses again
    for (int i = 0; i < 8; i++) void'(offer(1, light, 64, i));
    for (int i = 0; i < 3; i++) void'(offer(1, heavy, 8000, i));
    wait_drained(1000);
    u_sb.expect_table(1, 2);
    check_reg(slice_reg(1, SLICE_STATE), 1);
    write_reg(REG_CTRL, 32'h1);
    u_sb.expect_table(1, 1);
    check_reg(slice_reg(1, SLICE_STATE), 1);
    handles.delete();
    for (int i = 0; i < 8; i++) handles.push_back(offer(1, light, 64, i));
    heavy_handles.delete();
    for (int i = 0; i < 16; i++) heavy_handles.push_back(offer(1, heavy, 64, i));
    wait_drained(1000);
    foreach (handles[i]) begin
      int record;
      record = u_sb.record_of(1, handles[i]);
      if (record >= 0 && u_sb.rec_engine[record] != default_engine(light)) begin
        tb_error($sformatf("epoch: retired flow %h went to engine %0d, default %0d", light, u_sb.rec_engine[record],
                           default_engine(light)));
      end
    end
    map = class_engines(1, heavy_handles, 4, complete);
    if (map != heavy_map) tb_error($sformatf("epoch: surviving elephant moved from engines %h to %h", heavy_map, map));
    u_sb.expect_table(1, -1);

    // fill port 2's table with a threshold of one byte
    write_reg(REG_THRESHOLD, 32'h1);
    entries = 0;
    refused = 0;
    for (int i = 0; i < 40; i++) begin
      logic [23:0] flow;
      flow = flow_hash_for(2, 100 + i, 4'(draw(16)));
      offer_until_promoted(2, flow, 64, 200, promoted, sent);
      if (!promoted) begin
        refused = sent;
        break;
      end
      flows.push_back(flow);
      entries++;
    end
    $display("epoch: port 2 table holds %0d entries", entries);
    if (entries < 8 || entries > 32) tb_error($sformatf("epoch: elephant table took %0d entries", entries));
    u_sb.expect_table(2, entries);
    u_sb.expect_refused(2, refused, refused);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    check_reg(slice_reg(2, SLICE_COUNT1), 1);
    for (int i = 0; i < 4; i++) begin
      void'(offer(2, flow_hash_for(2, 300 + i, 4'(i)), 64, 0));
      void'(offer(2, flows[0], 64, i));
    end
    wait_drained(1000);
    u_sb.expect_refused(2, refused + 4, refused + 4);
    check_reg(slice_reg(2, SLICE_COUNT1), 1);
    write_reg(slice_reg(2, SLICE_CLEAR), 32'h4);
    u_sb.expect_refused(2, 0, 0);
    check_reg(slice_reg(2, SLICE_COUNT1), 1);

    // every entry was promoted this epoch and survives one pulse; four stay heavy
    write_reg(REG_CTRL, 32'h1);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    for (int i = 0; i < 4; i++) void'(offer(2, flows[i], 64, i));
    wait_drained(1000);
    write_reg(REG_CTRL, 32'h1);
    u_sb.expect_table(2, 4);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    write_reg(REG_THRESHOLD, 32'h7FFF_FFFF);
    handles.delete();
    for (int i = 0; i < 8; i++) handles.push_back(offer(2, flows[5], 64, i));
    wait_drained(1000);
    foreach (handles[i]) begin
      int record;
      record = u_sb.record_of(2, handles[i]);
      if (record >= 0 && u_sb.rec_engine[record] != default_engine(flows[5])) begin
        tb_error($sformatf("epoch: retired flow %h went to engine %0d", flows[5], u_sb.rec_engine[record]));
      end
    end

    // the period timer: one pulse clears heavy, the next retires
    write_reg(REG_THRESHOLD, 32'h1);
    for (int i = 0; i < 4; i++) void'(offer(2, flows[i], 64, i));
    wait_drained(1000);
    write_reg(REG_EPOCH_PERIOD, 32'd400);
    write_start = tb_cycle;
    check_reg(REG_EPOCH_PERIOD, 1);
    while (int'(tb_cycle) < write_start + 400 - 150) @(posedge clk);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    while (int'(tb_cycle) < write_start + 2 * 400 + 100) @(posedge clk);
    u_sb.expect_table(2, 0);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    write_reg(REG_EPOCH_PERIOD, 32'd0);
    check_reg(REG_EPOCH_PERIOD, 1);
    offer_until_promoted(2, flows[1], 64, 200, promoted, sent);
    if (!promoted) tb_error("epoch: flow not promoted after the timer was stopped");
    u_sb.expect_table(2, 1);
    wait_cycles(900);
    check_reg(slice_reg(2, SLICE_STATE), 1);
    u_sb.expect_table(2, -1);
    read_reg(REG_THRESHOLD, 1, value);

    // SPREAD 0 counts as one engine and anything above four as four
    for (int k = 0; k < 3; k++) begin
      int spread;
      int expected;
      logic [15:0] used;
      spread = (k == 0) ? 0 : (k == 1) ? 2 : 7;
      expected = (k == 0) ? 1 : (k == 1) ? 2 : 4;
      write_reg(REG_SPREAD, spread);
      light = flow_hash_for(3, 4000 + k, 4'(k));
      void'(offer(3, light, 64, 0));
      wait_cycles(150);
      handles.delete();
      for (int i = 0; i < 8; i++) handles.push_back(offer(3, light, 64, i));
      wait_drained(1000);
      used = '0;
      foreach (handles[i]) begin
        int record;
        record = u_sb.record_of(3, handles[i]);
        if (record >= 0) used[u_sb.rec_engine[record]] = 1'b1;
      end
      if ($countones(used) != expected) begin
        tb_error($sformatf("epoch: with SPREAD %0d an elephant used engines %b", spread, used));
      end
    end
    check_reg(REG_SPREAD, 1);
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: rst_n alone in mid-traffic, and with returns held over it

  task automatic program_registers();
    write_reg(REG_THRESHOLD, 32'h7FFF_0000);
    write_reg(REG_AGE_LIMIT, 32'h0000_0ABC);
    write_reg(REG_SPREAD, 32'd2);
    write_reg(REG_PROMO_CHARGE, 32'h21);
    write_reg(REG_EPOCH_PERIOD, 32'h0000_F000);
    write_reg(REG_ENG_CFG + 12'h00C, 32'h0000_0305);
    write_reg(REG_ENG_CFG + 12'h030, 32'h0000_020A);
  endtask

  task automatic test_reset_core();
    logic [15:0] engines;
    engines = 16'h7FFF;
    start_up();
    set_engines_normal();
    u_sink.set_all(READY_RANDOM, 90);

    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] value;
      logic slave_error;
      int status;
      int wait_after;

      program_registers();
      for (int p = 0; p < port_count; p++) push_traffic(p, 2000, engines, 64, 1500, 200);
      enable_ports(8'hFF, 80);
      wait_cycles(150);

      // A dropped return and a dropped credit. The bogus tag names an entry far from
      // the tail, with the other generation, so it cannot match whatever is out there.
      begin
        int index;
        int drops;
        int waited;
        index = (u_sb.tail[1] + 128) % 256;
        drops = u_sb.drops_high[1];
        u_engines.inject(3, {3'd1, 8'(index), !u_sb.entry_gen[1][index], 16'hBEEF, 4'd2}, 1);
        u_engines.add_credit(15);
        waited = 0;
        while (u_sb.drops_high[1] == drops && waited < 500) begin
          @(posedge clk);
          waited++;
        end
      end
      wait_cycles(20);
      check_reg(slice_reg(1, SLICE_COUNT0), 0);
      check_reg(slice_reg(1, SLICE_COUNT1), 0);
      check_reg(slice_reg(1, SLICE_BADTAG), 0);
      check_reg(REG_CREDIT_DROPS, 0);
      wait_cycles(100 + draw(200));

      // reset in the middle of an APB write
      wait_after = 1 + 3 * trial;
      fork
        begin
          reg_write_raw(REG_AGE_LIMIT, 32'h0000_0777, slave_error, status);
          $display("reset_core: write overlapping the reset ended with status %0d, apb_pslverr=%0d", status,
                   slave_error);
        end
        begin
          wait_pclk(wait_after);
          #(draw_range(100, 900) / 1000.0);
          core_reset_pulse();

          // a descriptor and an APB access in the first cycle after the reset
          for (int p = 0; p < port_count; p++) void'(offer(p, flow_hash_for(p, 7, 4'(p)), 200, 3));
          enable_ports(8'hFF, 100);
          reg_write_raw(REG_SPREAD, 32'd3, slave_error, status);
          $display("reset_core: write just after the reset ended with apb_pslverr=%0d", slave_error);
        end
      join
      read_reg(REG_SPREAD, 0, value);
      wait_drained(2000);
      check_all_registers(1);
    end
    returns_over_reset();
  endtask

  // Returns held over a core reset, against the reuse of their indices

  task automatic wait_held(int port, int engines [4], int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int holding;
      holding = 0;
      for (int k = 0; k < 4; k++) if (u_engines.held_count(engines[k]) > 0) holding++;
      if (holding == 4) return;
      @(posedge clk);
      waited++;
    end
    tb_error($sformatf("reset_core: port %0d words did not reach their engines in %0d cycles", port, limit));
  endtask

  task automatic expect_indices(int port, logic [19:0] handles [4], logic gen, output int records [4]);
    for (int k = 0; k < 4; k++) begin
      records[k] = u_sb.record_of(port, handles[k]);
      if (records[k] < 0 || !u_sb.rec_seen[records[k]]) begin
        tb_error($sformatf("reset_core: port %0d descriptor %0d never reached its engine", port, k));
      end else if (u_sb.rec_index[records[k]] != k || u_sb.rec_gen[records[k]] != gen) begin
        tb_error($sformatf("reset_core: port %0d descriptor %0d got index %0d gen %0d, expected index %0d gen %0d",
                           port, k, u_sb.rec_index[records[k]], u_sb.rec_gen[records[k]], k, gen));
      end
    end
  endtask

  // Port p sends four descriptors, indices 0 to 3 with gen 1, whose returns the engines
  // hold over a pulse of rst_n alone. Four new descriptors then take the same indices
  // with gen 0. The old returns come back with verdict 7 while the new words are still
  // out, so each must be dropped, and the new descriptors leave with their own verdicts.
  task automatic return_over_reset(int port);
    int engines [4];
    int records [4];
    int record;
    logic [19:0] handles [4];
    logic [31:0] old_returns [4];
    logic [31:0] new_returns [4];
    logic [31:0] value;

    for (int k = 0; k < 4; k++) engines[k] = (4 * port + k) % ENGINES;
    for (int e = 0; e < engine_count; e++) u_engines.hold(e, 1);

    // old words
    for (int k = 0; k < 4; k++) handles[k] = offer(port, flow_hash_for(port, 60 + k, 4'(engines[k])), 64 + k, k);
    enable_ports(8'h01 << port, 100);
    wait_held(port, engines, 300);
    expect_indices(port, handles, 1'b1, records);
    for (int k = 0; k < 4; k++) old_returns[k] = u_engines.held_front(engines[k]);

    // The engines drop what they hold at a core reset, so the old returns are kept here.
    core_reset_pulse();
    wait_cycles(10);

    // new words on the same indices
    for (int k = 0; k < 4; k++) handles[k] = offer(port, flow_hash_for(port, 70 + k, 4'(engines[k])), 96 + k, k);
    enable_ports(8'h01 << port, 100);
    wait_held(port, engines, 300);
    expect_indices(port, handles, 1'b0, records);
    for (int k = 0; k < 4; k++) new_returns[k] = u_engines.held_front(engines[k]);

    // the first old return
    u_engines.inject(engines[0], {old_returns[0][31:4], 4'd7}, 1);
    wait_cycles(40);
    if (records[0] >= 0 && u_sb.rec_egressed[records[0]]) begin
      tb_error($sformatf("reset_core: port %0d released the new descriptor at index 0 with verdict %0d on the old return",
                         port, u_sb.rec_verdict[records[0]]));
    end
    read_reg(slice_reg(port, SLICE_COUNT0), 1, value);
    if (value[15:0] != 1) begin
      tb_error($sformatf("reset_core: slice %0d RETURN_DROPS reads %0d after the old return, expected 1", port,
                         value[15:0]));
    end
    read_reg(slice_reg(port, SLICE_BADTAG), 1, value);
    if (!value[31] || value[27:0] != old_returns[0][31:4]) begin
      tb_error($sformatf("reset_core: slice %0d BADTAG reads 0x%h, old tag 0x%h", port, value, old_returns[0][31:4]));
    end

    // the other three
    for (int k = 1; k < 4; k++) u_engines.inject(engines[k], {old_returns[k][31:4], 4'd7}, k);
    wait_cycles(40);
    read_reg(slice_reg(port, SLICE_COUNT0), 1, value);
    if (value[15:0] != 4) begin
      tb_error($sformatf("reset_core: slice %0d RETURN_DROPS reads %0d after four old returns, expected 4", port,
                         value[15:0]));
    end
    check_reg(slice_reg(port, SLICE_BADTAG), 1);

    // new returns, then the new descriptors in order with their own verdicts
    for (int e = 0; e < engine_count; e++) u_engines.hold(e, 0);
    for (int k = 0; k < 4; k++) u_engines.release_held(engines[k], 1 + k);
    for (int k = 0; k < 4; k++) wait_record_egressed(port, handles[k], 200, record);
    for (int k = 0; k < 4; k++) begin
      if (records[k] < 0 || !u_sb.rec_egressed[records[k]]) continue;
      if (u_sb.rec_verdict[records[k]] != new_returns[k][3:0]) begin
        tb_error($sformatf("reset_core: port %0d new descriptor at index %0d left with verdict %0d, its engine returned %0d",
                           port, k, u_sb.rec_verdict[records[k]], new_returns[k][3:0]));
      end
      if (k > 0 && records[k - 1] >= 0 && u_sb.rec_egress[records[k]] <= u_sb.rec_egress[records[k - 1]]) begin
        tb_error($sformatf("reset_core: port %0d new descriptor %0d left before descriptor %0d", port, k, k - 1));
      end
    end
    read_reg(slice_reg(port, SLICE_COUNT0), 1, value);
    if (value[15:0] != 4) begin
      tb_error($sformatf("reset_core: slice %0d RETURN_DROPS reads %0d at the end, expected 4", port, value[15:0]));
    end
    $display("reset_core: port %0d, old returns against indices 0 to 3 after the reset, new verdicts %0d %0d %0d %0d",
             port, new_returns[0][3:0], new_returns[1][3:0], new_returns[2][3:0], new_returns[3][3:0]);
  endtask

  // Both resets first, so that every port starts from index 0 with gen 1. After every
  // port in turn, index 0 of each is used once more after a core reset (gen 1) and after
  // both resets together, which clear the gens (gen 1 again).
  task automatic returns_over_reset();
    logic [19:0] handles [PORTS];

    both_resets(0);
    wait_cycles(8);
    set_engines_normal();
    u_engines.set_verdict_max(6);
    u_sink.set_all(READY_HIGH, 100);
    for (int p = 0; p < port_count; p++) return_over_reset(p);
    check_status(1);

    for (int cold = 0; cold < 2; cold++) begin
      if (cold) both_resets(0);
      else core_reset_pulse();
      wait_cycles(10);
      for (int p = 0; p < port_count; p++) handles[p] = offer(p, flow_hash_for(p, 80 + cold, 4'(p)), 64, 0);
      enable_ports(8'hFF, 100);
      wait_drained(1000);
      for (int p = 0; p < port_count; p++) begin
        int record;
        record = u_sb.record_of(p, handles[p]);
        if (record >= 0 && (u_sb.rec_index[record] != 0 || u_sb.rec_gen[record] != 1)) begin
          tb_error($sformatf("reset_core: after %s port %0d got index %0d gen %0d, expected index 0 gen 1",
                             cold ? "both resets" : "a core reset", p, u_sb.rec_index[record], u_sb.rec_gen[record]));
        end
      end
    end
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_apb: presetn alone in each cycle of an APB transfer, traffic running

  task automatic test_reset_apb();
    start_up();
    set_engines_normal();
    u_sink.set_all(READY_RANDOM, 90);
    program_registers();
    for (int p = 0; p < port_count; p++) push_traffic(p, 4000, 16'hFFFF, 64, 1500, 200);
    enable_ports(8'hFF, 70);

    for (int trial = 0; trial < 14; trial++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] value;
      logic slave_error;
      int status;
      int kind;

      kind = trial % 4;
      case (kind)
        0: begin
          address = REG_PROMO_CHARGE;
          data = 32'd40 + trial;
        end
        1: begin
          address = REG_AGE_LIMIT;
          data = 32'h0900 + trial;
        end
        2: begin
          address = REG_ENG_CFG + 12'(4 * (trial % ENGINES));
          data = {20'h0, 4'(trial), 8'd8};
        end
        default: begin
          address = REG_THRESHOLD;
          data = 32'h7F00_0000 + trial;
        end
      endcase

      // presetn falls in cycle "trial" of the transfer, counted from the cycle psel rises
      fork
        begin
          if (trial % 7 == 6) begin
            logic [31:0] ignored;
            apb_request(1'b0, 1'b0, REG_ID, '0, 1'b0, ignored, slave_error, status);
          end else begin
            reg_write_raw(address, data, slave_error, status);
          end
        end
        begin
          @(posedge pclk);
          #(trial * PCLK_PERIOD + 3.3);
          apb_reset_pulse();
        end
      join
      read_reg(address, 0, value);
      // in trial 0 presetn falls before the setup phase is sampled, so nothing crosses
      if (trial == 0 && value == data) tb_error("reset_apb: write landed though psel never reached the slave");
      check_reg(REG_THRESHOLD, 0);
      wait_cycles(draw(50));
    end

    check_config();
    for (int p = 0; p < port_count; p++) u_source.drop_pending(p);
    wait_drained(5000);
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_min: both resets at their minimum lengths, together and staggered

  task automatic both_resets(int variant);
    fork
      begin
        if (variant == 1) #15.0;
        core_reset_pulse();
      end
      begin
        if (variant == 2) #15.0;
        apb_reset_pulse();
      end
    join
  endtask

  task automatic test_reset_min();
    int access_cycles;
    logic [31:0] value;

    // start from whatever state the design wakes up in, with noise on the inputs
    for (int p = 0; p < port_count; p++) next_handle[p] = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    u_source.garbage = 1;
    u_engines.garbage = 1;
    wait_cycles(40);
    u_source.garbage = 0;
    u_engines.garbage = 0;
    u_source.reset_now();
    u_engines.reset_now();
    @(posedge pclk);
    #2.1;
    both_resets(0);
    wait_cycles(8);
    set_engines_normal();
    check_all_registers(1);
    access_cycles = u_apb.last_access_edges;
    $display("reset_min: an APB read takes %0d pclk edges", access_cycles);

    for (int p = 0; p < port_count; p++) push_traffic(p, 200, 16'hFFFF, 64, 1500, 50);
    enable_ports(8'hFF, 100);
    wait_drained(3000);
    check_status(1);

    for (int trial = 0; trial < 2 * (access_cycles + 3); trial++) begin
      logic slave_error;
      int status;
      int step;
      int variant;
      step = trial % (access_cycles + 3);
      variant = (trial + trial / (access_cycles + 3)) % 3;

      write_reg(REG_THRESHOLD, 32'h00AB_0000 + trial);
      fork
        begin
          reg_write_raw(REG_THRESHOLD, 32'h00CD_0000 + trial, slave_error, status);
        end
        begin
          @(posedge pclk);
          #(step * PCLK_PERIOD + 2.7);
          both_resets(variant);
          reg_write_raw(REG_SPREAD, 32'd1, slave_error, status);
          if (status != APB_DONE) tb_error("reset_min: access after both resets did not complete");
        end
      join
      check_reg(REG_SPREAD, 0);
      check_reg(REG_THRESHOLD, 0);
      check_reg(REG_ID, 0);
    end

    check_all_registers(1);
    for (int p = 0; p < port_count; p++) push_traffic(p, 300, 16'hFFFF, 64, 1500, 50);
    enable_ports(8'hFF, 100);
    wait_drained(4000);
    check_status(1);
    test_mode_reset();
  endtask

  // In test mode the reset pins bypass their synchronisers, so the core reset acts at
  // the first clock edge that sees rst_n low, and the block then runs as usual. The
  // top registers the slices' reset once more and test mode keeps that register, so
  // the slices' own outputs follow one edge later.
  task automatic test_mode_reset();
    test_mode = 1'b1;
    wait_cycles(4);
    #(0.2);
    core_reset_assert();
    @(posedge clk);
    #(0.1);
    if (eng_ret_ready !== 16'h0000) begin
      tb_error($sformatf("test mode: eng_ret_ready is %h one edge into the core reset", eng_ret_ready));
    end
    @(posedge clk);
    #(0.1);
    if (pb_in_ready !== 8'h00) tb_error($sformatf("test mode: pb_in_ready is %h two edges into the core reset", pb_in_ready));
    #(36 * period_ns);
    core_reset_release();
    wait_pclk(4);
    set_engines_normal();
    wait_ready_all();
    check_all_registers(1);
    for (int p = 0; p < port_count; p++) push_traffic(p, 100, 16'hFFFF, 64, 1500, 50);
    enable_ports(8'hFF, 100);
    wait_drained(3000);
    check_status(1);
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // model_cex: directed sequences from the protocol models

  task automatic wait_record_seen(int port, logic [19:0] handle, int limit, output int record);
    int waited;
    waited = 0;
    record = u_sb.record_of(port, handle);
    while ((record < 0 || !u_sb.rec_seen[record]) && waited < limit) begin
      @(posedge clk);
      waited++;
      record = u_sb.record_of(port, handle);
    end
  endtask

  task automatic wait_record_egressed(int port, logic [19:0] handle, int limit, output int record);
    int waited;
    waited = 0;
    record = u_sb.record_of(port, handle);
    while ((record < 0 || !u_sb.rec_egressed[record]) && waited < limit) begin
      @(posedge clk);
      waited++;
      record = u_sb.record_of(port, handle);
    end
    if (record < 0 || !u_sb.rec_egressed[record]) tb_error($sformatf("port %0d: handle %h never released", port, handle));
  endtask

  // A head times out with its word out, so its entry is quarantined. The tail skips
  // that entry and stalls a full lap later, and the late return frees the entry
  // before the head comes round to it again.
  task automatic cex_tail_skip();
    int port;
    int engine;
    int record;
    int waited;
    logic [23:0] flow;
    logic [19:0] first;
    logic [19:0] handles [$];
    logic [31:0] value;

    port = 1;
    engine = 13;
    flow = flow_hash_for(port, 20, 4'(engine));
    write_reg(REG_AGE_LIMIT, 32'd16);
    u_engines.hold(engine, 1);
    first = offer(port, flow, 64, 0);
    wait_record_egressed(port, first, 500, record);
    if (record >= 0 && u_sb.rec_verdict[record] != VERDICT_TIMEOUT) tb_error("model_cex: first head did not time out");
    wait_cycles(20);
    read_reg(slice_reg(port, SLICE_STATE), 1, value);
    if (value[17:9] != 1) tb_error($sformatf("model_cex: %0d entries quarantined after one timeout", value[17:9]));

    write_reg(REG_AGE_LIMIT, 32'd0);
    for (int i = 1; i < 256; i++) void'(offer(port, flow, 64, i % 64));
    waited = 0;
    while (u_engines.held_count(engine) < 256 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    read_reg(slice_reg(port, SLICE_STATE), 1, value);
    $display("model_cex: tail lap with entry 0 quarantined, %0d returns held, occupancy %0d, quarantined %0d",
             u_engines.held_count(engine), value[8:0], value[17:9]);
    if (u_engines.held_count(engine) != 256 || value[8:0] != 255 || value[17:9] != 1) begin
      tb_error("model_cex: the tail did not skip the quarantined entry and stop a lap later");
    end

    // the old return first, then the lap in order
    u_engines.hold(engine, 0);
    u_engines.release_held(engine, 1);
    wait_drained(4000);
    read_reg(slice_reg(port, SLICE_COUNT1), 1, value);
    if (value[31:16] != 1) tb_error($sformatf("model_cex: LATE_RETURNS reads %0d after one late return", value[31:16]));

    u_engines.set_latency(1, 2);
    for (int i = 0; i < 256; i++) handles.push_back(offer(port, flow_hash_for(port, 21 + i % 5, 4'(i % 16)), 64, i % 64));
    wait_drained(4000);
    u_engines.set_latency(1, 4);

    // the tail passed entry 0 a lap earlier, so the first new descriptor takes entry 1
    record = u_sb.record_of(port, handles[0]);
    if (record >= 0 && u_sb.rec_index[record] != 1) begin
      tb_error($sformatf("model_cex: first descriptor after the lap got reorder index %0d, expected 1",
                         u_sb.rec_index[record]));
    end
    for (int i = 1; i < handles.size(); i++) begin
      int earlier;
      earlier = u_sb.record_of(port, handles[i - 1]);
      record = u_sb.record_of(port, handles[i]);
      if (earlier < 0 || record < 0 || !u_sb.rec_egressed[record] || u_sb.rec_egress[record] <= u_sb.rec_egress[earlier]) begin
        tb_error($sformatf("model_cex: descriptor %0d after the lap left out of order", i));
        break;
      end
    end
    check_status(1);
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
  endtask

  // A return whose entry was freed by a flush, arriving before the index is used
  // again, must be dropped and counted.
  task automatic cex_flush_drop();
    int port;
    int engine;
    int record;
    int waited;
    logic [23:0] flow;
    logic [19:0] handle;
    logic [31:0] stale;
    logic [31:0] drops;
    logic [31:0] value;

    port = 2;
    engine = 9;
    flow = flow_hash_for(port, 30, 4'(engine));
    write_reg(REG_AGE_LIMIT, 32'd16);
    u_engines.hold(engine, 1);
    handle = offer(port, flow, 64, 0);
    waited = 0;
    while (u_engines.held_count(engine) == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    stale = u_engines.held_front(engine);
    u_engines.drop_held(engine);
    u_engines.hold(engine, 0);
    wait_record_egressed(port, handle, 500, record);
    wait_cycles(20);
    read_reg(slice_reg(port, SLICE_COUNT0), 1, drops);
    write_reg(slice_reg(port, SLICE_FLUSH), 32'h1);
    check_reg(slice_reg(port, SLICE_STATE), 1);

    u_engines.inject(engine, stale, 1);
    wait_cycles(30);
    read_reg(slice_reg(port, SLICE_COUNT0), 1, value);
    if (value[15:0] != drops[15:0] + 1) begin
      tb_error($sformatf("model_cex: RETURN_DROPS went from %0d to %0d on a return after a flush", drops[15:0],
                         value[15:0]));
    end
    read_reg(slice_reg(port, SLICE_BADTAG), 1, value);
    if (!value[31] || value[27:0] != stale[31:4]) begin
      tb_error($sformatf("model_cex: BADTAG reads 0x%h after dropping tag 0x%h", value, stale[31:4]));
    end
    void'(offer(port, flow, 64, 1));
    wait_drained(1000);
    check_status(1);
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
  endtask

  // An epoch pulse on an update's write-back. The CTRL write reaches the core after
  // a varying number of cycles, so we sweep its start against two 1000-byte updates
  // one cycle apart and probe both flows with 1 byte against a threshold of 1001.
  // If the first update counts in the new epoch so does the second, so the first
  // flow may only be promoted together with the second.
  task automatic cex_epoch_edge();
    int port;
    int both;
    int neither;
    int second_only;

    port = 3;
    both = 0;
    neither = 0;
    second_only = 0;
    write_reg(REG_THRESHOLD, 32'd1001);
    for (int delay = -8; delay < 32; delay++) begin
      logic [23:0] first;
      logic [23:0] second;
      bit first_promoted;
      bit second_promoted;
      first = flow_hash_for(port, 4100 + 2 * delay, 4'(delay % 16));
      second = flow_hash_for(port, 4101 + 2 * delay, 4'((delay + 7) % 16));
      fork
        begin
          if (delay < 0) wait_cycles(-delay);
          write_reg(REG_CTRL, 32'h1);
        end
        begin
          if (delay > 0) wait_cycles(delay);
          void'(offer(port, first, 1000, 0));
          void'(offer(port, second, 1000, 0));
        end
      join
      wait_cycles(30);
      for (int k = 0; k < 14; k++) begin
        void'(offer(port, first, 1, k % 4));
        void'(offer(port, second, 1, k % 4));
        wait_cycles(20);
      end
      wait_drained(1000);
      first_promoted = u_sb.first_nondefault(port, first) >= 0;
      second_promoted = u_sb.first_nondefault(port, second) >= 0;
      if (first_promoted && second_promoted) both++;
      else if (second_promoted) second_only++;
      else if (!first_promoted) neither++;
      else tb_error($sformatf("model_cex: bytes of flow %h survived the epoch pulse (sweep step %0d)", first, delay));
    end
    $display("model_cex: epoch edge sweep, %0d steps with both flows in the new epoch, %0d with one, %0d with none",
             both, second_only, neither);
    if (both == 0 || neither == 0) tb_error("model_cex: the epoch edge sweep did not cross the pulse");
  endtask

  // Automatic pulses a few cycles apart, one flow sending 1000 bytes a cycle. An
  // epoch of P cycles holds at most P updates. The threshold allows one more, so it
  // does not matter where the period is counted from.
  task automatic cex_epoch_period();
    int periods [5] = '{1, 2, 3, 4, 6};
    int port;

    port = 0;
    foreach (periods[i]) begin
      int span;
      logic [23:0] flow;
      span = (periods[i] < 3) ? 3 : periods[i];
      flow = flow_hash_for(port, 4500 + i, 4'(i));
      write_reg(REG_THRESHOLD, 1000 * (span + 1) + 1);
      write_reg(REG_EPOCH_PERIOD, periods[i]);
      for (int k = 0; k < 240; k++) void'(offer(port, flow, 1000, k % 8));
      wait_drained(3000);
      write_reg(REG_EPOCH_PERIOD, 32'd0);
      if (u_sb.first_nondefault(port, flow) >= 0) begin
        tb_error($sformatf("model_cex: with EPOCH_PERIOD %0d a flow crossed %0d bytes", periods[i],
                           1000 * (span + 1) + 1));
      end
    end
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CTRL, 32'h1);
  endtask

  // A light flow shares its counter with a different heavy flow in each of the four
  // rows, so its estimate crosses the threshold through collisions alone.
  task automatic cex_collision();
    int port;
    int crossing;
    int first;
    int sent;
    bit promoted;
    logic [23:0] light;
    logic [23:0] heavy [4];

    port = 1;
    write_reg(REG_THRESHOLD, 32'd20000);
    light = flow_hash_for(port, 50, 4'd6);
    for (int row = 0; row < 4; row++) begin
      for (int attempt = 0; attempt < 1000; attempt++) begin
        logic [23:0] candidate;
        bit clean;
        candidate = scramble(port, 60 + 1000 * row + attempt, salt);
        candidate[7:0] = candidate[7:0] ^ sketch_index(candidate, row) ^ sketch_index(light, row);
        clean = candidate != light;
        for (int other = 0; other < 4; other++) begin
          if (other != row && sketch_index(candidate, other) == sketch_index(light, other)) clean = 0;
        end
        for (int done = 0; done < row; done++) if (candidate == heavy[done]) clean = 0;
        if (clean) begin
          heavy[row] = candidate;
          break;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int row = 0; row < 4; row++) void'(offer(port, heavy[row], 8000, k));
    end
    wait_drained(1000);
    offer_until_promoted(port, light, 16, 1200, promoted, sent);
    crossing = u_sb.crossing_cycle(port, light);
    first = u_sb.first_nondefault(port, light);
    $display("model_cex: colliding light flow crossed at %0d, promoted at %0d after %0d descriptors", crossing, first,
             sent);
    if (!promoted) tb_error("model_cex: flow over the threshold through collisions in all rows was not promoted");
    else if (first - crossing > 64 * 6 + 100) begin
      tb_error($sformatf("model_cex: colliding flow promoted %0d cycles after crossing", first - crossing));
    end
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
  endtask

  // lightest four engines by deficit, lightest first, a tie to the lower number
  function automatic logic [15:0] lightest_four(int deficit [ENGINES]);
    logic [15:0] set;
    bit taken [ENGINES];
    set = '0;
    for (int e = 0; e < engine_count; e++) taken[e] = 0;
    for (int slot = 0; slot < 4; slot++) begin
      int best;
      best = -1;
      for (int e = 0; e < engine_count; e++) begin
        if (!taken[e] && (best < 0 || deficit[e] < deficit[best])) best = e;
      end
      taken[best] = 1;
      set[4*slot +: 4] = 4'(best);
    end
    return set;
  endfunction

  // cycles from first to last whose number is the given phase modulo 8
  function automatic int phase_cycles(int first, int last, int phase);
    if (last < first) return 0;
    return (last - phase + 8) / 8 - (first - 1 - phase + 8) / 8;
  endfunction

  // The deficits at promotion `entry`, from the port counts of `count_cycle` and the
  // charges of the earlier promotions at `promoted`, with a charge decaying at the
  // end of every cycle of phase `decay`.
  function automatic void table_deficits(int entry, int promoted [8], logic [15:0] maps [8], int weight [ENGINES],
                                         int charge, int count_cycle, int decay, output int deficit [ENGINES],
                                         output bit known);
    int value [ENGINES];
    int since [ENGINES];
    int snapshot;

    known = 1;
    for (int e = 0; e < engine_count; e++) begin
      value[e] = 0;
      since[e] = 0;
    end
    for (int j = 0; j < entry; j++) begin
      for (int c = 0; c < 4; c++) begin
        int e;
        int hit;
        e = maps[j][4*c +: 4];
        hit = promoted[j] + 2;
        value[e] -= phase_cycles(since[e], hit - 1, decay);
        if (value[e] < 0) value[e] = 0;
        value[e] += charge;
        if (value[e] > 255) value[e] = 255;
        since[e] = hit + 1;
      end
    end
    snapshot = promoted[entry] - 4;
    for (int e = 0; e < engine_count; e++) begin
      int count;
      value[e] -= phase_cycles(since[e], snapshot - 1, decay);
      if (value[e] < 0) value[e] = 0;
      count = u_sb.design_count(e, count_cycle);
      if (count < 0) known = 0;
      deficit[e] = count * weight[e] + value[e];
    end
  endfunction

  // Full table, several sub-flow classes per entry. Each new entry must get the four
  // engines that were lightest by deficit at its promotion, in order. While a flow
  // waits for the token its descriptors keep its default engine busy, so that engine
  // can be heavier than an idle one and be left out.
  //
  // We rebuild the deficits from the ports. The one earlier promotion of the run
  // charged 16, which decayed thousands of cycles before, so every charge starts at
  // zero. Three figures cannot be seen at the ports.
  // The promotion lies after the S5 cycle of the last descriptor known to have missed
  // and at least five cycles before the first word off the default engine, and the
  // entries of one slice are whole token periods (64 cycles) apart, so every token
  // phase is tried. The charges decay with one phase for all engines, and all eight
  // are tried. The charges seen by a promotion in cycle t are those of t-4, and we
  // accept the counts of any cycle from t-8 to t-4 rather than rely on the depth of
  // the multiplier stages. A promotion passes when its classes equal the lightest four
  // for one of those count cycles, and the eight must pass under one token phase and
  // one decay phase.
  task automatic cex_table_fill();
    int port;
    int first;
    int charge;
    int check_start;
    logic [23:0] flows [8];
    logic [15:0] maps [8];
    int window_low [8];
    int window_high [8];
    int promoted [8];
    int weight [ENGINES];
    bit placed;
    int best_matched;
    int best_phase;
    int best_decay;

    // A full charge decays over 2040 cycles, so promotions a few hundred cycles
    // apart take the engines in groups of four, the least recently charged first.
    // Uneven weights let the waiting flow's own words weigh differently per engine.
    port = 2;
    charge = 255;
    for (int e = 0; e < engine_count; e++) begin
      weight[e] = 1 + draw(15);
      write_reg(REG_ENG_CFG + 12'(4 * e), 32'(weight[e] << 8) | 32'h08);
    end
    write_reg(REG_PROMO_CHARGE, 32'(charge));
    write_reg(REG_THRESHOLD, 32'h1);
    first = tb_cycle;
    for (int i = 0; i < 8; i++) begin
      bit promoted_now;
      int sent;
      flows[i] = flow_hash_for(port, 700 + i, 4'(draw(16)));
      offer_until_promoted(port, flows[i], 64, 400, promoted_now, sent);
      if (!promoted_now) tb_error($sformatf("model_cex: flow %0d of a filling table was not promoted", i));
    end
    $display("model_cex: eight promotions in %0d cycles", tb_cycle - first);
    u_sb.expect_table(port, 8);
    check_reg(slice_reg(port, SLICE_STATE), 1);

    check_start = tb_cycle;
    for (int i = 0; i < 8; i++) begin
      logic [19:0] handles [$];
      logic [15:0] used;
      bit complete;
      for (int k = 0; k < 12; k++) handles.push_back(offer(port, flows[i], 64, k));
      wait_drained(1000);
      maps[i] = class_engines(port, handles, 4, complete);
      used = '0;
      for (int c = 0; c < 4; c++) used[maps[i][4*c +: 4]] = 1'b1;
      if (!complete || $countones(used) != 4) begin
        tb_error($sformatf("model_cex: table entry %0d sends its four classes to engines %h", i, maps[i]));
      end
    end

    // promotion windows from the descriptors sent while each flow waited
    for (int i = 0; i < 8; i++) begin
      logic [3:0] home;
      home = default_engine(flows[i]);
      window_low[i] = -1;
      window_high[i] = -1;
      for (int r = 0; r < u_sb.record_count; r++) begin
        logic [63:0] desc;
        desc = u_sb.rec_desc[r];
        if (u_sb.rec_port[r] != port || desc_hash(desc) != flows[i] || u_sb.rec_accept[r] < first) continue;
        if (u_sb.rec_accept[r] >= check_start || !u_sb.rec_seen[r]) continue;
        if (window_low[i] < 0) window_low[i] = u_sb.rec_accept[r] + 7;
        if (u_sb.rec_engine[r] != home) begin
          window_high[i] = u_sb.rec_dispatch[r] - 5;
          break;
        end
        if (maps[i][4*(desc_subflow(desc) % 4) +: 4] != home && u_sb.rec_accept[r] + 6 > window_low[i]) begin
          window_low[i] = u_sb.rec_accept[r] + 6;
        end
      end
      $display("model_cex: table entry %0d, flow %h from engine %0d, promoted in cycles %0d to %0d, engines %h", i,
               flows[i], home, window_low[i], window_high[i], maps[i]);
      if (window_high[i] < window_low[i] || window_high[i] - window_low[i] >= 64) begin
        tb_error($sformatf("model_cex: table entry %0d cannot be placed between cycles %0d and %0d", i,
                           window_low[i], window_high[i]));
      end
    end

    placed = 0;
    best_matched = -1;
    best_phase = 0;
    best_decay = 0;
    for (int phase = 0; phase < 64 && !placed; phase++) begin
      bit fits;
      fits = 1;
      for (int i = 0; i < 8; i++) begin
        promoted[i] = window_low[i] + (phase - window_low[i] % 64 + 64) % 64;
        if (promoted[i] > window_high[i]) fits = 0;
      end
      if (!fits) continue;
      for (int decay = 0; decay < 8 && !placed; decay++) begin
        int matched;
        matched = 0;
        for (int i = 0; i < 8; i++) begin
          bit found;
          found = 0;
          for (int cycle = promoted[i] - 8; cycle <= promoted[i] - 4 && !found; cycle++) begin
            int deficit [ENGINES];
            bit known;
            table_deficits(i, promoted, maps, weight, charge, cycle, decay, deficit, known);
            if (!known) begin
              tb_error("model_cex: engine counts of the table fill are no longer in the history");
              return;
            end
            if (lightest_four(deficit) == maps[i]) found = 1;
          end
          if (!found) break;
          matched++;
        end
        if (matched > best_matched) begin
          best_matched = matched;
          best_phase = phase;
          best_decay = decay;
        end
        if (matched == 8) placed = 1;
      end
    end

    if (best_matched < 0) begin
      tb_error("model_cex: no token phase puts the eight promotions of one slice 64 cycles apart");
    end else if (!placed) begin
      int i;
      string text;
      i = best_matched;
      for (int k = 0; k < 8; k++) begin
        promoted[k] = window_low[k] + (best_phase - window_low[k] % 64 + 64) % 64;
      end
      text = "";
      for (int cycle = promoted[i] - 8; cycle <= promoted[i] - 4; cycle++) begin
        int deficit [ENGINES];
        bit known;
        table_deficits(i, promoted, maps, weight, charge, cycle, best_decay, deficit, known);
        text = {text, $sformatf(" %h", lightest_four(deficit))};
      end
      tb_error($sformatf("model_cex: table entry %0d promoted in cycle %0d sends its classes to engines %h, the lightest four were%s",
                         i, promoted[i], maps[i], text));
    end else begin
      $display("model_cex: table promotions placed at token phase %0d, decay phase %0d", best_phase, best_decay);
    end

    u_sb.expect_table(port, -1);
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(REG_PROMO_CHARGE, PROMO_CHARGE_RESET);
    for (int e = 0; e < engine_count; e++) write_reg(REG_ENG_CFG + 12'(4 * e), ENG_CFG_RESET);
  endtask

  // Sends healthy descriptors on a port until its next reorder index is the given one.
  // The port must hold no quarantined entry, so that the tail moves one index a descriptor.
  task automatic align_tail(int port, int engine, int index);
    logic [19:0] handle;
    int record;
    int count;

    handle = offer(port, flow_hash_for(port, 46, 4'(engine)), 64, 0);
    wait_record_egressed(port, handle, 600, record);
    if (record < 0) return;
    count = (index - u_sb.rec_index[record] - 1 + 512) % 256;
    for (int i = 0; i < count; i++) void'(offer(port, flow_hash_for(port, 47 + i % 5, 4'(engine)), 64, i % 64));
    wait_drained(2000);
  endtask

  // Cancels answered by a drop at every reorder index, one half of the ring at a time.
  // After each half the port must fill all 256 entries, which it can only do if every
  // dropped entry was freed. Indices 128 apart fall in different halves, so the drop
  // at one index cannot make up for a drop that failed to free the other.
  task automatic cex_drop_wrap();
    int port;
    int blocked;
    int healthy;
    int dropped;
    logic [23:0] flow;
    logic [19:0] handle;

    port = 4;
    blocked = 7;
    healthy = 8;
    write_reg(REG_AGE_LIMIT, 32'd16);
    write_reg(REG_ENG_CFG + 12'(4 * blocked), 32'h0000_0101);
    u_sb.set_cancel_engines(16'h1 << blocked);
    u_engines.stop_consuming(blocked, 1);
    flow = flow_hash_for(port, 40, 4'(blocked));
    handle = offer(5, flow_hash_for(5, 41, 4'(blocked)), 64, 0);
    wait_cycles(40);

    dropped = 0;
    for (int half = 0; half < 2; half++) begin
      logic [19:0] handles [$];
      int record;
      int waited;
      int held;
      logic [31:0] value;

      align_tail(port, healthy, 128 * half);
      for (int k = 0; k < 128; k++) handles.push_back(offer(port, flow, 64, k % 64));
      wait_record_egressed(port, handles[127], 128 * 40, record);
      for (int k = 0; k < 128; k++) begin
        record = u_sb.record_of(port, handles[k]);
        if (record < 0) continue;
        if (k == 0 && u_sb.rec_index[record] != 128 * half) begin
          tb_error($sformatf("model_cex: the drops meant for indices from %0d started at %0d", 128 * half,
                             u_sb.rec_index[record]));
        end
        if (u_sb.rec_egressed[record] && !u_sb.rec_seen[record]) dropped++;
      end

      // a full lap over the freed entries
      u_sink.set_mode(port, READY_LOW, 0);
      for (int i = 0; i < 300; i++) void'(offer(port, flow_hash_for(port, 44 + i % 7, 4'(healthy + i % 8)), 64, i % 64));
      waited = 0;
      held = 0;
      while (waited < 3000) begin
        wait_cycles(50);
        waited += 50;
        if (u_sb.waiting(port) == held) break;
        held = u_sb.waiting(port);
      end
      read_reg(slice_reg(port, SLICE_STATE), 0, value);
      $display("model_cex: after the drops at indices %0d to %0d port %0d holds %0d descriptors, occupancy %0d",
               128 * half, 128 * half + 127, port, held, value[8:0]);
      if (value[8:0] != 256) tb_error($sformatf("model_cex: reorder occupancy %0d with pb_out_ready low", value[8:0]));
      u_sink.set_mode(port, READY_HIGH, 100);
      wait_drained(3000);
      read_reg(slice_reg(port, SLICE_STATE), 1, value);
      if (value[17:0] != 0) tb_error($sformatf("model_cex: SLICE_STATE reads 0x%h once drained", value));
    end
    $display("model_cex: %0d of 256 cancelled words dropped", dropped);
    if (dropped != 256) tb_error($sformatf("model_cex: %0d of 256 cancelled words were dropped", dropped));

    u_engines.stop_consuming(blocked, 0);
    wait_drained(2000);
    u_sb.set_cancel_engines(16'h0);
    write_reg(REG_ENG_CFG + 12'(4 * blocked), ENG_CFG_RESET);
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
  endtask

  // AGE_LIMIT below 16 acts as 16 on every slice. The held words leave quarantined
  // entries behind until their late returns.
  task automatic cex_age_floor();
    logic [19:0] handles [PORTS];
    logic [31:0] value;

    write_reg(REG_AGE_LIMIT, 32'd3);
    for (int p = 0; p < port_count; p++) u_engines.hold(p, 1);
    for (int p = 0; p < port_count; p++) handles[p] = offer(p, flow_hash_for(p, 90, 4'(p)), 64, p);
    for (int p = 0; p < port_count; p++) begin
      int record;
      int took;
      wait_record_egressed(p, handles[p], 500, record);
      if (record < 0) continue;
      took = u_sb.rec_egress[record] - u_sb.rec_accept[record];
      if (u_sb.rec_verdict[record] != VERDICT_TIMEOUT || took < 16) begin
        tb_error($sformatf("model_cex: with AGE_LIMIT 3 port %0d released after %0d cycles with verdict %0d", p, took,
                           u_sb.rec_verdict[record]));
      end
    end
    wait_cycles(20);

    // flush writes without bit 0 free nothing
    for (int p = 0; p < port_count; p += 3) write_reg(slice_reg(p, SLICE_FLUSH), 32'hFFFF_FFFE);
    for (int p = 0; p < port_count; p++) begin
      read_reg(slice_reg(p, SLICE_STATE), 1, value);
      if (value[17:9] != 1) tb_error($sformatf("model_cex: slice %0d counts %0d quarantined entries, expected 1", p,
                                               value[17:9]));
    end
    for (int p = 0; p < port_count; p++) begin
      u_engines.hold(p, 0);
      u_engines.release_held(p, 1);
    end
    wait_drained(1000);
    for (int p = 0; p < port_count; p++) begin
      read_reg(slice_reg(p, SLICE_STATE), 1, value);
      if (value[17:0] != 0) tb_error($sformatf("model_cex: slice %0d state 0x%h after the late returns", p, value));
    end
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);
  endtask

  // Exact estimates, one row at a time. On every port a light flow shares its counter
  // with a heavy flow in the three other rows, so its estimate is its own count in the
  // chosen row. Ten 1-byte updates 14 cycles apart read that counter from the macro
  // over more than two token periods and must leave the flow on its default engine.
  // Then gaps of 1 to 6 cycles between its updates cover every forwarding path and
  // the macro read, and the last update reaches the threshold exactly.
  task automatic cex_exact_rows();
    int gaps [12] = '{1, 3, 2, 4, 3, 5, 1, 6, 3, 2, 3, 1};
    int length;
    int trickle;

    length = 300;
    trickle = 10;
    write_reg(REG_THRESHOLD, 32'(length * 13 + trickle));
    for (int row = 0; row < 4; row++) begin
      logic [23:0] light [PORTS];

      write_reg(REG_CTRL, 32'h1);
      write_reg(REG_CTRL, 32'h1);
      for (int p = 0; p < port_count; p++) begin
        light[p] = flow_hash_for(p, 800 + row, 4'(p + row));
        for (int other = 0; other < 4; other++) begin
          logic [23:0] heavy;
          if (other == row) continue;
          for (int attempt = 0; attempt < 1000; attempt++) begin
            bit clean;
            heavy = scramble(p, 900 + 1000 * other + attempt + 64 * row, salt);
            heavy[7:0] = heavy[7:0] ^ sketch_index(heavy, other) ^ sketch_index(light[p], other);
            clean = heavy != light[p] && sketch_index(heavy, row) != sketch_index(light[p], row);
            if (clean) break;
          end
          void'(offer(p, heavy, 9000, 0));
        end
      end
      wait_drained(1000);

      for (int k = 0; k < trickle; k++) begin
        for (int p = 0; p < port_count; p++) void'(offer(p, light[p], 1, k % 4));
        wait_cycles(14);
      end
      wait_drained(1000);
      for (int p = 0; p < port_count; p++) begin
        if (u_sb.first_nondefault(p, light[p]) >= 0) begin
          tb_error($sformatf("model_cex: port %0d flow %h left its default engine holding %0d bytes in row %0d",
                             p, light[p], trickle, row));
        end
      end

      for (int p = 0; p < port_count; p++) void'(offer(p, light[p], length, 0));
      for (int k = 0; k < 12; k++) begin
        wait_cycles(gaps[k]);
        for (int p = 0; p < port_count; p++) void'(offer(p, light[p], length, k + 1));
      end
      wait_cycles(20);
      for (int k = 0; k < 16; k++) begin
        for (int p = 0; p < port_count; p++) void'(offer(p, light[p], 1, k % 4));
        wait_cycles(30);
      end
      wait_drained(1000);
      for (int p = 0; p < port_count; p++) begin
        if (u_sb.first_nondefault(p, light[p]) < 0) begin
          tb_error($sformatf("model_cex: port %0d flow %h reached the threshold exactly in row %0d and was not promoted",
                             p, light[p], row));
        end
      end
    end
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
  endtask

  task automatic test_model_cex();
    int blocked;
    int healthy;
    int granted;
    int dropped;
    int timeouts;
    int answered;
    logic [23:0] flow;
    logic [23:0] filler;
    logic [23:0] pair_flow;

    start_up();
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    set_engines_normal();
    u_engines.set_latency(1, 4);
    u_sink.set_all(READY_HIGH, 100);
    enable_ports(8'hFF, 100);

    // Cancel against grant: the head's word waits in the top for a blocked engine
    // and its credit comes back in a sweep of cycles around the head's timeout.
    blocked = 7;
    healthy = 8;
    write_reg(REG_AGE_LIMIT, 32'd40);
    write_reg(REG_ENG_CFG + 12'(4 * blocked), 32'h0000_0101);
    u_sb.set_cancel_engines(16'h1 << blocked);
    u_engines.stop_consuming(blocked, 1);
    flow = flow_hash_for(4, 1, 4'(blocked));
    filler = flow_hash_for(5, 2, 4'(blocked));
    granted = 0;
    dropped = 0;
    for (int delta = 0; delta < 24; delta++) begin
      logic [19:0] handle;
      logic [19:0] follower;
      int record;
      int accept;
      if (u_sb.outstanding[blocked] == 0) begin
        handle = offer(5, filler, 64, 0);
        wait_record_seen(5, handle, 200, record);
      end
      handle = offer(4, flow, 64, delta);
      follower = offer(4, flow_hash_for(4, 3, 4'(healthy)), 64, delta);
      record = -1;
      while (record < 0) begin
        @(posedge clk);
        record = u_sb.record_of(4, handle);
      end
      accept = u_sb.rec_accept[record];
      while (int'(tb_cycle) < accept + 30 + delta) @(posedge clk);
      u_engines.consume_words(blocked, 1);
      wait_record_egressed(4, follower, 400, record);
      record = u_sb.record_of(4, handle);
      if (u_sb.rec_verdict[record] != VERDICT_TIMEOUT) tb_error("model_cex: blocked head was not timed out");
      if (u_sb.rec_seen[record]) granted++;
      else dropped++;
      wait_cycles(20);
    end
    $display("model_cex: cancel sweep, %0d words granted before or with the cancel, %0d dropped", granted, dropped);
    if (granted == 0 || dropped == 0) tb_error("model_cex: the cancel sweep did not reach both outcomes");
    u_engines.stop_consuming(blocked, 0);
    wait_drained(2000);
    check_status(1);
    u_sb.set_cancel_engines(16'h0);
    write_reg(REG_ENG_CFG + 12'(4 * blocked), ENG_CFG_RESET);

    // A return in a sweep of cycles around the head's timeout; AGE_LIMIT 3 acts as 16.
    write_reg(REG_AGE_LIMIT, 32'd3);
    healthy = 10;
    flow = flow_hash_for(6, 4, 4'(healthy));
    u_engines.hold(healthy, 1);
    timeouts = 0;
    answered = 0;
    for (int delta = 0; delta < 25; delta++) begin
      logic [19:0] handle;
      int record;
      int seen;
      handle = offer(6, flow, 64, delta);
      wait_record_seen(6, handle, 200, record);
      seen = u_sb.rec_dispatch[record];
      while (int'(tb_cycle) < seen + 1 + delta) @(posedge clk);
      u_engines.release_held(healthy, 0);
      wait_record_egressed(6, handle, 400, record);
      if (u_sb.rec_verdict[record] == VERDICT_TIMEOUT) timeouts++;
      else answered++;
      wait_cycles(30);
    end
    u_engines.hold(healthy, 0);
    $display("model_cex: return sweep, %0d verdicts and %0d timeouts", answered, timeouts);
    if (timeouts == 0 || answered == 0) tb_error("model_cex: the return sweep did not reach both outcomes");
    wait_drained(1000);
    check_status(1);
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);

    // The head-age timer, from the ports: a lone descriptor whose return never comes
    // leaves with the timeout verdict AGE_LIMIT cycles after it became the head.
    healthy = 12;
    flow = flow_hash_for(6, 6, 4'(healthy));
    for (int k = 0; k < 3; k++) begin
      logic [19:0] handle;
      int record;
      int age;
      int took;
      age = (k == 0) ? 40 : (k == 1) ? 100 : 0;
      write_reg(REG_AGE_LIMIT, age);
      wait_cycles(20);
      u_engines.hold(healthy, 1);
      handle = offer(6, flow, 64, k);
      if (age == 0) begin
        wait_cycles(300);
        u_engines.release_held(healthy, 0);
      end
      wait_record_egressed(6, handle, 1000, record);
      u_engines.hold(healthy, 0);
      u_engines.release_held(healthy, 0);
      took = u_sb.rec_egress[record] - u_sb.rec_accept[record];
      $display("model_cex: AGE_LIMIT %0d, lone descriptor left after %0d cycles with verdict %0d", age, took,
               u_sb.rec_verdict[record]);
      if (age != 0 && (took < age || took > age + 16)) begin
        tb_error($sformatf("model_cex: with AGE_LIMIT %0d a lost return timed out after %0d cycles", age, took));
      end
      wait_drained(1000);
    end
    write_reg(REG_AGE_LIMIT, AGE_LIMIT_RESET);

    // Two updates of one sketch word in consecutive cycles across an epoch pulse:
    // the flow is 4000 bytes under the threshold before the pulse and well under
    // it after, so it may only be promoted if old-epoch bytes leak forward.
    write_reg(REG_THRESHOLD, 32'h0000_4000);
    pair_flow = flow_hash_for(7, 5, 4'd11);
    void'(offer(7, pair_flow, 8000, 0));
    void'(offer(7, pair_flow, 4384, 1));
    wait_drained(1000);
    for (int i = 0; i < 150; i++) void'(offer(7, pair_flow, 16, i % 64));
    wait_cycles(15);
    write_reg(REG_CTRL, 32'h1);
    for (int i = 0; i < 40; i++) void'(offer(7, pair_flow, 150, i % 64));
    for (int i = 0; i < 40; i++) begin
      void'(offer(7, pair_flow, 1, i % 64));
      wait_cycles(4);
    end
    wait_drained(2000);
    if (u_sb.first_nondefault(7, pair_flow) >= 0) tb_error("model_cex: old-epoch bytes carried across the epoch pulse");
    check_status(1);

    // A CTRL write without EPOCH keeps the counts: a flow 64 bytes short of the
    // threshold before the write reaches it with one more descriptor after it.
    write_reg(REG_THRESHOLD, 32'd4000);
    pair_flow = flow_hash_for(3, 9, 4'd5);
    void'(offer(3, pair_flow, 3936, 0));
    wait_drained(1000);
    write_reg(REG_CTRL, 32'hFFFF_FFFE);
    void'(offer(3, pair_flow, 64, 0));
    wait_cycles(150);
    for (int i = 0; i < 8; i++) void'(offer(3, pair_flow, 1, i));
    wait_drained(1000);
    if (u_sb.first_nondefault(3, pair_flow) < 0) tb_error("model_cex: a CTRL write without EPOCH cleared the counts");
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CTRL, 32'h1);

    // counterexamples of the protocol models, then the remaining table and sketch cases
    watchdog_cycles = tb_cycle + 150000;
    write_reg(REG_THRESHOLD, 32'hFFFF_FFFF);
    cex_drop_wrap();
    cex_tail_skip();
    cex_age_floor();
    cex_flush_drop();
    cex_table_fill();
    cex_collision();
    cex_exact_rows();
    cex_epoch_period();
    cex_epoch_edge();
    check_status(1);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed ^ 32'hA5A5_0000;
    salt = seed;
    u_source.seed(seed);
    u_sink.seed(seed);
    u_engines.seed(seed);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "epoch": test_epoch();
      "backpressure": test_backpressure();
      "returns": test_returns();
      "engine_stop": test_engine_stop();
      "rewrite": test_rewrite();
      "elephants": test_elephants();
      "burst": test_burst();
      "model_cex": test_model_cex();
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
