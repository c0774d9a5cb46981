module ddc_channel_tb;

  localparam int ADC_DEPTH = 65536;
  localparam int CMD_DEPTH = 1024;
  localparam int REG_DEPTH = 1024;
  localparam int BUS_DEPTH = 256;
  localparam int OUT_DEPTH = 4096;
  localparam int WIN_DEPTH = 16;
  localparam int QUEUE_DEPTH = 2048;
  localparam int RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 700;
  localparam int BUS_LIMIT = 64;
  localparam int MAX_ERRORS = 20;
  localparam int FAIRNESS_SPACING = 67;
  localparam int FAIRNESS_ACCESSES = 256;
  localparam int FAIRNESS_START = 1000;
  localparam int FAIRNESS_QUIET = 1024;
  localparam int FAIRNESS_PERIOD = 256;
  // one stage-2 job and its turnaround
  localparam int FAIRNESS_LAG_LIMIT = 52;

  localparam int SHADOW = 1;
  localparam int WRITE = 2;
  localparam int WRITE_REFUSED = 3;
  localparam int READ = 4;
  localparam int MEASURE_READ = 5;
  localparam int RESET = 6;

  logic clk_sample = 1'b0;
  logic rst_sample_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic adc_ovr = 1'b0;
  logic cmd_valid = 1'b0;
  logic [2:0] cmd_op = '0;
  logic [1:0] cmd_band = '0;
  logic [31:0] cmd_value = '0;
  logic [1:0] gate = '0;
  logic [31:0] cfg_freq [2];
  logic [31:0] cfg_phase [2];
  logic [5:0] cfg_rate [2];
  logic [1:0] cfg_set [2];
  logic [3:0] cfg_shift [2];
  logic bus_req = 1'b0;
  logic bus_write = 1'b0;
  logic [9:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic bus_ack;
  logic [31:0] bus_rdata;
  logic out_valid [2];
  logic out_ready [2];
  logic [23:0] out_i [2];
  logic [23:0] out_q [2];
  logic [2:0] out_flags [2];
  logic [8:0] out_time [2];
  logic [3:0] scan_out;

  ddc_channel dut (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .adc_data     (adc_data),
    .adc_ovr      (adc_ovr),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_band     (cmd_band),
    .cmd_value    (cmd_value),
    .gate         (gate),
    .cfg_freq0    (cfg_freq[0]),
    .cfg_freq1    (cfg_freq[1]),
    .cfg_phase0   (cfg_phase[0]),
    .cfg_phase1   (cfg_phase[1]),
    .cfg_rate0    (cfg_rate[0]),
    .cfg_rate1    (cfg_rate[1]),
    .cfg_set0     (cfg_set[0]),
    .cfg_set1     (cfg_set[1]),
    .cfg_shift0   (cfg_shift[0]),
    .cfg_shift1   (cfg_shift[1]),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .out0_valid   (out_valid[0]),
    .out1_valid   (out_valid[1]),
    .out0_ready   (out_ready[0]),
    .out1_ready   (out_ready[1]),
    .out0_i       (out_i[0]),
    .out1_i       (out_i[1]),
    .out0_q       (out_q[0]),
    .out1_q       (out_q[1]),
    .out0_flags   (out_flags[0]),
    .out1_flags   (out_flags[1]),
    .out0_time    (out_time[0]),
    .out1_time    (out_time[1]),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  real period_ns = 8.333;
  string test;
  string case_dir = "tests/cases";
  int errors = 0;

  bit clock_stopped = 1'b0;

  always begin
    #(period_ns / 2.0);
    if (!clock_stopped || clk_sample)
      clk_sample = ~clk_sample;
  end

  // case data
  logic [63:0] adc_mem [ADC_DEPTH];
  logic [127:0] cmd_mem [CMD_DEPTH];
  logic [47:0] reg_mem [REG_DEPTH];
  logic [79:0] bus_mem [BUS_DEPTH];
  logic [63:0] out_mem [OUT_DEPTH];
  logic [31:0] td_mem [OUT_DEPTH];
  logic [159:0] win_mem [WIN_DEPTH];

  int n_adc;
  int n_cmd;
  int n_bus;
  int first_signal;

  logic [63:0] expect_word [2][OUT_DEPTH];
  int expect_n [2][OUT_DEPTH];
  int expect_count [2];
  int expect_next [2];

  int win_count;
  int win_start [WIN_DEPTH];
  int win_settle [WIN_DEPTH];
  int win_restart [WIN_DEPTH];
  int win_band [WIN_DEPTH];
  int win_rate [WIN_DEPTH];
  logic [23:0] win_i [WIN_DEPTH];
  logic [23:0] win_q [WIN_DEPTH];
  int win_checked [WIN_DEPTH];

  int gate_count;
  int gate_edge [CMD_DEPTH];
  logic [1:0] gate_value [CMD_DEPTH];
  int clear_count;
  int clear_edge [CMD_DEPTH];

  // bus queue
  int queue_kind [QUEUE_DEPTH];
  int queue_edge [QUEUE_DEPTH];
  logic [11:0] queue_addr [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  int queue_head;
  int queue_tail;
  int bus_busy;
  int bus_req_edge;
  int measure_step;
  int measure_polls;
  longint measure_busy;

  // band stream state
  int stream_state [2];
  int stream_wait [2];
  int stream_rise [2];
  int stream_pulse [2];
  logic [63:0] stream_held [2];
  int last_n [2];
  int sent_count [2];
  int skipped_total [2];
  int accepted [2];
  logic [31:0] lfsr = 32'h1;
  logic [31:0] bus_noise = 32'h2545f491;

  int edge_now;
  int cmd_drive;
  int cmd_shadow;
  int bus_next;
  int reset_edge;
  int reset_length;
  bit stall_mode;
  bit skip_allowed;

  // fairness case
  bit fairness;
  int fairness_stage;
  int fairness_band;
  int fairness_next_access;
  int fairness_accesses;
  int fairness_last_time [2];
  int fairness_waiting_time [2];
  int fairness_waiting_rise [2];
  int fairness_pairs;
  int fairness_leader;
  int fairness_changes [3];
  int fairness_max_lag;
  bit fairness_done;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s edge %0d: %s", test, edge_now, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int random_below(int limit);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr % limit);
  endfunction

  function automatic logic [1:0] gate_at(int n);
    logic [1:0] value = 2'b00;
    for (int k = 0; k < gate_count; k++)
      if (gate_edge[k] <= n)
        value = gate_value[k];
    return value;
  endfunction

  function automatic bit gate_open_throughout(int band, int from, int to);
    logic [1:0] start = gate_at(from);
    if (start[band] == 1'b0)
      return 1'b0;
    for (int k = 0; k < gate_count; k++)
      if (gate_edge[k] > from && gate_edge[k] <= to && gate_value[k][band] == 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit overrange_between(int from, int to);
    for (int n = from + 1; n <= to; n++)
      if (n >= 0 && n < n_adc && adc_mem[n][14])
        return 1'b1;
    return 1'b0;
  endfunction

  // the 9-bit time counts from the latest clear at or before the sample
  function automatic int full_sample(logic [8:0] time9, int rise);
    int n;
    for (int k = clear_count - 1; k >= 0; k--) begin
      n = rise - ((rise - clear_edge[k] - int'(time9)) & 511);
      if (n >= clear_edge[k])
        return n;
    end
    return rise - ((rise - int'(time9)) & 511);
  endfunction

  function automatic int window_of(int band, int n);
    int found = -1;
    for (int k = 0; k < win_count; k++)
      if (win_band[k] == band && win_start[k] <= n)
        found = k;
    return found;
  endfunction

  function automatic logic [63:0] stream_word(int band);
    return {out_i[band], out_q[band], 1'b0, 3'(band), out_flags[band][2], out_flags[band][1],
            out_flags[band][0], out_time[band]};
  endfunction

  function automatic void push(int kind, int at, logic [11:0] address, logic [31:0] data);
    queue_kind[queue_tail] = kind;
    queue_edge[queue_tail] = at;
    queue_addr[queue_tail] = address;
    queue_data[queue_tail] = data;
    queue_tail++;
  endfunction

  task automatic load_phase(string name);
    string prefix;
    int k;
    int band;
    prefix = {case_dir, "/chan_", name};
    for (int i = 0; i < ADC_DEPTH; i++) adc_mem[i] = '1;
    for (int i = 0; i < CMD_DEPTH; i++) cmd_mem[i] = '1;
    for (int i = 0; i < REG_DEPTH; i++) reg_mem[i] = '1;
    for (int i = 0; i < BUS_DEPTH; i++) bus_mem[i] = '1;
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = '1;
    for (int i = 0; i < OUT_DEPTH; i++) td_mem[i] = '1;
    for (int i = 0; i < WIN_DEPTH; i++) win_mem[i] = '1;
    $readmemh({prefix, "_adc.hex"}, adc_mem);
    $readmemh({prefix, "_cmd.hex"}, cmd_mem);
    $readmemh({prefix, "_reg.hex"}, reg_mem);
    $readmemh({prefix, "_bus.hex"}, bus_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    $readmemh({prefix, "_td.hex"}, td_mem);
    $readmemh({prefix, "_win.hex"}, win_mem);

    n_adc = 0;
    while (n_adc < ADC_DEPTH && adc_mem[n_adc] != '1) n_adc++;
    first_signal = n_adc;
    for (int n = n_adc - 1; n >= 0; n--)
      if (adc_mem[n][13:0] != 14'd0)
        first_signal = n;
    n_cmd = 0;
    while (n_cmd < CMD_DEPTH && cmd_mem[n_cmd][127:96] != 32'hffffffff) n_cmd++;
    n_bus = 0;
    while (n_bus < BUS_DEPTH && bus_mem[n_bus][79:48] != 32'hffffffff) n_bus++;

    expect_count = '{0, 0};
    expect_next = '{0, 0};
    k = 0;
    while (k < OUT_DEPTH && out_mem[k] != '1) begin
      band = int'(out_mem[k][12]);
      if (out_mem[k][15] == 1'b0 && out_mem[k][14:13] == 2'b00) begin
        expect_word[band][expect_count[band]] = out_mem[k];
        expect_n[band][expect_count[band]] = int'(td_mem[k]);
        expect_count[band]++;
      end
      k++;
    end

    win_count = 0;
    while (win_count < WIN_DEPTH && win_mem[win_count][159:128] != 32'hffffffff) begin
      win_start[win_count] = int'(win_mem[win_count][159:128]);
      win_settle[win_count] = int'(win_mem[win_count][127:96]);
      win_restart[win_count] = int'(win_mem[win_count][95:64]);
      win_band[win_count] = int'(win_mem[win_count][63:56]);
      win_rate[win_count] = int'(win_mem[win_count][55:48]);
      win_i[win_count] = win_mem[win_count][47:24];
      win_q[win_count] = win_mem[win_count][23:0];
      win_checked[win_count] = 0;
      win_count++;
    end

    gate_count = 0;
    clear_count = 0;
    for (int i = 0; i < n_cmd; i++) begin
      gate_edge[gate_count] = int'(cmd_mem[i][127:96]) + 3;
      gate_value[gate_count] = cmd_mem[i][81:80];
      gate_count++;
      if (cmd_mem[i][64] && cmd_mem[i][42:40] == 3'd4) begin
        clear_edge[clear_count] = int'(cmd_mem[i][127:96]);
        clear_count++;
      end
    end

    // shadow reset values, then the writes that stand before the run
    for (int b = 0; b < 2; b++) begin
      cfg_freq[b] = '0;
      cfg_phase[b] = '0;
      cfg_rate[b] = 6'd63;
      cfg_set[b] = '0;
      cfg_shift[b] = '0;
    end
    queue_head = 0;
    queue_tail = 0;
    k = 0;
    while (k < REG_DEPTH && reg_mem[k] != '1) begin
      if (reg_mem[k][47:44] == 4'h3)
        shadow_write(reg_mem[k][47:36], reg_mem[k][31:0]);
      else if (reg_mem[k][47:46] == 2'b00 && reg_mem[k][45:44] != 2'b11)
        push(WRITE, 0, reg_mem[k][47:36], reg_mem[k][31:0]);
      else
        fail($sformatf("register write to %03x is not for channel 0", reg_mem[k][47:36]));
      k++;
    end

    bus_busy = 0;
    measure_step = 0;
    cmd_drive = 0;
    cmd_shadow = 0;
    bus_next = 0;
    reset_edge = -1;
    for (int b = 0; b < 2; b++) begin
      stream_state[b] = 0;
      last_n[b] = -1;
      sent_count[b] = 0;
      accepted[b] = 0;
      out_ready[b] = 1'b0;
    end
    if (n_adc == 0)
      fail({"no case data for ", name});
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] value);
    int band = int'(address[5:3]);
    if (address[11:8] != 4'h3 || address[7:6] != 2'b00 || band > 1) begin
      fail($sformatf("shadow write to %03x is not for channel 0", address));
      return;
    end
    case (address[2:0])
      3'd0: cfg_freq[band] = value;
      3'd1: cfg_phase[band] = value;
      3'd2: if (value[5:0] >= 6'd7) cfg_rate[band] = value[5:0];
      3'd3: cfg_set[band] = value[1:0];
      3'd4: cfg_shift[band] = value[3:0];
      default: fail($sformatf("shadow write to %03x decodes nothing", address));
    endcase
  endfunction

  function automatic void check_exact(int band, logic [63:0] word, int n);
    int skipped = 0;
    logic [63:0] expected;
    int k = expect_next[band];
    if (skip_allowed)
      while (k < expect_count[band] && expect_n[band][k] < n) begin
        k++;
        skipped++;
      end
    if (k >= expect_count[band] || expect_n[band][k] != n) begin
      fail($sformatf("band %0d sent an output of sample %0d, expected sample %0d", band, n,
                     k < expect_count[band] ? expect_n[band][k] : -1));
      return;
    end
    expected = expect_word[band][k];
    // an output dropped behind a held one leaves the next one lost, and
    // first because the previous output was not sent
    if (skipped > 0) begin
      expected[11] = 1'b1;
      expected[9] = 1'b1;
      skipped_total[band] += skipped;
    end
    if (word !== expected)
      fail($sformatf("band %0d sample %0d: word %016x, expected %016x", band, n, word, expected));
    expect_next[band] = k + 1;
  endfunction

  function automatic void check_window(int band, logic [63:0] word, int n, int w);
    logic [2:0] flags = word[11:9];
    int rate = win_rate[w];
    if (n >= win_restart[w] && (n - win_restart[w]) % rate != rate - 1)
      fail($sformatf("band %0d sample %0d is off the R = %0d grid from %0d", band, n, rate,
                     win_restart[w]));
    if (n >= win_settle[w]) begin
      if (word[63:40] !== win_i[w] || word[39:16] !== win_q[w])
        fail($sformatf("band %0d sample %0d at R = %0d: I %06x Q %06x, settled I %06x Q %06x",
                       band, n, rate, word[63:40], word[39:16], win_i[w], win_q[w]));
      win_checked[w]++;
    end
    // an overloaded band drops inputs between any two of its outputs
    if (last_n[band] >= win_restart[w] + 16 * rate && flags[2] !== 1'b1)
      fail($sformatf("band %0d sample %0d at R = %0d: lost flag clear", band, n, rate));
    if (!overrange_between(last_n[band], n) && flags[1] !== 1'b0)
      fail($sformatf("band %0d sample %0d: overrange flag without overrange", band, n));
    // without held outputs the previous output is the last one sent
    if (!skip_allowed && last_n[band] >= 0 && gate_open_throughout(band, last_n[band], n)
        && overrange_between(last_n[band], n) && flags[1] !== 1'b1)
      fail($sformatf("band %0d sample %0d: overrange after sample %0d not flagged", band, n,
                     last_n[band]));
    if (last_n[band] >= 0 && gate_open_throughout(band, last_n[band], n) && flags[0] !== 1'b0)
      fail($sformatf("band %0d sample %0d: first flag with the gate open", band, n));
  endfunction

  function automatic void take_output(int band);
    logic [63:0] word = stream_held[band];
    int n = full_sample(word[8:0], stream_rise[band]);
    int w = window_of(band, n);
    logic [1:0] open = gate_at(n);
    if (n >= n_adc)
      return;
    if (n <= last_n[band])
      fail($sformatf("band %0d sample %0d taken after sample %0d", band, n, last_n[band]));
    if (open[band] !== 1'b1)
      fail($sformatf("band %0d sent sample %0d with its gate closed", band, n));
    if (sent_count[band] == 0 && word[9] !== 1'b1)
      fail($sformatf("band %0d first output after reset without first flag", band));
    if (w >= 0)
      check_window(band, word, n, w);
    else
      check_exact(band, word, n);
    last_n[band] = n;
    sent_count[band]++;
  endfunction

  function automatic int acceptance_delay(int band);
    int roll;
    if (!stall_mode || edge_now > n_adc)
      return 0;
    accepted[band]++;
    if (accepted[band] % 16 == 5)
      return 400;
    roll = random_below(100);
    if (roll < 30)
      return 0;
    if (roll < 70)
      return 1 + random_below(5);
    if (roll < 90)
      return 20 + random_below(180);
    return 300 + random_below(400);
  endfunction

  // band streams, seen after edge_now
  function automatic void observe_streams();
    for (int b = 0; b < 2; b++) begin
      case (stream_state[b])
        0: if (out_valid[b]) begin
          stream_held[b] = stream_word(b);
          stream_rise[b] = edge_now;
          stream_wait[b] = acceptance_delay(b);
          stream_state[b] = 1;
        end
        1, 2: begin
          if (stream_state[b] == 2 && edge_now > stream_pulse[b]) begin
            if (out_valid[b])
              fail($sformatf("band %0d valid still high the cycle after the pulse", b));
            stream_state[b] = 0;
          end else if (!out_valid[b]) begin
            fail($sformatf("band %0d valid fell before the acceptance pulse", b));
            stream_state[b] = 0;
          end else if (stream_word(b) !== stream_held[b]) begin
            fail($sformatf("band %0d output changed while valid: %016x, then %016x", b,
                           stream_held[b], stream_word(b)));
            stream_held[b] = stream_word(b);
          end
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void drive_streams();
    for (int b = 0; b < 2; b++) begin
      out_ready[b] = 1'b0;
      if (stream_state[b] == 1) begin
        if (stream_wait[b] == 0) begin
          out_ready[b] = 1'b1;
          stream_pulse[b] = edge_now + 1;
          stream_state[b] = 2;
          if (fairness)
            pair_output(b);
          else
            take_output(b);
        end else begin
          stream_wait[b]--;
        end
      end
    end
  endfunction

  function automatic void finish_measure(int data);
    real figure;
    int periods = int'(data[15:0]);
    if (measure_busy > 64'(256 * periods) || measure_busy == 0)
      fail($sformatf("BUSY %0d out of range for %0d periods", measure_busy, periods));
    figure = 64.0 * real'(measure_busy) / real'(256 * periods);
    if (data[31] == 1'b0)
      $display("FIGURE bank_busy_per_64 %0.2f", figure);
    else
      $display("bank busy %0.2f of 64 over %0d periods", figure, periods);
  endfunction

  // channel bus, seen after edge_now
  function automatic void observe_bus();
    int kind;
    if (bus_busy == 0) begin
      if (bus_ack)
        fail("bus_ack without an access");
      return;
    end
    kind = queue_kind[queue_head];
    if (!bus_ack) begin
      if (edge_now - bus_req_edge > BUS_LIMIT)
        fail($sformatf("bus access to %03x not acknowledged in %0d cycles", queue_addr[queue_head],
                       BUS_LIMIT));
      if (edge_now - bus_req_edge > BUS_LIMIT) begin
        bus_busy = 0;
        queue_head++;
      end
      return;
    end
    // the channel registers bus_req at bus_req_edge, so its registered
    // answer can be seen at the next edge at the soonest
    if (edge_now < bus_req_edge + 1)
      fail("bus_ack in the same cycle as bus_req");
    bus_busy = 0;
    case (kind)
      WRITE: if (bus_rdata[0] !== 1'b0)
        fail($sformatf("write to %03x refused", queue_addr[queue_head]));
      WRITE_REFUSED: if (bus_rdata[0] !== 1'b1)
        fail($sformatf("write to %03x in the active set accepted", queue_addr[queue_head]));
      READ: if (bus_rdata !== queue_data[queue_head])
        fail($sformatf("read of %03x gave %08x, expected %08x", queue_addr[queue_head], bus_rdata,
                       queue_data[queue_head]));
      MEASURE_READ: begin
        case (measure_step)
          0: if (bus_rdata[1]) begin
            if (bus_rdata[0])
              fail("measure done and running together");
            measure_step = 1;
          end else begin
            measure_polls++;
            if (measure_polls > 100) begin
              fail("measure never done");
              measure_step = 3;
            end
          end
          1: begin
            measure_busy = longint'(bus_rdata);
            measure_step = 2;
          end
          2: begin
            if (bus_rdata !== 32'(256 * int'(queue_data[queue_head][15:0])))
              fail($sformatf("TOTAL %0d after %0d periods", bus_rdata, queue_data[queue_head][15:0]));
            finish_measure(queue_data[queue_head]);
            measure_step = 3;
            measure_polls = 0;
          end
          default: ;
        endcase
        if (measure_step != 3)
          return;
        measure_step = 0;
      end
      default: fail("bad bus queue entry");
    endcase
    if (kind == WRITE && queue_edge[queue_head] < first_signal && edge_now >= first_signal)
      fail($sformatf("coefficient write to %03x ends at edge %0d, after the signal starts at %0d",
                     queue_addr[queue_head], edge_now, first_signal));
    queue_head++;
  endfunction

  function automatic void scramble_bus();
    bus_noise = bus_noise ^ (bus_noise << 13);
    bus_noise = bus_noise ^ (bus_noise >> 17);
    bus_noise = bus_noise ^ (bus_noise << 5);
    bus_write = bus_noise[31];
    bus_addr = bus_noise[25:16];
    bus_wdata = {bus_noise[15:0], bus_noise[31:16]};
  endfunction

  function automatic void drive_bus(int next);
    logic [11:0] address;
    bus_req = 1'b0;
    scramble_bus();
    while (bus_next < n_bus && int'(bus_mem[bus_next][79:48]) <= next) begin
      case (int'(bus_mem[bus_next][47:44]))
        SHADOW: shadow_write(bus_mem[bus_next][43:32], bus_mem[bus_next][31:0]);
        RESET: begin
          reset_edge = int'(bus_mem[bus_next][79:48]);
          reset_length = int'(bus_mem[bus_next][31:0]);
        end
        default: push(int'(bus_mem[bus_next][47:44]), int'(bus_mem[bus_next][79:48]),
                      bus_mem[bus_next][43:32], bus_mem[bus_next][31:0]);
      endcase
      bus_next++;
    end
    if (bus_busy || queue_head == queue_tail || queue_edge[queue_head] > next)
      return;
    address = queue_addr[queue_head];
    if (queue_kind[queue_head] == MEASURE_READ)
      address = measure_step == 0 ? 12'h202 : measure_step == 1 ? 12'h200 : 12'h201;
    bus_req = 1'b1;
    bus_write = queue_kind[queue_head] == WRITE || queue_kind[queue_head] == WRITE_REFUSED;
    bus_addr = address[9:0];
    bus_wdata = queue_data[queue_head];
    bus_busy = 1;
    bus_req_edge = next;
  endfunction

  // commands reach the channel at the top's edge + 3, and a set command
  // writes the shadow at edge + 1, which the channel sees one edge later
  function automatic void drive_commands(int next);
    cmd_valid = 1'b0;
    while (cmd_shadow < n_cmd && int'(cmd_mem[cmd_shadow][127:96]) + 2 <= next) begin
      if (cmd_mem[cmd_shadow][64]) begin
        for (int b = 0; b < 2; b++)
          if (cmd_mem[cmd_shadow][32 + b]) begin
            if (cmd_mem[cmd_shadow][42:40] == 3'd1)
              cfg_freq[b] = cmd_mem[cmd_shadow][31:0];
            if (cmd_mem[cmd_shadow][42:40] == 3'd2)
              cfg_phase[b] = cmd_mem[cmd_shadow][31:0];
          end
      end
      cmd_shadow++;
    end
    while (cmd_drive < n_cmd && int'(cmd_mem[cmd_drive][127:96]) + 3 <= next) begin
      gate = cmd_mem[cmd_drive][81:80];
      if (cmd_mem[cmd_drive][64]) begin
        cmd_valid = 1'b1;
        cmd_op = cmd_mem[cmd_drive][42:40];
        cmd_band = cmd_mem[cmd_drive][33:32];
        cmd_value = cmd_mem[cmd_drive][31:0];
      end
      cmd_drive++;
    end
  endfunction

  function automatic void drive_inputs(int next);
    if (next >= 0 && next < n_adc) begin
      adc_data = adc_mem[next][13:0];
      adc_ovr = adc_mem[next][14];
    end else begin
      adc_data = '0;
      adc_ovr = 1'b0;
    end
    drive_bus(next);
    drive_commands(next);
    drive_streams();
  endfunction

  // the converter keeps running through a reset, and none of its samples
  // may reach the data path
  task automatic hold_reset(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_sample);
      adc_data = 14'(random_below(16384));
      adc_ovr = 1'(random_below(2));
      if (out_valid[0] || out_valid[1])
        fail("band valid high during reset");
      if (bus_ack)
        fail("bus_ack high during reset");
    end
  endtask

  // both bands run at R = 64 from reset, so each job of one band is queued
  // in the same cycle as the same job of the other
  function automatic void pair_output(int band);
    logic [63:0] word = stream_held[band];
    int time9 = int'(word[8:0]);
    int other = 1 - band;
    int lag;
    int leader;
    if (word[11])
      fail($sformatf("band %0d time %0d flagged lost", band, time9));
    if (fairness_last_time[band] >= 0
        && ((time9 - fairness_last_time[band]) & 511) != FAIRNESS_PERIOD)
      fail($sformatf("band %0d time %0d follows time %0d, an output is missing", band, time9,
                     fairness_last_time[band]));
    fairness_last_time[band] = time9;
    if (fairness_waiting_time[band] >= 0)
      fail($sformatf("band %0d time %0d has no output of band %0d", band,
                     fairness_waiting_time[band], other));
    if (fairness_waiting_time[other] < 0) begin
      fairness_waiting_time[band] = time9;
      fairness_waiting_rise[band] = stream_rise[band];
      return;
    end
    if (fairness_waiting_time[other] != time9)
      fail($sformatf("band %0d time %0d paired with band %0d time %0d", band, time9, other,
                     fairness_waiting_time[other]));
    lag = stream_rise[band] - fairness_waiting_rise[other];
    leader = other;
    fairness_waiting_time[other] = -1;
    if (lag > fairness_max_lag)
      fairness_max_lag = lag;
    if (lag > FAIRNESS_LAG_LIMIT)
      fail($sformatf("band %0d time %0d came %0d cycles after band %0d", band, time9, lag,
                     other));
    if (fairness_pairs > 0 && leader != fairness_leader) begin
      fairness_changes[fairness_stage]++;
      $display("fairness: band %0d first from time %0d, edge %0d, stage %0d", leader, time9,
               edge_now, fairness_stage);
    end
    fairness_leader = leader;
    fairness_pairs++;
  endfunction

  // the spacing is odd, so 256 reads land once in every cycle of the
  // 256-cycle job pattern
  function automatic void drive_fairness_bus(int next);
    bus_req = 1'b0;
    scramble_bus();
    if (bus_busy || fairness_stage == 0 || fairness_accesses == FAIRNESS_ACCESSES
        || next < fairness_next_access)
      return;
    bus_req = 1'b1;
    bus_write = 1'b0;
    bus_addr = {1'b0, 1'(fairness_band), 8'(fairness_accesses)};
    bus_busy = 1;
    bus_req_edge = next;
    fairness_accesses++;
    fairness_next_access = next + FAIRNESS_SPACING;
  endfunction

  function automatic void observe_fairness_bus();
    if (bus_busy == 0) begin
      if (bus_ack)
        fail("bus_ack without an access");
    end else if (bus_ack) begin
      bus_busy = 0;
    end else if (edge_now - bus_req_edge > BUS_LIMIT) begin
      fail($sformatf("coefficient read of band %0d not acknowledged in %0d cycles", fairness_band,
                     BUS_LIMIT));
      bus_busy = 0;
    end
  endfunction

  // Stage 1 holds back the band that goes second, which keeps its place.
  // Stage 2 holds back the band that goes first, which loses its turn once,
  // when a read lands on the cycle in which both bands queue a job.
  function automatic void step_fairness_stage();
    if (fairness_stage == 0 && edge_now + 1 >= FAIRNESS_START) begin
      if (fairness_pairs == 0)
        fail("no paired output before the first stage");
      fairness_stage = 1;
      fairness_band = 1 - fairness_leader;
      fairness_accesses = 0;
      fairness_next_access = edge_now + 1;
    end else if (fairness_stage != 0 && fairness_accesses == FAIRNESS_ACCESSES && !bus_busy
                 && edge_now + 1 >= fairness_next_access + FAIRNESS_QUIET) begin
      if (fairness_stage == 2) begin
        fairness_done = 1'b1;
      end else begin
        fairness_stage = 2;
        fairness_band = fairness_leader;
        fairness_accesses = 0;
        fairness_next_access = edge_now + 1;
      end
    end
  endfunction

  task automatic run_fairness();
    int last_edge;
    for (int b = 0; b < 2; b++) begin
      cfg_freq[b] = 32'h0313f2a5 * (b + 1);
      cfg_phase[b] = '0;
      cfg_rate[b] = 6'd63;
      cfg_set[b] = '0;
      cfg_shift[b] = '0;
      stream_state[b] = 0;
      out_ready[b] = 1'b0;
      fairness_last_time[b] = -1;
      fairness_waiting_time[b] = -1;
    end
    bus_req = 1'b0;
    cmd_valid = 1'b0;
    gate = 2'b11;
    bus_busy = 0;
    fairness_stage = 0;
    fairness_pairs = 0;
    fairness_changes = '{0, 0, 0};
    fairness_max_lag = 0;
    fairness_accesses = 0;
    fairness_done = 1'b0;
    hold_reset(RESET_CYCLES);

    edge_now = -1;
    rst_sample_n = 1'b1;
    last_edge = FAIRNESS_START
                + 2 * (FAIRNESS_ACCESSES * FAIRNESS_SPACING + FAIRNESS_QUIET + BUS_LIMIT);
    while (edge_now < last_edge && !fairness_done) begin
      adc_data = 14'(random_below(16384));
      adc_ovr = 1'b0;
      @(posedge clk_sample);
      edge_now++;
      @(negedge clk_sample);
      observe_fairness_bus();
      observe_streams();
      step_fairness_stage();
      drive_fairness_bus(edge_now + 1);
      drive_streams();
    end

    if (!fairness_done)
      fail($sformatf("fairness stages not done by edge %0d", last_edge));
    if (fairness_changes[0] + fairness_changes[1] != 0)
      fail($sformatf("order of the bands changed %0d times while the second band was held back",
                     fairness_changes[0] + fairness_changes[1]));
    if (fairness_changes[2] != 1)
      fail($sformatf("order of the bands changed %0d times while the first band was held back",
                     fairness_changes[2]));
    $display("fairness: %0d pairs, longest lag %0d cycles, order changes %0d %0d %0d",
             fairness_pairs, fairness_max_lag, fairness_changes[0], fairness_changes[1],
             fairness_changes[2]);
  endtask

  task automatic run_phase(string name, input bit in_reset, output bit reset_taken);
    load_phase(name);
    bus_req = 1'b0;
    cmd_valid = 1'b0;
    gate = '0;
    if (!in_reset)
      hold_reset(RESET_CYCLES);

    // the next rising edge is edge r, the first out of reset
    edge_now = -1;
    rst_sample_n = 1'b1;
    drive_inputs(0);
    clock_stopped = 1'b0;
    reset_taken = 1'b0;
    while (edge_now < n_adc + DRAIN_CYCLES) begin
      @(posedge clk_sample);
      edge_now++;
      @(negedge clk_sample);
      observe_bus();
      observe_streams();
      if (reset_edge >= 0 && edge_now + 1 >= reset_edge) begin
        // clk_sample is held low through the reset, as a closed clock gate
        // would hold it, so a register without its reset keeps its value
        clock_stopped = 1'b1;
        #(period_ns / 4.0);
        rst_sample_n = 1'b0;
        bus_req = 1'b0;
        cmd_valid = 1'b0;
        out_ready = '{1'b0, 1'b0};
        $display("%s: reset at edge %0d after %0d and %0d outputs", name, edge_now + 1,
                 sent_count[0], sent_count[1]);
        #1;
        if (out_valid[0] || out_valid[1] || bus_ack)
          fail("outputs not cleared by the reset");
        #(period_ns * real'(reset_length));
        reset_taken = 1'b1;
        return;
      end
      drive_inputs(edge_now + 1);
    end

    for (int b = 0; b < 2; b++)
      if (expect_next[b] != expect_count[b])
        fail($sformatf("band %0d gave %0d of %0d expected outputs", b, expect_next[b],
                       expect_count[b]));
    for (int w = 0; w < win_count; w++)
      if (win_checked[w] < 3)
        fail($sformatf("window %0d of band %0d checked only %0d settled outputs", w, win_band[w],
                       win_checked[w]));
    if (queue_head != queue_tail || bus_next != n_bus)
      fail("bus accesses left over at the end");
    $display("%s: %0d and %0d outputs, %0d and %0d dropped behind held ones", name,
             sent_count[0], sent_count[1], skipped_total[0], skipped_total[1]);
  endtask

  initial begin
    bit reset_taken;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", lfsr) && lfsr == 0)
      lfsr = 32'h1;
    stall_mode = test == "stall";
    skip_allowed = stall_mode;
    skipped_total = '{0, 0};
    out_ready = '{1'b0, 1'b0};

    // a falling reset edge clears registers behind closed clock gates too
    #1;
    rst_sample_n = 1'b0;

    fairness = test == "fairness";
    if (fairness) begin
      run_fairness();
    end else if (test == "reset") begin
      run_phase("reset1", 1'b0, reset_taken);
      if (!reset_taken)
        fail("reset1 ended without its reset");
      run_phase("reset2", 1'b1, reset_taken);
    end else begin
      run_phase(test, 1'b0, reset_taken);
    end

    if (stall_mode && (skipped_total[0] == 0 || skipped_total[1] == 0))
      fail("no output was dropped behind a held one");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 100000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
