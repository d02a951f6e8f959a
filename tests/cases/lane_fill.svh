// ==========================================================================
// lane_fill.svh  Frame sizes that fill a lane's buffer
// ==========================================================================

// All frames of a lane share one capture time, so they leave back to back
// and the buffer drains slower than a stream fills it. No two neighbours
// exceed 164 beats together and none exceeds 100 beats, so each frame is
// complete well before the line frees for it.
localparam int FILL_COUNT            = 10;
localparam int FILL_SIZES [FILL_COUNT] = '{2048, 3200, 100, 2500, 64, 3000, 700, 2112, 1500, 65};
localparam longint FILL_LEAD_PS      = 172000;
