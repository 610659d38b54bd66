// ============================================================================
// resampler.sv : Lagrange interpolator at the resample strobes
// ============================================================================
module resampler
  import scp_pkg::*;
#(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [11:0]          in_data,
  input  logic                 rs_valid,
  input  logic [5:0]           rs_frac,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_data,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int RESAMPLER_LATENCY = 5;

  localparam int TAPS          = INTERP_TAPS;
  localparam int TAPS_BEFORE   = (TAPS - 1) / 2;
  localparam int COEFF_WIDTH   = 16;
  localparam int FRACTIONS     = 64;
  localparam int DIGITS        = ADC_WIDTH / 2;
  localparam int PARTIAL_WIDTH = COEFF_WIDTH + 1;
  localparam int SUM_WIDTH     = ADC_WIDTH + COEFF_WIDTH + 3;
  localparam int OUTPUT_SHIFT  = 10;
  localparam int TAP_ROWS      = DIGITS + 1;
  localparam int TOTAL_ROWS    = TAPS * TAP_ROWS + 1;
  localparam int ROWS          = (TAP_ROWS > TOTAL_ROWS) ? TAP_ROWS : TOTAL_ROWS;

  typedef logic signed [COEFF_WIDTH-1:0]                   coeff_t;
  typedef logic [FRACTIONS-1:0][TAPS-1:0][COEFF_WIDTH-1:0] coeff_table_t;
  typedef logic [SUM_WIDTH-1:0]                            row_t;
  typedef logic [ROWS-1:0][SUM_WIDTH-1:0]                  rows_t;
  typedef logic [DIGITS-1:0][2:0]                          booth_t;

  // ==========================================================================
  // Coefficient table
  // ==========================================================================

  // Weight of tap k at mu = p/64 in Q2.14, rounded half away from zero
  function automatic longint lagrange_weight(int p, int k);
    longint numerator;
    longint denominator;
    longint magnitude;
    longint position;
    longint distance;
    numerator   = 1;
    denominator = 1;
    for (int j = 0; j < TAPS; j++) begin
      if (j != k) begin
        position    = longint'(p) - 64 * (longint'(j) - longint'(TAPS_BEFORE));
        distance    = 64 * (longint'(k) - longint'(j));
        numerator   = numerator * position;
        denominator = denominator * distance;
      end
    end
    if (numerator < 0) begin
      numerator   = -numerator;
      denominator = -denominator;
    end
    if (denominator < 0) begin
      magnitude = (numerator * 16384 + (-denominator) / 2) / (-denominator);
      return -magnitude;
    end
    magnitude = (numerator * 16384 + denominator / 2) / denominator;
    return magnitude;
  endfunction

  function automatic coeff_table_t build_coeff_table();
    coeff_table_t table_value;
    for (int p = 0; p < FRACTIONS; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        table_value[p][k] = COEFF_WIDTH'(lagrange_weight(p, k));
      end
    end
    return table_value;
  endfunction

  localparam coeff_table_t COEFF_TABLE = build_coeff_table();

  // Signed width of each tap's weights over all fractions. The outer taps
  // stay within +-1,051 at four taps, so their partial products are four
  // bits narrower than those of the inner taps.
  typedef int tap_widths_t [TAPS];

  function automatic tap_widths_t build_coeff_widths();
    tap_widths_t widths;
    longint      low;
    longint      high;
    longint      weight;
    for (int k = 0; k < TAPS; k++) begin
      low  = 0;
      high = 0;
      for (int p = 0; p < FRACTIONS; p++) begin
        weight = lagrange_weight(p, k);
        low    = (weight < low) ? weight : low;
        high   = (weight > high) ? weight : high;
      end
      widths[k] = 1;
      while ((low < -(longint'(1) << (widths[k] - 1))) || (high > (longint'(1) << (widths[k] - 1)) - 1)) begin
        widths[k] = widths[k] + 1;
      end
    end
    return widths;
  endfunction

  localparam tap_widths_t COEFF_BITS = build_coeff_widths();

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Radix-4 Booth digits as {neg, two, one}
  function automatic booth_t booth_encode(logic [ADC_WIDTH-1:0] value);
    booth_t             digits;
    logic [ADC_WIDTH:0] extended;
    logic [2:0]         triple;
    extended = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      triple    = extended[2*j+:3];
      digits[j] = {triple[2], (triple == 3'b100) || (triple == 3'b011), triple[1] ^ triple[0]};
    end
    return digits;
  endfunction

  // Partial product of a weight of width bits, width + 1 bits wide, with its
  // sign bit inverted, so that every row is non-negative and the sign
  // extension folds into ROUNDING
  function automatic logic [PARTIAL_WIDTH-1:0] booth_partial(logic [2:0] digit, logic [COEFF_WIDTH-1:0] multiplicand, int width);
    logic [PARTIAL_WIDTH-1:0] selected;
    logic [PARTIAL_WIDTH-1:0] mask;
    if (digit[0]) begin
      selected = {multiplicand[COEFF_WIDTH-1], multiplicand};
    end else if (digit[1]) begin
      selected = {multiplicand, 1'b0};
    end else begin
      selected = '0;
    end
    selected = selected ^ {PARTIAL_WIDTH{digit[2]}};
    mask     = (PARTIAL_WIDTH'(1) << (width + 1)) - PARTIAL_WIDTH'(1);
    return (selected & mask) ^ (PARTIAL_WIDTH'(1) << width);
  endfunction

  // Rounding constant plus the sign corrections of every tap
  function automatic row_t rounding_constant();
    longint value;
    value = 512;
    for (int k = 0; k < TAPS; k++) begin
      for (int j = 0; j < DIGITS; j++) begin
        value = value - (longint'(1) << (COEFF_BITS[k] + 2 * j));
      end
    end
    return SUM_WIDTH'(value);
  endfunction

  localparam row_t ROUNDING = rounding_constant();

  // Rows of sample * coefficient, less the sign corrections
  function automatic rows_t tap_rows(logic [ADC_WIDTH-1:0] sample, logic [COEFF_WIDTH-1:0] coefficient, int width);
    rows_t  rows;
    booth_t digits;
    rows   = '0;
    digits = booth_encode(sample);
    for (int j = 0; j < DIGITS; j++) begin
      rows[j]           = SUM_WIDTH'(booth_partial(digits[j], coefficient, width)) << (2 * j);
      rows[DIGITS][2*j] = digits[j][2];
    end
    return rows;
  endfunction

  // Wallace reduction of the first count rows to a carry-save pair
  function automatic logic [1:0][SUM_WIDTH-1:0] carry_save_tree(rows_t rows, int count);
    rows_t level;
    row_t  a;
    row_t  b;
    row_t  c;
    int    next;
    level = rows;
    while (count > 2) begin
      next = 0;
      for (int t = 0; t < count; t += 3) begin
        if (t + 2 < count) begin
          a             = level[t];
          b             = level[t+1];
          c             = level[t+2];
          level[next]   = a ^ b ^ c;
          level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
          next          = next + 2;
        end else begin
          for (int u = t; u < count; u++) begin
            level[next] = level[u];
            next        = next + 1;
          end
        end
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // Kogge-Stone adder
  function automatic row_t prefix_add(row_t a, row_t b);
    row_t g;
    row_t p;
    row_t half_sum;
    g        = a & b;
    p        = a ^ b;
    half_sum = p;
    for (int d = 1; d < SUM_WIDTH; d = d * 2) begin
      for (int i = SUM_WIDTH - 1; i >= d; i--) begin
        g[i] = g[i] | (p[i] & g[i-d]);
        p[i] = p[i] & p[i-d];
      end
    end
    return half_sum ^ {g[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // In range when every bit above bit 15 equals the sign
  function automatic logic signed [15:0] saturate(logic [SUM_WIDTH-OUTPUT_SHIFT-1:0] value);
    if ((value[SUM_WIDTH-OUTPUT_SHIFT-1:15] == '0) || (value[SUM_WIDTH-OUTPUT_SHIFT-1:15] == '1)) begin
      return value[15:0];
    end
    return value[SUM_WIDTH-OUTPUT_SHIFT-1] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // ==========================================================================
  // Delay line and coefficient fetch
  // ==========================================================================

  // window[0] is the oldest sample x[n-N+1], window[TAPS-1] the newest x[n]
  logic signed [ADC_WIDTH-1:0] window [TAPS];
  coeff_t                      coeff [TAPS];
  logic                        fetch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        window[k] <= '0;
      end
    end else if (in_valid) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        window[k] <= window[k+1];
      end
      window[TAPS-1] <= in_data;
    end
  end

  // Only the low COEFF_BITS[k] bits of each weight are read, so synthesis
  // keeps only those bits of the register.
  always_ff @(posedge clk) begin
    if (rs_valid) begin
      for (int k = 0; k < TAPS; k++) begin
        coeff[k] <= COEFF_TABLE[rs_frac][k];
      end
    end
  end

  // ==========================================================================
  // Sum of the taps in carry-save form
  // ==========================================================================

  // The Booth rows of all taps and the rounding constant are reduced in one
  // tree, so that the first pipeline register holds one carry-save pair
  // rather than one pair per tap. The sum is the same modulo 2^SUM_WIDTH
  // whatever the order of reduction.
  rows_t                     total_rows;
  rows_t                     tap_k_rows [TAPS];
  logic [1:0][SUM_WIDTH-1:0] partial;
  logic                      product_valid;

  always_comb begin
    total_rows = '0;
    for (int k = 0; k < TAPS; k++) begin
      tap_k_rows[k] = tap_rows(window[k], coeff[k], COEFF_BITS[k]);
      for (int r = 0; r < TAP_ROWS; r++) begin
        total_rows[TAP_ROWS*k+r] = tap_k_rows[k][r];
      end
    end
    total_rows[TAPS*TAP_ROWS] = ROUNDING;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      partial <= carry_save_tree(total_rows, TOTAL_ROWS);
    end
  end

  // ==========================================================================
  // Final add and saturation
  // ==========================================================================

  row_t               sum;
  logic signed [15:0] total;
  logic               partial_valid;
  logic signed [15:0] total_delayed;
  logic               total_valid;

  assign sum = prefix_add(partial[0], partial[1]);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      total <= saturate(sum[SUM_WIDTH-1:OUTPUT_SHIFT]);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      total_delayed <= total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (total_valid) begin
      out_data <= total_delayed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid   <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      fetch_valid   <= rs_valid;
      product_valid <= fetch_valid;
      partial_valid <= product_valid;
      total_valid   <= partial_valid;
      out_valid     <= total_valid;
    end
  end

  // ==========================================================================
  // Tag delay
  // ==========================================================================

  // The tags shift every cycle, so that a pulse without a strobe keeps its
  // distance to the strobes around it.
  logic [TAG_WIDTH-1:0] tag_delay [RESAMPLER_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < RESAMPLER_LATENCY; s++) begin
        tag_delay[s] <= '0;
      end
    end else begin
      tag_delay[0] <= in_tag;
      for (int s = 1; s < RESAMPLER_LATENCY; s++) begin
        tag_delay[s] <= tag_delay[s-1];
      end
    end
  end

  assign out_tag = tag_delay[RESAMPLER_LATENCY-1];

endmodule
