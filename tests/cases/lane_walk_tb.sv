// ============================================================================
// lane_walk_tb.sv : history, lanes and write enable against the arithmetic
// ============================================================================

module tb;
  import aec_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COEF_BANKS    = 4 * MICS;
  localparam int HISTORY_BANKS = BANDS / 2;
  localparam int WORDS         = 512;
  localparam int WALK_TIMEOUT  = 2000;

  // --------------------------------------------------------------------------
  // Clock, reset and unit signals
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic        test_mode     = 1'b0;
  logic        clear         = 1'b0;
  logic [8:0]  clear_addr    = '0;

  logic        pass_start    = 1'b0;
  logic        adapt_en      = 1'b0;
  logic [7:0]  freeze        = '0;
  logic [7:0]  adapt;

  logic        ana_res_valid = 1'b0;
  logic [2:0]  ana_res_ch    = '0;
  logic [2:0]  ana_res_band  = '0;
  logic [23:0] ana_res_re    = '0;
  logic [23:0] ana_res_im    = '0;

  logic        walk_start    = 1'b0;
  logic [2:0]  walk_band     = '0;
  logic        walk_pass     = 1'b0;
  logic        walk_last     = 1'b0;
  logic [31:0] walk_eps  [NUM_LANES];
  logic [15:0] walk_gain [NUM_LANES];
  logic        walk_done;

  logic        cf_rd;
  logic [7:0]  cf_word;
  logic        st_valid;
  logic [8:0]  st_tap;
  logic [31:0] st_xf;
  logic [31:0] st_xu;
  logic        st_first;
  logic        st_last;

  logic        mem_go        = 1'b0;
  logic [4:0]  mem_bank      = '0;
  logic [8:0]  mem_word      = '0;
  logic        mem_write     = 1'b0;
  logic [63:0] mem_wdata     = '0;
  logic [63:0] history_rdata;
  logic [63:0] lane_rdata    [NUM_LANES];

  logic        lane_res_valid [NUM_LANES];
  logic [41:0] lane_acc_re    [NUM_LANES];
  logic [41:0] lane_acc_im    [NUM_LANES];
  logic [25:0] lane_norm      [NUM_LANES];

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  aec_coef_wen u_coef_wen (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .adapt_en   (adapt_en),
    .freeze     (freeze),
    .adapt      (adapt)
  );

  aec_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .clear_addr    (clear_addr),
    .ana_res_valid (ana_res_valid),
    .ana_res_ch    (ana_res_ch),
    .ana_res_band  (ana_res_band),
    .ana_res_re    (ana_res_re),
    .ana_res_im    (ana_res_im),
    .walk_start    (walk_start),
    .walk_band     (walk_band),
    .walk_pass     (walk_pass),
    .walk_last     (walk_last),
    .cf_rd         (cf_rd),
    .cf_word       (cf_word),
    .st_valid      (st_valid),
    .st_tap        (st_tap),
    .st_xf         (st_xf),
    .st_xu         (st_xu),
    .st_first      (st_first),
    .st_last       (st_last),
    .walk_done     (walk_done),
    .mem_go        (mem_go),
    .mem_bank      (mem_bank),
    .mem_word      (mem_word),
    .mem_write     (mem_write),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (history_rdata)
  );

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    aec_lane #(.LANE(l)) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .clear          (clear),
      .clear_addr     (clear_addr),
      .walk_start     (walk_start),
      .walk_band      (walk_band),
      .walk_pass      (walk_pass),
      .walk_eps       (walk_eps[l]),
      .walk_gain      (walk_gain[l]),
      .adapt          (adapt),
      .cf_rd          (cf_rd),
      .cf_word        (cf_word),
      .st_valid       (st_valid),
      .st_tap         (st_tap),
      .st_xf          (st_xf),
      .st_xu          (st_xu),
      .st_first       (st_first),
      .st_last        (st_last),
      .lane_res_valid (lane_res_valid[l]),
      .lane_acc_re    (lane_acc_re[l]),
      .lane_acc_im    (lane_acc_im[l]),
      .lane_norm      (lane_norm[l]),
      .mem_go         (mem_go),
      .mem_bank       (mem_bank),
      .mem_word       (mem_word),
      .mem_write      (mem_write),
      .mem_wdata      (mem_wdata),
      .mem_rdata      (lane_rdata[l])
    );
  end

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  typedef struct {
    longint re;
    longint im;
    longint norm;
    int     mic;
    int     band;
  } result_t;

  typedef struct {
    int          due;
    int          bank;
    int          word;
    logic [63:0] data;
  } window_read_t;

  logic [63:0]  coef_model    [COEF_BANKS][WORDS];
  logic [63:0]  history_model [HISTORY_BANKS][WORDS];
  logic [31:0]  sample_model  [BANDS];
  int           hop_model;
  logic [7:0]   adapt_model;

  result_t      expected      [NUM_LANES][$];
  window_read_t window_reads  [$];

  int           passed;
  int           failed;
  int           cycle;
  int           walks_started;
  int           walks_done;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Arithmetic of the NLMS filter and update
  // --------------------------------------------------------------------------

  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint top;
    longint bottom;
    top    = (longint'(1) <<< (width - 1)) - 1;
    bottom = -(longint'(1) <<< (width - 1));
    if (value > top) begin
      return top;
    end
    if (value < bottom) begin
      return bottom;
    end
    return value;
  endfunction

  function automatic longint part_re(input logic [31:0] z);
    return longint'(signed'(z[15:0]));
  endfunction

  function automatic longint part_im(input logic [31:0] z);
    return longint'(signed'(z[31:16]));
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [31:0] pack(input longint re, input longint im);
    return {im[15:0], re[15:0]};
  endfunction

  function automatic int slot_of(input int value);
    return ((value % WORDS) + WORDS) % WORDS;
  endfunction

  function automatic logic [31:0] history_slot(input int band, input int slot);
    logic [63:0] word;
    word = history_model[band / 2][256 * (band % 2) + slot / 2];
    return slot % 2 ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [15:0] to_history(input logic [23:0] value);
    return 16'(sat(rnd(longint'(signed'(value)), 8), 16));
  endfunction

  task automatic model_walk(input int lane, input int mic, input int band,
                            input logic [31:0] eps, input logic [15:0] gain,
                            input bit update);
    result_t result;
    longint  eps_re;
    longint  eps_im;
    int      bank;
    eps_re      = part_re(eps);
    eps_im      = part_im(eps);
    bank        = 4 * mic + band / 2;
    result.re   = 0;
    result.im   = 0;
    result.norm = 0;
    result.mic  = mic;
    result.band = band;
    for (int t = 0; t < 512; t++) begin
      int          word_index;
      logic [31:0] w;
      logic [31:0] xf;
      logic [31:0] xu;
      longint      w_re;
      longint      w_im;
      longint      g;
      longint      p_re;
      longint      p_im;
      longint      q_re;
      longint      q_im;
      longint      d_re;
      longint      d_im;
      longint      n_re;
      longint      n_im;
      word_index = 256 * (band % 2) + t / 2;
      w          = t % 2 ? coef_model[bank][word_index][63:32] : coef_model[bank][word_index][31:0];
      xf         = t == 0 ? sample_model[band] : history_slot(band, slot_of(hop_model - t));
      xu         = history_slot(band, slot_of(hop_model - 1 - t));
      w_re       = part_re(w);
      w_im       = part_im(w);
      g          = ((magnitude(w_re) + magnitude(w_im)) * longint'(gain)) >>> 8;
      g          = 8192 + (g < 57343 ? g : 57343);
      p_re       = eps_re * part_re(xu) + eps_im * part_im(xu);
      p_im       = eps_im * part_re(xu) - eps_re * part_im(xu);
      q_re       = rnd(p_re, 15);
      q_im       = rnd(p_im, 15);
      d_re       = rnd(q_re * g, 14);
      d_im       = rnd(q_im * g, 14);
      n_re       = update ? sat(w_re + d_re, 16) : w_re;
      n_im       = update ? sat(w_im + d_im, 16) : w_im;
      result.re   += n_re * part_re(xf) - n_im * part_im(xf);
      result.im   += n_re * part_im(xf) + n_im * part_re(xf);
      result.norm += magnitude(n_re) + magnitude(n_im);
      if (update) begin
        if (t % 2) begin
          coef_model[bank][word_index][63:32] = pack(n_re, n_im);
        end else begin
          coef_model[bank][word_index][31:0] = pack(n_re, n_im);
        end
      end
    end
    expected[lane].push_back(result);
    if (update) begin
      writebacks_expected += 256;
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Sampled on the rising edge, so every signal shows the cycle just ended.
  logic [63:0] window_rdata;
  int          cf_due    [$];
  int          cf_tap    [$];
  int          cf_parity = -1;

  always_comb begin
    window_rdata = history_rdata;
    for (int l = 0; l < NUM_LANES; l++) begin
      window_rdata = window_rdata | lane_rdata[l];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      while (window_reads.size() > 0 && window_reads[0].due == cycle) begin
        window_read_t read;
        read = window_reads.pop_front();
        check(window_rdata === read.data,
              $sformatf("bank %0d word %0d read %h, expected %h", read.bank, read.word,
                        window_rdata, read.data));
      end

      if (cf_rd) begin
        cf_due.push_back(cycle + 2);
        cf_tap.push_back(2 * int'(cf_word));
        if (cf_parity < 0) begin
          cf_parity = cycle % 2;
        end
        check(cycle % 2 == cf_parity, "cf_rd out of its phase");
      end
      if (cf_due.size() > 0 && cf_due[0] == cycle) begin
        check(st_valid === 1'b1 && int'(st_tap) == cf_tap[0],
              $sformatf("tap %0d not on the stream two cycles after its cf_rd", cf_tap[0]));
        void'(cf_due.pop_front());
        void'(cf_tap.pop_front());
      end

      if (walk_done) begin
        walks_done++;
      end

      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_res_valid[l] !== lane_res_valid[0]) begin
          check(1'b0, $sformatf("lane %0d result not in step with lane 0", l));
        end
        if (lane_res_valid[l] === 1'b1) begin
          if (expected[l].size() == 0) begin
            check(1'b0, $sformatf("lane %0d result without a walk", l));
          end else begin
            result_t result;
            result = expected[l].pop_front();
            check(lane_acc_re[l] === 42'(result.re)
                  && lane_acc_im[l] === 42'(result.im)
                  && lane_norm[l] === 26'(result.norm),
                  $sformatf("lane %0d mic %0d band %0d: acc %0d %0d norm %0d, expected %0d %0d %0d",
                            l, result.mic, result.band,
                            signed'(lane_acc_re[l]), signed'(lane_acc_im[l]), lane_norm[l],
                            result.re, result.im, result.norm));
          end
        end
      end
    end
    cycle++;
  end

  // A walk writes a coefficient word only for an adapting band, and only in
  // the phase without cf_rd (history cycles with odd_cycle set).
  int writebacks;
  int writebacks_expected;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_write_check
    for (genvar b = 0; b < 4 * WALKS; b++) begin : g_bank
      always @(posedge clk) begin
        if (rst_n && !clear && !mem_go
            && g_lane[l].u_lane.g_bank[b].u_sram.req
            && g_lane[l].u_lane.g_bank[b].u_sram.write) begin
          int band;
          band = 2 * (b % 4) + int'(g_lane[l].u_lane.g_bank[b].u_sram.addr[8]);
          writebacks++;
          check(adapt_model[band] === 1'b1,
                $sformatf("lane %0d bank %0d written for frozen band %0d", l, b, band));
          check(u_history.odd_cycle === 1'b1,
                $sformatf("lane %0d bank %0d written in the cf_rd phase", l, b));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window accesses
  // --------------------------------------------------------------------------

  task automatic window_access(input int bank, input int word, input bit write,
                               input logic [63:0] data);
    @(negedge clk);
    mem_go    = 1'b1;
    mem_bank  = 5'(bank);
    mem_word  = 9'(word);
    mem_write = write;
    mem_wdata = write ? data : 64'(longint'($urandom()));
    if (!write) begin
      window_read_t read;
      read.due  = cycle + 3;
      read.bank = bank;
      read.word = word;
      read.data = data;
      window_reads.push_back(read);
    end
  endtask

  task automatic window_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      mem_go    = 1'b0;
      mem_write = 1'b0;
    end
  endtask

  function automatic logic [63:0] model_word(input int bank, input int word);
    return bank < COEF_BANKS ? coef_model[bank][word] : history_model[bank - COEF_BANKS][word];
  endfunction

  task automatic read_back_all();
    for (int bank = 0; bank < COEF_BANKS + HISTORY_BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        window_access(bank, word, 1'b0, model_word(bank, word));
        if ($urandom_range(3) == 0) begin
          window_idle($urandom_range(2, 1));
        end
      end
    end
    window_idle(4);
  endtask

  function automatic logic [15:0] random_part();
    case ($urandom_range(7))
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'(int'($urandom_range(64)) - 32);
      3:       return 16'(int'($urandom_range(2048)) - 1024);
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic preload();
    for (int bank = 0; bank < COEF_BANKS + HISTORY_BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        logic [63:0] data;
        data = {random_part(), random_part(), random_part(), random_part()};
        if (bank < COEF_BANKS) begin
          coef_model[bank][word] = data;
        end else begin
          history_model[bank - COEF_BANKS][word] = data;
        end
        window_access(bank, word, 1'b1, data);
        if ($urandom_range(7) == 0) begin
          window_idle(1);
        end
      end
    end
    window_idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Pass: enables, reference subbands, walks
  // --------------------------------------------------------------------------

  function automatic logic [23:0] random_subband();
    case ($urandom_range(5))
      0:       return 24'h800000;
      1:       return 24'h7fffff;
      2:       return 24'(int'($urandom_range(1 << 16)) - (1 << 15));
      default: return 24'($urandom());
    endcase
  endfunction

  task automatic start_pass();
    logic enable;
    enable = $urandom_range(3) != 0;
    @(negedge clk);
    pass_start = 1'b1;
    adapt_en   = 1'(~enable);
    case ($urandom_range(3))
      0:       freeze = 8'h00;
      1:       freeze = 8'hff;
      default: freeze = 8'($urandom());
    endcase
    @(negedge clk);
    pass_start = 1'b0;
    adapt_en   = enable;
    adapt_model = enable ? ~freeze : 8'h00;
    @(negedge clk);
    @(negedge clk);
    check(adapt === adapt_model, $sformatf("adapt %h, expected %h", adapt, adapt_model));
  endtask

  task automatic feed_subbands();
    for (int i = 0; i < CHANNELS; i++) begin
      int ch;
      ch = (i + CHANNELS - 1) % CHANNELS;
      for (int band = 0; band < BANDS; band++) begin
        logic [23:0] re;
        logic [23:0] im;
        re = random_subband();
        im = random_subband();
        @(negedge clk);
        ana_res_valid = 1'b1;
        ana_res_ch    = 3'(ch);
        ana_res_band  = 3'(band);
        ana_res_re    = re;
        ana_res_im    = im;
        if (ch == CHANNELS - 1) begin
          sample_model[band] = {to_history(im), to_history(re)};
        end
        if ($urandom_range(2) == 0) begin
          @(negedge clk);
          ana_res_valid = 1'b0;
          ana_res_re    = 24'($urandom());
        end
      end
    end
    @(negedge clk);
    ana_res_valid = 1'b0;
  endtask

  task automatic run_walks();
    for (int band = 0; band < BANDS; band++) begin
      for (int pass = 0; pass < WALKS; pass++) begin
        bit last;
        int waited;
        last          = pass == WALKS - 1;
        walk_start    = 1'b1;
        walk_band     = 3'(band);
        walk_pass     = 1'(pass);
        walk_last     = last;
        walks_started++;
        for (int l = 0; l < NUM_LANES; l++) begin
          logic [31:0] eps;
          logic [15:0] gain;
          case ($urandom_range(3))
            0:       eps = {16'(int'($urandom_range(512)) - 256), 16'(int'($urandom_range(512)) - 256)};
            1:       eps = {random_part(), random_part()};
            default: eps = $urandom();
          endcase
          case ($urandom_range(4))
            0:       gain = 16'h0000;
            1:       gain = 16'hffff;
            default: gain = 16'($urandom());
          endcase
          walk_eps[l]  = eps;
          walk_gain[l] = gain;
          model_walk(l, l + NUM_LANES * pass, band, eps, gain, adapt_model[band]);
        end
        @(negedge clk);
        walk_start = 1'b0;
        for (int l = 0; l < NUM_LANES; l++) begin
          walk_eps[l]  = $urandom();
          walk_gain[l] = 16'($urandom());
        end
        waited = 0;
        while (walk_done !== 1'b1 && waited < WALK_TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        check(walk_done === 1'b1, $sformatf("walk of band %0d pass %0d did not end", band, pass));
        if (last) begin
          logic [8:0] slot;
          slot = 9'(hop_model);
          if (slot[0]) begin
            history_model[band / 2][256 * (band % 2) + slot / 2][63:32] = sample_model[band];
          end else begin
            history_model[band / 2][256 * (band % 2) + slot / 2][31:0] = sample_model[band];
          end
        end
        // The next walk starts in the cycle of walk_done or a few cycles later.
        if ($urandom_range(2) != 0) begin
          repeat ($urandom_range(3, 1)) @(negedge clk);
        end
      end
    end
    hop_model++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int hops;

  initial begin
    passed              = 0;
    failed              = 0;
    cycle               = 0;
    walks_started       = 0;
    walks_done          = 0;
    writebacks          = 0;
    writebacks_expected = 0;
    hop_model           = 0;
    adapt_model         = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      walk_eps[l]  = '0;
      walk_gain[l] = '0;
    end
    for (int bank = 0; bank < COEF_BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        coef_model[bank][word] = '0;
      end
    end
    for (int bank = 0; bank < HISTORY_BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        history_model[bank][word] = '0;
      end
    end
    for (int band = 0; band < BANDS; band++) begin
      sample_model[band] = '0;
    end
    if (!$value$plusargs("hops=%d", hops)) begin
      hops = 4;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int a = 0; a < WORDS; a++) begin
      clear      = 1'b1;
      clear_addr = 9'(a);
      @(negedge clk);
    end
    clear = 1'b0;
    window_idle(2);
    read_back_all();

    preload();
    read_back_all();

    for (int h = 0; h < hops; h++) begin
      start_pass();
      feed_subbands();
      run_walks();
      repeat (30) @(negedge clk);
      read_back_all();
      $display("hop %0d, adapt %h: %0d passed, %0d failed so far", h, adapt_model, passed, failed);
    end

    repeat (10) @(negedge clk);
    for (int l = 0; l < NUM_LANES; l++) begin
      check(expected[l].size() == 0, $sformatf("lane %0d missed %0d results", l, expected[l].size()));
    end
    check(window_reads.size() == 0, "window reads left unchecked");
    check(walks_done == walks_started, $sformatf("%0d walks started, %0d ended", walks_started, walks_done));
    check(writebacks == writebacks_expected,
          $sformatf("%0d words written back, expected %0d", writebacks, writebacks_expected));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
