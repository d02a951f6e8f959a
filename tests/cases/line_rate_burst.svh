// ==========================================================================
// line_rate_burst.svh  Frame sizes of the back-to-back line-rate burst
// ==========================================================================

// Line bytes (max(L, 64) + 20) add up to 2,651 = 11 x 241, so the burst
// holds the line for exactly 88 core cycles (106,040 ps).
localparam int BURST_FRAMES              = 11;
localparam int BURST_SIZES [BURST_FRAMES] = '{64, 65, 70, 97, 100, 129, 1518, 129, 129, 65, 65};
localparam int BURST_CYCLES              = 88;
