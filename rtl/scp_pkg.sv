// ============================================================================
// scp_pkg.sv : shared parameters and constants
// ============================================================================
package scp_pkg;

  // Sizing
  localparam int INTERP_TAPS = 4;

  // Sample formats
  localparam int ADC_WIDTH    = 12;
  localparam int SAMPLE_WIDTH = 16;
  localparam int FRAC_WIDTH   = 6;

  // Segment buffer
  localparam int BUFFER_SAMPLES = 1024;
  localparam int QUEUE_DEPTH    = 4;

  // Hilbert filter, odd taps 1 to 15, Q1.15, Hamming window
  localparam int HILBERT_HALF = 15;
  localparam logic signed [15:0] HILBERT_COEFF [8] = '{
    16'sd20651, 16'sd6343, 16'sd3213, 16'sd1753,
    16'sd922,   16'sd440,  16'sd192,  16'sd111
  };

  // CORDIC arctangents, 2^32 per cycle
  localparam int CORDIC_ITERATIONS = 16;
  localparam logic [31:0] CORDIC_ATAN [16] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331,  32'd21354465,  32'd10679838,  32'd5340245,
    32'd2670163,   32'd1335087,   32'd667544,    32'd333772,
    32'd166886,    32'd83443,     32'd41722,     32'd20861
  };

  // Overlap codes 0 to 3 select 64, 128, 256 and 512 samples
  localparam logic [23:0] GAP_RECIPROCAL [4] = '{
    24'd1048576, 24'd349525, 24'd149797, 24'd69905
  };
  localparam logic [7:0] LOAD_DISTANCE [4] = '{
    8'd17, 8'd49, 8'd113, 8'd241
  };

  // Configuration packet
  localparam logic [11:0] PACKET_SYNC = 12'hA5C;

endpackage
