// Ferrol-MME top-level testbench

`timescale 1ns / 1ps

module ferrol_mme_tb;

  // Sizes and limits
  localparam int PLANNED_LANES = 6;
  localparam int MAX_FLITS = 2048;
  localparam int MAX_FILE_WORDS = 8192;
  localparam int MAX_EVENTS = 64;
  localparam int HELD_FLITS = 4;
  localparam int START_SPACING = 16;
  localparam int REFILL_CYCLES = 3;
  localparam int WAIT_LIMIT = 5000;
  localparam int MAX_MESSAGES = 16;
  localparam realtime WATCHDOG_NS = 1_000_000.0;

  // Goals
  localparam int STEP_CYCLES_GOAL = 300;
  localparam int LATENCY_GOAL = 44;

  // Vector words carry an extra top bit that stays set where the file gave no line
  localparam logic [32:0] NO_WORD = 33'h1_0000_0000;
  localparam logic [80:0] NO_FLIT = {1'b1, 80'h0};

  // Router packets
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MONITOR = 4'd3;
  localparam logic [3:0] TARGET_REGS = 4'd0;
  localparam logic [3:0] TARGET_STATE = 4'd8;
  localparam logic [3:0] TARGET_SINE = 4'd9;
  localparam logic [3:0] TARGET_SATCURVE = 4'd10;
  localparam logic [31:0] MONITOR_HEADER = 32'h3300_0000;
  localparam logic [31:0] MONITOR_REQUEST = 32'h3000_0000;

  // Registers
  localparam logic [15:0] REG_CTRL = 16'd0;
  localparam logic [15:0] REG_STATUS = 16'd1;
  localparam logic [15:0] REG_PAGE = 16'd2;
  localparam logic [15:0] REG_KIND = 16'd3;
  localparam logic [15:0] REG_SATSEL0 = 16'd4;
  localparam logic [15:0] REG_SATSEL1 = 16'd5;
  localparam logic [15:0] REG_STEPS = 16'd6;
  localparam logic [15:0] REG_ID = 16'd7;
  localparam logic [31:0] ID_VALUE = 32'h4D4D_0A00;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h01;
  localparam logic [31:0] STATUS_ROUTER_RESET = 32'h02;
  localparam logic [31:0] STATUS_PAGE_PENDING = 32'h04;
  localparam logic [31:0] STATUS_ACTIVE_PAGE = 32'h08;
  localparam logic [31:0] STATUS_BUSY = 32'h20;

  // Load files
  localparam int FILE_MEM = 0;
  localparam int FILE_STATE = 1;
  localparam int FILE_REGS = 2;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BUDGET} ready_mode_t;

  // Ports
  logic clk_core = 1'b0;
  logic clk_rtr = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rtr_n = 1'b1;
  logic sol_in_valid = 1'b0;
  wire sol_in_ready;
  logic [79:0] sol_in_data = '0;
  wire sol_out_valid;
  logic sol_out_ready = 1'b1;
  wire [79:0] sol_out_data;
  logic rtr_in_valid = 1'b0;
  wire rtr_in_ready;
  logic [31:0] rtr_in_data = '0;
  wire rtr_out_valid;
  logic rtr_out_ready = 1'b1;
  wire [31:0] rtr_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ferrol_mme dut (
    .clk_core      (clk_core),
    .clk_rtr       (clk_rtr),
    .rst_core_n    (rst_core_n),
    .rst_rtr_n     (rst_rtr_n),
    .sol_in_valid  (sol_in_valid),
    .sol_in_ready  (sol_in_ready),
    .sol_in_data   (sol_in_data),
    .sol_out_valid (sol_out_valid),
    .sol_out_ready (sol_out_ready),
    .sol_out_data  (sol_out_data),
    .rtr_in_valid  (rtr_in_valid),
    .rtr_in_ready  (rtr_in_ready),
    .rtr_in_data   (rtr_in_data),
    .rtr_out_valid (rtr_out_valid),
    .rtr_out_ready (rtr_out_ready),
    .rtr_out_data  (rtr_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  real period_ns = 13.333;
  int core_edge = 0;
  int rtr_edge = 0;

  // Added to the low phase of clk_core while nonzero, so that the router side can do several cycles of work
  // between two core edges (the clocks are asynchronous). Only the resetpage run sets it, for a short section.
  real core_stretch_ns = 0.0;
  realtime last_core_rise = 0.0;
  realtime last_rtr_rise = 0.0;

  initial begin : core_clock
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0 + core_stretch_ns);
      core_edge = core_edge + 1;
      last_core_rise = $realtime;
      clk_core = 1'b1;
      #((period_ps - low_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // Start the router clock 3.7 ns late, an odd offset from the core clock
  initial begin : router_clock
    #3.7;
    forever begin
      #10.0;
      rtr_edge = rtr_edge + 1;
      last_rtr_rise = $realtime;
      clk_rtr = 1'b1;
      #10.0;
      clk_rtr = 1'b0;
    end
  end

  // Error count and verdict
  int errors = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
    else if (errors == MAX_MESSAGES + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;

    // Park the calling thread, because $finish lets it run on to the end of the time step
    forever
      @(posedge clk_core);
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fatal("watchdog expired");
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Vectors of the case
  logic [80:0] flits [MAX_FLITS];
  logic [80:0] expected [MAX_FLITS];
  logic [32:0] readback [256];
  logic [32:0] events [MAX_EVENTS];
  logic [32:0] count_line [1];
  logic [32:0] load_mem [MAX_FILE_WORDS];
  logic [32:0] load_state [MAX_FILE_WORDS];
  logic [32:0] load_regs [MAX_FILE_WORDS];
  logic [32:0] image [512];
  string case_path = "";
  int lanes = PLANNED_LANES;
  int flit_count = 0;
  int order [MAX_FLITS];
  int step_count = 0;
  int flits_per_step = 16;
  int event_count = 0;
  bit first_page = 1'b0;
  bit full_rate = 1'b0;

  // Take the lane count from the highest coefficient target that the load file writes
  function automatic void find_lanes();
    int index;
    index = 0;
    while (index < MAX_FILE_WORDS && !load_mem[index][32]) begin
      if (load_mem[index][31:28] == OP_WRITE && load_mem[index][23:20] == 4'd7)
        lanes = 7;
      index += 1 + (load_mem[index][31:28] == OP_READ || load_mem[index][31:28] == OP_MONITOR ? 0 :
                    int'(load_mem[index][26:24]));
    end
  endfunction

  task automatic read_case(input string name, input bit with_flits, input bit with_events);
    case_path = {"tests/cases/", name};
    foreach (load_mem[index])
      load_mem[index] = NO_WORD;
    foreach (load_state[index])
      load_state[index] = NO_WORD;
    foreach (load_regs[index])
      load_regs[index] = NO_WORD;
    $readmemh({case_path, ".load_mem.hex"}, load_mem);
    $readmemh({case_path, ".load_state.hex"}, load_state);
    $readmemh({case_path, ".load_regs.hex"}, load_regs);
    find_lanes();
    shadow_clear();
    if (!with_flits)
      return;

    count_line[0] = NO_WORD;
    $readmemh({case_path, ".count.hex"}, count_line);
    if (count_line[0][32])
      fatal({case_path, ".count.hex is missing or empty"});
    flit_count = int'(count_line[0][31:16]);
    step_count = int'(count_line[0][15:0]);
    if (flit_count == 0 || flit_count > MAX_FLITS || step_count == 0 || flit_count % step_count != 0)
      fatal($sformatf("%s.count.hex gives %0d flits in %0d steps", case_path, flit_count, step_count));
    flits_per_step = flit_count / step_count;
    foreach (order[position])
      order[position] = position;

    foreach (flits[index])
      flits[index] = NO_FLIT;
    foreach (expected[index])
      expected[index] = NO_FLIT;
    foreach (readback[index])
      readback[index] = NO_WORD;
    $readmemh({case_path, ".flits.hex"}, flits);
    $readmemh({case_path, ".expect.hex"}, expected);
    $readmemh({case_path, ".readback.hex"}, readback);
    for (int index = 0; index < flit_count; index++) begin
      if (flits[index][80])
        fatal($sformatf("%s.flits.hex has fewer than %0d flits", case_path, flit_count));
      if (expected[index][80])
        fatal($sformatf("%s.expect.hex has fewer than %0d flits", case_path, flit_count));
    end
    if (flit_count < MAX_FLITS && (!flits[flit_count][80] || !expected[flit_count][80]))
      fatal($sformatf("%s has more flits than its count of %0d", case_path, flit_count));
    foreach (readback[index])
      if (readback[index][32])
        fatal({case_path, ".readback.hex has fewer than 256 words"});

    first_page = 1'b0;
    full_rate = 1'b0;
    event_count = 0;
    if (with_events) begin
      foreach (events[index])
        events[index] = NO_WORD;
      $readmemh({case_path, ".events.hex"}, events);
      while (event_count < MAX_EVENTS && !events[event_count][32])
        event_count++;
      if (event_count == 0)
        fatal({case_path, ".events.hex is missing or empty"});
    end
    $display("case %s: %0d flits in %0d steps, %0d events", name, flit_count, step_count, event_count);
  endtask

  // Memory contents as written through the router port (bit 32 set where unknown)
  logic [32:0] shadow [16 * 512];

  function automatic logic [15:0] address_mask(input logic [3:0] target);
    if (target >= 4'd1 && target <= 4'(lanes))
      return 16'h01FF;
    if (target == TARGET_STATE || target == TARGET_SINE || target == TARGET_SATCURVE)
      return 16'h00FF;
    return 16'h0000;
  endfunction

  function automatic int shadow_index(input logic [3:0] target, input logic [15:0] address);
    return int'(target) * 512 + int'(address & address_mask(target));
  endfunction

  function automatic void shadow_write(input logic [3:0] target, input logic [15:0] address,
                                       input logic [31:0] data);
    if (address_mask(target) != 0)
      shadow[shadow_index(target, address)] = {1'b0, data};
  endfunction

  function automatic void shadow_forget(input logic [3:0] target, input logic [15:0] address);
    if (address_mask(target) != 0)
      shadow[shadow_index(target, address)] = NO_WORD;
  endfunction

  function automatic void shadow_clear();
    for (int target = 0; target < 16; target++)
      for (int address = 0; address < 512; address++)
        shadow[target * 512 + address] = (target == 0 || address_mask(4'(target)) != 0) ? NO_WORD : 33'h0;
  endfunction

  // Router port, inbound
  bit rtr_gaps = 1'b0;
  logic [31:0] gap_random = 32'h1234_5679;
  bit run_expected = 1'b0;
  logic [31:0] data_words [7];
  logic [31:0] reg_written [8] = '{default: 32'h0};

  task automatic rtr_align();
    @(negedge clk_rtr);
  endtask

  // Drive at the falling edge; the word is taken at the next rising edge when ready is high
  task automatic rtr_put(input logic [31:0] word);
    int waited;
    if (rtr_gaps) begin
      gap_random = xorshift(gap_random);
      if (gap_random[1:0] == 2'b00)
        repeat (int'(gap_random[4:2]) + 1) @(negedge clk_rtr);
    end
    rtr_in_data = word;
    rtr_in_valid = 1'b1;
    waited = 0;
    while (!rtr_in_ready) begin
      @(negedge clk_rtr);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal($sformatf("router word %08h not taken within %0d cycles", word, WAIT_LIMIT));
    end
    @(negedge clk_rtr);
    rtr_in_valid = 1'b0;
  endtask

  task automatic rtr_write_words(input logic [3:0] target, input logic [15:0] address, input int count);
    rtr_put({OP_WRITE, 4'(count), target, 4'h0, address});
    for (int n = 0; n < count; n++) begin
      shadow_write(target, address + 16'(n), data_words[n]);
      if (target == TARGET_REGS && address + 16'(n) < 16'd8)
        reg_written[3'(address + 16'(n))] = data_words[n];
      rtr_put(data_words[n]);
      if (target == TARGET_REGS && address + 16'(n) == REG_CTRL && data_words[n][0])
        run_expected = 1'b1;
    end
  endtask

  task automatic rtr_write_reg(input logic [15:0] address, input logic [31:0] data);
    rtr_align();
    data_words[0] = data;
    rtr_write_words(TARGET_REGS, address, 1);
  endtask

  function automatic logic [32:0] file_word(input int file, input int index);
    if (index >= MAX_FILE_WORDS)
      return NO_WORD;
    case (file)
      FILE_MEM: return load_mem[index];
      FILE_STATE: return load_state[index];
      default: return load_regs[index];
    endcase
  endfunction

  function automatic string file_name(input int file);
    return {case_path, file == FILE_MEM ? ".load_mem.hex" :
                       file == FILE_STATE ? ".load_state.hex" : ".load_regs.hex"};
  endfunction

  function automatic int packet_length(input logic [31:0] header);
    return (header[31:28] == OP_READ || header[31:28] == OP_MONITOR) ? 0 : int'(header[26:24]);
  endfunction

  // Send the packet of a load file that starts at index and step index past it
  task automatic rtr_send_packet(input int file, inout int index);
    logic [32:0] header;
    logic [32:0] word;
    logic [15:0] address;
    int length;
    header = file_word(file, index);
    length = packet_length(header[31:0]);
    rtr_put(header[31:0]);
    for (int n = 1; n <= length; n++) begin
      word = file_word(file, index + n);
      if (word[32])
        fatal({file_name(file), " ends inside a packet"});
      address = header[15:0] + 16'(n - 1);
      if (header[31:28] == OP_WRITE && header[23:20] == TARGET_REGS && address < 16'd8)
        reg_written[address[2:0]] = word[31:0];
      if (header[31:28] == OP_WRITE)
        shadow_write(header[23:20], address, word[31:0]);
      rtr_put(word[31:0]);
      if (header[31:28] == OP_WRITE && header[23:20] == TARGET_REGS && address == REG_CTRL && word[0])
        run_expected = 1'b1;
    end
    index += 1 + length;
  endtask

  task automatic rtr_send_file(input int file);
    logic [32:0] header;
    int index;
    int packets;
    header = file_word(file, 0);
    if (header[32])
      fatal({file_name(file), " is missing or empty"});
    rtr_align();
    index = 0;
    packets = 0;
    while (!header[32]) begin
      rtr_send_packet(file, index);
      packets++;
      header = file_word(file, index);
    end
    $display("  sent %s: %0d packets, %0d words", file_name(file), packets, index);
  endtask

  // Router port, outbound
  ready_mode_t rtr_out_mode = READY_HIGH;
  int rtr_out_limit = 0;
  logic [31:0] rtr_random = 32'h0BAD_5EED;
  logic [31:0] rx_queue [$];
  logic [31:0] rx_partial [8];
  int rx_length = 0;
  int rx_needed = 0;
  int rx_words = 0;

  always @(negedge clk_rtr) begin
    case (rtr_out_mode)
      READY_LOW: rtr_out_ready = 1'b0;
      READY_RANDOM: begin
        rtr_random = xorshift(rtr_random);
        rtr_out_ready = rtr_random[1:0] != 2'b00;
      end
      READY_BUDGET: rtr_out_ready = rx_words < rtr_out_limit;
      default: rtr_out_ready = 1'b1;
    endcase
  end

  // Collect whole packets; a router reset drops a packet cut in the middle
  always @(posedge clk_rtr) begin
    if (!rst_rtr_n) begin
      rx_length = 0;
      rx_needed = 0;
    end else if (rtr_out_valid && rtr_out_ready) begin
      rx_words++;
      if (rx_length == 0) begin
        rx_needed = 0;
        if (rtr_out_data[31:28] == OP_READ && rtr_out_data[19:16] == 4'h0)
          rx_needed = 1 + int'(rtr_out_data[26:24]);
        else if (rtr_out_data == MONITOR_HEADER)
          rx_needed = 4;
        else
          fail($sformatf("router port sent %08h where a packet header was due", rtr_out_data));
      end
      if (rx_needed != 0) begin
        rx_partial[rx_length] = rtr_out_data;
        rx_length++;
        if (rx_length == rx_needed) begin
          for (int n = 0; n < rx_length; n++)
            rx_queue.push_back(rx_partial[n]);
          rx_length = 0;
        end
      end
    end
  end

  logic [31:0] packet [8];
  int packet_words = 0;
  logic [31:0] monitor_status = '0;
  logic [31:0] monitor_steps = '0;
  logic [31:0] monitor_ctrl = '0;

  task automatic rtr_get_packet(input string purpose);
    int waited;
    waited = 0;
    while (rx_queue.size() == 0) begin
      @(negedge clk_rtr);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal({"no packet came back for ", purpose});
    end
    packet[0] = rx_queue.pop_front();
    packet_words = packet[0][31:28] == OP_READ ? 1 + int'(packet[0][26:24]) : 4;
    for (int n = 1; n < packet_words; n++)
      packet[n] = rx_queue.pop_front();
  endtask

  function automatic logic [31:0] read_header(input logic [3:0] target, input logic [15:0] address,
                                              input int count);
    return {OP_READ, 4'(count), target, 4'h0, address};
  endfunction

  task automatic rtr_take_read(input logic [3:0] target, input logic [15:0] address, input int count);
    logic [31:0] header;
    header = read_header(target, address, count);
    rtr_get_packet($sformatf("READ %08h", header));
    if (packet[0] != header)
      fail($sformatf("READ %08h answered by a packet with header %08h", header, packet[0]));
  endtask

  task automatic rtr_read(input logic [3:0] target, input logic [15:0] address, input int count);
    rtr_align();
    rtr_put(read_header(target, address, count));
    rtr_take_read(target, address, count);
  endtask

  task automatic check_read_data(input logic [3:0] target, input logic [15:0] address, input int count);
    logic [32:0] word;
    for (int n = 0; n < count; n++) begin
      word = shadow[shadow_index(target, address + 16'(n))];
      if (!word[32] && packet[1 + n] != word[31:0])
        fail($sformatf("READ target %0d address %04h: expected %08h, got %08h",
                       target, address + 16'(n), word[31:0], packet[1 + n]));
    end
  endtask

  task automatic rtr_check_read(input logic [3:0] target, input logic [15:0] address, input int count);
    rtr_read(target, address, count);
    check_read_data(target, address, count);
  endtask

  task automatic rtr_take_monitor(input string purpose);
    rtr_get_packet(purpose);
    if (packet[0] != MONITOR_HEADER)
      fail($sformatf("%s answered by a packet with header %08h", purpose, packet[0]));
    monitor_status = packet[1];
    monitor_steps = packet[2];
    monitor_ctrl = packet[3];
  endtask

  task automatic rtr_monitor();
    rtr_align();
    rtr_put(MONITOR_REQUEST);
    rtr_take_monitor("a MONITOR request");
  endtask

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got != want)
      fail($sformatf("%s: expected %08h, got %08h", what, want, got));
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] want);
    rtr_read(TARGET_REGS, address, 1);
    check_value($sformatf("register %0d", address), packet[1], want);
  endtask

  task automatic check_reset_values(input string what);
    rtr_read(TARGET_REGS, REG_CTRL, 7);
    check_value({"CTRL ", what}, packet[1], 32'h0);
    check_value({"STATUS ", what}, packet[2], STATUS_CORE_RESET);
    check_value({"PAGE ", what}, packet[3], 32'h0);
    check_value({"KIND ", what}, packet[4], 32'h0);
    check_value({"SATSEL0 ", what}, packet[5], 32'h0);
    check_value({"SATSEL1 ", what}, packet[6], 32'h0);
    check_value({"STEPS ", what}, packet[7], 32'h0);
  endtask

  // Take exactly count words of the answer that rtr_out_ready holds back, then hold it again
  task automatic rtr_let_through(input int count);
    int waited;
    waited = 0;
    while (!rtr_out_valid) begin
      @(negedge clk_rtr);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal("router port sent no answer");
    end
    rtr_out_limit = rx_words + count;
    rtr_out_mode = READY_BUDGET;
    while (rx_words < rtr_out_limit) begin
      @(negedge clk_rtr);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal($sformatf("router port did not send %0d words of an answer", count));
    end
  endtask

  task automatic rtr_wait(input int cycles);
    repeat (cycles) @(negedge clk_rtr);
  endtask

  task automatic check_router_quiet(input string what);
    rtr_wait(60);
    if (rx_queue.size() != 0 || rx_length != 0)
      fail($sformatf("router port sent %0d words (first %08h) %s", rx_queue.size() + rx_length,
                     rx_queue.size() != 0 ? rx_queue[0] : rx_partial[0], what));
    rx_queue.delete();
  endtask

  // Solver links
  ready_mode_t sol_out_mode = READY_HIGH;
  int sol_out_limit = 0;
  logic [31:0] sol_random = 32'h2545_F491;
  int in_count = 0;
  int out_count = 0;
  int in_edge [MAX_FLITS];
  int out_edge [MAX_FLITS];
  int in_index [MAX_FLITS];
  logic [3:0] in_machine [MAX_FLITS];
  int offered_index = 0;
  int last_accept_edge = -1000;
  int worst_latency = 0;
  bit flits_stop = 1'b0;
  bit flits_running = 1'b0;

  always @(negedge clk_core) begin
    case (sol_out_mode)
      READY_LOW: sol_out_ready = 1'b0;
      READY_RANDOM: begin
        sol_random = xorshift(sol_random);
        sol_out_ready = sol_random[0];
      end
      READY_BUDGET: sol_out_ready = out_count < sol_out_limit;
      default: sol_out_ready = 1'b1;
    endcase
  end

  function automatic string flit_text(input logic [79:0] flit);
    return $sformatf("%02h %06h %06h %06h", flit[79:72], flit[71:48], flit[47:24], flit[23:0]);
  endfunction

  // Compare in acceptance order against the expected flit of the voltage flit that was accepted
  function automatic void take_injection();
    int position;
    int index;
    position = out_count;
    out_count++;
    if (position >= in_count) begin
      fail($sformatf("injection flit %s came with no voltage flit outstanding", flit_text(sol_out_data)));
      return;
    end
    index = in_index[position];
    if (sol_out_data[79:72] != {4'h0, in_machine[position]})
      fail($sformatf("injection flit %0d has header %02h, but machine %0d is the oldest started",
                     index, sol_out_data[79:72], in_machine[position]));
    if (sol_out_data != expected[index][79:0])
      fail($sformatf("injection flit %0d (machine %0d, step %0d): expected %s, got %s", index,
                     in_machine[position], index / flits_per_step, flit_text(expected[index][79:0]),
                     flit_text(sol_out_data)));
    out_edge[position] = core_edge;
    if (core_edge - in_edge[position] > worst_latency)
      worst_latency = core_edge - in_edge[position];
  endfunction

  int previous_accept_edge = -1000;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      previous_accept_edge = -1000;
    end else begin
      if (sol_in_valid && sol_in_ready) begin
        if (core_edge - previous_accept_edge < START_SPACING)
          fail($sformatf("voltage flits accepted %0d cycles apart", core_edge - previous_accept_edge));
        previous_accept_edge = core_edge;
        if (in_count < MAX_FLITS) begin
          in_edge[in_count] = core_edge;
          in_index[in_count] = offered_index;
          in_machine[in_count] = sol_in_data[75:72];
        end
        in_count++;
      end
      if (sol_out_valid && sol_out_ready)
        take_injection();
      if (in_count - out_count > HELD_FLITS)
        fail($sformatf("%0d voltage flits accepted without their injection flits", in_count - out_count));
    end
  end

  function automatic int spacing_of(input int index);
    case (index % 6)
      0: return 16;
      1: return 17;
      2: return 30;
      3: return 31;
      4: return 32;
      default: return 33;
    endcase
  endfunction

  // Offer a flit from the falling edge on; it is taken at the first rising edge with ready high
  task automatic offer_flit(input int index, input int due_edge);
    int waited;
    offered_index = index;
    sol_in_data = flits[index][79:0];
    sol_in_valid = 1'b1;
    waited = 0;
    while (!sol_in_ready && !flits_stop) begin
      @(negedge clk_core);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal($sformatf("voltage flit %0d not accepted within %0d cycles", index, WAIT_LIMIT));
    end
    if (sol_in_ready) begin
      if (due_edge != 0 && core_edge + 1 != due_edge)
        fail($sformatf("voltage flit %0d accepted %0d cycles after the last one, expected %0d", index,
                       core_edge + 1 - last_accept_edge, due_edge - last_accept_edge));
      last_accept_edge = core_edge + 1;
      @(negedge clk_core);
    end
    sol_in_valid = 1'b0;
  endtask

  // The first flit after CTRL.run is set may wait for sol_in_ready, so its start is not timed.
  // At full rate every later flit must be taken exactly one start spacing after the last one.
  task automatic offer_flits(input int first, input int last, input bit spaced);
    bit paused;
    int due_edge;
    flits_running = 1'b1;
    @(negedge clk_core);
    for (int position = first; position < last && !flits_stop; position++) begin
      if (position % flits_per_step == 0)
        $display("  step %0d at core edge %0d", position / flits_per_step, core_edge);
      run_events(position, paused);
      due_edge = 0;
      if (spaced) begin
        while (core_edge + 1 < last_accept_edge + spacing_of(position))
          @(negedge clk_core);
        if (position != first)
          due_edge = core_edge + 1;
      end else if (full_rate && position != first && !paused) begin
        due_edge = last_accept_edge + START_SPACING;
      end
      offer_flit(order[position], due_edge);
    end
    flits_running = 1'b0;
  endtask

  task automatic start_flits();
    flits_running = 1'b1;
    fork
      offer_flits(0, flit_count, 1'b0);
    join_none
  endtask

  task automatic wait_accepted(input int count);
    while (in_count < count && flits_running)
      @(negedge clk_core);
  endtask

  task automatic wait_injections(input int count);
    int waited;
    waited = 0;
    while (flits_running || out_count < count) begin
      @(negedge clk_core);
      waited++;
      if (waited == WAIT_LIMIT)
        fatal($sformatf("only %0d of %0d injection flits came out", out_count, count));
    end
    repeat (50) @(negedge clk_core);
    if (out_count != count)
      fail($sformatf("%0d injection flits came out for %0d voltage flits", out_count, count));
    $display("  %0d injection flits checked", out_count);
  endtask

  // Page switch events
  task automatic request_page_switch(input int index);
    int reads;
    $display("  page switch requested before flit %0d", index);
    rtr_write_reg(REG_PAGE, 32'h1);
    reads = 0;
    do begin
      rtr_read(TARGET_REGS, REG_STATUS, 1);
      reads++;
    end while ((packet[1] & STATUS_PAGE_PENDING) == 0 && reads < 20);
    if ((packet[1] & STATUS_PAGE_PENDING) == 0)
      fail($sformatf("STATUS.page_pending not set after a PAGE write (STATUS %08h)", packet[1]));
  endtask

  task automatic run_events(input int index, output bit paused);
    paused = 1'b0;
    for (int n = 0; n < event_count; n++) begin
      if (int'(events[n][31:16]) == index) begin
        paused = 1'b1;
        if (events[n][15:0] == 16'd1)
          request_page_switch(index);
        else
          fatal($sformatf("event %0d of %s.events.hex is unknown", events[n][15:0], case_path));
        @(negedge clk_core);
      end
    end
  endtask

  // Core reset as the pins give it
  // The core stays in reset until the second core edge after rst_core_n rises, or only until the rise in test
  // mode, where the pin bypasses the synchronizer.
  bit core_in_reset = 1'b0;
  int core_release_edges = 0;

  always @(negedge rst_core_n)
    core_in_reset = 1'b1;

  always @(posedge rst_core_n) begin
    core_release_edges = 0;
    if (test_mode)
      core_in_reset = 1'b0;
  end

  always @(posedge clk_core) begin
    if (core_in_reset && rst_core_n) begin
      core_release_edges++;
      if (core_release_edges == 2)
        core_in_reset = 1'b0;
    end
  end

  // Protocol assertions
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checks_on)
                   sol_out_valid && !sol_out_ready |=> sol_out_valid && $stable(sol_out_data))
    else fail("sol_out_valid fell or sol_out_data changed before sol_out_ready");

  assert property (@(posedge clk_rtr) disable iff (!rst_rtr_n || !checks_on)
                   rtr_out_valid && !rtr_out_ready |=> rtr_out_valid && $stable(rtr_out_data))
    else fail("rtr_out_valid fell or rtr_out_data changed before rtr_out_ready");

  assert property (@(posedge clk_core) disable iff (!checks_on)
                   !rst_core_n |-> !sol_in_ready && !sol_out_valid)
    else fail("sol_in_ready or sol_out_valid high during core reset");

  assert property (@(posedge clk_rtr) disable iff (!checks_on)
                   !rst_rtr_n |-> !rtr_in_ready && !rtr_out_valid)
    else fail("rtr_in_ready or rtr_out_valid high during router reset");

  assert property (@(posedge clk_rtr) disable iff (!checks_on)
                   core_in_reset |-> !rtr_in_ready)
    else fail("rtr_in_ready high at a router edge while the core is in reset");

  assert property (@(posedge clk_core) disable iff (!checks_on)
                   !run_expected |-> !sol_in_ready)
    else fail("sol_in_ready high while CTRL.run is clear");

  // Resets
  // Apply both resets, release the core first and ask for a monitor packet in the first router cycle.
  // test_mode is 1 while the resets are asserted, so that every reset net falls with its pin. From random
  // register starts a synchronizer's output can start at 0, and a register behind a closed clock gate then
  // keeps its start value through the reset, because the simulator clears it only on a falling reset edge.
  // Both synchronizers are cleared before test_mode drops, so no reset net moves then.
  task automatic power_up();
    test_mode = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_rtr_n = 1'b0;
    #1;
    test_mode = 1'b0;
    checks_on = 1'b1;
    repeat (6) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_rtr);
    #1;
    rst_rtr_n = 1'b1;
    rtr_monitor();
    check_value("STATUS at power-up", monitor_status, STATUS_CORE_RESET | STATUS_ROUTER_RESET);
    check_value("STEPS at power-up", monitor_steps, 32'h0);
    check_value("CTRL at power-up", monitor_ctrl, 32'h0);
  endtask

  // Assert and release at 1 ns after a rising edge, clear of every sampling edge of the bench
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    run_expected = 1'b0;
    reg_written = '{default: 32'h0};
    in_count = 0;
    out_count = 0;
    last_accept_edge = -1000;
    repeat (cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    $display("  core reset released at core edge %0d", core_edge);
  endtask

  // Pulse rst_core_n inside one core cycle with test_mode at 1, where it reaches the flip-flops directly.
  // test_mode stays at 1 until the reset synchronizer has refilled, because dropping it earlier would
  // apply a second, synchronized reset that hides what the short one left behind.
  task automatic pulse_core_reset_direct();
    @(posedge clk_core);
    #1;
    test_mode = 1'b1;
    #1;
    rst_core_n = 1'b0;
    run_expected = 1'b0;
    reg_written = '{default: 32'h0};
    in_count = 0;
    out_count = 0;
    last_accept_edge = -1000;
    #3;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #1;
    test_mode = 1'b0;
    $display("  core reset in test mode released at core edge %0d", core_edge);
  endtask

  task automatic pulse_router_reset(input int cycles);
    @(posedge clk_rtr);
    #1;
    rst_rtr_n = 1'b0;
    repeat (cycles) @(posedge clk_rtr);
    #1;
    rst_rtr_n = 1'b1;
    $display("  router reset released at router edge %0d", rtr_edge);
  endtask

  // Case steps
  task automatic load_case_memories();
    rtr_send_file(FILE_MEM);
    rtr_send_file(FILE_STATE);
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET | STATUS_ROUTER_RESET);
    rtr_send_file(FILE_REGS);
  endtask

  task automatic wait_idle();
    int reads;
    reads = 0;
    do begin
      rtr_read(TARGET_REGS, REG_STATUS, 1);
      reads++;
    end while ((packet[1] & STATUS_BUSY) != 0 && reads < 20);
    if ((packet[1] & STATUS_BUSY) != 0)
      fail($sformatf("STATUS.busy still set after the last injection flit (STATUS %08h)", packet[1]));
  endtask

  function automatic string state_name(input int word);
    case (word)
      0: return "theta";
      1: return "omega";
      2: return "x0";
      3: return "x1";
      4: return "x2";
      5: return "x3";
      6: return "x4";
      7: return "vd_last";
      8: return "vq_last";
      9: return "te_last";
      10: return "ksat";
      11: return "psi_md";
      12: return "psi_mq";
      13: return "u_f";
      14: return "t_in";
      default: return "spare";
    endcase
  endfunction

  function automatic string word_name(input logic [3:0] target, input int address);
    if (target == TARGET_STATE)
      return $sformatf("state word %02h (machine %0d %s)", address, address / 16, state_name(address % 16));
    return $sformatf("target %0d word %03h", target, address);
  endfunction

  // Send every READ of the range at once and take the answers as they come (image holds the expected words)
  task automatic check_range(input logic [3:0] target, input int size, input string name);
    int count;
    int differ;
    fork
      begin
        rtr_align();
        for (int address = 0; address < size; address += 7)
          rtr_put(read_header(target, 16'(address), address + 7 <= size ? 7 : size - address));
      end
    join_none
    differ = 0;
    for (int address = 0; address < size; address += 7) begin
      count = address + 7 <= size ? 7 : size - address;
      rtr_take_read(target, 16'(address), count);
      for (int n = 0; n < count; n++) begin
        if (packet[1 + n] != image[address + n][31:0]) begin
          differ++;
          fail($sformatf("%s: expected %08h, got %08h", word_name(target, address + n),
                         image[address + n][31:0], packet[1 + n]));
        end
      end
    end
    $display("  %s: %0d of %0d words differ", name, differ, size);
  endtask

  // Work out the page and the machine-15 count from the flits and the page events
  task automatic check_final_registers();
    int completions;
    bit pending;
    bit page;
    completions = 0;
    pending = 1'b0;
    page = first_page;
    for (int index = 0; index < flit_count; index++) begin
      for (int n = 0; n < event_count; n++)
        if (int'(events[n][31:16]) == index && events[n][15:0] == 16'd1)
          pending = 1'b1;
      if (flits[index][75:72] == 4'd15)
        completions++;
      if (flits[index][75:72] == 4'd0 && pending) begin
        page = !page;
        pending = 1'b0;
      end
    end
    rtr_read(TARGET_REGS, REG_STATUS, 6);
    check_value("STATUS after the case", packet[1], (page ? STATUS_ACTIVE_PAGE : 32'h0) |
                (pending ? STATUS_PAGE_PENDING : 32'h0));
    check_value("PAGE after the case", packet[2], 32'h0);
    check_value("KIND after the case", packet[3], reg_written[REG_KIND] & 32'hFFFF);
    check_value("SATSEL0 after the case", packet[4], reg_written[REG_SATSEL0]);
    check_value("SATSEL1 after the case", packet[5], reg_written[REG_SATSEL1]);
    check_value("STEPS after the case", packet[6], 32'(completions) & 32'hFFFF);
  endtask

  task automatic check_readback();
    wait_idle();
    check_final_registers();
    foreach (readback[index])
      image[index] = readback[index];
    check_range(TARGET_STATE, 256, "state readback");
  endtask

  task automatic check_image(input logic [3:0] target, input int size, input string name);
    foreach (image[index])
      image[index] = NO_WORD;
    $readmemh({case_path, ".", name, ".hex"}, image);
    for (int index = 0; index < size; index++)
      if (image[index][32])
        fatal($sformatf("%s.%s.hex has fewer than %0d words", case_path, name, size));
    check_range(target, size, name);
  endtask

  task automatic report_figures();
    int step_cycles;
    int worst_step;
    worst_step = 0;
    for (int step = 0; step < step_count; step++) begin
      step_cycles = out_edge[step * flits_per_step + flits_per_step - 1] - in_edge[step * flits_per_step];
      if (step_cycles > worst_step)
        worst_step = step_cycles;
    end
    $display("FIGURE step_cycles %0d", worst_step);
    $display("FIGURE injection_latency_cycles %0d", worst_latency);
    if (worst_step > STEP_CYCLES_GOAL)
      fail($sformatf("a step took %0d cycles, above the goal of %0d", worst_step, STEP_CYCLES_GOAL));
    if (worst_latency > LATENCY_GOAL)
      fail($sformatf("an injection flit took %0d cycles, above the goal of %0d", worst_latency,
                     LATENCY_GOAL));
  endtask

  // Reference arithmetic for directed machines
  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint operand_of(input logic [31:0] word);
    return sat(rnd(longint'(signed'(word)), 5), 27);
  endfunction

  function automatic longint short_of(input logic [31:0] word);
    return sat(rnd(longint'(signed'(word)), 14), 18);
  endfunction

  function automatic longint shortop_of(input longint value);
    return sat(rnd(value, 9), 18);
  endfunction

  // Multiply by the mantissa and shift of a coefficient word
  function automatic longint coef_product(input longint value, input logic [31:0] word);
    return (value * longint'(signed'(word[31:14]))) >>> word[13:10];
  endfunction

  function automatic logic [31:0] known_word(input logic [3:0] target, input logic [15:0] address);
    logic [32:0] word;
    word = shadow[shadow_index(target, address)];
    if (word[32])
      fail($sformatf("the bench needs %s, which was never written", word_name(target, int'(address))));
    return word[31:0];
  endfunction

  function automatic longint sine_of(input logic [31:0] angle);
    logic [17:0] position;
    logic [31:0] word;
    longint magnitude;
    position = angle[30] ? ~angle[29:12] : angle[29:12];
    word = known_word(TARGET_SINE, 16'(position[17:10]));
    magnitude = longint'(word[31:14]) + rnd(longint'(word[13:0]) * longint'(position[9:0]), 13);
    if (magnitude > 131071)
      magnitude = 131071;
    return angle[31] ? -magnitude : magnitude;
  endfunction

  function automatic int operand_index(input bit induction, input bit q_bus, input int slot);
    int sync_d [16] = '{1, 9, 11, 6, 8, 3, 4, 1, 9, 11, 6, 8, 3, 4, 0, 0};
    int sync_q [16] = '{2, 10, 5, 12, 7, 0, 0, 2, 10, 5, 12, 7, 0, 0, 0, 0};
    int induction_d [16] = '{1, 9, 11, 6, 3, 1, 9, 11, 6, 3, 1, 9, 11, 6, 3, 0};
    int induction_q [16] = '{2, 10, 4, 12, 7, 2, 10, 4, 12, 7, 2, 10, 4, 12, 7, 0};
    if (induction)
      return q_bus ? induction_q[slot] : induction_d[slot];
    return q_bus ? sync_q[slot] : sync_d[slot];
  endfunction

  // Form the Clarke sum of v_beta and the Park sum of vq before rounding
  function automatic void forward_sums(input logic [79:0] flit, input logic [31:0] theta,
                                       output longint beta_sum, output longint park_q_sum);
    longint a;
    longint b;
    longint c;
    longint v_alpha;
    longint v_beta;
    a = 8 * longint'(signed'(flit[71:48]));
    b = 8 * longint'(signed'(flit[47:24]));
    c = 8 * longint'(signed'(flit[23:0]));
    v_alpha = sat(rnd((2 * a - b - c) * 43691, 17), 27);
    beta_sum = (b - c) * 75674;
    v_beta = sat(rnd(beta_sum, 17), 27);
    park_q_sum = v_beta * sine_of(theta + 32'h4000_0000) - v_alpha * sine_of(theta);
  endfunction

  logic [31:0] model_words [16];
  logic [79:0] model_flit;
  longint model_te_new;

  // Work out one machine step from the shadow memories and the registers written
  function automatic void model_step(input logic [79:0] flit, input bit page);
    logic [3:0] machine;
    bit induction;
    logic [31:0] old [16];
    logic [31:0] word;
    logic [3:0] satsel;
    longint a;
    longint b;
    longint c;
    longint v_alpha;
    longint v_beta;
    longint sine;
    longint cosine;
    longint vd;
    longint vq;
    longint operands [16];
    longint accumulators [8][2];
    longint value;
    longint base;
    longint op_result [16];
    longint st_result [16];
    bit delivered [16];
    longint t_sum;
    longint omega;
    longint omega_new;
    longint w_sum;
    logic [31:0] d_theta;
    logic [31:0] theta_pred;
    longint squared;
    longint segment;
    longint fraction;
    longint k18;
    longint i_alpha;
    longint i_beta;
    longint phase_a;
    longint phase_b;
    longint phase_c;

    machine = flit[75:72];
    induction = reg_written[REG_KIND][machine];
    for (int w = 0; w < 16; w++)
      old[w] = known_word(TARGET_STATE, {8'h00, machine, 4'(w)});

    // Forward transform
    a = 8 * longint'(signed'(flit[71:48]));
    b = 8 * longint'(signed'(flit[47:24]));
    c = 8 * longint'(signed'(flit[23:0]));
    v_alpha = sat(rnd((2 * a - b - c) * 43691, 17), 27);
    v_beta = sat(rnd((b - c) * 75674, 17), 27);
    sine = sine_of(old[0]);
    cosine = sine_of(old[0] + 32'h4000_0000);
    vd = sat(rnd(v_alpha * cosine + v_beta * sine, 17), 27);
    vq = sat(rnd(v_beta * cosine - v_alpha * sine, 17), 27);

    // Operands
    operands = '{default: 0};
    for (int x = 0; x < 5; x++)
      operands[1 + x] = operand_of(old[2 + x]);
    operands[6] = sat(vd + operand_of(old[7]), 27);
    operands[7] = sat(vq + operand_of(old[8]), 27);
    operands[8] = operand_of(old[13]);
    operands[9] = sat(rnd(operand_of(old[3]) * short_of(old[1]), 14), 27);
    operands[10] = sat(rnd(operand_of(old[2]) * short_of(old[1]), 14), 27);
    operands[11] = sat(rnd(operand_of(old[11]) * short_of(old[10]), 14), 27);
    operands[12] = sat(rnd(operand_of(old[12]) * short_of(old[10]), 14), 27);

    // Run the lanes slot by slot, so that a later delivery wins
    accumulators = '{default: '{default: 0}};
    op_result = '{default: 0};
    st_result = '{default: 0};
    delivered = '{default: 1'b0};
    for (int slot = 0; slot < 16; slot++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        word = known_word(4'(1 + lane), {7'h00, page, machine, 4'(slot)});
        if (!word[5])
          continue;
        value = coef_product(operands[operand_index(induction, word[9], slot)], word);
        if (!word[7])
          base = accumulators[lane][word[8]];
        else if (word[4] && word[3:0] <= 4'd4)
          base = longint'(signed'(old[2 + word[3:0]])) * 256;
        else
          base = 0;
        accumulators[lane][word[8]] = sat(base + value, 48);
        if (word[6]) begin
          op_result[word[3:0]] = sat(rnd(accumulators[lane][word[8]], 13), 27);
          st_result[word[3:0]] = sat(rnd(accumulators[lane][word[8]], 8), 32);
          delivered[word[3:0]] = 1'b1;
        end
      end
    end

    // Mechanical unit
    model_te_new = sat(rnd(op_result[0] * shortop_of(op_result[6]) -
                           op_result[1] * shortop_of(op_result[5]), 9), 32);
    t_sum = sat(rnd(longint'(signed'(old[14])) - model_te_new - longint'(signed'(old[9])), 5), 27);
    omega = longint'(signed'(old[1]));
    omega_new = sat(omega + rnd(coef_product(operand_of(old[1]), known_word(4'd6, {7'h00, page, machine, 4'd8}))
                                + coef_product(t_sum, known_word(4'd6, {7'h00, page, machine, 4'd9})), 8), 32);
    w_sum = sat(rnd(omega_new + omega, 5), 27);
    d_theta = 32'(rnd(coef_product(w_sum, known_word(4'd6, {7'h00, page, machine, 4'd10})), 13));
    theta_pred = old[0] + 2 * d_theta;

    // Saturation unit
    satsel = 4'({reg_written[REG_SATSEL1], reg_written[REG_SATSEL0]} >> (4 * int'(machine)));
    squared = shortop_of(op_result[7]) * shortop_of(op_result[7]) +
              shortop_of(op_result[8]) * shortop_of(op_result[8]);
    segment = squared >>> 25;
    fraction = segment > 31 ? (squared >>> 15) - 31 * 1024 : (squared >>> 15) & 1023;
    if (segment > 31)
      segment = 31;
    word = known_word(TARGET_SATCURVE, 16'({satsel[2:0], 5'(segment)}));
    k18 = sat(longint'(signed'(word[31:14])) + rnd(longint'(signed'(word[13:0])) * fraction, 10), 18);

    // Inverse transform
    sine = sine_of(theta_pred);
    cosine = sine_of(theta_pred + 32'h4000_0000);
    i_alpha = rnd(op_result[9] * cosine - op_result[10] * sine, 17);
    i_beta = rnd(op_result[9] * sine + op_result[10] * cosine, 17);
    phase_a = sat(rnd(i_alpha, 3), 24);
    phase_b = sat(rnd(i_beta * 113512 - i_alpha * 65536, 20), 24);
    phase_c = sat(rnd(-i_beta * 113512 - i_alpha * 65536, 20), 24);
    model_flit = {4'h0, machine, 24'(phase_a), 24'(phase_b), 24'(phase_c)};

    // Write-back
    model_words = old;
    model_words[0] = old[0] + d_theta;
    model_words[1] = 32'(omega_new);
    for (int x = 0; x < 5; x++)
      if (delivered[x])
        model_words[2 + x] = 32'(st_result[x]);
    model_words[7] = 32'(vd * 32);
    model_words[8] = 32'(vq * 32);
    model_words[9] = 32'(model_te_new);
    model_words[10] = satsel[3] ? 32'(k18 * 16384) : 32'h0;
    if (delivered[7])
      model_words[11] = 32'(st_result[7]);
    if (delivered[8])
      model_words[12] = 32'(st_result[8]);
  endfunction

  // Encode an enabled slot
  function automatic logic [31:0] slot_word(input int mantissa, input int shift, input bit q_bus, input bit acc,
                                            input bit first, input bit last, input int dest);
    return {18'(mantissa), 4'(shift), q_bus, acc, first, last, 1'b1, 1'b0, 4'(dest)};
  endfunction

  logic [31:0] block [16];

  task automatic rtr_write_block(input logic [3:0] target, input logic [15:0] address, input int count);
    for (int first = 0; first < count; first += 7) begin
      for (int n = 0; n < 7 && first + n < count; n++)
        data_words[n] = block[first + n];
      rtr_align();
      rtr_write_words(target, address + 16'(first), count - first < 7 ? count - first : 7);
    end
  endtask

  // Pick vb so that the Park sum of vq (machines 0, 1) or the Clarke sum of v_beta (machines 2, 3) lies
  // just below or just above a rounding step
  function automatic logic [79:0] edge_flit(input int machine, input logic [31:0] theta);
    logic [79:0] flit;
    longint beta_sum;
    longint park_q_sum;
    longint residue;
    for (int tries = 0; tries < 1 << 18; tries++) begin
      flit = {4'h0, 4'(machine), 24'h0A_0000, 24'(24'h01_2000 + 24'(tries)), 24'hFD_8000};
      forward_sums(flit, theta, beta_sum, park_q_sum);
      residue = machine < 2 ? (park_q_sum + 65536) & 131071 : (beta_sum + 65536) & 131071;
      case (machine)
        0: if (residue < 16) return flit;
        1: if (residue >= 131072 - 16) return flit;
        2: if (residue < 128) return flit;
        default: if (residue >= 131072 - 128) return flit;
      endcase
    end
    fail($sformatf("no input voltages put machine %0d next to a rounding step", machine));
    return flit;
  endfunction

  // Run four synchronous machines on page 1. Lane 2 alone delivers ih_d and ih_q in slots 14 and 15,
  // when nothing else runs the inverse transform's clock, and t_in puts t_sum one LSB below a rounding
  // step, which the large m_wt carries into omega.
  task automatic run_directed();
    localparam int MACHINES = 4;
    logic [79:0] flit;
    int first;
    $display("directed machines");
    first = flit_count;

    // Make the machines synchronous, with curve 0 and saturation on
    rtr_write_reg(REG_KIND, reg_written[REG_KIND] & 32'hFFF0);
    rtr_write_reg(REG_SATSEL0, (reg_written[REG_SATSEL0] & 32'hFFFF_0000) | 32'h8888);
    for (int machine = 0; machine < MACHINES; machine++) begin
      // Write the micro-code
      for (int lane = 0; lane < lanes; lane++) begin
        block = '{default: 32'h0};
        case (lane)
          0: begin
            block[0] = slot_word(6144, 1, 1'b0, 1'b0, 1'b1, 1'b0, 0);
            block[3] = slot_word(4096 + 512 * machine, 0, 1'b0, 1'b0, 1'b0, 1'b1, 0);
          end
          1: block[0] = slot_word(-10240, 0, 1'b1, 1'b0, 1'b1, 1'b1, 6);
          2: begin
            block[0] = slot_word(5000 + 1111 * machine, 1, 1'b1, 1'b1, 1'b1, 1'b0, 10);
            block[7] = slot_word(-7000 + 2222 * machine, 0, 1'b0, 1'b0, 1'b1, 1'b0, 9);
            block[14] = slot_word(0, 0, 1'b0, 1'b0, 1'b0, 1'b1, 9);
            block[15] = slot_word(0, 0, 1'b0, 1'b1, 1'b0, 1'b1, 10);
          end
          3: block[4] = slot_word(8192, 0, 1'b1, 1'b0, 1'b1, 1'b1, 7);
          4: begin
            block[1] = slot_word(24576, 2, 1'b0, 1'b1, 1'b1, 1'b0, 8);
            block[2] = slot_word(-4096, 0, 1'b0, 1'b1, 1'b0, 1'b1, 8);
          end
          5: begin
            block[8] = {18'(-2048), 4'd4, 10'h000};
            block[9] = {18'(65536), 4'd0, 10'h000};
            block[10] = {18'(12288), 4'd3, 10'h000};
          end
          default: ;
        endcase
        rtr_write_block(4'(1 + lane), {7'h01, 4'(machine), 4'h0}, 16);
      end

      // Write the states
      block = '{32'h2000_0000 + 32'h1357_9BDF * 32'(machine), 32'h0100_0000 - 32'h0080_0000 * 32'(machine),
                32'h0C3A_5E71 + 32'h0001_3579 * 32'(machine), 32'hF61B_C3D5, 32'h0234_5678, 32'hFDCB_A988,
                32'h0111_1111, 32'h0081_2345, 32'hFF43_21AB, 32'h0020_1357 + 32'h0011_0000 * 32'(machine),
                32'h0E1F_2E3D, 32'h0904_8C2A, 32'hFB07_6E5D, 32'h0183_3C7B, 32'h0,
                32'h5A5A_0000 + 32'(machine)};
      rtr_write_block(TARGET_STATE, {8'h00, 4'(machine), 4'h0}, 16);

      // Choose the voltages, then t_in from the torque they give
      flit = edge_flit(machine, block[0]);
      model_step(flit, 1'b1);
      block[0] = 32'(model_te_new + longint'(signed'(known_word(TARGET_STATE, {8'h00, 4'(machine), 4'd9}))) +
                     32 * machine + 15);
      rtr_write_block(TARGET_STATE, {8'h00, 4'(machine), 4'd14}, 1);

      // Work out the step
      model_step(flit, 1'b1);
      flits[first + machine] = {1'b0, flit};
      expected[first + machine] = {1'b0, model_flit};
      $display("  machine %0d: voltages %s, injection %s, omega %08h", machine, flit_text(flit),
               flit_text(model_flit), model_words[1]);
      for (int w = 0; w < 16; w++)
        readback[16 * machine + w] = {1'b0, model_words[w]};
    end

    // Switch to page 1 at the first machine 0 and run the four machines
    request_page_switch(first);
    offer_flits(first, first + MACHINES, 1'b0);
    wait_injections(first + MACHINES);
    wait_idle();
    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE);
    foreach (readback[index])
      image[index] = readback[index];
    check_range(TARGET_STATE, 256, "state readback");
  endtask

  // Runs
  task automatic run_model_case(input string name, input bit measure);
    read_case(name, 1'b1, 1'b0);
    full_rate = 1'b1;
    load_case_memories();
    if (measure)
      rtr_write_reg(REG_CTRL, 32'h3);
    offer_flits(0, flit_count, 1'b0);
    wait_injections(flit_count);
    if (measure) begin
      report_figures();
      for (int step = 1; step <= step_count; step++) begin
        rtr_take_monitor($sformatf("machine 15 of step %0d", step - 1));
        check_value($sformatf("STATUS in the monitor packet of step %0d", step - 1), monitor_status,
                    step < step_count ? STATUS_BUSY : 32'h0);
        check_value($sformatf("STEPS in the monitor packet of step %0d", step - 1), monitor_steps, 32'(step));
        check_value($sformatf("CTRL in the monitor packet of step %0d", step - 1), monitor_ctrl, 32'h3);
      end
    end
    check_readback();
  endtask

  task automatic run_spacing();
    int base;
    read_case("workload", 1'b1, 1'b0);
    if (step_count < 4)
      fatal("the spacing run needs four steps of the workload");
    load_case_memories();
    offer_flits(0, 2 * flits_per_step, 1'b1);

    // Offer each machine's flits of the last two steps back to back, so that the second waits in the edge
    // register until the first has written its states
    base = 2 * flits_per_step;
    for (int machine = 0; machine < flits_per_step; machine++) begin
      order[base + 2 * machine] = base + machine;
      order[base + 2 * machine + 1] = base + flits_per_step + machine;
      if (flits[base + machine][75:72] != flits[base + flits_per_step + machine][75:72])
        fatal("the workload steps do not list the machines in one order");
    end
    $display("  machines back to back from flit %0d", base);
    offer_flits(base, flit_count, 1'b0);
    wait_injections(flit_count);
    check_readback();
  endtask

  task automatic run_pageswitch();
    read_case("pageswitch", 1'b1, 1'b1);
    load_case_memories();
    offer_flits(0, flit_count, 1'b0);
    wait_injections(flit_count);
    check_readback();
  endtask

  task automatic check_held(input string what);
    if (in_count - out_count != HELD_FLITS)
      fail($sformatf("%0d flits held %s, expected %0d", in_count - out_count, what, HELD_FLITS));
    if (sol_in_ready)
      fail({"sol_in_ready high with four injection flits held ", what});
  endtask

  // Fill the injection queue, then let one flit out, which must free a place for one more voltage flit
  // at once, because sol_in_ready follows the queue count after one register
  task automatic hold_injections(input int cycles);
    $display("  sol_out_ready low for %0d cycles from flit %0d", cycles, in_count);
    sol_out_mode = READY_LOW;
    repeat (cycles) @(negedge clk_core);
    check_held($sformatf("after %0d cycles with sol_out_ready low", cycles));
    sol_out_limit = out_count + 1;
    sol_out_mode = READY_BUDGET;
    repeat (cycles) @(negedge clk_core);
    check_held($sformatf("after one injection flit left and %0d more cycles", cycles));
    if (in_edge[in_count - 1] - out_edge[out_count - 1] > REFILL_CYCLES)
      fail($sformatf("voltage flit taken %0d cycles after an injection flit left, expected %0d or fewer",
                     in_edge[in_count - 1] - out_edge[out_count - 1], REFILL_CYCLES));
    sol_out_mode = READY_HIGH;
  endtask

  // Hold sol_out_ready low from an idle engine and offer five flits back to back. Four are taken, 16 cycles
  // apart, and the fifth (E) waits (interface, Acceptance: machines in flight and injection flits queued
  // number fewer than 4). Then let exactly one injection flit out, at the edge that ends cycle 42 of the third
  // machine (cycle 0 being its start), just as that machine's own injection flit has been queued and its
  // ksat word written.
  // The interface only says when sol_in_ready may be high, not how soon it rises, so the edge at which E is
  // taken pins the design as it stands: the sequencer counts a start against the four places for 43 cycles
  // (RECENT_CYCLES), one or two cycles past the queuing of its injection flit, so with the third machine
  // queued, the fourth in flight and one flit waiting, E is taken at the edge that ends cycle 45 of the third
  // machine, 3 cycles after the injection flit left (within REFILL_CYCLES). In those cycles only the third
  // machine's count, then second in the sequencer's list of recent starts, holds E back.
  localparam int FILL_TAKE_CYCLE = 45;

  task automatic fill_from_idle(input int first);
    int base;
    int release_edge;
    base = in_count;
    $display("  sol_out_ready low from an idle engine for flits %0d to %0d", first, first + HELD_FLITS);
    sol_out_mode = READY_LOW;
    flits_running = 1'b1;
    fork
      offer_flits(first, first + HELD_FLITS + 1, 1'b0);
    join_none
    wait_accepted(base + HELD_FLITS);
    release_edge = in_edge[base + 2] + 1 + 42;
    while (core_edge < release_edge - 1)
      @(negedge clk_core);
    if (core_edge != release_edge - 1 || in_count != base + HELD_FLITS)
      fail($sformatf("queue fill: %0d flits taken by core edge %0d, expected %0d", in_count - base, core_edge,
                     HELD_FLITS));
    // Raise sol_out_ready after the falling edge and let the READY_LOW process drop it at the next one
    #1;
    sol_out_ready = 1'b1;
    wait_accepted(base + HELD_FLITS + 1);
    if (in_count == base + HELD_FLITS + 1 && in_edge[base + HELD_FLITS] != in_edge[base + 2] + 1 + FILL_TAKE_CYCLE)
      fail($sformatf("fifth flit of a queue fill taken in cycle %0d of the third machine, expected %0d",
                     in_edge[base + HELD_FLITS] - in_edge[base + 2] - 1, FILL_TAKE_CYCLE));
    repeat (100) @(negedge clk_core);
    check_held("after one injection flit left a full queue");
    sol_out_mode = READY_HIGH;
    wait_injections(base + HELD_FLITS + 1);
  endtask

  bit router_running = 1'b0;

  task automatic router_backpressure();
    int lane;
    int address;
    logic [15:0] spare;
    logic [31:0] saved;
    rtr_gaps = 1'b1;
    lane = 0;
    address = 0;
    spare = 16'h000F;
    while (flits_running) begin
      // Write a spare state word while the write-back holds port 0, then put the old word back
      saved = shadow[shadow_index(TARGET_STATE, spare)][31:0];
      data_words[0] = ~saved;
      rtr_align();
      rtr_write_words(TARGET_STATE, spare, 1);
      rtr_check_read(TARGET_STATE, spare, 1);
      data_words[0] = saved;
      rtr_align();
      rtr_write_words(TARGET_STATE, spare, 1);
      spare = (spare + 16'h0010) & 16'h00FF;

      // Queue three READ answers behind a low rtr_out_ready, then drain them at random
      rtr_out_mode = READY_LOW;
      rtr_align();
      rtr_put(read_header(TARGET_SINE, 16'(address), 7));
      rtr_put(read_header(4'(1 + lane), 16'(address), 7));
      rtr_put(read_header(TARGET_SATCURVE, 16'(address), 7));
      rtr_wait(40);
      rtr_out_mode = READY_RANDOM;
      rtr_take_read(TARGET_SINE, 16'(address), 7);
      check_read_data(TARGET_SINE, 16'(address), 7);
      rtr_take_read(4'(1 + lane), 16'(address), 7);
      check_read_data(4'(1 + lane), 16'(address), 7);
      rtr_take_read(TARGET_SATCURVE, 16'(address), 7);
      check_read_data(TARGET_SATCURVE, 16'(address), 7);
      lane = (lane + 1) % lanes;
      address = (address + 37) % 256;
    end
    rtr_gaps = 1'b0;
    rtr_out_mode = READY_HIGH;
    router_running = 1'b0;
    $display("  router reads during the workload done");
  endtask

  task automatic run_backpressure();
    read_case("workload", 1'b1, 1'b0);
    load_case_memories();

    // Fill the injection queue from an idle engine, then again in mid traffic
    start_flits();
    hold_injections(250);
    router_running = 1'b1;
    fork
      router_backpressure();
    join_none
    wait_accepted(flits_per_step + 4);
    hold_injections(100);
    wait_accepted(2 * flits_per_step + 4);
    $display("  sol_out_ready random from flit %0d", in_count);
    sol_out_mode = READY_RANDOM;
    wait_accepted(3 * flits_per_step + 4);
    sol_out_mode = READY_HIGH;
    wait_injections(flit_count);
    wait (!router_running);
    check_readback();

    // Reload the states and fill the queue from an idle engine
    $display("queue fill from an idle engine");
    rtr_send_file(FILE_STATE);
    fill_from_idle(0);
  endtask

  // Data words of a cut WRITE that would read as READ and MONITOR headers if decoded
  function automatic logic [31:0] header_lookalike(input int n);
    return n % 2 == 0 ? read_header(TARGET_REGS, REG_ID, 1) : MONITOR_REQUEST;
  endfunction

  task automatic check_link_closed(input int cycles, input string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (sol_in_ready) begin
        fail($sformatf("sol_in_ready high %0d cycles %s", cycle, what));
        break;
      end
    end
    if (in_count != 0 || out_count != 0)
      fail($sformatf("%0d voltage and %0d injection flits passed %s", in_count, out_count, what));
  endtask

  task automatic run_core_reset();
    read_case("workload", 1'b1, 1'b0);
    load_case_memories();

    // Set the router_reset flag, STEPS, monitor and a pending page switch before the reset
    start_flits();
    wait_accepted(2);
    pulse_router_reset(4);
    rtr_monitor();
    check_value("STATUS after a router reset", monitor_status & ~STATUS_BUSY, STATUS_ROUTER_RESET);
    wait_accepted(flits_per_step + 3);
    rtr_write_reg(REG_PAGE, 32'h1);
    rtr_write_reg(REG_CTRL, 32'h3);
    rtr_read(TARGET_REGS, REG_CTRL, 7);
    check_value("CTRL before the core reset", packet[1], 32'h3);
    check_value("STATUS before the core reset", packet[2] & ~STATUS_BUSY,
                STATUS_ROUTER_RESET | STATUS_PAGE_PENDING);
    check_value("STEPS before the core reset", packet[7], 32'h1);

    // Reset the core in mid traffic
    $display("core reset in mid traffic after flit %0d", in_count);
    flits_stop = 1'b1;
    pulse_core_reset(6);
    wait (!flits_running);
    flits_stop = 1'b0;
    start_flits();
    check_router_quiet("after a core reset in mid traffic");
    check_reset_values("after a core reset in mid traffic");
    rtr_monitor();
    check_value("STATUS after a core reset", monitor_status, STATUS_CORE_RESET);
    check_value("STEPS after a core reset", monitor_steps, 32'h0);
    check_value("CTRL after a core reset", monitor_ctrl, 32'h0);
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);
    rtr_monitor();
    check_value("STATUS after clearing core_reset", monitor_status, 32'h0);

    // Reset the core just after a whole WRITE of CTRL.run has been taken
    $display("core reset right after a WRITE of CTRL.run");
    rtr_write_reg(REG_CTRL, 32'h1);
    pulse_core_reset(4);
    check_reg(REG_CTRL, 32'h0);
    check_link_closed(400, "after a core reset that cut a WRITE of CTRL.run");

    // Reset it just after a READ, which may only be answered in full, from before the reset
    $display("core reset right after a READ of KIND");
    rtr_write_reg(REG_KIND, 32'h0000_C35A);
    check_reg(REG_KIND, 32'h0000_C35A);
    rtr_align();
    rtr_put(read_header(TARGET_REGS, REG_KIND, 1));
    pulse_core_reset(4);
    rtr_align();
    rtr_put(MONITOR_REQUEST);
    rtr_get_packet("a MONITOR request after a READ of KIND");
    if (packet[0] == MONITOR_HEADER) begin
      $display("  READ of KIND discarded");
      monitor_status = packet[1];
    end else begin
      $display("  READ of KIND answered in full");
      if (packet[0] != read_header(TARGET_REGS, REG_KIND, 1) || packet[1] != 32'h0000_C35A)
        fail($sformatf("READ of KIND cut by a core reset answered with %08h %08h", packet[0], packet[1]));
      rtr_take_monitor("a MONITOR request after a READ of KIND");
    end
    check_value("STATUS after a core reset that cut a READ", monitor_status, STATUS_CORE_RESET);
    check_reg(REG_KIND, 32'h0);
    check_link_closed(100, "after the core resets");

    // Reset it inside an inbound packet
    $display("core reset inside an inbound packet");
    rtr_align();
    rtr_put({OP_WRITE, 4'd7, TARGET_STATE, 4'h0, 16'h00F0});
    for (int n = 0; n < 3; n++)
      rtr_put(header_lookalike(n));
    pulse_core_reset(4);
    rtr_align();
    for (int n = 3; n < 7; n++)
      rtr_put(header_lookalike(n));
    rtr_monitor();
    check_value("STATUS after a core reset inside an inbound packet", monitor_status, STATUS_CORE_RESET);
    check_router_quiet("for the rest of a WRITE cut by a core reset");

    // Reset it inside an outbound packet
    $display("core reset inside an outbound packet");
    rtr_out_mode = READY_LOW;
    rtr_align();
    rtr_put(read_header(4'd1, 16'h0000, 7));
    rtr_let_through(3);
    rtr_put(read_header(4'd2, 16'h0000, 7));
    rtr_wait(30);
    pulse_core_reset(5);
    rtr_align();
    rtr_put(MONITOR_REQUEST);
    rtr_wait(30);
    rtr_out_mode = READY_HIGH;
    rtr_take_read(4'd1, 16'h0000, 7);
    check_read_data(4'd1, 16'h0000, 7);
    rtr_take_monitor("a MONITOR request after a core reset");
    check_value("STATUS after a core reset inside an outbound packet", monitor_status, STATUS_CORE_RESET);
    check_router_quiet("for a READ sent before the core reset");
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);

    // Reload the states and run the workload again
    $display("workload after the core resets");
    rtr_send_file(FILE_STATE);
    rtr_send_file(FILE_REGS);
    wait_injections(flit_count);
    check_readback();
  endtask

  // Inbound words as the sender sees them taken, and router edges with rtr_in_ready high while the bench
  // holds the port closed
  int taken_words = 0;
  realtime last_taken_at = 0.0;
  bit inbound_closed = 1'b0;
  int closed_ready_edges = 0;
  int closed_taken_words = 0;
  realtime first_closed_ready_at = 0.0;

  always @(posedge clk_rtr) begin
    if (inbound_closed && rtr_in_ready) begin
      if (closed_ready_edges == 0)
        first_closed_ready_at = $realtime;
      closed_ready_edges++;
      if (rtr_in_valid)
        closed_taken_words++;
    end
    if (rtr_in_valid && rtr_in_ready) begin
      taken_words++;
      last_taken_at = $realtime;
    end
  end

  logic [31:0] stream_words [$];
  realtime stream_taken_at [$];

  // Offer stream_words back to back from now on, with rtr_in_valid held high, and note when each is taken
  task automatic stream_send();
    int taken;
    int waited;
    stream_taken_at.delete();
    foreach (stream_words[n]) begin
      rtr_in_data = stream_words[n];
      rtr_in_valid = 1'b1;
      taken = taken_words;
      waited = 0;
      while (taken_words == taken) begin
        @(negedge clk_rtr);
        waited++;
        if (waited == WAIT_LIMIT)
          fatal($sformatf("router word %08h not taken within %0d cycles", stream_words[n], WAIT_LIMIT));
      end
      stream_taken_at.push_back(last_taken_at);
    end
    rtr_in_valid = 1'b0;
  endtask

  // Core resets at any phase
  localparam real RTR_PERIOD_NS = 20.0;
  localparam real EDGE_CLEARANCE_NS = 0.3;
  realtime core_fall_at = 0.0;
  realtime fall_after_rtr = 0.0;
  realtime fall_after_core = 0.0;

  function automatic bit near_clock_edge();
    realtime core_since;
    realtime rtr_since;
    core_since = $realtime - last_core_rise;
    rtr_since = $realtime - last_rtr_rise;
    return core_since < EDGE_CLEARANCE_NS || period_ns - core_since < EDGE_CLEARANCE_NS ||
           rtr_since < EDGE_CLEARANCE_NS || RTR_PERIOD_NS - rtr_since < EDGE_CLEARANCE_NS;
  endfunction

  function automatic real wrap(input real value, input real range);
    return value - range * $floor(value / range);
  endfunction

  // Lower rst_core_n offset ns after an even router edge, or a little later if that is near a clock edge
  // Two router cycles last as long as three core cycles, to 1 ps, so the core clock's phase at an even router
  // edge drifts only slowly, and offsets of 0 to 40 ns cover every phase of the fall against both clocks.
  task automatic fall_core_reset(input real offset);
    do
      @(posedge clk_rtr);
    while (rtr_edge % 2 != 0);
    #(offset);
    while (near_clock_edge())
      #(EDGE_CLEARANCE_NS);
    closed_ready_edges = 0;
    closed_taken_words = 0;
    inbound_closed = 1'b1;
    rst_core_n = 1'b0;
    core_fall_at = $realtime;
    fall_after_rtr = $realtime - last_rtr_rise;
    fall_after_core = $realtime - last_core_rise;
    run_expected = 1'b0;
    reg_written = '{default: 32'h0};
  endtask

  // Raise rst_core_n after hold ns, and open the port again for the bench after the second router edge that
  // follows the third core edge after the rise
  // The core leaves reset at the second core edge and can set core_ready at the third at the earliest, and
  // the router side's copy of it takes two router edges, so rtr_in_ready must be 0 at every edge until then.
  task automatic release_core_reset(input real hold);
    #(hold);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    repeat (2) @(posedge clk_rtr);
    @(negedge clk_rtr);
    inbound_closed = 1'b0;
  endtask

  function automatic string closed_text();
    return $sformatf("rtr_in_ready high at %0d router edges between the fall of rst_core_n and the flush handshake, the first %0.3f ns after the fall, and %0d words taken there",
                     closed_ready_edges, first_closed_ready_at - core_fall_at, closed_taken_words);
  endfunction

  // Answers to short requests, each as its header and second word
  logic [63:0] answers_seen [$];
  logic [63:0] answers_before [$];
  logic [63:0] answers_after [$];

  function automatic string answers_text(input logic [63:0] answers [$]);
    string text;
    if (answers.size() == 0)
      return "none";
    text = "";
    foreach (answers[n]) begin
      if (n != 0)
        text = {text, " "};
      if (answers[n][63:32] == MONITOR_HEADER)
        text = {text, $sformatf("MONITOR:%0h", answers[n][31:0])};
      else
        text = {text, $sformatf("KIND:%04h", answers[n][31:0])};
    end
    return text;
  endfunction

  // Take every packet the port sends until it has been quiet for 40 router cycles
  task automatic collect_answers();
    int words;
    do begin
      words = rx_words;
      rtr_wait(40);
    end while (rx_words != words);
    if (rx_length != 0)
      fail($sformatf("router port stopped inside a packet after %0d words", rx_length));
    answers_seen.delete();
    while (rx_queue.size() != 0) begin
      rtr_get_packet("an answer to a short request");
      if (packet[0] == MONITOR_HEADER && (packet[2] != 32'h0 || packet[3] != 32'h0))
        fail($sformatf("MONITOR packet with STEPS %08h and CTRL %08h while run is 0", packet[2], packet[3]));
      answers_seen.push_back({packet[0], packet[1]});
    end
  endtask

  // Stream WRITEs of KIND, READs of KIND and MONITOR requests, and reset the core alone from inside the stream.
  // A request taken before the fall may be lost to the flush, but the answers to those that were answered come
  // first and in order. Every packet taken after the fall must be carried out: each READ returns the KIND of the
  // last WRITE taken after the fall (0 before the first), and each MONITOR request is answered once with
  // STATUS.core_reset set, which the bench clears before the next try.
  localparam int STREAM_TRIES = 28;
  localparam int STREAM_PACKETS = 28;

  task automatic stream_try(input int trial, input int hold_cycles, input real offset, input real extra,
                            inout logic [15:0] kind, inout int caught);
    int first [STREAM_PACKETS];
    int last [STREAM_PACKETS];
    logic [15:0] kind_before;
    logic [15:0] kind_after;
    int packets_before;
    int packets_after;
    int earlier;
    bit match;
    string verdict;

    // Build the stream of WRITE, MONITOR, WRITE and READ, over and over
    stream_words.delete();
    for (int p = 0; p < STREAM_PACKETS; p++) begin
      first[p] = stream_words.size();
      case (p % 4)
        1: stream_words.push_back(MONITOR_REQUEST);
        3: stream_words.push_back(read_header(TARGET_REGS, REG_KIND, 1));
        default: begin
          stream_words.push_back({OP_WRITE, 4'd1, TARGET_REGS, 4'h0, REG_KIND});
          stream_words.push_back({8'hA5, 8'(p), 16'(trial * 64 + p + 1)});
        end
      endcase
      last[p] = stream_words.size() - 1;
    end

    // Send it and reset the core after 9 to 16 words
    rtr_align();
    fork
      stream_send();
      begin
        repeat (8 + trial % 5) @(posedge clk_rtr);
        fall_core_reset(offset);
        release_core_reset(hold_cycles * period_ns + extra);
      end
    join
    collect_answers();

    // Work out the answers from when each packet was taken
    answers_before.delete();
    answers_after.delete();
    kind_before = kind;
    kind_after = 16'h0;
    packets_before = 0;
    packets_after = 0;
    for (int p = 0; p < STREAM_PACKETS; p++) begin
      if (stream_taken_at[first[p]] > core_fall_at) begin
        packets_after++;
        case (p % 4)
          1: answers_after.push_back({MONITOR_HEADER, STATUS_CORE_RESET});
          3: answers_after.push_back({read_header(TARGET_REGS, REG_KIND, 1), 16'h0, kind_after});
          default: kind_after = stream_words[last[p]][15:0];
        endcase
      end else if (stream_taken_at[last[p]] < core_fall_at) begin
        packets_before++;
        case (p % 4)
          1: answers_before.push_back({MONITOR_HEADER, 32'h0});
          3: answers_before.push_back({read_header(TARGET_REGS, REG_KIND, 1), 16'h0, kind_before});
          default: kind_before = stream_words[last[p]][15:0];
        endcase
      end
    end

    // Match some answers to requests before the fall, then one to every request after it
    earlier = answers_seen.size() - answers_after.size();
    match = earlier >= 0 && earlier <= answers_before.size();
    for (int n = 0; match && n < answers_seen.size(); n++)
      match = answers_seen[n] == (n < earlier ? answers_before[n] : answers_after[n - earlier]);

    verdict = "";
    if (closed_ready_edges != 0 || !match) begin
      verdict = ", FAILED";
      caught++;
    end
    $display("  try %0d: fall %0.3f ns after a router edge and %0.3f ns after a core edge, low for %0.3f ns, %0d packets taken before and %0d after, %0d answers%s",
             trial, fall_after_rtr, fall_after_core, hold_cycles * period_ns + extra, packets_before, packets_after,
             answers_seen.size(), verdict);
    if (closed_ready_edges != 0)
      fail($sformatf("try %0d of the stream: %s", trial, closed_text()));
    if (!match)
      fail($sformatf("try %0d of the stream: the packets taken after the fall of rst_core_n need the answers %s, after at most %0d answers to earlier ones, but the port sent %s",
                     trial, answers_text(answers_after), answers_before.size(), answers_text(answers_seen)));

    // Read KIND and clear STATUS.core_reset
    rtr_read(TARGET_REGS, REG_KIND, 1);
    check_value($sformatf("KIND after try %0d of the stream", trial), packet[1], {16'h0, kind_after});
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);
    kind = kind_after;
  endtask

  task automatic run_core_reset_stream();
    logic [15:0] kind;
    int caught;
    $display("core resets inside a stream of short packets");
    rtr_out_mode = READY_HIGH;
    pulse_core_reset(4);
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET | STATUS_ROUTER_RESET);
    check_reg(REG_STATUS, 32'h0);
    check_reg(REG_KIND, 32'h0);
    kind = 16'h0;
    caught = 0;
    for (int trial = 0; trial < STREAM_TRIES; trial++)
      stream_try(trial, 2 + trial % 7, wrap(1.3 + 13.7 * trial, 40.0), wrap(0.9 + 4.1 * trial, 6.6), kind,
                 caught);
    $display("  %0d of %0d tries failed", caught, STREAM_TRIES);
  endtask

  // Reset the core for two core cycles and offer a WRITE of KIND from the rise of rst_core_n on, so that the
  // first router edge after the rise could take its header. The WRITE must wait for the flush handshake and land.
  localparam int SHORT_TRIES = 64;

  task automatic run_core_reset_short();
    logic [15:0] value;
    int caught;
    int lost;
    string verdict;
    $display("two-cycle core resets with a WRITE of KIND offered at the release");
    rtr_out_mode = READY_HIGH;
    caught = 0;
    lost = 0;
    for (int trial = 0; trial < SHORT_TRIES; trial++) begin
      value = 16'(16'h3C00 + trial + 1);
      stream_words.delete();
      stream_words.push_back({OP_WRITE, 4'd1, TARGET_REGS, 4'h0, REG_KIND});
      stream_words.push_back({16'h5A5A, value});
      fork
        begin
          fall_core_reset(0.45 + 0.62 * trial);
          release_core_reset(2 * period_ns);
        end
        begin
          @(posedge rst_core_n);
          stream_send();
        end
      join
      rtr_read(TARGET_REGS, REG_KIND, 1);
      verdict = "";
      if (closed_ready_edges != 0 || packet[1] != {16'h0, value}) begin
        verdict = ", FAILED";
        caught++;
      end
      $display("  try %0d: fall %0.3f ns after a router edge and %0.3f ns after a core edge, KIND %04h%s", trial,
               fall_after_rtr, fall_after_core, packet[1][15:0], verdict);
      if (closed_ready_edges != 0)
        fail($sformatf("try %0d of the two-cycle resets: %s", trial, closed_text()));
      if (packet[1] != {16'h0, value}) begin
        lost++;
        fail($sformatf("try %0d of the two-cycle resets: WRITE of KIND %04h offered at the release was lost, READ of KIND returned %08h",
                       trial, value, packet[1]));
      end
    end
    $display("  %0d of %0d tries failed, %0d of them with the WRITE lost", caught, SHORT_TRIES, lost);
  endtask

  function automatic bit writes_register(input logic [31:0] header, input logic [15:0] address);
    return header[31:28] == OP_WRITE && header[23:20] == TARGET_REGS && address >= header[15:0] &&
           address < header[15:0] + 16'(header[26:24]);
  endfunction

  // Reset the core in test mode for 3 ns, 1 ns after a core edge, with the core clock slowed so that the router
  // side does its part of the flush handshake and takes a WRITE of CTRL.run between two core edges; then
  // count the core edges from the release to the first with sol_in_ready high. The interface says that a core
  // reset returns every core-domain register to its reset value, so the count must not depend on what the
  // engine did before the reset. The caller compares a reset of the idle engine with one in the cycle after
  // a machine start: there the start spacing of 16 cycles must not carry over the reset, and the state words
  // that the start began to read must not reach the engine (the reset cuts the read with its first word in the
  // capture register). Without the slowed clock sol_in_ready rises 23 core edges after the release, when the
  // spacing of 16 cycles from a start before the reset has passed anyway; with it, 12 edges after.
  localparam real CORE_STRETCH_NS = 400.0;

  task automatic core_reset_then_run(input bit after_start, output int edges);
    int released_edge;
    if (after_start) begin
      rtr_write_reg(REG_CTRL, 32'h1);
      offer_flit(0, 0);
      if (in_count != 1)
        fail($sformatf("%0d voltage flits taken before the core reset in test mode, expected 1", in_count));
    end
    @(posedge clk_core);
    #1;
    core_stretch_ns = CORE_STRETCH_NS;
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    run_expected = 1'b0;
    reg_written = '{default: 32'h0};
    in_count = 0;
    out_count = 0;
    last_accept_edge = -1000;
    #3;
    rst_core_n = 1'b1;
    released_edge = core_edge;
    // Words taken before the router side has seen core_ready fall are flushed, so wait for that first
    while (rtr_in_ready)
      @(negedge clk_rtr);
    if (core_edge != released_edge)
      fail("rtr_in_ready still high at the first core edge after a core reset in test mode with the core clock slowed");
    rtr_write_reg(REG_CTRL, 32'h1);
    edges = 0;
    while (!sol_in_ready && edges < 100) begin
      @(negedge clk_core);
      edges = core_edge - released_edge;
    end
    if (!sol_in_ready)
      fail("sol_in_ready still low 100 core cycles after CTRL.run was set following a core reset in test mode");
    if (after_start)
      $display("  core reset in test mode in the cycle after a machine start: sol_in_ready high from core edge %0d after the release",
               edges);
    else
      $display("  core reset in test mode with the engine idle: sol_in_ready high from core edge %0d after the release", edges);
    core_stretch_ns = 0.0;
    rtr_write_reg(REG_CTRL, 32'h0);
    for (int cycle = 0; cycle < 100 && sol_in_ready; cycle++)
      @(negedge clk_core);
    if (sol_in_ready)
      fail("sol_in_ready still high 100 core cycles after CTRL.run was cleared");
    repeat (2) @(negedge clk_core);
    run_expected = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic run_resetpage();
    logic [32:0] header;
    int index;
    read_case("resetpage_a", 1'b1, 1'b1);
    full_rate = 1'b1;
    load_case_memories();
    offer_flits(0, flit_count, 1'b0);
    wait_injections(flit_count);
    check_readback();

    // Reset the core alone with page 1 active
    $display("core reset with page 1 active");
    pulse_core_reset(5);
    check_reset_values("after a core reset with page 1 active");

    // Reload and watch the page switch take effect at once while stopped
    read_case("resetpage_b", 1'b1, 1'b0);
    first_page = 1'b1;
    full_rate = 1'b1;
    rtr_send_file(FILE_STATE);
    index = 0;
    header = file_word(FILE_REGS, index);
    while (!header[32]) begin
      if (writes_register(header[31:0], REG_PAGE))
        check_reg(REG_STATUS, STATUS_CORE_RESET);
      rtr_align();
      rtr_send_packet(FILE_REGS, index);
      if (writes_register(header[31:0], REG_PAGE))
        check_reg(REG_STATUS, STATUS_CORE_RESET | STATUS_ACTIVE_PAGE);
      header = file_word(FILE_REGS, index);
    end
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);
    offer_flits(0, flit_count, 1'b0);
    wait_injections(flit_count);
    check_readback();

    // Leave a switch pending with run at 1 and no machine 0 to take it
    $display("core reset in test mode with a page switch pending");
    rtr_write_reg(REG_CTRL, 32'h1);
    rtr_write_reg(REG_PAGE, 32'h1);
    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE | STATUS_PAGE_PENDING);

    // Reset the core within one cycle and expect the reset state with the request gone
    pulse_core_reset_direct();
    check_link_closed(20, "after a core reset in test mode");
    check_reset_values("after a core reset in test mode with a page switch pending");

    // Set run as soon as the core can take it after a core reset in test mode, idle and right after a start
    begin
      int idle_edges;
      int start_edges;
      $display("core resets in test mode with the core clock slowed");
      core_reset_then_run(1'b0, idle_edges);
      core_reset_then_run(1'b1, start_edges);
      if (start_edges != idle_edges)
        fail($sformatf("sol_in_ready rose %0d core edges after a core reset in test mode that followed a machine start, but %0d after one of the idle engine",
                       start_edges, idle_edges));
    end
  endtask

  // Pulse rst_rtr_n for 3 ns with test_mode at 1, where it reaches the flip-flops of both domains directly,
  // 1 ns after a core edge and clear of router edges, so that no clock edge falls inside the reset. Then check
  // the router edge at which rtr_in_ready rises. The interface says only that a word offered after the release
  // waits for rtr_in_ready (flush handshake), so this pins the design as it stands: the core side sees the
  // returned copy of core_ready low at the first two core edges after the release, sets core_ready at the
  // third, and rtr_in_ready rises at the third router edge after that (two-flop synchronizer, then the ready
  // register). A copy of the old, high echo left in the synchronizer by the reset would delay core_ready by a
  // core cycle, which moves the rise by a router edge when a router edge falls within that core cycle. Three
  // core cycles take 40 ns less 1 ps, two router cycles, so the third core edge lies as far before a router edge
  // as the pulse's core edge. Trial 0 takes a core edge 4.5 to 13 ns before a router edge, where a late
  // core_ready shows, and trial 1 one 13 ns or more before (the three core edges of every 40 ns lie 6.67 ns
  // apart, so each window holds one).
  task automatic check_router_reset_direct(input int trial);
    realtime released;
    realtime router_offset;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      router_offset = last_rtr_rise + 20.0 - $realtime;
      waited++;
    end while (!(trial == 0 ? router_offset > 4.5 && router_offset < 13.0 : router_offset >= 13.0) && waited < 10);
    if (waited == 10)
      fatal($sformatf("no core edge for the router reset in test mode of trial %0d", trial));
    #1;
    test_mode = 1'b1;
    if (!rtr_in_ready)
      fail($sformatf("rtr_in_ready low before the router reset in test mode (trial %0d)", trial));
    rst_rtr_n = 1'b0;
    #3;
    rst_rtr_n = 1'b1;
    released = $realtime;
    repeat (3) @(posedge clk_core);
    repeat (2) @(posedge clk_rtr);
    #1;
    if (rtr_in_ready)
      fail($sformatf("rtr_in_ready high at the second router edge after the third core edge after a router reset in test mode (trial %0d)", trial));
    @(posedge clk_rtr);
    #1;
    if (!rtr_in_ready)
      fail($sformatf("rtr_in_ready low after the third router edge after the third core edge after a router reset in test mode (trial %0d)", trial));
    repeat (3) @(posedge clk_rtr);
    #1;
    test_mode = 1'b0;
    $display("  router reset in test mode released at %0.3f ns, core edge %0.3f ns before a router edge: rtr_in_ready rose at router edge %0d",
             released, router_offset, rtr_edge - 3);
  endtask

  task automatic run_router_reset();
    read_case("workload", 1'b1, 1'b0);
    load_case_memories();
    start_flits();
    wait_accepted(6);

    // Reset the router side in mid traffic, with a request offered from inside the reset
    $display("router reset in mid traffic after flit %0d", in_count);
    fork
      pulse_router_reset(4);
      begin
        wait (!rst_rtr_n);
        rtr_align();
        rtr_put(MONITOR_REQUEST);
      end
    join
    rtr_take_monitor("a MONITOR request offered during a router reset");
    check_value("STATUS after a router reset", monitor_status & ~STATUS_BUSY, STATUS_ROUTER_RESET);
    rtr_write_reg(REG_STATUS, STATUS_ROUTER_RESET);
    rtr_monitor();
    check_value("STATUS after clearing router_reset", monitor_status & ~STATUS_BUSY, 32'h0);

    // Reset it inside an inbound packet, to the inactive page
    $display("router reset inside an inbound packet after flit %0d", in_count);
    rtr_align();
    rtr_put({OP_WRITE, 4'd7, 4'd2, 4'h0, 16'h0100});
    for (int n = 0; n < 3; n++) begin
      shadow_forget(4'd2, 16'h0100 + 16'(n));
      rtr_put(header_lookalike(n));
    end
    pulse_router_reset(4);
    rtr_align();
    for (int n = 0; n < 7; n++)
      data_words[n] = 32'hC0DE_0100 + 32'(n);
    rtr_write_words(4'd2, 16'h0100, 7);
    rtr_check_read(4'd2, 16'h0100, 7);
    rtr_monitor();
    check_value("STATUS after a router reset inside an inbound packet",
                monitor_status & ~STATUS_BUSY, STATUS_ROUTER_RESET);
    rtr_write_reg(REG_STATUS, STATUS_ROUTER_RESET);

    // Reset it inside an outbound packet
    $display("router reset inside an outbound packet after flit %0d", in_count);
    rtr_out_mode = READY_LOW;
    rtr_align();
    rtr_put(read_header(4'd1, 16'h0000, 7));
    rtr_let_through(3);
    pulse_router_reset(4);
    rtr_out_mode = READY_HIGH;
    rtr_monitor();
    check_value("STATUS after a router reset inside an outbound packet",
                monitor_status & ~STATUS_BUSY, STATUS_ROUTER_RESET);
    rtr_check_read(4'd1, 16'h0000, 7);
    check_router_quiet("after the packets that followed the router resets");
    rtr_write_reg(REG_STATUS, STATUS_ROUTER_RESET);

    // Reset the router side in test mode between two core edges, at both offsets to the router clock
    $display("router resets in test mode after flit %0d", in_count);
    for (int trial = 0; trial < 2; trial++) begin
      rtr_monitor();
      rtr_wait(4);
      check_router_reset_direct(trial);
    end
    rtr_monitor();
    check_value("STATUS after router resets in test mode", monitor_status & ~STATUS_BUSY, STATUS_ROUTER_RESET);
    rtr_write_reg(REG_STATUS, STATUS_ROUTER_RESET);
    $display("router resets done at flit %0d", in_count);

    wait_injections(flit_count);
    check_readback();
  endtask

  task automatic check_registers();
    $display("registers");

    // Check the reset values
    rtr_read(TARGET_REGS, REG_CTRL, 7);
    check_value("CTRL", packet[1], 32'h0);
    check_value("STATUS", packet[2], STATUS_CORE_RESET | STATUS_ROUTER_RESET);
    check_value("PAGE", packet[3], 32'h0);
    check_value("KIND", packet[4], 32'h0);
    check_value("SATSEL0", packet[5], 32'h0);
    check_value("SATSEL1", packet[6], 32'h0);
    check_value("STEPS", packet[7], 32'h0);
    rtr_read(TARGET_REGS, REG_ID, 7);
    check_value("ID", packet[1], ID_VALUE);
    for (int n = 1; n < 7; n++)
      check_value($sformatf("unused register %0d", REG_ID + 16'(n)), packet[1 + n], 32'h0);

    // Write and read back KIND and SATSEL
    for (int pattern = 0; pattern < 2; pattern++) begin
      data_words[0] = pattern == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      data_words[1] = ~data_words[0];
      data_words[2] = data_words[0];
      rtr_align();
      rtr_write_words(TARGET_REGS, REG_KIND, 3);
      rtr_read(TARGET_REGS, REG_KIND, 3);
      check_value("KIND", packet[1], data_words[0] & 32'hFFFF);
      check_value("SATSEL0", packet[2], data_words[1]);
      check_value("SATSEL1", packet[3], data_words[2]);
    end
    rtr_write_reg(REG_KIND, 32'hFFFF_FFFF);
    check_reg(REG_KIND, 32'h0000_FFFF);
    rtr_write_reg(REG_KIND, 32'hA5A5_5A3C);
    check_reg(REG_KIND, 32'h0000_5A3C);
    rtr_write_reg(REG_SATSEL0, 32'hFFFF_FFFF);
    check_reg(REG_SATSEL0, 32'hFFFF_FFFF);
    rtr_write_reg(REG_SATSEL0, 32'h1234_5678);
    rtr_write_reg(REG_SATSEL1, 32'h9ABC_DEF0);
    check_reg(REG_SATSEL0, 32'h1234_5678);
    check_reg(REG_SATSEL1, 32'h9ABC_DEF0);

    // Write CTRL and see run open the solver link
    rtr_write_reg(REG_CTRL, 32'hFFFF_FFFE);
    check_reg(REG_CTRL, 32'h0000_0002);
    rtr_write_reg(REG_CTRL, 32'hFFFF_FFFD);
    check_reg(REG_CTRL, 32'h0000_0001);
    repeat (4) @(negedge clk_core);
    if (!sol_in_ready)
      fail("sol_in_ready low with CTRL.run set and the engine idle");
    rtr_write_reg(REG_CTRL, 32'h0000_0000);
    check_reg(REG_CTRL, 32'h0000_0000);
    repeat (2) @(negedge clk_core);
    run_expected = 1'b0;

    // Clear the STATUS flags one at a time
    rtr_write_reg(REG_STATUS, 32'h0000_0000);
    check_reg(REG_STATUS, STATUS_CORE_RESET | STATUS_ROUTER_RESET);
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);
    check_reg(REG_STATUS, STATUS_ROUTER_RESET);
    rtr_write_reg(REG_STATUS, 32'hFFFF_FFFE);
    check_reg(REG_STATUS, 32'h0);

    // Switch pages while idle, which takes effect at once
    rtr_write_reg(REG_PAGE, 32'h1);
    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE);
    check_reg(REG_PAGE, 32'h0);
    rtr_write_reg(REG_PAGE, 32'h0);
    rtr_write_reg(REG_PAGE, 32'hFFFF_FFFE);
    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE);
    rtr_write_reg(REG_PAGE, 32'h1);
    check_reg(REG_STATUS, 32'h0);

    // Write read-only and unused addresses
    rtr_write_reg(REG_STEPS, 32'h0000_1234);
    rtr_write_reg(REG_ID, 32'h0);
    rtr_write_reg(16'd8, 32'hFFFF_FFFF);
    rtr_write_reg(16'd15, 32'hFFFF_FFFF);
    rtr_write_reg(16'd16, 32'hFFFF_FFFF);
    rtr_write_reg(16'h0103, 32'hFFFF_FFFF);
    rtr_write_reg(16'hFFFF, 32'hFFFF_FFFF);
    rtr_read(TARGET_REGS, REG_CTRL, 7);
    check_value("CTRL after writes to other addresses", packet[1], 32'h0);
    check_value("STATUS after writes to other addresses", packet[2], 32'h0);
    check_value("PAGE after writes to other addresses", packet[3], 32'h0);
    check_value("KIND after writes to other addresses", packet[4], 32'h0000_5A3C);
    check_value("SATSEL0 after writes to other addresses", packet[5], 32'h1234_5678);
    check_value("SATSEL1 after writes to other addresses", packet[6], 32'h9ABC_DEF0);
    check_value("STEPS after writes to other addresses", packet[7], 32'h0);
    check_reg(REG_ID, ID_VALUE);
    rtr_read(TARGET_REGS, 16'd8, 7);
    for (int n = 0; n < 7; n++)
      check_value($sformatf("unused register %0d", 8 + n), packet[1 + n], 32'h0);
    rtr_read(TARGET_REGS, 16'h0010, 7);
    for (int n = 0; n < 7; n++)
      check_value($sformatf("unused register %0d", 16 + n), packet[1 + n], 32'h0);
    rtr_read(TARGET_REGS, 16'hFFF8, 7);
    for (int n = 0; n < 7; n++)
      check_value($sformatf("unused register %0d", 16'hFFF8 + 16'(n)), packet[1 + n], 32'h0);
  endtask

  task automatic check_packet_rules();
    $display("packet rules");

    // Answer a READ of no words with its header alone
    rtr_read(TARGET_REGS, REG_ID, 0);
    if (packet_words != 1)
      fail($sformatf("READ of 0 words answered with %0d words", packet_words));

    // Read zeros from targets without memory
    for (int target = lanes + 1; target < 16; target++) begin
      if (address_mask(4'(target)) != 0)
        continue;
      rtr_align();
      data_words[0] = 32'hFFFF_FFFF;
      rtr_write_words(4'(target), 16'h0000, 1);
      rtr_check_read(4'(target), 16'h0000, 7);
    end

    // Skip unknown opcodes with their words
    rtr_align();
    rtr_put({4'd0, 4'd2, TARGET_REGS, 4'h0, REG_CTRL});
    rtr_put(header_lookalike(0));
    rtr_put(header_lookalike(1));
    rtr_put({4'd5, 4'd7, TARGET_STATE, 4'h0, 16'h0000});
    for (int n = 0; n < 7; n++)
      rtr_put(header_lookalike(n));
    rtr_put({4'hF, 4'd1, TARGET_REGS, 4'h0, REG_CTRL});
    rtr_put(MONITOR_REQUEST);
    rtr_monitor();
    check_router_quiet("for the words of packets with unknown opcodes");

    // Ignore the count of a MONITOR request
    rtr_align();
    rtr_put({OP_MONITOR, 4'd7, 4'h0, 4'h0, 16'h0000});
    rtr_put(read_header(TARGET_REGS, REG_ID, 1));
    rtr_take_monitor("a MONITOR request with a count");
    rtr_take_read(TARGET_REGS, REG_ID, 1);
    check_value("ID after a MONITOR request with a count", packet[1], ID_VALUE);

    // Wrap addresses within a memory
    rtr_check_read(4'd1, 16'h01FC, 7);
    rtr_check_read(4'(lanes), 16'h01FE, 7);
    rtr_check_read(TARGET_SATCURVE, 16'h00FD, 7);
    rtr_check_read(TARGET_SINE, 16'h00FA, 7);

    // Ignore the reserved header bit 27 in a WRITE and in a READ
    rtr_align();
    rtr_put({OP_WRITE, 4'b1010, 4'd1, 4'h0, 16'h0123});
    for (int n = 0; n < 2; n++) begin
      shadow_write(4'd1, 16'h0123 + 16'(n), 32'h2700_0000 + 32'(n));
      rtr_put(32'h2700_0000 + 32'(n));
    end
    rtr_put(MONITOR_REQUEST);
    rtr_take_monitor("a MONITOR request after a WRITE with header bit 27 set");
    rtr_check_read(4'd1, 16'h0123, 3);
    rtr_align();
    rtr_put(read_header(4'd1, 16'h0123, 2) | 32'h0800_0000);
    rtr_get_packet("a READ with header bit 27 set");
    if (packet[0] != read_header(4'd1, 16'h0123, 2))
      fail($sformatf("READ with header bit 27 set answered by a packet with header %08h", packet[0]));
    check_read_data(4'd1, 16'h0123, 2);
  endtask

  task automatic run_memories();
    check_registers();
    read_case("memories", 1'b0, 1'b0);
    rtr_send_file(FILE_MEM);
    rtr_send_file(FILE_STATE);
    rtr_send_file(FILE_REGS);
    check_reg(REG_CTRL, reg_written[REG_CTRL] & 32'h3);
    check_reg(REG_KIND, reg_written[REG_KIND] & 32'hFFFF);
    check_reg(REG_SATSEL0, reg_written[REG_SATSEL0]);
    check_reg(REG_SATSEL1, reg_written[REG_SATSEL1]);
    for (int lane = 0; lane < lanes; lane++)
      check_image(4'(1 + lane), 512, $sformatf("img_coef%0d", lane));
    check_image(TARGET_STATE, 256, "img_state");
    check_image(TARGET_SINE, 256, "img_sine");
    check_image(TARGET_SATCURVE, 256, "img_satcurve");
    check_packet_rules();
  endtask

  initial begin : main
    string test;
    test = "";
    void'($value$plusargs("test=%s", test));
    power_up();
    $display("run %s with clk_core at %0.3f ns", test, period_ns);
    case (test)
      "workload": run_model_case("workload", 1'b1);
      "memories": run_memories();
      "pageswitch": run_pageswitch();
      "spacing": run_spacing();
      "backpressure": run_backpressure();
      "core_reset": begin
        run_core_reset();
        run_core_reset_stream();
        run_core_reset_short();
      end
      "core_reset_stream": run_core_reset_stream();
      "core_reset_short": run_core_reset_short();
      "router_reset": run_router_reset();
      "angles": run_model_case("angles", 1'b0);
      "saturation": begin
        run_model_case("saturation", 1'b0);
        run_directed();
      end
      "steady": run_model_case("steady", 1'b0);
      "microcode": run_model_case("microcode", 1'b0);
      "resetpage": run_resetpage();
      default: fail($sformatf("no run is named '%s'", test));
    endcase
    finish_run();
  end

endmodule
