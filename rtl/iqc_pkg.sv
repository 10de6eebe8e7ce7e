// ============================================================================
// iqc_pkg.sv  Sizes, formats and internal stream types
// ============================================================================

package iqc_pkg;

  // --------------------------------------------------------------------------
  // Size
  // --------------------------------------------------------------------------
  localparam int MIRROR_TAPS  = 1;
  localparam int NUM_TAPS     = MIRROR_TAPS + 2;
  localparam int MIRROR_LO    = -((MIRROR_TAPS - 1) / 2);
  localparam int MIRROR_HI    = MIRROR_TAPS / 2;

  // --------------------------------------------------------------------------
  // Symbol and memory geometry
  // --------------------------------------------------------------------------
  localparam int TONES        = 4096;
  localparam int GROUP_TONES  = 64;
  localparam int GROUPS       = TONES / GROUP_TONES;
  localparam int WORD_TONES   = 8;
  localparam int HALF_WORDS   = 256;
  localparam int PACKET_BEATS = 8;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int TONE_W       = 16;
  localparam int WIN_W        = 18;
  localparam int COEF_W       = 12;
  localparam int ERR_W        = 12;
  localparam int ROT_W        = 12;
  localparam int STEP_W       = 6;
  localparam int GRAD_W       = 38;

  // --------------------------------------------------------------------------
  // Job and output types
  // --------------------------------------------------------------------------
  localparam logic [1:0] TYPE_DATA   = 2'd0;
  localparam logic [1:0] TYPE_TRAIN_A = 2'd1;
  localparam logic [1:0] TYPE_TRAIN_B = 2'd2;
  localparam logic [1:0] TYPE_CONFIG = 2'd3;

  localparam logic [1:0] OUT_DATA    = 2'd0;
  localparam logic [1:0] OUT_TRAIN_A = 2'd1;
  localparam logic [1:0] OUT_ERROR   = 2'd2;
  localparam logic [1:0] OUT_REPLY   = 2'd3;

  // --------------------------------------------------------------------------
  // Network passes
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PASS_OUTPUT   = 2'd0,
    PASS_ERROR    = 2'd1,
    PASS_GRADIENT = 2'd2
  } pass_t;

  // --------------------------------------------------------------------------
  // Complex values
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic signed [WIN_W-1:0] q;
    logic signed [WIN_W-1:0] i;
  } win_t;

  typedef struct packed {
    logic signed [COEF_W-1:0] q;
    logic signed [COEF_W-1:0] i;
  } coef_t;

  // --------------------------------------------------------------------------
  // Tone slot from the windows to the tap network
  // --------------------------------------------------------------------------
  // One slot a cycle at most. fwd holds W[k-1], W[k], W[k+1] (index 0 to 2)
  // and mirror holds V[m(k)+j] for j = MIRROR_LO to MIRROR_HI (index 0 up).
  // Gradient slots produce no output beat and take no output credit.
  typedef struct packed {
    logic                       valid;
    logic                       chain;
    pass_t                      pass;
    logic [1:0]                 out_type;
    logic                       first;
    logic                       last;
    logic [11:0]                tone;
    win_t [2:0]                 fwd;
    win_t [MIRROR_TAPS-1:0]     mirror;
  } slot_t;

  // --------------------------------------------------------------------------
  // Coefficient prefetch request
  // --------------------------------------------------------------------------
  // Issued at least COEF_LEAD cycles before the first slot of each new run of
  // (chain, group) reaches the network, in the order of the runs.
  localparam int COEF_LEAD    = 6;

  typedef struct packed {
    logic                       valid;
    logic                       chain;
    logic [5:0]                 group;
  } coef_req_t;

  // --------------------------------------------------------------------------
  // Configuration packet handed to the network for execution
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                       valid;
    logic                       chain;
    logic [31:0]                status;
    logic [PACKET_BEATS-1:0][31:0] words;
  } cfg_job_t;

  // --------------------------------------------------------------------------
  // Booth multiplier sizes and types
  // --------------------------------------------------------------------------
  localparam int PRODUCT_W    = WIN_W + COEF_W + 1;
  localparam int BOOTH_DIGITS = COEF_W / 2;
  localparam int BOOTH_ROW_W  = WIN_W + 2;
  localparam int BOOTH_ROWS   = 2 * BOOTH_DIGITS + 1;

  typedef logic [PRODUCT_W-1:0] row_t;

  typedef struct packed {
    logic [BOOTH_DIGITS-1:0] one;
    logic [BOOTH_DIGITS-1:0] two;
    logic [BOOTH_DIGITS-1:0] neg;
  } booth_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

  // --------------------------------------------------------------------------
  // Booth multiplier helpers
  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of a 12-bit multiplier
  function automatic booth_t recode(logic [COEF_W-1:0] multiplier);
    logic [COEF_W:0] extended;
    logic [2:0]      triple;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      triple = extended[2*k +: 3];
      recode.one[k] = triple[1] ^ triple[0];
      recode.two[k] = triple == 3'b100 || triple == 3'b011;
      recode.neg[k] = triple[2];
    end
  endfunction

  // Sign corrections of the rows of both products, as one constant
  // modulo 2^PRODUCT_W
  function automatic row_t sign_offset();
    longint total;
    total = 0;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      total = total + (longint'(2) << (BOOTH_ROW_W - 1 + 2 * k));
    end
    return row_t'(-total);
  endfunction

  // Booth rows of one product, sign bit inverted in place of sign extension.
  // Each row's negate bit sits in the free low bits of the next row, and the
  // last one is returned for the constant row.
  function automatic void product_rows(input  logic signed [WIN_W-1:0] multiplicand,
                                       input  booth_t                  digits,
                                       input  logic                    flip,
                                       output row_t                    rows [BOOTH_DIGITS],
                                       output logic                    last_neg);
    logic [BOOTH_ROW_W-1:0] magnitude;
    logic [BOOTH_ROW_W-1:0] row;
    logic             negate;
    logic             previous;
    previous = 1'b0;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      negate = digits.neg[k] ^ flip;
      if (digits.one[k]) begin
        magnitude = BOOTH_ROW_W'(multiplicand);
      end else if (digits.two[k]) begin
        magnitude = BOOTH_ROW_W'(multiplicand) << 1;
      end else begin
        magnitude = '0;
      end
      row = magnitude ^ {BOOTH_ROW_W{negate}};
      rows[k] = row_t'({~row[BOOTH_ROW_W-1], row[BOOTH_ROW_W-2:0]}) << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = previous;
      end
      previous = negate;
    end
    last_neg = previous;
  endfunction

  function automatic pair_t compress(row_t a, row_t b, row_t c);
    compress.sum   = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Carry-save sum of 13 rows in five levels
  function automatic pair_t reduce(row_t rows [BOOTH_ROWS]);
    row_t  level1 [9];
    row_t  level2 [6];
    row_t  level3 [4];
    row_t  level4 [3];
    pair_t result;
    for (int n = 0; n < 4; n++) begin
      result = compress(rows[3*n], rows[3*n+1], rows[3*n+2]);
      level1[2*n]   = result.sum;
      level1[2*n+1] = result.carry;
    end
    level1[8] = rows[12];
    for (int n = 0; n < 3; n++) begin
      result = compress(level1[3*n], level1[3*n+1], level1[3*n+2]);
      level2[2*n]   = result.sum;
      level2[2*n+1] = result.carry;
    end
    for (int n = 0; n < 2; n++) begin
      result = compress(level2[3*n], level2[3*n+1], level2[3*n+2]);
      level3[2*n]   = result.sum;
      level3[2*n+1] = result.carry;
    end
    result    = compress(level3[0], level3[1], level3[2]);
    level4[0] = result.sum;
    level4[1] = result.carry;
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Two products of one complex part, the second one negated on flip. The
  // bias must stay below bit 2 * BOOTH_DIGITS - 2, which the negate bits take.
  function automatic pair_t complex_part(logic signed [WIN_W-1:0] first_data,
                                         booth_t                  first_digits,
                                         logic signed [WIN_W-1:0] second_data,
                                         booth_t                  second_digits,
                                         logic                    flip,
                                         row_t                    bias);
    row_t rows [BOOTH_ROWS];
    row_t first_rows [BOOTH_DIGITS];
    row_t second_rows [BOOTH_DIGITS];
    logic first_neg;
    logic second_neg;
    product_rows(first_data, first_digits, 1'b0, first_rows, first_neg);
    product_rows(second_data, second_digits, flip, second_rows, second_neg);
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      rows[k]          = first_rows[k];
      rows[BOOTH_DIGITS + k] = second_rows[k];
    end
    rows[BOOTH_ROWS-1] = sign_offset() | bias;
    rows[BOOTH_ROWS-1][2*BOOTH_DIGITS-2] = first_neg ^ second_neg;
    rows[BOOTH_ROWS-1][2*BOOTH_DIGITS-1] = first_neg & second_neg;
    return reduce(rows);
  endfunction

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------
  localparam int OUT_DEPTH    = 32;

  // --------------------------------------------------------------------------
  // Network pipeline
  // --------------------------------------------------------------------------
  // Multiply (2), sum (2) and rounding (1), from the slot to the output beat
  localparam int NETWORK_STAGES = 5;

endpackage
