// ==========================================================================
// late_cases.svh  Lateness values past the late limit
// ==========================================================================

// Frames later than 2^46 ps take Q - 2^46 as their capture time. Most of
// these would look ahead, not late, if compared modulo 2^48 unchanged.
localparam int FAR_LATE_COUNT = 8;
localparam longint FAR_LATE_PS [FAR_LATE_COUNT] = '{
  64'h0000_4000_0100_0000,   // 2^46 + 2^24
  64'h0000_8000_0000_0000,   // 2^47
  64'h0000_A000_0000_0000,   // 2^47 + 2^45
  64'h0000_FFFF_C000_0000,   // 2^48 - 2^30
  64'h0001_8000_0000_0000,   // 2^48 + 2^47
  64'h0010_8100_0000_0000,   // 2^52 + 2^47 + 2^40
  64'h0000_A3B5_840F_4000,   // 180 s
  64'h4000_8000_0000_0000    // 2^62 + 2^47
};

// Exponents of the power-of-two lateness sweeps
localparam int LATE_EXPONENT_FIRST = 11;
localparam int LATE_EXPONENT_LAST  = 46;
