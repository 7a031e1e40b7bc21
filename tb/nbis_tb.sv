module nbis_tb;

  import nbis_pkg::*;

  localparam int MAX_EDGES = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;
  localparam int MAX_BURSTS = 4096;
  localparam int LEAD = 200;
  localparam int NO_VALUE = 32'h7FFF_FFFF;

  // register map as the interface chapter gives it
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_THRESHOLD = 8'h03;
  localparam logic [7:0] A_GUARD = 8'h04;
  localparam logic [7:0] A_OUTPUT_DELAY = 8'h05;
  localparam logic [7:0] A_SAMPLE_COUNT = 8'h06;
  localparam logic [7:0] A_REFINE_CYCLES = 8'h07;
  localparam logic [7:0] A_REFINE_CYCLES_MAX = 8'h08;
  localparam logic [7:0] A_DET_CONTROL = 8'h40;
  localparam logic [7:0] A_FRAME_STRIDE = 8'h41;
  localparam logic [7:0] A_BAND_START = 8'h42;
  localparam logic [7:0] A_BAND_END = 8'h43;
  localparam logic [7:0] A_AVERAGE_SHIFT = 8'h44;
  localparam logic [7:0] A_FFT_CYCLES = 8'h45;
  localparam logic [7:0] A_FFT_CYCLES_MAX = 8'h46;
  localparam logic [7:0] A_JAMMER_COUNT = 8'h47;
  localparam logic [7:0] A_JAMMER = 8'h48;
  localparam logic [7:0] A_TABLE_INDEX = 8'h50;
  localparam logic [7:0] A_WINDOW_DATA = 8'h51;
  localparam logic [7:0] A_SPECTRUM_DATA = 8'h52;
  localparam logic [7:0] A_FRAME_EXPONENT = 8'h53;
  localparam logic [7:0] A_EXC_CONTROL = 8'h80;
  localparam logic [7:0] A_CANCELLER_MASK = 8'h81;
  localparam logic [7:0] A_MU_SHIFT = 8'h82;
  localparam logic [7:0] A_FREQ_SHIFT = 8'h83;
  localparam logic [7:0] A_SYMBOL_PERIOD = 8'h84;
  localparam logic [7:0] A_WINDOW_START = 8'h85;
  localparam logic [7:0] A_REFINE_RADIUS = 8'h86;
  localparam logic [7:0] A_DECISION_DELAY = 8'h87;
  localparam logic [7:0] A_REFINE_SHIFT = 8'h88;
  localparam logic [7:0] A_KERNEL_INDEX = 8'h8B;
  localparam logic [7:0] A_KERNEL_DATA = 8'h8C;
  localparam logic [7:0] A_CANCELLER = 8'h90;

  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_BURST_LONG = 2;
  localparam int STATUS_QUEUE_FULL = 4;
  localparam int STATUS_FIFO_OVERFLOW = 8;

  localparam int DELAY_LOW = 384;
  localparam int DELAY_HIGH = 2045;

  localparam int EXC_ENABLE = 1;
  localparam int EXC_ADAPT = 2;
  localparam int EXC_REFINE = 4;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int RESET_CORE = 1;
  localparam int RESET_ADC = 2;
  localparam int RESET_REG = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int ADC_RESET_CYCLES = 5;
  localparam int REG_RESET_CYCLES = 3;

  // ports
  logic core_clk;
  logic adc_clk;
  logic reg_clk;
  logic scan_clk;
  logic core_rst_n;
  logic adc_rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [11:0] adc_data;
  logic [15:0] out_data;
  logic out_valid;
  logic out_ready;
  logic [55:0] dec_data;
  logic dec_valid;
  logic dec_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  nbis dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .reg_clk    (reg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .adc_rst_n  (adc_rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   (adc_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // run selection
  string test_name;
  real core_period;
  real adc_period;
  real reg_period;
  int seed;
  int errors = 0;
  int error_prints = 0;
  int error_limit;
  real watchdog_ns;

  task automatic fail(input string message);
    errors++;
    if (error_prints < error_limit) begin
      error_prints++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // pseudo-random numbers, own generator so every run repeats
  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random_word() >> 8) / 16777216.0;
  endfunction

  // clocks
  // between two tests of a list the clocks stop low and start again with their offsets from time 0,
  // which gives every test of the list the clock phases of a run of its own
  bit clocks_on = 1'b1;
  int clocks_parked = 0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.37);
      while (clocks_on || core_clk) #(core_period / 2.0) core_clk = ~core_clk;
      clocks_parked++;
      wait (clocks_on);
      clocks_parked--;
    end
  end

  initial begin
    adc_clk = 1'b0;
    forever begin
      #(2.11);
      while (clocks_on || adc_clk) #(adc_period / 2.0) adc_clk = ~adc_clk;
      clocks_parked++;
      wait (clocks_on);
      clocks_parked--;
    end
  end

  bit reg_clock_on = 1'b1;

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(5.93);
      while (clocks_on || reg_clk) #(reg_period / 2.0) reg_clk = reg_clock_on ? ~reg_clk : 1'b0;
      clocks_parked++;
      wait (clocks_on);
      clocks_parked--;
    end
  end

  // cycle counters
  longint core_cycles = 0;
  longint reg_cycles = 0;

  always @(posedge core_clk) core_cycles++;
  always @(posedge reg_clk) reg_cycles++;

  task automatic wait_core(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  // unsigned 16-bit floating code
  function automatic real code_value(input logic [15:0] code);
    int exponent;
    int mantissa;
    exponent = int'(code[15:10]);
    mantissa = int'(code[9:0]);
    if (exponent == 0) return real'(mantissa);
    return real'(1024 + mantissa) * (2.0 ** (exponent - 1));
  endfunction

  function automatic logic [15:0] value_code(input real value);
    int exponent;
    real scaled;
    if (value < 1024.0) return (value < 0.0) ? 16'd0 : 16'(int'($floor(value)));
    exponent = 1;
    scaled = value;
    while (scaled >= 2048.0) begin
      scaled = scaled / 2.0;
      exponent++;
    end
    if (exponent > 63) return 16'hFFFF;
    return {6'(exponent), 10'(int'($floor(scaled)) - 1024)};
  endfunction

  // register port host

  int ticket_next = 0;
  int ticket_serving = 0;
  logic [31:0] rdata_held = 32'h0;
  bit rdata_known = 1'b0;
  int reg_resets_seen = 0;
  real last_ack_time;
  int table_wait_cycles;

  // bench copies of the settings that the model needs
  int set_threshold;
  int set_guard;
  int set_predict;
  int set_delay;
  int set_delay_min;
  int set_delay_since;
  int set_stride;
  int set_band_start;
  int set_band_end;
  int set_average_shift;
  int set_symbol_period;
  int set_window_start;
  int set_radius;
  int set_refine_shift;
  int set_exc;
  int set_mask;
  int set_table_index;
  int set_kernel_index;
  int expected_status = 0;

  task automatic settings_defaults();
    set_threshold = 12'hFFF;
    set_guard = 4;
    set_predict = 1;
    set_delay = 1024;
    if (set_delay_min > 1024) set_delay_min = 1024;
    set_delay_since = edge_count;
    set_stride = 3072;
    set_band_start = 12;
    set_band_end = 205;
    set_average_shift = 2;
    set_symbol_period = 3072;
    set_window_start = 0;
    set_radius = 2;
    set_refine_shift = 8;
    set_exc = 0;
    set_mask = (1 << NUM_CANCELLERS) - 1;
    set_table_index = 0;
    set_kernel_index = 0;
  endtask

  function automatic bit table_address(input logic [7:0] addr);
    return addr == A_SPECTRUM_DATA || addr == A_KERNEL_DATA;
  endfunction

  int edge_count = 0;

  task automatic note_write(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      A_CONTROL: set_predict = int'(data[0]);
      A_THRESHOLD: set_threshold = int'(data[11:0]);
      A_GUARD: set_guard = int'(data[7:0]);
      A_OUTPUT_DELAY: begin
        int d;
        d = int'(data[10:0]);
        if (d < DELAY_LOW) d = DELAY_LOW;
        if (d > DELAY_HIGH) d = DELAY_HIGH;
        if (d < set_delay_min) set_delay_min = d;
        set_delay = d;
        set_delay_since = edge_count;
      end
      A_STATUS: expected_status &= ~int'(data[3:0]);
      A_FRAME_STRIDE: set_stride = (int'(data[11:0]) < 2048) ? 2048 : int'(data[11:0]);
      A_BAND_START: set_band_start = int'(data[7:0]);
      A_BAND_END: set_band_end = int'(data[7:0]);
      A_AVERAGE_SHIFT: set_average_shift = int'(data[2:0]);
      A_SYMBOL_PERIOD: set_symbol_period = int'(data[11:0]);
      A_WINDOW_START: set_window_start = int'(data[11:0]);
      A_REFINE_RADIUS: set_radius = (int'(data[2:0]) > 4) ? 4 : int'(data[2:0]);
      A_REFINE_SHIFT: set_refine_shift = int'(data[4:0]);
      A_EXC_CONTROL: set_exc = int'(data[2:0]);
      A_CANCELLER_MASK: set_mask = int'(data) & ((1 << NUM_CANCELLERS) - 1);
      A_TABLE_INDEX: set_table_index = int'(data[7:0]);
      A_KERNEL_INDEX: set_kernel_index = int'(data[8:0]);
      default: ;
    endcase
    if (addr == A_WINDOW_DATA || addr == A_SPECTRUM_DATA) set_table_index = (set_table_index + 1) % 256;
    if (addr == A_KERNEL_DATA) set_kernel_index = (set_kernel_index + 1) % 512;
  endtask

  // one four-phase access; latency is in reg_clk cycles from the request to the acknowledge
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int latency);
    int my_ticket;
    int waited;
    int resets_before;
    my_ticket = ticket_next;
    ticket_next++;
    while (ticket_serving != my_ticket) @(posedge reg_clk);
    @(posedge reg_clk);
    #1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    resets_before = reg_resets_seen;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no acknowledge for %s of 0x%02h", we ? "write" : "read", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    latency = waited;
    last_ack_time = $realtime;
    if (!table_address(addr) && reg_resets_seen == resets_before && waited > 16)
      fail($sformatf("acknowledge of 0x%02h after %0d reg_clk cycles", addr, waited));
    if (we) note_write(addr, wdata);
    else if (addr == A_WINDOW_DATA || addr == A_SPECTRUM_DATA) set_table_index = (set_table_index + 1) % 256;
    else if (addr == A_KERNEL_DATA) set_kernel_index = (set_kernel_index + 1) % 512;
    #1;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("acknowledge of 0x%02h stays high", addr));
        break;
      end
    end while (reg_ack !== 1'b0);
    ticket_serving++;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    reg_access(1'b1, addr, data, unused, latency);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    int latency;
    reg_access(1'b0, addr, 32'h0, data, latency);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic reg_expect_masked(input logic [7:0] addr, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, expected, mask));
  endtask

  // register port rules, checked at every reg_clk edge
  logic reg_ack_prev = 1'b0;
  logic reg_req_prev = 1'b0;
  logic reg_we_prev = 1'b0;
  int reg_release_edges = 0;

  // from a random start the reg reset synchronizer can already be low when the pin falls, so the port's
  // flops see no reset edge and clear only at the first reg_clk edge in reset; nothing is judged before it
  bit reg_reset_acted = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_release_edges = 0;
    else if (reg_release_edges < 100) reg_release_edges++;
    if (reg_reset_acted) begin
      if (reg_ack === 1'b1 && !reg_rst_n)
        fail("reg_ack high while the reg domain is in reset");
      if (reg_ack === 1'b1 && reg_ack_prev !== 1'b1 && reg_req_prev !== 1'b1 && reg_req !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack !== 1'b1 && reg_ack_prev === 1'b1 && reg_req_prev === 1'b1 && reg_rst_n && core_rst_n)
        fail("reg_ack fell while reg_req was still high");
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
    end
    if (!reg_rst_n) begin
      rdata_held = 32'h0;
      rdata_known = 1'b1;
    end else if (reg_ack === 1'b1 && reg_ack_prev !== 1'b1 && reg_we === 1'b0) begin
      rdata_held = reg_rdata;
      rdata_known = 1'b1;
    end else if (rdata_known && reg_release_edges > 0 && reg_rdata !== rdata_held) begin
      fail($sformatf("reg_rdata changed to 0x%08h without a read acknowledge (held 0x%08h)",
                     reg_rdata, rdata_held));
      rdata_held = reg_rdata;
    end
    reg_ack_prev = reg_ack;
    reg_req_prev = reg_req;
    reg_we_prev = reg_we;
    if (!reg_rst_n) reg_reset_acted = 1'b1;
  end

  always @(negedge reg_rst_n) reg_resets_seen++;
  always @(negedge core_rst_n) reg_resets_seen++;

  // a reg reset clears the acknowledge at once, once an earlier reset has acted
  always @(negedge reg_rst_n) begin
    if (reg_reset_acted) begin
      #1;
      if (reg_ack === 1'b1) fail("reg_ack still high 1 ns into a reg reset");
      if (reg_rdata !== 32'h0) fail("reg_rdata not 0 1 ns into a reg reset");
    end
  end

  // a core reset reaches the reg side through a synchronizer: reg_ack may still rise for an access that
  // the core had completed, and is low from the fourth reg_clk edge after the fall until the release
  int core_reset_reg_edges = 0;
  int acks_in_core_reset = 0;
  logic reg_ack_settled = 1'b0;

  real core_release_time = 0.0;
  real core_assert_time = -1.0;

  always @(negedge core_rst_n) core_reset_reg_edges = 0;

  always @(posedge reg_clk) begin
    #1;
    if (!core_rst_n) begin
      core_reset_reg_edges++;
      if (reg_ack === 1'b1 && reg_ack_settled !== 1'b1) acks_in_core_reset++;
      if (reg_ack !== 1'b0 && core_reset_reg_edges >= 4)
        fail($sformatf("reg_ack not low at reg_clk edge %0d after core_rst_n fell", core_reset_reg_edges));
    end
    reg_ack_settled = reg_ack;
  end

  // adc stimulus and the bench's model of the input side

  shortint x_hist [MAX_EDGES];
  byte captured [MAX_EDGES];
  byte flag_hist [MAX_EDGES];
  byte exact_hist [MAX_EDGES];
  int burst_of [MAX_EDGES];
  real t_capture [MAX_EDGES];
  int file_expected [MAX_EDGES];

  // scene
  int scene = SCENE_ZERO;
  localparam int SCENE_ZERO = 0;
  localparam int SCENE_MIX = 1;
  localparam int SCENE_RAMP = 2;
  localparam int SCENE_SMALL_RAMP = 3;
  localparam int SCENE_FILE = 4;
  localparam int SCENE_STEPS = 5;
  int quiet_at [int];

  int lead_until = 1 << 30;
  int carriers = 0;
  real carrier_amplitude [100];
  real carrier_cycles [100];
  real carrier_phase [100];
  real noise_amplitude = 0.0;
  int impulse_at [int];
  bit exact_mode = 1'b1;

  // carrier frequency given as a tone position of the modem FFT
  task automatic set_carrier(input int index, input real amplitude, input real tone, input real phase);
    carrier_amplitude[index] = amplitude;
    carrier_cycles[index] = tone / 3072.0;
    carrier_phase[index] = phase;
    if (index >= carriers) carriers = index + 1;
  endtask

  // retune keeping the phase continuous at the next edge
  task automatic retune_carrier(input int index, input real tone, input real gain, input real phase_step);
    real now_phase;
    now_phase = 2.0 * 3.14159265358979 * carrier_cycles[index] * real'(edge_count + 1) + carrier_phase[index];
    carrier_cycles[index] = tone / 3072.0;
    carrier_phase[index] = now_phase - 2.0 * 3.14159265358979 * carrier_cycles[index] * real'(edge_count + 1)
                           + phase_step;
    carrier_amplitude[index] = carrier_amplitude[index] * gain;
  endtask

  // ofdm data on the in-band tones, symbol-aligned to the core sample index
  bit ofdm_on = 1'b0;
  real ofdm_amplitude = 0.0;
  int ofdm_first_symbol = 0;
  int ofdm_cached_symbol = -1;
  real ofdm_wave [3072];
  real cos_table [3072];
  bit tone_masked [1536];

  function automatic bit tone_in_band(input int t);
    return t >= 74 && t <= 1228;
  endfunction

  function automatic void ofdm_build(input int symbol);
    for (int n = 0; n < 3072; n++) ofdm_wave[n] = 0.0;
    for (int t = 74; t <= 1228; t++) begin
      int idx;
      real di;
      real dq;
      if (tone_masked[t]) continue;
      di = (random_word() & 1) ? 1.0 : -1.0;
      dq = (random_word() & 1) ? 1.0 : -1.0;
      idx = 0;
      for (int n = 0; n < 3072; n++) begin
        ofdm_wave[n] += ofdm_amplitude * (di * cos_table[idx] - dq * cos_table[(idx + 768) % 3072]);
        idx += t;
        if (idx >= 3072) idx -= 3072;
      end
    end
    ofdm_cached_symbol = symbol;
  endfunction

  // bursts file
  int file_words [$];
  int raw_words [32768];
  int file_position = 0;
  int file_segment = 0;
  bit file_header_pending = 1'b0;
  int file_header;
  bit file_end_pending = 1'b0;
  int file_end_word;
  bit file_done = 1'b0;

  int k0 = 0;
  bit k0_known = 1'b0;

  function automatic int generate_sample(input int e);
    real v;
    int sample;
    if (impulse_at.exists(e)) return impulse_at[e];
    if (e < lead_until) return 0;
    case (scene)
      SCENE_ZERO: return 0;
      SCENE_RAMP: begin
        sample = ((e * 1237) % 4096) - 2048;
        return sample;
      end
      SCENE_SMALL_RAMP: begin
        sample = ((e * 37) % 401) - 200;
        return sample;
      end
      SCENE_STEPS: begin
        if (quiet_at.exists(e)) return quiet_at[e];
        return (random_word() & 1) ? 1800 : -1800;
      end
      default: ;
    endcase
    v = 0.0;
    for (int c = 0; c < carriers; c++)
      v += carrier_amplitude[c] * $cos(2.0 * 3.14159265358979 * carrier_cycles[c] * real'(e) + carrier_phase[c]);
    if (noise_amplitude > 0.0) v += noise_amplitude * (2.0 * random_unit() - 1.0);
    if (ofdm_on && k0_known && e >= k0) begin
      int index;
      int symbol;
      index = e - k0;
      symbol = index / 3072;
      if (symbol >= ofdm_first_symbol) begin
        if (symbol != ofdm_cached_symbol) ofdm_build(symbol);
        v += ofdm_wave[index % 3072];
      end
    end
    sample = int'($floor(v + 0.5));
    if (sample > 2047) sample = 2047;
    if (sample < -2048) sample = -2048;
    if (e == lead_until && sample == 0) sample = 1;
    return sample;
  endfunction

  // detector and burst model, one step per captured sample
  int det_mean = 0;
  int det_count = 0;
  int last_good_residual = 0;
  bit in_burst = 1'b0;
  int burst_count = 0;
  int burst_start [MAX_BURSTS];
  int burst_length [MAX_BURSTS];
  int burst_a [MAX_BURSTS];
  int burst_b [MAX_BURSTS];
  bit burst_closed [MAX_BURSTS];
  bit burst_zero [MAX_BURSTS];
  bit burst_predict [MAX_BURSTS];
  bit burst_exact [MAX_BURSTS];
  int flagged_total = 0;

  task automatic detector_reset();
    det_mean = 0;
    det_count = 0;
    if (in_burst) begin
      burst_closed[burst_count - 1] = 1'b1;
      burst_b[burst_count - 1] = 0;
      burst_exact[burst_count - 1] = 1'b0;
    end
    in_burst = 1'b0;
  endtask

  task automatic detector_step(input int e);
    int x;
    int d;
    bit raw;
    bit flag;
    x = int'(x_hist[e]);
    d = x - (det_mean >>> 6);
    raw = ((d < 0) ? -d : d) > set_threshold;
    if (!raw) det_mean = det_mean + (((x <<< 6) - det_mean) >>> 6);
    if (raw) begin
      det_count = set_guard;
      flag = 1'b1;
    end else if (det_count > 0) begin
      det_count--;
      flag = 1'b1;
    end else begin
      flag = 1'b0;
    end
    flag_hist[e] = flag;
    burst_of[e] = -1;
    if (flag) begin
      flagged_total++;
      if (!in_burst) begin
        int waiting;
        int b;
        b = burst_count;
        if (b >= MAX_BURSTS) b = MAX_BURSTS - 1;
        else burst_count++;
        waiting = 0;
        for (int j = burst_count - 2; j >= 0 && j >= burst_count - 12; j--)
          if (burst_closed[j] && burst_start[j] + burst_length[j] - 1 + set_delay >= e) waiting++;
        burst_start[b] = e;
        burst_length[b] = 0;
        burst_a[b] = last_good_residual;
        burst_closed[b] = 1'b0;
        burst_predict[b] = set_predict[0];
        burst_exact[b] = exact_mode;
        burst_zero[b] = 1'b0;
        if (set_predict[0] && waiting >= 4) begin
          burst_zero[b] = 1'b1;
          expected_status |= STATUS_QUEUE_FULL;
        end
        in_burst = 1'b1;
      end
      burst_length[burst_count - 1]++;
      burst_of[e] = burst_count - 1;
      if (burst_length[burst_count - 1] == 256 && burst_predict[burst_count - 1]) begin
        burst_zero[burst_count - 1] = 1'b1;
        expected_status |= STATUS_BURST_LONG;
      end
    end else begin
      if (in_burst) begin
        burst_b[burst_count - 1] = 16 * x;
        burst_closed[burst_count - 1] = 1'b1;
        in_burst = 1'b0;
      end
      last_good_residual = 16 * x;
    end
  endtask

  // expected output of the sample captured at edge e, NO_VALUE where the spec leaves it open
  function automatic int expected_output(input int e);
    int b;
    int k;
    longint step;
    longint y;
    if (!exact_hist[e]) return NO_VALUE;
    if (!flag_hist[e]) return 16 * int'(x_hist[e]);
    b = burst_of[e];
    if (b < 0 || !burst_exact[b]) return NO_VALUE;
    if (!burst_predict[b]) return 16 * int'(x_hist[e]);
    if (burst_zero[b]) return 0;
    if (!burst_closed[b]) return NO_VALUE;
    k = e - burst_start[b] + 1;
    step = (longint'(burst_b[b] - burst_a[b]) * 256) / longint'(burst_length[b] + 1);
    y = (longint'(burst_a[b]) * 256 + longint'(k) * step) >>> 8;
    return int'(y);
  endfunction

  int adc_release_edge = 0;
  int adc_assert_edge = 0;

  always @(posedge adc_clk) begin
    int e;
    e = edge_count;
    if (e < MAX_EDGES) begin
      captured[e] = adc_rst_n;
      t_capture[e] = $realtime;
      exact_hist[e] = exact_mode;
      if (adc_rst_n) detector_step(e);
      else flag_hist[e] = 1'b0;
    end
    edge_count++;
    #3.0;
    if (edge_count < MAX_EDGES) begin
      int v;
      file_expected[edge_count] = NO_VALUE;
      if (scene == SCENE_FILE && !file_done && edge_count >= lead_until) begin
        int word;
        word = file_words[file_position];
        file_position++;
        if (word[31:28] == 4'hF) begin
          file_header = word;
          file_header_pending = 1'b1;
          v = 0;
        end else if (word[31:28] == 4'hE) begin
          file_end_word = word;
          file_end_pending = 1'b1;
          v = 0;
          if (file_position >= file_words.size()) file_done = 1'b1;
        end else begin
          v = int'(signed'(word[11:0]));
          file_expected[edge_count] = int'(signed'(word[27:12]));
        end
        if (impulse_at.exists(edge_count)) v = impulse_at[edge_count];
      end else begin
        v = generate_sample(edge_count);
      end
      x_hist[edge_count] = shortint'(v);
      adc_data = 12'(v);
    end
  end

  always @(negedge adc_rst_n) begin
    adc_assert_edge = edge_count;
    detector_reset();
  end

  always @(posedge adc_rst_n) adc_release_edge = edge_count;

  // output stream

  shortint out_value [MAX_OUTPUTS];
  int out_edge [MAX_OUTPUTS];
  real t_out [MAX_OUTPUTS];
  int out_count = 0;
  int index_base = 0;
  int next_edge = 0;
  bit aligned = 1'b0;
  bit gap_open = 1'b0;
  int gap_low;
  int gap_high;
  int gap_kind;
  int gap_first_skipped;
  int gap_last_skipped;
  int gaps_seen = 0;
  int exact_checked = 0;
  int file_checked = 0;
  bit latency_check = 1'b0;
  int core_release_edges = 0;
  logic out_valid_prev = 1'b0;
  logic out_ready_prev = 1'b0;
  logic [15:0] out_data_prev = 16'h0;
  longint transfers = 0;
  int dropped_last_gap = 0;

  localparam int GAP_START = 0;
  localparam int GAP_ADC = 1;
  localparam int GAP_CORE = 2;
  localparam int GAP_OVERRUN = 3;

  task automatic open_gap(input int kind, input int low, input int high);
    gap_open = 1'b1;
    gap_kind = kind;
    gap_low = low;
    gap_high = high;
    gap_first_skipped = -1;
    gap_last_skipped = -1;
  endtask

  function automatic int find_edge(input int from, input int to, input int value);
    for (int e = from; e <= to && e < edge_count; e++)
      if (captured[e] && exact_hist[e] && expected_output(e) == value) return e;
    return -1;
  endfunction

  function automatic int nearest_burst(input int e);
    int best;
    best = -1;
    for (int b = 0; b < burst_count; b++)
      if (best < 0 || (burst_start[b] - e) * (burst_start[b] - e) < (best - e) * (best - e)) best = burst_start[b];
    return best;
  endfunction

  bit late_before = 1'b0;
  bit late_now = 1'b0;

  task automatic take_output(input int value);
    int e;
    int expected;
    int i;
    i = out_count;
    if (i < MAX_OUTPUTS) begin
      out_value[i] = shortint'(value);
      t_out[i] = $realtime;
      out_edge[i] = -1;
    end
    out_count++;
    transfers++;
    if (!aligned) return;
    e = next_edge;
    while (e < edge_count && !captured[e]) e++;
    expected = expected_output(e);
    if (gap_open && (expected == NO_VALUE || expected != value)) begin
      int found;
      found = find_edge(e + 1, gap_high, value);
      if (found < 0) begin
        fail($sformatf("output %0d is %0d and matches no sample up to edge %0d (gap kind %0d)",
                       i, value, gap_high, gap_kind));
        aligned = 1'b0;
        return;
      end
      if (gap_kind == GAP_START) begin
        k0 = found - (i - index_base);
        k0_known = 1'b1;
      end else begin
        if (found - 1 >= e && (e < gap_low || found - 1 > gap_high))
          fail($sformatf("samples %0d to %0d lost outside the allowed window %0d to %0d",
                         e, found - 1, gap_low, gap_high));
        if (gap_kind == GAP_ADC && (found < adc_release_edge + 4 || found > adc_release_edge + 7))
          fail($sformatf("the first sample written after an adc reset was captured at edge %0d after the release, not 5 to 8",
                         found - adc_release_edge + 1));
        if (gap_kind == GAP_CORE) begin
          index_base = i;
          k0 = found;
          k0_known = 1'b1;
        end
      end
      dropped_last_gap = found - e;
      gap_first_skipped = e;
      gap_last_skipped = found - 1;
      gaps_seen++;
      gap_open = 1'b0;
      e = found;
      expected = value;
    end
    if (!gap_open && expected != NO_VALUE && 16'(expected) !== 16'(value)) begin
      int found;
      found = find_edge(e + 1, e + 4000, value);
      if (found > e) begin
        fail($sformatf("output %0d: samples of edges %0d to %0d lost (%0d)", i, e, found - 1, found - e));
        e = found;
        expected = value;
      end
    end
    if (i < MAX_OUTPUTS) out_edge[i] = e;
    if (expected != NO_VALUE) begin
      exact_checked++;
      if (16'(expected) !== 16'(value))
        fail($sformatf("output %0d (edge %0d, x %0d, flag %0d) is %0d, expected %0d",
                       i, e, x_hist[e], flag_hist[e], value, expected));
    end
    if (file_expected[e] != NO_VALUE) begin
      file_checked++;
      if (16'(file_expected[e]) !== 16'(value))
        fail($sformatf("output %0d (edge %0d) is %0d, the generated vector says %0d",
                       i, e, value, file_expected[e]));
    end
    // a sample leaves only after OUTPUT_DELAY later samples were captured
    if (e + set_delay_min < edge_count && t_capture[e + set_delay_min] >= $realtime)
      fail($sformatf("sample of edge %0d left before edge %0d was captured", e, e + set_delay_min));
    if (e + set_delay_min >= edge_count)
      fail($sformatf("sample of edge %0d left before %0d later samples existed", e, set_delay_min));
    late_now = latency_check && edge_count - set_delay_since > 4096 && e + set_delay < edge_count
               && $realtime - t_capture[e + set_delay] > 64.0 * core_period;
    if (late_now && !late_before)
      fail($sformatf("sample of edge %0d left %0.1f ns after it became eligible (nearest burst starts at edge %0d)",
                     e, $realtime - t_capture[e + set_delay], nearest_burst(e)));
    late_before = late_now;
    next_edge = e + 1;
  endtask

  // set from the entry into test mode until the resets after it
  bit test_session = 1'b0;

  // a flop whose reset was already low at time 0 sees no reset edge in simulation and is cleared only at the first clock edge,
  // so the power-up reset is judged from the second edge on. A core reset asserted at the instant of an edge clears the
  // outputs only after that edge has sampled them, so that edge is not judged either
  int core_edges_seen = 0;

  always @(posedge core_clk) begin
    if (core_edges_seen < 2)
      core_edges_seen++;
    if (!core_rst_n) core_release_edges = 0;
    else if (core_release_edges < 100) core_release_edges++;
    if (core_edges_seen >= 2 && (!core_rst_n || core_release_edges < 2) && core_assert_time != $realtime) begin
      if (out_valid === 1'b1) fail("out_valid high while the core domain is in reset");
      if (dec_ready === 1'b1) fail("dec_ready high while the core domain is in reset");
    end
    if (core_rst_n && core_release_edges >= 3 && !test_session) begin
      if ($isunknown(out_valid)) fail("out_valid unknown");
      if ($isunknown(dec_ready)) fail("dec_ready unknown");
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data unknown while out_valid is high");
      if (out_valid_prev === 1'b1 && out_ready_prev !== 1'b1 && core_release_edges > 3) begin
        if (out_valid !== 1'b1) fail("out_valid fell before the transfer");
        else if (out_data !== out_data_prev) fail("out_data changed before the transfer");
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) take_output(int'(signed'(out_data)));
    end
    out_valid_prev = out_valid;
    out_ready_prev = out_ready;
    out_data_prev = out_data;
  end

  always @(negedge core_rst_n) begin
    out_valid_prev = 1'b0;
  end

  // decision stream

  logic [55:0] decision_queue [$];
  real decision_time [$];
  longint decisions_accepted = 0;
  real last_accept_time;
  int last_accept_tone;
  bit last_accept_last;
  event decision_last_taken;
  real last_flag_time = 0.0;

  function automatic logic [55:0] decision_word(input bit last, input int tone, input int soft_i,
                                                input int soft_q, input int hard_i, input int hard_q);
    return {last, 11'(tone), 16'(soft_i), 16'(soft_q), 6'(hard_i), 6'(hard_q)};
  endfunction

  always @(posedge core_clk) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1 && core_rst_n && core_release_edges >= 2) begin
      decisions_accepted++;
      last_accept_time = $realtime;
      last_accept_tone = int'(dec_data[54:44]);
      last_accept_last = dec_data[55];
      if (decision_queue.size() > 0) void'(decision_queue.pop_front());
      if (dec_data[55]) begin
        last_flag_time = $realtime;
        ->decision_last_taken;
      end
    end
    #1;
    if (decision_queue.size() > 0) begin
      dec_valid = 1'b1;
      dec_data = decision_queue[0];
    end else begin
      dec_valid = 1'b0;
    end
  end

  // dec_ready is low in the LAST_PAUSE cycles after every transfer of a decision with last set. In every other
  // cycle it is high once it has risen after a reset, unless the decisions are near more than two carriers (only
  // the latency and back-to-back runs place them so, with near_many_carriers set)
  localparam int LAST_PAUSE = (NUM_CANCELLERS + 1) / 2;
  bit near_many_carriers = 1'b0;
  bit dec_ready_up = 1'b0;
  int pause_left = 0;
  longint pause_start = 0;
  bit high_failed = 1'b0;
  bit low_failed = 1'b0;
  bit last_seen = 1'b0;
  int pauses_seen = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || test_session) begin
      dec_ready_up = 1'b0;
      pause_left = 0;
      high_failed = 1'b0;
      low_failed = 1'b0;
      last_seen = 1'b0;
    end else begin
      // one error for each run of wrong cycles
      if (pause_left > 0) begin
        if (dec_ready === 1'b1 && !high_failed)
          fail($sformatf("dec_ready high %0d cycles after a decision with last set, expected low for %0d cycles",
                         core_cycles - pause_start, LAST_PAUSE));
        high_failed = dec_ready === 1'b1;
        low_failed = 1'b0;
        pause_left--;
      end else if (dec_ready_up && dec_ready !== 1'b1 && !near_many_carriers) begin
        if (!low_failed && !last_seen)
          fail("dec_ready low near at most two carriers, no decision with last set since it rose");
        else if (!low_failed)
          fail($sformatf("dec_ready low %0d cycles after a decision with last set, near at most two carriers",
                         core_cycles - pause_start));
        high_failed = 1'b0;
        low_failed = 1'b1;
      end else begin
        high_failed = 1'b0;
        low_failed = 1'b0;
      end

      if (dec_ready === 1'b1) begin
        dec_ready_up = 1'b1;
        if (dec_valid === 1'b1 && dec_data[55]) begin
          pause_left = LAST_PAUSE;
          pause_start = core_cycles;
          last_seen = 1'b1;
          pauses_seen++;
        end
      end
    end
  end

  task automatic wait_decisions_drained();
    int guard;
    guard = 0;
    while (decision_queue.size() > 0 && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (decision_queue.size() > 0) fail("decisions not taken");
  endtask

  // demapper: modem FFT of the output over each window, decisions on chosen tones

  bit demap_on;
  bit demap_all_tones = 1'b0;
  int demap_radius = 2;
  int demap_lag_samples = 0;
  int demap_next_symbol;
  real demap_gain = 1.0 / 96.0;
  int demap_tones [$];
  real residual_power [int];
  int demap_symbols_done;

  function automatic real tone_power(input int start, input int t, output real re, output real im);
    int idx;
    real sr;
    real si;
    sr = 0.0;
    si = 0.0;
    idx = 0;
    for (int n = 0; n < 3072; n++) begin
      real r;
      r = real'(out_value[start + n]);
      sr += r * cos_table[idx];
      si -= r * cos_table[(idx + 2304) % 3072];
      idx += t;
      if (idx >= 3072) idx -= 3072;
    end
    re = sr;
    im = si;
    return sr * sr + si * si;
  endfunction

  function automatic int saturate16(input real v);
    int i;
    i = int'($floor(v + 0.5));
    if (i > 32767) i = 32767;
    if (i < -32768) i = -32768;
    return i;
  endfunction

  task automatic demap_symbol(input int symbol);
    int start;
    real power;
    int tones [$];
    start = index_base + symbol * set_symbol_period + set_window_start;
    power = 0.0;
    if (demap_all_tones) begin
      for (int t = 74; t <= 1228; t++) tones.push_back(t);
    end else begin
      tones = demap_tones;
    end
    foreach (tones[j]) begin
      int t;
      real re;
      real im;
      real p;
      int soft_i;
      int soft_q;
      int hard_i;
      int hard_q;
      t = tones[j];
      p = tone_power(start, t, re, im);
      soft_i = saturate16(re * demap_gain);
      soft_q = saturate16(im * demap_gain);
      if (tone_masked[t]) begin
        hard_i = 0;
        hard_q = 0;
        power += p;
      end else begin
        hard_i = (soft_i >= 0) ? 1 : -1;
        hard_q = (soft_q >= 0) ? 1 : -1;
      end
      decision_queue.push_back(decision_word(j == tones.size() - 1, t, soft_i, soft_q, hard_i, hard_q));
    end
    residual_power[symbol] = power;
    demap_symbols_done++;
  endtask

  initial begin
    demap_on = 1'b0;
    demap_next_symbol = 0;
    demap_symbols_done = 0;
    forever begin
      @(posedge core_clk);
      if (demap_on && aligned) begin
        int start;
        start = index_base + demap_next_symbol * set_symbol_period + set_window_start;
        if (start < index_base) begin
          demap_next_symbol++;
        end else if (out_count >= start + 3072 + demap_lag_samples) begin
          demap_symbol(demap_next_symbol);
          demap_next_symbol++;
        end
      end
    end
  end

  task automatic mask_tones_near_carriers(input int width);
    for (int t = 0; t < 1536; t++) tone_masked[t] = 1'b0;
    for (int c = 0; c < carriers; c++) begin
      int centre;
      if (carrier_amplitude[c] == 0.0) continue;
      centre = int'($floor(carrier_cycles[c] * 3072.0 + 0.5));
      for (int t = centre - width; t <= centre + width; t++)
        if (t >= 0 && t < 1536) tone_masked[t] = 1'b1;
    end
  endtask

  // detection model: frame power as the interface defines it

  int window_coefficient [512];
  int window_words [256];
  int kernel_words [512];
  int probe_words [512];
  real model_average [256];
  bit model_average_valid = 1'b0;

  task automatic frame_power(input int first_edge, output real power [256]);
    real xr [512];
    for (int n = 0; n < 512; n++) begin
      int e;
      int xw;
      e = first_edge + n;
      if (flag_hist[e]) xw = 0;
      else xw = (int'(x_hist[e]) * window_coefficient[n]) >>> 12;
      xr[n] = real'(xw);
    end
    for (int k = 0; k < 256; k++) begin
      real sr;
      real si;
      int idx;
      sr = 0.0;
      si = 0.0;
      idx = 0;
      for (int n = 0; n < 512; n++) begin
        sr += xr[n] * cos_table[idx];
        si -= xr[n] * cos_table[(idx + 2304) % 3072];
        idx += 6 * k;
        idx = idx % 3072;
      end
      power[k] = sr * sr + si * si;
    end
  endtask

  // detection model in the partition's own arithmetic: frame words, block floating point, split, power,
  // averaging, marking and list, each rounded as the detect partition specifies
  int quarter_sine [129];
  int exact_code [256];
  int exact_list_bins [$];
  int exact_list_codes [$];
  int exact_exponent = 0;
  longint exact_power [256];

  function automatic int sat_word(input longint value);
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return int'(value);
  endfunction

  function automatic bit bound_over(input int re, input int im);
    int mr;
    int mi;
    mr = (re < 0) ? -re : re;
    mi = (im < 0) ? -im : im;
    return (mr + (mi >> 1) >= 16384) || (mi + (mr >> 1) >= 16384);
  endfunction

  // W^m = c - j s, m in 512ths of a turn from 0 to 255
  function automatic void twiddle(input int m, output int c, output int sn);
    if (m <= 128) begin
      c = quarter_sine[128 - m];
      sn = quarter_sine[m];
    end else begin
      c = -quarter_sine[m - 128];
      sn = quarter_sine[256 - m];
    end
  endfunction

  function automatic int bit_reverse(input int value);
    int r;
    r = 0;
    for (int i = 0; i < 8; i++) if ((value >> i) & 1) r |= 1 << (7 - i);
    return r;
  endfunction

  function automatic longint decode_power(input int code);
    int e;
    e = (code >> 10) & 63;
    if (e == 0) return longint'(code & 1023);
    if (e > 42) return (longint'(1) << 52) - 1;
    return longint'(1024 + (code & 1023)) << (e - 1);
  endfunction

  function automatic int encode_power(input longint value);
    int leading;
    if (value < 1024) return int'(value);
    leading = 0;
    for (int i = 0; i < 60; i++) if ((value >> i) & 1) leading = i;
    return ((leading - 9) << 10) | int'((value >> (leading - 10)) & 1023);
  endfunction

  // frame words v = round_even(xw / 2), with xw = (x * w) >>> 12 and 0 for a flagged sample
  function automatic void frame_words(input int samples [512], input bit flags [512], output int re [256], output int im [256]);
    for (int n = 0; n < 512; n++) begin
      int xw;
      int v;
      xw = (samples[n] * window_coefficient[n]) >>> 12;
      v = flags[n] ? 0 : (xw >>> 1) + ((xw & 1) & ((xw >> 1) & 1));
      if (n & 1) im[n >> 1] = v;
      else re[n >> 1] = v;
    end
  endfunction

  // the eight stages in place; the stage-0 decision looks at the frame, every later one at the words the
  // stage before wrote
  function automatic void fft_stages(inout int re [256], inout int im [256], output int exponent, output int scaled);
    bit over;
    over = 1'b0;
    for (int i = 0; i < 256; i++) if (bound_over(re[i], im[i])) over = 1'b1;
    exponent = 1;
    scaled = 0;
    for (int s = 0; s < 8; s++) begin
      bit scale;
      int span;
      scale = over;
      if (scale) begin
        exponent++;
        scaled |= 1 << s;
      end
      over = 1'b0;
      span = 1 << (7 - s);
      for (int j = 0; j < 128; j++) begin
        int low;
        int a;
        int b;
        int m;
        int c;
        int sn;
        longint sr;
        longint si;
        longint dr;
        longint di;
        longint pr;
        longint pi;
        low = j & (span - 1);
        a = ((j >> (7 - s)) << (8 - s)) | low;
        b = a | span;
        m = low << (s + 1);
        twiddle(m, c, sn);
        sr = re[a] + re[b];
        si = im[a] + im[b];
        dr = re[a] - re[b];
        di = im[a] - im[b];
        pr = dr * c + di * sn;
        pi = di * c - dr * sn;
        if (scale) begin
          re[a] = sat_word((sr + 1) >>> 1);
          im[a] = sat_word((si + 1) >>> 1);
          re[b] = sat_word((pr + 16384) >>> 15);
          im[b] = sat_word((pi + 16384) >>> 15);
        end else begin
          re[a] = sat_word(sr);
          im[a] = sat_word(si);
          re[b] = sat_word((pr + 8192) >>> 14);
          im[b] = sat_word((pi + 8192) >>> 14);
        end
        if (bound_over(re[a], im[a]) || bound_over(re[b], im[b])) over = 1'b1;
      end
    end
  endfunction

  int exact_scaled_stages = 0;

  // real-input split, always scaled, and the sums of squares before the exponent is restored
  function automatic void split_power(input int re [256], input int im [256], output longint power [256]);
    for (int k = 0; k <= 128; k++) begin
      int zk;
      int zm;
      int c;
      int sn;
      longint dr;
      longint di;
      int er;
      int ei;
      int gr;
      int gi;
      zk = bit_reverse(k);
      zm = bit_reverse((256 - k) & 255);
      twiddle(k, c, sn);
      er = sat_word((longint'(re[zk]) + re[zm] + 1) >>> 1);
      ei = sat_word((longint'(im[zk]) - im[zm] + 1) >>> 1);
      dr = longint'(re[zk]) - re[zm];
      di = longint'(im[zk]) + im[zm];
      gr = sat_word((c * di - sn * dr + 16384) >>> 15);
      gi = sat_word((-c * dr - sn * di + 16384) >>> 15);
      power[k] = longint'(er + gr) * (er + gr) + longint'(ei + gi) * (ei + gi);
      if (k != 0 && k != 128)
        power[256 - k] = longint'(er - gr) * (er - gr) + longint'(gi - ei) * (gi - ei);
    end
  endfunction

  // a frame of the carriers alone, as generate_sample forms it with no noise, and its first-frame codes
  function automatic void carrier_frame(input int first_edge, output longint squares [256], output int codes [256],
                                        output int exponent);
    int samples [512];
    bit flags [512];
    int re [256];
    int im [256];
    int scaled;
    for (int n = 0; n < 512; n++) begin
      real v;
      int sample;
      v = 0.0;
      for (int c = 0; c < carriers; c++)
        v += carrier_amplitude[c] * $cos(2.0 * 3.14159265358979 * carrier_cycles[c] * real'(first_edge + n) + carrier_phase[c]);
      sample = int'($floor(v + 0.5));
      if (sample > 2047) sample = 2047;
      if (sample < -2048) sample = -2048;
      samples[n] = sample;
      flags[n] = 1'b0;
    end
    frame_words(samples, flags, re, im);
    fft_stages(re, im, exponent, scaled);
    split_power(re, im, squares);
    for (int k = 0; k < 256; k++) codes[k] = encode_power(squares[k] << (2 * exponent));
  endfunction

  task automatic exact_frame(input int first_edge, input bit first, input int shift);
    int re [256];
    int im [256];
    int samples [512];
    bit flags [512];
    int exponent;
    int listed [$];
    longint squares [256];
    for (int n = 0; n < 512; n++) begin
      samples[n] = int'(x_hist[first_edge + n]);
      flags[n] = flag_hist[first_edge + n];
    end
    frame_words(samples, flags, re, im);
    fft_stages(re, im, exponent, exact_scaled_stages);
    exact_exponent = exponent;

    // power with the exponent restored
    split_power(re, im, squares);
    for (int k = 0; k < 256; k++) exact_power[k] = squares[k] << (2 * exponent);

    // averaging on the stored codes, then marking on the codes just written
    for (int k = 0; k < 256; k++) begin
      longint stored;
      longint total;
      stored = first ? 0 : decode_power(exact_code[k]);
      total = exact_power[k] + (stored << (first ? 0 : shift)) - stored;
      exact_code[k] = encode_power(total >> (first ? 0 : shift));
    end
    for (int k = set_band_start; k <= set_band_end && k < 256; k++) begin
      int left;
      int right;
      left = (k > 0) ? exact_code[k - 1] : 0;
      right = (k < 255) ? exact_code[k + 1] : 0;
      if (exact_code[k] > thresholds[k] && exact_code[k] >= left && exact_code[k] > right) listed.push_back(k);
    end
    listed.sort() with (exact_code[item] * 256 + 255 - item);
    listed.reverse();
    exact_list_bins = {};
    exact_list_codes = {};
    for (int j = 0; j < listed.size() && j < 8; j++) begin
      exact_list_bins.push_back(listed[j]);
      exact_list_codes.push_back(exact_code[listed[j]]);
    end
  endtask

  // the published list, exponent and count against the exact model
  task automatic check_list_exact(input string what);
    logic [31:0] data;
    reg_read(A_JAMMER_COUNT, data);
    if (int'(data) != exact_list_bins.size())
      fail($sformatf("%s: JAMMER_COUNT %0d, the exact model lists %0d", what, data, exact_list_bins.size()));
    for (int j = 0; j < 8; j++) begin
      logic [31:0] expected;
      expected = (j < exact_list_bins.size()) ? {16'(exact_list_codes[j]), 8'd0, 8'(exact_list_bins[j])} : 32'h0;
      reg_read(8'(A_JAMMER + j), data);
      if (data !== expected)
        fail($sformatf("%s: JAMMER%0d reads 0x%08h, the exact model gives 0x%08h", what, j, data, expected));
    end
    reg_read(A_FRAME_EXPONENT, data);
    if (int'(data) != exact_exponent)
      fail($sformatf("%s: FRAME_EXPONENT %0d, the exact model gives %0d", what, data, exact_exponent));
    note($sformatf("%s: the exact model lists %0d entries with exponent %0d", what, exact_list_bins.size(), exact_exponent));
  endtask

  // list of a frame's averaged power; uncertain marks entries whose membership is too close to call
  task automatic expected_list(input real average [256], input int thresholds [256],
                               output int entries [$], output bit uncertain [256]);
    real value [256];
    int listed [$];
    for (int k = 0; k < 256; k++) begin
      value[k] = code_value(value_code(average[k]));
      uncertain[k] = 1'b0;
    end
    for (int k = set_band_start; k <= set_band_end && k < 256; k++) begin
      real left;
      real right;
      real t;
      left = (k > 0) ? value[k - 1] : 0.0;
      right = (k < 255) ? value[k + 1] : 0.0;
      t = code_value(16'(thresholds[k]));
      if (value[k] > t && value[k] >= left && value[k] > right) listed.push_back(k);
      if ((value[k] > 0.8 * t && value[k] < 1.25 * t)
          || (value[k] > t && (value[k] > 0.8 * left && value[k] < 1.25 * left))
          || (value[k] > t && (value[k] > 0.8 * right && value[k] < 1.25 * right)))
        uncertain[k] = 1'b1;
    end
    listed.sort() with (-value[item] * 1.0);
    entries = listed;
  endtask

  // common steps

  // the pins start high for a moment so that the asynchronous assertion is an edge from any start state;
  // a later test of a list finds them held low from the hold after the test before, which gave that edge
  bit resets_held = 1'b0;

  task automatic apply_resets_at_start();
    if (!resets_held) begin
      core_rst_n = 1'b1;
      adc_rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    resets_held = 1'b0;
    #(0.1);
    pulse(RESET_CORE | RESET_ADC | RESET_REG);
  endtask

  task automatic load_tables();
    int fd;
    $readmemh("tests/cases/window.hex", window_words);
    $readmemh("tests/cases/kernel.hex", kernel_words);
    $readmemh("tests/cases/kernel_probe.hex", probe_words);
    for (int i = 0; i < 256; i++) begin
      window_coefficient[2 * i] = window_words[i] & 32'hFFFF;
      window_coefficient[2 * i + 1] = (window_words[i] >> 16) & 32'hFFFF;
    end
    if (window_words[128] == 0) fail("tests/cases/window.hex not read");
    if (kernel_words[128] == 0) fail("tests/cases/kernel.hex not read");
  endtask

  task automatic write_window();
    reg_write(A_TABLE_INDEX, 0);
    for (int i = 0; i < 256; i++) reg_write(A_WINDOW_DATA, window_words[i]);
  endtask

  int thresholds [256];

  task automatic write_thresholds(input int first, input int last, input int code);
    reg_write(A_TABLE_INDEX, first);
    for (int k = first; k <= last; k++) begin
      thresholds[k] = code;
      reg_write(A_SPECTRUM_DATA, code);
    end
  endtask

  task automatic write_kernel(input int words [512], input int first, input int last);
    reg_write(A_KERNEL_INDEX, first);
    for (int i = first; i <= last; i++) reg_write(A_KERNEL_DATA, words[i]);
  endtask

  task automatic wait_aligned(input int limit_edges);
    int start;
    start = edge_count;
    while (!k0_known && edge_count - start < limit_edges) @(posedge core_clk);
    if (!k0_known) fail("output never aligned with the input");
  endtask

  task automatic wait_edges(input int n);
    int target;
    target = edge_count + n;
    while (edge_count < target) @(posedge adc_clk);
  endtask

  // core sample index of the next sample to be captured
  function automatic int index_now();
    return edge_count - k0;
  endfunction

  task automatic wait_index(input int index);
    while (edge_count - k0 < index) @(posedge adc_clk);
  endtask

  task automatic wait_output_index(input int index);
    int guard;
    guard = 0;
    while (out_count - index_base < index && guard < 400000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic read_status_expect(input string what);
    logic [31:0] data;
    reg_read(A_STATUS, data);
    if (data[3:0] !== 4'(expected_status))
      fail($sformatf("%s: STATUS 0x%01h, expected 0x%01h", what, data[3:0], expected_status));
  endtask

  task automatic clear_status();
    reg_write(A_STATUS, 32'hF);
    expected_status = 0;
  endtask

  // canceller registers
  task automatic read_canceller(input int c, output bit active, output int bin_index,
                                output logic [31:0] frequency, output int w_i, output int w_q);
    logic [31:0] data;
    reg_read(8'(A_CANCELLER + 4 * c), data);
    active = data[0];
    bin_index = int'(data[15:8]);
    reg_read(8'(A_CANCELLER + 4 * c + 1), frequency);
    reg_read(8'(A_CANCELLER + 4 * c + 2), data);
    w_i = int'(signed'(data[15:0]));
    w_q = int'(signed'(data[31:16]));
  endtask

  // frame end in core sample index, and a safe time to read the list of frame f
  function automatic int frame_last_index(input int f);
    return f * set_stride + 511;
  endfunction

  task automatic wait_list_of_frame(input int f);
    if (index_now() > frame_last_index(f) + 200)
      fail($sformatf("bench late for the list of frame %0d", f));
    wait_index(frame_last_index(f) + 1);
    wait_core(1750);
  endtask

  int fft_cycles_max_seen = 0;
  int refine_cycles_max_seen = 0;

  // the engine's schedule is fixed, so a list of N entries takes exactly 1,372 + N cycles
  localparam int FFT_CYCLES_EMPTY = 1372;

  task automatic check_fft_cycles();
    logic [31:0] data;
    logic [31:0] count;
    reg_read(A_FFT_CYCLES, data);
    reg_read(A_JAMMER_COUNT, count);
    if (data[15:0] == 0 || data[15:0] > 1600)
      fail($sformatf("FFT_CYCLES %0d, outside 1 to 1600", data[15:0]));
    if (int'(data[15:0]) != FFT_CYCLES_EMPTY + int'(count[3:0]))
      fail($sformatf("FFT_CYCLES %0d for a list of %0d entries, the schedule gives %0d", data[15:0], count[3:0],
                     FFT_CYCLES_EMPTY + int'(count[3:0])));
    if (int'(data[15:0]) > fft_cycles_max_seen) fft_cycles_max_seen = int'(data[15:0]);
  endtask

  // a symbol whose last decision meets no earlier correction takes the planned chain: the port register,
  // eight cycles in excise and one for each pair of cancellers
  localparam int REFINE_CYCLES_PLANNED = 9 + (NUM_CANCELLERS + 1) / 2;

  task automatic check_refine_cycles(input bit isolated = 1'b1);
    logic [31:0] data;
    reg_read(A_REFINE_CYCLES, data);
    if (data[7:0] == 0 || data[7:0] > 16)
      fail($sformatf("REFINE_CYCLES %0d, outside 1 to 16", data[7:0]));
    if (isolated && int'(data[7:0]) != REFINE_CYCLES_PLANNED)
      fail($sformatf("REFINE_CYCLES %0d for a lone symbol, planned %0d", data[7:0], REFINE_CYCLES_PLANNED));
    if (int'(data[7:0]) > refine_cycles_max_seen) refine_cycles_max_seen = int'(data[7:0]);
  endtask

  // jammer list of the DUT against the model
  task automatic read_list(output int entries [$], output int powers [$]);
    logic [31:0] data;
    int count;
    reg_read(A_JAMMER_COUNT, data);
    count = int'(data[3:0]);
    if (data[31:4] != 0) fail("JAMMER_COUNT has bits set above 3");
    if (count > 8) fail($sformatf("JAMMER_COUNT %0d", count));
    entries = {};
    powers = {};
    for (int j = 0; j < 8; j++) begin
      reg_read(8'(A_JAMMER + j), data);
      if (data[15:8] != 0) fail($sformatf("JAMMER%0d bits 15:8 not 0", j));
      if (j < count) begin
        entries.push_back(int'(data[7:0]));
        powers.push_back(int'(data[31:16]));
      end
    end
  endtask

  task automatic check_list(input real average [256], input string what);
    int entries [$];
    int powers [$];
    int expected [$];
    bit uncertain [256];
    expected_list(average, thresholds, expected, uncertain);
    read_list(entries, powers);
    for (int j = 0; j < entries.size(); j++) begin
      real v;
      real model;
      v = code_value(16'(powers[j]));
      model = average[entries[j]];
      if (v < 0.8 * model || v > 1.25 * model)
        fail($sformatf("%s: JAMMER%0d bin %0d power %e, model %e", what, j, entries[j], v, model));
      if (j > 0 && powers[j] > powers[j - 1])
        fail($sformatf("%s: list not in falling order of power at entry %0d", what, j));
      if (j > 0 && powers[j] == powers[j - 1] && entries[j] < entries[j - 1])
        fail($sformatf("%s: equal powers not in rising bin order at entry %0d", what, j));
      if (!uncertain[entries[j]] && !(entries[j] inside {expected}))
        fail($sformatf("%s: bin %0d listed, the model does not list it", what, entries[j]));
      if (entries[j] < set_band_start || entries[j] > set_band_end)
        fail($sformatf("%s: bin %0d listed outside the band", what, entries[j]));
    end
    for (int j = 0; j < expected.size() && j < 8; j++)
      if (!uncertain[expected[j]] && !(expected[j] inside {entries}))
        fail($sformatf("%s: bin %0d missing from the list", what, expected[j]));
    if (expected.size() >= 8 && entries.size() != 8)
      fail($sformatf("%s: %0d entries, expected 8", what, entries.size()));
    else if (expected.size() < 8) begin
      int sure;
      sure = 0;
      foreach (expected[j]) if (!uncertain[expected[j]]) sure++;
      if (entries.size() < sure)
        fail($sformatf("%s: %0d entries, expected at least %0d", what, entries.size(), sure));
    end
    check_list_exact(what);
  endtask

  task automatic model_frame(input int f);
    real power [256];
    frame_power(k0 + f * set_stride, power);
    exact_frame(k0 + f * set_stride, !model_average_valid, set_average_shift);
    if (!model_average_valid) begin
      model_average = power;
      model_average_valid = 1'b1;
    end else begin
      for (int k = 0; k < 256; k++)
        model_average[k] += (power[k] - model_average[k]) / (2.0 ** set_average_shift);
    end
  endtask

  int model_last_frame = -1;
  int detection_first = 0;

  // fold every frame up to f into the model's average
  task automatic model_upto(input int f);
    if (!model_average_valid) model_last_frame = detection_first - 1;
    for (int g = model_last_frame + 1; g <= f; g++) model_frame(g);
    model_last_frame = f;
  endtask

  // first frame whose start is clear of the current sample index
  function automatic int next_frame();
    int i;
    i = index_now() + 64;
    return (i + set_stride - 1) / set_stride;
  endfunction

  // common start for runs with detection
  task automatic detection_setup(input int stride, input int band_start, input int band_end,
                                 input int average_shift, input int threshold_code);
    reg_write(A_FRAME_STRIDE, stride);
    reg_write(A_BAND_START, band_start);
    reg_write(A_BAND_END, band_end);
    reg_write(A_AVERAGE_SHIFT, average_shift);
    write_window();
    write_thresholds(0, 255, threshold_code);
  endtask

  // enable detection between frames and return the first frame it processes
  task automatic detection_enable(output int first);
    int i;
    int f;
    i = index_now();
    f = (i + set_stride - 1) / set_stride;
    if (f * set_stride - i < 128) begin
      wait_index(f * set_stride + 100);
      f++;
    end
    reg_write(A_DET_CONTROL, 1);
    first = f;
    detection_first = f;
    if (f * set_stride < index_now() + 16) fail("detection enable ran into a frame start");
    model_average_valid = 1'b0;
  endtask

  function automatic bit contains(input int values [$], input int value);
    foreach (values[j]) if (values[j] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_maxima();
    logic [31:0] data;
    reg_read(A_FFT_CYCLES_MAX, data);
    if (data[15:0] < fft_cycles_max_seen || data[15:0] > 1600)
      fail($sformatf("FFT_CYCLES_MAX %0d, largest FFT_CYCLES read %0d", data[15:0], fft_cycles_max_seen));
    if (int'(data[15:0]) > fft_cycles_max_seen) fft_cycles_max_seen = int'(data[15:0]);
    reg_read(A_REFINE_CYCLES_MAX, data);
    if (data[7:0] < refine_cycles_max_seen || data[7:0] > 16)
      fail($sformatf("REFINE_CYCLES_MAX %0d, largest REFINE_CYCLES read %0d", data[7:0], refine_cycles_max_seen));
    if (int'(data[7:0]) > refine_cycles_max_seen) refine_cycles_max_seen = int'(data[7:0]);
  endtask

  // runs

  task automatic run_start(input int kind, input int lead);
    scene = kind;
    apply_resets_at_start();
    lead_until = edge_count + lead;
    aligned = 1'b1;
    next_edge = adc_release_edge;
    index_base = 0;
    open_gap(GAP_START, 0, lead_until + ((kind == SCENE_FILE) ? 1000 : 8));
    reg_expect(A_ID, DESIGN_ID, "identifier after reset");
  endtask

  task automatic check_sample_count(input string what);
    logic [31:0] first;
    logic [31:0] second;
    int edges_first;
    int edges_second;
    int delta;
    reg_read(A_SAMPLE_COUNT, first);
    edges_first = edge_count;
    wait_reg(50);
    reg_read(A_SAMPLE_COUNT, second);
    edges_second = edge_count;
    delta = int'(second - first);
    if (delta < edges_second - edges_first - 12 || delta > edges_second - edges_first + 12)
      fail($sformatf("%s: SAMPLE_COUNT advanced %0d while %0d samples were captured", what, delta,
                     edges_second - edges_first));
  endtask

  // impulse heights from low_value to value, either sign
  task automatic schedule_impulses(input int first, input int last, input int low_gap,
                                   input int high_gap, input int value, input int low_value = -1);
    int e;
    int height;
    e = first;
    while (e < last) begin
      height = (low_value < 0) ? value : random_range(low_value, value);
      impulse_at[e] = (random_word() & 1) ? height : -height;
      e += random_range(low_gap, high_gap);
    end
  endtask

  task automatic finish_status(input string what);
    read_status_expect(what);
  endtask

  // fullrate: adc_clk at the core period, throughput in steady state
  task automatic run_fullrate();
    longint transfers_start;
    longint cycles_start;
    real per_cycle;
    watchdog_ns = 400000.0;
    set_carrier(0, 300.0, 500.3, 0.4);
    set_carrier(1, 200.0, 900.7, 1.1);
    noise_amplitude = 3.0;
    run_start(SCENE_MIX, 600);
    reg_write(A_OUTPUT_DELAY, 384);
    reg_write(A_THRESHOLD, 700);
    reg_write(A_GUARD, 3);
    // heights from just above the threshold, so both comparisons of the detector decide
    schedule_impulses(lead_until + 300, lead_until + 9000, 150, 400, 1900, 760);
    wait_aligned(5000);
    latency_check = 1'b1;
    wait_core(1500);
    transfers_start = transfers;
    cycles_start = core_cycles;
    wait_core(5000);
    per_cycle = real'(transfers - transfers_start) / real'(core_cycles - cycles_start);
    $display("FIGURE samples_per_cycle %0.5f", per_cycle);
    if (per_cycle < 0.999) fail($sformatf("samples per core cycle %0.5f, below 0.999", per_cycle));
    check_sample_count("full rate");
    finish_status("full rate");
    if (flagged_total == 0) fail("no flagged samples in the full-rate run");
  endtask

  // bursts: interpolation, long bursts, a full queue, PREDICT clear
  task automatic run_bursts();
    int segment;
    watchdog_ns = 600000.0;
    for (int i = 0; i < 32768; i++) raw_words[i] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/bursts.hex", raw_words);
    for (int i = 0; i < 32768 && raw_words[i] != 32'hDEAD_BEEF; i++) file_words.push_back(raw_words[i]);
    if (file_words.size() < 1000) fail("tests/cases/bursts.hex not read");
    run_start(SCENE_FILE, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    segment = 0;
    while (!file_done) begin
      @(posedge adc_clk);
      if (file_header_pending) begin
        file_header_pending = 1'b0;
        reg_write(A_THRESHOLD, file_header[11:0]);
        reg_write(A_GUARD, file_header[19:12]);
        reg_write(A_CONTROL, file_header[27]);
      end
      if (file_end_pending) begin
        int end_edge;
        int expected;
        file_end_pending = 1'b0;
        end_edge = edge_count;
        expected = file_end_word & 15;
        while (next_edge < end_edge + 16) @(posedge core_clk);
        if (expected != expected_status)
          fail($sformatf("segment %0d: bench model status 0x%01h, generated 0x%01h", segment,
                         expected_status, expected));
        read_status_expect($sformatf("segment %0d", segment));
        if (expected_status != 0) begin
          logic [31:0] data;
          reg_write(A_STATUS, 32'h0);
          read_status_expect($sformatf("segment %0d after writing 0", segment));
          reg_write(A_STATUS, 32'hFFFF_FFF0 | (~expected_status & 15));
          read_status_expect($sformatf("segment %0d after writing 1 to other bits", segment));
          clear_status();
          read_status_expect($sformatf("segment %0d after clearing", segment));
        end
        segment++;
      end
    end
    wait_edges(set_delay + 64);
    if (segment != 7) fail($sformatf("%0d burst segments played, expected 7", segment));
    if (file_checked < 10000) fail($sformatf("only %0d outputs compared with the vectors", file_checked));
  endtask

  // back to OUTPUT_DELAY samples in the line
  // The backlog drains at the core rate less the sample rate, about ten core cycles a stalled sample, and the
  // slack is counted from a drained line, so every stall waits here first.
  int nominal_lead;

  task automatic wait_drained(input int stalled, input string what);
    int limit;
    int waited;
    limit = 12 * stalled + 2000;
    waited = 0;
    while (edge_count - next_edge > set_delay + nominal_lead + 2 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (edge_count - next_edge > set_delay + nominal_lead + 2)
      fail($sformatf("%s: %0d samples in the line after %0d core cycles, nominal %0d", what,
                     edge_count - next_edge, waited, set_delay + nominal_lead));
    else note($sformatf("%s: line back at %0d samples after %0d core cycles", what, edge_count - next_edge, waited));
    wait_core(200);
  endtask

  // backpressure: stalls inside and past the slack, valid/ready rules
  task automatic run_backpressure();
    int stall_samples;
    int stall_first_edge;
    int stall_last_edge;
    int expected_drop;
    int held;
    watchdog_ns = 1500000.0;
    run_start(SCENE_RAMP, 300);
    wait_aligned(5000);
    wait_core(500);

    // samples captured ahead of the output at full ready, FIFO and pipeline included
    nominal_lead = 0;
    for (int i = 0; i < 64; i++) begin
      @(posedge core_clk);
      if (edge_count - next_edge - set_delay > nominal_lead) nominal_lead = edge_count - next_edge - set_delay;
    end
    note($sformatf("nominal lead %0d samples over OUTPUT_DELAY", nominal_lead));

    // random ready, busy enough to keep up
    for (int i = 0; i < 3000; i++) begin
      @(posedge core_clk);
      #1;
      out_ready = (random_word() % 100) < 93;
    end
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    wait_core(1500);

    // ready toggling every cycle, then in pairs
    for (int i = 0; i < 400; i++) begin
      @(posedge core_clk);
      #1;
      out_ready = (i < 200) ? i[0] : i[1];
    end
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    wait_drained(400, "after toggling ready");

    // a stall just inside the slack loses nothing
    stall_samples = 2048 - set_delay - 24;
    @(posedge core_clk);
    #1;
    out_ready = 1'b0;
    wait_edges(stall_samples);
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    wait_drained(stall_samples, "stall inside the slack");
    read_status_expect("stall inside the slack");
    if (gaps_seen != 1) fail("samples lost in a stall inside the slack");

    // a stall past the slack drops the samples that arrive at a full line
    stall_samples = 2048 - set_delay + 300;
    @(posedge core_clk);
    #1;
    out_ready = 1'b0;
    held = edge_count - next_edge;
    stall_first_edge = edge_count;
    wait_edges(stall_samples);
    stall_last_edge = edge_count;
    open_gap(GAP_OVERRUN, stall_first_edge, stall_last_edge + 64);
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    expected_status |= STATUS_OVERRUN;
    wait_drained(2048, "stall past the slack");
    if (gap_open) fail("no samples dropped in a stall past the slack");
    expected_drop = stall_samples - (2048 - set_delay);
    if (dropped_last_gap < expected_drop - 8 || dropped_last_gap > expected_drop + 8)
      fail($sformatf("%0d samples dropped, expected %0d (within 8)", dropped_last_gap, expected_drop));
    else note($sformatf("%0d samples dropped in the long stall, %0d expected, %0d in the line at its start",
                       dropped_last_gap, expected_drop, held));
    read_status_expect("stall past the slack");
    clear_status();
    read_status_expect("after clearing OVERRUN");

    // shorter delay, longer slack
    reg_write(A_OUTPUT_DELAY, 400);
    wait_drained(1024 - 400, "OUTPUT_DELAY 400");
    stall_samples = 2048 - 400 - 24;
    @(posedge core_clk);
    #1;
    out_ready = 1'b0;
    wait_edges(stall_samples);
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    wait_drained(stall_samples, "stall inside the slack with OUTPUT_DELAY 400");
    read_status_expect("stall inside the slack with OUTPUT_DELAY 400");
    if (gaps_seen != 2) fail("samples lost in a stall inside the slack with OUTPUT_DELAY 400");
    check_sample_count("backpressure");
  endtask

  // regport: reset values, read/write, RW1C, clamps, unmapped addresses, tables
  typedef struct {
    logic [7:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
    bit writable;
  } register_t;

  register_t registers [$];

  task automatic add_register(input logic [7:0] addr, input logic [31:0] reset_value,
                              input logic [31:0] mask, input bit writable);
    register_t r;
    r.addr = addr;
    r.reset_value = reset_value;
    r.mask = mask;
    r.writable = writable;
    registers.push_back(r);
  endtask

  function automatic bit mapped(input int addr);
    if (addr <= 8'h08) return 1'b1;
    if (addr >= 8'h40 && addr <= 8'h53) return 1'b1;
    if (addr >= 8'h80 && addr <= 8'h88) return 1'b1;
    if (addr == 8'h8B || addr == 8'h8C) return 1'b1;
    if (addr >= 8'h90 && addr < 8'h90 + 4 * NUM_CANCELLERS && (addr & 3) != 3) return 1'b1;
    return 1'b0;
  endfunction

  task automatic clamp_case(input logic [7:0] addr, input logic [31:0] written, input logic [31:0] stored);
    reg_write(addr, written);
    reg_expect(addr, stored, $sformatf("write of 0x%08h", written));
  endtask

  task automatic run_regport();
    logic [31:0] data;
    int cancel_mask;
    watchdog_ns = 1500000.0;
    run_start(SCENE_ZERO, 300);
    cancel_mask = (1 << NUM_CANCELLERS) - 1;

    add_register(A_ID, DESIGN_ID, 32'hFFFF_FFFF, 1'b0);
    add_register(A_CONTROL, 32'h1, 32'h1, 1'b1);
    add_register(A_STATUS, 32'h0, 32'hF, 1'b0);
    add_register(A_THRESHOLD, 32'hFFF, 32'hFFF, 1'b1);
    add_register(A_GUARD, 32'h4, 32'hFF, 1'b1);
    add_register(A_OUTPUT_DELAY, 32'd1024, 32'h7FF, 1'b1);
    add_register(A_REFINE_CYCLES, 32'h0, 32'hFF, 1'b0);
    add_register(A_REFINE_CYCLES_MAX, 32'h0, 32'hFF, 1'b0);
    add_register(A_DET_CONTROL, 32'h0, 32'h1, 1'b1);
    add_register(A_FRAME_STRIDE, 32'd3072, 32'hFFF, 1'b1);
    add_register(A_BAND_START, 32'd12, 32'hFF, 1'b1);
    add_register(A_BAND_END, 32'd205, 32'hFF, 1'b1);
    add_register(A_AVERAGE_SHIFT, 32'd2, 32'h7, 1'b1);
    add_register(A_FFT_CYCLES, 32'h0, 32'hFFFF, 1'b0);
    add_register(A_FFT_CYCLES_MAX, 32'h0, 32'hFFFF, 1'b0);
    add_register(A_JAMMER_COUNT, 32'h0, 32'hF, 1'b0);
    for (int j = 0; j < 8; j++) add_register(8'(A_JAMMER + j), 32'h0, 32'hFFFF_00FF, 1'b0);
    add_register(A_TABLE_INDEX, 32'h0, 32'hFF, 1'b1);
    add_register(A_FRAME_EXPONENT, 32'h0, 32'hF, 1'b0);
    add_register(A_EXC_CONTROL, 32'h0, 32'h7, 1'b1);
    add_register(A_CANCELLER_MASK, cancel_mask, cancel_mask, 1'b1);
    add_register(A_MU_SHIFT, 32'd8, 32'hF, 1'b1);
    add_register(A_FREQ_SHIFT, 32'd20, 32'h1F, 1'b1);
    add_register(A_SYMBOL_PERIOD, 32'd3072, 32'hFFF, 1'b1);
    add_register(A_WINDOW_START, 32'd0, 32'hFFF, 1'b1);
    add_register(A_REFINE_RADIUS, 32'd2, 32'h7, 1'b1);
    add_register(A_DECISION_DELAY, 32'd1, 32'h3, 1'b1);
    add_register(A_REFINE_SHIFT, 32'd8, 32'h1F, 1'b1);
    add_register(A_KERNEL_INDEX, 32'h0, 32'h1FF, 1'b1);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      add_register(8'(A_CANCELLER + 4 * c), 32'h0, 32'hFF01, 1'b0);
      add_register(8'(A_CANCELLER + 4 * c + 1), 32'h0, 32'hFFFF_FFFF, 1'b0);
      add_register(8'(A_CANCELLER + 4 * c + 2), 32'h0, 32'hFFFF_FFFF, 1'b0);
    end

    // reset values
    foreach (registers[j]) reg_expect(registers[j].addr, registers[j].reset_value, "reset value");

    // read/write: all ones, all zeros and a pattern, each read back through the field mask
    foreach (registers[j]) begin
      logic [31:0] pattern;
      logic [31:0] stored;
      logic [7:0] a;
      if (!registers[j].writable) continue;
      a = registers[j].addr;
      if (a == A_EXC_CONTROL || a == A_DET_CONTROL) continue;
      pattern = 32'hA5A5_5A5A ^ (32'(a) * 32'h0101_0101);
      for (int m = 0; m < 3; m++) begin
        logic [31:0] written;
        written = (m == 0) ? 32'hFFFF_FFFF : (m == 1) ? 32'h0 : pattern;
        stored = written & registers[j].mask;
        if (a == A_OUTPUT_DELAY && stored < DELAY_LOW) stored = DELAY_LOW;
        if (a == A_OUTPUT_DELAY && stored > DELAY_HIGH) stored = DELAY_HIGH;
        if (a == A_FRAME_STRIDE && stored < 2048) stored = 2048;
        if (a == A_REFINE_RADIUS && stored > 4) stored = 4;
        if (a == A_DECISION_DELAY && stored == 0) stored = 1;
        reg_write(a, written);
        reg_expect(a, stored, $sformatf("after writing 0x%08h", written));
      end
      reg_write(a, registers[j].reset_value);
    end

    // the control bits read back, the engines left off afterwards
    clamp_case(A_DET_CONTROL, 32'hFFFF_FFFF, 32'h1);
    clamp_case(A_DET_CONTROL, 32'h0, 32'h0);
    clamp_case(A_EXC_CONTROL, 32'hFFFF_FFF8, 32'h0);
    clamp_case(A_EXC_CONTROL, 32'h5, 32'h5);
    clamp_case(A_EXC_CONTROL, 32'h2, 32'h2);
    clamp_case(A_EXC_CONTROL, 32'h0, 32'h0);

    // read-only registers ignore writes
    foreach (registers[j]) begin
      if (registers[j].writable || registers[j].addr == A_STATUS) continue;
      reg_write(registers[j].addr, 32'h5A5A_A5A5);
      reg_expect(registers[j].addr, registers[j].reset_value, "read-only register after a write");
    end

    // clamps, judged on the field
    clamp_case(A_OUTPUT_DELAY, 383, 384);
    clamp_case(A_OUTPUT_DELAY, 384, 384);
    clamp_case(A_OUTPUT_DELAY, 385, 385);
    clamp_case(A_OUTPUT_DELAY, 32'h800, 384);
    clamp_case(A_OUTPUT_DELAY, 2044, 2044);
    clamp_case(A_OUTPUT_DELAY, 2045, 2045);
    clamp_case(A_OUTPUT_DELAY, 2046, 2045);
    clamp_case(A_OUTPUT_DELAY, 2047, 2045);
    clamp_case(A_OUTPUT_DELAY, 1024, 1024);
    clamp_case(A_FRAME_STRIDE, 2047, 2048);
    clamp_case(A_FRAME_STRIDE, 2048, 2048);
    clamp_case(A_FRAME_STRIDE, 32'h1000, 2048);
    clamp_case(A_FRAME_STRIDE, 4095, 4095);
    clamp_case(A_FRAME_STRIDE, 3072, 3072);
    clamp_case(A_REFINE_RADIUS, 5, 4);
    clamp_case(A_REFINE_RADIUS, 7, 4);
    clamp_case(A_REFINE_RADIUS, 4, 4);
    clamp_case(A_REFINE_RADIUS, 3, 3);
    clamp_case(A_REFINE_RADIUS, 0, 0);
    clamp_case(A_REFINE_RADIUS, 8, 0);
    clamp_case(A_REFINE_RADIUS, 2, 2);
    clamp_case(A_DECISION_DELAY, 0, 1);
    clamp_case(A_DECISION_DELAY, 4, 1);
    clamp_case(A_DECISION_DELAY, 3, 3);
    clamp_case(A_DECISION_DELAY, 2, 2);
    clamp_case(A_DECISION_DELAY, 1, 1);

    // one write leaves every other register alone
    reg_write(A_GUARD, 8'h33);
    reg_write(A_BAND_END, 8'h77);
    reg_write(A_MU_SHIFT, 4'h9);
    foreach (registers[j]) begin
      logic [31:0] expected;
      expected = registers[j].reset_value;
      if (registers[j].addr == A_GUARD) expected = 8'h33;
      if (registers[j].addr == A_BAND_END) expected = 8'h77;
      if (registers[j].addr == A_MU_SHIFT) expected = 4'h9;
      reg_expect(registers[j].addr, expected, "after three writes elsewhere");
    end
    reg_write(A_GUARD, 4);
    reg_write(A_BAND_END, 205);
    reg_write(A_MU_SHIFT, 8);

    // unmapped addresses: acknowledged, read 0, writes lost
    for (int a = 0; a < 256; a++) begin
      if (mapped(a)) continue;
      reg_write(8'(a), 32'hFFFF_FFFF);
      reg_expect(8'(a), 32'h0, "unmapped address");
    end
    foreach (registers[j]) reg_expect(registers[j].addr, registers[j].reset_value, "after unmapped writes");

    // RW1C: STATUS is set by an overrun, then cleared bit by bit
    @(posedge core_clk);
    #1;
    out_ready = 1'b0;
    wait_edges(2048 - set_delay + 100);
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    open_gap(GAP_OVERRUN, 0, edge_count + 64);
    expected_status |= STATUS_OVERRUN;
    wait_core(1500);
    read_status_expect("after an overrun");
    reg_write(A_STATUS, 32'hE);
    read_status_expect("after writing 1 to the other bits");
    reg_write(A_STATUS, 32'h0);
    read_status_expect("after writing 0");
    reg_write(A_STATUS, 32'h1);
    expected_status = 0;
    read_status_expect("after clearing OVERRUN");

    // window table through TABLE_INDEX, which wraps at 256
    reg_write(A_TABLE_INDEX, 0);
    for (int i = 0; i < 256; i++) reg_write(A_WINDOW_DATA, 32'h1357_9BDF ^ (i * 32'h0001_0003) ^ (i << 20));
    reg_expect(A_TABLE_INDEX, 0, "TABLE_INDEX after 256 window writes");
    for (int i = 0; i < 256; i++)
      reg_expect(A_WINDOW_DATA, 32'h1357_9BDF ^ (i * 32'h0001_0003) ^ (i << 20), $sformatf("window word %0d", i));
    reg_expect(A_TABLE_INDEX, 0, "TABLE_INDEX after 256 window reads");
    reg_write(A_TABLE_INDEX, 254);
    reg_expect(A_WINDOW_DATA, 32'h1357_9BDF ^ (254 * 32'h0001_0003) ^ (254 << 20), "window word 254");
    reg_expect(A_TABLE_INDEX, 255, "TABLE_INDEX after one read");
    reg_write(A_WINDOW_DATA, 32'hCAFE_F00D);
    reg_expect(A_TABLE_INDEX, 0, "TABLE_INDEX wrapping");
    reg_write(A_TABLE_INDEX, 255);
    reg_expect(A_WINDOW_DATA, 32'hCAFE_F00D, "window word 255");
    reg_write(A_TABLE_INDEX, 32'hFFFF_FF07);
    reg_expect(A_TABLE_INDEX, 7, "TABLE_INDEX field");
    reg_expect(A_WINDOW_DATA, 32'h1357_9BDF ^ (7 * 32'h0001_0003) ^ (7 << 20), "window word 7 after setting the index");

    // thresholds through SPECTRUM_DATA, power bits read only
    reg_write(A_TABLE_INDEX, 0);
    for (int k = 0; k < 256; k++) reg_write(A_SPECTRUM_DATA, 32'hFFFF_0000 | ((k * 251 + 7) & 16'hFFFF));
    reg_expect(A_TABLE_INDEX, 0, "TABLE_INDEX after 256 threshold writes");
    for (int k = 0; k < 256; k++)
      reg_expect_masked(A_SPECTRUM_DATA, 32'hFFFF, (k * 251 + 7) & 16'hFFFF, $sformatf("threshold %0d", k));
    reg_expect(A_TABLE_INDEX, 0, "TABLE_INDEX after 256 threshold reads");

    // kernel table through KERNEL_INDEX, which wraps at 512
    reg_write(A_KERNEL_INDEX, 0);
    for (int i = 0; i < 512; i++) reg_write(A_KERNEL_DATA, probe_words[i]);
    reg_expect(A_KERNEL_INDEX, 0, "KERNEL_INDEX after 512 writes");
    for (int i = 0; i < 512; i++) reg_expect(A_KERNEL_DATA, probe_words[i], $sformatf("kernel word %0d", i));
    reg_expect(A_KERNEL_INDEX, 0, "KERNEL_INDEX after 512 reads");
    reg_write(A_KERNEL_INDEX, 32'hFFFF_FFFF);
    reg_expect(A_KERNEL_INDEX, 511, "KERNEL_INDEX field");
    reg_expect(A_KERNEL_DATA, probe_words[511], "kernel word 511");
    reg_expect(A_KERNEL_INDEX, 0, "KERNEL_INDEX wrapping");

    check_sample_count("register run");
    foreach (registers[j])
      if (registers[j].addr != A_TABLE_INDEX && registers[j].addr != A_KERNEL_INDEX)
        reg_expect(registers[j].addr, registers[j].reset_value, "at the end");
  endtask

  // allocation: DR1, neighbours, mask, band, spectrum read during the averaging pass, averaging
  task automatic expect_cancellers(input int entries [NUM_CANCELLERS], input string what);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      bit active;
      int bin_index;
      logic [31:0] frequency;
      int w_i;
      int w_q;
      read_canceller(c, active, bin_index, frequency, w_i, w_q);
      if (entries[c] < 0) begin
        if (active) fail($sformatf("%s: canceller %0d active on bin %0d, expected idle", what, c, bin_index));
      end else begin
        if (!active || bin_index != entries[c])
          fail($sformatf("%s: canceller %0d active %0d bin %0d, expected bin %0d", what, c, active,
                         bin_index, entries[c]));
        if (frequency !== 32'(entries[c]) << 23)
          fail($sformatf("%s: canceller %0d frequency 0x%08h, expected 0x%08h", what, c, frequency,
                         32'(entries[c]) << 23));
        if (w_i != 0 || w_q != 0)
          fail($sformatf("%s: canceller %0d weights %0d %0d without adaptation", what, c, w_i, w_q));
      end
    end
  endtask

  task automatic run_allocation();
    int first;
    int f;
    int entries [NUM_CANCELLERS];
    real spectrum_old;
    real spectrum_new;
    logic [31:0] data;
    int exact_reads;
    int read_codes [256];
    watchdog_ns = 1200000.0;
    set_carrier(0, 400.0, 6.0 * 49.15, 0.3);
    set_carrier(1, 40.0, 6.0 * 80.4, 1.3);
    set_carrier(2, 300.0, 6.0 * 8.0, 2.2);
    noise_amplitude = 2.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    detection_setup(2048, 12, 205, 0, value_code(2.6e8));
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    wait_aligned(5000);
    latency_check = 1'b1;
    detection_enable(first);
    for (int c = 0; c < NUM_CANCELLERS; c++) entries[c] = -1;

    // one strong off-bin carrier and one 20 dB weaker: two cancellers, one each
    entries[0] = 49;
    entries[1] = 80;
    for (int j = 0; j < 3; j++) begin
      f = (j == 0) ? first : next_frame();
      wait_list_of_frame(f);
      model_upto(f);
      check_fft_cycles();
      check_list(model_average, $sformatf("frame %0d", f));
      expect_cancellers(entries, $sformatf("DR1 frame %0d", f));
    end
    reg_read(A_FRAME_EXPONENT, data);
    if (data > 9) fail($sformatf("FRAME_EXPONENT %0d", data));

    // power of every bin near the carriers against the model, the signal being steady
    exact_reads = 0;
    for (int k = 40; k <= 90; k++) begin
      real v;
      reg_write(A_TABLE_INDEX, k);
      reg_read(A_SPECTRUM_DATA, data);
      v = code_value(data[31:16]);
      if (data[15:0] != thresholds[k]) fail($sformatf("threshold of bin %0d reads 0x%04h", k, data[15:0]));
      read_codes[k] = int'(data[31:16]);
      if (model_average[k] > 1.0e-4 * model_average[49]) begin
        if (v < 0.8 * model_average[k] || v > 1.25 * model_average[k])
          fail($sformatf("averaged power of bin %0d %e, model %e", k, v, model_average[k]));
      end else if (v > 4.0e-4 * model_average[49]) begin
        fail($sformatf("averaged power of bin %0d %e, model %e", k, v, model_average[k]));
      end
    end

    // the loop outlasts a stride, so a bin read after the next frame's pass holds that frame's code
    begin
      int this_frame [256];
      this_frame = exact_code;
      if (index_now() > frame_last_index(f + 1)) begin
        model_upto(f + 1);
        f++;
      end
      for (int k = 40; k <= 90; k++) begin
        if (read_codes[k] == this_frame[k]) exact_reads++;
        else if (read_codes[k] != exact_code[k])
          fail($sformatf("averaged power of bin %0d reads code 0x%04h, the exact model gives 0x%04h or then 0x%04h", k,
                         read_codes[k], this_frame[k], exact_code[k]));
      end
    end
    if (exact_reads < 10) fail($sformatf("only %0d spectrum reads matched the frame of the list", exact_reads));

    // the carrier drifts so its peak is the next bin: the canceller stays, nobody else takes it
    f = next_frame();
    retune_carrier(0, 6.0 * 49.6, 1.0, 0.0);
    wait_list_of_frame(f);
    model_upto(f);
    check_fft_cycles();
    check_list(model_average, "carrier moved to bin 49.6");
    expect_cancellers(entries, "carrier moved to bin 49.6");

    // clearing a mask bit releases that canceller, the bin goes to the next free one
    reg_write(A_CANCELLER_MASK, ((1 << NUM_CANCELLERS) - 1) & ~2);
    f = next_frame();
    wait_list_of_frame(f);
    model_upto(f);
    check_list(model_average, "mask bit 1 cleared");
    entries[1] = -1;
    entries[2] = 80;
    expect_cancellers(entries, "mask bit 1 cleared");

    // a band that reaches the carrier at bin 8
    reg_write(A_BAND_START, 5);
    f = next_frame();
    wait_list_of_frame(f);
    model_upto(f);
    check_list(model_average, "band from bin 5");
    if (NUM_CANCELLERS > 3) entries[3] = 8;
    expect_cancellers(entries, "band from bin 5");
    reg_write(A_BAND_START, 12);

    // SPECTRUM_DATA while the averaging pass runs: waits, then reads the new power
    f = next_frame();
    set_carrier(1, 80.0, 6.0 * 80.4, 1.3);
    begin
      real values [$];
      int latencies [$];
      bit switched;
      int waited_reads;
      int code_old;
      int code_new;
      model_upto(f - 1);
      spectrum_old = model_average[80];
      code_old = exact_code[80];
      wait_index(f * set_stride + 512);
      model_upto(f);
      spectrum_new = model_average[80];
      code_new = exact_code[80];
      wait_core(200);
      while (index_now() < f * set_stride + 512 + 1900) begin
        int latency;
        reg_write(A_TABLE_INDEX, 80);
        reg_access(1'b0, A_SPECTRUM_DATA, 32'h0, data, latency);
        values.push_back(code_value(data[31:16]));
        latencies.push_back(latency);
        if (int'(data[31:16]) != code_old && int'(data[31:16]) != code_new)
          fail($sformatf("SPECTRUM_DATA of bin 80 reads code 0x%04h during frame %0d, the exact model gives 0x%04h then 0x%04h",
                         data[31:16], f, code_old, code_new));
      end
      switched = 1'b0;
      waited_reads = 0;
      foreach (values[j]) begin
        bit is_new;
        is_new = values[j] > 2.0 * spectrum_old;
        if (is_new) switched = 1'b1;
        else if (switched) fail("SPECTRUM_DATA went back to the old power");
        if (latencies[j] > 16) begin
          waited_reads++;
          if (!is_new) fail($sformatf("SPECTRUM_DATA read waited %0d cycles and returned the old power", latencies[j]));
        end
        if (is_new && (values[j] < 0.8 * spectrum_new || values[j] > 1.25 * spectrum_new))
          fail($sformatf("SPECTRUM_DATA new power %e, model %e", values[j], spectrum_new));
      end
      if (!switched) fail("SPECTRUM_DATA never showed the new frame's power");
      if (waited_reads == 0) fail("no SPECTRUM_DATA read met the averaging pass");
      note($sformatf("%0d spectrum reads during frame %0d, %0d waited for the pass", values.size(), f, waited_reads));
    end

    // averaging with weight 1/4
    reg_write(A_AVERAGE_SHIFT, 2);
    f = next_frame();
    set_carrier(1, 40.0, 6.0 * 80.4, 1.3);
    for (int j = 0; j < 2; j++) begin
      wait_list_of_frame(f);
      model_upto(f);
      check_fft_cycles();
      check_list(model_average, $sformatf("averaging frame %0d", f));
      f++;
    end

    // a carrier three bins above a held canceller is a new one and takes the free canceller
    reg_write(A_CANCELLER_MASK, (1 << NUM_CANCELLERS) - 1);
    set_carrier(1, 300.0, 6.0 * 80.4, 1.3);
    set_carrier(2, 300.0, 6.0 * 83.0, 2.2);
    begin
      bit reached;
      reached = 1'b0;
      for (int j = 0; j < 4; j++) begin
        f = next_frame();
        wait_list_of_frame(f);
        model_upto(f);
        check_list(model_average, $sformatf("carrier at bin 83, frame %0d", f));
        allocate_model(exact_list_bins, (1 << NUM_CANCELLERS) - 1, entries);
        expect_cancellers(entries, $sformatf("carrier at bin 83, frame %0d", f));
        for (int c = 0; c < NUM_CANCELLERS; c++)
          for (int h = 0; h < NUM_CANCELLERS; h++)
            if (entries[c] == 83 && entries[h] == 80) reached = 1'b1;
      end
      if (!reached) fail("no list held bins 80 and 83 together, so the distance of three was not tried");
    end
    check_maxima();
    finish_status("allocation");
  endtask

  // the allocator on a new list: a canceller stays while the list holds its bin or a neighbour, a bin
  // within two of a held canceller counts as assigned, and each other bin takes the lowest free canceller
  task automatic allocate_model(input int list [$], input int mask, inout int entries [NUM_CANCELLERS]);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      bit keep;
      keep = 1'b0;
      foreach (list[j]) if (list[j] >= entries[c] - 1 && list[j] <= entries[c] + 1) keep = 1'b1;
      if (entries[c] >= 0 && (!keep || !mask[c])) entries[c] = -1;
    end
    foreach (list[j]) begin
      bit assigned;
      assigned = 1'b0;
      for (int c = 0; c < NUM_CANCELLERS; c++)
        if (entries[c] >= 0 && list[j] >= entries[c] - 2 && list[j] <= entries[c] + 2) assigned = 1'b1;
      if (!assigned)
        for (int c = 0; c < NUM_CANCELLERS; c++)
          if (entries[c] < 0 && mask[c]) begin
            entries[c] = list[j];
            break;
          end
    end
  endtask

  // closed loop: DR2 and decisions that arrive late in the next window
  function automatic real magnitude(input real v);
    return (v < 0.0) ? -v : v;
  endfunction

  function automatic real fraction(input real v);
    return v - $floor(v);
  endfunction

  task automatic check_falling(input int first_symbol, input int symbols, input real floor_power,
                               input real fall_db, input string what);
    real first_power;
    real previous;
    for (int s = first_symbol; s < first_symbol + symbols; s++) begin
      if (!residual_power.exists(s)) begin
        fail($sformatf("%s: no residual for symbol %0d", what, s));
        return;
      end
      note($sformatf("%s: symbol %0d residual power %0.1f dB", what, s, 10.0 * $log10(residual_power[s] + 1.0)));
      if (s == first_symbol) begin
        first_power = residual_power[s];
      end else if (residual_power[s] >= previous && residual_power[s] > floor_power) begin
        fail($sformatf("%s: residual power rose from %e to %e at symbol %0d", what, previous,
                       residual_power[s], s));
      end
      previous = residual_power[s];
    end
    if (previous > first_power / (10.0 ** (fall_db / 10.0)) && previous > floor_power)
      fail($sformatf("%s: residual power fell only from %e to %e, less than %0.0f dB", what, first_power,
                     previous, fall_db));
  endtask

  task automatic run_closedloop();
    int first;
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int w_i;
    int w_q;
    real position;
    int tone_c;
    int period;
    int symbol;
    real floor_power;
    logic [31:0] start_frequency;
    int start_edge;
    int freq_shift;
    watchdog_ns = 2500000.0;
    set_carrier(0, 500.0, 294.5, 0.3);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_SYMBOL_PERIOD, 3500);
    reg_write(A_WINDOW_START, 3500 - 3072);
    detection_setup(2048, 40, 60, 0, value_code(1.0e10));
    reg_write(A_CANCELLER_MASK, 1);
    reg_write(A_MU_SHIFT, 8);
    if (!$value$plusargs("freq_shift=%d", freq_shift)) freq_shift = 18;
    reg_write(A_FREQ_SHIFT, freq_shift);
    reg_write(A_REFINE_SHIFT, 3);
    reg_write(A_REFINE_RADIUS, 2);
    reg_write(A_DECISION_DELAY, 1);
    write_kernel(kernel_words, 0, 287);
    wait_aligned(5000);
    exact_mode = 1'b0;
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_ADAPT);
    detection_enable(first);
    wait_list_of_frame(first);
    check_fft_cycles();
    read_canceller(0, active, bin_index, frequency, w_i, w_q);
    if (!active || bin_index != 49) fail($sformatf("canceller 0 active %0d bin %0d, expected bin 49", active, bin_index));
    start_frequency = frequency;
    start_edge = edge_count;

    // pull in with the LMS, then freeze and leave the rest to the refinement
    wait_edges(4600);
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    read_canceller(0, active, bin_index, frequency, w_i, w_q);

    // a step is at most (r * 2^16) >>> FREQ_SHIFT with r a 16-bit residual; the steps run checks each step
    begin
      real moved;
      real bound;
      moved = real'(int'(frequency - start_frequency));
      if (moved < 0.0) moved = -moved;
      bound = 32768.0 * 65536.0 / (2.0 ** freq_shift) * real'(edge_count - start_edge + 200) + 16.0;
      if (moved > bound)
        fail($sformatf("frequency moved by %0.0f in %0d samples, more than (r * 2^16) >>> FREQ_SHIFT allows (%0.0f)",
                       moved, edge_count - start_edge, bound));
    end
    position = 3.0 * real'(frequency) / 4194304.0;
    note($sformatf("canceller 0 frozen at tone position %0.4f, weights %0d %0d", position, w_i, w_q));
    if (fraction(position) < 0.1 || fraction(position) > 0.9)
      fail($sformatf("frequency adaptation left the canceller on a tone (%0.4f)", position));
    if (magnitude(position - 294.5) >= 0.5)
      fail($sformatf("frequency adaptation moved away from the carrier at 294.5 (%0.4f)", position));
    tone_c = int'($floor(position));

    // the window-start phase must turn well away from a whole turn each symbol, or a missing rotation goes unseen
    period = 3500;
    if (fraction(position * 3500.0 / 3072.0) < 0.15 || fraction(position * 3500.0 / 3072.0) > 0.85)
      fail($sformatf("tone position %0.4f turns the window-start phase by less than 0.15 of a turn a symbol", position));
    // a weight error small enough that no tone error passes two levels
    retune_carrier(0, position, 1.03, 0.08);
    demap_gain = 1.0 / 384.0;
    demap_tones = {};
    for (int t = tone_c - 2; t <= tone_c + 2; t++) begin
      demap_tones.push_back(t);
      tone_masked[t] = 1'b1;
    end
    demap_lag_samples = 0;
    floor_power = 20.0 * 5.0 * 256.0 * (1.0 / 3.0 + 1.0 / 12.0) * 3072.0;
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);

    // the demapper starts with the first window after the settings
    symbol = (out_count - index_base + 4000) / period + 1;
    demap_next_symbol = symbol;
    demap_on = 1'b1;
    for (int s = 0; s < 9; s++) begin
      @(decision_last_taken);
      wait_core(40);
      check_refine_cycles();
    end
    check_falling(symbol, 9, floor_power, 20.0, "DR2");

    // a new weight error, decisions sent late into the next window
    demap_on = 1'b0;
    wait_decisions_drained();
    // the correction now lands a symbol later, so a gain of about 1/4 keeps the fall monotonic
    demap_lag_samples = 1500;
    reg_write(A_REFINE_SHIFT, 4);
    retune_carrier(0, position, 0.97, -0.08);
    symbol = (out_count - index_base + 4000) / period + 1;
    demap_next_symbol = symbol;
    demap_on = 1'b1;
    if (magnitude(fraction(position) - 0.5) > 0.15)
      note($sformatf("carrier at %0.4f is not halfway between tones", position));
    for (int s = 0; s < 8; s++) begin
      @(decision_last_taken);
      wait_core(40);
      check_refine_cycles();
    end
    check_falling(symbol, 8, floor_power, 10.0, "late decisions");

    // DECISION_DELAY 2: decisions arrive in the second symbol after their window, so the first correction
    // reaches the window two after the first one judged
    demap_on = 1'b0;
    wait_decisions_drained();
    reg_write(A_DECISION_DELAY, 2);
    demap_lag_samples = period + 1500;
    retune_carrier(0, position, 1.03, 0.08);
    symbol = (out_count - index_base + 4000) / period + 1;
    demap_next_symbol = symbol;
    demap_on = 1'b1;
    for (int s = 0; s < 10; s++) begin
      @(decision_last_taken);
      wait_core(40);
      check_refine_cycles();
    end
    check_falling(symbol + 1, 8, floor_power, 10.0, "DECISION_DELAY 2");
    demap_on = 1'b0;
    check_maxima();
    finish_status("closed loop");
  endtask

  // move: refinement arithmetic, DR12 (a canceller moved while decisions stream), kernel access
  function automatic real kernel_re(input int words [512], input int index);
    return real'(signed'(words[index][15:0])) / 16384.0;
  endfunction

  function automatic real kernel_im(input int words [512], input int index);
    return real'(signed'(words[index][31:16])) / 16384.0;
  endfunction

  task automatic read_weight(input int c, output int w_i, output int w_q);
    logic [31:0] data;
    reg_read(8'(A_CANCELLER + 4 * c + 2), data);
    w_i = int'(signed'(data[15:0]));
    w_q = int'(signed'(data[31:16]));
  endtask

  // tone error part as the interface defines it, saturated to two levels either way
  function automatic int tone_error(input int soft_value, input int hard_value);
    int e;
    e = soft_value - hard_value * 1024;
    if (e > 2047) e = 2047;
    if (e < -2048) e = -2048;
    return e;
  endfunction

  // one symbol of decisions around tone_c; the weight must move by |sum of conj(K) e| >> REFINE_SHIFT
  task automatic refine_words(input int tone_c, input int offsets [$], input int soft_i [$], input int soft_q [$],
                              input int hard_i [$], input int hard_q [$], input bit applied, input string what,
                              output int moved_i, output int moved_q);
    int before_i;
    int before_q;
    int after_i;
    int after_q;
    real sum_re;
    real sum_im;
    real expected;
    real moved;
    read_weight(0, before_i, before_q);
    sum_re = 0.0;
    sum_im = 0.0;
    foreach (offsets[j]) begin
      int d;
      int e_i;
      int e_q;
      d = offsets[j];
      e_i = tone_error(soft_i[j], hard_i[j]);
      e_q = tone_error(soft_q[j], hard_q[j]);
      if (d >= -set_radius && d <= set_radius) begin
        real kr;
        real ki;
        kr = kernel_re(probe_words, (d + 4) * 32);
        ki = kernel_im(probe_words, (d + 4) * 32);
        sum_re += kr * e_i + ki * e_q;
        sum_im += kr * e_q - ki * e_i;
      end
      decision_queue.push_back(decision_word(j == offsets.size() - 1, tone_c + d, soft_i[j], soft_q[j],
                                             hard_i[j], hard_q[j]));
    end
    @(decision_last_taken);
    wait_core(40);
    check_refine_cycles();
    read_weight(0, after_i, after_q);
    moved_i = after_i - before_i;
    moved_q = after_q - before_q;
    expected = applied ? $sqrt(sum_re * sum_re + sum_im * sum_im) / (2.0 ** set_refine_shift) : 0.0;
    moved = $sqrt(real'(moved_i) * moved_i + real'(moved_q) * moved_q);
    // the 6-bit cosine and sine of the record allow 4.5 percent, and rounding 2 LSB
    if (moved < 0.955 * expected - 2.0 || moved > 1.045 * expected + 2.0) begin
      fail($sformatf("%s: weight moved by %0.1f, expected %0.1f", what, moved, expected));
      if (offsets.size() == 1 && applied) begin
        real size;
        size = moved * (2.0 ** set_refine_shift)
               / $sqrt(real'(tone_error(soft_i[0], hard_i[0])) ** 2 + real'(tone_error(soft_q[0], hard_q[0])) ** 2);
        for (int index = 0; index < 512; index++) begin
          real k;
          k = $sqrt(kernel_re(probe_words, index) ** 2 + kernel_im(probe_words, index) ** 2);
          if (k > 0.99 * size - 0.002 && k < 1.01 * size + 0.002)
            note($sformatf("%s: the step fits kernel word %0d", what, index));
        end
      end
    end
  endtask

  // errors given as soft minus hard, sent with hard levels 1 and -2
  task automatic refine_symbol(input int tone_c, input int offsets [$], input int errors_i [$],
                               input int errors_q [$], input bit applied, input string what);
    int soft_i [$];
    int soft_q [$];
    int hard_i [$];
    int hard_q [$];
    int moved_i;
    int moved_q;
    foreach (offsets[j]) begin
      soft_i.push_back(errors_i[j] + 1024);
      soft_q.push_back(errors_q[j] - 2048);
      hard_i.push_back(1);
      hard_q.push_back(-2);
    end
    refine_words(tone_c, offsets, soft_i, soft_q, hard_i, hard_q, applied, what, moved_i, moved_q);
  endtask

  // two symbols of 24 equal decisions whose saturated errors nearly cancel. The kernel word is 1.0, so the
  // sums are exact, and the recorded phase is the same in every symbol (bin 57 turns 171 times in 1,536
  // samples), so both sums are turned alike; the first move gives the gain of that turn and the net move
  // must be the difference of the two sums alone
  task automatic saturation_pair(input int first_i, input int first_q, input int second_i, input int second_q,
                                 input string what);
    int offsets [$];
    int soft_i [$];
    int soft_q [$];
    int hard_i [$];
    int hard_q [$];
    int moved_i [2];
    int moved_q [2];
    real sum_re [2];
    real sum_im [2];
    real gain;
    real expected;
    real net;
    real turn [2];
    real turn_gap;
    real turn_allowed;
    int saved;
    saved = probe_words[96];
    probe_words[96] = 32'h0000_4000;
    write_kernel(probe_words, 96, 96);
    for (int pass = 0; pass < 2; pass++) begin
      offsets = {};
      soft_i = {};
      soft_q = {};
      hard_i = {};
      hard_q = {};
      for (int j = 0; j < 24; j++) begin
        offsets.push_back(-1);
        soft_i.push_back(((pass == 0) ? first_i : second_i) + 3 * 1024);
        soft_q.push_back(((pass == 0) ? first_q : second_q) - 1024);
        hard_i.push_back(3);
        hard_q.push_back(-1);
      end
      sum_re[pass] = 24.0 * tone_error(soft_i[0], 3);
      sum_im[pass] = 24.0 * tone_error(soft_q[0], -1);
      refine_words(342, offsets, soft_i, soft_q, hard_i, hard_q, 1'b1, $sformatf("%s, symbol %0d", what, pass + 1),
                   moved_i[pass], moved_q[pass]);
    end
    probe_words[96] = saved;
    write_kernel(probe_words, 96, 96);
    gain = $sqrt(real'(moved_i[0]) ** 2 + real'(moved_q[0]) ** 2) * (2.0 ** set_refine_shift)
           / $sqrt(sum_re[0] ** 2 + sum_im[0] ** 2);
    expected = gain * $sqrt((sum_re[0] + sum_re[1]) ** 2 + (sum_im[0] + sum_im[1]) ** 2) / (2.0 ** set_refine_shift);
    net = $sqrt(real'(moved_i[0] + moved_i[1]) ** 2 + real'(moved_q[0] + moved_q[1]) ** 2);
    if (net < expected - 4.0 || net > expected + 4.0)
      fail($sformatf("%s: net move of the pair %0.1f, expected %0.1f (moves %0d %0d, then %0d %0d)", what, net,
                     expected, moved_i[0], moved_q[0], moved_i[1], moved_q[1]));

    // same record in both symbols, so both sums are turned by the same angle up to 2 LSB of rounding a part
    for (int pass = 0; pass < 2; pass++)
      turn[pass] = $atan2(real'(moved_q[pass]), real'(moved_i[pass])) - $atan2(sum_im[pass], sum_re[pass]);
    turn_gap = turn[0] - turn[1];
    while (turn_gap > 3.14159265358979) turn_gap -= 2.0 * 3.14159265358979;
    while (turn_gap < -3.14159265358979) turn_gap += 2.0 * 3.14159265358979;
    turn_allowed = 4.0 / $sqrt(real'(moved_i[0]) ** 2 + real'(moved_q[0]) ** 2 + 1.0)
                   + 4.0 / $sqrt(real'(moved_i[1]) ** 2 + real'(moved_q[1]) ** 2 + 1.0);
    if (turn_gap > turn_allowed || turn_gap < -turn_allowed)
      fail($sformatf("%s: the two symbols are turned %0.2f degrees apart, %0.2f allowed", what,
                     turn_gap * 180.0 / 3.14159265358979, turn_allowed * 180.0 / 3.14159265358979));
  endtask

  task automatic run_move();
    int first;
    int f;
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int w_i;
    int w_q;
    int offsets [$];
    int errors_i [$];
    int errors_q [$];
    int fft_cycles;
    logic [31:0] data;
    real load_time;
    int streamed;
    longint accepted_before;
    longint cycles_before;
    watchdog_ns = 1500000.0;
    set_carrier(0, 300.0, 342.0, 0.7);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_SYMBOL_PERIOD, 1536);
    reg_write(A_WINDOW_START, 100);
    reg_write(A_OUTPUT_DELAY, 384);
    detection_setup(2048, 40, 130, 0, value_code(1.0e10));
    reg_write(A_CANCELLER_MASK, 1);
    reg_write(A_REFINE_SHIFT, 6);
    reg_write(A_REFINE_RADIUS, 2);
    reg_write(A_DECISION_DELAY, 1);
    write_kernel(probe_words, 0, 287);
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    wait_aligned(5000);
    latency_check = 1'b1;
    detection_enable(first);
    wait_list_of_frame(first);
    check_fft_cycles();
    reg_read(A_FFT_CYCLES, data);
    fft_cycles = int'(data[15:0]);
    read_canceller(0, active, bin_index, frequency, w_i, w_q);
    if (!active || bin_index != 57 || frequency !== 32'(57) << 23 || w_i != 0 || w_q != 0)
      fail($sformatf("canceller 0: active %0d bin %0d frequency 0x%08h weights %0d %0d", active, bin_index,
                     frequency, w_i, w_q));

    // a decision with last set while REFINE is clear never closes, so it is not timed and the next symbol
    // reads the planned count
    decision_queue.push_back(decision_word(1'b1, 342, 1024, 0, 1, 0));
    wait_decisions_drained();
    wait_core(300);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);

    // corrections of a canceller assigned after the referenced window are ignored
    offsets = {0};
    errors_i = {3000};
    errors_q = {-2000};
    exact_mode = 1'b0;
    refine_symbol(342, offsets, errors_i, errors_q, 1'b0, "first symbol after assignment");
    wait_edges(3 * 1536 + 200);

    // one decision a symbol: the step size names the kernel word that was used
    reg_write(A_REFINE_RADIUS, 4);
    for (int d = -4; d <= 4; d++) begin
      offsets = {d};
      errors_i = {1900};
      errors_q = {-1300};
      refine_symbol(342, offsets, errors_i, errors_q, 1'b1, $sformatf("single decision at distance %0d", d));
    end
    offsets = {-5, 5};
    errors_i = {1800, 1800};
    errors_q = {1800, -1800};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "outside radius 4");

    // saturation at exactly 2047 and -2048, one LSB a decision made visible by 24 decisions and a shift of 1
    reg_write(A_REFINE_SHIFT, 1);
    saturation_pair(2048, 0, -2048, 0, "real part 2048 then -2048");
    saturation_pair(-2049, 0, 2047, 0, "real part -2049 then 2047");
    saturation_pair(0, 2048, 0, -2048, "imaginary part 2048 then -2048");
    saturation_pair(0, -2049, 0, 2047, "imaginary part -2049 then 2047");
    reg_write(A_REFINE_SHIFT, 6);

    // sums over several tones, cleared after each symbol, and the radius and shift settings
    reg_write(A_REFINE_RADIUS, 2);
    offsets = {-2, -1, 0, 1, 2};
    errors_i = {2000, -1500, 1900, 700, -1700};
    errors_q = {-800, 1600, -1000, 1800, 300};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "five tones");
    offsets = {0};
    errors_i = {0};
    errors_q = {0};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "sums cleared");
    offsets = {-4, -3, 3, 4};
    errors_i = {1500, 1700, -1900, 1400};
    errors_q = {1900, -1300, 1200, 1000};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "outside radius 2");
    reg_write(A_REFINE_RADIUS, 4);
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "inside radius 4");
    reg_write(A_REFINE_RADIUS, 2);
    reg_write(A_REFINE_SHIFT, 4);
    offsets = {-1, 0, 1};
    errors_i = {-900, 1200, 300};
    errors_q = {400, -700, -1100};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "REFINE_SHIFT 4");
    reg_write(A_REFINE_SHIFT, 6);

    // tone errors beyond two levels saturate, each part on its own
    offsets = {0};
    errors_i = {9000};
    errors_q = {-7000};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "tone error of about nine levels");
    offsets = {0, 1};
    errors_i = {300, -2600};
    errors_q = {-5000, 200};
    refine_symbol(342, offsets, errors_i, errors_q, 1'b1, "one part of each tone error saturated");

    // errors that need 17 bits before they saturate
    begin
      int moved_i;
      int moved_q;
      refine_words(342, '{0, -1}, '{32767, -32768}, '{-32768, 32767}, '{-32, 31}, '{31, -32}, 1'b1,
                   "soft and hard values at their limits", moved_i, moved_q);
    end

    // DR12: the carrier moves to bin 120 while corrections for the old one stream, one a cycle
    f = next_frame();
    wait_index((f - 1) * set_stride + 700);
    set_carrier(0, 0.0, 342.0, 0.0);
    set_carrier(1, 300.0, 720.0, 0.2);
    wait_index(frame_last_index(f) + 1);
    load_time = t_capture[k0 + frame_last_index(f)] + real'(fft_cycles) * core_period;
    while ($realtime < load_time - 250.0 * core_period) @(posedge core_clk);
    accepted_before = decisions_accepted;
    cycles_before = core_cycles;
    for (int j = 0; j < 500; j++)
      decision_queue.push_back(decision_word(1'b1, 342 + (j % 3) - 1, 1024 + 400, -300, 1, 0));
    wait_decisions_drained();
    streamed = int'(core_cycles - cycles_before);
    if (streamed > 500 + LAST_PAUSE * 499 + 10)
      fail($sformatf("500 decisions with last set near one carrier took %0d cycles", streamed));
    note($sformatf("500 decisions with last set took %0d cycles, %0d pauses of dec_ready so far", streamed, pauses_seen));
    wait_core(40);
    read_canceller(0, active, bin_index, frequency, w_i, w_q);
    if (!active || bin_index != 120 || frequency !== 32'(120) << 23)
      fail($sformatf("DR12: canceller 0 active %0d bin %0d frequency 0x%08h after the move", active, bin_index,
                     frequency));
    if (w_i != 0 || w_q != 0)
      fail($sformatf("DR12: moved canceller holds weights %0d %0d, the load must win", w_i, w_q));
    check_refine_cycles(1'b0);

    // a correction for a window that started before the move is ignored. DECISION_DELAY 2 reaches back to a
    // record of the old carrier, which the load leaves in place and marks invalid
    offsets = {-1, 0, 1};
    errors_i = {1400, 1900, -2000};
    errors_q = {1000, -1600, 1500};
    reg_write(A_DECISION_DELAY, 2);
    refine_symbol(720, offsets, errors_i, errors_q, 1'b0, "DR12 first symbol after the move, DECISION_DELAY 2");
    reg_write(A_DECISION_DELAY, 1);
    wait_edges(2 * 1536 + 300);
    refine_symbol(720, offsets, errors_i, errors_q, 1'b1, "DR12 after two window starts");

    // kernel words change while decisions stream
    begin
      int latencies [$];
      int latency;
      logic [31:0] unused;
      for (int j = 0; j < 2500; j++)
        decision_queue.push_back(decision_word(j == 2499, 718 + (j % 5), 1024 + 20, 20, 1, 0));
      reg_write(A_KERNEL_INDEX, 300);
      for (int j = 0; j < 8; j++) begin
        reg_access(1'b1, A_KERNEL_DATA, 32'h1234_0000 + j * 32'h0101, unused, latency);
        latencies.push_back(latency);
      end
      reg_write(A_KERNEL_INDEX, 300);
      for (int j = 0; j < 8; j++) begin
        reg_access(1'b0, A_KERNEL_DATA, 32'h0, data, latency);
        latencies.push_back(latency);
        if (data !== 32'h1234_0000 + j * 32'h0101)
          fail($sformatf("kernel word %0d written during decisions reads 0x%08h", 300 + j, data));
      end
      reg_write(A_KERNEL_INDEX, 128);
      reg_access(1'b0, A_KERNEL_DATA, 32'h0, data, latency);
      if (data !== probe_words[128]) fail($sformatf("kernel word 128 reads 0x%08h during decisions", data));
      if (decision_queue.size() == 0) fail("decision stream ended before the kernel accesses");
      wait_decisions_drained();
      latency = 0;
      foreach (latencies[j]) if (latencies[j] > latency) latency = latencies[j];
      note($sformatf("kernel accesses during decisions took up to %0d reg_clk cycles", latency));
    end
    wait_core(40);

    // a lone last decision with REFINE cleared behind it. The write takes effect about eight core cycles
    // after reg_req, so a decision sent three cycles after reg_req is past the compare and not yet written
    // back when REFINE falls. The symbol must still correct the weights, so the count is judged once REFINE
    // is set again
    begin
      real requested;
      fork
        reg_write(A_EXC_CONTROL, EXC_ENABLE);
        begin
          @(posedge reg_req);
          requested = $realtime;
          wait_core(3);
          decision_queue.push_back(decision_word(1'b1, 720, 1024 + 900, -700, 1, 0));
        end
      join
      wait_decisions_drained();
      if (last_flag_time <= requested || last_flag_time >= last_ack_time)
        fail($sformatf("last decision taken at %0.1f ns, outside the write of REFINE from %0.1f to %0.1f ns",
                       last_flag_time, requested, last_ack_time));
      wait_core(30);
      reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
      check_refine_cycles(1'b0);
    end
    check_maxima();
    finish_status("move");
  endtask

  // steps: single unflagged samples among flagged ones, so each register read shows one adaptation step of
  // every canceller
  localparam int STEP_CANCELLERS = (NUM_CANCELLERS < 4) ? NUM_CANCELLERS : 4;

  function automatic int sign_of(input longint value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  task automatic run_steps();
    int first;
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int w_i;
    int w_q;
    int step_bins [4] = '{57, 70, 85, 100};
    int quiet_edges [$];
    int freq_moves [$];
    int wi_moves [$];
    int wq_moves [$];
    int wi_before [$];
    int wq_before [$];
    int step_canceller [$];
    int step_sample [$];
    int shifts [$];
    int mus [$];
    int unflagged;
    int checked;
    int signed_checks;
    watchdog_ns = 1500000.0;
    set_carrier(0, 400.0, 6.0 * 57, 0.7);
    set_carrier(1, 320.0, 6.0 * 70, 2.1);
    set_carrier(2, 260.0, 6.0 * 85, 4.4);
    set_carrier(3, 210.0, 6.0 * 100, 1.6);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    detection_setup(2048, 40, 130, 0, value_code(1.0e10));
    reg_write(A_CANCELLER_MASK, (1 << STEP_CANCELLERS) - 1);
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    wait_aligned(5000);
    detection_enable(first);
    wait_list_of_frame(first);
    check_fft_cycles();
    for (int c = 0; c < STEP_CANCELLERS; c++) begin
      read_canceller(c, active, bin_index, frequency, w_i, w_q);
      if (!active || bin_index != step_bins[c] || frequency !== 32'(step_bins[c]) << 23)
        fail($sformatf("canceller %0d active %0d bin %0d frequency 0x%08h, expected bin %0d", c, active, bin_index,
                       frequency, step_bins[c]));
    end

    // every sample flagged from here on, apart from the chosen ones
    reg_write(A_DET_CONTROL, 0);
    reg_write(A_CONTROL, 0);
    reg_write(A_GUARD, 0);
    reg_write(A_THRESHOLD, 600);
    exact_mode = 1'b0;
    wait_edges(40);
    scene = SCENE_STEPS;
    wait_edges(200);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_ADAPT);
    unflagged = 0;
    for (int setting = 0; setting < 5; setting++) begin
      int freq_shift;
      int mu_shift;
      freq_shift = (setting == 0) ? 20 : (setting == 1) ? 16 : (setting == 2) ? 12 : (setting == 3) ? 24 : 0;
      mu_shift = (setting < 2) ? 8 : (setting < 4) ? 4 : 12;
      reg_write(A_FREQ_SHIFT, freq_shift);
      reg_write(A_MU_SHIFT, mu_shift);
      for (int step = 0; step < 6; step++) begin
        logic [31:0] before_frequency [4];
        int before_i [4];
        int before_q [4];
        int from_edge;
        int quiet;
        from_edge = edge_count;
        for (int c = 0; c < STEP_CANCELLERS; c++) begin
          reg_read(8'(A_CANCELLER + 4 * c + 1), before_frequency[c]);
          read_weight(c, before_i[c], before_q[c]);
        end
        quiet = edge_count + 6;
        quiet_at[quiet] = random_range(-300, 300);
        wait_edges(60);
        for (int c = 0; c < STEP_CANCELLERS; c++) begin
          read_canceller(c, active, bin_index, frequency, w_i, w_q);
          step_canceller.push_back(c);
          step_sample.push_back(quiet_edges.size());
          freq_moves.push_back(int'(frequency - before_frequency[c]));
          wi_moves.push_back(w_i - before_i[c]);
          wq_moves.push_back(w_q - before_q[c]);
          wi_before.push_back(before_i[c]);
          wq_before.push_back(before_q[c]);
        end
        for (int e = from_edge; e < edge_count; e++) if (!flag_hist[e]) unflagged++;
        quiet_edges.push_back(quiet);
        shifts.push_back(freq_shift);
        mus.push_back(mu_shift);
      end
    end
    if (unflagged != quiet_edges.size())
      fail($sformatf("%0d unflagged samples while stepping, expected %0d", unflagged, quiet_edges.size()));

    // the residual of each chosen sample, from the output stream
    wait_edges(set_delay + 200);
    checked = 0;
    signed_checks = 0;
    foreach (step_canceller[j]) begin
      int r;
      int found;
      int q;
      int c;
      longint step_f;
      int step_w;
      q = step_sample[j];
      c = step_canceller[j];
      found = -1;
      for (int i = out_count - 1; i >= 0 && i >= out_count - 40000; i--)
        if (out_edge[i] == quiet_edges[q]) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("no output for the sample of edge %0d", quiet_edges[q]));
        continue;
      end
      r = int'(out_value[found]);
      step_f = (longint'(r) * 65536) >>> shifts[q];
      step_w = r >>> mus[q];
      checked++;
      if ((wi_moves[j] != step_w && wi_moves[j] != -step_w) || (wq_moves[j] != step_w && wq_moves[j] != -step_w)) begin
        fail($sformatf("canceller %0d: residual %0d with MU_SHIFT %0d moved the weights by %0d %0d, expected %0d either way",
                       c, r, mus[q], wi_moves[j], wq_moves[j], step_w));
      end else if (step_w != 0) begin
        // the weight moves give the signs of cos and sin, so the frequency step is known exactly:
        // f moves by d * (R >>> FREQ_SHIFT) with d the sign of sc * w_q - ss * w_i before the step
        int sc;
        int ss;
        int d;
        int expected_move;
        sc = wi_moves[j] / step_w;
        ss = wq_moves[j] / step_w;
        d = sign_of(longint'(sc) * wq_before[j] - longint'(ss) * wi_before[j]);
        expected_move = int'(32'(longint'(d) * step_f));
        signed_checks++;
        if (freq_moves[j] != expected_move)
          fail($sformatf("canceller %0d: residual %0d with FREQ_SHIFT %0d and weights %0d %0d moved the frequency by %0d, expected %0d",
                         c, r, shifts[q], wi_before[j], wq_before[j], freq_moves[j], expected_move));
      end else if (freq_moves[j] != int'(32'(step_f)) && freq_moves[j] != int'(32'(-step_f)) && freq_moves[j] != 0) begin
        fail($sformatf("canceller %0d: residual %0d with FREQ_SHIFT %0d moved the frequency by %0d, expected %0d either way or 0",
                       c, r, shifts[q], freq_moves[j], step_f));
      end
    end
    note($sformatf("%0d single adaptation steps checked, %0d with the frequency step's sign", checked, signed_checks));
    if (checked < 25 * STEP_CANCELLERS) fail("too few adaptation steps checked");
    if (signed_checks < 20 * STEP_CANCELLERS) fail("too few frequency steps checked with their sign");
    finish_status("steps");
  endtask

  // spectrum: the detection arithmetic against the exact model, with a full list, thresholds and band limits
  // at their boundaries, scale decisions just either side of the guard bound, and a core reset in the split
  int sweep_amplitude [2];

  function automatic int predicted_sample(input int e, input real gain);
    real v;
    int sample;
    v = 0.0;
    for (int c = 0; c < 2; c++)
      v += (real'(sweep_amplitude[c]) * gain) * $cos(2.0 * 3.14159265358979 * carrier_cycles[c] * real'(e) + carrier_phase[c]);
    sample = int'($floor(v + 0.5));
    if (sample > 2047) sample = 2047;
    if (sample < -2048) sample = -2048;
    return sample;
  endfunction

  // scaled stages of the frame that starts at edge first_edge, were the carriers set to gain
  function automatic int predicted_scales(input int first_edge, input real gain);
    int samples [512];
    bit flags [512];
    int re [256];
    int im [256];
    int exponent;
    int scaled;
    for (int n = 0; n < 512; n++) begin
      samples[n] = predicted_sample(first_edge + n, gain);
      flags[n] = 1'b0;
    end
    frame_words(samples, flags, re, im);
    fft_stages(re, im, exponent, scaled);
    return scaled;
  endfunction

  task automatic set_sweep_pattern(input int pattern);
    sweep_amplitude[0] = (pattern == 0) ? 1000 : 700;
    sweep_amplitude[1] = (pattern == 0) ? 0 : 600;
  endtask

  task automatic set_sweep_gain(input real gain);
    for (int c = 0; c < 2; c++) carrier_amplitude[c] = real'(sweep_amplitude[c]) * gain;
  endtask

  task automatic run_spectrum();
    int first;
    int f;
    int ranked [10] = '{190, 45, 110, 90, 20, 160, 58, 133, 31, 72};
    real amplitude;
    int codes [256];
    real gains [$];
    int gain_patterns [$];
    logic [15:0] high_threshold;
    logic [31:0] data;
    int comb_reset_cycles [4] = '{1150, 1201, 1252, 1303};
    watchdog_ns = 4000000.0;

    // ten carriers on bin centres, their strength unrelated to the order in which their bins are decided
    amplitude = 396.0;
    foreach (ranked[j]) begin
      set_carrier(j, amplitude, 6.0 * ranked[j], 0.37 * j);
      amplitude = amplitude / 1.22;
    end
    noise_amplitude = 2.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    detection_setup(3072, 12, 205, 1, value_code(1.0e9));
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    wait_aligned(5000);
    detection_enable(first);

    // a full list: eight of ten, strongest first, the two weakest dropped. The allocator takes all eight
    // and gives the strongest three to the cancellers; without ADAPT their weights stay 0 and leave the
    // output as it is
    f = first;
    for (int j = 0; j < 3; j++) begin
      wait_list_of_frame(f);
      model_upto(f);
      check_fft_cycles();
      check_list(model_average, $sformatf("ten carriers, frame %0d", f));
      if (exact_list_bins.size() == 8) begin
        int entries [NUM_CANCELLERS];
        for (int c = 0; c < NUM_CANCELLERS; c++) entries[c] = exact_list_bins[c];
        expect_cancellers(entries, $sformatf("full list, frame %0d", f));
      end
      f++;
    end
    if (exact_list_bins.size() != 8) fail($sformatf("ten carriers give %0d list entries in the model", exact_list_bins.size()));
    reg_write(A_EXC_CONTROL, 0);

    // the same frame again and again: a threshold equal to the average does not list its bin, one below does,
    // and the band ends are inclusive
    reg_write(A_DET_CONTROL, 0);
    noise_amplitude = 0.0;
    wait_edges(3072);
    detection_enable(first);
    wait_list_of_frame(first);
    model_upto(first);
    check_list(model_average, "steady frame");
    codes = exact_code;
    reg_write(A_DET_CONTROL, 0);
    reg_write(A_TABLE_INDEX, 110);
    reg_write(A_SPECTRUM_DATA, codes[110]);
    thresholds[110] = codes[110];
    reg_write(A_TABLE_INDEX, 45);
    reg_write(A_SPECTRUM_DATA, codes[45] - 1);
    thresholds[45] = codes[45] - 1;
    reg_write(A_BAND_START, 20);
    reg_write(A_BAND_END, 159);
    detection_enable(first);
    wait_list_of_frame(first);
    model_upto(first);
    check_list(model_average, "thresholds and band at their limits");
    if (contains(exact_list_bins, 110) || !contains(exact_list_bins, 45) || !contains(exact_list_bins, 20)
        || contains(exact_list_bins, 160) || exact_list_bins.size() != 7)
      fail($sformatf("the steady frame does not put the limits where intended, the model lists %p", exact_list_bins));

    // every averaged power and threshold, read back with detection stopped before the next frame
    reg_write(A_DET_CONTROL, 0);
    if (index_now() >= (first + 1) * set_stride)
      fail("bench late to stop detection before the next frame");
    reg_write(A_TABLE_INDEX, 0);
    for (int k = 0; k < 256; k++) begin
      reg_read(A_SPECTRUM_DATA, data);
      if (int'(data[31:16]) != exact_code[k] || int'(data[15:0]) != thresholds[k])
        fail($sformatf("steady frame: SPECTRUM_DATA of bin %0d reads 0x%08h, the exact model gives 0x%04h%04h", k, data,
                       16'(exact_code[k]), 16'(thresholds[k])));
    end
    reg_write(A_BAND_START, 12);
    reg_write(A_BAND_END, 205);
    write_thresholds(45, 45, value_code(1.0e9));
    write_thresholds(110, 110, value_code(1.0e9));

    // two carriers scaled so that the largest guard bound of each stage lies just below and just above 2^14
    reg_write(A_DET_CONTROL, 0);
    reg_write(A_AVERAGE_SHIFT, 0);
    for (int c = 2; c < 10; c++) carrier_amplitude[c] = 0.0;
    set_carrier(0, 1.0, 6.0 * 37, 0.3);
    set_carrier(1, 1.0, 6.0 * 101, 1.9);
    for (int pattern = 0; pattern < 2; pattern++) begin
      int frame_edge;
      set_sweep_pattern(pattern);
      frame_edge = k0 + next_frame() * set_stride;
      for (int stage = 0; stage < 8; stage++) begin
        real low;
        real high;
        low = 0.05;
        high = 2.0;
        if (((predicted_scales(frame_edge, low) >> stage) & 1) != 0 || ((predicted_scales(frame_edge, high) >> stage) & 1) == 0)
          continue;
        for (int step = 0; step < 30; step++) begin
          real middle;
          middle = (low + high) / 2.0;
          if ((predicted_scales(frame_edge, middle) >> stage) & 1) high = middle;
          else low = middle;
        end
        gains.push_back(low);
        gains.push_back(high);
        gain_patterns.push_back(pattern);
        gain_patterns.push_back(pattern);
      end
    end
    note($sformatf("%0d frames with a stage decided at its guard bound", gains.size()));
    if (gains.size() < 16) fail("too few scale decisions found at the guard bound");
    set_sweep_pattern(gain_patterns[0]);
    set_sweep_gain(gains[0]);
    detection_enable(first);
    f = first;
    foreach (gains[j]) begin
      set_sweep_pattern(gain_patterns[j]);
      set_sweep_gain(gains[j]);
      wait_list_of_frame(f);
      model_upto(f);
      check_list_exact($sformatf("pattern %0d gain %0.6f, frame %0d", gain_patterns[j], gains[j], f));
      f++;
    end

    // a core reset in the middle of the split, then the first list after it
    f = next_frame();
    wait_index(frame_last_index(f) + 1);
    wait_core(1200);
    #(3.1);
    reset_in_traffic(RESET_CORE);
    recovered("core reset during the split");
    reg_write(A_FRAME_STRIDE, 3072);
    detection_enable(first);
    wait_list_of_frame(first);
    model_upto(first);
    check_list_exact("first list after a core reset in the split");

    // a carrier at bin 129, the first of the high half, whose sum of squares after the split lies between
    // 2^28 and 2^29, past the guard level, which only a last stage left unscaled gives
    reg_write(A_DET_CONTROL, 0);
    reg_write(A_AVERAGE_SHIFT, 0);
    for (int c = 0; c < carriers; c++) carrier_amplitude[c] = 0.0;
    begin
      longint squares [256];
      int predicted [256];
      int exponent;
      int frame_edge;
      bit found;
      real level;
      found = 1'b0;
      frame_edge = k0 + next_frame() * set_stride;
      level = 2000.0;
      for (int step = 0; step < 150 && !found; step++) begin
        set_carrier(0, level, 6.0 * 129, 0.7);
        carrier_frame(frame_edge, squares, predicted, exponent);
        if (squares[129] >= (64'sd1 <<< 28) && squares[129] < (64'sd1 <<< 29)) found = 1'b1;
        else level = level * 0.98;
      end
      if (!found) fail("no level of a carrier at bin 129 gives a sum of squares between 2^28 and 2^29");

      // bin 129 is marked last but one, after bin 128 has arrived, so its threshold waits longer than any
      // other. It lies below the average by 256 codes, or by one code with bit 8 clear, so that bit 8
      // decides the mark
      high_threshold = predicted[129][8] ? 16'(predicted[129] - 256) : 16'(predicted[129] - 1);
      if (high_threshold[8]) fail($sformatf("bin 129 gets code 0x%04h, whose threshold cannot rest on bit 8", predicted[129]));
      write_thresholds(129, 129, int'(high_threshold));
      detection_enable(first);
      wait_list_of_frame(first);
      model_upto(first);
      check_list_exact($sformatf("carrier at bin 129, level %0.1f, threshold 0x%04h", level, high_threshold));
      if (exact_list_bins.size() == 0 || exact_list_bins[0] != 129)
        fail($sformatf("a carrier at bin 129 is not first in the model's list %p", exact_list_bins));
      write_thresholds(129, 129, value_code(1.0e9));
    end

    // bin 128 is decided last, after both halves. Against its left neighbour it is marked on an equal code
    // and not on a code one below, with the same neighbour code in both frames, so that every bit of that
    // code decides one of the two
    reg_write(A_DET_CONTROL, 0);
    carrier_amplitude[0] = 0.0;
    begin
      longint squares [256];
      int predicted [256];
      int exponent;
      int frame_edge;
      real level_equal;
      real level_below;
      int left_code;
      bit found;
      frame_edge = k0 + next_frame() * set_stride;
      found = 1'b0;
      for (int outer = 0; outer < 8 && !found; outer++) begin
        real left_level;
        real equal_levels [int];
        real below_levels [int];
        left_level = 600.0 + 7.0 * outer;
        for (int step = 0; step < 400; step++) begin
          real level;
          level = left_level * (0.96 + 0.0002 * step);
          set_carrier(0, left_level, 6.0 * 127, 0.4);
          set_carrier(1, level, 6.0 * 128, 1.5);
          carrier_frame(frame_edge, squares, predicted, exponent);
          if (predicted[128] > predicted[129] && predicted[128] > thresholds[128]) begin
            if (predicted[128] == predicted[127]) equal_levels[predicted[127]] = level;
            if (predicted[128] == predicted[127] - 1) below_levels[predicted[127]] = level;
          end
        end
        foreach (equal_levels[code]) begin
          if (!found && below_levels.exists(code)) begin
            found = 1'b1;
            left_code = code;
            level_equal = equal_levels[code];
            level_below = below_levels[code];
            set_carrier(0, left_level, 6.0 * 127, 0.4);
          end
        end
      end
      if (!found) fail("no pair of levels puts bin 128 on and one below the code of bin 127");
      for (int j = 0; j < 2 && found; j++) begin
        string relation;
        if (j == 0) relation = "level with";
        else relation = "one code below";
        set_carrier(1, (j == 0) ? level_equal : level_below, 6.0 * 128, 1.5);
        detection_enable(first);
        wait_list_of_frame(first);
        model_upto(first);
        check_list_exact($sformatf("bin 128 %s bin 127 at code 0x%04h", relation, left_code));
        if (exact_code[127] != left_code || contains(exact_list_bins, 128) != (j == 0))
          fail($sformatf("bins 127 and 128 not where intended, codes 0x%04h 0x%04h, the model lists %p", exact_code[127],
                         exact_code[128], exact_list_bins));
        reg_write(A_DET_CONTROL, 0);
      end
    end

    // a comb on the even bins, each one a peak, and a core reset at points of the averaging pass. Neighbours
    // are in opposite phase at every frame start, so the window leaves nothing in the odd bins, and the comb
    // frame is the first after ENABLE rises, so its averages are its own powers. After each reset only a
    // carrier above the band remains, so the mark of a bin whose decision the reset cut off must not reach
    // the next list. That carrier is strong and off its bin centre so that the output finds its place again
    // after the reset, which a silent or periodic input would not allow
    carrier_amplitude[0] = 0.0;
    carrier_amplitude[1] = 0.0;
    foreach (comb_reset_cycles[j]) begin
      reg_write(A_DET_CONTROL, 0);
      carrier_amplitude[97] = 0.0;
      for (int b = 12; b <= 204; b += 2)
        set_carrier((b - 12) / 2, 21.0, 6.0 * b,
                    (((b / 2) % 2 == 1) ? 3.14159265358979 : 0.0) - 2.0 * 3.14159265358979 * real'((b * k0) % 512) / 512.0);
      detection_enable(first);
      begin
        longint squares [256];
        int predicted [256];
        int exponent;
        int peaks;
        carrier_frame(k0 + first * set_stride, squares, predicted, exponent);
        peaks = 0;
        for (int b = 12; b <= 204; b += 2)
          if (predicted[b] > thresholds[b] && predicted[b] >= predicted[b - 1] && predicted[b] > predicted[b + 1]) peaks++;
        if (peaks != 97) fail($sformatf("the comb marks %0d of its 97 bins", peaks));
      end
      wait_index(frame_last_index(first) + 1);
      wait_core(comb_reset_cycles[j]);
      #(3.1);
      reset_in_traffic(RESET_CORE);
      for (int c = 0; c < carriers; c++) carrier_amplitude[c] = 0.0;
      set_carrier(97, 1500.0, 6.0 * 240.37, 0.9);
      recovered("core reset during the averaging pass");
      detection_enable(first);
      wait_list_of_frame(first);
      model_upto(first);
      check_list_exact($sformatf("carrier above the band after a core reset %0d cycles into a comb frame", comb_reset_cycles[j]));
      if (exact_list_bins.size() != 0) fail("a carrier above the band lists bins in the model");
    end
    finish_status("spectrum");
  endtask

  // estimate: every canceller on a bin centre with weights from the refinement and no adaptation, so its
  // phase advances by bin * 2^23 a sample from 0 at its load and each residual is known to the bit
  int sine_magnitude [256];

  function automatic int nco_sine(input int phase);
    int quadrant;
    int index;
    int value;
    quadrant = (phase >> 8) & 3;
    index = phase & 255;
    value = sine_magnitude[(quadrant & 1) ? 255 - index : index];
    return (quadrant >= 2) ? -value : value;
  endfunction

  function automatic int canceller_estimate(input int w_i, input int w_q, input int phase);
    longint sum;
    sum = longint'(w_i) * nco_sine((phase + 256) & 1023) + longint'(w_q) * nco_sine(phase & 1023);
    return int'(sum >>> 15);
  endfunction

  // residual of the sample of edge e with canceller c loaded just before the sample of edge origin[c]
  function automatic int model_residual(input int e, input int origin [NUM_CANCELLERS], input int centres [NUM_CANCELLERS],
                                        input int w_i [NUM_CANCELLERS], input int w_q [NUM_CANCELLERS]);
    longint r;
    r = 16 * longint'(x_hist[e]);
    for (int c = 0; c < NUM_CANCELLERS; c++)
      r -= canceller_estimate(w_i[c], w_q[c], ((e - origin[c]) * 2 * centres[c]) & 1023);
    if (r > 32767) r = 32767;
    if (r < -32768) r = -32768;
    return int'(r);
  endfunction

  localparam int REFINE_SYMBOLS = 3;
  localparam int REFINE_BURST = 24;

  function automatic int saturate_to(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  // one symbol's correction of a bin-centred canceller on tone tone_c: the sum of (conj(K) * e) >>> 14 over
  // the tones within REFINE_RADIUS, turned by the 6-bit cosine and sine recorded at sample phase phase,
  // shifted by 5 + REFINE_SHIFT and added to the weights
  task automatic refine_exact(input int tone_c, input int phase, input int tones [$], input int errors_i [$],
                              input int errors_q [$], input int symbols [$], input int symbol,
                              inout int w_i, inout int w_q);
    int sum_re;
    int sum_im;
    int record_cos;
    int record_sin;
    longint turned_i;
    longint turned_q;
    sum_re = 0;
    sum_im = 0;
    foreach (tones[j]) begin
      int d;
      int kr;
      int ki;
      d = tones[j] - tone_c;
      if (symbols[j] != symbol || d < -set_radius || d > set_radius) continue;
      kr = int'(signed'(probe_words[(d + 4) * 32][15:0]));
      ki = int'(signed'(probe_words[(d + 4) * 32][31:16]));
      sum_re = saturate_to(longint'(sum_re) + ((kr * errors_i[j] + ki * errors_q[j]) >>> 14), 18);
      sum_im = saturate_to(longint'(sum_im) + ((kr * errors_q[j] - ki * errors_i[j]) >>> 14), 18);
    end
    record_cos = nco_sine((phase + 256) & 1023) >>> 10;
    record_sin = nco_sine(phase) >>> 10;
    turned_i = longint'(sum_re) * record_cos + longint'(sum_im) * record_sin;
    turned_q = longint'(sum_re) * record_sin - longint'(sum_im) * record_cos;
    w_i = saturate_to(longint'(w_i) + saturate_to(turned_i >>> (5 + set_refine_shift), 18), 16);
    w_q = saturate_to(longint'(w_q) + saturate_to(turned_q >>> (5 + set_refine_shift), 18), 16);
  endtask

  task automatic run_estimate();
    int first;
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int centres [NUM_CANCELLERS];
    int w_i [NUM_CANCELLERS];
    int w_q [NUM_CANCELLERS];
    int origin [NUM_CANCELLERS];
    int start_edge;
    int samples [$];
    int values [$];
    bit found;
    int mismatches;
    int candidate_bins [3] = '{57, 70, 85};
    int refine_offsets [$] = '{-4, -3, -1, 0, 2, 3};
    int refine_tone [$];
    int refine_error_i [$];
    int refine_error_q [$];
    int refine_symbol_of [$];
    watchdog_ns = 1000000.0;
    set_carrier(0, 400.0, 6.0 * 57, 0.7);
    set_carrier(1, 320.0, 6.0 * 70, 2.1);
    set_carrier(2, 260.0, 6.0 * 85, 4.4);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    reg_write(A_SYMBOL_PERIOD, 1536);
    reg_write(A_WINDOW_START, 100);
    reg_write(A_REFINE_SHIFT, 0);
    reg_write(A_REFINE_RADIUS, 2);
    detection_setup(2048, 40, 130, 0, value_code(1.0e10));
    write_kernel(probe_words, 0, 287);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    wait_aligned(5000);
    detection_enable(first);
    wait_list_of_frame(first);
    model_upto(first);
    check_list(model_average, "estimate first frame");
    reg_write(A_DET_CONTROL, 0);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      read_canceller(c, active, bin_index, frequency, w_i[c], w_q[c]);
      centres[c] = candidate_bins[c];
      if (!active || bin_index != centres[c] || frequency !== 32'(centres[c]) << 23)
        fail($sformatf("canceller %0d active %0d bin %0d frequency 0x%08h, expected bin %0d", c, active, bin_index,
                       frequency, centres[c]));
    end

    // small input from here on, so that the residual is mostly the estimates
    for (int c = 0; c < 3; c++) carrier_amplitude[c] = 0.0;
    noise_amplitude = 3.0;
    exact_mode = 1'b0;

    // four window starts after the loads, then three symbols of corrections near every canceller, read
    // through DECISION_DELAY 3, 2 and 1. Radius 3 puts tones 3 away inside the window and 4 away outside
    reg_write(A_REFINE_RADIUS, 3);
    wait_edges(4 * 1536 + 300);
    for (int symbol = 0; symbol < REFINE_SYMBOLS; symbol++) begin
      reg_write(A_DECISION_DELAY, 3 - symbol);
      for (int c = 0; c < NUM_CANCELLERS; c++)
        foreach (refine_offsets[j]) begin
          int e_i;
          int e_q;
          e_i = random_range(-1900, 1900);
          e_q = random_range(-1900, 1900);
          refine_tone.push_back(6 * centres[c] + refine_offsets[j]);
          refine_error_i.push_back(e_i);
          refine_error_q.push_back(e_q);
          refine_symbol_of.push_back(symbol);
          decision_queue.push_back(decision_word(c == NUM_CANCELLERS - 1 && j == refine_offsets.size() - 1,
                                                 6 * centres[c] + refine_offsets[j], e_i + 1024, e_q - 1024, 1, -1));
        end
      @(decision_last_taken);
      wait_core(40);
      check_refine_cycles();
      wait_edges(1536);
    end

    // lone decisions with last set one a cycle, each a symbol of its own, so the queue fills behind the
    // rotation of the one before
    for (int j = 0; j < REFINE_BURST; j++) begin
      int c;
      int d;
      int e_i;
      int e_q;
      c = j % NUM_CANCELLERS;
      d = refine_offsets[random_range(0, refine_offsets.size() - 1)];
      e_i = random_range(-1900, 1900);
      e_q = random_range(-1900, 1900);
      refine_tone.push_back(6 * centres[c] + d);
      refine_error_i.push_back(e_i);
      refine_error_q.push_back(e_q);
      refine_symbol_of.push_back(REFINE_SYMBOLS + j);
      decision_queue.push_back(decision_word(1'b1, 6 * centres[c] + d, e_i + 1024, e_q - 1024, 1, -1));
    end
    wait_decisions_drained();
    wait_core(40);
    check_refine_cycles(1'b0);

    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      read_weight(c, w_i[c], w_q[c]);
      note($sformatf("canceller %0d on bin %0d holds weights %0d %0d", c, centres[c], w_i[c], w_q[c]));
      if (w_i[c] == 0 && w_q[c] == 0) fail($sformatf("canceller %0d received no correction", c));
    end

    // residuals of the next 3,000 samples
    start_edge = edge_count + 10;
    wait_edges(3000 + set_delay + 300);
    for (int i = 0; i < out_count && i < MAX_OUTPUTS; i++)
      if (out_edge[i] >= start_edge && out_edge[i] < start_edge + 3000) begin
        samples.push_back(out_edge[i]);
        values.push_back(int'(out_value[i]));
      end
    if (samples.size() < 2990) fail($sformatf("only %0d residuals for the estimate check", samples.size()));

    // each load took one cycle after the one before, so the origins lie a few samples apart
    found = 1'b0;
    for (int base = 0; base < 512 && !found; base++)
      for (int d1 = -2; d1 <= 4 && !found; d1++)
        for (int d2 = -2; d2 <= 4 && !found; d2++) begin
          bit fits;
          origin[0] = base;
          if (NUM_CANCELLERS > 1) origin[1] = base + d1;
          if (NUM_CANCELLERS > 2) origin[2] = base + d1 + d2;
          for (int c = 3; c < NUM_CANCELLERS; c++) origin[c] = origin[2];
          fits = 1'b1;
          for (int j = 0; j < 64 && fits; j++)
            if (model_residual(samples[j], origin, centres, w_i, w_q) != values[j]) fits = 1'b0;
          if (fits) found = 1'b1;
        end
    if (!found) begin
      fail("no phase origin of the cancellers fits the first 64 residuals");
    end else begin
      mismatches = 0;
      foreach (samples[j]) begin
        int expected;
        expected = model_residual(samples[j], origin, centres, w_i, w_q);
        if (expected != values[j]) begin
          mismatches++;
          fail($sformatf("residual of edge %0d (x %0d) is %0d, the cancellers' estimates give %0d", samples[j],
                         x_hist[samples[j]], values[j], expected));
        end
      end
      note($sformatf("%0d residuals compared to the bit with origins %0d %0d %0d, %0d differ", samples.size(),
                     origin[0] % 512, origin[NUM_CANCELLERS > 1 ? 1 : 0] - origin[0],
                     origin[NUM_CANCELLERS > 2 ? 2 : 0] - origin[0], mismatches));

      // the origins give the phase recorded at every window start, the same in each symbol since
      // 1,536 samples turn a bin-centred carrier a whole number of times
      for (int c = 0; c < NUM_CANCELLERS; c++) begin
        int phase;
        int model_i;
        int model_q;
        phase = ((k0 + set_window_start - origin[c]) * 2 * centres[c]) & 1023;
        model_i = 0;
        model_q = 0;
        for (int symbol = 0; symbol < REFINE_SYMBOLS + REFINE_BURST; symbol++)
          refine_exact(6 * centres[c], phase, refine_tone, refine_error_i, refine_error_q, refine_symbol_of,
                       symbol, model_i, model_q);
        if (model_i != w_i[c] || model_q != w_q[c])
          fail($sformatf("canceller %0d after %0d corrected symbols holds weights %0d %0d, the exact model gives %0d %0d",
                         c, REFINE_SYMBOLS + REFINE_BURST, w_i[c], w_q[c], model_i, model_q));
      end
    end
    finish_status("estimate");
  endtask

  // workload: carriers (DR4 at the band edges), impulses, OFDM data and decisions on every tone
  task automatic run_workload();
    int first;
    int f;
    int symbol;
    int entries [$];
    int powers [$];
    int held [$];
    real carrier_power;
    real final_power;
    watchdog_ns = 2000000.0;
    set_carrier(0, 250.0, 1.81e6 / 24414.0625, 0.5);
    set_carrier(1, 250.0, 29.98e6 / 24414.0625, 2.5);
    set_carrier(2, 400.0, 615.4, 4.0);
    noise_amplitude = 2.0;
    ofdm_amplitude = 3.0;
    mask_tones_near_carriers(6);
    run_start(SCENE_MIX, 300);
    reg_write(A_THRESHOLD, 1800);
    reg_write(A_GUARD, 3);
    schedule_impulses(lead_until + 500, lead_until + 60000, 900, 2500, 2047);
    reg_write(A_MU_SHIFT, 8);
    reg_write(A_FREQ_SHIFT, 18);
    reg_write(A_REFINE_SHIFT, 5);
    reg_write(A_REFINE_RADIUS, 2);
    detection_setup(3072, 12, 205, 2, value_code(1.0e10));
    write_kernel(kernel_words, 0, 287);
    wait_aligned(5000);
    latency_check = 1'b1;
    ofdm_first_symbol = (edge_count - k0) / 3072 + 1;
    ofdm_on = 1'b1;
    detection_enable(first);
    exact_mode = 1'b0;
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_ADAPT | EXC_REFINE);

    // DR4: both band-edge carriers listed and assigned
    wait_list_of_frame(first);
    model_frame(first);
    check_fft_cycles();
    check_list(model_average, "workload first frame");
    read_list(entries, powers);
    if (!contains(entries, 12)) fail("DR4: the carrier at 1.81 MHz (bin 12) is not listed");
    if (!contains(entries, 205)) fail("DR4: the carrier at 29.98 MHz (bin 205) is not listed");
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      bit active;
      int bin_index;
      logic [31:0] frequency;
      int w_i;
      int w_q;
      read_canceller(c, active, bin_index, frequency, w_i, w_q);
      if (active) held.push_back(bin_index);
    end
    if (!contains(held, 12)) fail("DR4: no canceller on bin 12");
    if (!contains(held, 205)) fail("DR4: no canceller on bin 205");
    if (!contains(held, 103)) fail("no canceller on bin 103");

    // decisions on every tone of the band, one symbol after another
    symbol = (out_count - index_base + 200) / 3072 + 1;
    if (symbol < ofdm_first_symbol) symbol = ofdm_first_symbol;
    demap_all_tones = 1'b1;
    demap_next_symbol = symbol;
    demap_on = 1'b1;
    f = first + 1;
    fork
      begin
        for (int j = 0; j < 6; j++) begin
          wait_list_of_frame(f);
          check_fft_cycles();
          f++;
        end
      end
      begin
        for (int s = 0; s < 6; s++) begin
          @(decision_last_taken);
          wait_core(40);
          check_refine_cycles();
        end
      end
    join
    demap_on = 1'b0;
    wait_decisions_drained();

    // the last symbol's residual near the carriers against the carriers themselves
    carrier_power = 0.0;
    for (int c = 0; c < 3; c++) carrier_power += (16.0 * carrier_amplitude[c] * 1536.0) ** 2;
    final_power = residual_power[demap_next_symbol - 1];
    note($sformatf("residual near the carriers %0.1f dB below the carriers",
                   10.0 * $log10(carrier_power / (final_power + 1.0))));
    if (final_power > 0.01 * carrier_power)
      fail($sformatf("residual near the carriers only %0.1f dB below them",
                     10.0 * $log10(carrier_power / (final_power + 1.0))));

    check_maxima();
    $display("FIGURE fft_cycles %0d", fft_cycles_max_seen);
    $display("FIGURE refine_cycles %0d", refine_cycles_max_seen);
    if (fft_cycles_max_seen > 1600) fail("fft_cycles over 1600");
    if (refine_cycles_max_seen > 16) fail("refine_cycles over 16");
    check_sample_count("workload");
    finish_status("workload");
  endtask

  // resets: each alone in mid-traffic, an access in the first cycle after each, minimum lengths
  bit decision_traffic;

  initial begin
    decision_traffic = 1'b0;
    forever begin
      @(posedge core_clk);
      if (decision_traffic && decision_queue.size() < 4)
        decision_queue.push_back(decision_word(random_word() % 8 == 0, random_range(74, 1228),
                                               random_range(-3000, 3000), random_range(-3000, 3000), 1, -1));
    end
  end

  // assert the chosen pins together and release each after its own length; a length of 0 is the minimum
  task automatic pulse(input int which, input real length = 0.0);
    real core_length;
    real adc_length;
    real reg_length;
    core_length = (length > 0.0) ? length : CORE_RESET_CYCLES * core_period;
    adc_length = (length > 0.0) ? length : ADC_RESET_CYCLES * adc_period;
    reg_length = (length > 0.0) ? length : REG_RESET_CYCLES * reg_period;
    if (which & RESET_CORE) core_rst_n = 1'b0;
    if (which & RESET_CORE) core_assert_time = $realtime;
    if (which & RESET_ADC) adc_rst_n = 1'b0;
    if (which & RESET_REG) reg_rst_n = 1'b0;
    if (which & RESET_CORE) settings_defaults();
    if (which & RESET_CORE) expected_status = 0;
    fork
      if (which & RESET_CORE) begin
        #(core_length);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (which & RESET_ADC) begin
        #(adc_length);
        adc_rst_n = 1'b1;
      end
      if (which & RESET_REG) begin
        #(reg_length);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // a reset of the given domains, with the loss window the specification allows
  task automatic reset_in_traffic(input int which, input real length = 0.0);
    int assert_edge;
    assert_edge = edge_count;
    pulse(which, length);
    if (which & RESET_CORE) begin
      next_edge = assert_edge;
      open_gap(GAP_CORE, assert_edge, edge_count + 300);
    end
    else if (which & RESET_ADC) open_gap(GAP_ADC, assert_edge - 24, edge_count + 300);
  endtask

  // an adc reset released 0.5 ns before a core edge and at least 11 ns before the next adc edge. The settings
  // request then passes the core side as early as it can and waits at the adc side for its crossing logic to
  // leave reset, so the first written sample is set by the adc reset synchronizer alone
  task automatic adc_reset_ahead_of_core();
    real core_edge;
    real start;
    real candidate;
    real adc_edge;
    real release_at;
    int assert_edge;
    @(posedge core_clk);
    core_edge = $realtime;
    #1;
    start = $realtime;
    assert_edge = edge_count;
    release_at = 0.0;
    for (int k = 1; k < 100 && release_at == 0.0; k++) begin
      candidate = core_edge + k * core_period - 0.5;
      adc_edge = t_capture[edge_count - 1];
      while (adc_edge <= candidate) adc_edge += adc_period;
      if (candidate - start >= ADC_RESET_CYCLES * adc_period && adc_edge - candidate >= 11.0) release_at = candidate;
    end
    if (release_at == 0.0) begin
      fail("no release time found ahead of a core edge");
      release_at = start + ADC_RESET_CYCLES * adc_period;
    end
    pulse(RESET_ADC, release_at - start);
    open_gap(GAP_ADC, assert_edge - 24, edge_count + 300);
  endtask

  task automatic recovered(input string what);
    int start;
    reg_expect(A_ID, DESIGN_ID, what);
    if (core_rst_n && set_delay != 384) reg_write(A_OUTPUT_DELAY, 384);
    start = core_cycles;
    while (gap_open && core_cycles - start < 6000) @(posedge core_clk);
    if (gap_open) fail($sformatf("%s: output did not resume", what));
    wait_core(100);
    if (!aligned) begin
      fail($sformatf("%s: output lost its order", what));
      aligned = 1'b1;
    end
  endtask

  // every unit behind a clock gate, read after the power-up reset. A random start can leave a reset
  // chain low from time 0, so these flops see no reset edge and are cleared only by a gated clock edge
  // inside the reset; a unit whose enable started low would otherwise keep its start state
  task automatic check_gated_units();
    int flagged_before;
    int checked_before;
    int codes [8];

    // detection engine
    reg_expect(A_JAMMER_COUNT, 32'h0, "JAMMER_COUNT after the power-up reset");
    for (int j = 0; j < 8; j++)
      reg_expect(8'(A_JAMMER + j), 32'h0, $sformatf("JAMMER%0d after the power-up reset", j));
    reg_expect(A_FRAME_EXPONENT, 32'h0, "FRAME_EXPONENT after the power-up reset");
    reg_expect(A_FFT_CYCLES, 32'h0, "FFT_CYCLES after the power-up reset");

    // the engine's average writes share port 0 of the spectrum table with these writes
    reg_write(A_TABLE_INDEX, 120);
    for (int j = 0; j < 8; j++) begin
      codes[j] = int'(random_word() & 32'hFFFF);
      thresholds[120 + j] = codes[j];
      reg_write(A_SPECTRUM_DATA, codes[j]);
    end
    reg_write(A_TABLE_INDEX, 120);
    for (int j = 0; j < 8; j++)
      reg_expect_masked(A_SPECTRUM_DATA, 32'hFFFF, codes[j],
                        $sformatf("threshold of bin %0d written after the power-up reset", 120 + j));

    // cancellers
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      reg_expect(8'(A_CANCELLER + 4 * c), 32'h0, $sformatf("CANCELLER_STATE %0d after the power-up reset", c));
      reg_expect(8'(A_CANCELLER + 4 * c + 1), 32'h0, $sformatf("CANCELLER_FREQUENCY %0d after the power-up reset", c));
      reg_expect(8'(A_CANCELLER + 4 * c + 2), 32'h0, $sformatf("CANCELLER_WEIGHT %0d after the power-up reset", c));
    end

    // no list has been made since the reset, so the allocator has nothing to assign
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    wait_core(50);
    for (int c = 0; c < NUM_CANCELLERS; c++)
      reg_expect(8'(A_CANCELLER + 4 * c), 32'h0, $sformatf("CANCELLER_STATE %0d with ENABLE set and no list", c));

    // refinement: a lone symbol takes the planned cycles and moves no weight
    reg_expect(A_REFINE_CYCLES, 32'h0, "REFINE_CYCLES after the power-up reset");
    reg_expect(A_REFINE_CYCLES_MAX, 32'h0, "REFINE_CYCLES_MAX after the power-up reset");
    decision_queue.push_back(decision_word(1'b1, 400, 900, -700, 1, -1));
    wait_decisions_drained();
    wait_core(40);
    check_refine_cycles();
    for (int c = 0; c < NUM_CANCELLERS; c++)
      reg_expect(8'(A_CANCELLER + 4 * c + 2), 32'h0, $sformatf("CANCELLER_WEIGHT %0d after a symbol with no canceller", c));
    reg_write(A_EXC_CONTROL, 0);

    // interpolator: the first burst after the reset is rebuilt exactly by the output check
    wait_aligned(5000);
    scene = SCENE_SMALL_RAMP;
    wait_edges(600);
    reg_write(A_THRESHOLD, 500);
    reg_write(A_GUARD, 3);
    wait_edges(200);
    flagged_before = flagged_total;
    checked_before = exact_checked;
    impulse_at[edge_count + 50] = 1900;
    wait_edges(set_delay + 300);
    if (flagged_total - flagged_before != 4)
      fail($sformatf("first burst after the power-up reset: the bench flagged %0d samples, expected 4",
                     flagged_total - flagged_before));
    if (exact_checked - checked_before < set_delay)
      fail($sformatf("first burst after the power-up reset: only %0d outputs compared", exact_checked - checked_before));
    reg_write(A_THRESHOLD, 12'hFFF);
    reg_write(A_GUARD, 4);
    wait_edges(100);
    scene = SCENE_RAMP;
  endtask

  task automatic run_resets();
    int which;
    int count_before;
    logic [31:0] data;
    int expected_guard;
    real ack_time;
    watchdog_ns = 2000000.0;

    // all three together at the minimum length, from whatever state the start left
    run_start(SCENE_RAMP, 300);
    reg_write(A_OUTPUT_DELAY, 384);
    check_gated_units();
    decision_traffic = 1'b1;
    wait_aligned(5000);
    wait_core(300);

    // adc reset alone in mid-traffic; the core keeps its samples and counts on
    reg_read(A_SAMPLE_COUNT, data);
    count_before = int'(data);
    wait_core(random_range(20, 60));
    reset_in_traffic(RESET_ADC, 300.0);
    recovered("adc reset alone");
    reg_read(A_SAMPLE_COUNT, data);
    if (int'(data) <= count_before) fail("SAMPLE_COUNT went back after an adc reset alone");

    // reg reset alone during a read; the read is carried out again afterwards
    fork
      begin
        reg_read(A_ID, data);
        if (data !== DESIGN_ID) fail($sformatf("read across a reg reset returned 0x%08h", data));
      end
      begin
        wait_reg(2);
        #(random_range(1, 15));
        pulse(RESET_REG, 400.0);
      end
    join
    recovered("reg reset alone");

    // first cycle after a reg reset: a request at once
    pulse(RESET_REG);
    reg_expect(A_OUTPUT_DELAY, 384, "request in the first cycle after a reg reset");

    // core reset alone during a write; the write is carried out after the reset
    fork
      begin
        reg_write(A_GUARD, 77);
      end
      begin
        wait_reg(1);
        #(3.0);
        reset_in_traffic(RESET_CORE, 500.0);
      end
    join
    reg_expect(A_GUARD, 77, "write across a core reset");
    reg_expect(A_THRESHOLD, 12'hFFF, "threshold after a core reset");
    recovered("core reset alone");

    // first cycle after a core reset: output, decision and register request at once
    @(posedge core_clk);
    #1;
    out_ready = 1'b0;
    reset_in_traffic(RESET_CORE);
    @(posedge core_clk);
    #1;
    out_ready = 1'b1;
    reg_expect(A_ID, DESIGN_ID, "request in the first cycle after a core reset");
    recovered("core reset at its minimum length");

    // first cycle after an adc reset: the first sample is taken or lost, never out of order
    reset_in_traffic(RESET_ADC);
    recovered("adc reset at its minimum length");

    // the earliest settings arrival after an adc reset
    for (int n = 0; n < 3; n++) begin
      adc_reset_ahead_of_core();
      recovered("adc reset released ahead of a core edge");
    end

    // the adc domain keeps the threshold and guard across its own reset
    scene = SCENE_SMALL_RAMP;
    wait_edges(2100);
    reg_write(A_THRESHOLD, 500);
    reg_write(A_GUARD, 3);
    wait_edges(200);
    impulse_at[edge_count + 50] = 1900;
    wait_edges(600);
    count_before = flagged_total;
    reset_in_traffic(RESET_ADC);
    recovered("adc reset with the impulse settings");
    wait_edges(300);
    impulse_at[edge_count + 50] = -1900;
    impulse_at[edge_count + 150] = 1900;
    wait_edges(set_delay + 400);
    if (flagged_total - count_before != 8) fail($sformatf("the bench flagged %0d samples, expected 8", flagged_total - count_before));
    reg_write(A_THRESHOLD, 12'hFFF);
    wait_edges(100);
    scene = SCENE_RAMP;
    wait_edges(500);

    // each reset at its minimum length in each cycle of a register write; after a core reset the register
    // holds its reset value unless the request was still high at the release and was carried out again
    for (int kind = 0; kind < 2; kind++) begin
      which = (kind == 0) ? RESET_CORE : RESET_REG;
      for (int offset = 0; offset < 12; offset++) begin
        expected_guard = 100 + offset;
        ack_time = -1.0;
        fork
          begin
            reg_write(A_GUARD, expected_guard);
            ack_time = last_ack_time;
          end
          begin
            wait_reg(offset);
            #(random_range(2, 17));
            reset_in_traffic(which);
          end
        join
        if (which == RESET_CORE && ack_time < core_release_time) begin
          expected_guard = 4;
          set_guard = 4;
        end
        reg_expect(A_GUARD, expected_guard, $sformatf("guard after a reset %0d cycles into its write", offset));
        recovered($sformatf("reset %0d at register cycle %0d", which, offset));
      end
    end

    // a core reset in each cycle of a read: an acknowledge before the release carries the value that the
    // core read before the reset, a later one the reset value. Cycles 4 to 8 hold the answer's crossing, so
    // there the reset steps through the reg_clk period in 2 ns
    for (int offset = 0; offset < 12; offset++) begin
      for (int step = 0; step < ((offset >= 4 && offset <= 8) ? 10 : 1); step++) begin
        logic [31:0] read_value;
        int latency;
        real delay;
        delay = (offset >= 4 && offset <= 8) ? 0.5 + 2.0 * step : real'(random_range(2, 17));
        if (set_delay != 384) fail("OUTPUT_DELAY not 384 before a read across a core reset");
        fork
          begin
            reg_access(1'b0, A_OUTPUT_DELAY, 32'h0, read_value, latency);
            ack_time = last_ack_time;
          end
          begin
            wait_reg(offset);
            #(delay);
            reset_in_traffic(RESET_CORE);
          end
        join
        if (ack_time < core_release_time && read_value !== 32'd384)
          fail($sformatf("read acknowledged during a core reset %0d cycles and %0.1f ns into it returned %0d, expected 384",
                         offset, delay, read_value));
        if (ack_time > core_release_time && read_value !== 32'd1024)
          fail($sformatf("read carried out after a core reset %0d cycles and %0.1f ns into it returned %0d, expected 1024",
                         offset, delay, read_value));
        recovered($sformatf("core reset at register read cycle %0d", offset));
      end
    end
    note($sformatf("%0d acknowledges rose while core_rst_n was low", acks_in_core_reset));

    // each reset at its minimum length in each cycle of a sample crossing
    for (int kind = 0; kind < 3; kind++) begin
      which = (kind == 0) ? RESET_ADC : (kind == 1) ? RESET_CORE : (RESET_CORE | RESET_ADC | RESET_REG);
      for (int offset = 0; offset < 6; offset++) begin
        @(posedge adc_clk);
        wait_core(offset);
        #(0.5 + random_unit() * 10.0);
        reset_in_traffic(which);
        recovered($sformatf("reset %0d at core cycle %0d after a sample", which, offset));
      end
    end

    // all three together from a random point
    wait_core(random_range(1, 500));
    #(random_unit() * 20.0);
    reset_in_traffic(RESET_CORE | RESET_ADC | RESET_REG);
    recovered("all resets together");
    decision_traffic = 1'b0;
    wait_decisions_drained();
    check_sample_count("resets");
    finish_status("resets");
  endtask

  // delaylimit: OUTPUT_DELAY at the top of its range

  // lag over OUTPUT_DELAY of the outputs since first_output, which must follow each other sample by sample
  task automatic measure_outputs(input int first_output, input string what, output int lag_low, output int lag_high);
    int unmatched;
    int skipped;
    int lag;
    int later;
    unmatched = 0;
    later = 0;
    skipped = 0;
    lag_low = NO_VALUE;
    lag_high = -NO_VALUE;
    for (int i = first_output; i < out_count; i++) begin
      if (out_edge[i] < 0) begin
        unmatched++;
        continue;
      end
      if (i > first_output && out_edge[i - 1] >= 0 && out_edge[i] != out_edge[i - 1] + 1) begin
        if (skipped == 0)
          fail($sformatf("%s: output %0d is the sample of edge %0d, the one before it that of edge %0d",
                         what, i, out_edge[i], out_edge[i - 1]));
        skipped++;
      end
      // first sample not captured before the transfer, which only moves forward
      if (later <= out_edge[i]) later = out_edge[i] + 1;
      while (later < edge_count && t_capture[later] < t_out[i]) later++;
      lag = later - out_edge[i] - 1 - set_delay;
      if (lag < lag_low) lag_low = lag;
      if (lag > lag_high) lag_high = lag;
    end
    if (unmatched > 0) fail($sformatf("%s: %0d outputs match no sample", what, unmatched));
    if (skipped > 0) fail($sformatf("%s: %0d breaks in the sample order", what, skipped));
  endtask

  // with out_ready high, one transfer a sample at the lag measured at the reset value of OUTPUT_DELAY
  task automatic check_stream(input int samples, input int lag_low, input int lag_high, input string what);
    int first_output;
    int first_edge;
    int outputs;
    int low;
    int high;
    first_output = out_count;
    first_edge = edge_count;
    wait_edges(samples);
    outputs = out_count - first_output;
    if (outputs < samples - 2 || outputs > samples + 2)
      fail($sformatf("%s: %0d transfers while %0d samples arrived", what, outputs, edge_count - first_edge));
    measure_outputs(first_output, what, low, high);
    if (outputs == 0) return;
    if (low < lag_low || high > lag_high)
      fail($sformatf("%s: samples left %0d to %0d samples after OUTPUT_DELAY %0d, expected %0d to %0d",
                     what, low, high, set_delay, lag_low, lag_high));
    else note($sformatf("%s: %0d transfers for %0d samples, lag over OUTPUT_DELAY %0d to %0d", what, outputs,
                        edge_count - first_edge, low, high));
  endtask

  task automatic run_delaylimit();
    int lag_low;
    int lag_high;
    int first_output;
    int low;
    int high;
    watchdog_ns = 800000.0;
    run_start(SCENE_RAMP, 300);
    wait_aligned(5000);
    wait_edges(1500);
    latency_check = 1'b1;

    // reference lag at the reset value
    first_output = out_count;
    wait_edges(2048);
    measure_outputs(first_output, "OUTPUT_DELAY 1024", lag_low, lag_high);
    note($sformatf("lag over OUTPUT_DELAY 1024: %0d to %0d samples", lag_low, lag_high));
    if (lag_low < 0 || lag_high - lag_low > 2)
      fail($sformatf("lag over OUTPUT_DELAY 1024 from %0d to %0d samples", lag_low, lag_high));

    // 2046 stores the top of the range
    reg_write(A_OUTPUT_DELAY, 2046);
    reg_expect(A_OUTPUT_DELAY, DELAY_HIGH, "write of 2046");
    wait_edges(DELAY_HIGH - 1024 + 256);
    check_stream(3 * 2048, lag_low, lag_high, "OUTPUT_DELAY written as 2046");
    read_status_expect("OUTPUT_DELAY written as 2046");

    // stalls of the whole slack, one at each phase of the sample clock against the core clock
    first_output = out_count;
    for (int k = 0; k < 10; k++) begin
      wait_core(100 + k);
      #1;
      out_ready = 1'b0;
      #(real'(2048 - set_delay) * adc_period);
      out_ready = 1'b1;
    end
    wait_core(100);
    measure_outputs(first_output, "stalls of 2048 - OUTPUT_DELAY sample periods", low, high);
    read_status_expect("stalls of 2048 - OUTPUT_DELAY sample periods");
    check_stream(2048, lag_low, lag_high, "after the stalls");

    // 2047 as well
    reg_write(A_OUTPUT_DELAY, 2047);
    reg_expect(A_OUTPUT_DELAY, DELAY_HIGH, "write of 2047");
    wait_edges(256);
    check_stream(3 * 2048, lag_low, lag_high, "OUTPUT_DELAY written as 2047");
    read_status_expect("OUTPUT_DELAY written as 2047");
    check_sample_count("delay limit");
  endtask

  // longburst: a long burst that meets a full queue, and one that does not

  task automatic schedule_burst(input int first, input int length);
    for (int e = first; e < first + length; e++) impulse_at[e] = (random_word() & 1) ? 1500 : -1500;
  endtask

  // every sample of a burst leaves as zero
  task automatic check_zeros(input int first, input int length, input string what);
    int seen;
    int nonzero;
    seen = 0;
    nonzero = 0;
    for (int i = 0; i < out_count && i < MAX_OUTPUTS; i++) begin
      if (out_edge[i] < first || out_edge[i] >= first + length) continue;
      seen++;
      if (out_value[i] != 0) nonzero++;
    end
    if (seen != length || nonzero > 0)
      fail($sformatf("%s: %0d of its %0d samples left, %0d of them not zero", what, seen, length, nonzero));
  endtask

  task automatic run_longburst();
    int first;
    int long_first;
    watchdog_ns = 400000.0;
    run_start(SCENE_SMALL_RAMP, 300);
    wait_aligned(5000);
    reg_write(A_CONTROL, 1);
    reg_write(A_OUTPUT_DELAY, 1024);
    reg_write(A_THRESHOLD, 300);
    reg_write(A_GUARD, 0);
    wait_edges(200);
    clear_status();
    read_status_expect("before the bursts");

    // four short bursts fill the queue, a long one follows
    first = edge_count + 40;
    for (int b = 0; b < 4; b++) schedule_burst(first + 20 * b, 3);
    long_first = first + 120;
    schedule_burst(long_first, 300);
    wait_edges(long_first + 300 + 40 - edge_count);
    if (expected_status != (STATUS_QUEUE_FULL | STATUS_BURST_LONG))
      fail($sformatf("bench model gives STATUS 0x%01h for the bursts, they were planned to fill the queue",
                     expected_status));
    read_status_expect("long burst that met a full queue");
    wait_edges(set_delay + 200);
    check_zeros(long_first, 300, "long burst that met a full queue");
    read_status_expect("long burst that met a full queue, after it left");

    // alone
    clear_status();
    first = edge_count + 40;
    schedule_burst(first, 300);
    wait_edges(300 + 80);
    if (expected_status != STATUS_BURST_LONG)
      fail($sformatf("bench model gives STATUS 0x%01h for a lone long burst", expected_status));
    read_status_expect("lone long burst");
    wait_edges(set_delay + 200);
    check_zeros(first, 300, "lone long burst");
    if (exact_checked < 3000) fail($sformatf("only %0d outputs compared", exact_checked));
    check_sample_count("long bursts");
  endtask

  // scan: a test session from functional operation, shift, capture, return to shift and exit
  localparam real SCAN_PERIOD = 40.0;
  localparam int CONTROL_CHAIN = 6;

  // scan_clk starts 18 ns after scan_en rises, scan_out[15] is taken ahead of each rising edge
  task automatic scan_shift(input bit bits [$], output bit seen [$]);
    seen = {};
    scan_in[15] = bits[0];
    scan_en = 1'b1;
    #18.0;
    foreach (bits[k]) begin
      seen.push_back(scan_out[15]);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if (k + 1 < bits.size()) scan_in[15] = bits[k + 1];
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  task automatic check_chain(input bit expected [$], input bit seen [$], input int from, input string what);
    for (int k = 0; k < expected.size(); k++)
      if (seen[from + k] !== expected[k])
        fail($sformatf("%s: scan_out[15] bit %0d is %b, expected %b", what, from + k, seen[from + k], expected[k]));
  endtask

  task automatic run_scan();
    bit load [$];
    bit unload [$];
    bit seen [$];
    bit counts [$];
    watchdog_ns = 300000.0;
    run_start(SCENE_RAMP, 300);
    wait_aligned(5000);
    reg_write(A_OUTPUT_DELAY, 384);
    wait_edges(600);

    // entry, reg_clk stopped low
    reg_clock_on = 1'b0;
    #(reg_period);
    if (reg_clk !== 1'b0) fail("reg_clk not stopped low");
    test_session = 1'b1;
    test_mode = 1'b1;
    #200.0;

    // shift: ten marker bits, then a core count of 2 and an adc count of 0
    for (int k = 0; k < 10; k++) load.push_back(random_word() & 1);
    counts = {1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    load = {load, counts};
    scan_shift(load, seen);
    check_chain(load[0:load.size() - CONTROL_CHAIN - 1], seen, CONTROL_CHAIN, "first load");

    // capture
    scan_en = 1'b0;
    #200.0;

    // return to shift, unloading the counts and loading zero counts
    for (int k = 0; k < 6; k++) unload.push_back(random_word() & 1);
    for (int k = 0; k < CONTROL_CHAIN; k++) unload.push_back(1'b0);
    scan_shift(unload, seen);
    check_chain(counts, seen, 0, "unload after the capture");
    check_chain(unload[0:5], seen, CONTROL_CHAIN, "second load");

    // exit, then every reset with test_mode low
    scan_en = 1'b0;
    #100.0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    reg_clock_on = 1'b1;
    reset_in_traffic(RESET_CORE | RESET_ADC | RESET_REG);
    test_session = 1'b0;
    recovered("after the scan session");
    wait_edges(1000);
    check_sample_count("after the scan session");
  endtask

  // pairing and latency: REFINE_CYCLES of each symbol that closes

  // a symbol whose last decision the port takes while REFINE is set closes after the planned chain, or
  // LAST_PAUSE cycles after the symbol before it when the compare still holds that one's last decision
  bit symbols_logged = 1'b0;
  real symbol_done = 0.0;
  int symbol_counts [$];
  int symbol_count_max = 0;

  always @(posedge core_clk) begin
    if (symbols_logged && core_rst_n && core_release_edges >= 2 && dec_valid === 1'b1 && dec_ready === 1'b1
        && dec_data[55] && (set_exc & EXC_REFINE) != 0) begin
      real done;
      done = $realtime + REFINE_CYCLES_PLANNED * core_period;
      if (done < symbol_done + LAST_PAUSE * core_period) done = symbol_done + LAST_PAUSE * core_period;
      symbol_done = done;
      symbol_counts.push_back(int'((done - $realtime) / core_period));
      if (symbol_counts[$] > symbol_count_max) symbol_count_max = symbol_counts[$];
    end
  end

  task automatic forget_symbols();
    symbol_counts = {};
    symbol_count_max = 0;
    symbol_done = 0.0;
  endtask

  task automatic expect_symbol_counts(input string what);
    logic [31:0] data;
    wait_decisions_drained();
    wait_core(40);
    reg_read(A_REFINE_CYCLES, data);
    if (symbol_counts.size() == 0) begin
      if (data != 0) fail($sformatf("%s: REFINE_CYCLES %0d before any symbol closed", what, data));
    end else if (int'(data) != symbol_counts[$]) begin
      fail($sformatf("%s: REFINE_CYCLES %0d, the last symbol took %0d", what, data, symbol_counts[$]));
    end
    reg_read(A_REFINE_CYCLES_MAX, data);
    if (int'(data) != symbol_count_max)
      fail($sformatf("%s: REFINE_CYCLES_MAX %0d, the largest symbol took %0d", what, data, symbol_count_max));
  endtask

  // a few decisions within two tones of the held carriers
  task automatic symbol_near_carriers(input int decisions);
    for (int j = 0; j < decisions; j++)
      decision_queue.push_back(decision_word(j == decisions - 1, 6 * (60 + 3 * (j % NUM_CANCELLERS)) + random_range(-2, 2),
                                             1024 + random_range(-900, 900), -1024 + random_range(-900, 900), 1, -1));
  endtask

  // the allocator takes one canceller to each carrier at bins 60, 63, 66 and so on, then detection stops
  task automatic hold_cancellers();
    int first;
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int w_i;
    int w_q;
    reg_write(A_OUTPUT_DELAY, 384);
    reg_write(A_FRAME_STRIDE, 2048);
    reg_write(A_BAND_START, 50);
    reg_write(A_BAND_END, 80);
    reg_write(A_AVERAGE_SHIFT, 0);
    write_window();
    write_thresholds(50, 80, value_code(1.0e10));
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    detection_enable(first);
    wait_list_of_frame(first);
    reg_write(A_DET_CONTROL, 0);

    // the next frame had started before the write, so its list still comes and must find the carriers
    wait_list_of_frame(first + 1);
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      read_canceller(c, active, bin_index, frequency, w_i, w_q);
      if (!active || bin_index != 60 + 3 * c)
        fail($sformatf("canceller %0d active %0d on bin %0d, expected bin %0d", c, active, bin_index, 60 + 3 * c));
    end
  endtask

  task automatic run_pairing();
    longint taken;
    logic [31:0] data;
    watchdog_ns = 600000.0;
    for (int c = 0; c < NUM_CANCELLERS; c++) set_carrier(c, 400.0 - 30.0 * c, 6.0 * (60 + 3 * c), 0.7 + c);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    wait_aligned(5000);
    symbols_logged = 1'b1;

    // core reset while a last decision waits at the port, so it is taken with REFINE at its reset value. The
    // reset is asserted between core edges, so the bench's checks of the ports in reset see them settled
    #5;
    fork
      reset_in_traffic(RESET_CORE);
      begin
        wait (core_rst_n === 1'b0);
        decision_queue.push_back(decision_word(1'b1, 400, 1024 + 300, -1024 - 200, 1, -1));
      end
    join
    forget_symbols();
    recovered("core reset with a last decision at the port");
    wait_decisions_drained();
    if (last_flag_time <= core_release_time)
      fail($sformatf("last decision taken at %0.1f ns, before the core reset ended at %0.1f ns", last_flag_time,
                     core_release_time));
    reg_expect(A_EXC_CONTROL, 0, "EXC_CONTROL after the core reset");
    wait_core(300);
    expect_symbol_counts("last decision taken with REFINE clear after the core reset");
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    for (int s = 0; s < 2; s++) begin
      symbol_near_carriers(3);
      expect_symbol_counts($sformatf("refined symbol %0d after the core reset", s + 1));
    end

    // case A: cancellers held on carriers, two symbols with REFINE clear between refined ones
    exact_mode = 1'b0;
    hold_cancellers();
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    for (int s = 0; s < 2; s++) begin
      symbol_near_carriers(4);
      expect_symbol_counts($sformatf("refined symbol %0d near the carriers", s + 1));
    end
    reg_write(A_EXC_CONTROL, EXC_ENABLE);
    for (int s = 0; s < 2; s++) begin
      symbol_near_carriers(3);
      wait_decisions_drained();
      wait_core(300);
      expect_symbol_counts($sformatf("symbol %0d with REFINE clear", s + 1));
    end
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    symbol_near_carriers(4);
    expect_symbol_counts("refined symbol after REFINE was set again");

    // case B: symbols of one decision each, as fast as dec_ready allows, read while they stream
    for (int j = 0; j < 48; j++) symbol_near_carriers(1);
    while (decision_queue.size() > 0) begin
      reg_read(A_REFINE_CYCLES, data);
      if (!contains(symbol_counts, int'(data)))
        fail($sformatf("REFINE_CYCLES %0d while single-decision symbols stream, no symbol took that", data));
    end
    expect_symbol_counts("single-decision symbols with dec_valid held high");

    // one idle cycle between them
    for (int j = 0; j < 16; j++) begin
      taken = decisions_accepted;
      symbol_near_carriers(1);
      while (decisions_accepted == taken) begin
        @(posedge core_clk);
        #2;
      end
    end
    expect_symbol_counts("single-decision symbols one idle cycle apart");
    note($sformatf("%0d symbols closed since the core reset, the largest took %0d cycles", symbol_counts.size(),
                   symbol_count_max));
    finish_status("pairing");
  endtask

  // latency: every canceller within reach of one decision, so each decision takes every pass
  int unsigned schedule_state;

  function automatic int schedule_range(input int low, input int high);
    schedule_state ^= schedule_state << 13;
    schedule_state ^= schedule_state >> 17;
    schedule_state ^= schedule_state << 5;
    return low + int'(schedule_state % (high - low + 1));
  endfunction

  function automatic int carrier_tone(input logic [31:0] frequency);
    return int'((longint'(frequency) * 3) >> 22);
  endfunction

  task automatic cancellers_near(input int tone, input int reach, output bit near, output string where);
    bit active;
    int bin_index;
    logic [31:0] frequency;
    int w_i;
    int w_q;
    near = 1'b1;
    where = "";
    for (int c = 0; c < NUM_CANCELLERS; c++) begin
      read_canceller(c, active, bin_index, frequency, w_i, w_q);
      where = $sformatf("%s %0d", where, carrier_tone(frequency));
      if (!active) where = {where, " (idle)"};
      if (!active || carrier_tone(frequency) < tone - reach || carrier_tone(frequency) > tone + reach) near = 1'b0;
    end
  endtask

  int latency_largest = 0;

  task automatic check_latency(input string what);
    logic [31:0] data;
    reg_read(A_REFINE_CYCLES, data);
    if (int'(data) < REFINE_CYCLES_PLANNED || data > 16)
      fail($sformatf("%s: REFINE_CYCLES %0d, outside %0d to 16", what, data, REFINE_CYCLES_PLANNED));
    if (int'(data) > latency_largest) latency_largest = int'(data);
  endtask

  task automatic run_latency();
    int lengths [3] = '{1, 3, 8};
    bit near;
    string where;
    bit streaming;
    logic [31:0] data;
    watchdog_ns = 800000.0;
    for (int c = 0; c < NUM_CANCELLERS; c++) set_carrier(c, 400.0 - 30.0 * c, 6.0 * (60 + 3 * c), 0.7 + c);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    wait_aligned(5000);
    exact_mode = 1'b0;
    hold_cancellers();

    // one carrier at bin 67.5 draws every canceller to tone 405. At three cancellers the lowest one, 45 tones
    // away, is drawn only by a strong noiseless carrier, and then only from some start phases (0.3 is one)
    for (int c = 0; c < NUM_CANCELLERS; c++) carrier_amplitude[c] = 0.0;
    noise_amplitude = 0.0;
    set_carrier(NUM_CANCELLERS, 1800.0, 405.0, 0.3);
    reg_write(A_FREQ_SHIFT, 12);
    reg_write(A_MU_SHIFT, 6);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_ADAPT);
    near = 1'b0;
    for (int poll = 0; poll < 30 && !near; poll++) begin
      wait_edges(1000);
      cancellers_near(405, 2, near, where);
    end
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    reg_write(A_REFINE_RADIUS, 4);
    cancellers_near(405, 2, near, where);
    if (!near) fail($sformatf("cancellers at tones%s, not all within two tones of 405", where));
    note($sformatf("cancellers at tones%s", where));

    // symbols of 1, 3 and 8 decisions on tone 405, each decision as soon as the one before is taken
    near_many_carriers = 1'b1;
    foreach (lengths[k]) begin
      for (int j = 0; j < lengths[k]; j++)
        decision_queue.push_back(decision_word(j == lengths[k] - 1, 405, 1024 + random_range(-900, 900),
                                               -1024 + random_range(-900, 900), 1, -1));
      wait_decisions_drained();
      wait_core(40);
      check_latency($sformatf("symbol of %0d decisions on tone 405", lengths[k]));
    end

    // random lengths and spacings from a fixed seed, read while they stream
    schedule_state = 32'h5EED_0405 ^ seed;
    streaming = 1'b1;
    fork
      begin
        for (int s = 0; s < 60; s++) begin
          int length;
          int spacing;
          length = schedule_range(1, 8);
          spacing = schedule_range(0, 24);
          for (int j = 0; j < length; j++)
            decision_queue.push_back(decision_word(j == length - 1, 405 + schedule_range(-1, 1),
                                                   1024 + random_range(-900, 900), -1024 + random_range(-900, 900), 1, -1));
          while (decision_queue.size() > 0) @(posedge core_clk);
          wait_core(spacing);
        end
        streaming = 1'b0;
      end
      while (streaming) check_latency("random symbols on tone 405");
    join
    wait_core(40);
    check_latency("after the random symbols");
    near_many_carriers = 1'b0;
    reg_read(A_REFINE_CYCLES_MAX, data);
    if (int'(data) < latency_largest || data > 16)
      fail($sformatf("REFINE_CYCLES_MAX %0d, largest REFINE_CYCLES read %0d, bound 16", data, latency_largest));
    note($sformatf("REFINE_CYCLES read up to %0d, REFINE_CYCLES_MAX %0d", latency_largest, data));
    finish_status("latency");
  endtask

  // back to back: symbols near every canceller, each last decision taken as soon as dec_ready allows

  // a decision near every canceller takes one pass for every two of them, and a symbol of one such decision
  // takes one cycle more for each pass after the first
  localparam int PASSES_NEAR_ALL = (NUM_CANCELLERS + 1) / 2;
  localparam int SINGLE_NEAR_ALL = REFINE_CYCLES_PLANNED + PASSES_NEAR_ALL - 1;

  // each symbol whose last decision is taken with REFINE set, and the least count it can take: that of a
  // single-decision symbol, or the passes of its own decisions after the earliest close of the symbol before,
  // whichever is later
  bit closes_logged = 1'b0;
  int close_decisions = 0;
  real close_taken [$];
  real close_earliest [$];
  int close_least [$];
  int close_readings [$];

  always @(posedge core_clk) begin
    if (closes_logged && core_rst_n && core_release_edges >= 2 && dec_valid === 1'b1 && dec_ready === 1'b1
        && (set_exc & EXC_REFINE) != 0) begin
      close_decisions++;
      if (dec_data[55]) begin
        real earliest;
        earliest = $realtime + SINGLE_NEAR_ALL * core_period;
        if (close_earliest.size() > 0
            && earliest < close_earliest[$] + close_decisions * PASSES_NEAR_ALL * core_period)
          earliest = close_earliest[$] + close_decisions * PASSES_NEAR_ALL * core_period;
        close_taken.push_back($realtime);
        close_earliest.push_back(earliest);
        close_least.push_back(int'((earliest - $realtime) / core_period));
        close_decisions = 0;
      end
    end
  end

  // a reading must be the count of a symbol taken at least that long before the acknowledge, no less than its
  // least count, and with no later symbol bound to have closed before the read began. The register is written
  // after the close and the value read may have crossed to reg_clk before the request, so the read is taken to
  // begin eight reg_clk cycles early
  task automatic read_close_count(input string what, output int count);
    logic [31:0] data;
    real asked;
    bit possible;
    asked = $realtime - 8.0 * reg_period;
    reg_read(A_REFINE_CYCLES, data);
    count = int'(data);
    close_readings.push_back(count);
    if (count > 16) fail($sformatf("%s: REFINE_CYCLES %0d, bound 16", what, count));
    possible = 1'b0;
    foreach (close_taken[k])
      if (count >= close_least[k] && close_taken[k] + count * core_period <= last_ack_time
          && (k == close_taken.size() - 1 || close_taken[k + 1] + 16.0 * core_period > asked))
        possible = 1'b1;
    if (!possible)
      fail($sformatf("%s: REFINE_CYCLES %0d, the count of no symbol that can be the newest to close within 16 cycles",
                     what, count));
  endtask

  task automatic run_backtoback();
    int tone;
    int count;
    int least;
    int decisions;
    int symbols;
    bit spaced;
    string spacing;
    bit near;
    bit streaming;
    string where;
    string counts;
    logic [31:0] data;
    watchdog_ns = 600000.0;
    for (int c = 0; c < NUM_CANCELLERS; c++) set_carrier(c, 400.0 - 30.0 * c, 6.0 * (60 + 3 * c), 0.7 + c);
    noise_amplitude = 1.0;
    run_start(SCENE_MIX, 300);
    wait_aligned(5000);
    exact_mode = 1'b0;
    hold_cancellers();

    // one carrier midway between the outer cancellers draws them all onto it
    tone = 6 * 60 + 9 * (NUM_CANCELLERS - 1);
    for (int c = 0; c < NUM_CANCELLERS; c++) carrier_amplitude[c] = 0.0;
    noise_amplitude = 0.0;
    set_carrier(NUM_CANCELLERS, 1500.0, real'(tone), 0.3);
    reg_write(A_FREQ_SHIFT, 12);
    reg_write(A_MU_SHIFT, 6);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_ADAPT);
    wait_edges(4500);
    reg_write(A_REFINE_RADIUS, 4);
    reg_write(A_REFINE_SHIFT, 8);
    reg_write(A_EXC_CONTROL, EXC_ENABLE | EXC_REFINE);
    cancellers_near(tone, 2, near, where);
    note($sformatf("cancellers at tones%s", where));
    if (!near) begin
      fail($sformatf("cancellers at tones%s, not all within two tones of %0d", where, tone));
      finish_status("backtoback");
      return;
    end

    // n symbols of one decision each, dec_valid held high. Every one of them takes the same count, and
    // REFINE_CYCLES_MAX covers the symbols that are not read
    near_many_carriers = 1'b1;
    closes_logged = 1'b1;
    counts = "";
    for (int n = 1; n <= 8; n++) begin
      for (int j = 0; j < n; j++)
        decision_queue.push_back(decision_word(1'b1, tone, 1024 + random_range(-900, 900),
                                               -1024 + random_range(-900, 900), 1, -1));
      wait_decisions_drained();
      wait_core(40);
      read_close_count($sformatf("%0d single-decision symbols back to back", n), count);
      if (count != SINGLE_NEAR_ALL)
        fail($sformatf("%0d single-decision symbols back to back: REFINE_CYCLES %0d, expected %0d", n, count,
                       SINGLE_NEAR_ALL));
      counts = $sformatf("%s %0d", counts, count);
      wait_core(250);
    end
    reg_read(A_REFINE_CYCLES_MAX, data);
    if (int'(data) != SINGLE_NEAR_ALL)
      fail($sformatf("REFINE_CYCLES_MAX %0d after the single-decision symbols, expected %0d", data, SINGLE_NEAR_ALL));
    note($sformatf("REFINE_CYCLES after 1 to 8 single-decision symbols:%s, REFINE_CYCLES_MAX %0d", counts, data));

    // groups of symbols of one to three decisions, back to back or one idle cycle apart, read while they stream
    schedule_state = 32'h5EED_0378 ^ seed;
    for (int g = 0; g < 12; g++) begin
      symbols = schedule_range(4, 13);
      spaced = schedule_range(0, 1);
      spacing = spaced ? "one idle cycle apart" : "back to back";
      streaming = 1'b1;
      counts = "";
      fork
        begin
          for (int s = 0; s < symbols; s++) begin
            while (spaced && decision_queue.size() > 0) begin
              @(posedge core_clk);
              #2;
            end
            decisions = schedule_range(1, 3);
            for (int j = 0; j < decisions; j++)
              decision_queue.push_back(decision_word(j == decisions - 1, tone + schedule_range(-1, 1),
                                                     1024 + random_range(-900, 900), -1024 + random_range(-900, 900),
                                                     1, -1));
          end
          while (decision_queue.size() > 0) @(posedge core_clk);
          streaming = 1'b0;
        end
        while (streaming) begin
          read_close_count($sformatf("group %0d of %0d symbols streaming", g, symbols), count);
          counts = $sformatf("%s %0d", counts, count);
        end
      join
      wait_core(40);
      read_close_count($sformatf("group %0d of %0d symbols", g, symbols), count);
      note($sformatf("group %0d, %0d symbols %s: REFINE_CYCLES%s, then %0d", g, symbols, spacing, counts, count));
    end

    // the largest count since the reset covers every reading and every symbol's least count
    near_many_carriers = 1'b0;
    closes_logged = 1'b0;
    reg_read(A_REFINE_CYCLES_MAX, data);
    count = 0;
    foreach (close_readings[k]) if (close_readings[k] > count) count = close_readings[k];
    least = 0;
    foreach (close_least[k]) if (close_least[k] > least) least = close_least[k];
    if (data > 16) fail($sformatf("REFINE_CYCLES_MAX %0d, bound 16", data));
    if (int'(data) < count) fail($sformatf("REFINE_CYCLES_MAX %0d, REFINE_CYCLES read %0d", data, count));
    if (int'(data) < least) fail($sformatf("REFINE_CYCLES_MAX %0d, a symbol took at least %0d", data, least));
    note($sformatf("%0d symbols, REFINE_CYCLES read up to %0d, least counts up to %0d, REFINE_CYCLES_MAX %0d",
                   close_taken.size(), count, least, data));
    finish_status("backtoback");
  endtask

  // run control
  string test_names [$];
  real test_start = 0.0;
  int errors_before_test = 0;

  // settings, models, queues, counters and ports as a run of its own starts
  task automatic bench_defaults();

    // run
    rng_state = 32'h9E37_79B9 ^ seed;
    adc_period = 13.333;
    reg_period = 20.0;
    if (test_name == "fullrate") adc_period = core_period;
    watchdog_ns = 2.0e6;
    test_start = $realtime;
    error_prints = 0;
    errors_before_test = errors;

    // register host and the bench copies of the settings
    ticket_next = 0;
    ticket_serving = 0;
    last_ack_time = 0.0;
    core_release_time = 0.0;
    acks_in_core_reset = 0;
    reg_clock_on = 1'b1;

    // input history, from edge 0 again
    for (int e = 0; e <= edge_count && e < MAX_EDGES; e++) begin
      x_hist[e] = 0;
      captured[e] = 0;
      flag_hist[e] = 0;
      exact_hist[e] = 0;
      burst_of[e] = 0;
      t_capture[e] = 0.0;
      file_expected[e] = 0;
    end
    edge_count = 0;
    adc_release_edge = 0;
    adc_assert_edge = 0;
    set_delay_min = 1024;
    settings_defaults();
    expected_status = 0;

    // scene and stimulus
    scene = SCENE_ZERO;
    quiet_at.delete();
    impulse_at.delete();
    lead_until = 1 << 30;
    carriers = 0;
    for (int c = 0; c < 100; c++) begin
      carrier_amplitude[c] = 0.0;
      carrier_cycles[c] = 0.0;
      carrier_phase[c] = 0.0;
    end
    noise_amplitude = 0.0;
    exact_mode = 1'b1;
    ofdm_on = 1'b0;
    ofdm_amplitude = 0.0;
    ofdm_first_symbol = 0;
    ofdm_cached_symbol = -1;
    for (int t = 0; t < 1536; t++) tone_masked[t] = 1'b0;
    file_words = {};
    file_position = 0;
    file_segment = 0;
    file_header_pending = 1'b0;
    file_end_pending = 1'b0;
    file_done = 1'b0;
    k0 = 0;
    k0_known = 1'b0;

    // detector and burst model
    det_mean = 0;
    det_count = 0;
    last_good_residual = 0;
    in_burst = 1'b0;
    for (int b = 0; b < burst_count; b++) begin
      burst_start[b] = 0;
      burst_length[b] = 0;
      burst_a[b] = 0;
      burst_b[b] = 0;
      burst_closed[b] = 1'b0;
      burst_zero[b] = 1'b0;
      burst_predict[b] = 1'b0;
      burst_exact[b] = 1'b0;
    end
    burst_count = 0;
    flagged_total = 0;

    // output stream and its checks
    for (int i = 0; i < out_count && i < MAX_OUTPUTS; i++) begin
      out_value[i] = 0;
      out_edge[i] = 0;
      t_out[i] = 0.0;
    end
    out_count = 0;
    transfers = 0;
    index_base = 0;
    next_edge = 0;
    aligned = 1'b0;
    gap_open = 1'b0;
    gaps_seen = 0;
    dropped_last_gap = 0;
    exact_checked = 0;
    file_checked = 0;
    latency_check = 1'b0;
    late_before = 1'b0;
    late_now = 1'b0;
    test_session = 1'b0;
    nominal_lead = 0;

    // decision stream and demapper
    decision_queue = {};
    decision_time = {};
    decisions_accepted = 0;
    last_flag_time = 0.0;
    decision_traffic = 1'b0;
    near_many_carriers = 1'b0;
    pauses_seen = 0;
    demap_on = 1'b0;
    demap_all_tones = 1'b0;
    demap_radius = 2;
    demap_lag_samples = 0;
    demap_next_symbol = 0;
    demap_gain = 1.0 / 96.0;
    demap_tones = {};
    residual_power.delete();
    demap_symbols_done = 0;

    // detection model and tables
    load_tables();
    for (int k = 0; k < 256; k++) begin
      thresholds[k] = 16'hFFFF;
      model_average[k] = 0.0;
      exact_code[k] = 0;
      exact_power[k] = 0;
    end
    model_average_valid = 1'b0;
    model_last_frame = -1;
    detection_first = 0;
    exact_list_bins = {};
    exact_list_codes = {};
    exact_exponent = 0;
    exact_scaled_stages = 0;
    fft_cycles_max_seen = 0;
    refine_cycles_max_seen = 0;

    // records of single runs
    registers = {};
    symbols_logged = 1'b0;
    forget_symbols();
    latency_largest = 0;
    closes_logged = 1'b0;
    close_decisions = 0;
    close_taken = {};
    close_earliest = {};
    close_least = {};
    close_readings = {};

    // ports
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    adc_data = 12'h0;
    out_ready = 1'b1;
    dec_valid = 1'b0;
    dec_data = 56'h0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
  endtask

  // after a test of a list: the checks and the traffic stop, every domain is reset, and the clocks stop low
  task automatic hold_between_tests();
    aligned = 1'b0;
    latency_check = 1'b0;
    demap_on = 1'b0;
    decision_traffic = 1'b0;
    decision_queue = {};
    scan_en = 1'b0;
    test_mode = 1'b0;
    reg_clock_on = 1'b1;
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    adc_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg(8);
    clocks_on = 1'b0;
    wait (clocks_parked == 3);
    resets_held = 1'b1;
  endtask

  initial begin
    string list;
    int start;
    for (int n = 0; n < 3072; n++) cos_table[n] = $cos(2.0 * 3.14159265358979 * real'(n) / 3072.0);
    for (int i = 0; i < 256; i++) sine_magnitude[i] = int'($floor(32767.0 * $sin((real'(i) + 0.5) * 3.14159265358979 / 512.0) + 0.5));
    for (int i = 0; i <= 128; i++) quarter_sine[i] = int'($floor(16384.0 * $sin(2.0 * 3.14159265358979 * real'(i) / 512.0) + 0.5));

    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 40;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.0;

    // +test=a,b runs a and then b, each from its own start
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (test_names[n]) begin
      if (n > 0) hold_between_tests();
      test_name = test_names[n];
      bench_defaults();
      clocks_on = 1'b1;
      note($sformatf("run %s, core period %0.3f ns, adc period %0.3f ns", test_name, core_period, adc_period));

      case (test_name)
        "workload": run_workload();
        "fullrate": run_fullrate();
        "resets": run_resets();
        "regport": run_regport();
        "bursts": run_bursts();
        "backpressure": run_backpressure();
        "allocation": run_allocation();
        "closedloop": run_closedloop();
        "move": run_move();
        "steps": run_steps();
        "estimate": run_estimate();
        "spectrum": run_spectrum();
        "delaylimit": run_delaylimit();
        "longburst": run_longburst();
        "scan": run_scan();
        "pairing": run_pairing();
        "latency": run_latency();
        "backtoback": run_backtoback();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    end
    finish_run();
  end

  task automatic finish_test();
    if (!file_done && test_name == "bursts") fail("bursts file not played to the end");
    note($sformatf("%0d outputs, %0d compared exactly, %0d against vectors, %0d decisions taken, %0d gaps",
                   out_count, exact_checked, file_checked, decisions_accepted, gaps_seen));
    if (test_names.size() > 1) note($sformatf("test %s: %0d errors", test_name, errors - errors_before_test));
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog, armed by each test with its own limit from its start
  initial begin
    #1;
    forever begin
      #(1000.0);
      if ($realtime - test_start > watchdog_ns) begin
        fail($sformatf("watchdog after %0.0f ns of %s", watchdog_ns, test_name));
        finish_test();
        finish_run();
      end
    end
  end

endmodule
