// Self-checking top-level testbench of the meteor-head echo detector. The
// command format of tests/cases is described in tests/cases/README.rst.

`timescale 1ns / 1ps

module mhd_tb;

  localparam int COMMANDS = 16384;
  localparam int SAMPLES = 32768;
  localparam int REPORTS = 4096;
  localparam int STREAMS = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int PULSE_DEADLINE = 23500;
  localparam int CYCLES_SLACK = 64;
  localparam int APB_TIMEOUT = 5000;

  // Ports

  logic        core_clk;
  logic        core_rst_n;
  logic [23:0] s_data;
  logic        s_valid;
  logic        s_start;
  logic [63:0] t_data;
  logic        t_valid;
  logic        t_ready;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mhd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .s_data      (s_data),
    .s_valid     (s_valid),
    .s_start     (s_start),
    .t_data      (t_data),
    .t_valid     (t_valid),
    .t_ready     (t_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case files

  logic [127:0] commands [COMMANDS];
  logic [23:0]  samples [SAMPLES];
  logic [63:0]  reports [REPORTS];
  string        test;
  int           report_total;
  int           sample_total;
  int           watchdog_us;

  // Status

  int      errors;
  int      accesses;
  int      cut_accesses;
  int      refused_accesses;
  longint  cycle;
  longint  timebase;
  real     core_period;
  real     pclk_period;
  real     pclk_phase;
  real     pclk_stretch = 0.0;
  realtime placed_e0 = -1.0;
  int      seed;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish();
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", errors, test);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    pclk_period = 20.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_phase = real'($urandom % 20000) / 1000.0;
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0 + (pclk ? 0.0 : pclk_stretch));
      pclk = ~pclk;
      if (pclk)
        pclk_stretch = 0.0;
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) next_cycle();
  endtask

  // Resets and idle inputs

  logic armed;
  longint core_release_cycle;

  // An output is judged in reset only after the time step in which the
  // reset fell. At time 0 a clock's first edge can come before the reset
  // has reached the flops, from an all-ones or random start.
  realtime core_reset_fall = 0.0;
  realtime apb_reset_fall = 0.0;

  always @(negedge core_rst_n)
    core_reset_fall = $realtime;

  always @(negedge presetn)
    apb_reset_fall = $realtime;

  initial begin
    core_rst_n = 1'b0;
    presetn = 1'b0;
    s_data = '0;
    s_valid = 1'b0;
    s_start = 1'b0;
    t_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    accesses = 0;
    cut_accesses = 0;
    refused_accesses = 0;
    cycle = 0;
    timebase = 0;
    armed = 1'b0;
    core_release_cycle = 0;
  end

  // The sample stream ignores s_data and s_start without s_valid, so they
  // carry noise between samples.
  always @(negedge core_clk) begin
    if (!s_valid) begin
      s_data = 24'($urandom);
      s_start = 1'($urandom);
    end
    scan_in = 8'($urandom);
  end

  // Track port

  int  tready_mode;
  int  tready_probability;
  int  received;
  logic        last_valid;
  logic        last_taken;
  logic [63:0] last_data;

  initial begin
    tready_mode = 0;
    tready_probability = 128;
    received = 0;
    last_valid = 1'b0;
    last_taken = 1'b0;
    last_data = '0;
  end

  always @(posedge core_clk) begin
    #1;
    case (tready_mode)
      0: t_ready = 1'b1;
      1: t_ready = 1'b0;
      default: t_ready = ($urandom % 256) < tready_probability;
    endcase
  end

  // Outputs are sampled at the falling edge, half a cycle after they change,
  // and a handshake seen there completes at the next rising edge.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (t_valid && $realtime > core_reset_fall)
        fail("t_valid high while the core is in reset");
      last_valid = 1'b0;
    end else begin
      if (last_valid && !last_taken) begin
        if (!t_valid)
          fail("t_valid fell before the report was taken");
        else if (t_data !== last_data)
          fail($sformatf("t_data changed while waiting: %h to %h", last_data, t_data));
      end
      if (t_valid && t_ready) begin
        if (received >= report_total)
          fail($sformatf("unexpected report %h (%s)", t_data, describe(t_data)));
        else if (t_data !== reports[received])
          fail($sformatf("report %0d is %h (%s), expected %h (%s)", received, t_data,
                         describe(t_data), reports[received], describe(reports[received])));
        received++;
      end
      last_valid = t_valid;
      last_taken = t_ready;
      last_data = t_data;
    end
  end

  function automatic string describe(input logic [63:0] word);
    return $sformatf("track %0d kind %0d map %0d gate %0d bin %0d power %0d", word[63:58],
                     word[57:56], word[55:44], word[43:36], word[35:32], word[31:0]);
  endfunction

  // APB master: drives after the rising edge and samples at the falling one.

  event setup_edge;
  logic last_write_ok;

  // Wait bounds of the crossing. An access that meets a reset (one asserted
  // since the last access ended, or during this one) or follows an access cut
  // by presetn is exempt.
  localparam int WAIT_BOUND [3] = '{8, 10, 14};
  int   longest_wait [3] = '{0, 0, 0};
  logic reset_met = 1'b1;
  logic last_cut = 1'b0;

  always @(negedge core_rst_n or negedge presetn)
    reset_met = 1'b1;

  task automatic check_wait(input logic [11:0] address, input int waits);
    int kind;
    kind = address[11] ? 2 : address[10] ? 1 : 0;
    if (waits > longest_wait[kind])
      longest_wait[kind] = waits;
    if (waits > WAIT_BOUND[kind])
      fail($sformatf("access to %h waited %0d access cycles, bound %0d", address, waits,
                     WAIT_BOUND[kind]));
  endtask

  always @(negedge pclk) begin
    if (!presetn && apb_pready && $realtime > apb_reset_fall)
      fail("apb_pready high while presetn is low");
  end

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic start_now,
                            output logic [31:0] read_data, output logic error,
                            output logic cut);
    int waits;
    logic exempt;
    exempt = last_cut || !core_rst_n || !presetn;
    read_data = '0;
    error = 1'b0;
    cut = 1'b0;
    waits = 0;
    if (!start_now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);
    @(posedge pclk);
    ->setup_edge;
    if (placed_e0 >= 0.0) begin
      if ($realtime - placed_e0 > 0.002 || placed_e0 - $realtime > 0.002)
        fail($sformatf("placed access sampled at %0.3f ns, due at %0.3f ns", $realtime, placed_e0));
      placed_e0 = -1.0;
    end
    if (!presetn) begin
      cut = 1'b1;
    end else begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk or negedge presetn);
        if (!presetn) begin
          cut = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (!cut && !(exempt || reset_met))
      check_wait(address, waits);
    reset_met = 1'b0;
    last_cut = cut;
  endtask

  // Between transfers the address, write data and direction carry noise,
  // which APB allows. A write cut by presetn that the core still completes
  // must then use the data it was given, not what the bus shows later.
  always @(posedge pclk) begin
    #1;
    if (!apb_psel) begin
      apb_pwrite = 1'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
    end
  end

  // Runs one access and checks its response. The expected value comes as
  // two candidates; a plain read passes both the same.
  task automatic checked_access(input logic write, input logic [11:0] address,
                                input logic [31:0] data, input logic [31:0] expected,
                                input logic [31:0] other, input logic [31:0] mask,
                                input logic [31:0] flags, input logic two_values);
    logic [31:0] read_data;
    logic error;
    logic cut;
    logic [31:0] want;
    string what;
    if (write)
      what = $sformatf("write %h", address);
    else
      what = $sformatf("read %h", address);
    apb_access(write, address, data, flags[3], read_data, error, cut);
    accesses++;
    if (flags[5] && error)
      $display("%s gave %h with apb_pslverr", what, read_data);
    else if (flags[5])
      $display("%s gave %h", what, read_data);
    if (cut) begin
      if (!flags[2])
        fail($sformatf("%s was cut by presetn", what));
      cut_accesses++;
      return;
    end
    if (error && flags[1])
      refused_accesses++;
    if (write && flags[1])
      last_write_ok = !error;
    if (error) begin
      if (!flags[0] && !flags[1])
        fail($sformatf("%s ended with apb_pslverr", what));
      if (read_data !== '0)
        fail($sformatf("%s ended with an error and apb_prdata %h", what, read_data));
      return;
    end
    if (flags[0])
      fail($sformatf("%s did not end with apb_pslverr", what));
    if (write) begin
      if (read_data !== '0)
        fail($sformatf("%s returned apb_prdata %h", what, read_data));
      return;
    end
    if (two_values) begin
      if (flags[4]) begin
        want = last_write_ok ? expected : other;
        if (read_data !== want)
          fail($sformatf("%s gave %h, expected %h", what, read_data, want));
      end else if (read_data !== expected && read_data !== other) begin
        fail($sformatf("%s gave %h, expected %h or %h", what, read_data, expected, other));
      end
    end else if ((read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s gave %h, expected %h under mask %h", what, read_data, expected, mask));
    end
  endtask

  // A read whose value must match one of count values, each under its own
  // mask, from the value lines that follow the command.
  task automatic set_read(input logic [11:0] address, input int first, input int count,
                          input logic [31:0] flags);
    logic [31:0] value;
    logic [127:0] line;
    logic error;
    logic cut;
    logic match;
    apb_access(1'b0, address, '0, flags[3], value, error, cut);
    accesses++;
    if (flags[5])
      $display("read %h gave %h", address, value);
    if (error || cut) begin
      fail($sformatf("read %h ended with an error or was cut", address));
      return;
    end
    match = 1'b0;
    for (int k = first; k < first + count; k++) begin
      line = commands[k];
      if (line[127:120] != 8'h12)
        fail($sformatf("read %h has %0d values, line %0d is not one", address, count, k));
      else if ((value & line[63:32]) == (line[95:64] & line[63:32]))
        match = 1'b1;
    end
    if (!match) begin
      fail($sformatf("read %h gave %h, none of its %0d allowed values", address, value, count));
      for (int k = first; k < first + count && k < first + 8; k++)
        $display("  allowed %h under mask %h", commands[k][95:64], commands[k][63:32]);
    end
  endtask

  // A read whose field of width bits from bit shift lies from low's field to
  // high's, counted upwards across a wrap, while its other bits equal low's.
  task automatic range_read(input logic [11:0] address, input logic [31:0] low,
                            input logic [31:0] high, input logic [31:0] d);
    logic [31:0] value;
    logic [31:0] field;
    logic error;
    logic cut;
    int shift;
    shift = int'(d[15:8]);
    field = ((32'd1 << d[23:16]) - 32'd1) << shift;
    apb_access(1'b0, address, '0, d[3], value, error, cut);
    accesses++;
    if (d[5])
      $display("read %h gave %h", address, value);
    if (error || cut) begin
      fail($sformatf("read %h ended with an error or was cut", address));
      return;
    end
    if ((value & ~field) !== (low & ~field)
        || ((((value & field) - (low & field)) & field) > (((high & field) - (low & field)) & field)))
      fail($sformatf("read %h gave %h, outside %h to %h in bits %0d to %0d", address, value,
                     low, high, shift + int'(d[23:16]) - 1, shift));
  endtask

  // Cycle of the next rise of t_valid, seen at the falling edge in the middle
  // of cycle cycle + 1
  longint rise_due = -1;
  longint rise_latest = -1;
  logic   rise_last = 1'b0;

  always @(negedge core_clk) begin
    if (t_valid && !rise_last && rise_due >= 0) begin
      if (rise_latest > rise_due) begin
        if (cycle + 1 < rise_due || cycle + 1 > rise_latest)
          fail($sformatf("t_valid rose in cycle %0d, expected in cycles %0d to %0d",
                         cycle + 1 - timebase, rise_due - timebase, rise_latest - timebase));
        else
          $display("t_valid rose in cycle %0d, allowed %0d to %0d", cycle + 1 - timebase,
                   rise_due - timebase, rise_latest - timebase);
      end else if (cycle + 1 != rise_due)
        fail($sformatf("t_valid rose in cycle %0d, expected in cycle %0d", cycle + 1 - timebase,
                       rise_due - timebase));
      rise_due = -1;
    end
    rise_last = t_valid;
  end

  task automatic plain_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic cut;
    apb_access(1'b0, address, '0, 1'b0, value, error, cut);
    if (error || cut)
      fail($sformatf("read %h failed", address));
  endtask

  // Resets

  logic [1:0] arm_which;
  int         arm_edge;
  longint     arm_offset_ps;
  longint     arm_core_ps;
  longint     arm_apb_ps;
  logic       arm_done;
  realtime    resets_end;

  task automatic pulse_resets(input logic [1:0] which, input longint core_ps,
                              input longint apb_ps, input logic apb_first,
                              input longint skew_ps);
    fork
      if (which[0]) begin
        if (apb_first && which[1])
          #(real'(skew_ps) / 1000.0);
        core_rst_n = 1'b0;
        #(real'(core_ps) / 1000.0);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      if (which[1]) begin
        if (!apb_first && which[0])
          #(real'(skew_ps) / 1000.0);
        presetn = 1'b0;
        #(real'(apb_ps) / 1000.0);
        presetn = 1'b1;
      end
    join
    resets_end = $realtime;
  endtask

  // Places the caller just before the first cycle after the reset that
  // ended last: after the second core_clk edge for the core, or after the
  // first pclk edge for presetn, so that the next access's setup phase is
  // sampled on the third edge. A setup edge k > 0 instead places the setup
  // phase of an access started at once on the k-th pclk edge after that
  // reset rose.
  task automatic after_reset(input logic [1:0] which, input logic first_access,
                             input logic set_timebase, input int setup_edge,
                             input realtime core_release, input realtime apb_release);
    logic core_last;
    if (set_timebase)
      timebase = core_release_cycle;
    core_last = which[0] && (!which[1] || core_release >= apb_release);
    if (setup_edge > 0) begin
      if ($realtime > resets_end)
        fail("access after a reset placed late: the reset ended before its command");
      if (setup_edge > 1) begin
        repeat (setup_edge - 1) @(posedge pclk);
        #1;
      end
    end else if (first_access) begin
      if (core_last) begin
        @(posedge core_clk);
        @(posedge core_clk);
        #0.1;
      end else begin
        @(posedge pclk);
        #1;
      end
    end else begin
      repeat (4) @(posedge pclk);
      #1;
    end
  endtask

  realtime core_release_time;
  realtime apb_release_time;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(posedge presetn)
    apb_release_time = $realtime;

  initial begin
    arm_done = 1'b1;
    forever begin
      @(setup_edge);
      if (armed) begin
        armed = 1'b0;
        fork
          begin
            repeat (arm_edge) @(posedge pclk);
            #(real'(arm_offset_ps) / 1000.0);
            pulse_resets(arm_which, arm_core_ps, arm_apb_ps, 1'b0, 0);
            arm_done = 1'b1;
          end
        join_none
      end
    end
  end

  // Sample streams

  int     stream_head;
  int     stream_tail;
  int     stream_offset [STREAMS];
  longint stream_start [STREAMS];
  int     stream_count [STREAMS];
  logic   stream_no_start [STREAMS];
  logic   stream_every_start [STREAMS];
  int     stream_quarters [STREAMS];
  longint last_sample_cycle;
  logic   streaming;

  initial begin
    stream_head = 0;
    stream_tail = 0;
    last_sample_cycle = 0;
    streaming = 1'b0;
    forever begin
      wait (stream_head != stream_tail);
      streaming = 1'b1;
      play_stream(stream_head % STREAMS);
      stream_head++;
      streaming = 1'b0;
    end
  end

  task automatic play_stream(input int slot);
    longint start;
    longint target;
    start = stream_start[slot];
    if (cycle >= start)
      fail($sformatf("stream due at cycle %0d started late", start));
    for (int k = 0; k < stream_count[slot]; k++) begin
      target = start + (longint'(k) * stream_quarters[slot]) / 4;
      while (cycle < target - 1)
        next_cycle();
      s_valid = 1'b1;
      if (stream_every_start[slot]) begin
        s_data = samples[stream_offset[slot]];
        s_start = 1'b1;
      end else begin
        s_data = samples[stream_offset[slot] + k];
        s_start = (k == 0) && !stream_no_start[slot];
      end
      next_cycle();
      s_valid = 1'b0;
      s_start = 1'b0;
      if (k == 287 && !stream_every_start[slot])
        last_sample_cycle = target;
    end
  endtask

  // Pulse time bounds from polling

  longint latest_bound;
  longint largest_bound;

  initial begin
    latest_bound = -1;
    largest_bound = -1;
  end

  task automatic check_cycles(input logic [31:0] flags, input longint last_low,
                              input longint max_low);
    logic [31:0] value;
    plain_read(12'h034, value);
    if (flags[0]) begin
      if (value[15:0] < last_low)
        fail($sformatf("PULSE_CYCLES last %0d below the schedule's %0d", value[15:0], last_low));
      if (latest_bound < 0)
        fail("PULSE_CYCLES check without a polling bound");
      else if (value[15:0] > latest_bound + CYCLES_SLACK)
        fail($sformatf("PULSE_CYCLES last %0d above the polling bound %0d", value[15:0],
                       latest_bound));
    end
    if (value[31:16] < value[15:0])
      fail($sformatf("PULSE_CYCLES largest %0d below last %0d", value[31:16], value[15:0]));
    if (flags[1]) begin
      if (value[31:16] < max_low)
        fail($sformatf("PULSE_CYCLES largest %0d below the schedule's %0d", value[31:16], max_low));
      if (largest_bound < 0)
        fail("PULSE_CYCLES check without a polling bound");
      else if (value[31:16] > largest_bound + CYCLES_SLACK)
        fail($sformatf("PULSE_CYCLES largest %0d above the polling bound %0d", value[31:16],
                       largest_bound));
      if (value[31:16] > PULSE_DEADLINE)
        fail($sformatf("PULSE_CYCLES largest %0d above %0d", value[31:16], PULSE_DEADLINE));
      $display("pulse cycles: largest %0d, polling bound %0d", value[31:16], largest_bound);
      if (flags[2])
        $display("FIGURE pulse_cycles %0d", value[31:16]);
    end
  endtask

  // Placed access. The low phase of one pclk cycle is stretched so that the
  // next access, started at once, has its E2 half a core period before the
  // core edge that lies edges core edges before cycle target. The core then
  // carries the access out in cycle target or target + 1.
  task automatic place_access(input longint target, input int edges);
    realtime edge_time;
    realtime e2_time;
    realtime e0_time;
    next_cycle();
    edge_time = $realtime - 1.0 + real'(target - edges - cycle) * core_period;
    e2_time = edge_time - core_period / 2.0;
    e0_time = e2_time - 2.0 * pclk_period;
    @(posedge pclk);
    if ($realtime + pclk_period > e0_time) begin
      fail($sformatf("access placed for cycle %0d too late", target - timebase));
      return;
    end
    while ($realtime + 2.0 * pclk_period <= e0_time)
      @(posedge pclk);
    #1;
    pclk_stretch = e0_time - ($realtime - 1.0) - pclk_period;
    placed_e0 = e0_time;
    $display("access placed for cycle %0d: E2 at %0.3f ns, %0d core edges before it",
             target - timebase, e2_time, edges);
  endtask

  // Commands

  task automatic poll(input logic [23:0] a, input logic [31:0] value, input logic [31:0] mask,
                      input longint timeout);
    logic [31:0] read_data;
    logic error;
    logic cut;
    longint deadline;
    logic done;
    deadline = cycle + timeout;
    done = 1'b0;
    while (!done) begin
      apb_access(1'b0, a[11:0], '0, 1'b0, read_data, error, cut);
      if (error || cut) begin
        fail($sformatf("poll of %h ended with an error", a[11:0]));
        return;
      end
      done = a[16] ? (read_data & mask) >= value : (read_data & mask) == value;
      if (!done && cycle > deadline) begin
        fail($sformatf("poll of %h timed out at %h, waiting for %h under mask %h", a[11:0],
                       read_data, value, mask));
        return;
      end
    end
    if (a[17]) begin
      latest_bound = cycle - last_sample_cycle;
      if (latest_bound > largest_bound)
        largest_bound = latest_bound;
    end
  endtask

  task automatic run_commands();
    logic [127:0] command;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    longint deadline;
    for (int index = 1; index < COMMANDS; index++) begin
      command = commands[index];
      {op, a, b, c, d} = command;
      case (op)
        8'h01: checked_access(1'b1, a[11:0], b, '0, '0, '0, d, 1'b0);
        8'h02: checked_access(1'b0, a[11:0], '0, b, b, c, d, 1'b0);
        8'h03: checked_access(1'b0, a[11:0], '0, b, c, '1, d, 1'b1);
        8'h04: poll(a, b, c, d);
        8'h05: wait_cycles(b);
        8'h06: begin
          if (cycle > timebase + b)
            fail($sformatf("schedule slip: at cycle %0d, due at %0d", cycle - timebase, b));
          while (cycle < timebase + b)
            next_cycle();
        end
        8'h07: timebase = cycle;
        8'h08: begin
          if (stream_tail - stream_head >= STREAMS)
            fail("too many streams queued");
          stream_offset[stream_tail % STREAMS] = a;
          stream_start[stream_tail % STREAMS] = timebase + b;
          stream_count[stream_tail % STREAMS] = c[15:0];
          stream_no_start[stream_tail % STREAMS] = c[16];
          stream_every_start[stream_tail % STREAMS] = c[17];
          stream_quarters[stream_tail % STREAMS] = d;
          stream_tail++;
        end
        8'h09: begin
          tready_mode = a;
          tready_probability = b;
          // Driven here as well, so that the change takes effect in the next
          // cycle whichever of this and the t_ready process runs first.
          case (tready_mode)
            0: t_ready = 1'b1;
            1: t_ready = 1'b0;
            default: t_ready = ($urandom % 256) < tready_probability;
          endcase
        end
        8'h0A: begin
          if (a[5]) begin
            // presetn inside a longer core reset: go on once presetn has risen and leave
            // the rest of the core reset to RELEASED
            arm_which = a[1:0];
            arm_done = 1'b0;
            fork
              begin
                pulse_resets(a[1:0], b, c, a[2], d);
                arm_done = 1'b1;
              end
            join_none
            @(posedge presetn);
            resets_end = $realtime;
            after_reset(2'b10, 1'b0, 1'b0, int'(a[11:8]), core_release_time, apb_release_time);
            if (core_rst_n)
              fail("core_rst_n rose before the access placed inside it");
          end else begin
            pulse_resets(a[1:0], b, c, a[2], d);
            after_reset(a[1:0], a[3], a[4], int'(a[11:8]), core_release_time, apb_release_time);
          end
        end
        8'h0B: begin
          arm_which = a[1:0];
          arm_edge = b[7:0];
          arm_apb_ps = longint'(b[31:16]) * 1000;
          arm_offset_ps = c;
          arm_core_ps = d;
          arm_done = 1'b0;
          armed = 1'b1;
        end
        8'h0C: begin
          deadline = cycle + d;
          while (received < b && cycle < deadline)
            next_cycle();
          if (received != b)
            fail($sformatf("%0d reports received, expected %0d", received, b));
        end
        8'h0D: begin
          if (a == 0)
            $display("FIGURE power_start_ns %0d", longint'($realtime));
          else
            $display("FIGURE power_end_ns %0d", longint'($realtime));
        end
        8'h0E: check_cycles(a, b, c);
        8'h0F: $display("step %0d at cycle %0d", b, cycle);
        8'h10: begin
          if (armed)
            fail("armed reset never fired");
          wait (arm_done);
          after_reset(arm_which, a[3], a[4], int'(a[11:8]), core_release_time, apb_release_time);
        end
        8'hFF: return;
        8'h11: begin
          set_read(a[11:0], index + 1, int'(b), d);
          index += int'(b);
        end
        8'h14: range_read(a[11:0], b, c, d);
        8'h15: place_access(timebase + b, int'(c));
        8'h13: begin
          if (rise_due >= 0)
            fail("report_at while an earlier one waits");
          rise_due = timebase + b;
          rise_latest = c == 0 ? -1 : timebase + c;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", command, index));
          return;
        end
      endcase
    end
    fail("command list has no end");
  endtask

  initial begin
    logic [127:0] header;
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test= given");
      test = "none";
    end
    for (int k = 0; k < COMMANDS; k++)
      commands[k] = '1;
    $readmemh({"tests/cases/", test, "/commands.hex"}, commands);
    $readmemh({"tests/cases/", test, "/samples.hex"}, samples);
    $readmemh({"tests/cases/", test, "/reports.hex"}, reports);
    header = commands[0];
    report_total = int'(header[95:64]);
    watchdog_us = int'(header[63:32]);
    sample_total = int'(header[31:0]);
    if (header[127:120] != 8'h00 || watchdog_us == 0) begin
      fail($sformatf("case %s has no readable command list", test));
      finish();
    end
    $display("case %s: %0d reports, %0d samples, core_clk %0.3f ns, pclk phase %0.3f ns",
             test, report_total, sample_total, core_period, pclk_phase);
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail("watchdog: the case did not finish in time");
        finish();
      end
    join_none
    run_commands();
    if (stream_head != stream_tail || streaming)
      fail("sample streams still running at the end");
    if (received != report_total)
      fail($sformatf("%0d reports received, expected %0d", received, report_total));
    if (rise_due >= 0)
      fail("t_valid never rose for the last report_at");
    $display("largest wait: %0d register, %0d coefficient window, %0d track window",
             longest_wait[0], longest_wait[1], longest_wait[2]);
    $display("%0d accesses and %0d reports checked in %0d core cycles", accesses, received, cycle);
    if (cut_accesses > 0 || refused_accesses > 0)
      $display("%0d accesses cut by presetn, %0d refused around a reset", cut_accesses,
               refused_accesses);
    finish();
  end

endmodule
