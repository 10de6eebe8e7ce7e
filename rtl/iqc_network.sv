// ============================================================================
// iqc_network.sv  Tap network, estimator, coefficients and output
// ============================================================================

module iqc_network
  import iqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  slot_t       slot,
  input  coef_req_t   coef_req,
  input  cfg_job_t    cfg_job,
  output logic        cfg_done,
  output logic        network_idle,
  output logic        clear_busy,
  output coef_t [1:0] rotation,
  output logic        credit_return,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser
);

  localparam int PRODUCT_W = WIN_W + COEF_W + 1;
  localparam int TAP_W     = $clog2(MIRROR_TAPS + 1);
  localparam int STAGES    = NETWORK_STAGES;

  // Slot as it moves through multiply (1, 2), sum (3, 4) and rounding (5)
  typedef struct packed {
    logic       valid;
    logic       chain;
    pass_t      pass;
    logic [1:0] out_type;
    logic       first;
    logic       last;
    logic [5:0] index;
  } stage_t;

  stage_t [STAGES:1]            stage_q;
  logic                         gradient_mode_q;
  coef_t [NUM_TAPS-1:0]         coef;
  coef_t [NUM_TAPS-1:0]         staging;
  logic                         coef_load;
  logic [COEF_W*3-1:0]          error;
  logic                         restart;
  logic signed [PRODUCT_W-1:0]  product [NUM_TAPS][2];
  logic signed [GRAD_W-1:0]     gradient_sum [MIRROR_TAPS][2];
  logic [31:0]                  result;
  coef_t                        error_value;
  logic                         accumulate;
  logic                         shift_start;
  logic                         error_write;
  logic                         update_load;
  logic                         update_last;
  logic [TAP_W-1:0]             update_tap;
  logic                         update_chain;
  coef_t                        updated;
  logic                         estimator_busy;
  coef_t [NUM_TAPS-1:0]         held [2];
  coef_t                        chain_rotation [2];
  logic [STEP_W-1:0]            step [2];
  logic                         tap_write;
  logic                         tap_read;
  logic                         tap_chain;
  logic [5:0]                   tap_group;
  coef_t [NUM_TAPS-1:0]         tap_word;
  logic                         reply_valid;
  logic [31:0]                  reply_data;
  logic [3:0]                   reply_user;
  logic                         config_busy;
  logic                         write_busy;
  logic                         beat_valid;
  logic [3:0]                   beat_user;
  logic                         activity;
  logic                         idle_q;

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage_q[1] <= {slot.valid, slot.chain, slot.pass, slot.out_type, slot.first, slot.last, slot.tone[5:0]};
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_q[stage] <= stage_q[stage-1];
    end
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_q[stage].valid <= 1'b0;
      end
    end
  end

  assign accumulate    = stage_q[2].valid && stage_q[2].pass == PASS_GRADIENT;
  assign shift_start   = stage_q[3].valid && stage_q[3].pass == PASS_GRADIENT && stage_q[3].last;
  assign error_write   = stage_q[5].valid && stage_q[5].pass == PASS_ERROR;
  assign beat_valid    = stage_q[5].valid && stage_q[5].pass != PASS_GRADIENT;
  assign beat_user     = {stage_q[5].out_type, stage_q[5].chain, stage_q[5].first};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot.valid && (config_busy || cfg_job.valid)))
        else $error("slot during a configuration job");
      assert (!(slot.valid && (slot.pass == PASS_GRADIENT) != gradient_mode_q))
        else $error("gradient pass out of sequence");
    end
  end

  // --------------------------------------------------------------------------
  // Gradient mode
  // --------------------------------------------------------------------------
  // A gradient pass always follows the error pass of its group, so the mirror
  // taps switch their operand on the last error slot. The select then comes
  // from a register and not from the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_mode_q <= 1'b0;
    end else if (slot.valid && slot.last) begin
      gradient_mode_q <= slot.pass == PASS_ERROR;
    end
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------
  // Tap 0 (a0) takes W[k-1], tap 1 (a1) W[k+1], taps 2 up the mirror window.
  for (genvar index = 0; index < NUM_TAPS; index++) begin : tap
    win_t                     data;
    logic signed [GRAD_W-1:0] tap_gradient [2];

    if (index == 0) begin : lower
      assign data = slot.fwd[0];
    end else if (index == 1) begin : upper
      assign data = slot.fwd[2];
    end else begin : mirror
      assign data = slot.mirror[index-2];
      assign gradient_sum[index-2] = tap_gradient;
    end

    iqc_tap #(
      .MIRROR (index >= 2)
    ) u_tap (
      .clk          (clk),
      .scan_en      (scan_en),
      .data         (data),
      .gradient     (gradient_mode_q),
      .error        (error),
      .staging      (staging[index]),
      .coef_load    (coef_load),
      .accumulate   (accumulate),
      .restart      (restart),
      .coef         (coef[index]),
      .product      (product[index]),
      .gradient_sum (tap_gradient)
    );
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------
  iqc_sum u_sum (
    .clk     (clk),
    .center  (slot.fwd[1]),
    .product (product),
    .result  (result),
    .error   (error_value)
  );

  // --------------------------------------------------------------------------
  // Estimator
  // --------------------------------------------------------------------------
  iqc_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .error_write      (error_write),
    .error_index      (stage_q[5].index),
    .error_value      (error_value),
    .error            (error),
    .accumulate       (accumulate),
    .accumulate_last  (stage_q[2].last),
    .accumulate_chain (stage_q[2].chain),
    .restart          (restart),
    .shift_start      (shift_start),
    .shift_chain      (stage_q[3].chain),
    .step             (step),
    .gradient_sum     (gradient_sum),
    .held             (held),
    .update_load      (update_load),
    .update_last      (update_last),
    .update_tap       (update_tap),
    .update_chain     (update_chain),
    .updated          (updated),
    .busy             (estimator_busy)
  );

  // --------------------------------------------------------------------------
  // Coefficient store
  // --------------------------------------------------------------------------
  iqc_coef u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .coef_req     (coef_req),
    .slot         (slot),
    .coef         (coef),
    .staging      (staging),
    .coef_load    (coef_load),
    .update_load  (update_load),
    .update_last  (update_last),
    .update_tap   (update_tap),
    .update_chain (update_chain),
    .updated      (updated),
    .config_busy  (config_busy),
    .tap_write    (tap_write),
    .tap_read     (tap_read),
    .tap_chain    (tap_chain),
    .tap_group    (tap_group),
    .tap_word     (tap_word),
    .held         (held),
    .write_busy   (write_busy),
    .clear_busy   (clear_busy)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  iqc_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_job     (cfg_job),
    .rotation    (chain_rotation),
    .step        (step),
    .tap_write   (tap_write),
    .tap_read    (tap_read),
    .tap_chain   (tap_chain),
    .tap_group   (tap_group),
    .tap_word    (tap_word),
    .held        (held),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_user  (reply_user),
    .busy        (config_busy),
    .cfg_done    (cfg_done)
  );

  assign rotation[0] = chain_rotation[0];
  assign rotation[1] = chain_rotation[1];

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  iqc_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (result),
    .beat_user     (beat_user),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_user    (reply_user),
    .credit_return (credit_return),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser)
  );

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always_comb begin
    activity = slot.valid || cfg_job.valid || config_busy || estimator_busy || write_busy || clear_busy;
    for (int stage = 1; stage <= STAGES; stage++) begin
      activity = activity || stage_q[stage].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !activity;
    end
  end

  assign network_idle = idle_q;

endmodule
