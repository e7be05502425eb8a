// ============================================================================
// aec_sequencer.sv : pass control, memory clear and window arbitration
// ============================================================================

module aec_sequencer
  import aec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  output logic                       clear,
  output logic [8:0]                 clear_addr,
  output logic                       input_enable,
  output logic                       pass_can_start,
  input  logic                       hop_start,
  input  logic                       tag_error,
  input  logic                       oq_room,
  output logic [3:0]                 hop_slot,

  input  logic [2:0]                 cfg_ctrl,
  input  logic [15:0]                cfg_mu,
  input  logic [23:0]                cfg_delta,
  input  logic [15:0]                cfg_dt_thresh,
  input  logic [7:0]                 cfg_dt_hang,
  input  logic [15:0]                cfg_supp_floor,
  input  logic [3:0]                 cfg_supp_shift,
  output logic [2:0]                 sh_ctrl,
  output logic [15:0]                sh_mu,
  output logic [23:0]                sh_delta,
  output logic [15:0]                sh_dt_thresh,
  output logic [7:0]                 sh_dt_hang,
  output logic [15:0]                sh_supp_floor,
  output logic [3:0]                 sh_supp_shift,

  output logic                       pass_start,
  output logic                       ana_start,
  input  logic                       ana_ref_done,
  input  logic                       ana_done,
  output logic                       norm_start,
  input  logic                       norm_done,
  output logic                       walk_start,
  output logic [2:0]                 walk_band,
  output logic                       walk_pass,
  output logic                       walk_last,
  input  logic                       walk_done,
  input  logic                       lane_res_valid,
  input  logic                       dtd_idle,
  output logic                       syn_start,
  output logic                       syn_pair,
  input  logic                       syn_done,
  output logic                       oq_commit,

  input  logic                       axi_rst_seen_n,
  input  logic                       win_req,
  input  logic                       win_write,
  input  logic [4:0]                 win_bank,
  input  logic [8:0]                 win_word,
  input  logic [63:0]                win_wdata,
  output logic                       win_ack,
  output logic [63:0]                win_rdata,
  output logic                       mem_go,
  output logic [4:0]                 mem_bank,
  output logic [8:0]                 mem_word,
  output logic                       mem_write,
  output logic [63:0]                mem_wdata,
  input  logic [NUM_LANES-1:0][63:0] lane_mem_rdata,
  input  logic [63:0]                hist_mem_rdata,

  input  logic                       clr_overrun,
  input  logic                       clr_tag_error,
  input  logic                       clr_hop_max,
  output logic                       st_overrun,
  output logic                       st_tag_error,
  output logic                       st_pass_busy,
  output logic                       st_clearing,
  output logic [31:0]                st_hop_count,
  output logic [31:0]                st_hop_cycles,
  output logic [31:0]                st_hop_cycles_max
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_LOAD,
    PASS_REFERENCE,
    PASS_WALK,
    PASS_DRAIN
  } pass_state_t;

  typedef enum logic [1:0] {
    SYNTH_FIRST_WAIT,
    SYNTH_FIRST,
    SYNTH_SECOND_WAIT,
    SYNTH_SECOND
  } synth_state_t;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_GO,
    WINDOW_WAIT,
    WINDOW_READ,
    WINDOW_TAKE,
    WINDOW_HOLD
  } window_state_t;

  // Walk results after which microphones 0 and 1, then all, are complete
  localparam int FIRST_PAIR_RESULTS = BANDS;
  localparam int PASS_RESULTS       = BANDS * WALKS;

  pass_state_t   pass_state;
  synth_state_t  synth_state;
  window_state_t window_state;

  logic        hop_pending;
  logic        hop_waiting;
  logic        window_start;
  logic        window_free;
  logic        pass_go;
  logic        pass_end;
  logic        walk_go;
  logic [4:0]  result_count;
  logic        first_pair_ready;
  logic        second_pair_ready;
  logic [63:0] window_data;

  logic [31:0] hop_timer;
  logic [31:0] hop_cycles;
  logic        hop_over;
  logic        pass_end_seen;
  logic        overrun_seen;
  logic        tag_error_seen;

  // --------------------------------------------------------------------------
  // Memory clear after the core reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear      <= 1'b1;
      clear_addr <= '0;
    end
    else if (clear) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'(CLEAR_WORDS - 1))
        clear <= 1'b0;
    end
  end

  assign input_enable = ~clear;
  assign st_clearing  = clear;

  // --------------------------------------------------------------------------
  // Pass start arbitration
  // --------------------------------------------------------------------------

  // A window access that is already pending goes first. The pass may start
  // once the read data stands in the lanes' and history's window registers,
  // since the memories are free from then on; the acknowledge may still be
  // held.
  assign hop_waiting  = hop_start | hop_pending;
  assign window_start = (window_state == WINDOW_IDLE) & win_req & ~win_ack & axi_rst_seen_n
                        & ~clear & (pass_state == PASS_IDLE);
  assign window_free  = ((window_state == WINDOW_IDLE) & ~window_start)
                        | (window_state == WINDOW_READ)
                        | (window_state == WINDOW_TAKE)
                        | (window_state == WINDOW_HOLD);
  assign pass_go      = hop_waiting & (pass_state == PASS_IDLE) & ~clear & window_free;

  assign pass_can_start = (pass_state == PASS_IDLE) & ~hop_pending & oq_room & ~clear;
  assign st_pass_busy   = (pass_state != PASS_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hop_pending <= 1'b0;
    else
      hop_pending <= hop_waiting & ~pass_go;
  end

  // --------------------------------------------------------------------------
  // Walks
  // --------------------------------------------------------------------------

  // With two lanes the walks need only the reference subbands, and the
  // microphone analysis goes on beside them. With four lanes the first walk
  // already serves microphone 3, so it waits for the whole analysis.
  assign walk_go   = (WALKS > 1) ? ana_ref_done : ana_done;
  assign walk_last = (walk_pass == 1'(WALKS - 1));

  // Walk fields change with walk_start; the lanes, the history and the
  // double-talk unit take them in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_start <= 1'b0;
      ana_start  <= 1'b0;
      norm_start <= 1'b0;
      walk_start <= 1'b0;
      walk_band  <= '0;
      walk_pass  <= 1'b0;
      hop_slot   <= '0;
    end
    else begin
      pass_start <= 1'b0;
      ana_start  <= 1'b0;
      norm_start <= 1'b0;
      walk_start <= 1'b0;

      case (pass_state)
        PASS_IDLE: begin
          if (pass_go) begin
            pass_start <= 1'b1;
            pass_state <= PASS_LOAD;
          end
        end

        PASS_LOAD: begin
          ana_start  <= 1'b1;
          pass_state <= PASS_REFERENCE;
        end

        PASS_REFERENCE: begin
          if (walk_go) begin
            norm_start <= 1'b1;
            walk_start <= 1'b1;
            walk_band  <= '0;
            walk_pass  <= 1'b0;
            pass_state <= PASS_WALK;
          end
        end

        PASS_WALK: begin
          if (walk_done) begin
            if (walk_last && walk_band == 3'(BANDS - 1)) begin
              pass_state <= PASS_DRAIN;
            end
            else begin
              walk_start <= 1'b1;
              walk_band  <= walk_band + 3'd1;
              if (walk_band == 3'(BANDS - 1))
                walk_pass <= walk_pass + 1'b1;
            end
          end
        end

        PASS_DRAIN: begin
          if (pass_end) begin
            hop_slot   <= hop_slot + 4'd1;
            pass_state <= PASS_IDLE;
          end
        end

        default: pass_state <= PASS_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Synthesis and output commit
  // --------------------------------------------------------------------------

  // Results are counted here because they arrive some cycles after
  // walk_done. The double-talk unit leaves its idle state in the cycle after
  // each result, when the count has moved, so count and dtd_idle together
  // mean that every result so far is processed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_count <= '0;
    else if (pass_end)
      result_count <= '0;
    else if (lane_res_valid)
      result_count <= result_count + 5'd1;
  end

  assign first_pair_ready  = (result_count >= 5'(FIRST_PAIR_RESULTS)) & dtd_idle;
  assign second_pair_ready = (result_count == 5'(PASS_RESULTS)) & dtd_idle;
  assign pass_end          = (synth_state == SYNTH_SECOND) & syn_done;
  assign oq_commit         = pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_state <= SYNTH_FIRST_WAIT;
      syn_start   <= 1'b0;
      syn_pair    <= 1'b0;
    end
    else begin
      syn_start <= 1'b0;

      case (synth_state)
        SYNTH_FIRST_WAIT: begin
          if (first_pair_ready) begin
            syn_start   <= 1'b1;
            syn_pair    <= 1'b0;
            synth_state <= SYNTH_FIRST;
          end
        end

        SYNTH_FIRST: begin
          if (syn_done)
            synth_state <= SYNTH_SECOND_WAIT;
        end

        SYNTH_SECOND_WAIT: begin
          if (second_pair_ready) begin
            syn_start   <= 1'b1;
            syn_pair    <= 1'b1;
            synth_state <= SYNTH_SECOND;
          end
        end

        SYNTH_SECOND: begin
          if (syn_done)
            synth_state <= SYNTH_FIRST_WAIT;
        end

        default: synth_state <= SYNTH_FIRST_WAIT;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_ctrl       <= CTRL_RESET;
      sh_mu         <= MU_RESET;
      sh_delta      <= DELTA_RESET;
      sh_dt_thresh  <= DT_THRESH_RESET;
      sh_dt_hang    <= DT_HANG_RESET;
      sh_supp_floor <= SUPP_FLOOR_RESET;
      sh_supp_shift <= SUPP_SHIFT_RESET;
    end
    else if (pass_start) begin
      sh_ctrl       <= cfg_ctrl;
      sh_mu         <= cfg_mu;
      sh_delta      <= cfg_delta;
      sh_dt_thresh  <= cfg_dt_thresh;
      sh_dt_hang    <= cfg_dt_hang;
      sh_supp_floor <= cfg_supp_floor;
      sh_supp_shift <= cfg_supp_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Indirect window
  // --------------------------------------------------------------------------

  always_comb begin
    window_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (int'(mem_bank[3:2]) % NUM_LANES == lane)
        window_data = lane_mem_rdata[lane];
    if (mem_bank[4])
      window_data = (mem_bank < 5'd20) ? hist_mem_rdata : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      mem_go       <= 1'b0;
      mem_bank     <= '0;
      mem_word     <= '0;
      mem_write    <= 1'b0;
      win_ack      <= 1'b0;
    end
    else begin
      mem_go <= 1'b0;

      case (window_state)
        WINDOW_IDLE: begin
          if (window_start) begin
            mem_go       <= 1'b1;
            mem_bank     <= win_bank;
            mem_word     <= win_word;
            mem_write    <= win_write;
            window_state <= WINDOW_GO;
          end
        end

        WINDOW_GO: window_state <= WINDOW_WAIT;

        WINDOW_WAIT: window_state <= WINDOW_READ;

        WINDOW_READ: window_state <= WINDOW_TAKE;

        WINDOW_TAKE: begin
          win_ack      <= 1'b1;
          window_state <= WINDOW_HOLD;
        end

        WINDOW_HOLD: begin
          if (!win_req) begin
            win_ack      <= 1'b0;
            window_state <= WINDOW_IDLE;
          end
        end

        default: window_state <= WINDOW_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_start)
      mem_wdata <= win_wdata;
    if (window_state == WINDOW_TAKE)
      win_rdata <= window_data;
  end

  // --------------------------------------------------------------------------
  // Hop cycle count
  // --------------------------------------------------------------------------

  // The count includes both ends: the hop_start cycle is cycle 1 and the
  // syn_done cycle of the second pair, which commits the frames, is the last
  // one counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hop_timer <= '0;
    else if (hop_start)
      hop_timer <= 32'd1;
    else if (hop_pending || pass_state != PASS_IDLE)
      hop_timer <= hop_timer + 32'd1;
  end

  assign hop_cycles = hop_timer + 32'd1;
  assign hop_over   = (hop_cycles > 32'(HOP_DEADLINE));

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // Each clear pulse lasts two clk cycles. A clear is ignored in the cycle
  // after the event it would otherwise undo, so an event in either cycle of
  // the AXI write wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_hop_count      <= '0;
      st_hop_cycles     <= '0;
      st_hop_cycles_max <= '0;
      st_overrun        <= 1'b0;
      st_tag_error      <= 1'b0;
      pass_end_seen     <= 1'b0;
      overrun_seen      <= 1'b0;
      tag_error_seen    <= 1'b0;
    end
    else begin
      pass_end_seen  <= pass_end;
      overrun_seen   <= pass_end & hop_over;
      tag_error_seen <= tag_error;

      if (pass_end) begin
        st_hop_count  <= st_hop_count + 32'd1;
        st_hop_cycles <= hop_cycles;
      end

      if (pass_end) begin
        if (clr_hop_max || hop_cycles > st_hop_cycles_max)
          st_hop_cycles_max <= hop_cycles;
      end
      else if (clr_hop_max && !pass_end_seen) begin
        st_hop_cycles_max <= '0;
      end

      if (pass_end && hop_over)
        st_overrun <= 1'b1;
      else if (clr_overrun && !overrun_seen)
        st_overrun <= 1'b0;

      if (tag_error)
        st_tag_error <= 1'b1;
      else if (clr_tag_error && !tag_error_seen)
        st_tag_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  // The checks wait for the first reset: before it, simulation starts from
  // random state. Only the checks read this flag, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  a_steps_first : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      norm_done |-> result_count == '0)
    else $error("normalization ended after the first walk result");

endmodule
