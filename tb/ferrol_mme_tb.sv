// Ferrol-MME top-level testbench

`timescale 1ns / 1ps

module ferrol_mme_tb;

  // Sizes and limits
  localparam int PLANNED_LANES = 6;
  localparam int MAX_FLITS = 2048;
  localparam int MAX_FILE_WORDS = 8192;
  localparam int MAX_EVENTS = 64;
  localparam int HELD_FLITS = 4;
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

  initial begin : core_clock
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0);
      core_edge = core_edge + 1;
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

  // Take the lane count from the highest coefficient target that the load file writes
  function automatic void find_lanes();
    int index;
    index = 0;
    while (index < MAX_FILE_WORDS && !load_mem[index][32]) begin
      if (load_mem[index][31:28] == OP_WRITE && load_mem[index][23:20] == 4'd7)
        lanes = 7;
      index += 1 + (load_mem[index][31:28] == OP_READ || load_mem[index][31:28] == OP_MONITOR ? 0 :
                    int'(load_mem[index][27:24]));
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

  task automatic rtr_send_file(input int file);
    string name;
    logic [32:0] header;
    logic [32:0] word;
    logic [15:0] address;
    int length;
    int index;
    int packets;
    name = {case_path, file == FILE_MEM ? ".load_mem.hex" :
                       file == FILE_STATE ? ".load_state.hex" : ".load_regs.hex"};
    header = file_word(file, 0);
    if (header[32])
      fatal({name, " is missing or empty"});
    rtr_align();
    index = 0;
    packets = 0;
    header = file_word(file, index);
    while (!header[32]) begin
      length = (header[31:28] == OP_READ || header[31:28] == OP_MONITOR) ? 0 : int'(header[27:24]);
      rtr_put(header[31:0]);
      for (int n = 1; n <= length; n++) begin
        word = file_word(file, index + n);
        if (word[32])
          fatal({name, " ends inside a packet"});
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
      packets++;
      header = file_word(file, index);
    end
    $display("  sent %s: %0d packets, %0d words", name, packets, index);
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
        if (rtr_out_data[31:28] == OP_READ && rtr_out_data[27:24] <= 4'd7 && rtr_out_data[19:16] == 4'h0)
          rx_needed = 1 + int'(rtr_out_data[27:24]);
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
    packet_words = packet[0][31:28] == OP_READ ? 1 + int'(packet[0][27:24]) : 4;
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

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (sol_in_valid && sol_in_ready) begin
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
  task automatic offer_flit(input int index, input bit at_once);
    int first_edge;
    int waited;
    first_edge = core_edge + 1;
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
      last_accept_edge = core_edge + 1;
      if (at_once && last_accept_edge != first_edge)
        fail($sformatf("voltage flit %0d waited %0d cycles for sol_in_ready after a long enough spacing",
                       index, last_accept_edge - first_edge));
      @(negedge clk_core);
    end
    sol_in_valid = 1'b0;
  endtask

  // The first flit after CTRL.run is set may wait for sol_in_ready, so its start is not timed
  task automatic offer_flits(input int first, input int last, input bit spaced);
    flits_running = 1'b1;
    @(negedge clk_core);
    for (int position = first; position < last && !flits_stop; position++) begin
      if (position % flits_per_step == 0)
        $display("  step %0d at core edge %0d", position / flits_per_step, core_edge);
      run_events(position);
      if (spaced)
        while (core_edge + 1 < last_accept_edge + spacing_of(position))
          @(negedge clk_core);
      offer_flit(order[position], spaced && position != first);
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

  task automatic run_events(input int index);
    for (int n = 0; n < event_count; n++) begin
      if (int'(events[n][31:16]) == index) begin
        if (events[n][15:0] == 16'd1)
          request_page_switch(index);
        else
          fatal($sformatf("event %0d of %s.events.hex is unknown", events[n][15:0], case_path));
        @(negedge clk_core);
      end
    end
  endtask

  // Protocol assertions
  int core_reset_age = 0;

  always @(posedge clk_rtr)
    core_reset_age = rst_core_n ? 0 : core_reset_age + 1;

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
                   core_reset_age >= 4 |-> !rtr_in_ready)
    else fail("rtr_in_ready high four router cycles into a core reset");

  assert property (@(posedge clk_core) disable iff (!checks_on)
                   !run_expected |-> !sol_in_ready)
    else fail("sol_in_ready high while CTRL.run is clear");

  // Resets
  // Apply both resets, release the core first and ask for a monitor packet in the first router cycle
  task automatic power_up();
    #1;
    rst_core_n = 1'b0;
    rst_rtr_n = 1'b0;
    #1;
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
    in_count = 0;
    out_count = 0;
    last_accept_edge = -1000;
    repeat (cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    $display("  core reset released at core edge %0d", core_edge);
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
    page = 1'b0;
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

  // Runs
  task automatic run_model_case(input string name, input bit measure);
    read_case(name, 1'b1, 1'b0);
    load_case_memories();
    if (measure)
      rtr_write_reg(REG_CTRL, 32'h3);
    offer_flits(0, flit_count, 1'b0);
    wait_injections(flit_count);
    if (measure) begin
      report_figures();
      for (int step = 1; step <= step_count; step++) begin
        rtr_take_monitor($sformatf("machine 15 of step %0d", step - 1));
        check_value($sformatf("STATUS in the monitor packet of step %0d", step - 1),
                    monitor_status & ~STATUS_BUSY, 32'h0);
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

  task automatic hold_injections(input int cycles);
    $display("  sol_out_ready low for %0d cycles from flit %0d", cycles, in_count);
    sol_out_mode = READY_LOW;
    repeat (cycles) @(negedge clk_core);
    if (in_count - out_count != HELD_FLITS)
      fail($sformatf("%0d flits held after %0d cycles with sol_out_ready low, expected %0d",
                     in_count - out_count, cycles, HELD_FLITS));
    if (sol_in_ready)
      fail("sol_in_ready high with four injection flits held");
    sol_out_mode = READY_HIGH;
  endtask

  bit router_running = 1'b0;

  task automatic router_backpressure();
    int lane;
    int address;
    rtr_gaps = 1'b1;
    lane = 0;
    address = 0;
    while (flits_running) begin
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
    start_flits();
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
  endtask

  // Data words of a cut WRITE that would read as READ and MONITOR headers if decoded
  function automatic logic [31:0] header_lookalike(input int n);
    return n % 2 == 0 ? read_header(TARGET_REGS, REG_ID, 1) : MONITOR_REQUEST;
  endfunction

  task automatic run_core_reset();
    read_case("workload", 1'b1, 1'b0);
    load_case_memories();

    // Reset the core in mid traffic
    start_flits();
    wait_accepted(flits_per_step + 5);
    repeat (7) @(negedge clk_core);
    $display("core reset in mid traffic after flit %0d", in_count);
    flits_stop = 1'b1;
    pulse_core_reset(6);
    wait (!flits_running);
    flits_stop = 1'b0;
    start_flits();
    rtr_monitor();
    check_value("STATUS after a core reset", monitor_status, STATUS_CORE_RESET);
    check_value("STEPS after a core reset", monitor_steps, 32'h0);
    check_value("CTRL after a core reset", monitor_ctrl, 32'h0);
    rtr_write_reg(REG_STATUS, STATUS_CORE_RESET);
    rtr_monitor();
    check_value("STATUS after clearing core_reset", monitor_status, 32'h0);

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
    rtr_write_reg(REG_CTRL, 32'h0000_0001);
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
      "core_reset": run_core_reset();
      "router_reset": run_router_reset();
      "angles": run_model_case("angles", 1'b0);
      "saturation": run_model_case("saturation", 1'b0);
      "steady": run_model_case("steady", 1'b0);
      default: fail($sformatf("no run is named '%s'", test));
    endcase
    finish_run();
  end

endmodule
