// ============================================================================
// iqc_scheduler.sv  Job queue, buffers, read sequencing and credits
// ============================================================================

module iqc_scheduler
  import iqc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset,

  // Job events and resources
  input  logic            job_create,
  input  logic            job_complete,
  input  logic            job_drop,
  input  logic            job_pair,
  input  logic            job_config,
  input  logic            job_train,
  input  logic            job_chain,
  input  logic            job_buffer,
  input  logic            job_partner,
  input  logic            open_half,
  input  logic [1:0]      waiting,
  input  logic [1:0]      waiting_buffer,
  output logic [3:0]      buffer_free,
  output logic            queue_room,
  output logic            backlog_ok,
  output logic            backlog_pair_ok,
  output logic            config_release,

  // Network
  input  logic            network_idle,
  input  logic            cfg_done,
  input  logic            credit_return,
  output coef_req_t       coef_req,
  output logic            config_valid,
  output logic            config_chain,

  // Read ports, at the step's issue
  output logic [7:0]      read_request,
  output logic [7:0]      read_mirror,
  output logic [7:0]      forward_word,
  output logic [7:0]      mirror_word,

  // Tone selects, two cycles after issue
  output logic [7:0]      forward_enable,
  output logic [7:0]      mirror_enable,
  output logic [2:0]      forward_index,
  output logic [2:0]      mirror_index,

  // Rotation operands, three cycles after issue
  output logic            lane_chain,
  output logic            lane_pair,
  output logic            lane_buffer,
  output logic            lane_partner,
  output logic            forward_active,
  output logic            forward_zero,
  output logic            forward_half,
  output logic            mirror_active,
  output logic            mirror_zero,
  output logic            mirror_half,

  // Boundary capture, six cycles after issue
  output logic            boundary_load,
  output logic [2:0]      boundary_port,

  // Windows and slot, seven cycles after issue
  output logic            window_forward,
  output logic            window_start,
  output logic            window_shift,
  output logic            window_prefix,
  output logic            window_merge,
  output logic            window_restart,
  output logic            window_slot,
  output logic            window_chain,
  output pass_t           window_pass,
  output logic [1:0]      window_type,
  output logic            window_first,
  output logic            window_last,
  output logic [11:0]     window_tone
);

  // --------------------------------------------------------------------------
  // Step program
  // --------------------------------------------------------------------------
  // A data or A job issues one step a slot. Slots 0 and 1 load the windows
  // from the boundary words, so one job follows another without a gap. A
  // pair pass opens with PREFILL fill steps on the rotation lanes, and a
  // pass at k0 = 0 restarts the mirror lane at tone 4095 through the prefix.
  // A pair job starts with one lead step, which only reads.
  localparam int PREFILL       = (MIRROR_TAPS > 3) ? MIRROR_TAPS : 3;
  localparam int PREFIX        = -MIRROR_LO;
  localparam int LATE          = (PREFIX > 1) ? PREFIX : 1;
  localparam int SLOT0         = PREFILL + LATE - 1;
  localparam int FORWARD_START = PREFILL - 3;
  localparam int MIRROR_START  = PREFILL - MIRROR_TAPS;
  localparam int QUEUE_DEPTH   = 4;

  // Steps from the first late step on, and the fill of a pair
  localparam int OUTPUT_COST   = TONES;
  localparam int PAIR_COST     = (SLOT0 + GROUP_TONES - PREFILL) + (SLOT0 + GROUP_TONES) +
                                 (2 * GROUPS - 2) * (PREFILL - 1 + GROUP_TONES);
  localparam int PAIR_START    = PREFILL + 2;
  localparam int CONFIG_COST   = 48;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic pair;
    logic packet;
    logic train;
    logic chain;
    logic buffer;
    logic partner;
    logic complete;
  } entry_t;

  logic [QUEUE_DEPTH-1:0] queue_pair;
  logic [QUEUE_DEPTH-1:0] queue_packet;
  logic [QUEUE_DEPTH-1:0] queue_train;
  logic [QUEUE_DEPTH-1:0] queue_chain;
  logic [QUEUE_DEPTH-1:0] queue_buffer;
  logic [QUEUE_DEPTH-1:0] queue_partner;
  logic [QUEUE_DEPTH-1:0] queue_complete;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [1:0]             last;
  logic [1:0]             after;
  logic [2:0]             count;
  logic                   pop;
  entry_t                 current;
  entry_t                 following;

  assign last       = tail - 2'd1;
  assign after      = head + 2'd1;
  assign queue_room = count < 3'(QUEUE_DEPTH);

  always_comb begin
    current.pair       = queue_pair[head];
    current.packet     = queue_packet[head];
    current.train      = queue_train[head];
    current.chain      = queue_chain[head];
    current.buffer     = queue_buffer[head];
    current.partner    = queue_partner[head];
    current.complete   = queue_complete[head];
    following.pair     = queue_pair[after];
    following.packet   = queue_packet[after];
    following.train    = queue_train[after];
    following.chain    = queue_chain[after];
    following.buffer   = queue_buffer[after];
    following.partner  = queue_partner[after];
    following.complete = queue_complete[after];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (job_create) begin
        tail <= tail + 2'd1;
      end
      else if (job_drop) begin
        tail <= last;
      end
      if (pop) begin
        head <= after;
      end
      count <= count + 3'(job_create) - 3'(job_drop) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (job_create) begin
      queue_pair[tail]     <= job_pair;
      queue_packet[tail]   <= job_config;
      queue_train[tail]    <= job_train;
      queue_chain[tail]    <= job_chain;
      queue_buffer[tail]   <= job_buffer;
      queue_partner[tail]  <= job_partner;
      queue_complete[tail] <= 1'b0;
    end
    if (job_complete) begin
      queue_complete[last] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    PACKET_WAIT,
    PACKET_RUN
  } state_t;

  state_t             state;
  logic               pair;
  logic               train;
  logic               chain;
  logic               buffer;
  logic               partner;
  logic [12:0]        step;
  logic [5:0]         group;
  logic               gradient;
  logic               first_pass;
  logic               lead;
  logic signed [13:0] forward_tone;
  logic signed [13:0] mirror_tone;
  logic [11:0]        tone;
  logic [5:0]         credit_used;
  logic [3:0]         quiet;

  // --------------------------------------------------------------------------
  // Step decode
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic forward_live;
    logic mirror_live;
    logic mirror_prefix;
    logic mirror_merge;
    logic start;
    logic restart;
    logic slot;
  } flags_t;

  // Lanes and window operations of a step of a data job, of a pair pass at
  // k0 = 0 (starting) and of a later pair pass
  function automatic flags_t decode(input logic [12:0] at, input logic paired, input logic starting);
    flags_t flags;
    flags = '0;
    if (!paired) begin
      flags.forward_live  = at != 13'd0;
      flags.mirror_live   = at >= 13'd2;
      flags.start         = at == 13'd0;
      flags.restart       = at == 13'd1;
      flags.slot          = 1'b1;
    end
    else if (starting) begin
      flags.forward_live  = ((at >= 13'(FORWARD_START)) && (at < 13'(PREFILL))) || (at > 13'(SLOT0));
      flags.mirror_live   = ((at >= 13'(MIRROR_START)) && (at < 13'(PREFILL))) ||
                            (at >= 13'(SLOT0 + 1 - PREFIX));
      flags.mirror_prefix = (at >= 13'(SLOT0 + 1 - PREFIX)) && (at <= 13'(SLOT0));
      flags.mirror_merge  = at == 13'(SLOT0 + 1);
      flags.slot          = at >= 13'(SLOT0);
    end
    else begin
      flags.forward_live  = at >= 13'(FORWARD_START);
      flags.mirror_live   = at >= 13'(MIRROR_START);
      flags.slot          = at >= 13'(PREFILL - 1);
    end
    return flags;
  endfunction

  logic        opening;
  logic [12:0] last_step;
  logic        final_step;
  flags_t      now;
  logic        wait_step;
  logic        needs_credit;
  logic        credit_ok;
  logic        done;
  logic        abort;
  logic        emit;
  logic        last_pass;
  logic        finish;
  logic        stall;

  assign opening = pair & (group == 6'd0);

  always_comb begin
    if (!pair) begin
      last_step = 13'(TONES - 1);
    end
    else if (opening) begin
      last_step = 13'(SLOT0 + GROUP_TONES - 1);
    end
    else begin
      last_step = 13'(PREFILL - 1 + GROUP_TONES - 1);
    end
  end

  assign now          = lead ? flags_t'('0) : decode(step, pair, opening);
  assign final_step   = ~lead & (step == last_step);
  assign wait_step    = first_pass & ~lead & (pair ? (step == 13'(PREFILL)) : (step == 13'd0));
  assign needs_credit = now.slot & ~(pair & gradient);
  assign credit_ok    = credit_used < 6'(OUT_DEPTH);
  assign done         = current.complete | job_complete;
  assign abort        = job_drop & ~current.complete;
  assign emit         = (state == RUN) & ~abort & ~(wait_step & ~done) & ~(needs_credit & ~credit_ok);
  assign last_pass    = ~pair | (gradient & (group == 6'(GROUPS - 1)));
  assign finish       = emit & final_step & last_pass;
  assign stall        = (state == RUN) & needs_credit & ~credit_ok & ~(wait_step & ~done);

  // --------------------------------------------------------------------------
  // Next step
  // --------------------------------------------------------------------------
  logic [5:0]         next_group;
  logic               next_opening;
  logic [12:0]        ahead_step;
  logic [5:0]         ahead_group;
  logic               ahead_gradient;
  logic               ahead_first;
  logic signed [13:0] ahead_forward;
  logic signed [13:0] ahead_mirror;
  logic [11:0]        ahead_tone;
  flags_t             ahead;

  assign next_group   = gradient ? group + 6'd1 : group;
  assign next_opening = next_group == 6'd0;

  always_comb begin
    ahead_step     = step + 13'd1;
    ahead_group    = group;
    ahead_gradient = gradient;
    ahead_first    = first_pass;
    ahead_forward  = forward_tone + 14'(now.forward_live);
    ahead_mirror   = mirror_tone - 14'(now.mirror_live);
    ahead_tone     = tone + 12'(now.slot);
    if (lead) begin
      ahead_step = step;
    end
    else if (final_step) begin
      ahead_step     = '0;
      ahead_group    = next_group;
      ahead_gradient = ~gradient;
      ahead_first    = 1'b0;
      ahead_tone     = {next_group, 6'd0};
      ahead_forward  = next_opening ? -14'sd1 : $signed({2'b00, next_group, 6'd0}) - 14'sd1;
      ahead_mirror   = next_opening ? 14'(MIRROR_HI) : 14'(TONES + MIRROR_HI) - $signed({2'b00, next_group, 6'd0});
    end
    else if (opening & (step == 13'(PREFILL - 1))) begin
      ahead_mirror = 14'(TONES - 1);
    end
  end

  assign ahead = (final_step & last_pass) ? flags_t'('0) : decode(ahead_step, pair, pair & (ahead_group == 6'd0));

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // A lane reads a new word at the step before the one that first needs it,
  // and its selects follow two cycles after issue, so the read lands just
  // after the lane's last select of the old word. Two lanes on one macro
  // always want the same word. The last word of the job's own symbol
  // arrives by write-through, so the first pass never reads it.
  logic       forward_zero_now;
  logic       mirror_zero_now;
  logic       forward_zero_ahead;
  logic       mirror_zero_ahead;
  logic       forward_tracked;
  logic       mirror_tracked;
  logic [8:0] forward_track;
  logic [8:0] mirror_track;
  logic       forward_fetch;
  logic       mirror_fetch;
  logic       forward_read;
  logic       mirror_read;
  logic       mirror_through;
  logic [2:0] forward_port;
  logic [2:0] forward_partner_port;
  logic [2:0] mirror_port;
  logic [2:0] mirror_partner_port;
  logic [7:0] forward_hit;
  logic [7:0] mirror_hit;

  assign forward_zero_now   = forward_tone[13] | forward_tone[12];
  assign mirror_zero_now    = mirror_tone[13] | mirror_tone[12];
  assign forward_zero_ahead = ahead_forward[13] | ahead_forward[12];
  assign mirror_zero_ahead  = ahead_mirror[13] | ahead_mirror[12];
  assign forward_fetch      = ahead.forward_live & ~forward_zero_ahead;
  assign mirror_fetch       = ahead.mirror_live & ~mirror_zero_ahead;
  assign forward_read       = forward_fetch & (~forward_tracked | (forward_track != ahead_forward[11:3]));
  assign mirror_read        = mirror_fetch & (~mirror_tracked | (mirror_track != ahead_mirror[11:3]));
  assign mirror_through     = ahead_first & (&ahead_mirror[11:3]);

  assign forward_port         = {chain, buffer, ahead_forward[11]};
  assign forward_partner_port = {chain, partner, ahead_forward[11]};
  assign mirror_port          = {chain, buffer, ahead_mirror[11]};
  assign mirror_partner_port  = {chain, partner, ahead_mirror[11]};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      forward_hit[p] = forward_read & ((forward_port == 3'(p)) | (pair & (forward_partner_port == 3'(p))));
      mirror_hit[p]  = mirror_read & (((mirror_port == 3'(p)) & ~mirror_through) |
                                      (pair & (mirror_partner_port == 3'(p))));
    end
  end

  assign read_request = {8{emit}} & (forward_hit | mirror_hit);
  assign read_mirror  = ~forward_hit;
  assign forward_word = ahead_forward[10:3];
  assign mirror_word  = ahead_mirror[10:3];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // A job that follows a data or pair job starts in the cycle after its
  // last step. A data job may start before its symbol is complete and waits
  // at slot 0. A pair fills once the lower half of B is written.
  entry_t     upcoming;
  logic       upcoming_here;
  logic       upcoming_ok;
  logic       begin_job;

  assign upcoming      = (state == IDLE) ? current : following;
  assign upcoming_here = (state == IDLE) ? (count != 3'd0) : (count > 3'd1);
  assign upcoming_ok   = upcoming_here & ~upcoming.packet & ~(job_drop & ~upcoming.complete) &
                         (~upcoming.pair | upcoming.complete | open_half);
  assign begin_job     = ((state == IDLE) | finish) & upcoming_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if ((count != 3'd0) & current.packet & current.complete) begin
            state <= PACKET_WAIT;
          end
          else if (begin_job) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (abort | (finish & ~begin_job)) begin
            state <= IDLE;
          end
        end
        PACKET_WAIT: begin
          if (network_idle & (quiet >= 4'd10) & (credit_used <= 6'(OUT_DEPTH - PACKET_BEATS))) begin
            state <= PACKET_RUN;
          end
        end
        PACKET_RUN: begin
          if (cfg_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign pop            = finish | ((state == PACKET_RUN) & cfg_done);
  assign config_release = (state == PACKET_RUN) & cfg_done;

  // Job registers
  always_ff @(posedge clk) begin
    if (begin_job) begin
      pair    <= upcoming.pair;
      train   <= upcoming.train;
      chain   <= upcoming.chain;
      buffer  <= upcoming.buffer;
      partner <= upcoming.partner;
    end
  end

  // Pass registers
  always_ff @(posedge clk) begin
    if (begin_job) begin
      step         <= '0;
      group        <= '0;
      gradient     <= 1'b0;
      first_pass   <= 1'b1;
      lead         <= upcoming.pair;
      tone         <= '0;
      forward_tone <= upcoming.pair ? -14'sd1 : 14'sd2;
      mirror_tone  <= upcoming.pair ? 14'(MIRROR_HI) : 14'(TONES - 2 + MIRROR_LO);
    end
    else if (emit) begin
      step         <= ahead_step;
      group        <= ahead_group;
      gradient     <= ahead_gradient;
      first_pass   <= ahead_first;
      lead         <= 1'b0;
      tone         <= ahead_tone;
      forward_tone <= ahead_forward;
      mirror_tone  <= ahead_mirror;
    end
  end

  // Lane word trackers
  always_ff @(posedge clk) begin
    if (reset | begin_job) begin
      forward_tracked <= 1'b0;
      mirror_tracked  <= 1'b0;
    end
    else if (emit) begin
      if (forward_fetch) begin
        forward_tracked <= 1'b1;
      end
      if (mirror_fetch) begin
        mirror_tracked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit & forward_fetch) begin
      forward_track <= ahead_forward[11:3];
    end
    if (emit & mirror_fetch) begin
      mirror_track <= ahead_mirror[11:3];
    end
  end

  // --------------------------------------------------------------------------
  // Credits and packet hand-off
  // --------------------------------------------------------------------------
  logic       hand_off;
  logic [5:0] credit_next;

  assign hand_off    = (state == PACKET_WAIT) & network_idle & (quiet >= 4'd10) &
                       (credit_used <= 6'(OUT_DEPTH - PACKET_BEATS));
  assign credit_next = credit_used + 6'(emit & needs_credit) + (hand_off ? 6'(PACKET_BEATS) : 6'd0) -
                       6'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_used <= '0;
      quiet       <= '0;
    end
    else begin
      credit_used <= credit_next;
      if (emit) begin
        quiet <= '0;
      end
      else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    config_valid <= rst_n & ~reset & hand_off;
    config_chain <= current.chain;
  end

  // --------------------------------------------------------------------------
  // Coefficient requests
  // --------------------------------------------------------------------------
  // One request a group of an output or error pass, seven cycles ahead
  always_ff @(posedge clk) begin
    coef_req.valid <= rst_n & ~reset & emit & needs_credit & (tone[5:0] == 6'd0);
    coef_req.chain <= chain;
    coef_req.group <= tone[11:6];
  end

  // --------------------------------------------------------------------------
  // Backlog
  // --------------------------------------------------------------------------
  // backlog bounds the cycles until the sequencer can issue a new job's
  // first step. A job adds its steps when it completes (4096 for data and
  // A, every slot and pass start for a pair), plus its own start unless the
  // sequencer already waits on it. A packet adds the step pipeline (10), the
  // network drain (16), execution (16) and the hand-offs. Cycles with a step
  // held for a credit do not count. Data and pair jobs add no drain, because
  // the network queues later slots and requests behind earlier ones.
  //
  // queued counts the output beats that wait ahead of a step issued now. A
  // step issued at one edge holds its credit for CREDIT_LOOP edges when
  // m_axis_tready stays high: the seven step stages to the window outputs,
  // the slot register, the network stages, the m_axis register and the
  // credit register. Credits held beyond that are beats queued in the
  // output FIFO by an earlier output stall. The output takes one beat a
  // cycle, so while the sequencer issues one a cycle the queue stays, and
  // it drains one beat for each cycle the sequencer does not issue.
  //
  // work_ahead = backlog + queued, both as they stand after this edge, is
  // the work ahead of a new symbol. A symbol accepted now completes 4095
  // cycles later at the earliest and must issue its first slot, or a pair
  // its first late step, at that edge with no beat queued in front of it.
  // Its first beat therefore waits for work_ahead <= 4096, or
  // <= 4096 - PAIR_START for a pair, which fills first.
  localparam int CREDIT_LOOP = 7 + 1 + NETWORK_STAGES + 2;

  logic [14:0] backlog;
  logic [14:0] backlog_left;
  logic [14:0] backlog_next;
  logic [5:0]  queued_next;
  logic [14:0] work_ahead;
  logic        primed;

  assign primed          = (state == RUN) & wait_step & ~current.complete;
  assign backlog_left    = (backlog == 15'd0) ? 15'd0 : backlog - 15'd1;
  assign backlog_ok      = work_ahead <= 15'(TONES);
  assign backlog_pair_ok = work_ahead <= 15'(TONES - PAIR_START);

  always_comb begin
    if (job_complete & job_config) begin
      backlog_next = backlog_left + 15'(CONFIG_COST);
    end
    else if (job_complete & job_pair) begin
      backlog_next = (primed ? 15'd0 : backlog_left + 15'(PAIR_START)) + 15'(PAIR_COST);
    end
    else if (job_complete) begin
      backlog_next = (primed ? 15'd0 : backlog_left + 15'd1) + 15'(OUTPUT_COST);
    end
    else if (~stall) begin
      backlog_next = backlog_left;
    end
    else begin
      backlog_next = backlog;
    end
  end

  assign queued_next = (credit_next > 6'(CREDIT_LOOP)) ? credit_next - 6'(CREDIT_LOOP) : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog    <= '0;
      work_ahead <= '0;
    end
    else begin
      backlog    <= backlog_next;
      work_ahead <= backlog_next + 15'(queued_next);
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        finish;
    logic        chain;
    logic        pair;
    logic        buffer;
    logic        partner;
    logic        forward_live;
    logic        forward_zero;
    logic        forward_half;
    logic [2:0]  forward_index;
    logic        mirror_live;
    logic        mirror_zero;
    logic        mirror_half;
    logic [2:0]  mirror_index;
    logic        mirror_prefix;
    logic        mirror_merge;
    logic        start;
    logic        restart;
    logic        slot;
    pass_t       pass;
    logic [1:0]  kind;
    logic        first;
    logic        last;
    logic [11:0] tone;
  } step_t;

  step_t       issued;
  step_t [7:1] stage;
  logic  [7:1] stage_valid;
  pass_t       pass;

  always_comb begin
    if (!pair) begin
      pass = PASS_OUTPUT;
    end
    else if (gradient) begin
      pass = PASS_GRADIENT;
    end
    else begin
      pass = PASS_ERROR;
    end
  end

  always_comb begin
    issued.finish        = finish;
    issued.chain         = chain;
    issued.pair          = pair;
    issued.buffer        = buffer;
    issued.partner       = partner;
    issued.forward_live  = now.forward_live;
    issued.forward_zero  = forward_zero_now;
    issued.forward_half  = forward_tone[11];
    issued.forward_index = forward_tone[2:0];
    issued.mirror_live   = now.mirror_live;
    issued.mirror_zero   = mirror_zero_now;
    issued.mirror_half   = mirror_tone[11];
    issued.mirror_index  = mirror_tone[2:0];
    issued.mirror_prefix = now.mirror_prefix;
    issued.mirror_merge  = now.mirror_merge;
    issued.start         = now.start;
    issued.restart       = now.restart;
    issued.slot          = now.slot;
    issued.pass          = pass;
    issued.kind          = pair ? OUT_ERROR : (train ? OUT_TRAIN_A : OUT_DATA);
    issued.first         = first_pass & now.slot & (tone == 12'd0);
    issued.last          = final_step;
    issued.tone          = tone;
  end

  always_ff @(posedge clk) begin
    stage <= {stage[6:1], issued};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[6:1], emit};
    end
  end

  // Tone selects from stage 1
  logic [2:0] select_port;
  logic [2:0] select_partner;
  logic [2:0] select_mirror_port;
  logic [2:0] select_mirror_partner;

  assign select_port           = {stage[1].chain, stage[1].buffer, stage[1].forward_half};
  assign select_partner        = {stage[1].chain, stage[1].partner, stage[1].forward_half};
  assign select_mirror_port    = {stage[1].chain, stage[1].buffer, stage[1].mirror_half};
  assign select_mirror_partner = {stage[1].chain, stage[1].partner, stage[1].mirror_half};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      forward_enable[p] <= ~reset & stage_valid[1] & stage[1].forward_live & ~stage[1].forward_zero &
                           ((select_port == 3'(p)) | (stage[1].pair & (select_partner == 3'(p))));
      mirror_enable[p]  <= ~reset & stage_valid[1] & stage[1].mirror_live & ~stage[1].mirror_zero &
                           ((select_mirror_port == 3'(p)) | (stage[1].pair & (select_mirror_partner == 3'(p))));
    end
  end

  // The tone indexes leave from stage 1 unregistered: each read port keeps
  // its own copy of them beside its macro, so that the wire across the band
  // is a register-to-register stage of its own.
  assign forward_index = stage[1].forward_index;
  assign mirror_index  = stage[1].mirror_index;

  // Rotation operands from stage 3
  assign lane_chain     = stage[3].chain;
  assign lane_pair      = stage[3].pair;
  assign lane_buffer    = stage[3].buffer;
  assign lane_partner   = stage[3].partner;
  assign forward_active = stage_valid[3] & stage[3].forward_live;
  assign forward_zero   = stage[3].forward_zero;
  assign forward_half   = stage[3].forward_half;
  assign mirror_active  = stage_valid[3] & stage[3].mirror_live;
  assign mirror_zero    = stage[3].mirror_zero;
  assign mirror_half    = stage[3].mirror_half;

  // Boundary capture from stage 6
  assign boundary_load  = stage_valid[6] & (stage[6].start | stage[6].restart);
  assign boundary_port  = {stage[6].chain, stage[6].buffer, stage[6].restart};

  // Windows and slot from stage 7
  assign window_forward = stage_valid[7] & stage[7].forward_live;
  assign window_start   = stage_valid[7] & stage[7].start;
  assign window_shift   = stage_valid[7] & stage[7].mirror_live & ~stage[7].mirror_prefix & ~stage[7].mirror_merge;
  assign window_prefix  = stage_valid[7] & stage[7].mirror_prefix;
  assign window_merge   = stage_valid[7] & stage[7].mirror_merge;
  assign window_restart = stage_valid[7] & stage[7].restart;
  assign window_slot    = stage_valid[7] & stage[7].slot;
  assign window_chain   = stage[7].chain;
  assign window_pass    = stage[7].pass;
  assign window_type    = stage[7].kind;
  assign window_first   = stage[7].first;
  assign window_last    = stage[7].last;
  assign window_tone    = stage[7].tone;

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------
  // A buffer is written, then held by its output job, by a waiting A or by
  // a pair job. Jobs release it when their last step has been selected out
  // of the read registers, two cycles after issue.
  logic [3:0] writing_buffer;
  logic [3:0] output_use;
  logic [3:0] pair_use;
  logic       release_now;

  assign release_now = stage_valid[2] & stage[2].finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing_buffer <= '0;
      output_use     <= '0;
      pair_use       <= '0;
    end
    else begin
      if (release_now) begin
        if (stage[2].pair) begin
          pair_use[{stage[2].chain, stage[2].buffer}]  <= 1'b0;
          pair_use[{stage[2].chain, stage[2].partner}] <= 1'b0;
        end
        else begin
          output_use[{stage[2].chain, stage[2].buffer}] <= 1'b0;
        end
      end
      if ((job_complete | job_drop) & ~job_config) begin
        writing_buffer[{job_chain, job_buffer}] <= 1'b0;
      end
      if (job_drop & ~job_config) begin
        if (job_pair) begin
          pair_use[{job_chain, job_buffer}]  <= 1'b0;
          pair_use[{job_chain, job_partner}] <= 1'b0;
        end
        else begin
          output_use[{job_chain, job_buffer}] <= 1'b0;
        end
      end
      if (job_create & ~job_config) begin
        writing_buffer[{job_chain, job_buffer}] <= 1'b1;
        if (job_pair) begin
          pair_use[{job_chain, job_buffer}]  <= 1'b1;
          pair_use[{job_chain, job_partner}] <= 1'b1;
        end
        else begin
          output_use[{job_chain, job_buffer}] <= 1'b1;
        end
      end
    end
  end

  logic [3:0] waiting_hold;

  assign waiting_hold = {waiting[1] & waiting_buffer[1], waiting[1] & ~waiting_buffer[1],
                         waiting[0] & waiting_buffer[0], waiting[0] & ~waiting_buffer[0]};
  assign buffer_free  = ~writing_buffer & ~output_use & ~pair_use & ~waiting_hold;

endmodule
