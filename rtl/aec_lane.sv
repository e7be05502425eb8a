// ============================================================================
// aec_lane.sv : NLMS update, filter and norm of one lane
// ============================================================================

module aec_lane
  import aec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [8:0]  clear_addr,

  input  logic        walk_start,
  input  logic [2:0]  walk_band,
  input  logic        walk_pass,
  input  logic [31:0] walk_eps,
  input  logic [15:0] walk_gain,
  input  logic [7:0]  adapt,

  input  logic        cf_rd,
  input  logic [7:0]  cf_word,

  input  logic        st_valid,
  input  logic [8:0]  st_tap,
  input  logic [31:0] st_xf,
  input  logic [31:0] st_xu,
  input  logic        st_first,
  input  logic        st_last,

  output logic        lane_res_valid,
  output logic [41:0] lane_acc_re,
  output logic [41:0] lane_acc_im,
  output logic [25:0] lane_norm,

  input  logic        mem_go,
  input  logic [4:0]  mem_bank,
  input  logic [8:0]  mem_word,
  input  logic        mem_write,
  input  logic [63:0] mem_wdata,
  output logic [63:0] mem_rdata
);

  // Bank 4p + j of the lane holds bands 2j and 2j+1 of the microphone served
  // in walk p, that is microphone LANE + NUM_LANES * p.
  localparam int LANE_BANKS   = 4 * WALKS;
  localparam int BANK_W       = (LANE_BANKS > 4) ? 3 : 2;

  localparam int STAGES       = 9;
  localparam int GAIN_CEILING = 57343;
  localparam int GAIN_BASE    = 8192;

  typedef logic [BANK_W-1:0] bank_t;

  function automatic bank_t lane_bank(input logic [1:0] band_pair, input logic pass);
    if (WALKS > 1) begin
      return bank_t'({pass, band_pair});
    end
    return bank_t'(band_pair);
  endfunction

  function automatic logic [16:0] mag1(input logic [31:0] z);
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = 17'(signed'(z[15:0]));
    im = 17'(signed'(z[31:16]));
    if (re < 0) begin
      re = -re;
    end
    if (im < 0) begin
      im = -im;
    end
    return 17'(re) + 17'(im);
  endfunction

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic               gclk;
  logic               clock_enable;
  logic               read_follow;
  logic               window_follow;
  logic               window_take;
  logic [STAGES:1]    valid_pipe;

  assign clock_enable = walk_start
                     || cf_rd
                     || mem_go
                     || clear
                     || read_follow
                     || window_follow
                     || window_take
                     || st_valid
                     || (|valid_pipe)
                     || lane_res_valid;

  aec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Walk context
  // --------------------------------------------------------------------------

  // The next walk_start may come in the cycle after tap 511 left the stream.
  // eps is used one cycle after its tap and may change then, but C is used two
  // cycles after, so it is moved to gain only when tap 0 arrives.
  bank_t              read_bank;
  logic               read_half;
  logic               walk_adapt;
  logic signed [15:0] eps_re;
  logic signed [15:0] eps_im;
  logic [15:0]        next_gain;
  logic [15:0]        gain;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank  <= '0;
      read_half  <= 1'b0;
      walk_adapt <= 1'b0;
      eps_re     <= '0;
      eps_im     <= '0;
      next_gain  <= '0;
    end else if (walk_start) begin
      read_bank  <= lane_bank(walk_band[2:1], walk_pass);
      read_half  <= walk_band[0];
      walk_adapt <= adapt[walk_band];
      eps_re     <= walk_eps[15:0];
      eps_im     <= walk_eps[31:16];
      next_gain  <= walk_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  logic [1:0]  window_mic;
  logic        window_hit;
  bank_t       window_bank;

  logic        writeback_go;
  bank_t       writeback_bank;
  logic        writeback_half;
  logic [7:0]  writeback_word;
  logic [63:0] writeback_data;

  logic [LANE_BANKS-1:0] bank_req;
  logic        bank_write;
  logic [8:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [LANE_BANKS];
  logic [63:0] read_q     [LANE_BANKS];

  assign window_mic  = mem_bank[3:2];
  assign window_hit  = mem_go && !mem_bank[4] && 32'(window_mic) % NUM_LANES == LANE;
  assign window_bank = lane_bank(mem_bank[1:0], 1'(32'(window_mic) / NUM_LANES));

  always_comb begin
    if (clear) begin
      bank_write = 1'b1;
      bank_addr  = clear_addr;
      bank_wdata = '0;
    end else if (window_hit) begin
      bank_write = mem_write;
      bank_addr  = mem_word;
      bank_wdata = mem_wdata;
    end else if (writeback_go) begin
      bank_write = 1'b1;
      bank_addr  = {writeback_half, writeback_word};
      bank_wdata = writeback_data;
    end else begin
      bank_write = 1'b0;
      bank_addr  = {read_half, cf_word};
      bank_wdata = writeback_data;
    end
  end

  for (genvar b = 0; b < LANE_BANKS; b++) begin : g_bank
    assign bank_req[b] = clear
                      || (window_hit && window_bank == bank_t'(b))
                      || (writeback_go && writeback_bank == bank_t'(b))
                      || (cf_rd && read_bank == bank_t'(b));

    aec_sram_512x64 u_sram (
      .clk   (clk),
      .req   (bank_req[b]),
      .write (bank_write),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .wmask ('1),
      .rdata (bank_rdata[b])
    );

    always_ff @(posedge gclk) begin
      read_q[b] <= bank_rdata[b];
    end
  end

  // --------------------------------------------------------------------------
  // Window read data
  // --------------------------------------------------------------------------

  // The select is delayed with the read data, so that window accesses may
  // follow each other in every cycle. The selected word is registered here
  // once more because the sequencer stands two columns away.
  logic [LANE_BANKS-1:0] window_pending;
  logic [LANE_BANKS-1:0] window_select;
  logic [63:0]           window_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_follow    <= 1'b0;
      window_follow  <= 1'b0;
      window_take    <= 1'b0;
      window_pending <= '0;
      window_select  <= '0;
    end else begin
      read_follow   <= cf_rd;
      window_follow <= mem_go;
      window_take   <= window_follow;
      if (mem_go) begin
        window_pending <= '0;
        if (window_hit && !mem_write) begin
          window_pending[window_bank] <= 1'b1;
        end
      end
      if (window_follow) begin
        window_select <= window_pending;
      end
    end
  end

  always_comb begin
    window_word = '0;
    for (int b = 0; b < LANE_BANKS; b++) begin
      window_word = window_word | (read_q[b] & {64{window_select[b]}});
    end
  end

  always_ff @(posedge gclk) begin
    mem_rdata <= window_word;
  end

  // --------------------------------------------------------------------------
  // Tap control pipeline
  // --------------------------------------------------------------------------

  logic [STAGES:1] first_pipe;
  logic [STAGES:1] last_pipe;
  logic [7:1]      odd_pipe;
  logic [7:1]      update_pipe;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      first_pipe  <= '0;
      last_pipe   <= '0;
      odd_pipe    <= '0;
      update_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[STAGES-1:1], st_valid};
      first_pipe  <= {first_pipe[STAGES-1:1], st_valid && st_first};
      last_pipe   <= {last_pipe[STAGES-1:1], st_valid && st_last};
      odd_pipe    <= {odd_pipe[6:1], st_tap[0]};
      update_pipe <= {update_pipe[6:1], walk_adapt};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tap, stream samples
  // --------------------------------------------------------------------------

  // read_q of the walk's bank holds word i while taps 2i and 2i+1 are on the
  // stream.
  logic [63:0]        coef_word;
  logic [31:0]        coef_s1;
  logic signed [15:0] xu_re_s1;
  logic signed [15:0] xu_im_s1;
  logic [31:0]        xf_s1;

  assign coef_word = read_q[read_bank];

  always_ff @(posedge gclk) begin
    coef_s1  <= st_tap[0] ? coef_word[63:32] : coef_word[31:0];
    xu_re_s1 <= st_xu[15:0];
    xu_im_s1 <= st_xu[31:16];
    xf_s1    <= st_xf;
  end

  // --------------------------------------------------------------------------
  // Stage 2: tap magnitude, eps * conj(xu)
  // --------------------------------------------------------------------------

  logic [16:0]        mag_s2;
  logic signed [31:0] p_rr_s2;
  logic signed [31:0] p_ii_s2;
  logic signed [31:0] p_ir_s2;
  logic signed [31:0] p_ri_s2;
  logic [31:0]        coef_s2;
  logic [31:0]        xf_s2;

  always_ff @(posedge gclk) begin
    mag_s2  <= mag1(coef_s1);
    p_rr_s2 <= eps_re * xu_re_s1;
    p_ii_s2 <= eps_im * xu_im_s1;
    p_ir_s2 <= eps_im * xu_re_s1;
    p_ri_s2 <= eps_re * xu_im_s1;
    coef_s2 <= coef_s1;
    xf_s2   <= xf_s1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (valid_pipe[1] && first_pipe[1]) begin
      gain <= next_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: mag1(w) * C, q = rnd(p, 15)
  // --------------------------------------------------------------------------

  // mag1(w) reaches 65536 only with both parts at -32768, when its low 16 bits
  // are zero; the product then needs no multiplier wider than 16 by 16.
  logic [23:0]        gain_scaled_s3;
  logic signed [17:0] q_re_s3;
  logic signed [17:0] q_im_s3;
  logic [31:0]        coef_s3;
  logic [31:0]        xf_s3;
  logic [31:0]        gain_prod;
  logic signed [32:0] p_re;
  logic signed [32:0] p_im;

  assign gain_prod = mag_s2[16] ? {gain, 16'h0000} : mag_s2[15:0] * gain;
  assign p_re      = (33'(p_rr_s2) + 33'(p_ii_s2) + 33'sd16384) >>> 15;
  assign p_im      = (33'(p_ir_s2) - 33'(p_ri_s2) + 33'sd16384) >>> 15;

  always_ff @(posedge gclk) begin
    gain_scaled_s3 <= gain_prod[31:8];
    q_re_s3        <= p_re[17:0];
    q_im_s3        <= p_im[17:0];
    coef_s3        <= coef_s2;
    xf_s3          <= xf_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: g = 8192 + min(57343, (mag1(w) * C) >> 8)
  // --------------------------------------------------------------------------

  logic [15:0]        g_s4;
  logic signed [17:0] q_re_s4;
  logic signed [17:0] q_im_s4;
  logic [31:0]        coef_s4;
  logic [31:0]        xf_s4;

  always_ff @(posedge gclk) begin
    g_s4    <= gain_scaled_s3 >= 24'(GAIN_CEILING) ? 16'hffff : 16'(GAIN_BASE) + gain_scaled_s3[15:0];
    q_re_s4 <= q_re_s3;
    q_im_s4 <= q_im_s3;
    coef_s4 <= coef_s3;
    xf_s4   <= xf_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: q * g, split on the bytes of g
  // --------------------------------------------------------------------------

  logic signed [26:0] q_re_high_s5;
  logic signed [26:0] q_re_low_s5;
  logic signed [26:0] q_im_high_s5;
  logic signed [26:0] q_im_low_s5;
  logic [31:0]        coef_s5;
  logic [31:0]        xf_s5;
  logic signed [8:0]  g_high;
  logic signed [8:0]  g_low;

  assign g_high = signed'({1'b0, g_s4[15:8]});
  assign g_low  = signed'({1'b0, g_s4[7:0]});

  always_ff @(posedge gclk) begin
    q_re_high_s5 <= q_re_s4 * g_high;
    q_re_low_s5  <= q_re_s4 * g_low;
    q_im_high_s5 <= q_im_s4 * g_high;
    q_im_low_s5  <= q_im_s4 * g_low;
    coef_s5      <= coef_s4;
    xf_s5        <= xf_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: delta = rnd(q * g, 14)
  // --------------------------------------------------------------------------

  logic signed [19:0] delta_re_s6;
  logic signed [19:0] delta_im_s6;
  logic [31:0]        coef_s6;
  logic [31:0]        xf_s6;
  logic signed [35:0] qg_re;
  logic signed [35:0] qg_im;

  assign qg_re = (36'(q_re_high_s5) <<< 8) + 36'(q_re_low_s5) + 36'sd8192;
  assign qg_im = (36'(q_im_high_s5) <<< 8) + 36'(q_im_low_s5) + 36'sd8192;

  always_ff @(posedge gclk) begin
    delta_re_s6 <= qg_re[33:14];
    delta_im_s6 <= qg_im[33:14];
    coef_s6     <= coef_s5;
    xf_s6       <= xf_s5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: w' = sat(w + delta, 16)
  // --------------------------------------------------------------------------

  logic [31:0]        coef_new_s7;
  logic [31:0]        xf_s7;
  logic signed [20:0] updated_re;
  logic signed [20:0] updated_im;

  assign updated_re = 21'(signed'(coef_s6[15:0])) + 21'(delta_re_s6);
  assign updated_im = 21'(signed'(coef_s6[31:16])) + 21'(delta_im_s6);

  always_ff @(posedge gclk) begin
    if (update_pipe[6]) begin
      coef_new_s7 <= {sat16(updated_im), sat16(updated_re)};
    end else begin
      coef_new_s7 <= coef_s6;
    end
    xf_s7 <= xf_s6;
  end

  // --------------------------------------------------------------------------
  // Stage 8: w' * xf, mag1(w'), write-back word
  // --------------------------------------------------------------------------

  logic signed [31:0] y_rr_s8;
  logic signed [31:0] y_ii_s8;
  logic signed [31:0] y_ri_s8;
  logic signed [31:0] y_ir_s8;
  logic [16:0]        mag_s8;
  logic signed [15:0] coef_new_re;
  logic signed [15:0] coef_new_im;
  logic signed [15:0] xf_re;
  logic signed [15:0] xf_im;
  logic [31:0]        even_coef;
  logic [7:0]         pair_count;

  assign coef_new_re = coef_new_s7[15:0];
  assign coef_new_im = coef_new_s7[31:16];
  assign xf_re       = xf_s7[15:0];
  assign xf_im       = xf_s7[31:16];

  always_ff @(posedge gclk) begin
    y_rr_s8 <= coef_new_re * xf_re;
    y_ii_s8 <= coef_new_im * xf_im;
    y_ri_s8 <= coef_new_re * xf_im;
    y_ir_s8 <= coef_new_im * xf_re;
    mag_s8  <= mag1(coef_new_s7);
    if (valid_pipe[7] && !odd_pipe[7]) begin
      even_coef <= coef_new_s7;
    end
    if (valid_pipe[7] && odd_pipe[7]) begin
      writeback_data <= {coef_new_s7, even_coef};
    end
  end

  // The write-back of word i lands nine cycles after tap 2i left the stream,
  // an odd cycle, while cf_rd only comes on even cycles.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_go   <= 1'b0;
      writeback_bank <= '0;
      writeback_half <= 1'b0;
      writeback_word <= '0;
      pair_count     <= '0;
    end else begin
      writeback_go <= valid_pipe[7] && odd_pipe[7] && update_pipe[7];
      if (valid_pipe[7] && first_pipe[7]) begin
        writeback_bank <= read_bank;
        writeback_half <= read_half;
        pair_count     <= '0;
      end else if (valid_pipe[7] && odd_pipe[7]) begin
        writeback_word <= pair_count;
        pair_count     <= pair_count + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: products summed
  // --------------------------------------------------------------------------

  logic signed [32:0] term_re_s9;
  logic signed [32:0] term_im_s9;
  logic [16:0]        mag_s9;

  always_ff @(posedge gclk) begin
    term_re_s9 <= 33'(y_rr_s8) - 33'(y_ii_s8);
    term_im_s9 <= 33'(y_ri_s8) + 33'(y_ir_s8);
    mag_s9     <= mag_s8;
  end

  // --------------------------------------------------------------------------
  // Accumulators and result
  // --------------------------------------------------------------------------

  logic signed [41:0] acc_re;
  logic signed [41:0] acc_im;
  logic [25:0]        norm;
  logic signed [41:0] acc_re_next;
  logic signed [41:0] acc_im_next;
  logic [25:0]        norm_next;

  assign acc_re_next = (first_pipe[9] ? 42'sd0 : acc_re) + 42'(term_re_s9);
  assign acc_im_next = (first_pipe[9] ? 42'sd0 : acc_im) + 42'(term_im_s9);
  assign norm_next   = (first_pipe[9] ? 26'd0 : norm) + 26'(mag_s9);

  always_ff @(posedge gclk) begin
    if (valid_pipe[9]) begin
      acc_re <= acc_re_next;
      acc_im <= acc_im_next;
      norm   <= norm_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_res_valid <= 1'b0;
      lane_acc_re    <= '0;
      lane_acc_im    <= '0;
      lane_norm      <= '0;
    end else begin
      lane_res_valid <= valid_pipe[9] && last_pipe[9];
      if (valid_pipe[9] && last_pipe[9]) begin
        lane_acc_re <= acc_re_next;
        lane_acc_im <= acc_im_next;
        lane_norm   <= norm_next;
      end
    end
  end

endmodule
